# Estimated against routed slack

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set work [expr {[info exists ::env(MEASURE_DIR)] ? $::env(MEASURE_DIR) : [file join $::flow(run) measures]}]
set endpoint_count 1000
file mkdir $work

proc fail {message} {
    puts "slack_correlation: $message"
    puts "FIGURE slack_optimism_worst none"
    puts "FAIL"
    exit 1
}

# Write the worst setup slack of every endpoint at one stage
# Each stage is timed in a session of its own, because a session holds one database.
proc write_stage_slacks {stage file} {
    set ::flow_routed_margin 0.0
    set ::flow(margin.final) flow_routed_margin
    switch $stage {
        4_detail_place {
            set constraints detail_place
        }
        5_cts {
            set ::clock_tree_built 1
            set constraints cts
        }
        final {
            set ::clock_tree_built 1
            set constraints final
        }
        default {
            fail "unknown stage $stage"
        }
    }
    read_stage $stage
    read_constraints $constraints
    if {[llength $::flow(failures)]} {
        fail "the constraints of $stage did not read cleanly"
    }
    if {$stage eq "final"} {
        set spef [file join $::flow(run) views $::flow(top)_slow.spef]
        if {![file readable $spef]} {
            fail "no extracted parasitics $spef"
        }
        read_spef $spef
        set source "extracted, [file tail $spef]"
    } else {
        if {[info exists ::env(LAYER_RC)]} {
            source $::env(LAYER_RC)
        }
        estimate_parasitics -placement
        set source "placement estimate"
    }

    # Keep the worst slack of each endpoint, and whether a clock or a maximum delay times it
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path pin]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
            dict set slacks $endpoint [list $slack [expr {[$path is_path_delay] ? "delay" : "clock"}]]
        }
    }
    set channel [open $file w]
    puts $channel "# $stage, margin [set ::$::flow(margin_variable)] ns, $source"
    puts $channel "# period [format %.4f [get_property [get_clocks clk] period]]"
    dict for {endpoint value} $slacks {
        puts $channel [list $endpoint {*}$value]
    }
    close $channel
    puts "slack_correlation: $stage, [dict size $slacks] endpoints, margin [set ::$::flow(margin_variable)] ns,\
        $source"
}

# Time one stage of one mode when started for it
set modes {func shift}
if {[info exists ::env(SLACK_STAGE)]} {
    set ::flow(sdc) [file join [file dirname $::flow(sdc)] $::env(SLACK_MODE).sdc]
    write_stage_slacks $::env(SLACK_STAGE) [file join $work slack_$::env(SLACK_MODE)_$::env(SLACK_STAGE).txt]
    exit 0
}

# Time each stage of each mode in its own session
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set stages {final 4_detail_place 5_cts}
foreach mode $modes {
    if {![file readable [file join [file dirname $::flow(sdc)] $mode.sdc]]} {
        fail "no constraints for the $mode mode"
    }
    foreach stage $stages {
        set database [file join $::flow(run) $stage.odb]
        if {![file readable $database]} {
            fail "no database $database"
        }
        set log [file join $work slack_${mode}_$stage.log]
        file delete [file join $work slack_${mode}_$stage.txt]
        puts "slack_correlation: timing $database in the $mode mode, log $log"
        set status [catch {exec env SLACK_STAGE=$stage SLACK_MODE=$mode MEASURE_DIR=$work \
            [info nameofexecutable] -exit -no_splash -threads $threads [file normalize [info script]] > $log 2>@1}]
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[string match "slack_correlation: *" $line]} {
                puts "  [string range $line 19 end]"
            }
        }
        close $channel
        if {$status} {
            fail "the session for $stage in the $mode mode failed, see $log"
        }
    }
}

# Take the limit from the functional period of clk: 3% of it (specification, Speed grades)
set period ""
set channel [open [file join $work slack_func_final.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^# period ([0-9.]+)$} $line -> value]} {
        set period $value
    }
}
close $channel
if {$period eq "" || $period <= 0} {
    fail "the functional session wrote no period of clk"
}
set limit [expr {round(0.03 * $period * 1000.0) / 1000.0}]
puts [format "slack_correlation: limit %.3f ns, 3%% of the functional period of %.3f ns" $limit $period]

