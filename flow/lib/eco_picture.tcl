# Picture of the ECO's cells in the release's placement

foreach name {TECH_DIR DEF IMAGE} {
    if {![info exists ::env($name)]} {
        puts "picture: the variable $name is not set"
        exit 1
    }
}
set tech $::env(TECH_DIR)
read_lef $tech/tech.lef
read_lef $tech/cells.lef
foreach lef [glob $tech/RM_*.lef] {
    read_lef $lef
}
read_def $::env(DEF)

# Highlight every new cell, and frame the new count register
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set highlighted 0
set framed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_* $name] && ![string match u_regs.scan_bytes* $name] && ![string match u_regs.beat_bytes* $name]} {
        continue
    }
    gui::highlight_inst $name 0
    incr highlighted
    if {[string match u_regs.scan_bytes* $name]} {
        set box [$inst getBBox]
        lappend framed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $framed] == 0} {
    puts "picture: no new register in $::env(DEF)"
    exit 1
}
set margin [expr {200 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $framed {lindex $box 0}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $framed {lindex $box 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $framed {lindex $box 2}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $framed {lindex $box 3}]] + $margin) / double($dbu)}]
puts [format "picture: %d new cells highlighted, area %.0f %.0f %.0f %.0f um" $highlighted $x0 $y0 $x1 $y1]

# Show the cells alone, without wires and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.4 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
exit
