# IGNIMBRITE-PJE scan shift mode

# Clocks
# The tester drives both clocks in phase at 25 MHz. No chain mixes the two domains, so the few paths left
# between them are timed as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
# The flow adds its stage margin to setup while the clock tree or the routing is not yet built. Sign-off sets none.
set stage_margin 0.0
if {[info exists ::pje_stage_margin]} {
    set stage_margin $::pje_stage_margin
}
set_clock_uncertainty -setup [expr {1.2 + $stage_margin}] [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the scan input of every register and hold every clock gate open
set_case_analysis 1 [get_ports scan_en]
# Hand the reset ports straight to the registers, past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Design rules
set_max_fanout 8 [current_design]
# Limit slews to 1 ns, as in functional mode, since it is the same layout
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]

# Scan ports
# The chip's test pads, pad buffers and top-level wiring take 40% of the shift period on each side, 16 ns.
# That leaves the block over 20 ns for its first and last hop after uncertainty, so chain ends can sit
# anywhere in the band. Chains 0 to 14 run on clk and chain 15 on hclk, as the flow's setup assigns them.
set scan_budget [expr {0.4 * 40.0}]
set core_scan_inputs [get_ports {scan_in[14:0]}]
set core_scan_outputs [get_ports {scan_out[14:0]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[15]}]

# Functional ports
# They carry no shift data, and the tester holds the inputs still. They keep their functional budgets, now
# against 40 ns clocks, so that whatever path stays live through the clock gates is timed without an exception.
set coef_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 3.4 $coef_inputs
set_input_delay {*}$core_clock -min 0.0 $coef_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 3.9 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_input_delay {*}$core_clock -max 3.9 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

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

# Resets
# With scan_mode high the reset ports pass their synchronizers, to the core's clears and the reset logic of
# the AHB side. The tester holds them released while shifting, so only their assertion is bounded, to one
# shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester releases rst_n well away from any shift edge, so it needs no hold check
set_false_path -hold -from [get_ports rst_n]
# Bound the assertion of hresetn alike
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn]
# The tester releases hresetn well away from any shift edge, so it needs no hold check
set_false_path -hold -from [get_ports hresetn]
