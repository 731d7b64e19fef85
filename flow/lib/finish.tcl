# Finishing stage and hand-off views

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set tech $::flow(tech)
set top $::flow(top)
set views [file join $::flow(run) views]
file mkdir $views
set ::clock_tree_built 1
set ::flow_routed_margin 0.0
foreach stage {final views} {
    if {![info exists ::flow(margin.$stage)]} {
        set ::flow(margin.$stage) flow_routed_margin
    }
    if {![info exists ::flow(goals.$stage)]} {
        set ::flow(goals.$stage) {}
    }
}

# Write the timing model of one corner at one grade
# Each model is written in a session of its own, because with several corners loaded every model takes the
# slow corner's clock-to-output. The grade comes from PJE_GRADE. The constraints lose their driving cells first,
# since the model would otherwise count the clock port's driver into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set model $::env(VIEW_FILE)
    set name [file rootname [file tail $model]]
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

    set channel [open $::flow(sdc)]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
    close $channel
    set model_sdc [file join $views [string map [list ${top}_ ${top}_model_] $name].sdc]
    set channel [open $model_sdc w]
    puts $channel [join $lines \n]
    close $channel
    set ::flow(sdc) $model_sdc
    read_constraints views
    read_spef [file join $views ${top}_$corner.spef]
    finish_stage views views

    write_timing_model -library_name $name -cell_name $top $model
    puts "flow: wrote the $corner timing model at grade $::env(PJE_GRADE) $model"
    report_clock_latency -digits 3
    exit 0
}

# Write the constraints of one mode, at the grade of PJE_GRADE for a mode that takes one
# The slow wires are read first, so that the port budgets take their reference registers from the extracted
# clock tree as the sign-off does.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set ::flow(sdc) [file join [file dirname $::flow(sdc)] $mode.sdc]
    read_stage final
    read_spef [file join $views ${top}_slow.spef]
    read_constraints views
    finish_stage views views

    write_sdc $::env(VIEW_FILE)
    puts "flow: wrote the $mode constraints $::env(VIEW_FILE)"
    exit 0
}

read_stage 8_eco
read_constraints final

# Fill the rows with plain fill cells
# Decap cells are left out, because beside some cells they break the kit's rule M1.b.
set fillers [lsort -decreasing [lmap cell [get_lib_cells sg13g2_fill_*] {get_name $cell}]]
filler_placement $fillers
global_connect

# Check the finished layout
check_legal
check_macros
check_supplies
check_spares 1
set drc_report [file join $::flow(run) final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "flow: $violations routing rule violations after fill, report $drc_report"
if {$violations} {
    flow_fail "$violations routing rule violations after fill"
}
save_stage final

# Write the netlist and the abstract
# The abstract blocks each layer that the block uses over the whole outline. By default it would only grow the
# block's own shapes, which leaves 4 to 62% of Metal1 to Metal5 open to the chip's router.
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] [file join $views $top.v]
write_verilog -include_pwr_gnd -remove_cells [get_lib_cells sg13g2_fill_*] [file join $views ${top}_power.v]
write_abstract_lef -bloat_occupied_layers [file join $views $top.lef]

# Extract the wires with the kit's rules
# The kit's reference rules are nominal and give the typical view. Its max and min rule sets lie 10 to 15%
# from them in coupling and fringe capacitance, so the slow view reads the capacitance 12% up and the fast
# view 12% down.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set typical [file join $views ${top}_typ.spef]
extract_parasitics -ext_model_file $rules
write_spef $typical
set channel [open $typical]
set text [read $channel]
close $channel
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        flow_fail "no capacitance unit of 1 PF in $typical"
    }
    set channel [open [file join $views ${top}_$corner.spef] w]
    puts -nonewline $channel $scaled
    close $channel
}
read_spef [file join $views ${top}_slow.spef]

# Report on extracted wires at the slow corner
report_stage_timing final final
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew -digits 3
check_constrained

# Check slew on the nets that the modes hold constant
# The layout tool's timer gives a net that case analysis holds constant no slew, so neither its repair nor its
# count sees one, while the sign-off timer judges every net. The case analysis on the block's test ports is
# lifted here, last, and every slew over the limit fails the stage.
foreach port $::flow(constant_ports) {
    unset_case_analysis [get_ports $port]
}
set constant_slews [sta::max_slew_violation_count]
puts "flow: $constant_slews slew violations with the case analysis on [join $::flow(constant_ports) {, }] lifted"
if {$constant_slews} {
    report_check_types -max_slew -violators
    flow_fail "$constant_slews slew violations on nets that case analysis holds constant"
}

# Merge the cell and SRAM layouts into the GDS
# The kit's layer map writes every pin shape on its layer's drawing datatype as well as on the pin datatype,
# so the rule decks see the pins as metal.
set cell_layouts [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $::flow(macros) {
    lappend cell_layouts $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$macro.gds
}
set lefs [list [file normalize $tech/tech.lef] [file normalize $tech/cells.lef]]
foreach macro $::flow(macros) {
    lappend lefs [file normalize $tech/$macro.lef]
}
set merge_script [file join $::flow(run) final_gds.py]
set channel [open $merge_script w]
puts $channel {import sys
import klayout.db as db

def_file, gds_file, top, layer_map = sys.argv[1:5]
lefs = sys.argv[5].split(",")
layouts = sys.argv[6].split(",")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
layout = db.Layout()
layout.read(def_file, options)

placed = [layout.cell(index) for index in layout.cell(top).each_child_cell()]
missing = [cell.name for cell in placed if cell.is_empty()]
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)[:20]))
layout.write(gds_file)
print("flow: wrote %s, %d cells" % (gds_file, layout.cells()))}
close $channel
set gds [file join $::flow(run) final.gds]
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
if {[catch {exec $::env(PYTHON_EXE) $merge_script [file normalize [file join $::flow(run) final.def]] \
        [file normalize $gds] $top $layer_map [join $lefs ,] [join $cell_layouts ,] 2>@1} message]} {
    flow_fail "the GDS merge stopped: $message"
} else {
    puts $message
}

finish_stage final final
