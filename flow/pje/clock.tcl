# IGNIMBRITE-PJE clock trees

set skew_goal 0.20
set insertion_goal 2.0
set sram_lead_limit $::flow(sram_lead_limit)

# Time against the built tree with no setup miss left, post-CTS margin included
set ::flow(goals.cts) {clk 0.0 hclk 0.0}

# Balance the trees with buffers of about 0.1 ns each at the slow corner
set ::flow(balance_cell) sg13g2_buf_2
set ::flow(balance_step) 0.1
set ::flow(balance_limit) 30

# Count the sinks of each clock
foreach clock $::flow(clocks) {
    set registers 0
    set macro_pins 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] is_memory]} {
            incr macro_pins
        } else {
            incr registers
        }
    }
    puts "flow: clock $clock has $registers register clock pins and $macro_pins SRAM clock pins"
}

# Route the clock trunks on Metal4 and Metal5
# Their lower resistance takes about 0.4 ns off the insertion delay of clk across the 3.7 mm band.
set_routing_layers -signal [join $::flow(signal_layers) -] -clock Metal4-Metal5

# Build both trees
# A skew of 0.2 ns is 2% of the core period and keeps the port registers well inside sign-off's 300 ps of
# their mean arrival. Liberty's fanout limit of 8 holds on clock nets, so no leaf cluster takes more than 8.
clock_tree_synthesis -sink_clustering_size $::flow(max_fanout) -max_skew $skew_goal {*}$::flow(cts_options)
report_cts
estimate_parasitics -placement

# Give every SRAM clock pin a buffer of its own
# The bank access of 7.89 ns holds only with a sharp edge at A_CLK, so no other sink may share its net.
set sram_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_memory]} {
        lappend sram_pins $pin
    }
}
foreach pin $sram_pins {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 1} {
        set driver [get_property [lindex [get_pins -of_objects $net -filter "direction == output"] 0] instance]
        set cell [get_property [get_property $driver liberty_cell] name]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name sram_clock_buf -net_name sram_clock_net
        puts "flow: [get_full_name $pin] shared its net with [expr {[llength $loads] - 1}] pins, now on a $cell of its own"
    }
}
detailed_placement
estimate_parasitics -placement
foreach pin $sram_pins {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1} {
        flow_fail "[get_full_name $pin] shares its clock net with [expr {[llength $loads] - 1}] other pins"
    }
}

# Find the registers that an SRAM's outputs load, through the buffers and inverters that placement's repair put
# on the way. Taken from the SRAM's pins alone, bank 0's lead went by 5 of its 44 read registers (trial r19-f1).
proc read_registers {sram} {
    set registers {}
    set nets [lmap output [get_pins -of_objects $sram -filter "direction == output"] {get_nets -of_objects $output}]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_property $load instance]
                set master [get_property [get_property $cell liberty_cell] name]
                if {[get_property [get_property $cell liberty_cell] is_sequential]} {
                    dict set registers [get_full_name $cell] $cell
                } elseif {[string match $::flow(buffer_pattern) $master] || [string match $::flow(inverter_pattern) $master]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set nets $next
    }
    return $registers
}

proc mean_read_arrival {pin} {
    set registers [read_registers [get_property $pin instance]]
    if {![dict size $registers]} {
        return ""
    }
    set latencies [lmap cell [dict values $registers] {
        get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] arrival_max_rise
    }]
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

proc tree_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        return ""
    }
    set cell [get_property [lindex $drivers 0] instance]
    if {![string match $::flow(buffer_pattern) [get_property [get_property $cell liberty_cell] name]]} {
        return ""
    }
    return $cell
}

