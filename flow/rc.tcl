# wire parasitics
# M1 is the platform's. M2 to M7 are the platform's values scaled by the
# least-squares fit of run 11's extraction against its global-route lengths,
# which took the estimate on run 11's global route from -99.0 to -143.8 ps
# against -181.8 ps extracted (RC correlation on run 11, section Corrected
# layer values).
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.78563e-02 -capacitance 1.57713e-01
set_layer_rc -layer M3 -resistance 3.98472e-02 -capacitance 1.68548e-01
set_layer_rc -layer M4 -resistance 2.33523e-02 -capacitance 2.13250e-01
set_layer_rc -layer M5 -resistance 1.94664e-02 -capacitance 1.75110e-01
set_layer_rc -layer M6 -resistance 1.24492e-02 -capacitance 1.85512e-01
set_layer_rc -layer M7 -resistance 1.33388e-02 -capacitance 1.79719e-01
foreach via {V1 V2 V3} { set_layer_rc -via $via -resistance 1.72e-02 }
foreach via {V4 V5} { set_layer_rc -via $via -resistance 1.18e-02 }
foreach via {V6 V7} { set_layer_rc -via $via -resistance 8.20e-03 }
set_layer_rc -via V8 -resistance 6.30e-03

# the platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030e-01

set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
# clock nets are estimated on M5, as the tree is routed there, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
