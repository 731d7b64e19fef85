# Detailed placement stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_stage 3_place
read_constraints detail_place

# Legalize and improve
detailed_placement
optimize_mirroring
check_legal
check_spares

# Lock the spares where they stand, so that later legalization keeps the groups and their ties together
foreach inst [[flow_block] getInsts] {
    if {[spare_group $inst] ne ""} {
        $inst setPlacementStatus LOCKED
    }
}

# Report and check
estimate_parasitics -placement
report_utilization
report_stage_timing detail_place 4_detail_place
check_macros
check_supplies
check_constrained

save_stage 4_detail_place 1

# Estimate congestion by a global route, after saving so that its guides stay out of the database
if {$::flow(route_estimate)} {
    dict for {layer adjustment} $::flow(route_adjustments) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set report [file join $::flow(run) 4_detail_place.congestion.rpt]
    global_route -allow_congestion -congestion_report_file $report
    report_congestion $report
}

finish_stage detail_place 4_detail_place
