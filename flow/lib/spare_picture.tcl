# Picture of the spare groups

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

# Highlight the spares, and the control registers that they serve in a second colour
set patterns {u_ahb_slave.* u_regs.* u_scan_seq.* u_packer.* u_classify.* u_eob_corr.*}
set spares 0
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_g\d+_} $name]} {
        gui::highlight_inst $name 0
        incr spares
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [string match u_eob_corr.g_word* $name]} continue
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            gui::highlight_inst $name 1
            incr registers
            break
        }
    }
}
if {$spares == 0} {
    puts "picture: no spare cell in $::env(DEF)"
    exit 1
}
puts "picture: $spares spare cells and $registers control registers highlighted"

# Show the cells alone, without wires and fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 2.0 \
    $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
exit
