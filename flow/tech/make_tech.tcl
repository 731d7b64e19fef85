#!/usr/bin/env tclsh
# Technology set-up

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts stderr "usage: tclsh flow/tech/make_tech.tcl OUTDIR \[BLOCK_DIR\]"
    exit 2
}
lassign $argv out_dir block_dir

if {![info exists ::env(PDK_ROOT)]} {
    puts stderr "make_tech: PDK_ROOT is not set"
    exit 1
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2]
set cell_ref $kit/libs.ref/sg13g2_stdcell
set sram_ref $kit/libs.ref/sg13g2_sram
set kit_flow $kit/libs.tech/librelane

# Take the block's SRAMs from MACROS, which make sets
set srams {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
if {[info exists ::env(MACROS)] && [string trim $::env(MACROS)] ne ""} {
    set srams $::env(MACROS)
}

# The kit has no SRAM view at -40 C. Its fast SRAM views are at -55 C and are paired with the cells' -40 C view.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Check the kit files
set sources [dict create]
dict set sources tech.lef $cell_ref/lef/sg13g2_tech.lef
dict set sources cells.lef $cell_ref/lef/sg13g2_stdcell.lef
foreach {corner view} $cell_corners {
    dict set sources $corner.lib $cell_ref/lib/sg13g2_stdcell_$view.lib
}
foreach sram $srams {
    dict set sources $sram.lef $sram_ref/lef/$sram.lef
    foreach {corner view} $sram_corners {
        dict set sources ${sram}_$corner.lib $sram_ref/lib/${sram}_$view.lib
    }
}
set kit_config $kit_flow/config.tcl
set missing {}
foreach file [concat [dict values $sources] [list $kit_config]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    puts stderr "make_tech: missing from the PDK:"
    foreach file $missing {
        puts stderr "  $file"
    }
    exit 1
}
puts "make_tech: PDK $kit"

file mkdir $out_dir

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# Write the technology LEF without TopMetal2
# TopMetal2 belongs to the chip, so its layer, its cut layer and every via or via rule that uses them are left out.
# The router then has no way above TopMetal1, whatever the flow's layer settings.
set removed_layers {TopMetal2 TopVia2}
set kept {}
set dropped {}
set block ""
set block_lines {}
foreach line [split [read_text [dict get $sources tech.lef]] \n] {
    if {$block eq ""} {
        if {[regexp -nocase {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block $name
            set block_kind [string toupper $kind]
            set block_lines [list $line]
            continue
        }
        if {[regexp {^\s*PROPERTYDEFINITIONS\s*$} $line]} {
            set block PROPERTYDEFINITIONS
            set block_kind PROPERTYDEFINITIONS
            set block_lines [list $line]
            continue
        }
        if {[regexp {^\s*#} $line] && [regexp [join $removed_layers |] $line]} {
            continue
        }
        lappend kept $line
        continue
    }
    lappend block_lines $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block]\\s*$" $line]} {
        continue
    }
    set uses_removed 0
    if {$block_kind eq "LAYER" && $block in $removed_layers} {
        set uses_removed 1
    }
    if {$block_kind in {VIA VIARULE}} {
        foreach inner $block_lines {
            if {[regexp {^\s*LAYER\s+(\S+)} $inner -> layer] && $layer in $removed_layers} {
                set uses_removed 1
            }
        }
    }
    if {$uses_removed} {
        lappend dropped "[string tolower $block_kind] $block"
    } else {
        lappend kept {*}$block_lines
    }
    set block ""
}
if {$block ne ""} {
    puts stderr "make_tech: the technology LEF ends inside $block"
    exit 1
}
set tech_text [join $kept \n]
foreach layer $removed_layers {
    if {[regexp "\\m$layer\\M" $tech_text]} {
        puts stderr "make_tech: $layer is still named in the technology LEF"
        exit 1
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![regexp "LAYER $layer\\s" $tech_text]} {
        puts stderr "make_tech: the technology LEF lost $layer"
        exit 1
    }
}
set header "# Written by flow/tech/make_tech.tcl from the PDK's sg13g2_tech.lef, without [join $removed_layers { and }]"
write_text $out_dir/tech.lef "$header\n$tech_text"
puts "make_tech: wrote $out_dir/tech.lef, left out [join $dropped {, }]"

# Copy the cell and SRAM views unchanged
# The kit's Liberty already bars fill, decap, antenna, sighold and clock gate cells, and its slews and loads are kept.
dict for {name source} $sources {
    if {$name eq "tech.lef"} {
        continue
    }
    file copy -force $source $out_dir/$name
    file mtime $out_dir/$name [clock seconds]
    puts "make_tech: wrote $out_dir/$name from [file tail $source]"
}
foreach sram $srams {
    puts "make_tech: note that ${sram}_fast.lib is the kit's -55 C view, beside cells at -40 C"
}

# Read the kit's cell names
set cell_names {}
foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text [dict get $sources slow.lib]]] {
    lappend cell_names $name
}
if {[llength $cell_names] < 50} {
    puts stderr "make_tech: found only [llength $cell_names] cells in slow.lib"
    exit 1
}

# Write the don't-use list
# Each entry is a name or glob pattern with its reason. A pattern that matches no kit cell stops the script.
set dont_use {
    "sg13g2_dlygate4sd*"
    "Delay cells are for hold repair alone, where the flow frees them."

    "sg13g2_lgcp_1 sg13g2_slgcp_1"
    "Clock gates enter only where the RTL instantiates them or where synthesis gates registers, and the floorplan stage puts scan_en on every test enable."

    "sg13g2_sighold"
    "A bus keeper, for tri-state nets, which the block does not have."

    "sg13g2_antennanp"
    "Antenna diodes are placed by the antenna repair, never as logic."

    "sg13g2_fill_* sg13g2_decap_*"
    "Filler and decoupling cells hold no logic. The filler step places them."

    "sg13g2_sdfbbp_1"
    "The kit's release notes call this scan flip-flop obsolete and not recommended since revision 0.1.3."

    "sg13g2_dfrbp_2"
    "The kit's own synthesis and layout set-ups exclude it without a stated reason. sg13g2_dfrbpq_2 gives the same drive."
}
set lines [list "# Don't-use cells of the IHP SG13G2 standard cells" \
    "# Written by flow/tech/make_tech.tcl" ""]
set barred {}
foreach {patterns reason} $dont_use {
    lappend lines "# $reason"
    foreach pattern $patterns {
        set matched [lsort [lsearch -all -inline -glob $cell_names $pattern]]
        if {![llength $matched]} {
            puts stderr "make_tech: the don't-use pattern $pattern matches no cell"
            exit 1
        }
        lappend lines {*}$matched
        lappend barred {*}$matched
    }
    lappend lines ""
}
lappend lines \
    "# Not barred, on purpose:" \
    "# sg13g2_tiehi and sg13g2_tielo have no input, so they can only give constants, which synthesis needs them for." \
    "# Weak single-drive cells (sg13g2_nor4_1 is about 18 kohm at the slow corner) stay. The constraints' 1 ns slew" \
    "# limit keeps them on short nets, and repair sizes them up where slack or slew asks." \
    "# Latches and tri-state cells stay. Synthesis uses them only where the RTL asks, and sign-off reports both." \
    "# Scan flip-flops stay, so that repair can resize them after the scan swap."
write_text $out_dir/dont_use.txt [join $lines \n]\n
puts "make_tech: wrote $out_dir/dont_use.txt, [llength $barred] cells barred"

set hold_cells [lsort [lsearch -all -inline -glob $cell_names sg13g2_dlygate4sd*]]
write_text $out_dir/hold_cells.txt "# Delay cells freed for hold repair alone\n# Written by flow/tech/make_tech.tcl\n[join $hold_cells \n]\n"
puts "make_tech: wrote $out_dir/hold_cells.txt, [llength $hold_cells] cells"

# Read the kit's layer RC fit and the technology LEF's via resistances
set kit_text [read_text $kit_config]
set layer_r [dict create]
set layer_c [dict create]
foreach {-> layer kind value} [regexp -all -inline -line \
        {^\s*dict set ::env\(LAYERS_RC\) "\*" (Metal\d) (res|cap) ([0-9.eE+-]+)} $kit_text] {
    if {$kind eq "res"} {
        dict set layer_r $layer $value
    } else {
        dict set layer_c $layer $value
    }
}
set via_r [dict create]
set via_name ""
foreach line [split $tech_text \n] {
    if {[regexp {^\s*LAYER\s+(Via\d|TopVia1)\s*$} $line -> name]} {
        set via_name $name
    } elseif {$via_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        dict set via_r $via_name $ohms
        set via_name ""
    } elseif {[regexp {^\s*END\s} $line]} {
        set via_name ""
    }
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $signal_layers {
    if {![dict exists $layer_r $layer] || ![dict exists $layer_c $layer]} {
        puts stderr "make_tech: the PDK's LibreLane set-up has no RC fit for $layer"
        exit 1
    }
}
foreach via {Via1 Via2 Via3 Via4 TopVia1} {
    if {![dict exists $via_r $via]} {
        puts stderr "make_tech: the technology LEF gives no resistance for $via"
        exit 1
    }
}

# Replace the fit's placeholder for Metal1 capacitance
# The fit went negative on Metal1 and was pinned at 1e-10 pF/um. The technology LEF's area and edge capacitance
# of a minimum-width wire is used instead, which is larger and so never optimistic.
set first [string first "LAYER Metal1\n" $tech_text]
set metal1_text [string range $tech_text $first [string first "END Metal1" $tech_text $first]]
if {$first < 0
        || ![regexp -line {^\s*WIDTH\s+([0-9.]+)\s*;} $metal1_text -> width]
        || ![regexp -line {CPERSQDIST\s+([0-9.eE+-]+)} $metal1_text -> area_c]
        || ![regexp -line {EDGECAPACITANCE\s+([0-9.eE+-]+)} $metal1_text -> edge_c]} {
    puts stderr "make_tech: the technology LEF gives no capacitance for Metal1"
    exit 1
}
set metal1_lef_c [expr {$area_c * $width + 2 * $edge_c}]
if {[dict get $layer_c Metal1] < $metal1_lef_c} {
    dict set layer_c Metal1 $metal1_lef_c
}

# Pick each default file or the block's own in its place
# Names are kept relative to the repository, so that the files written do not depend on where it stands.
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc flow_default {name} {
    set file [file normalize [file join $::repository flow tech defaults $name]]
    if {$::block_dir ne "" && [file exists [file join $::block_dir $name]]} {
        set file [file normalize [file join $::block_dir $name]]
    }
    if {[string first $::repository/ $file] == 0} {
        set file [string range $file [string length $::repository/] end]
    }
    return $file
}
if {$block_dir ne "" && ![file isdirectory $block_dir]} {
    puts stderr "make_tech: no block folder $block_dir"
    exit 1
}

# Take the fit to extraction
# flow/tech/fit_rc.tcl writes it from a routed block. Its layer values replace the kit's, and its wire values
# for the placement estimate replace the means of the layers.
set fit_file [flow_default layer_rc_fit.tcl]
set fit_wires {}
set use_fit 0
if {[file exists [file join $repository $fit_file]]} {
    set fitted {}
    foreach line [split [read_text [file join $repository $fit_file]] \n] {
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
            if {$layer ni $signal_layers || ![string is double -strict $r] || ![string is double -strict $c] || $r <= 0 || $c <= 0} {
                puts stderr "make_tech: $fit_file gives an unusable value for $layer"
                exit 1
            }
            dict set layer_r $layer $r
            dict set layer_c $layer $c
            lappend fitted $layer
        } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s} $line]} {
            lappend fit_wires [string trim $line]
        } else {
            puts stderr "make_tech: $fit_file has a line that is not a layer or wire RC: [string trim $line]"
            exit 1
        }
    }
    if {[lsort $fitted] ne [lsort $signal_layers]} {
        puts stderr "make_tech: $fit_file must give every signal layer, it gives [join $fitted {, }]"
        exit 1
    }
    if {[llength $fit_wires] && [llength $fit_wires] != 2} {
        puts stderr "make_tech: $fit_file must give the signal and clock wires together"
        exit 1
    }
    set use_fit 1
    puts "make_tech: layer RC from $fit_file"
}

