# Trace setup paths term by term at one stage
# Times one stage database as scripts/slack_correlation.tcl does (same constraints, margin and wires) and,
# for each endpoint named in TRACE_ENDPOINTS (a file, one pin a line, optionally followed by a startpoint
# pin), writes the worst setup path, or the worst from that startpoint, into
# TRACE_OUT: the clock terms, and for each point its pin, cell, place, arrival, slew and load, and for
# each net its pins, its half-perimeter and its routed length. scripts/slack_trace.py sets the stages
# side by side.

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

proc trace_fail {message} {
    puts "slack_trace: FAIL $message"
    exit 1
}
foreach name {TRACE_STAGE TRACE_ENDPOINTS TRACE_OUT} {
    if {![info exists ::env($name)]} { trace_fail "the variable $name is not set" }
}
set stage $::env(TRACE_STAGE)
if {[info exists ::env(TRACE_MODE)]} {
    set ::flow(sdc) [file join [file dirname $::flow(sdc)] $::env(TRACE_MODE).sdc]
}
set ::flow_routed_margin 0.0
set ::flow(margin.final) flow_routed_margin
switch $stage {
    4_detail_place { set constraints detail_place }
    5_cts { set ::clock_tree_built 1; set constraints cts }
    final { set ::clock_tree_built 1; set constraints final }
    default { trace_fail "unknown stage $stage" }
}
read_stage $stage
read_constraints $constraints
if {[llength $::flow(failures)]} { trace_fail "the constraints of $stage did not read cleanly" }
if {$stage eq "final"} {
    set spef [file join $::flow(run) views $::flow(top)_slow.spef]
    if {![file readable $spef]} { trace_fail "no extracted parasitics $spef" }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

proc ns {value} { return [format %.3f [expr {$value * 1e9}]] }
proc um {value} { return [format %.1f [ord::dbu_to_microns $value]] }

set block [flow_block]
set out [open $::env(TRACE_OUT) w]
puts $out "stage $stage margin [set ::$::flow(margin_variable)]"
set channel [open $::env(TRACE_ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
foreach line $endpoints {
    lassign $line endpoint startpoint
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { trace_fail "no pin $endpoint at $stage" }
    set from {}
    if {$startpoint ne ""} {
        set start [get_pins -quiet $startpoint]
        if {![llength $start]} { trace_fail "no pin $startpoint at $stage" }
        set from [list -from $start]
    }
    set path_end [lindex [find_timing_paths -path_delay max {*}$from -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} { trace_fail "no setup path to $endpoint at $stage" }
    puts $out "endpoint $endpoint from [expr {$startpoint eq "" ? "worst" : $startpoint}]"
    puts $out "slack [ns [$path_end slack]] arrival [ns [$path_end data_arrival_time]]\
        required [ns [$path_end data_required_time]] source_latency [ns [$path_end source_clk_latency]]\
        target_delay [ns [$path_end target_clk_delay]] target_arrival [ns [$path_end target_clk_arrival]]\
        crpr [ns [$path_end check_crpr]] setup [ns [$path_end margin]]"
    # The launch register's clock arrival, which the path's points leave out, from the path's report
    set first [lindex [$path_end points] 0]
    set launch [regsub {/[^/]+$} [get_full_name [$first pin]] {}]
    set launch_clock -
    if {[llength [get_pins -quiet $launch/CLK]]} {
        with_output_to_variable report {
            report_checks -path_delay max -from [get_pins $launch/CLK] -to $pin \
                -format full_clock_expanded -digits 3
        }
        foreach report_line [split $report \n] {
            if {[string first "$launch/CLK (" $report_line] >= 0} {
                set launch_clock [format %.3f [lindex $report_line 1]]
                break
            }
        }
        if {$launch_clock eq "-"} { trace_fail "no clock arrival at $launch/CLK at $stage" }
    }
    puts $out "launch_clock $launch_clock"
    foreach point [$path_end points] {
        set point_pin [$point pin]
        set name [get_full_name $point_pin]
        set arrival [ns [$point arrival]]
        set inst [[sta::sta_to_db_pin $point_pin] getInst]
        if {$inst eq "NULL"} {
            puts $out "point $name port - - $arrival"
            continue
        }
        set location [$inst getLocation]
        set slew [get_property $point_pin slew_max]
        puts $out "point $name [[$inst getMaster] getName] [um [lindex $location 0]],[um [lindex $location 1]]\
            $arrival [format %.3f $slew]"
        if {[get_property $point_pin direction] eq "output"} {
            set net [sta::sta_to_db_net [get_nets -of_objects $point_pin]]
            set box [$net getTermBBox]
            set hpwl [expr {[$box dx] + [$box dy]}]
            set wire [$net getWire]
            set routed [expr {$wire eq "NULL" ? "-" : [um [$wire getLength]]}]
            set load [get_property [get_nets -of_objects $point_pin] capacitance]
            puts $out "net [$net getName] pins [$net getITermCount] hpwl [um $hpwl] routed $routed load [format %.1f $load]"
        }
    }
}
close $out
puts "slack_trace: $stage, [llength $endpoints] endpoints, written to $::env(TRACE_OUT)"
