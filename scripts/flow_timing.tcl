# Flow's own final timing at each corner and grade

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set stage [expr {[info exists ::env(FLOW_TIMING_STAGE)] ? $::env(FLOW_TIMING_STAGE) : "final"}]

proc fail {message} {
    puts "flow_timing: $message"
    puts "FAIL"
    exit 1
}

# Time one corner at one grade when started for it
# The kit's cell views of the corner and the finishing stage's parasitics of that corner, as the flow closes.
if {[info exists ::env(FLOW_TIMING_CORNER)]} {
    set corner $::env(FLOW_TIMING_CORNER)
    set tech $::flow(tech)
    read_lef $tech/tech.lef
    read_lef $tech/cells.lef
    foreach macro $::flow(macros) {
        read_lef $tech/$macro.lef
        read_liberty $tech/${macro}_$corner.lib
    }
    read_liberty $tech/$corner.lib
    read_db [file join $::flow(run) $stage.odb]
    set ::clock_tree_built 1
    set ::flow_routed_margin 0.0
    set ::flow(margin.final) flow_routed_margin
    read_constraints final
    if {[llength $::flow(failures)]} {
        fail "the constraints did not read cleanly"
    }
    set spef [file join $::flow(run) views $::flow(top)_$corner.spef]
    if {![file readable $spef]} {
        fail "no parasitics $spef"
    }
    read_spef $spef
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "flow_timing: %-4s corner, grade %s, setup %.3f ns, hold %.3f ns" $corner $::env(PJE_GRADE) \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]

    # Give each reset pin's delay to the first stage that samples it in hclk
    foreach {port stage} {rst_n u_core_ready hresetn u_ahb_reset} {
        set pins [get_pins -quiet "$stage.stage?0?*/D"]
        if {[llength $pins] != 1} {
            fail "no single first stage of $stage"
        }
        set ends [find_timing_paths -from [get_ports $port] -to $pins -path_delay max]
        if {![llength $ends]} {
            fail "no path from $port to [get_full_name $pins]"
        }
        set points [get_property [lindex $ends 0] points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts [format "flow_timing: %-4s corner, grade %s, %s to %s %.3f ns" $corner $::env(PJE_GRADE) $port \
            [get_full_name $pins] $delay]
    }
    exit 0
}

# Time each corner and grade in a session of its own
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set misses 0
foreach grade {120 103} {
    foreach corner {slow fast} {
        set status [catch {exec env FLOW_TIMING_CORNER=$corner PJE_GRADE=$grade \
            [info nameofexecutable] -exit -no_splash -threads $threads [file normalize [info script]]} output]
        set line [lsearch -inline [split $output \n] "flow_timing: *"]
        if {$status || ![regexp {setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns} $line -> setup hold]} {
            puts [join [lrange [split $output \n] end-10 end] \n]
            fail "the session for the $corner corner at grade $grade gave no slack"
        }
        puts $line
        foreach reset_line [lsearch -all -inline [split $output \n] "flow_timing: * to *"] {
            puts $reset_line
        }
        if {$setup < 0 || $hold < 0} {
            incr misses
        }
    }
}
if {$misses} {
    fail "$misses corners and grades with negative slack"
}
puts "PASS"
