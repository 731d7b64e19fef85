# Flow set-up

set flow_lib [file dirname [file normalize [info script]]]

foreach name {DESIGN TECH_DIR RUN_DIR} {
    if {![info exists ::env($name)]} {
        puts "flow: the variable $name is not set"
        exit 1
    }
}
set ::flow(design) $::env(DESIGN)
set ::flow(tech) $::env(TECH_DIR)
set ::flow(run) $::env(RUN_DIR)
set ::flow(block_dir) [file join [file dirname $flow_lib] $::flow(design)]
set ::flow(failures) {}

source $flow_lib/report.tcl
source $flow_lib/scan.tcl
source $flow_lib/plan.tcl
source $flow_lib/spare_rules.tcl
source $flow_lib/spares.tcl
source $::flow(block_dir)/setup.tcl

# A metal-only change's run holds the spares that the change takes out of the plan's rules
set ::flow(spares_used) {}
if {[info exists ::env(METAL_ECO)] && $::env(METAL_ECO) ne ""} {
    source $::flow(block_dir)/metal_eco.tcl
    set ::flow(spares_used) $::metal_eco(spares)
}

# Apply a trial's settings over the block's
if {[info exists ::env(FLOW_TRIAL)] && $::env(FLOW_TRIAL) ne ""} {
    puts "flow: trial settings from $::env(FLOW_TRIAL)"
    source $::env(FLOW_TRIAL)
}

# The layout tool's own options for each repair scope, from the hook that the make include names
if {![info exists ::env(LAYOUT_OPTIONS)] || ![file readable $::env(LAYOUT_OPTIONS)]} {
    puts "flow: the variable LAYOUT_OPTIONS does not name a readable file of repair options"
    exit 1
}
source $::env(LAYOUT_OPTIONS)

# The options of one repair scope: KIND is setup, hold or moves, SCOPE a name that the hook defines
proc repair_options {kind scope} {
    if {![info exists ::flow_tool_options($kind.$scope)]} {
        puts "flow: the repair options hold no $kind scope \"$scope\""
        exit 1
    }
    return $::flow_tool_options($kind.$scope)
}

if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set ::flow(sdc) $::env(SDC)
}

# Read the technology, cells and macros
# Hold the spares to the plan, failing the stage on a miss
proc check_spares {{routed 0}} {
    set results [spare_results]
    if {$routed} {
        lappend results {*}[spare_clock_results]
    }
    foreach result $results {
        lassign $result ok message
        puts "spares: [expr {$ok ? "ok  " : "MISS"}] $message"
        if {!$ok} { flow_fail "spares: $message" }
    }
}

proc read_technology {} {
    set tech $::flow(tech)
    read_lef $tech/tech.lef
    read_lef $tech/cells.lef
    foreach macro $::flow(macros) {
        read_lef $tech/$macro.lef
    }
    read_liberty $tech/slow.lib
    foreach macro $::flow(macros) {
        read_liberty $tech/${macro}_slow.lib
    }
    set_dont_use [read_list $tech/dont_use.txt]
}

# Read a list of names, one or more a line, without comments
proc read_list {file} {
    set names {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} { lappend names {*}$line }
    }
    close $channel
    return $names
}

# Read a netlist and link it
proc read_netlist {file} {
    read_technology
    read_verilog $file
    link_design $::flow(top)
}

# Read a stage database
proc read_stage {name} {
    read_technology
    read_db [file join $::flow(run) $name.odb]
}

# Read the constraints with a stage margin
# Each query of the SDC is watched, so that a name which matches nothing stops the stage.
proc read_constraints {stage} {
    set margin [stage_margin $stage]
    set ::$::flow(margin_variable) $margin
    puts "flow: constraints $::flow(sdc), $stage margin $margin ns"

    set ::flow(unmatched) {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow(unmatched) "QUERY $args"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $::flow(sdc)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
    if {$status} {
        flow_fail "the constraints stopped: $message"
    }
    foreach miss $::flow(unmatched) {
        flow_fail "constraint query matches nothing: $miss"
    }

    source $::flow(tech)/layer_rc.tcl

    # Clock the gates ahead while the clocks are ideal, and take that back once the tree is built
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        drop_planned_arrivals
    } else {
        plan_gate_arrivals
    }
}

# Look up the extra setup uncertainty of a stage
proc stage_margin {stage} {
    set file $::flow(tech)/margins.tcl
    if {![file exists $file]} {
        flow_fail "no stage margins in $file"
        return 0.0
    }
    uplevel #0 [list source $file]
    set name $::flow(margin.$stage)
    if {![info exists ::$name]} {
        flow_fail "$file does not set $name"
        return 0.0
    }
    return [set ::$name]
}

# Write a stage database, its DEF and optionally its netlist
proc save_stage {name {netlist 0}} {
    set base [file join $::flow(run) $name]
    write_db $base.odb
    write_def $base.def
    if {$netlist} {
        write_verilog $base.v
    }
    puts "flow: wrote $base.odb"
}

# Remove the row sites that fall inside a box, in microns
proc remove_rows {x1 y1 x2 y2} {
    set block [flow_block]
    set left [ord::microns_to_dbu $x1]
    set right [ord::microns_to_dbu $x2]
    set low [ord::microns_to_dbu $y1]
    set high [ord::microns_to_dbu $y2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $low || [$box yMin] >= $high} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set x [lindex $origin 0]
        set y [lindex $origin 1]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set before [expr {max(0, ($left - $x) / $step)}]
        set after_start [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
        set after [expr {($x + $sites * $step - $after_start) / $step}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_a $site $x $y $orient HORIZONTAL $before $step
        }
        if {$after > 0} {
            odb::dbRow_create $block ${name}_b $site $after_start $y $orient HORIZONTAL $after $step
        }
    }
}
