# IGNIMBRITE-PJE ECO

set rounds 3
set hold_margin $::flow(eco_hold_margin)
set hold_cells [get_lib_cells [read_list $::flow(tech)/hold_cells.txt]]

# Record each net's pins and each cell's place and master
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

# Find the worst slack over every path group
proc worst_slack {delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

# Size each buffer that the slew repair put in by the timing of its load. The repair takes the weakest
# buffer that meets the slew limit, and on a long net that is slow: in release 1.6's first layout a
# sg13g2_buf_1 took 0.75 ns into 0.118 pF, after the tree stage had timed the net unbuffered, and the
# estimate after the tree read two endpoints 0.42 ns optimistic (release 1.6 record). Each size from the
# repair's choice up is timed at the slow corner, from the driver's inputs to the buffer's loads, so that the
# driver's own delay into the larger input counts. The smallest size within the tolerance of the fastest, whose
# load slew stays inside the repair's 10% margin of the 1 ns limit, is kept. A buffer on a constant net has no
# arrival and keeps the repair's size. A new net's load is read as the layout tool estimates it after the
# repair, before the nets are routed again.
set buffer_delay_tolerance 0.05
set buffer_slew_limit 0.9
proc worst_pin_value {pins property} {
    set worst ""
    foreach pin $pins {
        foreach edge {rise fall} {
            if {[catch {get_property $pin ${property}_$edge} value] || $value in {"" INF -INF}} continue
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}
proc size_new_buffers {masters} {
    set areas {}
    foreach cell [get_lib_cells -quiet sg13g2_buf_*] {
        dict set areas [get_property $cell name] [get_property $cell area]
    }
    set sizes [dict keys [lsort -real -stride 2 -index 1 $areas]]
    set resized 0
    foreach inst [[flow_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name]} continue
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue

        # Find the driver's inputs and the buffer's loads
        set inputs {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]]] {
            if {[get_property $pin direction] ne "output"} continue
            foreach input [get_pins -of_objects [get_cells -of_objects $pin]] {
                if {[get_property $input direction] eq "input"} {
                    lappend inputs $input
                }
            }
        }
        set loads {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
            if {[get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {![llength $inputs] || ![llength $loads]} continue

        # Time each size from the repair's choice up
        set timed {}
        foreach size [lrange $sizes [lsearch -exact $sizes $master] end] {
            replace_cell $name $size
            set start [worst_pin_value $inputs arrival_max]
            set end [worst_pin_value $loads arrival_max]
            set slew [worst_pin_value $loads slew_max]
            if {$start eq "" || $end eq "" || $slew eq ""} break
            lappend timed [list $size [expr {$end - $start}] $slew]
        }
        replace_cell $name $master
        if {![llength $timed]} continue

        # Keep the smallest size near the fastest
        set fastest [tcl::mathfunc::min {*}[lmap entry $timed {lindex $entry 1}]]
        set choice $master
        foreach entry $timed {
            lassign $entry size delay slew
            if {$delay <= $fastest * (1 + $::buffer_delay_tolerance) && $slew <= $::buffer_slew_limit} {
                set choice $size
                break
            }
        }
        set load [get_property [get_nets -of_objects [get_pins $name/X]] capacitance]
        puts [format "flow: new buffer %s, %s to %s, load %.3f pF, %s" $name $master $choice $load \
            [join [lmap entry $timed {format "%s %.3f ns" [lindex $entry 0] [lindex $entry 1]}] ", "]]
        if {$choice ne $master} {
            replace_cell $name $choice
            incr resized
        }
    }
    puts "flow: $resized new buffers sized for their loads"
}

for {set round 1} {$round <= $rounds} {incr round} {

    # Time the routed design on extracted wires
    read_extracted_parasitics 8_eco_round$round
    set setup_slack [worst_slack max]
    set hold_slack [worst_slack min]
    set slew_violations [sta::max_slew_violation_count]
    puts [format "flow: ECO round %d, worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew violations" \
        $round $setup_slack $hold_slack $slew_violations]
    if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $slew_violations == 0} {
        break
    }

    # Repair setup, then hold in every mode with the delay cells freed
    set before [layout_snapshot]
    set masters {}
    foreach inst [[flow_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    # Repair design rules on the extracted wires first, since timing repair can leave weak buffers on
    # long nets; the first round always does, because the layout tool's own slew count left out nets
    # that the sign-off timer found over the limit
    if {$round == 1 || $slew_violations > 0} {
        repair_design -slew_margin 10
        size_new_buffers $masters
    }
    if {$setup_slack < 0} {
        repair_timing -setup -skip_pin_swap {*}[repair_options moves held]
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[repair_options moves held] \
        {*}[repair_options hold $::flow(hold_scope)]
    set_dont_use $hold_cells

    # Place the new and resized cells, holding the others where they are
    set held {}
    dict for {name master} $masters {
        set inst [[flow_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Remove the wires of every net whose pins changed or moved, and route those nets again
    set after [layout_snapshot]
    set changed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[flow_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "flow: ECO round $round changed $changed nets"
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
}
