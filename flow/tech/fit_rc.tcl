#!/usr/bin/env tclsh
# Layer RC fit to extraction
#
# usage: tclsh flow/tech/fit_rc.tcl ROUTED.def EXTRACTED.spef TECH.lef LAYER_RC.tcl
#            [MIN_LENGTH_UM [OUTPUT.tcl [PLACEMENT.spef]]]
# The DEF gives each net's wire length per layer and its vias, the SPEF its extracted R and C. Per-layer
# values are fitted by least squares on the relative error of every net at least MIN_LENGTH_UM long. The fit
# is printed, and written to OUTPUT.tcl when that is given.
# PLACEMENT.spef is the placement estimate of the same block made with the wire RC of LAYER_RC.tcl. Given it,
# the wire RC is scaled so that the estimate's median total R and C per net meet the extraction's.
# FIT_RUN, when set, names the run and its commit in the written file.

if {[llength $argv] < 4 || [llength $argv] > 7} {
    puts stderr "usage: tclsh flow/tech/fit_rc.tcl ROUTED.def EXTRACTED.spef TECH.lef LAYER_RC.tcl\
        \[MIN_LENGTH_UM \[OUTPUT.tcl \[PLACEMENT.spef\]\]\]"
    exit 2
}
lassign $argv def_file spef_file lef_file rc_file min_length output_file placement_file
if {$min_length eq ""} {
    set min_length 20.0
}
foreach file [concat [list $def_file $spef_file $lef_file $rc_file] $placement_file] {
    if {![file readable $file]} {
        puts stderr "fit_rc: cannot read $file"
        exit 1
    }
}

proc read_text {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "fit_rc: $message"
    exit 1
}

# Read the routing layers and the vias of the technology LEF
set routing_layers {}
set cut_layers {}
set vias [dict create]
set block ""
foreach line [split [read_text $lef_file] \n] {
    if {$block eq ""} {
        if {[regexp -nocase {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set block $name
            set block_kind layer
        } elseif {[regexp -nocase {^\s*VIA\s+(\S+)} $line -> name]} {
            set block $name
            set block_kind via
            set via_layers {}
            set cuts 0
            set last_layer ""
        }
        continue
    }
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block]\\s*$" $line]} {
        if {$block_kind eq "via" && [llength $via_layers] == 3} {
            dict set vias $block [list {*}$via_layers [expr {max($cuts, 1)}]]
        }
        set block ""
        continue
    }
    if {$block_kind eq "layer" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line -> type]} {
        if {$type eq "ROUTING"} {
            lappend routing_layers $block
        } else {
            lappend cut_layers $block
        }
    }
    if {$block_kind eq "via"} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set last_layer $layer
            if {$layer ni $via_layers} {
                lappend via_layers $layer
            }
        } elseif {[regexp {^\s*RECT\s} $line] && $last_layer in $cut_layers} {
            incr cuts
        }
    }
}
if {![llength $routing_layers] || ![dict size $vias]} {
    fail "found no routing layers or vias in $lef_file"
}

# Read the current layer RC
# Its capacitance may carry the slow corner's scaling, which is taken off, since the fit is to the nominal extraction.
set layer_r [dict create]
set layer_c [dict create]
set via_r [dict create]
set wire_rc [dict create]
set rc_text [read_text $rc_file]
set capacitance_scale 1.0
regexp -line {^\s*set\s+::layer_rc_capacitance_scale\s+([0-9.eE+-]+)} $rc_text -> capacitance_scale
foreach line [split $rc_text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
        dict set layer_r $layer $r
        dict set layer_c $layer [expr {$c / $capacitance_scale}]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
        dict set via_r $via $r
    } elseif {[regexp {^\s*set_wire_rc\s+-(signal|clock)\s+(.*)$} $line -> kind values]} {
        set nominal {}
        foreach {option value} $values {
            if {[string match *_capacitance $option]} {
                set value [expr {$value / $capacitance_scale}]
            }
            lappend nominal $option $value
        }
        dict set wire_rc $kind $nominal
    }
}
set layers [lsearch -all -inline -not -exact [dict keys $layer_r] ""]
if {![llength $layers]} {
    fail "found no set_layer_rc -layer lines in $rc_file"
}