# Write the layer RC at the slow corner
# The fit is to the nominal extraction, while setup is timed on the slow view, which reads the capacitance 12% up
# (see the extraction in flow/lib/finish.tcl). The estimates take the same scaling, so that the slack before
# routing is compared with the routed slack on equal terms. Units are kohm and pF per um, and kohm per cut.
set capacitance_scale 1.12
if {$use_fit} {
    set lines [list "# Layer RC for estimation" \
        "# Written by flow/tech/make_tech.tcl from $fit_file, a fit to OpenRCX extraction" \
        "# by flow/tech/fit_rc.tcl, and the technology LEF's via resistances." ""]
} else {
    set lines [list "# Layer RC for estimation" \
        "# Written by flow/tech/make_tech.tcl from the PDK's LibreLane set-up (its RC fit from OpenROAD) and the" \
        "# technology LEF's via resistances. The fit to this block's OpenRCX extraction, by flow/tech/fit_rc.tcl," \
        "# replaces these values once a routed block exists." ""]
}
lappend lines "# Capacitance scaling of the slow corner, already applied below" \
    "set ::layer_rc_capacitance_scale $capacitance_scale" ""
lappend lines "# Metal layers"
foreach layer $signal_layers {
    lappend lines [format "set_layer_rc -layer %-7s -resistance %.5e -capacitance %.5e" \
        $layer [dict get $layer_r $layer] [expr {[dict get $layer_c $layer] * $capacitance_scale}]]
}
lappend lines "" "# Vias"
foreach via {Via1 Via2 Via3 Via4 TopVia1} {
    lappend lines [format "set_layer_rc -via %-7s -resistance %.5e" $via [expr {[dict get $via_r $via] / 1000.0}]]
}

