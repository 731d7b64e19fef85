# Clock and reset plans

# Give each clock gate the clock arrival that the tree will give it
# With ideal clocks every clock pin reads the same arrival, but the tree builder clocks a gate ahead of its
# registers by the gate's own delay and the levels of its subtree, which tightens the enable's setup check.
# The lead comes from ::flow(gate_lead), a list of leads for subtrees of one, two and three or more levels at
# the leaf fanout, measured on a routed block.
proc plan_gate_arrivals {} {
    set ::flow(planned_pins) {}
    if {![info exists ::flow(gate_lead)] || [info exists ::clock_tree_built] && $::clock_tree_built} {
        return
    }
    set fanout $::flow(max_fanout)
    set count 0
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ $::flow(clock_gate_pattern)"] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == $::flow(clock_gate_pin)"]
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set sinks [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
        if {![llength $clock_pin] || $sinks == 0 || [regexp {^spare_g\d+_} [get_name $gate]]} continue
        set levels 1
        for {set reach $fanout} {$reach < $sinks} {set reach [expr {$reach * $fanout}]} {
            incr levels
        }
        set lead [lindex $::flow(gate_lead) [expr {min($levels, [llength $::flow(gate_lead)]) - 1}]]
        # The gate's output is set back to the ideal arrival, since its registers would take the lead too
        set_clock_latency [expr {-$lead}] $clock_pin
        set_clock_latency 0.0 $output
        lappend ::flow(planned_pins) $clock_pin $output
        incr count
    }
    puts "flow: $count clock gates clocked ahead of their registers by the planned lead"

    # Clock the SRAMs ahead by the lead that the tree stage will build
    if {[info exists ::flow(sram_lead)]} {
        set count 0
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[get_property [get_property $pin instance] is_memory]} {
                set_clock_latency [expr {-$::flow(sram_lead)}] $pin
                lappend ::flow(planned_pins) $pin
                incr count
            }
        }
        puts "flow: $count SRAM clock pins clocked ahead of their registers by the planned $::flow(sram_lead) ns"
    }
}

# Drop the planned arrivals once the tree gives the real ones
proc drop_planned_arrivals {} {
    if {[info exists ::flow(planned_pins)] && [llength $::flow(planned_pins)]} {
        unset_clock_latency $::flow(planned_pins)
        puts "flow: planned arrivals dropped on [llength $::flow(planned_pins)] clock gate and SRAM clock pins"
        set ::flow(planned_pins) {}
    }
}

# Build a buffer tree on each reset net by location
# Each net whose driver is logic and that reaches, through buffers, more asynchronous reset pins than the
# fanout limit gets a tree built once, in clusters of at most the fanout limit by recursive halving, with each
# level's buffer sized from its load. Placement's buffers on those nets are taken out first. Repair then
# leaves the trees' nets and buffers alone, since its own rebuffering strung chains of the smallest buffer along
# them, and it sized the buffers of a tree that no timing check reaches down to sg13g2_buf_1.
proc build_reset_trees {} {
    set block [flow_block]
    set roots {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        if {[string match $::flow(tie_pattern) [$master getName]] || [string match $::flow(buffer_pattern) [$master getName]]} continue
        if {[count_tree_pins $net $::flow(reset_pin)] > $::flow(max_fanout)} {
            lappend roots $net
        }
    }
    set ::flow(tree_nets) {}
    set ::flow(tree_cells) {}
    foreach net $roots {
        set sinks [collapse_buffers $net $net $::flow(reset_pin)]

        # Take the net's other loads into the tree when they and the tree's top would pass the fanout limit
        # Repair leaves the root alone, so it would never split them off.
        set others {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend others $iterm
            }
        }
        if {[llength $others] + 1 > $::flow(max_fanout)} {
            foreach iterm $others {
                $iterm disconnect
            }
            lappend sinks {*}$others
            puts "flow: reset net [$net getName] has [llength $others] other loads, taken into its tree"
        }
        build_tree $net $sinks reset
    }
    foreach name $::flow(tree_nets) {
        set_dont_touch [get_nets $name]
    }
    foreach name $::flow(tree_cells) {
        set_dont_touch [get_cells $name]
    }
}

