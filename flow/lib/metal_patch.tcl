# Metal-only change: patch

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_lib/metal_edit.tcl
source $::flow(block_dir)/metal_eco.tcl

# Read the release's routed database
read_technology
read_db $::env(ECO_START)
puts "metal: start database $::env(ECO_START)"
set block [flow_block]
set cells_before [llength [$block getInsts]]

# Make the connections
set before [metal_snapshot]
set misses [metal_connect]
if {$misses} {
    flow_fail "$misses connections of the plan do not match the start database"
}
set changed [metal_changed_nets $before [metal_snapshot]]
puts "metal: [llength $changed] nets cut or made, the plan counts $::metal_eco(net_count)"
if {[llength $changed] != $::metal_eco(net_count)} {
    flow_fail "the change cuts or makes [llength $changed] nets, the plan counts $::metal_eco(net_count)"
}
if {[llength [$block getInsts]] != $cells_before} {
    flow_fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Take the wires off the changed nets, and write the patched layout with the list of nets to route
# The router rebuilds every wire of a net that it routes, so a net that only gains a pin loses its old wire
# all the same. The plan therefore taps nets whose wires keep to the change's layers.
set run $::flow(run)
set channel [open [file join $run 8_metal_nets.txt] w]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_fail "the change removes net $name"
        continue
    }
    set outside [lsearch -all -inline -not -exact [metal_wire_layers $net] {}]
    foreach layer $outside {
        if {$layer ni $::metal_eco(layers)} {
            flow_fail "$name has wire on $layer, outside the change's layers $::metal_eco(layers)"
            break
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $channel $name
    puts "metal: route $name, [llength [$net getITerms]] pins"
}
close $channel
# Keep the supply connection rules, which a DEF does not carry, for the stages after routing
set channel [open [file join $run 8_metal_supplies.txt] w]
foreach rule [$block getGlobalConnects] {
    puts $channel [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
}
close $channel
set channel [open [file join $run 8_metal_layers.txt] w]
puts $channel $::metal_eco(layers)
close $channel
write_def [file join $run 8_metal_patched.def]
puts "metal: wrote [file join $run 8_metal_patched.def]"

finish_stage metal 8_metal_patch
