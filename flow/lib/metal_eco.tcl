# Metal-only change: routed layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_lib/metal_edit.tcl

# Read the spliced layout
read_technology
set run $::flow(run)
read_def [file join $run 8_metal_spliced.def]
set block [flow_block]
puts "metal: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Restore the release's supply connection rules
set channel [open [file join $run 8_metal_supplies.txt]]
set rules [split [string trim [read $channel]] \n]
close $channel
if {![llength $rules]} {
    flow_fail "no supply connection rules in [file join $run 8_metal_supplies.txt]"
}
foreach rule $rules {
    lassign $rule net instances pins
    add_global_connection -net $net -inst_pattern $instances -pin_pattern $pins \
        {*}[expr {[[$block findNet $net] getSigType] eq "GROUND" ? "-ground" : "-power"}]
}
global_connect

# Check the plan's connections
set misses 0
foreach {cell pin from to} $::metal_eco(connections) {
    set iterm [[$block findInst $cell] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [metal_plain [$net getName]] ne [metal_plain $to]} {
        puts "metal: MISS $cell/$pin is not on $to"
        incr misses
    }
}
if {$misses} {
    flow_fail "$misses connections of the plan are missing from the routed layout"
}

# Every changed net routed
set channel [open [file join $run 8_metal_nets.txt]]
set changed [split [string trim [read $channel]] \n]
close $channel
set open_nets 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "metal: MISS $name has no wire"
        incr open_nets
    }
}
puts "metal: [expr {[llength $changed] - $open_nets}] of [llength $changed] changed nets routed"
if {$open_nets} {
    flow_fail "$open_nets changed nets have no wire"
}

# Antennas on the new wires
set antennas [check_antennas -report_file [file join $run 8_eco.antenna.rpt]]
puts "metal: $antennas antenna violations"
if {$antennas} {
    flow_fail "$antennas antenna violations"
}

# Write the chain record
set flops [metal_write_chains [file join $run 8_eco.chains]]
puts "scan: $flops flops on the chains, record [file join $run 8_eco.chains]"
if {$flops < 0} {
    flow_fail "a scan chain loops"
}

check_legal
check_macros
check_supplies
save_stage 8_eco 1

finish_stage metal 8_eco
