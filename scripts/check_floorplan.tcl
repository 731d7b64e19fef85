# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {DESIGN TECH_DIR RUN_DIR} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: the variable $name is not set"
        exit 1
    }
}
set ::flow(design) $::env(DESIGN)
set ::flow(failures) {}
source $root/flow/lib/report.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/spare_rules.tcl
source $root/flow/$::flow(design)/setup.tcl

# Print a figure and record a miss
proc check {ok message} {
    if {$ok} {
        puts "check_floorplan: ok    $message"
    } else {
        puts "check_floorplan: MISS  $message"
        lappend ::flow(failures) $message
    }
}

# Read the placed design, or a DEF given instead
set tech $::env(TECH_DIR)
read_lef $tech/tech.lef
read_lef $tech/cells.lef
foreach macro $::flow(macros) {
    read_lef $tech/$macro.lef
}
if {[info exists ::env(CHECK_DEF)]} {
    set design $::env(CHECK_DEF)
    read_def $design
} else {
    set design [file join $::env(RUN_DIR) 4_detail_place.odb]
    read_db $design
}
puts "check_floorplan: checking $design"
set block [flow_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort instances into macros and cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Measure the starting utilization from the synthesized netlist, flops at their scan twins' size
set synthesized [file join $::env(RUN_DIR) 1_synth.v]
set file [open $synthesized]
set text [read $file]
close $file
set cell_area 0.0
set synthesized_cells 0
foreach {line master} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $text] {
    if {[dict exists $::flow(scan_map) $master]} {
        set master [dict get $::flow(scan_map) $master]
    }
    set lef [$db findMaster $master]
    if {$lef eq "NULL"} {
        check 0 "synthesized cell $master has no LEF view"
        continue
    }
    set cell_area [expr {$cell_area + [microns [$lef getWidth]] * [microns [$lef getHeight]]}]
    incr synthesized_cells
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# Take the core from a DEF as the bounds of rows and macros, since a DEF has no core of its own
if {[info exists ::env(CHECK_DEF)]} {
    set bounds {}
    foreach row [$block getRows] { lappend bounds [$row getBBox] }
    foreach inst $macros { lappend bounds [$inst getBBox] }
    set core [odb::Rect]
    $core init [tcl::mathfunc::min {*}[lmap box $bounds {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $bounds {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $bounds {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $bounds {$box yMax}]]
    puts "check_floorplan: core taken from rows and macros, [microns [$core dx]] x [microns [$core dy]] um"
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "check_floorplan: %d synthesized cells, %.0f um2 with scan flops, core %.0f um2, macros %.0f um2" \
    $synthesized_cells $cell_area $core_area $macro_area]
check [expr {$synthesized_cells > 0 && abs($utilization - $::flow(utilization)) <= 0.01}] \
    [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $::flow(utilization)}]]

# Check the outline's aspect ratio
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $::flow(aspect)) / $::flow(aspect) < 0.01}] \
    [format "outline %.2f x %.2f um, aspect %.3f against %.1f" [microns [$die dx]] [microns [$die dy]] $aspect $::flow(aspect)]

# Check macro rows and orientation: north row R0, south row MX, inner banks 0 to 3
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set north_banks {0 1 4 5}
set distances {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set north [expr {[$box yCenter] > $middle}]
    set orient [$inst getOrient]
    set want [expr {$north ? "R0" : "MX"}]
    check [expr {$orient eq $want}] "$name [expr {$north ? "north" : "south"}] row, orientation $orient"
    if {[regexp {u_bank(\d+)[./]} $name -> index]} {
        check [expr {$north == ($index in $north_banks)}] "bank $index in the [expr {$north ? "north" : "south"}] row"
        dict set distances $index [expr {abs([$box xCenter] - $centre)}]
    }
}
foreach {inner outer} {0 4 1 5 2 6 3 7} {
    if {[dict exists $distances $inner] && [dict exists $distances $outer]} {
        check [expr {[dict get $distances $inner] < [dict get $distances $outer]}] \
            "bank $inner lies nearer the centre than bank $outer"
    }
}

