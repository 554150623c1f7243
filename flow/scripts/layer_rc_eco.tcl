# Layer values for estimates on the updated kit: those of layer_rc.tcl with M1 to M4 capacitance 10% higher, as
# the kit update raises it. Sign-off's extraction of the ECO databases confirms the rise (9.7 to 10.5% on M2 to
# M4 of the top, M5 to M7 unchanged).
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.1E-10
set_layer_rc -layer M2 -resistance 3.08E-02 -capacitance 1.694E-01
set_layer_rc -layer M3 -resistance 3.15E-02 -capacitance 1.155E-01
set_layer_rc -layer M4 -resistance 1.75E-02 -capacitance 1.738E-01
set_layer_rc -layer M5 -resistance 1.81E-02 -capacitance 1.28E-01
set_layer_rc -layer M6 -resistance 1.05E-02 -capacitance 1.53E-01
set_layer_rc -layer M7 -resistance 1.09E-02 -capacitance 1.26E-01

# placement-stage values as the updated kit gives them
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.906553E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.590039E-01

# cuts, as sign-off extracts them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
