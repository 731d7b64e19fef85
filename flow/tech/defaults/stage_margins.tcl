# Stage margins
# Extra setup uncertainty in ns on every clock while a stage is timed on estimated wires. Each value is the
# measured need on the 1,000 worst routed endpoints timed by a clock, with the estimates at the slow corner's
# capacitance, plus a reserve for the spread between runs. Run corr (commit e2b7300) gave the need.

# Placement: need 1.08 in run lead1 and 1.45 in lead5, where clock gates take their planned lead and the
# reset trees are built at placement; the rest is data paths through high-fanout nets that repair resizes
# after placement, and block buffer paths that the ECO pads for hold
set flow_place_margin 1.45

# After the clock tree: need 0.08 in corr, 0.21 in lead5 and 0.26 in lead7, reserve 0.04
set flow_cts_margin 0.30
