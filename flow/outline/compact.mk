# Release 3.0's compact outline: the largest 1.6:1 die on the row and track
# grid within 85% of release 2.0's, with the channels and the field gap cut
# to what the SRAM pins and their capture flops need (the specification,
# section Compact floorplan).
CORE_UTILIZATION = 73.5
CORE_WIDTH = 314.496
CORE_HEIGHT = 196.560
MACRO_CHANNEL = 8.64
MACRO_FIELD_GAP = 4.32
PLACE_DENSITY = 0.66
PLACE_MAX_UTILIZATION = 84
# Release 3.1's pin positions, so that a later layout in this outline keeps
# the pins that the chip was given.
PIN_FILE = compact_pins.csv
