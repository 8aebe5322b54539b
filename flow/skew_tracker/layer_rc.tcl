source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# Before routing the trees are priced on M5 alone. With the platform's M5
# values the placed trees already came out ahead of extraction, so they keep
# them, and the values below reach the clock nets through the global route.
set_wire_rc -clock -layer M5

# SIGNAL LAYERS
# Measured on the routed R11 top against the sign-off's extraction: the
# resistance of M2 to M4 at least width from the extraction rules, and the
# capacitance fitted over each layer's routed wires. M1, M6 and the vias keep
# the platform's values, and M5 and M7 their resistance.
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.59E-01
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 9.9E-02
set_layer_rc -layer M4 -resistance 1.804E-02 -capacitance 1.63E-01
set_layer_rc -layer M5 -capacitance 1.26E-01
set_layer_rc -layer M7 -capacitance 1.36E-01
