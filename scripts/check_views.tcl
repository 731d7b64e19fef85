# Timing models against the routed block

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set top $::flow(top)
set tech $::flow(tech)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : [file join $::flow(run) views]}]
set work [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : [file join $::flow(run) check_views]}]
set corners {slow typ fast}
set grades {103 120}
set base_grade 103
set driver sg13g2_buf_4
set relative_limit 0.05
set absolute_limit 0.050
file mkdir $work

proc fail {message} {
    puts "check_views: $message"
    puts "FAIL"
    exit 1
}

# Name a view of one grade
# Views of the base grade keep the names from before the second grade, and the others end in their grade.
proc graded {name grade} {
    if {$grade eq $::base_grade} {
        return $name
    }
    return ${name}_$grade
}

# Ports checked, one input and one output of each interface with the clock that times them
# The constraints cut hold from the resets, whose release is synchronized, so a reset has setup alone. The core
# reset reaches registers of both clocks and is timed against each.
set interfaces {
    "coefficients in"    clk  s_axis_tvalid s_axis_tready {setup hold max_output min_output}
    "bitstream out"      clk  m_axis_tready m_axis_tvalid {setup hold max_output min_output}
    "AHB-Lite"           hclk ahb_hsel      ahb_hreadyout {setup hold max_output min_output}
    "scan, clk chains"   clk  scan_in[0]    scan_out[0]   {setup hold max_output min_output}
    "scan, hclk chain"   hclk scan_in[15]   scan_out[15]  {setup hold max_output min_output}
    "core reset"         clk  rst_n         {}            {setup}
    "core reset"         hclk rst_n         {}            {setup}
    "bus reset"          hclk hresetn       {}            {setup}
}

# Write the constraints that both sides read
# The driving cells go, as for the models, and each side then drives every input with the same cell.
proc write_check_constraints {file} {
    set channel [open $::flow(sdc)]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# Time one side at one corner and grade and write its table
# The block side is the routed netlist with this corner's cells, macros and parasitics. The model side is the
# model of the corner and grade alone, inside a wrapper with the block's ports. Both read the same constraints
# at the grade of PJE_GRADE, derates included, with propagated clocks and no clock uncertainty, since the model
# leaves uncertainty to the chip.
proc time_side {side corner grade table} {
    set tech $::flow(tech)
    set views $::views
    set top $::flow(top)
    read_liberty $tech/$corner.lib
    if {$side eq "block"} {
        foreach macro $::flow(macros) {
            read_liberty $tech/${macro}_$corner.lib
        }
        read_verilog [file join $views $top.v]
        link_design $top
    } else {
        set model [file join $views [graded ${top}_$corner $grade].lib]
        if {![file readable $model]} {
            fail "no timing model $model"
        }
        read_liberty $model
        read_verilog [file join $::work wrapper.v]
        link_design ${top}_wrapper
    }

    set ::clock_tree_built 1
    set ::$::flow(margin_variable) 0.0
    if {[catch {read_sdc [file join $::work constraints.sdc]} message]} {
        fail "the constraints stopped on the $side side: $message"
    }
    if {$side eq "block"} {
        set parasitics [file join $views ${top}_$corner.spef]
        if {![file readable $parasitics]} {
            fail "no parasitics $parasitics"
        }
        read_spef $parasitics
    }
    set_clock_uncertainty -setup 0.0 [all_clocks]
    set_clock_uncertainty -hold 0.0 [all_clocks]
    set_driving_cell -lib_cell $::driver -pin X [all_inputs]

    set channel [open $table w]
    puts $channel "# $side, $corner corner, grade $grade"
    foreach clock [all_clocks] {
        puts $channel "# period [get_name $clock] [format %.4f [get_property $clock period]]"
    }
    foreach {name clock input output expected} $::interfaces {
        set clock_object [get_clocks $clock]

        # Count the input from the clock port's edge, against this clock alone
        set port [get_ports $input]
        foreach other [all_clocks] {
            unset_input_delay -clock $other $port
        }
        set_input_delay 0.0 -clock $clock $port
        # Time setup as a clocked check. A reset's assertion bound ignores clock latency, which no Liberty arc
        # can hold, so the model gives it as recovery against each clock, and the block is timed alike here.
        unset_path_exceptions -setup -from $port
        foreach {quantity delay} {setup max hold min} {
            set ends [find_timing_paths -from $port -to $clock_object -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts $channel [list $input $clock $quantity none -]
                continue
            }
            set end [lindex $ends 0]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            if {$quantity eq "setup"} {
                set value [expr {$arrival - $latency + $margin}]
            } else {
                set value [expr {$latency + $margin - $arrival}]
            }
            puts $channel [list $input $clock $quantity [format %.4f $value] [get_full_name [get_property $end endpoint]]]
        }

        # Take the clock-to-output from an output delay of zero
        if {$output eq ""} continue
        set port [get_ports $output]
        foreach other [all_clocks] {
            unset_output_delay -clock $other $port
        }
        set_output_delay 0.0 -clock $clock $port
        foreach {quantity delay} {max_output max min_output min} {
            set ends [find_timing_paths -from $clock_object -to $port -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts $channel [list $output $clock $quantity none -]
                continue
            }
            set end [lindex $ends 0]
            set value [sta::time_sta_ui [$end data_arrival_time]]
            puts $channel [list $output $clock $quantity [format %.4f $value] [get_full_name [get_property $end startpoint]]]
        }
    }
    close $channel
    puts "check_views: $side side at the $corner corner and grade $grade written to $table"
}

if {[info exists ::env(CHECK_SIDE)]} {
    set grade $::env(PJE_GRADE)
    set table [file join $work $::env(CHECK_SIDE)_$::env(CHECK_CORNER)_$grade.txt]
    time_side $::env(CHECK_SIDE) $::env(CHECK_CORNER) $grade $table
    exit 0
}

# Check that every view is there
# The parasitics, netlists, abstract and GDS serve every grade. A mode whose constraints read PJE_GRADE has a
# constraints view at each grade, and every other mode has one.
set files [list $top.gds $top.lef $top.v ${top}_power.v]
foreach corner $corners {
    lappend files ${top}_$corner.spef
    foreach grade $grades {
        lappend files [graded ${top}_$corner $grade].lib
    }
}
set sdc_files [lsort [glob -nocomplain [file join [file dirname $::flow(sdc)] *.sdc]]]
if {![llength $sdc_files]} {
    fail "no constraints beside $::flow(sdc)"
}
foreach sdc $sdc_files {
    set mode [file rootname [file tail $sdc]]
    set channel [open $sdc]
    set graded_mode [regexp {PJE_GRADE} [read $channel]]
    close $channel
    if {$graded_mode} {
        foreach grade $grades {
            lappend files [graded ${top}_$mode $grade].sdc
        }
    } else {
        lappend files ${top}_$mode.sdc
    }
}
set missing {}
foreach file $files {
    if {![file readable [file join $views $file]] || [file size [file join $views $file]] == 0} {
        lappend missing $file
    }
}
puts "check_views: [expr {[llength $files] - [llength $missing]}] of [llength $files] views in $views"
if {[llength $missing]} {
    fail "missing views: [join $missing {, }]"
}

# Read a model's operating point
proc operating_point {file} {
    set channel [open $file]
    set text [read $channel 20000]
    close $channel
    set point {}
    foreach key {nom_process nom_temperature nom_voltage} {
        if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
            fail "$file has no $key"
        }
        lappend point $value
    }
    return $point
}

