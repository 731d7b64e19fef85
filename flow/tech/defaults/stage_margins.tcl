# Stage margins
# Extra setup uncertainty in ns on every clock while a stage is timed on estimated wires. Each value is the
# measured need on the 1,000 worst routed endpoints timed by a clock, with the estimates at the slow corner's
# capacitance, plus a reserve for the spread between runs. Run corr (commit e2b7300) gave the need.

# Placement: need 0.29, reserve 0.11
set flow_place_margin 0.40

# After the clock tree: need 0.08, reserve 0.12
set flow_cts_margin 0.20
