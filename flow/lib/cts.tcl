# Clock tree stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the placed design at the slow and fast corners
# Hold is repaired where it is worst, at the fast corner, so both corners stay loaded for the whole stage.
set tech $::flow(tech)
define_corners slow fast
read_lef $tech/tech.lef
read_lef $tech/cells.lef
foreach macro $::flow(macros) {
    read_lef $tech/$macro.lef
}
foreach corner {slow fast} {
    read_liberty -corner $corner $tech/$corner.lib
    foreach macro $::flow(macros) {
        read_liberty -corner $corner $tech/${macro}_$corner.lib
    }
}
set_dont_use [read_list $tech/dont_use.txt]
read_db [file join $::flow(run) 4_detail_place.odb]
read_constraints detail_place
estimate_parasitics -placement

# Load every mode before the trees are built
# The shift mode clocks both domains in phase, so its hold checks reach the crossings. With that mode
# loaded, the tree builder can delay the earlier tree instead of leaving the hold cells to repair.
set mode_sdcs [lsort [glob [file join [file dirname $::flow(sdc)] *.sdc]]]
proc load_other_modes {sdcs} {
    foreach sdc $sdcs {
        set mode [file rootname [file tail $sdc]]
        read_sdc -mode $mode $sdc
        if {$sdc eq $::flow(sdc)} continue
        foreach corner {slow fast} {
            set libraries [list $::flow(tech)/$corner.lib]
            foreach macro $::flow(macros) {
                lappend libraries $::flow(tech)/${macro}_$corner.lib
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set_mode [file rootname [file tail $::flow(sdc)]]
}
load_other_modes $mode_sdcs
drop_planned_arrivals

# Build the trees
set start [clock seconds]
source $::flow(block_dir)/clock.tcl
puts "flow: trees built in [expr {[clock seconds] - $start}] s"

# Time every mode against the built tree
# The constraints are read again so that port budgets count from the mean arrival at the port registers. The
# shift mode clocks both domains in phase, so its hold checks reach the crossings, which the functional mode
# leaves to the synchronizers.
set ::clock_tree_built 1
read_constraints cts
foreach sdc $mode_sdcs {
    read_sdc -mode [file rootname [file tail $sdc]] $sdc
}
set_mode [file rootname [file tail $::flow(sdc)]]
estimate_parasitics -placement
report_stage_timing cts 5_cts.tree
report_clock_skew -digits 3

# Repair slew and capacitance on the nets that the tree moved
repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(cap_margin)

# Repair setup within the block's scope for this stage
set start [clock seconds]
repair_timing -setup -skip_pin_swap {*}[repair_options setup $::flow(cts_setup_scope)]
puts "flow: setup repair took [expr {[clock seconds] - $start}] s"

# Repair again the nets that rebuffering lengthened
repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(cap_margin)

# Repair hold in every mode with the delay cells freed
# The margin covers the SRAM inputs, whose hold the estimate before routing tracks poorly.
set hold_cells [get_lib_cells [read_list $tech/hold_cells.txt]]
set start [clock seconds]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::flow(hold_margin) {*}[repair_options hold $::flow(hold_scope)]
set_dont_use $hold_cells
puts "flow: hold repair took [expr {[clock seconds] - $start}] s"

# Build the scan enable's tree of the clock gates where the tree builder has put them
# Built at placement with the flops' tree, it left a leaf with a gate that had moved by 1,175 um, 0.3 pF of
# wire and 1.1 ns of slew.
build_scan_enable_tree gates
global_connect

# Keep the spare flops and clock gates from repair, now that the tree builders are done with their pins
foreach inst [[flow_block] getInsts] {
    if {[spare_group $inst] ne ""} {
        $inst setDoNotTouch 1
    }
}
report_net_fanout $::flow(scan_enable)

# Legalize
detailed_placement
optimize_mirroring
check_legal

# Report and check
estimate_parasitics -placement
report_utilization
report_stage_timing cts 5_cts
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -digits 3
check_macros
check_supplies
check_constrained

save_stage 5_cts 1
finish_stage cts 5_cts