# Put balance buffers in series ahead of an SRAM's own clock buffer until its lead is within one step above the
# plan, and give their count, or -1 with every one of them taken out again when the lead ends outside its bounds
proc pad_sram_clock {pin own reads} {
    set block [flow_block]
    set own_input "[get_full_name $own]/$::flow(tree_input)"
    set upper [[$block findITerm $own_input] getNet]
    set pads {}
    set most [expr {$::flow(sram_lead) + $::flow(balance_step)}]
    while {$reads - [get_property $pin arrival_max_rise] > $most && [llength $pads] < $::flow(balance_limit)} {
        insert_buffer -buffer_cell $::flow(balance_cell) -load_pins [list [get_pins $own_input]] \
            -buffer_name sram_clock_pad -net_name sram_clock_pad_net
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $own_input]] -filter "direction == output"]
        lappend pads [$block findInst [get_full_name [get_property $driver instance]]]
        estimate_parasitics -placement
    }
    set lead [expr {$reads - [get_property $pin arrival_max_rise]}]
    if {$lead >= $::flow(sram_lead_least) && $lead <= $::flow(sram_lead_limit)} {
        return [llength $pads]
    }
    [$block findITerm $own_input] disconnect
    set pad_nets [lmap pad $pads {[$pad findITerm X] getNet}]
    foreach pad $pads {
        odb::dbInst_destroy $pad
    }
    foreach net $pad_nets {
        odb::dbNet_destroy $net
    }
    [$block findITerm $own_input] connect $upper
    estimate_parasitics -placement
    return -1
}

# Clock each SRAM ahead of its read registers
# A tap buffer ahead of each SRAM's own clock buffer moves up the tree, one branch point at a time, until the
# SRAM leads the mean of its read registers by the planned lead. A move onto a net at the fanout limit is not
# made. The tap stands at the branch point that it passes, so that the long wire down to the SRAM hangs on the
# tap and not on the trunk: wired straight to the trunk, the SRAMs' own buffers slowed the registers below it
# by up to 0.19 ns (trial r19-f7). The moves repeat until none is needed. Balance buffers ahead of the
# SRAM's own buffer then take back a lead of more than one step above the plan, since one branch point of the
# trunk can be worth more than the whole window.
set block [flow_block]
set moves [dict create]
set pads [dict create]
set taps [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        set reads [mean_read_arrival $pin]
        set own [tree_driver [get_nets -of_objects $pin]]
        if {$reads eq "" || $own eq ""} {
            if {$pass == 1} {
                puts "flow: $name has no read registers or no buffer of its own, left where the tree put it"
            }
            continue
        }
        set head [expr {[dict exists $taps $name] ? [dict get $taps $name] : [get_full_name $own]}]
        set parent [tree_driver [get_nets -of_objects [get_pins $head/$::flow(tree_input)]]]
        while {$parent ne "" && $reads - [get_property $pin arrival_max_rise] < $::flow(sram_lead)} {
            # Pass over a net that is already at the fanout limit, to the branch point above it
            set upper [[$block findITerm "[get_full_name $parent]/$::flow(tree_input)"] getNet]
            set branch $parent
            set parent [tree_driver [get_nets [$upper getName]]]
            if {[llength [get_pins -of_objects [get_nets [$upper getName]] -filter "direction == input"]] >= $::flow(max_fanout)} {
                continue
            }
            if {![dict exists $taps $name]} {
                insert_buffer -buffer_cell $::flow(sram_tap_cell) \
                    -load_pins [list [get_pins [get_full_name $own]/$::flow(tree_input)]] \
                    -buffer_name sram_clock_tap -net_name sram_clock_tap_net
                set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $own]/$::flow(tree_input)]] \
                    -filter "direction == output"]
                dict set taps $name [get_full_name [get_property $driver instance]]
            }
            set tap [$block findInst [dict get $taps $name]]
            set input [$tap findITerm $::flow(tree_input)]
            $input disconnect
            $input connect $upper
            set location [[$block findInst [get_full_name $branch]] getLocation]
            $tap setLocation [lindex $location 0] [lindex $location 1]
            $tap setPlacementStatus PLACED
            estimate_parasitics -placement
            dict incr moves $name
            incr moved
        }
    }
    if {!$moved} break
}

