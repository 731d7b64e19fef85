# Spare cell rules

# The spares that a metal-only change takes, none unless the run names them
proc spares_used {} {
    expr {[info exists ::flow(spares_used)] ? $::flow(spares_used) : {}}
}

# Tell whether an instance is a spare, and give its group
proc spare_group {inst} {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        return $group
    }
    return ""
}

# Tell whether a net is driven by a tie cell of the given group
proc spare_tied {net group} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "spare_g${group}_tie_*" [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Follow a clock pin back through buffers to the cell that drives it
proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match $::flow(buffer_pattern) [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm $::flow(tree_input)] getNet]
    }
    return ""
}

# Follow a test-enable pin back through buffers and inverters to a port, or give nothing
proc enable_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm $::flow(tree_input)]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Hold the spares to the plan: kinds and counts in each group, the reset and test enables on their trees, other
# inputs tied low within the tie span, flops on the group's clock gate, each cell near its group's centre, and every control register with all
# the cells of one group within the spare distance. Gives a list of results, each a flag and a message.
proc spare_results {} {
    if {![llength $::flow(spare_kinds)]} {
        return [list [list 1 "the settings give no spare kinds"]]
    }
    set block [flow_block]
    set dbu [$block getDbUnitsPerMicron]
    set results {}
    set groups {}
    set ties {}
    foreach inst [$block getInsts] {
        set group [spare_group $inst]
        if {$group eq ""} continue
        if {[string match "spare_g${group}_tie_*" [$inst getName]]} {
            dict lappend ties $group $inst
        } else {
            dict lappend groups $group $inst
        }
    }
    lappend results [list [expr {[dict size $groups] > 0}] "[dict size $groups] spare groups"]

    # Kinds and counts
    set wanted {}
    set cells_per_group 0
    foreach {kind master count} $::flow(spare_kinds) {
        dict set wanted $master $count
        incr cells_per_group $count
    }
    set wrong_kinds 0
    dict for {group cells} $groups {
        set found {}
        foreach inst $cells {
            dict incr found [[$inst getMaster] getName]
        }
        set same [expr {[dict size $found] == [dict size $wanted]}]
        dict for {master count} $wanted {
            if {![dict exists $found $master] || [dict get $found $master] != $count} { set same 0 }
        }
        if {!$same} {
            incr wrong_kinds
            puts "spares: group $group holds $found"
        }
    }
    lappend results [list [expr {$wrong_kinds == 0}] \
        "every group holds the plan's $cells_per_group cells of [dict size $wanted] kinds, $wrong_kinds groups differ"]

    # Inputs, clocks and ties
    set loose 0
    set off_tree 0
    set tree_pins 0
    set unclocked 0
    set tied_pins 0
    set used 0
    dict for {group cells} $groups {
        set gate ""
        foreach inst $cells {
            if {[string match $::flow(clock_gate_pattern) [[$inst getMaster] getName]]} { set gate $inst }
        }
        if {$gate eq ""} {
            incr unclocked
            continue
        }
        foreach inst $cells {
            if {[string match $::flow(spare_diode) [[$inst getMaster] getName]]} continue
            if {[$inst getName] in [spares_used]} {
                incr used
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK" && $inst ne $gate} {
                    if {[clock_driver $iterm] ne $gate} {
                        incr unclocked
                        puts "spares: [$inst getName] is not clocked by its group's gate"
                    }
                } elseif {$pin eq $::flow(reset_pin)} {
                    set driver [clock_driver $iterm]
                    if {$driver eq "" || [string match $::flow(tie_pattern) [[$driver getMaster] getName]]} {
                        incr off_tree
                        puts "spares: [$inst getName]/$pin is not on a reset tree"
                    } else {
                        incr tree_pins
                    }
                } elseif {$pin eq $::flow(clock_gate_test_pin)} {
                    if {[enable_source $iterm] ne $::flow(scan_enable)} {
                        incr off_tree
                        puts "spares: [$inst getName]/$pin is not on the scan enable"
                    } else {
                        incr tree_pins
                    }
                } else {
                    if {[spare_tied [$iterm getNet] $group]} {
                        incr tied_pins
                    } else {
                        incr loose
                        if {$loose <= 10} { puts "spares: [$inst getName]/$pin is not on a tie of its group" }
                    }
                }
            }
        }
    }
    if {[llength [spares_used]]} {
        set diodes [llength [lsearch -all [spares_used] *_diode_*]]
        lappend results [list [expr {$used + $diodes == [llength [spares_used]]}] \
            "$used spares and $diodes diodes taken by a change, [llength [spares_used]] listed"]
    }
    lappend results [list [expr {$loose == 0}] "$tied_pins spare inputs on their groups' ties, $loose elsewhere"]
    lappend results [list [expr {$off_tree == 0 && $tree_pins > 0}] \
        "$tree_pins spare reset and test-enable pins on the reset trees and scan enable, $off_tree elsewhere"]
    lappend results [list [expr {$unclocked == 0}] "spare flops on their groups' clock gates, $unclocked misses"]
    set widest 0
    set over_fanout 0
    dict for {group insts} $ties {
        foreach inst $insts {
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq "" || $net eq "NULL"} continue
            set xs {}
            set ys {}
            set loads 0
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
                if {[$iterm isInputSignal]} { incr loads }
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set widest [expr {max($widest, $span)}]
            if {$loads > $::flow(max_fanout)} { incr over_fanout }
        }
    }
    lappend results [list [expr {$widest <= $::flow(tie_span) && $over_fanout == 0}] [format \
        "spare ties span at most %.1f um, tie span %.1f um, %d over the fanout limit of %d" \
        $widest $::flow(tie_span) $over_fanout $::flow(max_fanout)]]

    # Group centres and spread
    set centres {}
    set spread 0.0
    set group_spread {}
    dict for {group cells} $groups {
        set xs [lmap inst $cells {[$inst getBBox] xCenter}]
        set ys [lmap inst $cells {[$inst getBBox] yCenter}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        dict set centres $group [list $x $y]
        set own 0.0
        foreach inst $cells {
            set box [$inst getBBox]
            set own [expr {max($own, (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu)}]
        }
        dict set group_spread $group $own
        set spread [expr {max($spread, $own)}]
    }
    lappend results [list [expr {$spread <= $::flow(spare_spread)}] \
        [format "every spare within %.1f um of its group's centre, limit %.1f um" $spread $::flow(spare_spread)]]

    # Control registers, and the groups that serve each clock's
    set registers 0
    set serving {}
    set far 0
    set farthest 0.0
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
        if {!$match} continue
        incr registers
        set box [$inst getBBox]
        set nearest ""
        set clock [clock_source [$inst findITerm CLK]]
        dict for {group centre} $centres {
            lassign $centre x y
            set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu + [dict get $group_spread $group]}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            if {$distance <= $::flow(spare_distance)} { dict set serving $clock $group 1 }
        }
        if {$nearest eq ""} continue
        set farthest [expr {max($farthest, $nearest)}]
        if {$nearest > $::flow(spare_distance)} {
            incr far
            if {$far <= 10} { puts [format "spares: %s has its nearest group's cells within %.1f um" $name $nearest] }
        }
    }
    lappend results [list [expr {$registers > 0 && $far == 0}] [format \
        "%d control registers, each with a whole group within %.1f um, limit %.1f um, %d beyond" \
        $registers $farthest $::flow(spare_distance) $far]]
    dict for {clock wanted} $::flow(spare_clock_groups) {
        set count [expr {[dict exists $serving $clock] ? [dict size [dict get $serving $clock]] : 0}]
        lappend results [list [expr {$count >= $wanted}] \
            "$count groups lie whole within $::flow(spare_distance) um of $clock control registers, at least $wanted wanted"]
    }
    return $results
}