# Build the scan enable's buffer trees by location, in the same way
# Both modes hold the scan enable constant by case analysis, and the layout tool's timer then gives its net no
# slew, so that repair buffered it for fanout alone: on the routed layout of commit b447c06 an
# sg13g2_inv_1 drove 860 um of it, and the sign-off timer read 1.50 ns of slew against the limit of 1 ns.
# Placement keeps repair off the port's net. The flops' tree is built after global placement. The clock
# gates' test enables stay on the port until the clock tree stage, which moves gates (one by 1,175 um), and
# get a tree of their own there. The port then drives the two trees' top buffers alone.
proc build_scan_enable_tree {part} {
    set net [[[flow_block] findBTerm $::flow(scan_enable)] getNet]
    $net setDoNotTouch 0
    set ::flow(tree_nets) {}
    set ::flow(tree_cells) {}
    set base [string map {/ _ . _ [ _ ] _ $ _} [$net getName]]
    if {$part eq "flops"} {
        set sinks {}
        foreach iterm [collapse_buffers $net $net *] {
            if {[string match $::flow(clock_gate_pattern) [[[$iterm getInst] getMaster] getName]]} {
                $iterm connect $net
            } else {
                lappend sinks $iterm
            }
        }
        build_tree $net $sinks "scan enable" ${base}_tree
    } else {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match $::flow(clock_gate_pattern) [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        foreach iterm $sinks {
            $iterm disconnect
        }
        build_tree $net $sinks "scan enable of the clock gates" ${base}_gate_tree
    }
    foreach name $::flow(tree_nets) {
        set_dont_touch [get_nets $name]
    }
    foreach name $::flow(tree_cells) {
        set_dont_touch [get_cells $name]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Count the pins of the given name, or any pins for *, that a net reaches through buffers
proc count_tree_pins {net pin} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $::flow(buffer_pattern) [[$inst getMaster] getName]]} {
            incr count [count_tree_pins [[$inst findITerm $::flow(tree_output)] getNet] $pin]
        } elseif {[string match $pin [[$iterm getMTerm] getName]]} {
            incr count
        }
    }
    return $count
}

# Take out the buffers on a net, return its pins of the given name (any pins for *), and move its other loads
# onto the root net
proc collapse_buffers {net root pin} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $::flow(buffer_pattern) [[$inst getMaster] getName]]} {
            set branch [[$inst findITerm $::flow(tree_output)] getNet]
            lappend sinks {*}[collapse_buffers $branch $root $pin]
            foreach load [$branch getITerms] {
                $load disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $branch
        } elseif {[string match $pin [[$iterm getMTerm] getName]]} {
            lappend sinks $iterm
        } elseif {$net ne $root} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    if {$net eq $root} {
        foreach sink $sinks {
            $sink disconnect
        }
    }
    return $sinks
}

