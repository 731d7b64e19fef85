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