# Find for each group the nearest pin of a leaf net that reaches its clock port through buffers alone and has
# room below the fanout limit, on the clock of the group's nearest control register. A used spare flop takes
# its clock there. Gives a list of results, each a flag and a message.
proc spare_clock_results {} {
    if {![llength $::flow(spare_kinds)]} {
        return [list [list 1 "the settings give no spare kinds"]]
    }
    set block [flow_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    foreach net [$block getNets] {
        set driver ""
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
                if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
            }
        }
        if {$driver eq "" || $sinks == 0 || $loads >= $::flow(max_fanout)} continue
        if {![string match $::flow(buffer_pattern) [[$driver getMaster] getName]]} continue
        set source [ungated_source $net]
        if {$source eq ""} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend pins [$box xCenter] [$box yCenter]
        }
        lappend leaves [list $source $pins]
    }
    set distances {}
    set far 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g(\d+)_} [$inst getName]] || ![string match $::flow(clock_gate_pattern) [[$inst getMaster] getName]]} continue
        if {[$inst getName] in [spares_used]} continue
        set box [$inst getBBox]
        set clock [spare_group_clock [$box xCenter] [$box yCenter]]
        set nearest ""
        foreach leaf $leaves {
            lassign $leaf source pins
            if {$source ne $clock} continue
            foreach {x y} $pins {
                set distance [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
        }
        if {$nearest eq "" || $nearest > $::flow(spare_clock_reach)} {
            incr far
            puts "spares: [$inst getName] has no ungated $clock leaf with room within $::flow(spare_clock_reach) um"
        }
        if {$nearest ne ""} { lappend distances $nearest }
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    set median [expr {$count ? [lindex $distances [expr {$count / 2}]] : 0}]
    set longest [expr {$count ? [lindex $distances end] : 0}]
    return [list [list [expr {$count > 0 && $far == 0}] [format \
        "ungated clock leaves with room pass %.1f um from a spare gate at the median and %.1f um at most, limit %.1f um, %d beyond" \
        $median $longest $::flow(spare_clock_reach) $far]]]
}

# Follow a net back through buffers to a clock port, or give nothing
proc ungated_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::flow(clocks)} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match $::flow(buffer_pattern) [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm $::flow(tree_input)] getNet]
    }
    return ""
}

# Give the clock of the control register nearest to a point
proc spare_group_clock {x y} {
    set best ""
    set best_distance 0
    foreach inst [[flow_block] getInsts] {
        set name [$inst getName]
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [regexp {^spare_g} $name]} continue
        set match 0
        foreach pattern $::flow(spare_control) {
            if {[string match $pattern $name]} { set match 1 }
        }
        foreach pattern $::flow(spare_control_except) {
            if {[string match $pattern $name]} { set match 0 }
        }
        if {!$match} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [clock_source [$inst findITerm CLK]]
            set best_distance $distance
        }
    }
    return $best
}
