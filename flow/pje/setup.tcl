# IGNIMBRITE-PJE flow settings

set ::flow(top) pje_top
set ::flow(macros) {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
set ::flow(sdc) constraints/func.sdc
set ::flow(clocks) {clk hclk}
set ::flow(supply_nets) {VDD VSS}

# Stage margins
set ::flow(margin_variable) pje_stage_margin
set ::flow(margin.floorplan) flow_place_margin
set ::flow(margin.place) flow_place_margin
set ::flow(margin.detail_place) flow_place_margin
set ::flow(margin.cts) flow_cts_margin

# Floorplan
set ::flow(site) CoreSite
set ::flow(utilization) 0.46
set ::flow(aspect) 4.0
# Core of the outline given at RTL freeze: 3868.56 x 967.68 um die, sized for 46% on the 4:1 aspect
set ::flow(core_size) {3853.44 952.56}
set ::flow(core_margin) 7.56
set ::flow(macro_halo) 5.04
set ::flow(signal_layers) {Metal2 Metal5}
# Pins at release 1.1's places, written by scripts/pin_places.py; empty lets the pin placer choose
set ::flow(pin_file) flow/pje/pins.tcl

# Scan
set ::flow(scan_map) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set ::flow(flop_pattern) {sg13g2_*df*}
set ::flow(tie_pattern) {sg13g2_tie*}
# Widest cluster of pins that one shared tie cell drives, in um
# A tie net carries a constant, so its length costs no timing. At 40 um the 6,584 tied pins took 1,251 ties,
# and at 80 um 914 (runs r1 and tie80), which keeps the cell area within its goal with the spares.
set ::flow(tie_span) 80.0
set ::flow(scan_enable) scan_en
# Test ports that the modes hold constant by case analysis; the finishing stage checks their nets' slews
set ::flow(constant_ports) {scan_en scan_mode}
set ::flow(scan_in) scan_in
set ::flow(scan_out) scan_out
set ::flow(scan_chains) {
    clk  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    hclk {15}
}
set ::flow(chain_limit) 600
set ::flow(chain_column) 20.0

# Placement
set ::flow(slew_margin) 30
set ::flow(cap_margin) 20
set ::flow(timing_driven) 1
set ::flow(density) 0.60
set ::flow(goals.floorplan) {}
set ::flow(goals.place) {clk -0.485 hclk -0.625}
set ::flow(goals.detail_place) {clk -0.485 hclk -0.625}
set ::flow(max_fanout) 8

# Spare cells
# Every control register must have all the cells of one group within the spare distance, which the floorplan
# guide derives from the delay that a spare's wire adds at the slow corner. A legalized group spreads up to
# the spare spread around its centre, so the stage puts group centres within the reach of the registers, which
# leaves 5 um for legalization. Every input is tied low, and the flop is clocked through the group's clock
# gate, whose enable and test enable are tied low until a change uses them.
set ::flow(spare_kinds) {
    sdfrbpq sg13g2_sdfrbpq_1     1
    slgcp   sg13g2_slgcp_1       1
    nand2   sg13g2_nand2_1       2
    nor2    sg13g2_nor2_1        2
    a21oi   sg13g2_a21oi_1       1
    o21ai   sg13g2_o21ai_1       1
    mux2    sg13g2_mux2_1        1
    xor2    sg13g2_xor2_1        1
    inv     sg13g2_inv_1         2
    buf     sg13g2_buf_2         1
    dly     sg13g2_dlygate4sd3_1 2
    diode   sg13g2_antennanp     2
}
set ::flow(spare_clock_gate) slgcp
set ::flow(spare_diode) sg13g2_antennanp
set ::flow(spare_tie) {sg13g2_tielo L_LO}
set ::flow(spare_control) {u_ahb_slave.* u_regs.* u_scan_seq.* u_packer.* u_classify.* u_eob_corr.*}
set ::flow(spare_control_except) {u_eob_corr.g_word*}
set ::flow(spare_distance) 100.0
set ::flow(spare_reach) 65.0
set ::flow(spare_grid) 20.0
set ::flow(spare_row_end) 15.0
set ::flow(spare_rows) 4
# The 51 AHB slave registers on hclk had two groups within reach (run spares-2), so the bus domain is given
# four, at least 40 um apart
set ::flow(spare_clock_groups) {hclk 4}
set ::flow(spare_spacing) 40.0
# A used spare flop takes its clock from an ungated leaf with room within this distance of its gate
# Such leaves lay 26 to 37 um from a gate at the median and 178 to 340 um at most (runs r4, pins and the
# release 1.8 trials, whose farthest gate sits by the gated output registers at the south edge). A 350 um wire
# adds about 74 fF to the leaf, which the review's 175 um case scales to 16 ps on the leaf's own sinks.
set ::flow(spare_clock_reach) 350.0
set ::flow(spare_spread) 30.0
# Pins are shared out to ties over at most 20 um before legalization, which spreads a group by up to 10 um
# more, so that each tie stays within the tie span
set ::flow(spare_tie_split) 20.0

# Build the clock trees from buffers up to sg13g2_buf_8
# With sg13g2_buf_16 free, the tree builder took 139 of them and the clock tree drew 4.08 mW, and the block
# 11.009 mW against the goal of 11.0 (run release-1.3 at 2a67f8d). Without it trial ctsB drew 10.333 mW,
# with the worst clock slew at a register 111.8 ps and setup +1.014 ns after the ECO stage.
set ::flow(cts_options) {-buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}}

