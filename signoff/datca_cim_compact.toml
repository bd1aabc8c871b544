# Release 3.0, the compact derivative, built and signed off at the statement
# of work's 1.475 GHz alone.
include = "signoff/datca_cim_compact.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, rising with clk, and the
# constraints time the two together, so paths between them are ordinary
# synchronous paths and not crossings.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/datca_cim.v"
def = "build/flow/eco/datca_cim.def"
gds = "build/flow/eco/datca_cim.gds"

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
workload = "+test=workload +cases=tests/cases +period_ns=0.6779"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "677.9" }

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
