# Synthesis script

set top $::env(TOP)
set tech $::env(TECH_DIR)
set out $::env(SYNTH_OUT)
set macros $::env(MACROS)
puts "synth: $top from [llength $::env(RTL_FILES)] files, libraries from $tech"

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $tech/slow.lib
foreach macro $macros {
    read_liberty $tech/${macro}_slow.lib
}

# Read the technology and cell views
read_lef -tech $tech/tech.lef
read_lef -library $tech/cells.lef
foreach macro $macros {
    read_lef -library $tech/$macro.lef
}

# Bar the cells on the don't-use list
set dont_use {}
set channel [open $tech/dont_use.txt]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line ne ""} { lappend dont_use {*}$line }
}
close $channel
set_dont_use $dont_use

# Free the clock gate with a test enable for clock gating alone
# The floorplan stage connects its test enable to scan_en.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -cells sg13g2_slgcp_1

# Keep the enable multiplexers of the registers that launch the coefficient path's longest paths
# These are the classifier's fanout copies and the sequencer's configuration, which placement spreads toward
# their loads across the band. Behind gates of five or six of them they launched up to 0.6 ns after the
# ungated registers (release 1.9's trials), on paths into the block buffer's clock gates.
set_clock_gating -except {u_classify.window_copy* u_classify.run_base_copy* u_scan_seq.cfg_*}

# Keep registers as written, in their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Read the design and its constraints
read_rtl -top $top {*}$::env(RTL_FILES)
# The synthesis view times the reset and test ports as inputs, so that registers behind the reset bypass can
# take clock gates (see the constraints' Resets section)
set pje_synthesis_view 1
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build and report
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_design_area
report_cell_usage > $out.cells
report_cell_usage
report_checks -path_delay max -group_path_count 5 > $out.timing

write_netlist $out
puts "synth: wrote $out"
