# Power of each pass and pause from cut port VCDs

foreach name {TECH_DIR LAYOUT SPEF SDC LIBS VCD CUTS} {
    if {![info exists ::env($name)]} {
        puts "power_windows: the variable $name is not set"
        exit 1
    }
}
set cuts $::env(CUTS)

# Read the layout with typical cells and wires
read_lef $::env(TECH_DIR)/tech.lef
read_lef $::env(TECH_DIR)/cells.lef
foreach lef [lsort [glob $::env(TECH_DIR)/RM_*.lef]] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}

# Play a VCD from time zero and return its energy and length
proc play {vcd report} {
    report_power_profile -input_vcd $vcd -scope pje_tb/dut -seed 1 -digits 8 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp {Energy:\s+(\S+) J in (\S+) s} $text -> energy length]} {
        puts "power_windows: no energy in $report"
        exit 1
    }
    return [list $energy $length]
}

# Whole run
lassign [play $::env(VCD) $cuts/whole.rpt] energy length
puts [format "power_windows: whole run %.3f us, %.4e J, %.3f mW" [expr {$length * 1e6}] $energy \
          [expr {$energy / $length * 1e3}]]

# Every cut, then each window as the difference of its two cuts
set channel [open $cuts/windows.txt]
set windows [split [string trim [read $channel]] \n]
close $channel
foreach window $windows {
    lassign $window name kind start end
    foreach time [list $start $end] {
        if {![info exists energy_at($time)]} {
            lassign [play $cuts/cut_$time.vcd $cuts/cut_$time.rpt] energy_at($time) length_at($time)
        }
    }
    set joules [expr {$energy_at($end) - $energy_at($start)}]
    set seconds [expr {($end - $start) * 1e-12}]
    puts [format "power_windows: %-22s %-5s %10.3f to %10.3f us  %.4e J  %7.3f mW" $name $kind \
              [expr {$start * 1e-6}] [expr {$end * 1e-6}] $joules [expr {$joules / $seconds * 1e3}]]
    puts [format "WINDOW %s %s %d %d %.6e %.6e %.6e" $name $kind $start $end $joules $length_at($start) \
              $length_at($end)]
}
