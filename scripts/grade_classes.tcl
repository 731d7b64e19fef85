# Setup endpoints of one layout by class, at the grade of the constraints
#
# Run from the project's root with the make variables (DESIGN, TECH_DIR, RUN_DIR, PJE_GRADE), for example through
# `make grade_classes`. GRADE_STAGE names the stage database (default final), GRADE_SPEF a parasitics file of the
# slow corner (default: estimated from the stage's global routes or placement), GRADE_NEAR the slack in ns under
# which an endpoint counts as near (default 0.3), GRADE_OUT the file of endpoints (default
# RUN_DIR/grade_classes_STAGE.tsv). The stage margin is zero: the slack is the one that sign-off would read
# on these wires and views.
#
# Classes (specification, Speed grades):
#   bank_read      SRAM read data into its read registers
#   read_bus       the read registers' data onward
#   flush          the EOB-run and correction buffer's flush decision and the classifier's run count
#   gate_enable    enables into the clock gates' latches
#   port           paths from or to a port
#   rest           every other path

source [file join [file dirname [file normalize [info script]]] .. flow lib setup.tcl]

set stage [expr {[info exists ::env(GRADE_STAGE)] ? $::env(GRADE_STAGE) : "final"}]
set near [expr {[info exists ::env(GRADE_NEAR)] ? $::env(GRADE_NEAR) : 0.3}]
set out [expr {[info exists ::env(GRADE_OUT)] ? $::env(GRADE_OUT) : [file join $::flow(run) grade_classes_$stage.tsv]}]

read_stage $stage
set ::flow(margin.grade) flow_zero_margin
set ::flow_zero_margin 0.0
set ::clock_tree_built 1
read_constraints grade
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
    read_spef $::env(GRADE_SPEF)
    set wires "parasitics $::env(GRADE_SPEF)"
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "global route estimate"
}

proc pin_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    return [get_full_name $pin]
}

proc endpoint_class {start end} {
    if {[regexp {^[^/]+$} $start] || [regexp {^[^/]+$} $end]} { return port }
    if {[regexp {u_sram\.u_macro/} $start]} { return bank_read }
    if {[regexp {/GATE$} $end]} { return gate_enable }
    if {[regexp {^u_bank[0-9]\.rd_data} $start]} { return read_bus }
    if {[regexp {^u_eob_corr\.|^u_classify\.run_(base|count)} $end]} { return flush }
    return rest
}

set classes {bank_read read_bus flush gate_enable port rest}
foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
}
set channel [open $out w]
puts $channel "slack_ns\tclass\tendpoint\tstartpoint"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set end [pin_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set class [endpoint_class $start $end]
    incr count($class)
    if {$slack < 0} { incr failing($class) }
    if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
    puts $channel [format "%.4f\t%s\t%s\t%s" $slack $class $end $start]
}
close $channel

# The worst path of each class, in full
set report [file rootname $out].rpt
set channel [open $report w]
close $channel
foreach class $classes {
    if {$worst($class) eq ""} continue
    foreach path $paths {
        set end [pin_name [$path pin]]
        set start [get_full_name [get_property $path startpoint]]
        if {[endpoint_class $start $end] ne $class} continue
        set channel [open $report a]
        puts $channel "class $class"
        close $channel
        report_checks -path_delay max -through [get_pins $end] -fields {fanout cap slew input_pins} -digits 3 >> $report
        break
    }
}

puts "grade_classes: stage $stage, grade $::env(PJE_GRADE), $wires, endpoints under $near ns in $out"
foreach class $classes {
    puts [format "grade_classes: %-12s near %5d  failing %5d  worst %s" $class $count($class) $failing($class) \
        [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]]
}
