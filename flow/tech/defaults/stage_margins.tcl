# Stage margins
# Extra setup uncertainty in ns on every clock while a stage is timed on estimated wires. Each value is the
# largest need measured on the closing flow (clock gates from synthesis, shared ties) in the functional and the
# shift mode, plus a reserve for the spread between runs. A need is the margin in force plus the worst optimism
# of the stage on the 1,000 worst routed endpoints, less the specification's 0.291 ns.

# Placement: need 0.79 in run margins-D and 0.89 in margins-E, both at 1.05, and 0.56 at 1.45 (margins-A),
# 0.80 at 0.90 (margins-B). The spread between D and E, which differ in the hold margin alone, is 0.10,
# and 0.89 + 0.10 = 0.99 rounds up to the 1.05 that both were measured at.
set flow_place_margin 1.05

# After the clock tree: need 0.24 in margins-A and 0.12 in margins-B at 0.30, 0.09 in D and E at 0.36;
# the largest need plus the 0.12 spread between A and B
set flow_cts_margin 0.36
