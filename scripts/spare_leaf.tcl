# Clock leaf for a spare gate

# Read the finished layout at one corner, with its extracted wires
source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]
source $flow_lib/metal_edit.tcl
source $::flow(block_dir)/metal_eco.tcl
foreach name {LEAF_GATE LEAF_REGISTERS CORNER} {
    if {![info exists ::env($name)]} {
        puts "spare_leaf: the variable $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set tech $::flow(tech)
read_lef $tech/tech.lef
read_lef $tech/cells.lef
foreach macro $::flow(macros) {
    read_lef $tech/$macro.lef
}
read_liberty $tech/$corner.lib
foreach macro $::flow(macros) {
    read_liberty $tech/${macro}_$corner.lib
}
read_db [file join $::flow(run) final.odb]
set ::clock_tree_built 1
set ::flow_routed_margin 0.0
set ::flow(margin.leaf) flow_routed_margin
read_constraints leaf
read_spef [file join $::flow(run) views $::flow(top)_$corner.spef]

set block [flow_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst $::env(LEAF_GATE)]
if {$gate eq "NULL"} {
    puts "spare_leaf: no cell $::env(LEAF_GATE)"
    exit 1
}
set gate_box [$gate getBBox]
set gate_x [$gate_box xCenter]
set gate_y [$gate_box yCenter]

# Arrival at the registers that the new bit talks to
set arrivals {}
foreach name $::env(LEAF_REGISTERS) {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 0} {
        puts "spare_leaf: no clock pin on $name"
        exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "spare_leaf: %s register %-48s arrival %.3f ns" $corner $name $arrival]
}
set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
puts [format "spare_leaf: %s registers arrive from %.3f to %.3f ns, target %.3f ns" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# Ungated leaves with room within reach of the gate
set clock [spare_group_clock $gate_x $gate_y]
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr sinks }
        }
    }
    if {$driver eq "" || $sinks == 0 || $loads >= $::flow(max_fanout)} continue
    if {![string match $::flow(buffer_pattern) [[[$driver getInst] getMaster] getName]]} continue
    if {[ungated_source $net] ne $clock} continue
    set nearest ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {(abs([$box xCenter] - $gate_x) + abs([$box yCenter] - $gate_y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $::flow(spare_clock_reach)} continue
    lappend leaves [list $net $driver $loads $nearest]
}
if {![llength $leaves]} {
    puts "spare_leaf: no ungated $clock leaf with room within $::flow(spare_clock_reach) um"
    exit 1
}

# Hang the gate on each leaf in turn and time its flop's clock pin
# The leaf's extracted wires do not reach the gate's pin, so the new stub is left out of the arrival.
set clock_pin [$gate findITerm CLK]
set enable_pin [$gate findITerm GATE]
set tie [$clock_pin getNet]
set enable_tie [$enable_pin getNet]
metal_move_pin $enable_pin NULL
set gated [get_pins -of_objects [get_nets -of_objects [get_pins $::env(LEAF_GATE)/GCLK]] -filter "direction == input"]
set results {}
foreach leaf $leaves {
    lassign $leaf net driver loads nearest
    metal_move_pin $clock_pin $net
    set leaf_arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set arrival [get_property [lindex $gated 0] arrival_max_rise]
    set layers [metal_wire_layers $net]
    set within [expr {[llength [lmap layer $layers {expr {$layer in $::metal_eco(layers) ? [continue] : $layer}}]] == 0}]
    lappend results [list [expr {abs($arrival - $target)}] [$net getName] $loads $nearest $leaf_arrival $arrival \
        [expr {$within ? "yes" : "no"}] [join $layers ,]]
}
metal_move_pin $clock_pin $tie
metal_move_pin $enable_pin $enable_tie

# The router rebuilds the whole wire of a net that gains a pin, so a leaf with wires outside the change's
# layers would open those layers too
puts [format "spare_leaf: %s %-28s %5s %8s %8s %8s %8s  %s" $corner leaf loads um leaf_ns spare_ns off_ns \
    "within $::metal_eco(layers)"]
foreach result [lsort -real -index 0 $results] {
    lassign $result off name loads nearest leaf_arrival arrival within layers
    puts [format "spare_leaf: %s %-28s %5d %8.1f %8.3f %8.3f %+8.3f  %s (%s)" $corner $name $loads $nearest \
        $leaf_arrival $arrival [expr {$arrival - $target}] $within $layers]
}
