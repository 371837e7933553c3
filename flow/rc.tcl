# wire parasitics from the platform's correlation
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01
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
