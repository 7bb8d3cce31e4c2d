# Layer RC for parasitic estimates

# Replace the platform's signal layer values after setRC.tcl. They are least-squares fits of the
# OpenRCX extraction of run route-3 against the global-route length of each layer, over the 2,719
# signal nets of its 942 failing setup paths at SS. Those nets run in full channels, where coupling
# is most of their capacitance, and the platform's values left their global-route estimate 15%
# short of extraction and setup 103 ps optimistic. Vias, M1 and the M7 resistance keep the
# platform's values, because those nets have only 1,043 um on M7 to fit from.
set_layer_rc -layer M2 -resistance 4.51E-02 -capacitance 2.101E-01
set_layer_rc -layer M3 -resistance 3.99E-02 -capacitance 1.721E-01
set_layer_rc -layer M4 -resistance 2.03E-02 -capacitance 2.179E-01
set_layer_rc -layer M5 -resistance 1.78E-02 -capacitance 1.821E-01
set_layer_rc -layer M6 -resistance 1.51E-02 -capacitance 2.206E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.528E-01

# Estimate placed signal wires
# The per-um values are the fitted layer values averaged by the global-route length of each layer
# on the same nets, where M4 and M6 carry two thirds of it.
set_wire_rc -signal -resistance 2.297E-02 -capacitance 2.102E-01
