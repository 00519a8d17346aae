Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 8 RESOVER
WIDTH Table 1 entries:  0.04

Metal 8 RESOVER 0
DIST count 1 width 0.04
0 0 0 0.004
END DIST

END DensityModel 0
