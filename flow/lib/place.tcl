# Global placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_stage 2_floorplan
read_constraints place

# Give every tied pin a tie cell of its own, and keep repair off the tie nets
# The kit has no flop without a reset, so flops that need none have RESET_B tied high. The layout tool's timing
# repair rebuffered one shared tie net into a chain of 11 buffers and inverters across the band, whose far end
# switched, in the sign-off timer's view, at 1.43 ns. A tie cell per pin needs no repair, and once the cells
# are placed, ties are shared among nearby pins on nets that repair leaves alone.
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
# The ties on the scan outputs stay free, since stitching replaces them.
foreach inst [get_cells -filter "ref_name =~ sg13g2_tie*"] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {![llength [get_ports -quiet -of_objects $net]]} {
        set_dont_touch $net
    }
}

# Keep repair off the scan enable, whose trees are built by plan
# The timing-driven placement's repair keeps its buffers, and on this net it strung pairs of sg13g2_inv_1.
set_dont_touch [get_nets -of_objects [get_ports $::flow(scan_enable)]]

# Place globally
set options [list -density $::flow(density)]
if {$::flow(timing_driven)} {
    lappend options -timing_driven
}
global_placement {*}$options

# Stitch the scan chains by location
stitch_scan_chains [file join $::flow(run) 3_place.chains]

# Share the tie cells among nearby pins
share_tie_cells

# Place the spare groups, whose ties stay their own
place_spare_groups

# Build the reset trees and the scan enable's tree of the flops
build_reset_trees
build_scan_enable_tree flops

# Put a buffer between every switching port and the logic
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
# Routed wires came out up to 26% slower than this estimate on the reset trees, so the repair aims 30% low.
estimate_parasitics -placement
repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(cap_margin)
global_connect

# Report and check
estimate_parasitics -placement
report_utilization
report_stage_timing place 3_place
check_macros
check_supplies 0
check_constrained

save_stage 3_place 1
finish_stage place 3_place