# Read the DEF's units, generated vias and routed nets
set def_text [read_text $def_file]
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $def_text -> dbu]} {
    fail "no UNITS DISTANCE MICRONS in $def_file"
}
set start [string first "\nVIAS " $def_text]
if {$start >= 0} {
    set section [string range $def_text $start [string first "\nEND VIAS" $def_text $start]]
    foreach statement [split $section ";"] {
        if {[regexp -- {-\s+(\S+).*\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)} $statement -> name bottom cut top]} {
            set cuts 1
            if {[regexp {\+\s*ROWCOL\s+(\d+)\s+(\d+)} $statement -> rows columns]} {
                set cuts [expr {$rows * $columns}]
            }
            dict set vias $name [list $bottom $cut $top $cuts]
        } elseif {[regexp -- {-\s+(\S+)} $statement -> name]} {
            set found {}
            foreach {-> layer} [regexp -all -inline {\+\s*RECT\s+(\S+)} $statement] {
                if {$layer ni $found} {
                    lappend found $layer
                }
            }
            if {[llength $found] == 3} {
                dict set vias $name [list {*}$found 1]
            }
        }
    }
}

set start [string first "\nNETS " $def_text]
if {$start < 0} {
    fail "no NETS section in $def_file"
}
set section [string range $def_text $start [string first "\nEND NETS" $def_text $start]]
set nets [dict create]
set unknown_vias [dict create]
foreach statement [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
        continue
    }
    if {[regexp {\+\s*USE\s+(POWER|GROUND)} $statement]} {
        continue
    }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
    set length [dict create]
    set via_ohms 0.0
    set layer ""
    set x ""
    set y ""
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
            set layer [lindex $tokens [incr i]]
            set x ""
            set y ""
        } elseif {$token eq "RECT"} {
            incr i 6
        } elseif {$token eq "VIRTUAL"} {
            set x [lindex $tokens [expr {$i + 2}]]
            set y [lindex $tokens [expr {$i + 3}]]
            incr i 4
        } elseif {$token eq "(" && $layer ne ""} {
            set next_x [lindex $tokens [expr {$i + 1}]]
            set next_y [lindex $tokens [expr {$i + 2}]]
            set close [lsearch -start $i -exact $tokens ")"]
            if {$close < 0} {
                break
            }
            set i $close
            if {$next_x eq "*"} {
                set next_x $x
            }
            if {$next_y eq "*"} {
                set next_y $y
            }
            if {![string is double -strict $next_x] || ![string is double -strict $next_y]} {
                continue
            }
            if {$x ne ""} {
                dict incr length $layer [expr {abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        } elseif {$layer ne "" && [dict exists $vias $token]} {
            lassign [dict get $vias $token] bottom cut top cuts
            if {[dict exists $via_r $cut]} {
                set via_ohms [expr {$via_ohms + [dict get $via_r $cut] / $cuts}]
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } elseif {$layer ne "" && [regexp {^[A-Za-z]\w*$} $token] && $token ni {SHAPE MASK STRIPE USE SIGNAL CLOCK
                TAPER TAPERRULE STYLE SOURCE WEIGHT PROPERTY ORIGINAL PATTERN NONDEFAULTRULE}
                && ![dict exists $length $token] && $token ni $routing_layers} {
            dict incr unknown_vias $token
        }
    }
    if {[dict size $length]} {
        set microns [dict create]
        dict for {name_layer value} $length {
            dict set microns $name_layer [expr {double($value) / $dbu}]
        }
        dict set nets [string map {\\ ""} $name] [list $microns $via_ohms]
    }
}
if {![dict size $nets]} {
    fail "no routed nets in $def_file"
}
if {[dict size $unknown_vias]} {
    puts "fit_rc: note that these DEF words were taken for vias of unknown layers and skipped: [dict keys $unknown_vias]"
}
puts "fit_rc: [dict size $nets] routed nets in $def_file"

# Read the SPEF's units, names, total capacitance and resistance of each net
proc spef_totals {file} {
    set spef [open $file r]
    set c_scale 1.0
    set r_scale 0.001
    set names [dict create]
    set totals [dict create]
    set net ""
    set section ""
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set c_scale [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
        } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set r_scale [expr {$value * [dict get {OHM 1e-3 KOHM 1.0} [string toupper $unit]]}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)\s*$} $line -> index name] && $net eq ""} {
            dict set names *$index [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set net [string map {\\ ""} $name]
            dict set totals $net [list [expr {$total * $c_scale}] 0.0]
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
            if {$section eq "END"} {
                set net ""
            }
        } elseif {$net ne "" && $section eq "RES" && [regexp {^\s*\d+\s+\S+\s+\S+\s+(\S+)} $line -> ohms]} {
            lassign [dict get $totals $net] cap res
            dict set totals $net [list $cap [expr {$res + $ohms * $r_scale}]]
        }
    }
    close $spef
    if {![dict size $totals]} {
        fail "no nets in $file"
    }
    return $totals
}
set extracted [spef_totals $spef_file]

