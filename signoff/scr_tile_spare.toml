include = "signoff/scr_tile.limits.toml"
name = "scr_tile-spare"
design = "designs/scr_tile.json"

# release 1.3: release 1.1's routed tile with spare cells, as a base-layer change
[vars]
tile = "build/scr_tile_spare"

[files]
synth = "build/synth/scr_tile/scr_tile.v"
def = "$tile/results/6_final.def"
gds = "$tile/results/6_final.gds"

# the change starts from release 1.1's routed tile and keeps its pins, outline and placement
[frozen]
start = "build/scr_tile/results/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the spare cells stand in sites whose fill was taken out, and the fill step filled the free sites again; no cell of release 1.1 is removed"
except = [
]

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 436

# modes
[[mode]]
name = "func"
sdc = ["constraints/scr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scr_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scr_tile.capture.sdc"]

# capture between shifts, beside the locked limits of function and shift: the shift period, the
# specification's uncertainties, and every port with the test ports' budget as in shift
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# port budgets
# beat, context and reset come from the hub register in the band, and the cost goes back to the capture
# register beside it, so each side of the channel gets about half the cycle
[[timing.port]]
name = ["rst_n", "in_*", "cand*"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cost*"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# memories of the rest of the block, which the bench simulates around the tile
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

# power of the top's sustained write, in the window that the bench measures
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
