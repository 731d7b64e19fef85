# Functional ECO stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $::flow(block_dir)/functional_eco.tcl

# Read the release's routed database at the slow and fast corners
set tech $::flow(tech)
set start_db $::env(ECO_START)
define_corners slow fast
read_lef $tech/tech.lef
read_lef $tech/cells.lef
foreach macro $::flow(macros) {
    read_lef $tech/$macro.lef
}
foreach corner {slow fast} {
    read_liberty -corner $corner $tech/$corner.lib
    foreach macro $::flow(macros) {
        read_liberty -corner $corner $tech/${macro}_$corner.lib
    }
}
set_dont_use [read_list $tech/dont_use.txt]
read_db $start_db
puts "eco: start database $start_db"

set ::flow_routed_margin 0.0
if {![info exists ::flow(margin.eco)]} {
    set ::flow(margin.eco) flow_routed_margin
}
if {![info exists ::flow(goals.eco)]} {
    set ::flow(goals.eco) {}
}
set ::clock_tree_built 1
read_constraints eco

# Read the constraints of every mode, each mode at both corners
foreach sdc [lsort [glob [file join [file dirname $::flow(sdc)] *.sdc]]] {
    set mode [file rootname [file tail $sdc]]
    read_sdc -mode $mode $sdc
    if {$sdc eq $::flow(sdc)} continue
    foreach corner {slow fast} {
        set libraries [list $tech/$corner.lib]
        foreach macro $::flow(macros) {
            lappend libraries $tech/${macro}_$corner.lib
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
}
set_mode [file rootname [file tail $::flow(sdc)]]

# Extract the wires and read them at each corner
# The slow corner reads the kit's nominal capacitance 12% up and the fast corner 12% down, as in the ECO
# stage of the release.
set ::flow(rcx_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::flow(capacitance_scale) {slow 1.12 fast 0.88}
proc read_extracted_parasitics {name} {
    extract_parasitics -ext_model_file $::flow(rcx_rules)
    set nominal [file join $::flow(run) $name.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    dict for {corner scale} $::flow(capacitance_scale) {
        set file [file join $::flow(run) $name.$corner.spef]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $nominal"
        }
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        foreach scene [sta::scenes] {
            if {[string match *$corner [$scene name]]} {
                read_spef -corner [$scene name] $file
            }
        }
    }
}

# Record each net's pins, and each cell's master and place
proc layout_snapshot {} {
    set nets {}
    foreach net [[flow_block] getNets] {
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc is_fill {inst} {
    string match $::flow(eco_fill_pattern) [[$inst getMaster] getName]
}

# Find the worst slack over every path group
proc worst_slack {delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

set block [flow_block]
set db [ord::get_db]
set start_cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets [layout_snapshot]
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] nets at the start"

# Write the release netlist and compare it with the new one
set release_netlist [file join $::flow(run) eco_release.v]
set new_netlist [file join $::flow(run) 1_synth.v]
set patch [file join $::flow(run) eco_patch.tcl]
write_verilog -remove_cells [get_lib_cells $::flow(eco_fill_pattern)] $release_netlist
set python [expr {[info exists ::env(ECO_PYTHON)] ? $::env(ECO_PYTHON) : "python3"}]
set command [list $python [file join [file dirname [file dirname $flow_lib]] scripts eco_compare.py] \
    --release $release_netlist --new $new_netlist --liberty $tech/typ.lib --patch $patch \
    --patterns $::flow(eco_patterns) --prefix $::flow(eco_prefix) \
    --reference [file join $::flow(run) eco_reference.v]]
foreach macro $::flow(macros) {
    lappend command --macro $tech/${macro}_typ.lib
}
foreach {port level} $::flow(eco_constants) {
    lappend command --constant $port=$level
}
foreach pattern $::flow(eco_ignore_ports) {
    lappend command --ignore-port $pattern
}
file delete $patch
if {[catch {exec {*}$command >@ stdout 2>@ stdout}]} {
    flow_fail "the netlist comparison stopped"
    finish_stage eco 8_eco
}

# Patch commands
# Names take the database's escaped brackets, as every register of the release has them.
proc eco_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set inst [[flow_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[flow_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_create_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    odb::dbInst_create [flow_block] $cell [eco_name $name]
    lappend ::eco(added) [eco_name $name]
}

proc eco_create_net {name} {
    odb::dbNet_create [flow_block] [eco_name $name]
}

proc eco_connect {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $inst/$pin"
    }
    $iterm connect [eco_find_net $net]
}

proc eco_reconnect {inst pin old new} {
    if {$inst eq "port"} {
        set term [[flow_block] findBTerm $pin]
    } else {
        set term [[eco_find_inst $inst] findITerm $pin]
    }
    if {$term eq "NULL" || [$term getNet] ne [eco_find_net $old]} {
        error "eco: $inst/$pin is not on $old"
    }
    $term disconnect
    $term connect [eco_find_net $new]
    lappend ::eco(reconnected) $inst/$pin
}

proc eco_clock {inst pin source} {
    lappend ::eco(clocks) [list [eco_name $inst] $pin [eco_name $source]]
}

proc eco_reset {inst pin candidates} {
    lappend ::eco(resets) [list [eco_name $inst] $pin $candidates]
}

proc eco_test_enable {inst pin} {
    lappend ::eco(tests) [list [eco_name $inst] $pin]
}

proc eco_remove_cell {name} {
    set inst [eco_find_inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    lappend ::eco(removed) $name
}

# Remove the fill, open incremental global routing and apply the patch
set_routing_layers -signal [join $::flow(signal_layers) -]
dict for {layer adjustment} $::flow(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set fill 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { incr fill }
}
remove_fillers
puts "eco: removed $fill fill cells"
global_route -start_incremental
array set ::eco {added {} reconnected {} clocks {} resets {} tests {} removed {} shared {}}
source $patch
puts "eco: patch created [llength $::eco(added)] cells, moved [llength $::eco(reconnected)] endpoints,\
    removed [llength $::eco(removed)] cells"

# Place every new cell at the centre of the pins that it joins
# Cells that join only other new cells take their place from those once placed, so the loop runs until
# no cell is left or none moves on.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            set box [$other getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set unplaced $::eco(added)
while {[llength $unplaced]} {
    set left {}
    foreach name $unplaced {
        set inst [eco_find_inst $name]
        set centre [pin_centre $inst]
        if {![llength $centre]} {
            lappend left $name
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
            [expr {[lindex $centre 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $unplaced]} {
        flow_fail "eco: [llength $left] new cells join no placed pin: [lrange $left 0 9]"
        break
    }
    set unplaced $left
}

# Swap the new flops for their scan twins, with their own output on the scan input
# The floorplan stage's swap puts the scan enable port on every twin, but the port's net is now held, so the
# scan enable comes from its tree below.
set new_flops {}
foreach name $::eco(added) {
    set inst [eco_find_inst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $::flow(scan_map) $master]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $::flow(scan_map) $master]] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCD] connect [output_net $inst Q]
    lappend new_flops $name
}
puts "scan: swapped [llength $new_flops] new flops for their scan twins"

# Nets of a tree below a root net, through buffers and inverters
proc tree_nets {root} {
    set nets [list $root]
    set result {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend result $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $result
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

# Nets of a tree with room for one more load, optionally only those that feed a given pin
proc spare_nets {nets {pin ""}} {
    set found {}
    foreach net $nets {
        if {[load_count $net] >= $::flow(max_fanout)} continue
        if {$pin eq ""} {
            lappend found $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [$box xCenter] [$box yCenter]]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc pins_centre {iterms} {
    set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xCenter}]
    set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yCenter}]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

proc nearest_net {x y nets} {
    set best ""
    foreach net $nets {
        if {[load_count $net] >= $::flow(max_fanout)} continue
        lassign [net_place $net] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return $best
}

# Connect a pin to a net, lifting the hold from repair of both nets for the connection alone
proc connect_held {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# Connect each pin to the nearest net with room
proc connect_nearest {iterms nets} {
    foreach iterm $iterms {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set best [nearest_net {*}[pins_centre [list $iterm]] $nets]
        if {$best eq ""} {
            flow_fail "eco: no net with room for $name"
            continue
        }
        connect_held $iterm [lindex $best 0]
        puts [format "eco: %s on %s, %.1f um away" $name [[lindex $best 0] getName] [microns [lindex $best 1]]]
    }
}

# Nets of a tree that feed its sinks, as against those that feed only its own buffers
proc leaf_nets {nets} {
    set leaves {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Hang a group of pins on the leaves of a tree, a few pins at a time, and hold what is added from repair
# like the release's reset and scan enable trees
# The pins are split by location into clusters that a leaf buffer can drive. A cluster joins the nearest leaf
# if it has room. Otherwise the release's leaves are full, so a new buffer on the nearest leaf takes the
# cluster together with that leaf's own sink nearest the cluster, and the leaf keeps its load count.
proc connect_group {iterms nets kind prefix} {
    set leaves [leaf_nets $nets]
    set points [lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list $iterm [$box xCenter] [$box yCenter]
    }]
    set count 0
    foreach cluster [split_points $points [expr {$::flow(max_fanout) - 1}]] {
        set cluster_pins [lmap point $cluster {lindex $point 0}]
        lassign [pins_centre $cluster_pins] x y
        set best ""
        foreach net $leaves {
            set distance [net_distance $net $x $y]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        if {$best eq ""} {
            flow_fail "eco: no $kind leaf for [llength $cluster] pins"
            continue
        }
        set leaf [lindex $best 0]

        # Join the leaf where it has room
        if {[load_count $leaf] + [llength $cluster] <= $::flow(max_fanout)} {
            foreach iterm $cluster_pins { connect_held $iterm $leaf }
            puts [format "eco: %d %s pins on %s, %.1f um from their centre" [llength $cluster] $kind \
                [$leaf getName] [microns [lindex $best 1]]]
            continue
        }

        # Pick the leaf's sink nearest the cluster to share the new buffer
        set moved ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] || [lsearch -exact $::eco(added) [[$iterm getInst] getName]] >= 0} continue
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$moved eq "" || $distance < [lindex $moved 1]} { set moved [list $iterm $distance] }
        }
        if {$moved eq ""} {
            flow_fail "eco: no sink of [$leaf getName] to share a buffer with [llength $cluster] $kind pins"
            continue
        }
        set moved [lindex $moved 0]
        set sinks [concat $cluster [list [list $moved {*}[pins_centre [list $moved]]]]]

        # Add the buffer at the cluster's centre
        set name ${prefix}_[incr count]
        set master [tree_buffer $sinks $x $y]
        set inst [odb::dbInst_create [flow_block] $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set branch [odb::dbNet_create [flow_block] ${name}_net]
        set moved_name [[$moved getInst] getName]/[[$moved getMTerm] getName]
        connect_held $moved $branch
        foreach iterm $cluster_pins { connect_held $iterm $branch }
        [$inst findITerm $::flow(tree_output)] connect $branch
        connect_held [$inst findITerm $::flow(tree_input)] $leaf
        lappend ::eco(added) $name
        lappend ::eco(shared) $moved_name
        $inst setDoNotTouch 1
        $branch setDoNotTouch 1
        puts [format "eco: %d %s pins and %s on %s below %s, %.1f um from their centre" [llength $cluster] $kind \
            $moved_name $name [$leaf getName] [microns [lindex $best 1]]]
    }
}

# Connect the clocks
# A new gate and every ungated new flop go on the nearest leaf of the clock tree with room. Flops on a new
# gate hang on clock buffers below it, a buffer for each group of nearby flops, as the release's clock tree
# has a buffer below each of its gates. A gate that drives its flops directly breaks the clock slew limit.
set gated {}
foreach clock $::eco(clocks) {
    lassign $clock name pin source
    set iterm [[eco_find_inst $name] findITerm $pin]
    if {[lsearch -exact $::eco(added) $source] >= 0} {
        dict lappend gated $source $iterm
        continue
    }
    set root [$block findBTerm $source]
    if {$root ne "NULL"} {
        set root [$root getNet]
    } else {
        foreach output [[eco_find_inst $source] getITerms] {
            if {[$output isOutputSignal]} { set root [$output getNet] }
        }
    }
    connect_nearest [list $iterm] [spare_nets [tree_nets $root] CLK]
}
dict for {gate sinks} $gated {
    foreach output [[eco_find_inst $gate] getITerms] {
        if {[$output isOutputSignal]} { set net [$output getNet] }
    }
    set points [lmap iterm $sinks {
        set box [[$iterm getInst] getBBox]
        list $iterm [$box xCenter] [$box yCenter]
    }]
    set count 0
    foreach group [split_points $points $::flow(max_fanout)] {
        set group_pins [lmap point $group {lindex $point 0}]
        lassign [pins_centre $group_pins] x y
        set name ${gate}_clock_[incr count]
        set master [[ord::get_db] findMaster $::flow(eco_gate_buffer)]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        foreach iterm $group_pins { $iterm connect $branch }
        [$inst findITerm $::flow(tree_output)] connect $branch
        [$inst findITerm $::flow(tree_input)] connect $net
        lappend ::eco(added) $name
        puts "eco: [llength $group_pins] flops on $name below $gate"
    }
}

# Connect the resets to the buffered copies of the core reset, by location
set resets {}
foreach reset $::eco(resets) {
    lassign $reset name pin candidates
    dict lappend resets $candidates [[eco_find_inst $name] findITerm $pin]
}
set group 0
dict for {candidates iterms} $resets {
    set nets {}
    foreach candidate $candidates {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { lappend nets $net }
    }
    connect_group $iterms $nets reset $::flow(eco_prefix)reset_tree[expr {[incr group] > 1 ? $group : ""}]
}

# Put the scan enable on the new flops and the new gates' test enables from its trees
set enable_nets [lrange [tree_nets [[$block findBTerm $::flow(scan_enable)] getNet]] 1 end]
set flop_enables {}
set gate_enables {}
foreach net $enable_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match $::flow(clock_gate_pattern) [[[$iterm getInst] getMaster] getName]]} {
            lappend gate_enables $net
        } else {
            lappend flop_enables $net
        }
        break
    }
}
if {[llength $new_flops]} {
    connect_group [lmap name $new_flops {[eco_find_inst $name] findITerm SCE}] $flop_enables "scan enable" \
        $::flow(eco_prefix)scan_enable_tree
}
if {[llength $::eco(tests)]} {
    connect_group [lmap test $::eco(tests) {[eco_find_inst [lindex $test 0]] findITerm [lindex $test 1]}] \
        $gate_enables "test enable" $::flow(eco_prefix)test_enable_tree
}

# Follow every chain from its scan input to its scan output, through the buffers and inverters on its links
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set inputs 0
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return ""
}

proc read_chains {} {
    set block [flow_block]
    set chains {}
    set index 0
    while {[set bterm [$block findBTerm "$::flow(scan_in)\[$index\]"]] ne "NULL"} {
        set order {}
        set net [$bterm getNet]
        while {[set next [next_in_chain $net]] ne ""} {
            lappend order $next
            set net [[$next findITerm Q] getNet]
        }
        dict set chains $index $order
        incr index
    }
    return $chains
}

proc distance {a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    expr {abs([$first xCenter] - [$second xCenter]) + abs([$first yCenter] - [$second yCenter])}
}

# Insert the new flops into the nearest chain of their domain with room, as one run ordered by location
# The run goes between two flops of the chain, at the link where it adds the least length, so that no chain
# gets a new end.
if {[llength $new_flops]} {
    array unset ::scan_source
    set chains [read_chains]
    set points {}
    set domains {}
    foreach name $new_flops {
        set inst [eco_find_inst $name]
        set box [$inst getBBox]
        lappend points [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
        dict set domains [clock_source [$inst findITerm CLK]] 1
    }
    set domain [lindex [dict keys $domains] 0]
    if {[dict size $domains] != 1} {
        flow_fail "eco: the new flops are clocked from [dict keys $domains]"
    }
    set run [snake_order $points]
    set best ""
    dict for {index order} $chains {
        if {$index ni $::flow(eco_chains) || [llength $order] < 2} continue
        if {[clock_source [[lindex $order 0] findITerm CLK]] ne $domain} continue
        if {[llength $order] + [llength $run] > $::flow(chain_limit)} continue
        foreach candidate [list $run [lreverse $run]] {
            for {set i 0} {$i < [llength $order] - 1} {incr i} {
                set a [lindex $order $i]
                set b [lindex $order [expr {$i + 1}]]
                if {[[$b findITerm SCD] getNet] ne [[$a findITerm Q] getNet]} continue
                set cost [expr {[distance $a [lindex $candidate 0]] + [distance [lindex $candidate end] $b] \
                    - [distance $a $b]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $i $candidate]
                }
            }
        }
    }
    if {$best eq ""} {
        flow_fail "eco: no $domain chain has room for [llength $run] flops"
    } else {
        lassign $best cost index position run
        set order [dict get $chains $index]
        set a [lindex $order $position]
        set b [lindex $order [expr {$position + 1}]]
        set previous [output_net $a Q]
        foreach inst $run {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [output_net $inst Q]
        }
        [$b findITerm SCD] disconnect
        [$b findITerm SCD] connect $previous
        puts [format "scan: %d new flops into chain %d on %s between %s and %s, %.0f um added, %d flops" \
            [llength $run] $index $domain [$a getName] [$b getName] [microns $cost] \
            [expr {[llength $order] + [llength $run]}]]
    }
}

# Lock every start cell around a legalization, so that only new cells move
proc locked_placement {start_cells} {
    set held {}
    foreach inst [[flow_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# Remove the wires of every net whose pins changed or moved since the snapshot
proc destroy_changed_wires {before} {
    set changed 0
    dict for {name pins} [layout_snapshot] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[flow_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    return $changed
}

# Legalize the new cells and route the changed nets
locked_placement $start_cells
set changed [destroy_changed_wires $start_nets]
puts "eco: patch changed $changed nets"
global_route -end_incremental
set drc_report [file join $::flow(run) 8_eco.drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Repair on extracted wires
# Start cells are kept from resizing and removal, because a locked cell that grows would overlap its
# neighbours. Repair buffers their nets instead.
foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
set hold_cells [get_lib_cells [read_list $tech/hold_cells.txt]]
for {set round 1} {$round <= $::flow(eco_rounds)} {incr round} {

    # Time the routed design on extracted wires
    read_extracted_parasitics 8_eco_round$round
    set setup_slack [worst_slack max]
    set hold_slack [worst_slack min]
    set slew_violations [sta::max_slew_violation_count]
    puts [format "eco: round %d, worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew violations" \
        $round $setup_slack $hold_slack $slew_violations]
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0} {
        break
    }

    # Repair design rules, setup and hold in every mode with the delay cells freed
    set before [layout_snapshot]
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design -slew_margin 10
    if {$setup_slack < 0} {
        repair_timing -setup -skip_pin_swap -skip_cell_moves
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::flow(eco_hold_margin) {*}[repair_options moves held]
    set_dont_use $hold_cells
    puts "eco: round $round added [expr {[llength [$block getInsts]] - $cells_before}] cells"

    locked_placement $start_cells
    puts "eco: round $round changed [destroy_changed_wires $before] nets"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# Repair antennas on the rerouted nets
for {set round 1} {$round <= $::flow(eco_antenna_rounds)} {incr round} {
    set antennas [check_antennas]
    puts "eco: $antennas antenna violations"
    if {$antennas == 0} break
    set before [layout_snapshot]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    locked_placement $start_cells
    destroy_changed_wires $before
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}

# Give the start cells back their own dont-touch setting
dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch [lindex $record 3] }
}

# Count the rule violations and antennas left
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "eco: $violations routing rule violations, report $drc_report"
if {$violations} {
    flow_fail "$violations routing rule violations"
}
set antennas [check_antennas -report_file [file join $::flow(run) 8_eco.antenna.rpt]]
puts "eco: $antennas antenna violations"
if {$antennas} {
    flow_fail "$antennas antenna violations"
}

# Compare the layout with its start
set added 0
set removed 0
set resized 0
set moved 0
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master location
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[$inst getLocation] ne $location} {
        incr moved
        if {$moved <= 10} { puts "eco: start cell $name moved from $location to [$inst getLocation]" }
    }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $names $name]} { incr removed }
}
set changed_nets 0
set final_nets [layout_snapshot]
dict for {name pins} $final_nets {
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} { incr changed_nets }
}
dict for {name pins} $start_nets {
    if {![dict exists $final_nets $name]} { incr changed_nets }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "eco: nets whose pins changed $changed_nets"
if {$moved} {
    flow_fail "$moved start cells moved"
}

# Write the chain record
set record [file join $::flow(run) 8_eco.chains]
set channel [open $record w]
array unset ::scan_source
dict for {index order} [read_chains] {
    puts $channel "chain $index [clock_source [[lindex $order 0] findITerm CLK]] [llength $order]"
    foreach inst $order {
        puts $channel "  [$inst getName]"
    }
}
close $channel
puts "scan: chain record $record"

check_legal
check_macros
check_supplies
save_stage 8_eco 1

# Report on extracted wires
read_extracted_parasitics 8_eco
report_utilization
report_stage_timing eco 8_eco
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack max] [worst_slack min]]
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -digits 3
check_constrained

finish_stage eco 8_eco
