# Scan insertion by database edits

proc port_net {name} {
    set block [flow_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [flow_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Swap every flop for its scan twin, with its own output on the scan input
# The twin has more pins than the flop, so each flop is rebuilt under its own name with its connections.
proc swap_scan_flops {} {
    set block [flow_block]
    set db [ord::get_db]
    set enable [port_net $::flow(scan_enable)]
    set twins [dict values $::flow(scan_map)]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $::flow(scan_map) $name]} {
            set twin [$db findMaster [dict get $::flow(scan_map) $name]]
            set connections {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
                }
            }
            set instance_name [$inst getName]
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $twin $instance_name]
            foreach {pin net} $connections {
                [$inst findITerm $pin] connect $net
            }
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] connect [output_net $inst Q]
            incr count
        } elseif {[string match $::flow(flop_pattern) $name] && $name ni $twins} {
            flow_fail "scan: [$inst getName] ($name) has no scan twin"
        }
    }
    puts "scan: swapped $count flops for their scan twins"
}

# Put the scan enable on the test enable of every clock gate that synthesis tied off
# Gates that synthesis infers have their test enable tied low, and scan shift needs them open.
proc connect_gate_test_enables {} {
    set block [flow_block]
    set enable [port_net $::flow(scan_enable)]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $::flow(clock_gate_pattern) [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $::flow(clock_gate_test_pin)]
        set net [$iterm getNet]
        if {$net eq $enable} continue
        set driver NULL
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
        }
        if {$driver eq "NULL" || ![string match $::flow(tie_pattern) [[$driver getMaster] getName]]} {
            flow_fail "scan: test enable of [$inst getName] is neither the scan enable nor tied"
        }
        $iterm disconnect
        $iterm connect $enable
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        incr count
    }
    puts "scan: $count clock gates take the scan enable on their test enable"
}

# Follow a clock pin back to its port through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[info exists ::scan_source($net)]} {
            return $::scan_source($net)
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set ::scan_source($net) [[lindex $bterms 0] getName]
            return $::scan_source($net)
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { lappend inputs $pin }
            }
            if {[llength $inputs] != 1} break
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

# Tell whether a flop may not end a chain: it samples another clock or a constant
proc chain_end_barred {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match $::flow(tie_pattern) $master]} { return 1 }
        if {[$driver findITerm SCE] ne "NULL" && [$driver findITerm CLK] ne "NULL"} {
            if {[clock_source [$driver findITerm CLK]] ne $domain} { return 1 }
        }
    }
    return 0
}

# Order flops into chains by location, per clock domain, and connect them
proc stitch_scan_chains {record} {
    set block [flow_block]
    set twins [dict values $::flow(scan_map)]
    array unset ::scan_source
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $twins} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $::flow(scan_chains) $source]} {
            flow_fail "scan: [$inst getName] is clocked from '$source', which has no chains"
            continue
        }
        set box [$inst getBBox]
        dict lappend domains $source [list $inst [microns [$box xCenter]] [microns [$box yCenter]]]
    }

    set out [open $record w]
    dict for {domain flops} $domains {
        set ports [dict get $::flow(scan_chains) $domain]
        # Spread the flops over every chain of the domain, so that each scan port drives a chain and the
        # shift is as short as the ports allow. Stitch every flop even where the chains run over their limit,
        # which the floorplan check then reports.
        set count [llength $ports]
        if {[llength $flops] > $count * $::flow(chain_limit)} {
            puts "scan: $domain has [llength $flops] flops, more than [llength $ports] chains of\
                $::flow(chain_limit) hold, so its chains run over the limit"
        }
        set flops [lsort -real -index 1 $flops]
        set size [expr {([llength $flops] + $count - 1) / $count}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set group [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
            set order [snake_order $group]
            set order [move_barred_end $order $domain]
            set index [lindex $ports $chain]
            connect_chain $index $order
            puts [format "scan: chain %d on %s, %d flops, %.0f um between flops" \
                $index $domain [llength $order] [chain_length $order]]
            puts $out "chain $index $domain [llength $order]"
            foreach inst $order {
                puts $out "  [$inst getName]"
            }
        }
    }
    close $out
}

# Sum the distances between successive flops of a chain, in microns
proc chain_length {order} {
    set length 0
    set previous ""
    foreach inst $order {
        set box [$inst getBBox]
        if {$previous ne ""} {
            set length [expr {$length + abs([$box xCenter] - [$previous xCenter]) + abs([$box yCenter] - [$previous yCenter])}]
        }
        set previous $box
    }
    return [microns $length]
}

# Order a group in columns, alternately up and down
proc snake_order {group} {
    set width $::flow(chain_column)
    set columns {}
    foreach flop $group {
        dict lappend columns [expr {int([lindex $flop 1] / $width)}] $flop
    }
    set order {}
    set up 1
    foreach column [lsort -integer [dict keys $columns]] {
        set cells [lsort -real -index 2 [dict get $columns $column]]
        if {!$up} { set cells [lreverse $cells] }
        foreach flop $cells { lappend order [lindex $flop 0] }
        set up [expr {!$up}]
    }
    return $order
}

# Move a synchronizer's first stage away from the end of a chain
proc move_barred_end {order domain} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![chain_end_barred [lindex $order $i] $domain]} break
    }
    if {$i < 0} {
        flow_fail "scan: no flop of a $domain chain may end it"
        return $order
    }
    set last [lindex $order $i]
    return [concat [lreplace $order $i $i] [list $last]]
}

proc connect_chain {index order} {
    set block [flow_block]
    set previous [port_net "$::flow(scan_in)\[$index\]"]
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst Q]
    }

    # Replace the tie on the chain's output
    set bterm [$block findBTerm "$::flow(scan_out)\[$index\]"]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
            foreach iterm [$tie getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie
        }
    }
    $bterm connect $previous
}