set worst_overall ""
foreach mode $modes {

# Read the slack tables
set slacks [dict create]
set kinds [dict create]
foreach stage $stages {
    set file [file join $work slack_${mode}_$stage.txt]
    if {![file readable $file]} {
        fail "the session for $stage wrote no $file"
    }
    set channel [open $file]
    set table [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || [lindex $line 2] ni {clock delay}} {
            fail "$file has a line that is not an endpoint, a slack and its kind: $line"
        }
        dict set table [lindex $line 0] [lindex $line 1]
        if {$stage eq "final"} {
            dict set kinds [lindex $line 0] [lindex $line 2]
        }
    }
    close $channel
    dict set slacks $stage $table
}

# Take the worst routed endpoints
set routed [lsort -real -index 1 [lmap {endpoint slack} [dict get $slacks final] {list $endpoint $slack}]]
set routed [lrange $routed 0 [expr {$endpoint_count - 1}]]
if {[llength $routed] < $endpoint_count} {
    fail "only [llength $routed] routed endpoints are timed"
}
puts ""
puts [format "slack_correlation: %s mode, the %d worst routed endpoints have slack %.3f to %.3f ns" $mode \
    $endpoint_count [lindex $routed 0 1] [lindex $routed end 1]]

proc percentile {values share} {
    set values [lsort -real $values]
    return [lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]]
}

# Compare each estimated stage with the routed slack
# Optimism is estimated slack less routed slack, so a positive value is an estimate that promised too much.
foreach stage {4_detail_place 5_cts} {
    set table [dict get $slacks $stage]
    set differences {}
    set cases {}
    set missing {}
    foreach entry $routed {
        lassign $entry endpoint slack
        if {![dict exists $table $endpoint]} {
            lappend missing $endpoint
            continue
        }
        set difference [expr {[dict get $table $endpoint] - $slack}]
        lappend differences $difference
        lappend cases [list $endpoint [dict get $table $endpoint] $slack $difference]
    }
    if {[llength $missing]} {
        fail "$stage does not time [llength $missing] of the endpoints, for example [lindex $missing 0]"
    }

    puts ""
    puts "slack_correlation: $mode mode, $stage against routed, $endpoint_count endpoints, optimism in ns"
    puts [format "  min %.3f  5th %.3f  25th %.3f  median %.3f  75th %.3f  95th %.3f  max %.3f" \
        [percentile $differences 0] [percentile $differences 0.05] [percentile $differences 0.25] \
        [percentile $differences 0.5] [percentile $differences 0.75] [percentile $differences 0.95] \
        [percentile $differences 1.0]]

    # Count the endpoints in steps of 0.1 ns
    set bins [dict create]
    foreach difference $differences {
        dict incr bins [expr {int(floor($difference * 10.0))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        set count [dict get $bins $bin]
        puts [format "  %6.1f to %6.1f %5d %s" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] $count \
            [string repeat # [expr {min(60, ($count + 9) / 10)}]]]
    }

    puts "  most optimistic endpoints (estimated, routed, optimism):"
    foreach case [lrange [lsort -real -decreasing -index 3 $cases] 0 9] {
        lassign $case endpoint estimated actual difference
        puts [format "  %8.3f %8.3f %8.3f  %s" $estimated $actual $difference $endpoint]
    }
    set worst [percentile $differences 1.0]
    set over [llength [lsearch -all -inline -not [lmap difference $differences {expr {$difference > $limit}}] 0]]
    puts [format "slack_correlation: %s mode, %s worst optimism %.3f ns, %d endpoints over %.3f ns" \
        $mode $stage $worst $over $limit]

    # Show apart the endpoints whose routed worst path is a maximum delay, since no stage margin reaches them
    foreach kind {clock delay} {
        set group {}
        foreach case $cases {
            if {[dict get $kinds [lindex $case 0]] eq $kind} {
                lappend group [lindex $case 3]
            }
        }
        if {![llength $group]} continue
        set group_over [llength [lsearch -all -inline -not [lmap difference $group {expr {$difference > $limit}}] 0]]
        puts [format "slack_correlation: %s mode, %s worst optimism %.3f ns, %d over %.3f ns, on the %d endpoints timed by %s" \
            $mode $stage [percentile $group 1.0] $group_over $limit [llength $group] \
            [expr {$kind eq "clock" ? "a clock" : "a maximum delay"}]]
    }
    if {$worst_overall eq "" || $worst > $worst_overall} {
        set worst_overall $worst
    }
}
}

puts ""
puts [format "FIGURE slack_optimism_worst %.3f ns" $worst_overall]
if {$worst_overall <= $limit} {
    puts "PASS"
    exit 0
}
puts "FAIL"
exit 1
