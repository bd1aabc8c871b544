# Release 2.0.1 at the 1.6 GHz grade: the weighting bypass made in metal only
# on release 2.0's layout. Only the limits, CORE_PERIOD and the workload's
# clock period differ from the 1.475 GHz configuration of the release.
include = "signoff/datca_cim_fast.limits.toml"
design = "build/metal/design.json"

# axi_clk is clk divided by two outside the block, rising with clk, and the
# constraints time the two together, so paths between them are ordinary
# synchronous paths and not crossings.
related_clocks = [["clk", "axi_clk"]]

# The design is the copy patched by eco/metal/, laid out on release 2.0's
# final layout in metal and vias only.
[files]
synth = "build/metal/flow/synth/datca_cim.v"
def = "build/metal/flow/eco/datca_cim.def"
gds = "build/metal/flow/eco/datca_cim.gds"

# Release 2.0's final layout is the start. No cell is added, removed, moved or
# resized, fill included.
[frozen]
start = "build/flow/eco/datca_cim.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g029_sdfh_0"]
reason = "the spare flop that the plan took for the new BYPASS register: its clock pin left the group's tie net for the output of the CONTROL register's clock gate, a new sink on the tree; the tree's cells and places are unchanged"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after placement"

[power]
workload = "+test=workload +cases=build/metal/tests/cases +period_ns=0.625"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "625.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.339]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the last scan chain passes from clk to axi_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers every access with OKAY, as the interface specification states"

# Metal-only goals, against the plan's estimate made before the layout:
# 7 spares used (held by make metal-spare-check) and 21 nets whose pins change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
