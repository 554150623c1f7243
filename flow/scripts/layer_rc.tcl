# Layer values for estimates on the stock kit, fitted to sign-off's extraction of the routed partition and top
# (resistance and capacitance per um of each layer on the detailed route, least squares over every routed net,
# mean of the two levels). The platform's values read 20 to 40% more capacitance and up to half again the M2
# resistance, so global-route estimates came out 10 to 15 ps pessimistic at the slow corner.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.0E-10
set_layer_rc -layer M2 -resistance 3.08E-02 -capacitance 1.54E-01
set_layer_rc -layer M3 -resistance 3.15E-02 -capacitance 1.05E-01
set_layer_rc -layer M4 -resistance 1.75E-02 -capacitance 1.58E-01
set_layer_rc -layer M5 -resistance 1.81E-02 -capacitance 1.28E-01
set_layer_rc -layer M6 -resistance 1.05E-02 -capacitance 1.53E-01
set_layer_rc -layer M7 -resistance 1.09E-02 -capacitance 1.26E-01

# placement-stage values as the platform gives them
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01

# cuts, as sign-off extracts them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
