# IGNIMBRITE-PJE floorplan

set block [flow_block]
set db [ord::get_db]
foreach library [$db getLibs] {
    set site [$library findSite $::flow(site)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Find the macros by master and name
set banks {}
set code_ram ""
set hist_ram ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {u_bank(\d+)[./]} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match *u_huff_lookup* $name]} {
        set code_ram $inst
    } elseif {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && [string match *u_hist* $name]} {
        set hist_ram $inst
    }
}
if {[dict size $banks] != 8 || $code_ram eq "" || $hist_ram eq ""} {
    error "floorplan: expected banks 0 to 7, the code table and the histogram, found banks [lsort [dict keys $banks]],\
        code table '$code_ram', histogram '$hist_ram'"
}
foreach index [lsort -integer [dict keys $banks]] {
    puts "floorplan: bank $index is [[dict get $banks $index] getName]"
}
puts "floorplan: code table is [$code_ram getName], histogram is [$hist_ram getName]"

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }
set bank_width [width_of [dict get $banks 0]]
set bank_height [height_of [dict get $banks 0]]

# Measure cell area with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::flow(scan_map) [$master getName]]} {
        set master [$db findMaster [dict get $::flow(scan_map) [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area with scan flops %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# Size channels and gaps from the signals that cross them
# A channel or gap carries its signals vertically on Metal2 and Metal4 at half of each layer's tracks,
# which leaves the other half for the read-bus bits that come down from Metal5 and for the grid.
set vertical_pitch [microns [[[$db getTech] findLayer Metal2] getPitch]]
set track_share 0.5
proc port_bits {patterns} {
    set bits 0
    foreach pattern $patterns {
        incr bits [llength [get_ports $pattern]]
    }
    return $bits
}
proc crossing_width {bits} {
    snap_up [expr {$bits * $::vertical_pitch / (2 * $::track_share)}] $::site_width
}
set north_bits [port_bits {s_axis_* clk rst_n}]
set west_bits [port_bits {m_axis_* scan_*}]
set east_bits [port_bits {ahb_* hclk hresetn}]
set read_bits [llength [lsearch -all [lmap term [[[dict get $banks 0] getMaster] getMTerms] {$term getName}] A_DOUT*]]
set north_channel [crossing_width $north_bits]
set west_channel [crossing_width $west_bits]
set east_channel [crossing_width $east_bits]
set bank_gap [crossing_width $read_bits]
puts [format "floorplan: north channel %d signals, %.2f um" $north_bits $north_channel]
puts [format "floorplan: south-west channel %d signals, %.2f um" $west_bits $west_channel]
puts [format "floorplan: south-east channel %d signals, %.2f um" $east_bits $east_channel]
puts [format "floorplan: bank gap %d read bits, %.2f um" $read_bits $bank_gap]

# Find the width that the two rows need
set north_row [expr {4 * $bank_width + [width_of $hist_ram] + $north_channel + 2 * $bank_gap}]
set south_row [expr {4 * $bank_width + [width_of $code_ram] + $west_channel + $east_channel + 2 * $bank_gap}]
# Allow a site for each of the four places that snap to the site grid and for the placer's pin shift
set row_width [expr {max($north_row, $south_row) + 5 * $site_width}]
puts [format "floorplan: rows need %.2f um (north %.2f, south %.2f)" $row_width $north_row $south_row]

# Take the outline fixed at RTL freeze
# The die keeps this outline whatever the cell area does, so a change of cell area shows as a change of
# utilization, reported against the target below, and never grows the die.
set margin $::flow(core_margin)
lassign $::flow(core_size) core_width core_height
if {$core_width < $row_width} {
    error [format "floorplan: the macro rows need %.2f um and the fixed core is %.2f um wide" $row_width $core_width]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, band %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
    [expr {$core_height - 2 * $bank_height}]]
puts [format "floorplan: starting utilization %.1f%% on the fixed outline, target %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $::flow(utilization)}]]
if {abs($utilization - $::flow(utilization)) > 0.005} {
    puts [format "floorplan: the cell area of %.0f um2 moves utilization %+.1f points from the target; the outline stays" \
        $cell_area [expr {100 * ($utilization - $::flow(utilization))}]]
}

initialize_floorplan -site $::flow(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Make routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Place the macro rows, pins toward the band
# The north row stands R0 and the south row MX, since every macro has its pins on its lower edge. The placer
# shifts each macro by up to one site to bring its pins onto the Metal2 tracks, so the east ends keep a site spare.
set core [$block getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set top [microns [$core yMax]]
proc put_macro {inst x y orient} {
    set x [snap_x $x]
    set y [expr {$::bottom + [snap_down [expr {$y - $::bottom}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-5s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
proc north_y {inst} { expr {$::top - [height_of $inst]} }

proc left_of {inst} { microns [[$inst getBBox] xMin] }
proc right_of {inst} { microns [[$inst getBBox] xMax] }
proc snap_x {x} { expr {$::left + [snap_down [expr {$x - $::left}] $::site_width]} }

# Place the banks of both rows, outer banks flush with the short edges
set outer_east [snap_x [expr {$right - $bank_width - $site_width}]]
set inner_east [snap_x [expr {$outer_east - $bank_gap - $bank_width}]]
foreach {outer inner y orient} [list 4 0 [north_y [dict get $banks 0]] R0 6 2 $bottom MX] {
    put_macro [dict get $banks $outer] $left $y $orient
    put_macro [dict get $banks $inner] [expr {$left + $bank_width + $bank_gap}] $y $orient
}
foreach {outer inner y orient} [list 5 1 [north_y [dict get $banks 1]] R0 7 3 $bottom MX] {
    put_macro [dict get $banks $outer] $outer_east $y $orient
    put_macro [dict get $banks $inner] $inner_east $y $orient
}

# Centre the histogram with the input channel on its west side between banks 0 and 1
# Space beyond the channel keeps its rows and serves the logic.
set space_left [right_of [dict get $banks 0]]
set space_right [left_of [dict get $banks 1]]
set needed [expr {$north_channel + [width_of $hist_ram]}]
if {$space_right - $space_left < $needed} {
    error "floorplan: the north row leaves [expr {$space_right - $space_left}] um for the histogram and its channel"
}
set hist_x [snap_x [expr {($space_left + $space_right + $needed) / 2 - [width_of $hist_ram]}]]
put_macro $hist_ram $hist_x [north_y $hist_ram] R0
set north_channel_right [left_of $hist_ram]
set north_channel_left [expr {$north_channel_right - $north_channel}]

# Centre the code table with a channel on each side between banks 2 and 3
set space_left [right_of [dict get $banks 2]]
set space_right [left_of [dict get $banks 3]]
set needed [expr {$west_channel + [width_of $code_ram] + $east_channel}]
if {$space_right - $space_left < $needed} {
    error "floorplan: the south row leaves [expr {$space_right - $space_left}] um for the code table and its channels"
}
set code_x [snap_x [expr {($space_left + $space_right - $needed) / 2 + $west_channel}]]
put_macro $code_ram $code_x $bottom MX
set west_channel_right [left_of $code_ram]
set west_channel_left [expr {$west_channel_right - $west_channel}]
set east_channel_left [right_of $code_ram]
set east_channel_right [expr {$east_channel_left + $east_channel}]
puts [format "floorplan: channels north %.2f to %.2f, south-west %.2f to %.2f, south-east %.2f to %.2f um" \
    $north_channel_left $north_channel_right $west_channel_left $west_channel_right \
    $east_channel_left $east_channel_right]

# Keep cells off the macro edges and out of the gaps and channels
# Rails in a gap or channel would see no TopMetal1 strap, and the gaps and channels are kept for vertical wiring.
cut_rows -halo_width_x $::flow(macro_halo) -halo_width_y $::flow(macro_halo)
proc low_edge {inst} { expr {[microns [[$inst getBBox] yMin]] - $::flow(macro_halo)} }
proc high_edge {inst} { expr {[microns [[$inst getBBox] yMax]] + $::flow(macro_halo)} }
set north_low [low_edge [dict get $banks 0]]
set hist_low [low_edge $hist_ram]
set south_high [high_edge [dict get $banks 2]]
set code_high [high_edge $code_ram]
foreach {outer inner low high} [list 4 0 $north_low $top 6 2 $bottom $south_high] {
    remove_rows [right_of [dict get $banks $outer]] $low [left_of [dict get $banks $inner]] $high
}
foreach {inner outer low high} [list 1 5 $north_low $top 3 7 $bottom $south_high] {
    remove_rows [right_of [dict get $banks $inner]] $low [left_of [dict get $banks $outer]] $high
}
remove_rows $north_channel_left $hist_low $north_channel_right $top
remove_rows $west_channel_left $bottom $west_channel_right $code_high
remove_rows $east_channel_left $bottom $east_channel_right $code_high

# Place pins where the chip's integration holds them, or else in the channels, none on the short edges
# Release 1.3 takes new base layers under the chip's existing wiring, so its pins stand where release 1.1 put
# them. The pin placer would otherwise place them anew from the netlist.
if {$::flow(pin_file) ne ""} {
    source $::flow(pin_file)
    puts "floorplan: [llength [get_ports *]] ports, pins placed from $::flow(pin_file)"
} else {
    proc port_names {patterns} {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] { lappend names [get_name $port] }
        }
        return $names
    }
    set_io_pin_constraint -pin_names [port_names {s_axis_* clk rst_n}] \
        -region top:[format %.2f $north_channel_left]-[format %.2f $north_channel_right]
    set_io_pin_constraint -pin_names [port_names {m_axis_* scan_*}] \
        -region bottom:[format %.2f $west_channel_left]-[format %.2f $west_channel_right]
    set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn}] \
        -region bottom:[format %.2f $east_channel_left]-[format %.2f $east_channel_right]
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks \
        -exclude left:* -exclude right:*
}

# Swap flops for scan flops before the grid
swap_scan_flops
connect_gate_test_enables

# Connect supplies, with the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 straps up to TopMetal1
# Pairs of 1.8 um every 30.24 um take about 15% of the Metal5 tracks over a strip. Metal5 straps over the band
# are left out, because the grid builder takes every rail between two straps parallel to it for an unfed
# channel and stops (PDN-0179), so the band is fed from TopMetal1 alone.
define_pdn_grid -name sram -macro -cells $::flow(macros) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 13.32 -pitch 30.24 -offset 8.55 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Route signals below the grid's top layer
set_routing_layers -signal [join $::flow(signal_layers) -]