# Check keep-outs: no cell within the halo of a macro, in a gap between banks or in a pin channel
set halo [ord::microns_to_dbu $::flow(macro_halo)]
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set bank_master [lindex $::flow(macros) 0]
foreach side {north south} {
    set row {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {([$box yCenter] > $middle) == ($side eq "north")} {
            lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$inst getMaster] getName]]
        }
    }
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] x1 x2 y1 y2 master1
        lassign [lindex $row $i] u1 u2 v1 v2 master2
        if {$u1 <= $x2 || $master1 ne $bank_master || $master2 ne $bank_master} continue
        if {$side eq "north"} {
            lappend zones [list "$side bank gap at [microns $x2] um" $x2 [expr {max($y1, $v1) - $halo}] $u1 [$core yMax]]
        } else {
            lappend zones [list "$side bank gap at [microns $x2] um" $x2 [$core yMin] $u1 [expr {min($y2, $v2) + $halo}]]
        }
    }
}

# Take each pin channel from its pins' span, between the core edge and the middle macro's inner edge
set channels {
    north {s_axis_* clk rst_n}
    south-west {m_axis_* scan_*}
    south-east {ahb_* hclk hresetn}
}
dict for {channel patterns} $channels {
    set xs {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] { lappend xs [$box xMin] [$box xMax] }
                }
            }
        }
    }
    if {![llength $xs]} {
        check 0 "$channel channel has no pins"
        continue
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set reach {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMax] <= $x1 - $halo || [$box xMin] >= $x2 + $halo} continue
        if {[string match north* $channel] && [$box yCenter] > $middle} {
            lappend reach [expr {[$box yMin] - $halo}]
        } elseif {[string match south* $channel] && [$box yCenter] < $middle} {
            lappend reach [expr {[$box yMax] + $halo}]
        }
    }
    if {[string match north* $channel]} {
        set y1 [expr {[llength $reach] ? [tcl::mathfunc::max {*}$reach] : [$core yMax]}]
        lappend zones [list "$channel channel" $x1 $y1 $x2 [$core yMax]]
    } else {
        set y2 [expr {[llength $reach] ? [tcl::mathfunc::min {*}$reach] : [$core yMin]}]
        lappend zones [list "$channel channel" $x1 [$core yMin] $x2 $y2]
    }
    puts [format "check_floorplan: %s channel from %.2f to %.2f um" $channel [microns $x1] [microns $x2]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 10} {
                puts "check_floorplan: [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
check [expr {$intruders == 0}] "[llength $zones] keep-outs, $intruders cells inside them"

# Check pin sides and layers
set sides {
    north {s_axis_* clk rst_n}
    south {m_axis_* ahb_* hclk hresetn scan_*}
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr pins
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } else {
                set side inside
            }
            if {$side ne $want || $layer ni {Metal2 Metal4}} {
                incr misplaced
                puts "check_floorplan: pin $name on the $side edge on $layer, wanted $want on Metal2 or Metal4"
            }
        }
    }
}
check [expr {$misplaced == 0}] "$pins signal pins on their sides and layers, $misplaced misplaced"

# Check the pins against the pin file, where the settings give one
if {$::flow(pin_file) ne ""} {
    set channel [open [file join $root $::flow(pin_file)]]
    set planned {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $line \
                -> name layer x y width height]} {
            dict set planned $name [list $layer $x $y $width $height]
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            check 0 "pin file line not understood: $line"
        }
    }
    close $channel
    set moved 0
    set found 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $planned $name]} {
            incr moved
            puts "check_floorplan: pin $name is not in the pin file"
            continue
        }
        incr found
        lassign [dict get $planned $name] layer x y width height
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend boxes $box }
        }
        set box [lindex $boxes 0]
        set same [expr {[llength $boxes] == 1 && [[$box getTechLayer] getName] eq $layer \
            && abs(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] - $x) < 0.001 \
            && abs(([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] - $y) < 0.001 \
            && abs([$box dx] / double([$block getDbUnitsPerMicron]) - $width) < 0.001 \
            && abs([$box dy] / double([$block getDbUnitsPerMicron]) - $height) < 0.001}]
        if {!$same} {
            incr moved
            if {$moved <= 10} { puts "check_floorplan: pin $name differs from the pin file" }
        }
    }
    check [expr {$moved == 0 && $found == [dict size $planned]}] \
        "[dict size $planned] pins in $::flow(pin_file), $found found, $moved differ or are missing"
}

