Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 5
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.03
0.144 0 0.144 0.03
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 5.5e-05 1.7e-05 0.0156
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.018
0.018 8.1e-05 3.3e-05 0.0148
0.036 3.8e-05 4.4e-05 0.0148
END DIST

Metal 4 DIAGUNDER
WIDTH Table 1 entries:  0.024

Metal 4 DIAGUNDER 5
DIST count 2 width 0.024
0 0 1.5e-05 0.018
0.024 0 1.4e-05 0.018
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4
DIST count 2 width 0.024
0.024 7.0e-05 2.0e-05 0.019
0.048 4.0e-05 2.5e-05 0.019
END DIST

END DensityModel 0