# Pair routed and extracted nets
set samples {}
set unmatched 0
dict for {name routed} $nets {
    lassign $routed microns via_kohm
    if {![dict exists $extracted $name]} {
        incr unmatched
        continue
    }
    set total [tcl::mathop::+ {*}[dict values $microns]]
    lassign [dict get $extracted $name] cap res
    if {$total < $min_length || $cap <= 0 || $res <= 0} {
        continue
    }
    lappend samples [list $name $microns $via_kohm $cap $res]
}
puts "fit_rc: [llength $samples] nets of at least $min_length um paired with $spef_file, $unmatched routed nets not in it"
if {[llength $samples] < 10} {
    fail "too few nets to fit"
}
if {$unmatched > 0.05 * [dict size $nets]} {
    fail "over 5% of the routed nets are missing from the SPEF"
}

# Sum the wire length of each layer
set layer_length [dict create]
foreach sample $samples {
    dict for {layer microns} [lindex $sample 1] {
        set before [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0.0}]
        dict set layer_length $layer [expr {$before + $microns}]
    }
}
set all_length [tcl::mathop::+ {*}[dict values $layer_length]]

# Solve the normal equations by Gaussian elimination
proc solve {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-30} {
            return {}
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set swap [lindex $vector $column]
        lset vector $column [lindex $vector $pivot]
        lset vector $pivot $swap
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set k $column} {$k < $size} {incr k} {
                lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
            set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

# Fit one quantity per layer on the relative error of each net
# Layers with under 2% of the wire keep their current value, and so does a layer whose fit is not positive.
proc fit {samples layers current field offset_field} {
    upvar layer_length layer_length all_length all_length
    set free {}
    foreach layer $layers {
        if {[dict exists $layer_length $layer] && [dict get $layer_length $layer] >= 0.02 * $all_length} {
            lappend free $layer
        }
    }
    while {[llength $free]} {
        set size [llength $free]
        set matrix [lrepeat $size [lrepeat $size 0.0]]
        set vector [lrepeat $size 0.0]
        foreach sample $samples {
            set microns [lindex $sample 1]
            set target [lindex $sample $field]
            if {$offset_field ne ""} {
                set target [expr {$target - [lindex $sample $offset_field]}]
            }
            foreach {layer per_um} $current {
                if {$layer ni $free && [dict exists $microns $layer]} {
                    set target [expr {$target - $per_um * [dict get $microns $layer]}]
                }
            }
            set weight [expr {1.0 / pow([lindex $sample $field], 2)}]
            set row {}
            foreach layer $free {
                lappend row [expr {[dict exists $microns $layer] ? [dict get $microns $layer] : 0.0}]
            }
            for {set i 0} {$i < $size} {incr i} {
                lset vector $i [expr {[lindex $vector $i] + $weight * [lindex $row $i] * $target}]
                for {set k 0} {$k < $size} {incr k} {
                    lset matrix $i $k [expr {[lindex $matrix $i $k] + $weight * [lindex $row $i] * [lindex $row $k]}]
                }
            }
        }
        set result [solve $matrix $vector]
        if {![llength $result]} {
            return $current
        }
        set negative [lsearch -all -inline -not [lmap value $result {expr {$value > 0}}] 1]
        if {![llength $negative]} {
            set fitted $current
            foreach layer $free value $result {
                dict set fitted $layer $value
            }
            return $fitted
        }
        set worst [lindex [lsort -real -index 1 [lmap layer $free value $result {list $layer $value}]] 0 0]
        set free [lsearch -all -inline -not -exact $free $worst]
    }
    return $current
}

set fitted_c [fit $samples $layers $layer_c 3 ""]
set fitted_r [fit $samples $layers $layer_r 4 2]

# Compare estimate and extraction per layer
# A net counts for a layer when at least 80% of its wire lies on it.
proc estimate {sample per_layer with_vias} {
    set sum [expr {$with_vias ? [lindex $sample 2] : 0.0}]
    dict for {layer microns} [lindex $sample 1] {
        if {[dict exists $per_layer $layer]} {
            set sum [expr {$sum + [dict get $per_layer $layer] * $microns}]
        }
    }
    return $sum
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

puts ""
puts [format "%-8s %9s %5s  %-22s %-22s %-22s %-22s" layer length_um nets \
    "C now: ratio, in 10%" "C fit: ratio, in 10%" "R now: ratio, in 10%" "R fit: ratio, in 10%"]
set quality {}
foreach layer $layers {
    set group {}
    foreach sample $samples {
        set microns [lindex $sample 1]
        set total [tcl::mathop::+ {*}[dict values $microns]]
        if {[dict exists $microns $layer] && [dict get $microns $layer] >= 0.8 * $total} {
            lappend group $sample
        }
    }
    set length [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0.0}]
    set cells {}
    foreach {per_layer field with_vias} [list $layer_c 3 0 $fitted_c 3 0 $layer_r 4 1 $fitted_r 4 1] {
        if {![llength $group]} {
            lappend cells "-"
            continue
        }
        set ratios [lmap sample $group {expr {[lindex $sample $field] / max(1e-30, [estimate $sample $per_layer $with_vias])}}]
        set close [llength [lsearch -all -inline -not [lmap ratio $ratios {expr {abs($ratio - 1.0) <= 0.1}}] 0]]
        lappend cells [format "%.3f, %3.0f%%" [median $ratios] [expr {100.0 * $close / [llength $group]}]]
    }
    puts [format "%-8s %9.0f %5d  %-22s %-22s %-22s %-22s" $layer $length [llength $group] {*}$cells]
    if {[llength $group]} {
        lassign $cells -> c_fit -> r_fit
        lappend quality [format "# %s: %d nets, C %s, R %s" $layer [llength $group] \
            [regsub {, *(\d+%)} $c_fit { (\1)}] [regsub {, *(\d+%)} $r_fit { (\1)}]]
    } else {
        lappend quality "# $layer: 0 nets"
    }
}

# Scale the wire RC of the placement estimate
# The estimate's Steiner trees are shorter than the routes and carry no via stacks, so its wire RC is an
# effective value per um and is fitted apart from the layers.
proc median_ratio {samples estimated field} {
    set ratios {}
    foreach sample $samples {
        set name [lindex $sample 0]
        if {![dict exists $estimated $name]} continue
        set value [lindex [dict get $estimated $name] [expr {$field - 3}]]
        if {$value > 0} {
            lappend ratios [expr {[lindex $sample $field] / $value}]
        }
    }
    if {[llength $ratios] < 0.8 * [llength $samples]} {
        fail "the placement estimate covers only [llength $ratios] of the [llength $samples] nets"
    }
    return [median $ratios]
}
set wire_lines {}
if {$placement_file ne ""} {
    if {![dict exists $wire_rc signal]} {
        fail "no set_wire_rc -signal line in $rc_file"
    }
    set estimated [dict map {name totals} [spef_totals $placement_file] {
        lreplace $totals 0 0 [expr {[lindex $totals 0] / $capacitance_scale}]
    }]
    set c_ratio [median_ratio $samples $estimated 3]
    set r_ratio [median_ratio $samples $estimated 4]
    puts ""
    puts [format "fit_rc: the placement estimate's median extracted over estimated C is %.3f, R %.3f" $c_ratio $r_ratio]
    dict for {kind values} $wire_rc {
        set scaled {}
        foreach {option value} $values {
            set factor [expr {[string match *_resistance $option] ? $r_ratio : $c_ratio}]
            lappend scaled $option [format %.5e [expr {$value * $factor}]]
        }
        lappend wire_lines "set_wire_rc -$kind [join $scaled]"
    }
}

# Print the fitted values
# A layer that was not fitted keeps its value from LAYER_RC.tcl and says so.
set commit unknown
catch {set commit [exec git -C [file dirname [info script]] rev-parse --short HEAD]}
set run [expr {[info exists ::env(FIT_RUN)] && $::env(FIT_RUN) ne "" ? $::env(FIT_RUN) : [file dirname $def_file]}]
set lines [list "# Layer RC fitted to extraction" \
    "# Written by flow/tech/fit_rc.tcl from [file tail $def_file] and [file tail $spef_file]," \
    "# [llength $samples] nets of $min_length um or more, with the repository at $commit." \
    "# Run: $run. Command:" \
    "#   tclsh flow/tech/fit_rc.tcl [join $argv]" \
    "# Units are kohm and pF per um." \
    "# Fit quality per layer, on the nets with at least 80% of their wire on it: the median of extracted over" \
    "# estimated total C and R, and the share within 10%." {*}$quality ""]
foreach layer $layers {
    set kept {}
    foreach {name fitted current} [list R $fitted_r $layer_r C $fitted_c $layer_c] {
        if {[dict get $fitted $layer] == [dict get $current $layer]} {
            lappend kept $name
        }
    }
    if {[llength $kept]} {
        lappend lines "# $layer keeps its starting [join $kept { and }], with too little wire to fit"
    }
    lappend lines [format "set_layer_rc -layer %-7s -resistance %.5e -capacitance %.5e" \
        $layer [dict get $fitted_r $layer] [dict get $fitted_c $layer]]
}
if {[llength $wire_lines]} {
    lappend lines "" "# Wires of the placement estimate, scaled by [format %.3f $r_ratio] in R and [format %.3f $c_ratio] in C\
        from [file tail $rc_file] by [file tail $placement_file]" {*}$wire_lines
}
puts ""
puts [join $lines \n]
if {$output_file ne ""} {
    set channel [open $output_file w]
    puts $channel [join $lines \n]
    close $channel
    puts "fit_rc: wrote $output_file"
}
