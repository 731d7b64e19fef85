# Layer use in the bank gaps and channels

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "final"}]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

proc fail {message} {
    puts "channel_use: $message"
    puts "FIGURE channel_use_worst none"
    puts "FAIL"
    exit 1
}

# Read the routed block
set database [file join $::flow(run) $stage.odb]
if {![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot load $database: $message"
}
set block [flow_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "channel_use: $stage of $::flow(run)"

# Find the macros by master and name
set banks {}
set code_ram ""
set hist_ram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {u_bank(\d+)[./]} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match *u_huff_lookup* $name]} {
        set code_ram $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_hist* $name]} {
        set hist_ram $inst
    }
}
foreach index {0 1 2 3 4 5 6 7} {
    if {![dict exists $banks $index]} {
        fail "no bank $index"
    }
}
if {$code_ram eq ""} {
    fail "no code table"
}
if {$hist_ram eq ""} {
    fail "no histogram"
}

# Keep coordinates in database units, so that a wire that ends on a region's edge adds nothing to it
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Take each gap between the facing edges of its two banks, over the height they share
set regions {}
foreach {west east} {4 0 1 5 6 2 3 7} {
    lassign [box_of [dict get $banks $west]] -> west_low west_right west_high
    lassign [box_of [dict get $banks $east]] east_left east_low -> east_high
    set low [expr {max($west_low, $east_low)}]
    set high [expr {min($west_high, $east_high)}]
    if {$east_left <= $west_right || $high <= $low} {
        fail "no gap between bank $west and bank $east"
    }
    dict set regions gap-$west-$east [list $west_right $low $east_left $high]
}

# Take each channel as the strip without rows beside its macro
# Rows stop at the channel's far edge, snapped to the site grid, while the macro halo alone would stop them
# within the channel, so a strip no wider than the halo means the channel is missing.
proc row_free_strip {inst side} {
    lassign [box_of $inst] left low right high
    set middle [expr {($low + $high) / 2}]
    set edge ""
    foreach row [[flow_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] > $middle || [$box yMax] <= $middle} continue
        set row_left [$box xMin]
        set row_right [$box xMax]
        if {$side eq "west" && $row_right <= $left && ($edge eq "" || $row_right > $edge)} {
            set edge $row_right
        } elseif {$side eq "east" && $row_left >= $right && ($edge eq "" || $row_left < $edge)} {
            set edge $row_left
        }
    }
    if {$edge eq ""} {
        return {}
    }
    if {$side eq "west"} {
        set strip [list $edge $low $left $high]
    } else {
        set strip [list $right $low $edge $high]
    }
    if {[microns [expr {[lindex $strip 2] - [lindex $strip 0]}]] <= $::flow(macro_halo)} {
        return {}
    }
    return $strip
}
foreach {name inst side} [list north $hist_ram west south-west $code_ram west south-east $code_ram east] {
    set strip [row_free_strip $inst $side]
    if {$strip eq ""} {
        fail "no $name channel on the $side side of [$inst getName]"
    }
    dict set regions $name $strip
}
dict for {name box} $regions {
    lassign $box left low right high
    puts [format "channel_use: %-10s x %8.2f to %8.2f, y %7.2f to %7.2f um (%.2f x %.2f um)" \
        $name [microns $left] [microns $right] [microns $low] [microns $high] \
        [microns [expr {$right - $left}]] [microns [expr {$high - $low}]]]
}

# Count each layer's tracks in its preferred direction across each region
set capacity {}
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "no layer $layer_name"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no tracks on $layer_name"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    dict set direction $layer_name $vertical
    dict for {name box} $regions {
        lassign $box left low right high
        if {$vertical} {
            lassign [list $left $right [expr {$high - $low}]] from to length
        } else {
            lassign [list $low $high [expr {$right - $left}]] from to length
        }
        set count 0
        foreach track $tracks {
            if {$track >= $from && $track < $to} { incr count }
        }
        if {$count == 0} {
            fail "no $layer_name track crosses $name"
        }
        dict set capacity $name $layer_name [expr {$count * double($length) / $dbu}]
        dict set track_count $name $layer_name $count
    }
}