proc build_tree {net sinks kind {prefix ""}} {
    set block [flow_block]
    if {$prefix eq ""} {
        set prefix [string map {/ _ . _ [ _ ] _ $ _} [$net getName]]_tree
    }
    set points [lmap iterm $sinks {
        set box [[$iterm getInst] getBBox]
        list $iterm [$box xCenter] [$box yCenter]
    }]
    set driver [net_driver $net]
    if {$driver ne ""} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
    }
    set root_x [$box xCenter]
    set root_y [$box yCenter]
    set level 0
    set buffers 0
    while {[llength $points] > 1} {
        incr level
        set next {}
        foreach group [split_points $points $::flow(max_fanout)] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            # Put the top of the tree beside the net's driver, whose cell is too weak for the trunk's wire
            if {[llength $points] <= $::flow(max_fanout)} {
                set x $root_x
                set y $root_y
            }
            set master [tree_buffer $group $x $y]
            set name ${prefix}_${level}_[incr buffers]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block ${name}_net]
            foreach point $group {
                set iterm [lindex $point 0]
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $branch
            }
            [$inst findITerm $::flow(tree_output)] connect $branch
            lappend ::flow(tree_nets) [$branch getName]
            lappend ::flow(tree_cells) $name
            lappend next [list [$inst findITerm $::flow(tree_input)] $x $y]
        }
        set points $next
    }
    [lindex $points 0 0] connect $net
    lappend ::flow(tree_nets) [$net getName]
    puts "flow: $kind net [$net getName] has a tree of $buffers buffers in $level levels over [llength $sinks] pins"
}

# Let each tie cell drive a cluster of nearby pins
# Placement gives every tied pin a tie of its own. Once the cells are placed, the ties of each kind are
# rebuilt over clusters of at most the fanout limit and at most ::flow(tie_span) um across, by the pins' own
# places, and their nets are kept from repair. A macro's pins share ties only among themselves, so that no tie
# net runs from one macro to another. Ties on ports stay as they are.
proc share_tie_cells {} {
    set block [flow_block]
    set span [expr {round($::flow(tie_span) * [$block getDbUnitsPerMicron])}]
    set loads {}
    set before 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $::flow(tie_pattern) [$master getName]]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set pin [[$output getMTerm] getName]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            set owner [expr {[[$load getMaster] isBlock] ? [$load getName] : ""}]
            set box [$iterm getBBox]
            dict lappend loads [list [$master getName] $pin $owner] [list $iterm [$box xCenter] [$box yCenter]]
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr before
    }
    set after 0
    set widest 0
    dict for {kind points} $loads {
        lassign $kind name pin
        set master [[ord::get_db] findMaster $name]
        foreach group [split_points $points $::flow(max_fanout) $span] {
            set xs [lmap point $group {lindex $point 1}]
            set ys [lmap point $group {lindex $point 2}]
            set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $group]))}]
            set inst [odb::dbInst_create $block $master ${name}_shared_[incr after]]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_shared_${after}_net]
            [$inst findITerm $pin] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            $net setDoNotTouch 1
        }
    }
    puts [format "flow: %d tie cells shared out as %d, each over at most %d pins, the widest %.1f um across" \
        $before $after $::flow(max_fanout) [expr {$widest / double([$block getDbUnitsPerMicron])}]]
}

# Halve a group of points across its longer side until each part holds at most limit points, and with a span
# given, until each part is at most that wide and high
proc split_points {points limit {span 0}} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $limit && ($span == 0 || [llength $points] == 1 || max($width, $height) <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    if {[llength $points] <= $limit} {
        # Halve a small group that is too wide
        set cut [expr {[llength $points] / 2}]
    } else {
        # Cut at a multiple of the limit, so that the groups come out full
        set groups [expr {([llength $points] + $limit - 1) / $limit}]
        set cut [expr {(($groups + 1) / 2) * $limit}]
    }
    return [concat [split_points [lrange $sorted 0 $cut-1] $limit $span] \
        [split_points [lrange $sorted $cut end] $limit $span]]
}

# Pick the smallest tree buffer whose load limit covers the group's pins and its wire to them
proc tree_buffer {group x y} {
    set dbu [[flow_block] getDbUnitsPerMicron]
    set length 0.0
    foreach point $group {
        set length [expr {$length + (abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)) / double($dbu)}]
    }
    set load [expr {[llength $group] * $::flow(tree_pin_ff) + $length * $::flow(tree_wire_ff_per_um)}]
    foreach {cell limit} $::flow(tree_buffers) {
        if {$load <= $limit} break
    }
    return [[ord::get_db] findMaster $cell]
}