# Trace each chain from its scan input through scan flops, buffers and inverters to its scan output
set twins [dict values $::flow(scan_map)]
proc driven_pins {net} {
    set found {}
    set seen {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net parity]
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet] $parity
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$parity}]
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst $parity]
            }
        }
    }
    return $found
}
set on_chain {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp "^$::flow(scan_in)\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set domains {}
    set end ""
    while {1} {
        set loads [driven_pins $net]
        set flops [lsearch -all -inline -index 0 $loads SCD]
        set outputs [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $loads port] "$::flow(scan_out)\\\[*"]
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] pin inst parity
            if {[dict exists $on_chain $inst]} {
                check 0 "chain $index meets [$inst getName] a second time"
                break
            }
            dict set on_chain $inst $index
            incr length
            incr inverted $parity
            set domain [clock_source [$inst findITerm CLK]]
            if {$domain ni $domains} { lappend domains $domain }
            set last $inst
            set net [[$inst findITerm Q] getNet]
        } elseif {[llength $flops] == 0 && [llength $outputs] == 1} {
            set end [lindex $outputs 0 1]
            incr inverted [lindex $outputs 0 2]
            break
        } else {
            if {$length > 0} {
                check 0 "chain $index forks or ends at [llength $flops] scan inputs and [llength $outputs] scan outputs"
            }
            break
        }
    }
    if {$length == 0} {
        puts "check_floorplan: chain $index is not used"
        continue
    }
    incr chains
    puts "check_floorplan: chain $index has $inverted inverted links"
    check [expr {$end eq "$::flow(scan_out)\[$index\]"}] "chain $index ends at '$end'"
    check [expr {$length <= $::flow(chain_limit)}] "chain $index holds $length flops, limit $::flow(chain_limit)"
    check [expr {[llength $domains] == 1}] "chain $index is clocked by [join $domains { and }]"
    check [expr {![chain_end_barred $last [lindex $domains 0]]}] \
        "chain $index ends on [$last getName], no synchronizer's first stage"
}
set flops 0
set missing 0
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master ni $twins && ![string match $::flow(flop_pattern) $master]} continue
    if {[spare_group $inst] ne "" && ![dict exists $on_chain $inst]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![dict exists $on_chain $inst]} {
        incr missing
        if {$missing <= 10} {
            puts "check_floorplan: [$inst getName] ($master) is on no chain"
        }
    }
}
check [expr {$chains > 0 && $missing == 0}] "$chains chains hold [dict size $on_chain] of $flops flops, $missing left out"
puts "check_floorplan: $spare_flops spare flops are off the chains, as unused spares; a change that uses one links it into the nearest chain of its clock"

# Check that scan enable reaches every test-enable pin, true, through buffers and inverters alone
set reached {}
foreach load [driven_pins [[$block findBTerm $::flow(scan_enable)] getNet]] {
    lassign $load pin inst parity
    if {$pin eq "SCE" && !$parity} {
        dict set reached $inst 1
    }
}
set unreached 0
foreach inst $cells {
    if {[$inst findITerm SCE] ne "NULL" && ![dict exists $reached $inst]} {
        incr unreached
        if {$unreached <= 10} {
            puts "check_floorplan: [$inst getName] takes no scan enable"
        }
    }
}
check [expr {$unreached == 0}] "scan enable reaches [dict size $reached] test-enable pins, $unreached missed"

# Hold the spares to the plan
foreach result [spare_results] {
    lassign $result ok message
    check $ok $message
}

# Check routing layers: signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, nothing on TopMetal2
set tech [$db getTech]
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
check [expr {$low >= 1 && $high >= $low && $high <= $top_signal}] \
    "signal routing on levels $low to $high, Metal1 to Metal5 allowed (a DEF records none)"
set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $grid_layers} { lappend grid_layers $layer }
        }
    }
}
check [expr {"Metal5" in $grid_layers && "TopMetal1" in $grid_layers && "TopMetal2" ni $grid_layers}] \
    "grid on [join [lsort $grid_layers] {, }]"
set pin_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
            } elseif {$layer ni $pin_layers} {
                lappend pin_layers $layer
            }
        }
    }
}
check [expr {$supply_layers eq "TopMetal1"}] "supply pins on [join [lsort $supply_layers] {, }]"
check [expr {"TopMetal2" ni $pin_layers}] "signal pins on [join [lsort $pin_layers] {, }]"

if {[llength $::flow(failures)]} {
    puts "check_floorplan: FAIL, [llength $::flow(failures)] misses"
    exit 1
}
puts "check_floorplan: PASS"