# Hold margins of the clock tree stage and of the ECO on extracted wires
# The clock tree stage's margin covers the estimate's optimism on register and scan paths, at most 0.052 and
# 0.071 ns in run margins-E, and leaves the SRAM inputs (up to 0.154 ns) to the ECO, which repairs hold where
# the extracted wires show it. At 0.15 ns the stage added 1,600 more hold cells (margins-D). Sign-off read
# the fast corner's hold 0.018 ns above the ECO's extracted view on release 1.0, so the ECO aims at 0.03 ns.
set ::flow(hold_margin) 0.08
set ::flow(eco_hold_margin) 0.03
# Hold repair pads only the ends that miss its margin (scope missed_only, see proc repair_options)
# Without this the layout tool's repair also pads ends that meet the margin narrowly. Trial r4 took 805 hold
# buffers at the ECO stage for 19 ends that missed, and 20 with it (trial holda), 6,000 um2 less, with the
# ECO's worst hold slack at 0.034 ns.
set ::flow(hold_scope) missed_only

# Setup repair after the clock tree sizes cells and neither puts in nor takes out buffers (scope sizes_only)
# With every move free (scope all), the repair of release 1.3's layout took out 1,032 buffers and put in 873,
# on paths that met, for area. It rebuilt the buffer trees of the sequencer's configuration registers
# (cfg_al, cfg_dc, cfg_refine) into chains of sg13g2_buf_1, which took their paths into u_block_buf from 15
# cells and 3.6 ns at placement to 28 cells and 5.6 ns after the tree, so that placement's estimate, which
# cannot foresee that, was 1.055 ns optimistic on them (the slack trace in the release 1.4 record). Only 4
# ends missed at that point, at clock gates' enables. Repair of the failing paths alone (scope failing)
# changed nothing and left them 0.556 ns short (trial fc1).
set ::flow(cts_setup_scope) sizes_only
# The round of setup repair on the global routes, which runs only when a clock misses its goal there, keeps
# the same scope. In trial fc1, whose tree stage left four ends missing, that round took out 450 buffers and
# put in 608 with every move free, and the estimate after the tree was then 0.421 ns optimistic on block
# buffer registers behind the rebuilt trees. Sizing alone may not reach the goal there: with the tree stage
# held to failing paths as well (trial fc2) it sized 1,556 cells and left -0.467 ns against -0.360 ns, and the
# flow stopped before detailed routing, as it does on any missed goal. With the tree stage's sizing the round
# does not run on this block (trials fx1 and fx2, the same layout).
set ::flow(groute_setup_scope) sizes_only

# Clock and reset plans
# The gate leads are the medians of the 84 gates of the routed block of commit deb0845, by the levels of
# their subtrees: 0.39 ns for one level (8 sinks), 0.60 ns for two (21 to 62) and 0.66 ns for three (69 to
# 134). The tree buffers' load limits give about 0.3 ns of slew at the slow corner. Wire load is the star
# length to the pins, of which a Steiner tree takes about 0.6, at 0.21 fF/um.
set ::flow(clock_gate_pattern) {sg13g2_*lgcp*}
set ::flow(clock_gate_pin) CLK
set ::flow(clock_gate_test_pin) SCE
set ::flow(gate_lead) {0.39 0.60 0.66}

# SRAM clocks
# At 120 MHz the bank read holds only with each SRAM clocked ahead of its read registers (specification,
# Speed grades). The tree stage builds a lead of 0.40 ns and fails an SRAM that ends the stage outside 0.30 to
# 0.70 ns, and placement times the SRAM clock pins with the planned lead.
set ::flow(sram_lead) 0.40
set ::flow(sram_lead_least) 0.30
set ::flow(sram_lead_limit) 0.70
set ::flow(reset_pin) RESET_B
set ::flow(buffer_pattern) {sg13g2_buf_*}
set ::flow(inverter_pattern) {sg13g2_inv_*}
set ::flow(sram_tap_cell) sg13g2_buf_8
set ::flow(tree_input) A
set ::flow(tree_output) X
set ::flow(tree_pin_ff) 4.8
set ::flow(tree_wire_ff_per_um) 0.13
set ::flow(tree_buffers) {sg13g2_buf_1 45 sg13g2_buf_2 90 sg13g2_buf_4 200 sg13g2_buf_8 400 sg13g2_buf_16 800}

# Global route estimate
# Metal2 carries most pin access, so it keeps the least capacity for through wires.
set ::flow(route_estimate) 1
set ::flow(route_adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
