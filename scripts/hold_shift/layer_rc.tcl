# ============================================================================
# layer_rc.tcl  Layer RC fitted to the extraction of REL-1
# ============================================================================
set_layer_rc -layer M2 -resistance 5.604E-02 -capacitance 1.917E-01
set_layer_rc -layer M3 -resistance 4.857E-02 -capacitance 1.498E-01
set_layer_rc -layer M4 -resistance 2.744E-02 -capacitance 2.054E-01
set_layer_rc -layer M5 -resistance 1.862E-02 -capacitance 1.330E-01
set_layer_rc -layer M6 -resistance 1.332E-02 -capacitance 1.914E-01
set_layer_rc -layer M7 -resistance 1.248E-02 -capacitance 1.529E-01