# Write the wires before global routing
# Without a fit of their own, they take the mean of Metal3 and Metal5 across and of Metal2 and Metal4 upright.
if {[llength $fit_wires]} {
    lappend lines "" "# Wires before global routing, fitted as effective values that cover detours and via stacks"
    foreach line $fit_wires {
        set scaled {}
        foreach word $line {
            if {[string match *capacitance [lindex $scaled end]]} {
                set word [format %.5e [expr {$word * $capacitance_scale}]]
            }
            lappend scaled $word
        }
        lappend lines [join $scaled]
    }
} else {
    set h_r [expr {([dict get $layer_r Metal3] + [dict get $layer_r Metal5]) / 2}]
    set h_c [expr {$capacitance_scale * ([dict get $layer_c Metal3] + [dict get $layer_c Metal5]) / 2}]
    set v_r [expr {([dict get $layer_r Metal2] + [dict get $layer_r Metal4]) / 2}]
    set v_c [expr {$capacitance_scale * ([dict get $layer_c Metal2] + [dict get $layer_c Metal4]) / 2}]
    lappend lines "" "# Wires before global routing, the mean of Metal3 and Metal5 across and of Metal2 and Metal4 upright"
    foreach kind {signal clock} {
        lappend lines [format "set_wire_rc -%s -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" \
            $kind $h_r $h_c $v_r $v_c]
    }
}
write_text $out_dir/layer_rc.tcl [join $lines \n]\n
puts "make_tech: wrote $out_dir/layer_rc.tcl"

