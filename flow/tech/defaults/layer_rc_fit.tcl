# Layer RC fitted to extraction
# Written by flow/tech/fit_rc.tcl from final.def and pje_top_typ.spef,
# 3961 nets of 200 um or more, with the repository at 79d0dc6.
# Run: route-1, layout of commit 79d0dc6. Command:
#   tclsh flow/tech/fit_rc.tcl build/pje/final.def build/pje/views/pje_top_typ.spef build/tech/tech.lef build/tech/layer_rc.tcl 200 flow/tech/layer_rc_fit.tcl build/measures/wire/estimate_placement.spef
# Units are kohm and pF per um.
# Fit quality per layer, on the nets with at least 80% of their wire on it: the median of extracted over
# estimated total C and R, and the share within 10%.
# Metal1: 0 nets
# Metal2: 3 nets, C 0.930 (67%), R 1.000 (100%)
# Metal3: 217 nets, C 0.991 (46%), R 1.000 (100%)
# Metal4: 230 nets, C 1.004 (40%), R 1.000 (100%)
# Metal5: 833 nets, C 1.070 (25%), R 1.000 (100%)
# The run and quality lines were taken from the layer RC fit record when this fit became the flow's default.

# Metal1 keeps its starting R and C, with too little wire to fit
set_layer_rc -layer Metal1  -resistance 8.54576e-03 -capacitance 6.87840e-05
set_layer_rc -layer Metal2  -resistance 4.35705e-04 -capacitance 1.86635e-04
set_layer_rc -layer Metal3  -resistance 4.38340e-04 -capacitance 1.79440e-04
set_layer_rc -layer Metal4  -resistance 4.38532e-04 -capacitance 1.23218e-04
set_layer_rc -layer Metal5  -resistance 4.38919e-04 -capacitance 1.55857e-04

# Wires of the placement estimate, scaled by 0.922 in R and 1.254 in C from layer_rc.tcl by estimate_placement.spef
set_wire_rc -signal -h_resistance 1.02718e-03 -h_capacitance 1.68350e-04 -v_resistance 1.46035e-03 -v_capacitance 2.10345e-04
set_wire_rc -clock -h_resistance 1.02718e-03 -h_capacitance 1.68350e-04 -v_resistance 1.46035e-03 -v_capacitance 2.10345e-04