# Clip a wire's centre line to each region
# A shape spans its centre line plus half its width at each end, so the short side is taken off the long one.
proc add_segment {shape net} {
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $::direction $layer]} return
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set across [expr {min($x1 - $x0, $y1 - $y0) / 2.0}]
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
        lassign [list [expr {$x0 + $across}] [expr {$x1 - $across}] [expr {($y0 + $y1) / 2.0}]] start end line
    } else {
        lassign [list [expr {$y0 + $across}] [expr {$y1 - $across}] [expr {($x0 + $x1) / 2.0}]] start end line
    }
    dict for {name box} $::regions {
        lassign $box left low right high
        if {$horizontal} {
            if {$line < $low || $line >= $high} continue
            set length [expr {min($end, $right) - max($start, $left)}]
        } else {
            if {$line < $left || $line >= $right} continue
            set length [expr {min($end, $high) - max($start, $low)}]
        }
        if {$length <= 0} continue
        dict set ::wire $name $layer [expr {[dict get $::wire $name $layer] + double($length) / $::dbu}]
        dict set ::crossing $name $layer $net 1
        dict set ::crossing $name all $net 1
    }
}

# Sum routed signal wire per region and layer
dict for {name box} $regions {
    foreach layer_name $layers {
        dict set wire $name $layer_name 0.0
        dict set crossing $name $layer_name {}
    }
    dict set crossing $name all {}
}
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set routed_nets 0
set total_wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} continue
    incr routed_nets
    set total_wire [expr {$total_wire + [microns [$net_wire getLength]]}]
    $iterator begin $net_wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        add_segment $shape [$net getName]
    }
}
if {$routed_nets == 0 || $total_wire <= 0} {
    fail "no routed signal wire in $database"
}
puts [format "channel_use: %d routed signal nets, %.0f um of wire in the block" $routed_nets $total_wire]

# Sum the area of the supply wiring per region and layer
# Straps and rails are counted by area, since they are as wide as several tracks.
dict for {name box} $regions {
    foreach layer_name $layers {
        dict set power $name $layer_name 0.0
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
        foreach rectangle [$special getWires] {
            if {[$rectangle isVia]} continue
            set layer [[$rectangle getTechLayer] getName]
            if {$layer ni $layers} continue
            set x0 [$rectangle xMin]
            set y0 [$rectangle yMin]
            set x1 [$rectangle xMax]
            set y1 [$rectangle yMax]
            dict for {name box} $regions {
                lassign $box left low right high
                set width [expr {min($x1, $right) - max($x0, $left)}]
                set height [expr {min($y1, $high) - max($y0, $low)}]
                if {$width <= 0 || $height <= 0} continue
                dict set power $name $layer [expr {[dict get $power $name $layer] + double($width) * $height}]
            }
        }
    }
}

# Report each region and layer, and the worst use
puts [format "channel_use: %-10s %-9s %5s %10s %10s %7s %5s %7s" \
    region layer tracks "wire um" "capacity" "use" nets "supply"]
set worst {-1 none none}
set region_wire 0.0
dict for {name box} $regions {
    lassign $box left low right high
    set area [expr {double($right - $left) * ($high - $low)}]
    foreach layer_name $layers {
        set length [dict get $wire $name $layer_name]
        set available [dict get $capacity $name $layer_name]
        set use [expr {100.0 * $length / $available}]
        set supply [expr {100.0 * [dict get $power $name $layer_name] / $area}]
        puts [format "channel_use: %-10s %-9s %5d %10.1f %10.1f %6.1f%% %5d %6.1f%%" \
            $name $layer_name [dict get $track_count $name $layer_name] $length $available $use \
            [dict size [dict get $crossing $name $layer_name]] $supply]
        set region_wire [expr {$region_wire + $length}]
        if {$use > [lindex $worst 0]} {
            set worst [list $use $name $layer_name]
        }
    }
    puts [format "channel_use: %-10s all layers, %d nets" $name [dict size [dict get $crossing $name all]]]
}
if {$region_wire <= 0} {
    fail "no routed signal wire in any gap or channel"
}
lassign $worst use name layer_name
puts [format "FIGURE channel_use_worst %.1f %s %s" $use $name $layer_name]
