# IGNIMBRITE-PJE functional ECO

# Comparison
# The scan outputs are tied low in synthesis and driven by the chains in the layout, so they are left out.
set ::flow(eco_prefix) eco_
set ::flow(eco_constants) {scan_en 0 scan_mode 0}
set ::flow(eco_ignore_ports) {scan_out*}
set ::flow(eco_patterns) 1048576
set ::flow(eco_fill_pattern) sg13g2_fill_*

# Scan chains that may take new flops, all of the clk domain
set ::flow(eco_chains) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}

# Repair rounds on extracted wires, and antenna rounds after them
set ::flow(eco_rounds) 3
set ::flow(eco_antenna_rounds) 3

# Clock buffer below each new clock gate, the size that the release's tree mostly has there
set ::flow(eco_gate_buffer) sg13g2_buf_4