# Compare each model's library name with its file's and its operating point with its corner's cells
# A model of another grade or corner left under this name carries its own library name.
foreach grade $grades {
    foreach corner $corners {
        set name [graded ${top}_$corner $grade]
        set channel [open [file join $views $name.lib]]
        set head [read $channel 2000]
        close $channel
        if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library] || $library ne $name} {
            fail "$name.lib holds no library $name"
        }
        set model [operating_point [file join $views $name.lib]]
        set cells [operating_point [file join $tech $corner.lib]]
        puts "check_views: $name, $corner model of grade $grade at process $model, cells at [join $cells { }]"
        foreach a $model b $cells {
            if {abs($a - $b) > 1e-6} {
                fail "the $corner model of grade $grade is at $model, not at the $corner cells' $cells"
            }
        }
    }
}

# Write the wrapper from the netlist's ports
set channel [open [file join $views $top.v]]
set text [read $channel 100000]
close $channel
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend ports $name
    lappend declarations "  $direction $range $name;"
}
if {![llength $ports]} {
    fail "no port declarations in [file join $views $top.v]"
}
set channel [open [file join $work wrapper.v] w]
puts $channel "module ${top}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top u_block ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
puts $channel "endmodule"
close $channel
write_check_constraints [file join $work constraints.sdc]

# Time each side at each corner and grade in a session of its own
# With several corners in one session, the fast model would get slow delays.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
foreach grade $grades {
    foreach corner $corners {
        foreach side {block model} {
            set table [file join $work ${side}_${corner}_$grade.txt]
            set log [file join $work ${side}_${corner}_$grade.log]
            file delete $table
            puts "check_views: timing the $side side at the $corner corner and grade $grade"
            set status [catch {exec env CHECK_SIDE=$side CHECK_CORNER=$corner PJE_GRADE=$grade CHECK_DIR=$work \
                VIEW_DIR=$views [info nameofexecutable] -exit -no_splash -threads $threads \
                [file normalize [info script]] > $log 2>@1}]
            if {$status || ![file readable $table]} {
                set channel [open $log]
                set lines [split [string trim [read $channel]] \n]
                close $channel
                puts [join [lrange $lines end-10 end] \n]
                fail "the $side session at the $corner corner and grade $grade failed, see $log"
            }
        }
    }
}

