# Stage margins
# Extra setup uncertainty in ns on every clock while a stage is timed on estimated wires. Each value is the
# largest need measured on the closing flow in the functional and the shift mode, plus a reserve for the
# spread between runs. A need is the margin in force plus the worst optimism of the stage on the 1,000 worst
# routed endpoints, less the specification's limit of 3% of the functional period (0.250 ns at 8.333 ns).
# The figures were measured again at 8.333 ns on trial t3 of release 1.7, with the SRAM clocks' lead and the
# block buffer's split gates; those at 9.708 ns are in the flow guide.

# Placement: need 0.61 in t3 at 1.05 (functional optimism -0.194 ns, shift -0.287 ns), plus the 0.10 spread
# measured between runs margins-D and margins-E, rounded up; t4 at 0.75 needed 0.47
set flow_place_margin 0.75

# After the clock tree: need 0.27 in t3 at 0.36 (optimism 0.161 ns in both modes), plus the 0.12 spread
# between margins-A and margins-B; t4 at 0.39 needed 0.13
set flow_cts_margin 0.39
