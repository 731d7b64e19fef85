# IGNIMBRITE-PJE functional mode

# Speed grade
# The block signs off at two grades of the core clock (specification, Speed grades): 103 MHz (9.708 ns, 0.292 ns
# of setup uncertainty) and 120 MHz (8.333 ns, 0.25 ns). PJE_GRADE, a Tcl or an environment variable, names the
# grade; the sign-off configuration of each grade sets it, and the build sets it for the layout's grade. A
# missing or unknown grade stops the read, so that no tool times the block at a grade that nobody chose.
if {[info exists ::PJE_GRADE]} {
    set grade $::PJE_GRADE
} elseif {[info exists ::env(PJE_GRADE)]} {
    set grade $::env(PJE_GRADE)
} else {
    error "func.sdc: no speed grade; set PJE_GRADE to 103 or 120"
}
switch -- $grade {
    103 { set clk_period 9.708; set clk_setup_uncertainty 0.292 }
    120 { set clk_period 8.333; set clk_setup_uncertainty 0.25 }
    default { error "func.sdc: unknown speed grade '$grade'; PJE_GRADE is 103 or 120" }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 12.5 [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
# The flow adds its stage margin to setup while the clock tree or the routing is not yet built. Sign-off sets none.
set stage_margin 0.0
if {[info exists ::pje_stage_margin]} {
    set stage_margin $::pje_stage_margin
}
set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + $stage_margin}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup [expr {0.375 + $stage_margin}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off, so that every register takes its functional input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in circuit, since the scan_mode bypass serves test alone
# The synthesis view times scan_mode as an input instead (see Resets below).
if {![info exists ::pje_synthesis_view]} {
    set_case_analysis 0 [get_ports scan_mode]
}

# Design rules
set_max_fanout 8 [current_design]
# Limit slews to 1 ns, a tenth of the core period, against the kit's 2.5 ns. A weak cell on a long net
# (sg13g2_nor4_1 is about 18 kohm at the slow corner) would otherwise add over a nanosecond that the
# estimate before routing tracks poorly.
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# Coefficient input stream
set coef_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 3.4 $coef_inputs
set_input_delay {*}$core_clock -min 0.0 $coef_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Bitstream output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.9 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_input_delay {*}$core_clock -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[1] ahb_hwrite ahb_hsize[*] ahb_hwdata[23:0] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus_clock -max 6.3 $ahb_inputs
set_input_delay {*}$bus_clock -min 0.0 $ahb_inputs
# No register samples ahb_htrans[0] or ahb_hwdata[31:24], since SEQ and NONSEQ are served alike and no
# register is wider than 24 bits. They keep the budget against the clock alone, because a reference pin
# is taken from the registers that a port reaches and these reach none.
set unread_ahb_inputs [get_ports {ahb_htrans[0] ahb_hwdata[31:24]}]
set_input_delay -clock hclk -max 6.3 $unread_ahb_inputs
set_input_delay -clock hclk -min 0.0 $unread_ahb_inputs
set_output_delay {*}$bus_clock -max 6.3 $ahb_outputs
set_output_delay {*}$bus_clock -min 0.0 $ahb_outputs

# Scan ports
# Chains 0 to 14 run on clk and chain 15 on hclk, as the flow's setup assigns them, so each scan port is
# timed against its own chain's clock, with 40% of the period outside the block as in shift mode. Here
# scan_en is low and the values are never sampled, so only their wires are held to that budget. At 120 MHz 40%
# of the period (3.33 ns) falls under the 3.4 ns that every other core port keeps, so the larger of the two holds.
set core_scan_inputs [get_ports {scan_in[14:0]}]
set core_scan_outputs [get_ports {scan_out[14:0]}]
set core_scan_budget [expr {max(3.4, 0.4 * $clk_period)}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set bus_scan_budget [expr {0.4 * 12.5}]
set_input_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[15]}]

# Clock domain crossings
# Bound every clk to hclk path to one clk period and drop its hold check. The paths carry Gray pointers,
# request and acknowledge levels, and data held still until a synchronized qualifier reads it. One period
# of the faster clock keeps two successive pointer codes from reaching a synchronizer together.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold is meaningless between asynchronous clocks, and the synchronizers absorb any overlap
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Bound every hclk to clk path alike, for the same reason
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Drop the hold check of hclk to clk paths, which are synchronized alike
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Resets
# Synthesis gates no register whose asynchronous clear depends on a port that is held by case analysis or
# timed by an exception, and every clear here passes the scan_mode bypass. Its view therefore times rst_n,
# hresetn and scan_mode as inputs of their clocks, at the budget of the other inputs. The clock gates that it
# infers are proved equal to the RTL, and the layout and sign-off use the constraints below.
if {[info exists ::pje_synthesis_view]} {
    set_input_delay {*}$core_clock -max 3.4 [get_ports {rst_n scan_mode}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_n scan_mode}]
    set_input_delay {*}$bus_clock -max 6.3 [get_ports hresetn]
    set_input_delay {*}$bus_clock -min 0.0 [get_ports hresetn]
} else {
    # rst_n clears the core asynchronously and is released there through a reset synchronizer, and the AHB
    # side samples both of its edges in hclk. Bound its paths to the first stages of both synchronizers to
    # one clk period.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # The core's synchronizer retimes the release and the hclk stages retime both edges, so no path from
    # rst_n needs a hold check
    set_false_path -hold -from [get_ports rst_n]
    # hresetn reaches the first of the two stages that sample it in hclk, and the AHB side's logic only
    # through the scan_mode bypass, which is held low here. Bound its paths to one hclk period.
    set_max_delay 12.5 -ignore_clock_latency -from [get_ports hresetn]
    # Those stages retime both of its edges, so it needs no hold check
    set_false_path -hold -from [get_ports hresetn]
}
