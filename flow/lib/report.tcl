# Stage reports and checks

proc flow_fail {message} {
    puts "flow: FAIL $message"
    lappend ::flow(failures) $message
}

proc flow_block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Report standard-cell area against the free core area
proc report_utilization {} {
    set block [flow_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set free [expr {$core_area - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free}]
    puts [format "flow: %d cells, %.0f um2 in %.0f um2 of core less %.0f um2 of macros: utilization %.1f%%" \
        $cells $cell_area $core_area $macro_area $utilization]
    report_design_area
    return $utilization
}

# Fail on endpoints that no constraint reaches
# Unused spare flops are clocked through their group's gate, whose enables are tied low, so they stand
# unclocked until a change uses them. They are named here and pass. An endpoint that only an unclocked port
# reaches, such as a reset synchronizer's first stage, is constrained when a path delay from the port bounds
# it, which the timer's own list does not count.
proc check_constrained {} {
    puts "flow: checking for unconstrained endpoints and unclocked registers"
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -loops }
    set bounded 0
    set misses {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line]} continue
        set pins [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
        if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]]} {
            puts "flow: $line is bounded by a path delay from an unclocked port"
            incr bounded
        } else {
            lappend misses $line
        }
    }
    if {[llength $misses]} {
        puts [join $misses \n]
        flow_fail "unconstrained endpoints or loops (listed above)"
    }
    with_output_to_variable report { check_setup -verbose -no_clock }
    set spares 0
    set others {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [string match Warning:* $line]} continue
        if {[regexp {^spare_g\d+_\S+/CLK$} $line]} {
            incr spares
        } else {
            lappend others $line
        }
    }
    if {$spares} {
        puts "flow: $spares unused spare flops unclocked, behind their groups' gates"
    }
    if {[llength $others]} {
        puts [join $others \n]
        flow_fail "[llength $others] unclocked register pins (listed above)"
    }
}

# Report setup timing per clock and against the stage goals, and write the worst paths to NAME.timing.rpt
proc report_stage_timing {stage {name ""}} {
    if {$name eq ""} {
        set name $stage
    }
    puts "flow: setup timing at $stage, slow corner, margin [set ::$::flow(margin_variable)] ns"
    foreach clock $::flow(clocks) {
        set worst_path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        if {![llength $worst_path]} {
            flow_fail "no setup path is timed on $clock"
            continue
        }
        set worst [sta::time_sta_ui [[lindex $worst_path 0] slack]]
        set failing [find_timing_paths -path_delay max -path_group $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        }
        set line [format "flow: %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
            $clock $worst $total [llength $failing]]
        if {[info exists ::flow(goals.$stage)] && [dict exists $::flow(goals.$stage) $clock]} {
            set goal [dict get $::flow(goals.$stage) $clock]
            append line [format "  goal %.3f %s" $goal [expr {$worst >= $goal ? "met" : "MISSED"}]]
        }
        puts $line
    }
    set report [file join $::flow(run) $name.timing.rpt]
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report
    puts "flow: worst paths of each clock in $report"
}

# Fail on macros outside the core, off their place, overlapping or unplaced
proc check_macros {} {
    set block [flow_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    puts "flow: checking [llength $macros] macros"
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        set grid [[[ord::get_db] getTech] getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            flow_fail "macro $name is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                flow_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            }
        }
    }
}

# Fail on supply pins without a net or, once cells sit in rows, a grid that misses an instance
proc check_supplies {{grid 1}} {
    set block [flow_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 20} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        flow_fail "$open supply pins are not connected"
    }
    if {!$grid} {
        return
    }
    foreach net $::flow(supply_nets) {
        puts "flow: checking the grid of $net"
        if {[catch {check_power_grid -net $net} message]} {
            flow_fail "grid of $net: $message"
        }
    }
}

# Count the congested places of a global route report
proc report_congestion {report} {
    set channel [open $report]
    set places [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "flow: global route estimate, congested places over the adjusted capacity: $places, listed in $report"
}

# Fail on illegal standard-cell placement
proc check_legal {} {
    if {[catch {check_placement -verbose} message]} {
        flow_fail "placement is not legal: $message"
    }
}

# End the stage, failing if any check failed
# A failed stage keeps its files under a .failed name for inspection, so that make never takes them as done.
proc finish_stage {stage name} {
    if {[llength $::flow(failures)]} {
        puts "flow: $stage FAILED with [llength $::flow(failures)] faults:"
        foreach failure $::flow(failures) {
            puts "  $failure"
        }
        foreach extension {odb def v} {
            set file [file join $::flow(run) $name.$extension]
            if {[file exists $file]} {
                file rename -force $file [file join $::flow(run) $name.failed.$extension]
            }
        }
        exit 1
    }
    puts "flow: $stage passed its checks"
}

# Fail on a port that drives more pins than the fanout limit
proc report_net_fanout {port} {
    set net [[[flow_block] findBTerm $port] getNet]
    set loads [llength [$net getITerms]]
    puts "flow: $port drives $loads pins directly"
    if {$loads > $::flow(max_fanout)} {
        flow_fail "$port drives $loads pins, over the fanout limit of $::flow(max_fanout)"
    }
}
