# Global and detailed routing stages

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the clock tree stage at the slow and fast corners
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
read_db [file join $::flow(run) 5_cts.odb]

# Keep the post-CTS margin through global routing, and drop it once the wires are extracted
if {![info exists ::flow(margin.groute)]} {
    set ::flow(margin.groute) $::flow(margin.cts)
}
set ::flow_routed_margin 0.0
if {![info exists ::flow(margin.route)]} {
    set ::flow(margin.route) flow_routed_margin
}
if {![info exists ::flow(goals.route)]} {
    set ::flow(goals.route) {}
}
set ::clock_tree_built 1
read_constraints groute

# Take a miss of up to the stage margin at global route as nearly met, unless the block sets its own goals
if {![info exists ::flow(goals.groute)]} {
    set margin [set ::$::flow(margin_variable)]
    set ::flow(goals.groute) [concat {*}[lmap clock $::flow(clocks) {list $clock [expr {-$margin}]}]]
}

# Route globally
set_routing_layers -signal [join $::flow(signal_layers) -]
dict for {layer adjustment} $::flow(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $::flow(run) 6_groute.congestion.rpt]
set start [clock seconds]
if {[catch {global_route -congestion_report_file $congestion} message]} {
    flow_fail "global route ends with overflow, see $congestion: $message"
    save_stage 6_groute
    finish_stage groute 6_groute
}
puts "flow: global route took [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 30]
puts "flow: $diodes antenna diodes placed"
global_connect
check_legal

# Judge the global routes before detailed routing
# A clock that misses its goal gets one round of repair on the global routes before it is judged again. The
# round repairs slew and load first, so that the setup repair times the buffers that it puts in. In the other
# order the round took clk from -1.348 to -1.669 ns (trial r19-f3), and in this order to -1.048 ns (r19-f7).
estimate_parasitics -global_routing
report_stage_timing groute 6_groute
proc clocks_missing_goals {} {
    set missing {}
    foreach {clock goal} $::flow(goals.groute) {
        set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        if {[llength $paths] && [sta::time_sta_ui [[lindex $paths 0] slack]] < $goal} {
            lappend missing $clock $goal
        }
    }
    return $missing
}
if {[llength [clocks_missing_goals]]} {
    set start [clock seconds]
    global_route -start_incremental
    repair_design -slew_margin $::flow(slew_margin) -cap_margin $::flow(cap_margin)
    repair_timing -setup -skip_pin_swap {*}[repair_options setup $::flow(groute_setup_scope)]
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "flow: setup repair on the global routes took [expr {[clock seconds] - $start}] s"
    report_stage_timing groute 6_groute
}
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
check_legal
check_supplies 0
save_stage 6_groute
foreach {clock goal} [clocks_missing_goals] {
    flow_fail "clock $clock misses its goal of $goal ns at global route, so detailed routing is not started"
}
if {[llength $::flow(failures)]} {
    finish_stage groute 6_groute
}
puts "flow: groute passed its checks"

# Route in detail
# The router stops at the time limit with violations left, so that a run that does not converge ends.
set time_limit 7200
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set time_limit $::env(ROUTE_TIME_LIMIT)
}
set drc_report [file join $::flow(run) 7_route.drc.rpt]
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_time_limit $time_limit -verbose 1
puts "flow: detailed route took [expr {[clock seconds] - $start}] s"

# Count the rule violations and antennas left
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "flow: $violations routing rule violations, report $drc_report"
if {$violations} {
    flow_fail "$violations routing rule violations"
}
set antennas [check_antennas -report_file [file join $::flow(run) 7_route.antenna.rpt]]
puts "flow: $antennas antenna violations"
if {$antennas} {
    flow_fail "$antennas antenna violations"
}

# Save the routed design
global_connect
check_legal
check_supplies
save_stage 7_route 1

# Time on extracted wires
# The kit's reference rules are nominal, so both corners read the same parasitics here.
read_constraints route
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [file join $::flow(run) 7_route.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_stage_timing route 7_route
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -digits 3
check_constrained

finish_stage route 7_route