# Pad the SRAMs that their last move put too far ahead
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set reads [mean_read_arrival $pin]
    set own [tree_driver [get_nets -of_objects $pin]]
    if {$reads eq "" || $own eq ""} continue
    if {$reads - [get_property $pin arrival_max_rise] > $::flow(sram_lead) + $::flow(balance_step)} {
        dict set pads $name [pad_sram_clock $pin $own $reads]
    }
}
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set reads [mean_read_arrival $pin]
    if {$reads eq ""} continue
    set padded [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
    puts [format "flow: %-40s moved up %d branch points, %s, leads its read registers by %.3f ns (plan %.2f)" \
        $name [expr {[dict exists $moves $name] ? [dict get $moves $name] : 0}] \
        [expr {$padded < 0 ? "padding undone" : "$padded pads"}] \
        [expr {$reads - [get_property $pin arrival_max_rise]}] $::flow(sram_lead)]
}

# Delay the hclk tree to the insertion of clk
# The tester clocks both domains in phase, so every crossing is a hold check in the shift mode. With hclk
# a nanosecond ahead of clk, hold repair padded or slowed those paths in every stage, and the ECO most of all.
# A chain of buffers at the hclk root takes that skew out of the tree.
proc mean_insertion {clock} {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![get_property [get_property $pin instance] is_memory]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
set target [mean_insertion clk]
set root_net [get_nets -of_objects [get_ports hclk]]
set delay_cells 0
while {[mean_insertion hclk] < $target - $::flow(balance_step) / 2 && $delay_cells < $::flow(balance_limit)} {
    insert_buffer -buffer_cell $::flow(balance_cell) -net $root_net -buffer_name hclk_delay -net_name hclk_delay_net
    incr delay_cells
    estimate_parasitics -placement
}
puts [format "flow: %d %s at the hclk root, mean insertion hclk %.3f ns against clk %.3f ns" \
    $delay_cells $::flow(balance_cell) [mean_insertion hclk] $target]
detailed_placement
estimate_parasitics -placement

# Check the insertion delay and the spread of each tree over its registers
# The SRAM clock pins are left out of the spread, since they may lead on purpose.
report_clock_latency -digits 3
foreach clock $::flow(clocks) {
    set latencies {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![get_property [get_property $pin instance] is_memory]} {
            lappend latencies [get_property $pin arrival_max_rise]
        }
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    set spread [expr {$latest - $earliest}]
    puts [format "flow: clock %-5s insertion %.3f to %.3f ns (goal %.2f), spread %.3f ns (goal %.2f)%s%s" \
        $clock $earliest $latest $insertion_goal $spread $skew_goal \
        [expr {$latest <= $insertion_goal ? "" : ", insertion MISSED"}] \
        [expr {$spread <= $skew_goal ? "" : ", spread MISSED"}]]
}

# Check each SRAM's lead over its read registers
# The lead must end the stage inside its bounds, after the hclk delay and legalization have moved the tree.
# The read slack printed beside it carries the stage margin.
foreach pin $sram_pins {
    set paths [find_timing_paths -from $pin -path_delay max]
    if {![llength $paths]} continue
    set registers [read_registers [get_property $pin instance]]
    if {![dict size $registers]} continue
    set latencies [lmap cell [dict values $registers] {
        get_property [get_pins -of_objects $cell -filter "is_register_clock == 1"] arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    set read_slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "flow: %-32s leads its %3d read registers by %6.3f ns, worst read slack %6.3f ns%s" \
        [get_full_name $pin] [dict size $registers] $lead $read_slack \
        [expr {$lead <= $sram_lead_limit ? "" : ", more than $sram_lead_limit ns early"}]]
    if {$lead > $sram_lead_limit || $lead < $::flow(sram_lead_least)} {
        flow_fail [format "%s leads its read registers by %.3f ns, outside %.2f to %.2f ns" \
            [get_full_name $pin] $lead $::flow(sram_lead_least) $sram_lead_limit]
    }
}