# Read the stage margins
# Each line sets one margin in ns, named flow_STAGE_margin. Any other line stops the script, and so does
# flow_routed_margin, which the flow holds at zero once the wires are extracted.
set margin_file [flow_default stage_margins.tcl]
if {![file readable [file join $repository $margin_file]]} {
    puts stderr "make_tech: cannot read the stage margins $margin_file"
    exit 1
}
set margins [dict create]
foreach line [split [read_text [file join $repository $margin_file]] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^\s*set\s+(flow_\w+_margin)\s+(\S+)\s*$} $line -> name value]
            || ![string is double -strict $value] || $value < 0 || $name eq "flow_routed_margin"} {
        puts stderr "make_tech: $margin_file has a line that is not a margin of 0 ns or more: [string trim $line]"
        exit 1
    }
    dict set margins $name $value
}
foreach name {flow_place_margin flow_cts_margin} {
    if {![dict exists $margins $name]} {
        puts stderr "make_tech: $margin_file does not set $name"
        exit 1
    }
}
puts "make_tech: stage margins from $margin_file"

# Write the stage margins
# The block-prefixed names stay beside the generic ones until flow/pje/setup.tcl takes the generic names.
set lines [list "# Stage margins" \
    "# Written by flow/tech/make_tech.tcl from $margin_file." \
    "# Extra setup uncertainty in ns, added to the specification's on every clock while the flow times a stage" \
    "# before routing. Sign-off never sets it." ""]
dict for {name value} $margins {
    lappend lines "set $name $value"
}
lappend lines "" "# Earlier names of the same margins"
dict for {name value} $margins {
    lappend lines "set [regsub {^flow_} $name pje_] $value"
}
write_text $out_dir/margins.tcl [join $lines \n]\n
puts "make_tech: wrote $out_dir/margins.tcl"

puts "make_tech: done, [llength [glob -directory $out_dir *]] files in $out_dir"
