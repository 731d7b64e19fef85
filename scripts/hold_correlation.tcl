# Estimated against routed hold slack

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set work [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : [file join $::flow(run) measures]}]
set endpoint_count 1000
set margins {0.05 0.10 0.15 0.20 0.25 0.30}
file mkdir $work

proc fail {message} {
    puts "hold_correlation: $message"
    puts "FIGURE hold_optimism_worst none"
    puts "FAIL"
    exit 1
}

# Name the kind of check that ends a hold path
proc path_kind {path} {
    if {[$path check_role] eq "removal"} {
        return removal
    }
    if {[$path is_gated_clock]} {
        return gate
    }
    if {[$path is_output_delay]} {
        return port
    }
    set pin [$path pin]
    if {[get_property $pin is_port]} {
        return port
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::flow(macros)} {
        return sram
    }
    if {[get_property $pin lib_pin_name] in {SCD SCE}} {
        return scan
    }
    return register
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# Write the worst hold slack of every endpoint at the fast corner at one stage
# Each stage is timed in a session of its own, because a session holds one database.
proc write_stage_slacks {stage file} {
    set ::flow_routed_margin 0.0
    set ::flow(margin.final) flow_routed_margin
    switch $stage {
        5_cts {
            set constraints cts
        }
        final {
            set constraints final
        }
        default {
            fail "unknown stage $stage"
        }
    }

    # Read the database at the slow and fast corners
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
    read_db [file join $::flow(run) $stage.odb]

    set ::clock_tree_built 1
    read_constraints $constraints
    if {[llength $::flow(failures)]} {
        fail "the constraints of $stage did not read cleanly"
    }

    # Read the fast view's extracted wires, or estimate the wires from the placement
    if {$stage eq "final"} {
        set spef [file join $::flow(run) views $::flow(top)_fast.spef]
        if {![file readable $spef]} {
            fail "no extracted parasitics $spef"
        }
        read_spef -corner fast $spef
        set source "extracted, [file tail $spef]"
    } else {
        estimate_parasitics -placement
        set source "placement estimate"
    }

    # Keep the worst hold path of each endpoint
    set paths [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path pin]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $paths $endpoint] || $slack < [lindex [dict get $paths $endpoint] 0]} {
            dict set paths $endpoint [list $slack [path_kind $path] \
                [clock_name [$path startpoint_clock]] [clock_name [$path endpoint_clock]] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    if {![dict size $paths]} {
        fail "no hold path is timed at the fast corner at $stage"
    }

    # Write the table under a temporary name and close it with its count, so a cut-off session leaves none
    set channel [open $file.part w]
    puts $channel "# $stage, fast corner, $source"
    dict for {endpoint value} $paths {
        puts $channel [list $endpoint {*}$value]
    }
    puts $channel "# endpoints [dict size $paths]"
    close $channel
    file rename -force $file.part $file
    puts "hold_correlation: $stage, [dict size $paths] endpoints at the fast corner, $source"
}

# Time one stage of one mode when started for it
set modes {func shift}
if {[info exists ::env(HOLD_STAGE)]} {
    set ::flow(sdc) [file join [file dirname $::flow(sdc)] $::env(HOLD_MODE).sdc]
    write_stage_slacks $::env(HOLD_STAGE) [file join $work hold_$::env(HOLD_MODE)_$::env(HOLD_STAGE).txt]
    exit 0
}

# Time each stage of each mode in its own session
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set stages {final 5_cts}
foreach mode $modes {
    if {![file readable [file join [file dirname $::flow(sdc)] $mode.sdc]]} {
        fail "no constraints for the $mode mode"
    }
}
foreach stage $stages {
    if {![file readable [file join $::flow(run) $stage.odb]]} {
        fail "no database [file join $::flow(run) $stage.odb]"
    }
}
set start [clock seconds]
foreach mode $modes {
    foreach stage $stages {
        set database [file join $::flow(run) $stage.odb]
        set log [file join $work hold_${mode}_$stage.log]
        file delete [file join $work hold_${mode}_$stage.txt]
        puts "hold_correlation: timing $database in the $mode mode, log $log"
        set status [catch {exec env HOLD_STAGE=$stage HOLD_MODE=$mode MEASURE_DIR=$work \
            [info nameofexecutable] -exit -no_splash -threads $threads [file normalize [info script]] > $log 2>@1}]
        if {[catch {open $log} channel]} {
            fail "cannot read the log $log"
        }
        foreach line [split [read $channel] \n] {
            if {[string match "hold_correlation: *" $line]} {
                puts "  [string range $line 18 end]"
            }
        }
        close $channel
        if {$status} {
            fail "the session for $stage in the $mode mode failed, see $log"
        }
    }
}
puts "hold_correlation: sessions took [expr {[clock seconds] - $start}] s"

proc percentile {values share} {
    set values [lsort -real $values]
    return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

set worst_overall ""
foreach mode $modes {

    # Read the slack tables
    set tables [dict create]
    foreach stage $stages {
        set file [file join $work hold_${mode}_$stage.txt]
        if {[catch {open $file} channel]} {
            fail "the session for $stage in the $mode mode wrote no readable $file"
        }
        set table [dict create]
        set count ""
        foreach line [split [read $channel] \n] {
            if {$line eq ""} continue
            if {[regexp {^# endpoints (\d+)$} $line -> count]} continue
            if {[string index $line 0] eq "#"} continue
            if {[catch {llength $line} fields] || $fields != 6 || ![string is double -strict [lindex $line 1]] \
                    || [lindex $line 2] ni {register scan sram port gate removal}} {
                close $channel
                fail "$file has a line that is not an endpoint, a slack, a kind, two clocks and a startpoint: $line"
            }
            dict set table [lindex $line 0] [lrange $line 1 end]
        }
        close $channel
        if {$count eq "" || $count != [dict size $table]} {
            fail "$file is cut off: [dict size $table] endpoints read, closing count '$count'"
        }
        dict set tables $stage $table
    }
    set estimated_table [dict get $tables 5_cts]
    set routed_table [dict get $tables final]

    # Take the worst routed endpoints
    set routed [lsort -real -index 1 [lmap {endpoint value} $routed_table {list $endpoint [lindex $value 0]}]]
    set estimated_worst [lindex [lsort -real -index 1 \
        [lmap {endpoint value} $estimated_table {list $endpoint [lindex $value 0]}]] 0]
    set routed_worst [lindex $routed 0]
    set routed [lrange $routed 0 [expr {$endpoint_count - 1}]]
    if {[llength $routed] < $endpoint_count} {
        fail "only [llength $routed] routed endpoints are timed in the $mode mode"
    }
    puts ""
    puts [format "hold_correlation: %s mode, routed worst hold slack %.3f ns at %s (%s)" $mode \
        [lindex $routed_worst 1] [lindex $routed_worst 0] [lindex [dict get $routed_table [lindex $routed_worst 0]] 1]]
    puts [format "hold_correlation: %s mode, estimated worst hold slack %.3f ns at %s" $mode \
        [lindex $estimated_worst 1] [lindex $estimated_worst 0]]
    puts [format "hold_correlation: %s mode, the %d worst routed endpoints have hold slack %.3f to %.3f ns" $mode \
        $endpoint_count [lindex $routed 0 1] [lindex $routed end 1]]

    # Compare the estimate with the routed slack
    # Optimism is estimated slack less routed slack, so a positive value is an estimate that promised too much.
    set differences {}
    set cases {}
    set missing {}
    foreach entry $routed {
        lassign $entry endpoint slack
        if {![dict exists $estimated_table $endpoint]} {
            lappend missing $endpoint
            continue
        }
        set estimate [lindex [dict get $estimated_table $endpoint] 0]
        set difference [expr {$estimate - $slack}]
        lappend differences $difference
        lappend cases [list $endpoint $estimate $slack $difference {*}[lrange [dict get $routed_table $endpoint] 1 end]]
    }
    if {[llength $missing]} {
        fail "5_cts does not time [llength $missing] of the routed endpoints, for example [lindex $missing 0]"
    }

    puts ""
    puts "hold_correlation: $mode mode, 5_cts against routed, $endpoint_count endpoints, optimism in ns"
    puts [format "  min %.3f  5th %.3f  25th %.3f  median %.3f  75th %.3f  95th %.3f  99th %.3f  max %.3f" \
        [percentile $differences 0] [percentile $differences 0.05] [percentile $differences 0.25] \
        [percentile $differences 0.5] [percentile $differences 0.75] [percentile $differences 0.95] \
        [percentile $differences 0.99] [percentile $differences 1.0]]

    # Count the endpoints in steps of 0.05 ns
    set bins [dict create]
    foreach difference $differences {
        dict incr bins [expr {int(floor($difference * 20.0))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        set count [dict get $bins $bin]
        puts [format "  %6.2f to %6.2f %5d %s" [expr {$bin / 20.0}] [expr {($bin + 1) / 20.0}] $count \
            [string repeat # [expr {min(60, ($count + 9) / 10)}]]]
    }

    puts "  most optimistic endpoints (estimated, routed, optimism, kind, launch > capture, startpoint):"
    foreach case [lrange [lsort -real -decreasing -index 3 $cases] 0 9] {
        lassign $case endpoint estimate actual difference kind launch capture startpoint
        puts [format "  %8.3f %8.3f %8.3f  %-8s %s > %s  %s  from %s" \
            $estimate $actual $difference $kind $launch $capture $endpoint $startpoint]
    }

    # Break the optimism down by kind of check and by crossing
    foreach kind {register scan sram port gate removal crossing} {
        set group {}
        foreach case $cases {
            lassign $case endpoint estimate actual difference case_kind launch capture
            if {$kind eq "crossing" ? $launch ne $capture : $case_kind eq $kind} {
                lappend group $difference
            }
        }
        if {![llength $group]} continue
        puts [format "hold_correlation: %s mode, %-8s %4d endpoints, optimism median %.3f  95th %.3f  max %.3f ns" \
            $mode $kind [llength $group] [percentile $group 0.5] [percentile $group 0.95] [percentile $group 1.0]]
    }

    # Count the endpoints that a stage margin would not cover
    foreach margin $margins {
        set over [llength [lsearch -all -inline -not [lmap difference $differences {expr {$difference > $margin}}] 0]]
        puts [format "hold_correlation: %s mode, %d endpoints with optimism over %.2f ns" $mode $over $margin]
    }

    set worst [percentile $differences 1.0]
    puts [format "hold_correlation: %s mode, worst optimism %.3f ns" $mode $worst]
    if {$worst_overall eq "" || $worst > $worst_overall} {
        set worst_overall $worst
    }
}

puts ""
puts [format "FIGURE hold_optimism_worst %.3f ns" $worst_overall]
puts "PASS"
exit 0
