# Release 2.0's outline, fixed at RTL freeze: 63% of the frozen netlist
# (12,059 um2 of cells and 33,708 um2 of macros) at 1.6:1, rounded to the
# row and track grid.
CORE_UTILIZATION = 63
CORE_WIDTH = 342.144
CORE_HEIGHT = 213.840
MACRO_CHANNEL = 14.04
MACRO_FIELD_GAP = 12.96
PLACE_DENSITY = 0.60
PLACE_MAX_UTILIZATION = 72
