# Picture of a metal-only change in the release's layout

foreach name {TECH_DIR DEF IMAGE NETS SETTINGS} {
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
source $::env(SETTINGS)

# Highlight the spares that the change takes and the nets that it routes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach name $::metal_eco(spares) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "picture: no cell $name in $::env(DEF)"
        exit 1
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel [open $::env(NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "picture: no net $name in $::env(DEF)"
        exit 1
    }
    gui::highlight_net [$net getName] 1
}
set margin [expr {60 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 400 * $dbu) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 150 * $dbu) / double($dbu)}]
puts [format "picture: %d spares and %d nets highlighted, area %.0f %.0f %.0f %.0f um" \
    [llength $::metal_eco(spares)] [llength $nets] $x0 $y0 $x1 $y1]

# Show the cells and the highlight alone, without the other wires and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.6 $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
exit
