# Spare cell groups

proc to_dbu {value} { expr {round($value * [[flow_block] getDbUnitsPerMicron])} }

# Place the spare groups by the control registers, after global placement and before the reset and scan enable
# trees are built, so that the trees take the spares' reset and scan enable pins
proc place_spare_groups {} {
    if {![llength $::flow(spare_kinds)]} {
        puts "spares: the settings give no spare kinds, so none are placed"
        return
    }
    set block [flow_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # Legalize first, since global placement leaves some registers over the macros
    detailed_placement

    # Find the control registers
    # A register is control logic when its name matches one of the plan's patterns and none of its exclusions.
    set registers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set match 0
        foreach pattern $::flow(spare_control) {
            if {[string match $pattern $name]} { set match 1 }
        }
        foreach pattern $::flow(spare_control_except) {
            if {[string match $pattern $name]} { set match 0 }
        }
        if {$match} {
            set box [$inst getBBox]
            lappend registers [list $inst [$box xCenter] [$box yCenter]]
        }
    }
    puts "spares: [llength $registers] control registers"
    if {![llength $registers]} {
        flow_fail "no control register matches the spare plan's patterns"
    }

    # Take the grid points that lie on a row, away from the row ends
    set pitch [to_dbu $::flow(spare_grid)]
    set reach [to_dbu $::flow(spare_reach)]
    set core [$block getCoreArea]
    set edge [to_dbu $::flow(spare_row_end)]
    set x0 [expr {[$core xMin] + $pitch / 2}]
    set y0 [expr {[$core yMin] + $pitch / 2}]
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set first [expr {max(0, ([$box xMin] + $edge - $x0 + $pitch - 1) / $pitch)}]
        set last [expr {([$box xMax] - $edge - $x0) / $pitch}]
        set j_first [expr {max(0, ([$box yMin] - $y0 + $pitch - 1) / $pitch)}]
        set j_last [expr {([$box yMax] - 1 - $y0) / $pitch}]
        for {set j $j_first} {$j <= $j_last} {incr j} {
            for {set i $first} {$i <= $last} {incr i} {
                set on_row($i,$j) 1
            }
        }
    }
    foreach key [lsort -dictionary [array names on_row]] {
        lassign [split $key ,] i j
        lappend points [list [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}]]
        set point_index($i,$j) [expr {[llength $points] - 1}]
    }
    puts "spares: [llength $points] grid points on rows at a pitch of $::flow(spare_grid) um"

    # Index which grid points reach each register
    set covers {}
    set count {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        dict set count $index 0
    }
    set steps [expr {$reach / $pitch + 1}]
    set register_index 0
    foreach register $registers {
        lassign $register inst rx ry
        set ci [expr {($rx - $x0) / $pitch}]
        set cj [expr {($ry - $y0) / $pitch}]
        for {set i [expr {$ci - $steps}]} {$i <= $ci + $steps + 1} {incr i} {
            for {set j [expr {$cj - $steps}]} {$j <= $cj + $steps + 1} {incr j} {
                if {![info exists point_index($i,$j)]} continue
                set index $point_index($i,$j)
                lassign [lindex $points $index] x y
                if {abs($x - $rx) + abs($y - $ry) <= $reach} {
                    dict lappend covers $register_index $index
                    dict incr count $index
                    lappend reached($index) $register_index
                }
            }
        }
        if {![dict exists $covers $register_index]} {
            flow_fail "[$inst getName] has no grid point within $::flow(spare_reach) um"
        }
        incr register_index
    }

    # Choose groups until every register is reached, the point that reaches most first
    set uncovered [llength $registers]
    array set covered {}
    set chosen {}
    while {$uncovered > 0} {
        set best -1
        set best_count 0
        dict for {index reached_count} $count {
            if {$reached_count > $best_count} {
                set best $index
                set best_count $reached_count
            }
        }
        if {$best < 0} break
        lappend chosen $best
        foreach register_index $reached($best) {
            if {[info exists covered($register_index)]} continue
            set covered($register_index) 1
            incr uncovered -1
            foreach index [dict get $covers $register_index] {
                dict incr count $index -1
            }
        }
    }
    if {$uncovered > 0} {
        flow_fail "$uncovered control registers are left without a spare group"
    }

    # Drop a group whose registers all have another group, the last chosen first
    foreach index [lreverse $chosen] {
        set needed 0
        foreach register_index $reached($index) {
            set others 0
            foreach other [dict get $covers $register_index] {
                if {$other != $index && $other in $chosen} { incr others }
            }
            if {$others == 0} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            set chosen [lsearch -all -inline -not -exact $chosen $index]
        }
    }

    # Add groups by the registers of a clock that has fewer than its share, the point that reaches most first
    # A group serves one clock at a time, since its flop takes one clock, so a small domain beside a large one
    # would otherwise keep one or two spare flops.
    set spacing [to_dbu $::flow(spare_spacing)]
    dict for {clock wanted} $::flow(spare_clock_groups) {
        set own {}
        foreach register $registers {
            if {[clock_source [[lindex $register 0] findITerm CLK]] eq $clock} { lappend own $register }
        }
        while {1} {
            set serving 0
            foreach index $chosen {
                lassign [lindex $points $index] x y
                foreach register $own {
                    if {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y) <= $reach} {
                        incr serving
                        break
                    }
                }
            }
            if {$serving >= $wanted} break
            set best -1
            set best_count 0
            set index 0
            foreach point $points {
                lassign $point x y
                set near 0
                foreach other $chosen {
                    lassign [lindex $points $other] ox oy
                    if {abs($ox - $x) + abs($oy - $y) < $spacing} { set near 1 }
                }
                if {!$near} {
                    set reached_count 0
                    foreach register $own {
                        if {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y) <= $reach} { incr reached_count }
                    }
                    if {$reached_count > $best_count} {
                        set best $index
                        set best_count $reached_count
                    }
                }
                incr index
            }
            if {$best < 0} {
                flow_fail "$clock has $serving spare groups by its [llength $own] control registers, and no room for $wanted"
                break
            }
            lappend chosen $best
        }
        puts "spares: $clock has [llength $own] control registers and $serving groups within reach of them"
    }

    # Number the groups west to east, then south to north
    set groups [lsort -integer -index 0 [lsort -integer -index 1 [lmap index $chosen {lindex $points $index}]]]
    puts "spares: [llength $groups] groups reach every control register within $::flow(spare_reach) um"

    # Place each group's cells in a block of rows around its point
    set scan_enable [[$block findBTerm $::flow(scan_enable)] getNet]
    $scan_enable setDoNotTouch 0
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set total_spares 0
    set group_pins {}
    set total_area 0.0
    set number 0
    foreach point $groups {
        lassign $point x y
        incr number
        set prefix spare_g$number
        set cells {}
        foreach {kind master_name count} $::flow(spare_kinds) {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                flow_fail "spare kind $kind: no cell $master_name"
                continue
            }
            for {set i 0} {$i < $count} {incr i} {
                set name [expr {$count > 1 ? "${prefix}_${kind}_$i" : "${prefix}_$kind"}]
                lappend cells [odb::dbInst_create $block $master $name]
            }
        }
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set per_row [expr {$width / $::flow(spare_rows) + $site_width}]
        set left [expr {$x - $per_row / 2}]
        set cursor $left
        set row 0
        foreach inst $cells {
            set master [$inst getMaster]
            if {$cursor + [$master getWidth] > $left + $per_row} {
                set cursor $left
                incr row
            }
            set row_y [expr {$y + ($row - $::flow(spare_rows) / 2) * $row_height}]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }

        # Put the reset and scan enables on the nets whose trees are built next, tie every other input low, and hang
        # the flops' clocks on the group's gate
        set gate [$block findInst ${prefix}_$::flow(spare_clock_gate)]
        set gate_clock [odb::dbNet_create $block ${prefix}_clock]
        [$gate findITerm GCLK] connect $gate_clock
        set reset_net [nearest_reset_net $registers $x $y]
        foreach inst $cells {
            if {[$inst findITerm $::flow(reset_pin)] ne "NULL" && $reset_net ne ""} {
                [$inst findITerm $::flow(reset_pin)] connect $reset_net
            }
            if {[$inst findITerm $::flow(clock_gate_test_pin)] ne "NULL"} {
                [$inst findITerm $::flow(clock_gate_test_pin)] connect $scan_enable
            }
        }
        set tied {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && $inst ne $gate} {
                    $iterm connect $gate_clock
                } elseif {![string match $::flow(spare_diode) [[$inst getMaster] getName]]} {
                    lappend tied $iterm
                }
            }
        }
        dict set group_pins $prefix $tied
        incr total_spares [llength $cells]
        puts [format "spares: group %d at %.1f %.1f um, %d cells, %d pins to tie" $number \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells] [llength $tied]]
    }

    # Legalize the groups, then tie their pins where they stand and legalize the ties
    # Ties placed before legalization ended up to 42 um from their pins, beyond the tie span.
    detailed_placement
    set total_ties 0
    dict for {prefix pins} $group_pins {
        incr total_ties [tie_pins $prefix $pins]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g\d+_tie_} [$inst getName]]} {
            set master [$inst getMaster]
            set total_area [expr {$total_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    global_connect

    # Keep the spares and their nets from repair
    # The flops and clock gates stay free until the scan enable tree of the clock gates is built, since the tree
    # builders reconnect their pins, and a cell that may not be touched stops them.
    $scan_enable setDoNotTouch 1
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g\d+_} [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_g\d+_(tie_\d+_net|clock)$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    puts [format "spares: %d spare cells and %d ties in %d groups, %.0f um2" $total_spares $total_ties \
        [llength $groups] $total_area]
}

# Find the reset net of the control register nearest to a point, passing over registers whose reset is tied
proc nearest_reset_net {registers x y} {
    set best ""
    set best_distance 0
    foreach register $registers {
        lassign $register inst rx ry
        set net [[$inst findITerm $::flow(reset_pin)] getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "" || [string match $::flow(tie_pattern) [[[$driver getInst] getMaster] getName]]} continue
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Make a tie net for a group of pins
proc tie_pins {prefix pins} {
    lassign $::flow(spare_tie) name pin
    set master [[ord::get_db] findMaster $name]
    set points {}
    foreach iterm $pins {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [$box xCenter] [$box yCenter]]
    }
    set ties 0
    foreach part [split_points $points $::flow(max_fanout) [to_dbu $::flow(spare_tie_split)]] {
        set xs [lmap point $part {lindex $point 1}]
        set ys [lmap point $part {lindex $point 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $part]))}]
        set inst [odb::dbInst_create [flow_block] $master ${prefix}_tie_$ties]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create [flow_block] ${prefix}_tie_${ties}_net]
        [$inst findITerm $pin] connect $net
        foreach point $part {
            [lindex $point 0] connect $net
        }
        incr ties
    }
    return $ties
}
