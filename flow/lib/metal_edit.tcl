# Metal-only change: connections

# Move a pin to a net, lifting the hold from repair on its cell and both nets for the move alone
proc metal_move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
}

# Names without and with the database's escaped brackets
proc metal_plain {name} {
    string map {\\ {}} $name
}

proc metal_escaped {name} {
    string map {[ \\[ ] \\]} [metal_plain $name]
}

# Make the connections of the block's change, checking each pin's net before the move
# Gives the number of mismatches, each printed.
proc metal_connect {} {
    set block [flow_block]
    set misses 0
    foreach {cell pin from to} $::metal_eco(connections) {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            puts "metal: MISS no cell $cell"
            incr misses
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            puts "metal: MISS no pin $pin on $cell"
            incr misses
            continue
        }
        set old [$iterm getNet]
        set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
        if {[metal_plain $old_name] ne [metal_plain $from]} {
            puts "metal: MISS $cell/$pin is on \"$old_name\", the plan has \"$from\""
            incr misses
            continue
        }
        set net [$block findNet $to]
        if {$net eq "NULL"} {
            set net [$block findNet [metal_escaped $to]]
        }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $to]
        }
        metal_move_pin $iterm $net
        puts "metal: $cell/$pin from [expr {$from eq {} ? {no net} : $from}] to $to"
    }
    return $misses
}

# Record each net's pins
proc metal_snapshot {} {
    set nets {}
    foreach net [[flow_block] getNets] {
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Nets whose pins differ between two snapshots, made or removed ones included
proc metal_changed_nets {before after} {
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    dict for {name pins} $before {
        if {![dict exists $after $name]} { lappend changed $name }
    }
    return [lsort $changed]
}

# Follow a chain link from a net to the next flop's scan input, through buffers and delay cells
proc metal_next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return ""
}

# Write the chain record: each chain from its scan input, with its clock and length
proc metal_write_chains {file} {
    set block [flow_block]
    set channel [open $file w]
    set index 0
    set total 0
    while {[set bterm [$block findBTerm "$::flow(scan_in)\[$index\]"]] ne "NULL"} {
        set order {}
        set net [$bterm getNet]
        while {[set next [metal_next_in_chain $net]] ne ""} {
            if {$next in $order} {
                puts $channel "loop at [$next getName]"
                close $channel
                return -1
            }
            lappend order $next
            set net [[$next findITerm Q] getNet]
        }
        puts $channel "chain $index [clock_source [[lindex $order 0] findITerm CLK]] [llength $order]"
        foreach inst $order {
            puts $channel "  [$inst getName]"
        }
        incr total [llength $order]
        incr index
    }
    close $channel
    return $total
}

# Routing layers of a net's wire, a via counting by its upper layer
proc metal_wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
            set names [list [[$via getTopLayer] getName]]
        } else {
            set names [list [[odb::dbShape_getTechLayer $shape] getName]]
        }
        foreach name $names {
            if {$name ni $layers} { lappend layers $name }
        }
    }
    return [lsort $layers]
}