# Read a table into a dictionary of port, clock and quantity, and of each clock's period
proc read_table {file} {
    set table [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^# period (\S+) (\S+)$} $line -> clock period]} {
            dict set table period $clock $period
            continue
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 5 || [lindex $line 2] ni {setup hold max_output min_output}
            || !([lindex $line 3] eq "none" || [string is double -strict [lindex $line 3]])} {
            fail "$file has a line that is not a port, clock, quantity, value and pin: $line"
        }
        dict set table [lrange $line 0 2] [lindex $line 3]
    }
    close $channel
    return $table
}

# Compare the sides
# A quantity agrees within 5% of the block's value or 50 ps, whichever is larger. A quantity that one side
# times and the other does not is a miss, and so is an expected quantity that the block does not time.
set misses 0
set compared 0
set worst_excess ""
puts ""
puts [format "%-5s %-6s %-18s %-14s %-5s %-11s %9s %9s %9s %9s  %s" \
    grade corner interface port clock quantity block model difference limit result]
foreach grade $grades {
    set grade_misses($grade) 0
    set grade_compared($grade) 0
    set grade_excess($grade) ""
    foreach corner $corners {
        set block [read_table [file join $work block_${corner}_$grade.txt]]
        set model [read_table [file join $work model_${corner}_$grade.txt]]
        if {![dict exists $block period] || [dict get $block period] ne [dict get $model period]} {
            fail "the sides of the $corner corner and grade $grade were timed with different clocks"
        }
        set periods($grade) [dict get $block period]
        foreach {name clock input output expected} $interfaces {
            set checks [list $input setup $input hold]
            if {$output ne ""} {
                lappend checks $output max_output $output min_output
            }
            foreach {port quantity} $checks {
                set key [list $port $clock $quantity]
                if {![dict exists $block $key] || ![dict exists $model $key]} {
                    fail "the tables of the $corner corner and grade $grade lack $key"
                }
                set block_value [dict get $block $key]
                set model_value [dict get $model $key]
                if {$block_value eq "none" && $model_value eq "none" && $quantity ni $expected} {
                    puts [format "%-5s %-6s %-18s %-14s %-5s %-11s %9s %9s %9s %9s  %s" \
                        $grade $corner $name $port $clock $quantity - - - - "cut on both"]
                    continue
                }
                incr grade_compared($grade)
                if {$block_value eq "none" || $model_value eq "none" || $quantity ni $expected} {
                    puts [format "%-5s %-6s %-18s %-14s %-5s %-11s %9s %9s %9s %9s  %s" \
                        $grade $corner $name $port $clock $quantity $block_value $model_value - - MISS]
                    incr grade_misses($grade)
                    continue
                }
                set difference [expr {$model_value - $block_value}]
                set limit [expr {max($absolute_limit, $relative_limit * abs($block_value))}]
                set ok [expr {abs($difference) <= $limit}]
                if {!$ok} {
                    incr grade_misses($grade)
                }
                set excess [expr {abs($difference) - $limit}]
                if {$grade_excess($grade) eq "" || $excess > $grade_excess($grade)} {
                    set grade_excess($grade) $excess
                }
                puts [format "%-5s %-6s %-18s %-14s %-5s %-11s %9.4f %9.4f %9.4f %9.4f  %s" $grade $corner $name \
                    $port $clock $quantity $block_value $model_value $difference $limit [expr {$ok ? "ok" : "MISS"}]]
            }
        }
    }
    incr misses $grade_misses($grade)
    incr compared $grade_compared($grade)
    if {$grade_excess($grade) ne "" && ($worst_excess eq "" || $grade_excess($grade) > $worst_excess)} {
        set worst_excess $grade_excess($grade)
    }
}

# Check the clock periods of each grade's constraints view against those that the block was timed with
puts ""
set mode [file rootname [file tail $::flow(sdc)]]
foreach grade $grades {
    set file [file join $views [graded ${top}_$mode $grade].sdc]
    set channel [open $file]
    set text [read $channel]
    close $channel
    dict for {clock period} $periods($grade) {
        if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> view_period]} {
            fail "[file tail $file] creates no clock $clock"
        }
        set ok [expr {abs($view_period - $period) < 1e-4}]
        puts [format "check_views: %s %s clock %s of %s ns, the block timed at %s ns" \
            [expr {$ok ? "ok  " : "MISS"}] [file tail $file] $clock $view_period $period]
        if {!$ok} {
            incr misses
            incr grade_misses($grade)
        }
    }
}

puts ""
foreach grade $grades {
    set closest [expr {$grade_excess($grade) eq "" ? "none" : [format "%.4f ns" [expr {-$grade_excess($grade)}]]}]
    puts "check_views: grade $grade, $grade_compared($grade) quantities compared, $grade_misses($grade) misses,\
        smallest margin to the limit $closest"
}
puts "check_views: $compared quantities compared, $misses misses"
if {$worst_excess ne ""} {
    puts [format "FIGURE view_timing_margin %.4f ns" [expr {-$worst_excess}]]
}
foreach grade $grades {
    if {!$grade_compared($grade)} {
        puts "check_views: no quantity compared at grade $grade"
        incr misses
    }
}
if {$misses} {
    puts "FAIL"
    exit 1
}
puts "PASS"
exit 0
