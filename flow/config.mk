# Layout settings of datca_cim, read by the stage scripts in flow/ and by
# scripts/check_floorplan.py. The environment overrides any of them.

DESIGN = datca_cim
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NETLIST = build/flow/synth/datca_cim.v
SDC = constraints/func.sdc
SCAN_ENABLE_SDC = constraints/flow_scan_en.sdc
RESULTS = build/flow
NUM_CORES = 8

# floorplan
# The outline, the macro channels and the placement density are each
# outline's own, in flow/outline/OUTLINE.mk. Release 3.0 is laid out in the
# compact outline, and release 2.0's outline stays for its floorplan check.
OUTLINE = compact
CORE_ASPECT_RATIO = 1.6
# The margins keep the die at the core's ratio; 2.16 um is 8 rows and 45 M4
# tracks, so rows and the SRAM pins stay on grid.
CORE_MARGIN_Y = 2.16
CORE_MARGIN_X = 3.456
MACRO_STACK_GAP = 0.48
# Pairs stand back to back with this gap. Rounded to the site alone they
# came 0.02 um apart, under the M4 spacing of their obstructions.
MACRO_BACK_GAP = 0.216
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 0.54
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
CLOCK_PIN_X = 4.0
PIN_LAYER_HOR = M4
PIN_LAYER_VER = M5
# An outline's pin file, in flow/outline/, holds every signal pin where a
# released layout put it; without one the pin placer places them.
PIN_FILE =

# routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
POWER_LAYERS = M8 M9

# placement
SCAN_CHAINS = 12
LOCKUP_CELL = DLLx1_ASAP7_75t_L
SCAN_OUT_GATE_CELL = AND2x2_ASAP7_75t_L
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PLACE_SETUP_MARGIN = 10
PORT_BUFFER = BUFx4_ASAP7_75t_L
# Scan chains are ordered on the clock tree (stitch.tcl). A hop between two
# leaf nets may go to a leaf at most this much later (ps, SS); one leaf's
# own flops spread over about 3 ps at FF.
SCAN_LEAF_TOLERANCE = 3

# clock tree
CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CTS_MAX_SKEW = 40
# SRAM clock pins that the placement estimate puts later than this after the
# mean of the flops are fed from one level higher, which brings them about
# 25 ps earlier. At 625 ps the flops alone spread over 50 ps once routed, and
# with 0 here the lifted SRAMs landed 14 ps ahead of the earliest flop (64.9 ps
# in all, run 037), so only SRAMs in the late part are lifted.
SRAM_CLOCK_LATEST = 15
AXI_CLOCK_MATCH = 30
AXI_DELAY_BUFFER = BUFx4_ASAP7_75t_L
SETUP_SLACK_MARGIN = 5
HOLD_SLACK_MARGIN = 5
# The kit's hold buffers are barred with the other weak cells by *xp* in
# DONT_USE_CELLS, and freed for hold repair alone.
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing and ECO
MIN_CLOCK_ROUTING_LAYER = M4
# No reserve on any layer: the gcells at the SRAM pin edges have one or two
# tracks, a reserve rounds them down, and global routing then reported
# overflow where the tracks were free.
ROUTING_LAYER_ADJUSTMENT = 0
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
ECO_SETUP_MARGIN = 0
# Sign-off read hold 2.2 ps below the flow's extraction on release 2.0's
# layout, and the compact outline's SRAM inputs came out of detailed routing
# under 1 ps, so the last repair keeps 5 ps.
ECO_HOLD_MARGIN = 5
