# twice the resistance and capacitance per um of a fit to this block, so the comparison must fail
set_layer_rc -layer M2 -resistance 6.0E-02 -capacitance 3.2E-01
set_layer_rc -layer M3 -resistance 6.0E-02 -capacitance 3.0E-01
set_layer_rc -layer M4 -resistance 4.0E-02 -capacitance 3.0E-01
set_layer_rc -layer M5 -resistance 4.0E-02 -capacitance 3.0E-01
set_layer_rc -layer M6 -resistance 2.4E-02 -capacitance 3.0E-01
set_layer_rc -layer M7 -resistance 2.4E-02 -capacitance 3.0E-01
