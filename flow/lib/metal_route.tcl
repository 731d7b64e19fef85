# Routing of a metal-only change

foreach name {METAL_DEF METAL_NETS METAL_OUT METAL_LAYERS TECH_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "metal_route: FAIL the variable $name is not set"
        exit 1
    }
}
set base [file rootname $::env(METAL_OUT)]
set drc_report [expr {[info exists ::env(METAL_DRC)] && $::env(METAL_DRC) ne "" ?
    $::env(METAL_DRC) : "$base.drc.rpt"}]
set routed_list [expr {[info exists ::env(METAL_ROUTED)] && $::env(METAL_ROUTED) ne "" ?
    $::env(METAL_ROUTED) : "$base.nets"}]
set failures 0

proc route_fail {message} {
    puts "metal_route: FAIL $message"
    incr ::failures
}

# Read the technology and the patched layout
set tech_dir $::env(TECH_DIR)
read_lef $tech_dir/tech.lef
read_lef $tech_dir/cells.lef
foreach lef [lsort [glob -nocomplain $tech_dir/RM_*.lef]] {
    read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cell_count [llength [$block getInsts]]

# Read the changed nets
set channel [open $::env(METAL_NETS)]
set changed {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || $name in $changed} continue
    if {[$block findNet $name] eq "NULL"} {
        puts "metal_route: FAIL no net $name in $::env(METAL_DEF)"
        exit 1
    }
    lappend changed $name
}
close $channel
if {![llength $changed]} {
    puts "metal_route: FAIL $::env(METAL_NETS) lists no net"
    exit 1
}
puts "metal_route: [llength $changed] changed nets in $::env(METAL_NETS)"

# Find the layer range
set levels {}
foreach name $::env(METAL_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        puts "metal_route: FAIL $name is not a routing layer"
        exit 1
    }
    lappend levels [$layer getRoutingLevel]
}
set low [tcl::mathfunc::min {*}$levels]
set high [tcl::mathfunc::max {*}$levels]
set bottom [[$tech findRoutingLayer $low] getName]
set top [[$tech findRoutingLayer $high] getName]
set route_layers {}
for {set level $low} {$level <= $high} {incr level} {
    lappend route_layers [[$tech findRoutingLayer $level] getName]
}
puts "metal_route: routing on $bottom to $top"

# Shapes of a wire: {via VIA X Y} and {rect LAYER X1 Y1 X2 Y2}
proc wire_shapes {wire} {
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    set shapes {}
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            lappend shapes [list via $via {*}[odb::dbShape_getViaXY $shape]]
        } else {
            set box [odb::dbShape_getBox $shape]
            lappend shapes [list rect [odb::dbShape_getTechLayer $shape] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Metal boxes of the shapes, as {LAYER_NAME X1 Y1 X2 Y2}
proc metal_boxes {shapes} {
    set boxes {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape kind layer x1 y1 x2 y2
            lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2]
            continue
        }
        lassign $shape kind via x y
        if {![info exists ::via_boxes($via)]} {
            set ::via_boxes($via) {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    lappend ::via_boxes($via) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box $::via_boxes($via) {
            lassign $box layer x1 y1 x2 y2
            lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
        }
    }
    return $boxes
}

# Pin boxes of a net, one list for each pin, as {LAYER_NAME X1 Y1 X2 Y2}
proc pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL"} continue
                set rect [$geometry getBox]
                $transform apply $rect
                lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $boxes
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] $boxes
    }
    return $pins
}

# Index the changed nets' pins below the layer range by 5 um bins
set bin 5000
set pin_bins [dict create]
set below_range {}
for {set level 1} {$level < $low} {incr level} {
    lappend below_range [[$tech findRoutingLayer $level] getName]
}
foreach name $changed {
    dict for {pin boxes} [pin_boxes [$block findNet $name]] {
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {$layer ni $below_range} continue
            for {set column [expr {$x1 / $bin}]} {$column <= $x2 / $bin} {incr column} {
                for {set row [expr {$y1 / $bin}]} {$row <= $y2 / $bin} {incr row} {
                    dict lappend pin_bins $column,$row [list $pin $x1 $y1 $x2 $y2]
                }
            }
        }
    }
}

# Pins of the changed nets that a box on the range's lowest layer lies over
proc covered_pins {boxes} {
    set covered {}
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne $::bottom} continue
        for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
            for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
                if {![dict exists $::pin_bins $column,$row]} continue
                foreach pin [dict get $::pin_bins $column,$row] {
                    lassign $pin name px1 py1 px2 py2
                    if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2 && $name ni $covered} {
                        lappend covered $name
                    }
                }
            }
        }
    }
    return $covered
}

# Whether every shape lies within the layer range, vias by their upper layer
proc within_range {shapes} {
    foreach shape $shapes {
        lassign $shape kind object
        set layer [expr {$kind eq "via" ? [$object getTopLayer] : $object}]
        if {[$layer getRoutingLevel] < $::low || [$layer getRoutingLevel] > $::high} {
            return 0
        }
    }
    return 1
}

# Hold every other net as released
# The router moves and reroutes the wires of the nets that it loads, fixed ones too, so each net that the
# change leaves alone becomes a special net with its shapes copied one for one into special wires.
# Segments take shape type COREWIRE, since OpenROAD's router extends both ends of a special segment of type
# NONE by half its width.
# A spare's output was never wired in the release, so other nets' wires on the range's lowest layer may
# cover it and leave the router no way in. With METAL_FREE=1, a net whose wire lies over a pin of a changed
# net and keeps to the layer range stays a regular net, so that the router can move it aside. The block's
# change takes spares whose pins are free instead, since a freed net is one more net rerouted.
set held 0
set held_shapes 0
set freed {}
set start [clock seconds]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        incr held
        continue
    }
    set shapes [wire_shapes $wire]
    if {[dict size $pin_bins]} {
        set covered [covered_pins [metal_boxes $shapes]]
        if {[llength $covered]} {
            if {[within_range $shapes] && [info exists ::env(METAL_FREE)] && $::env(METAL_FREE)} {
                lappend freed $name
                puts "metal_route: $name left free to move, its wire lies over [join $covered {, }]"
                continue
            }
            puts "metal_route: $name held, its wire lies over part of [join $covered {, }]"
        }
    }
    $net setSpecial
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $special $via $x $y COREWIRE
            continue
        }
        lassign $shape kind layer x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} {
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 COREWIRE $odb::dbSBox_HORIZONTAL [expr {$y2 - $y1}]
        } else {
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 COREWIRE $odb::dbSBox_VERTICAL [expr {$x2 - $x1}]
        }
    }
    incr held_shapes [llength $shapes]
    odb::dbWire_destroy $wire
    incr held
}
puts "metal_route: $held nets held as special nets with $held_shapes shapes, [llength $freed] left free,\
    [expr {[clock seconds] - $start}] s"
set routed [concat $changed $freed]

# Route the changed nets and the free ones within the layer range
# The session reads no timing library, so the router cannot put in repeaters. The cell count is checked
# after routing all the same.
set_routing_layers -signal $bottom-$top
set_nets_to_route $routed
set start [clock seconds]
if {[catch {global_route -verbose} message]} {
    puts "metal_route: FAIL global route stopped: $message"
    exit 1
}
puts "metal_route: global route took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
file delete $drc_report
if {[catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $drc_report -verbose 1} message]} {
    puts "metal_route: FAIL detailed route stopped: $message"
    exit 1
}
puts "metal_route: detailed route took [expr {[clock seconds] - $start}] s"

# Check the rules over the whole layout, held wires included
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    route_fail "the rule check wrote no report $drc_report"
} else {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "metal_route: $violations routing rule violations, report $drc_report"
    if {$violations} {
        route_fail "$violations routing rule violations"
    }
}

# Pins of a net grouped by the wire that connects them
# Boxes on one layer that touch are joined, and a via joins its boxes on both metal layers.
proc net_islands {net} {
    set pins [pin_boxes $net]
    set pieces [dict values $pins]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lappend pieces [metal_boxes [list $shape]]
        }
    }
    set count [llength $pieces]
    for {set index 0} {$index < $count} {incr index} {
        set parent($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set touch 0
            foreach a [lindex $pieces $first] {
                lassign $a layer ax1 ay1 ax2 ay2
                foreach b [lindex $pieces $second] {
                    lassign $b other bx1 by1 bx2 by2
                    if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                        set touch 1
                        break
                    }
                }
                if {$touch} break
            }
            if {!$touch} continue
            set root_first $first
            while {$parent($root_first) != $root_first} { set root_first $parent($root_first) }
            set root_second $second
            while {$parent($root_second) != $root_second} { set root_second $parent($root_second) }
            set parent($root_second) $root_first
        }
    }
    set islands {}
    set index 0
    foreach pin [dict keys $pins] {
        set root $index
        while {$parent($root) != $root} { set root $parent($root) }
        dict lappend islands $root $pin
        incr index
    }
    return [dict values $islands]
}

# Check each routed net: connected, and wired within the layer range
# A via counts by its upper layer, so the vias down to the pins below the range pass.
foreach name $routed {
    set net [$block findNet $name]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set islands [net_islands $net]
    if {$terms > 1 && [llength $islands] > 1} {
        route_fail "$name is open, [llength $islands] parts: [join [lmap island $islands {join $island { }}] { | }]"
    }
    set used {}
    set outside {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape kind object
            if {$kind eq "via"} {
                set layer [$object getTopLayer]
                set layer_name [[[$object getBottomLayer] getUpperLayer] getName]
            } else {
                set layer $object
                set layer_name [$layer getName]
            }
            if {$layer_name ni $used} {
                lappend used $layer_name
            }
            if {[$layer getName] ni $route_layers && $layer_name ni $outside} {
                lappend outside $layer_name
            }
        }
    }
    if {[llength $outside]} {
        route_fail "$name has wire on [join $outside {, }], outside $bottom to $top"
    }
    set numbered [lmap layer $used {list [[$tech findLayer $layer] getNumber] $layer}]
    set used [lmap pair [lsort -integer -index 0 $numbered] {lindex $pair 1}]
    puts "metal_route: $name, $terms pins, [llength $islands] part(s), layers [expr {[llength $used] ? $used : {none}}]"
}

# Check the antennas of the routed nets
set antennas 0
foreach name $routed {
    incr antennas [check_antennas -net $name]
}
puts "metal_route: $antennas antenna violations on the routed nets"
if {$antennas} {
    route_fail "$antennas antenna violations on the routed nets"
}

if {[llength [$block getInsts]] != $cell_count} {
    route_fail "the cell count changed from $cell_count to [llength [$block getInsts]]"
}

# Write the routed layout and the nets to take from it
write_def $::env(METAL_OUT)
set channel [open $routed_list w]
puts $channel [join $routed \n]
close $channel
puts "metal_route: wrote $::env(METAL_OUT) and its [llength $routed] routed nets to $routed_list"
if {$failures} {
    puts "metal_route: FAILED with $failures faults"
    exit 1
}
puts "metal_route: passed"
