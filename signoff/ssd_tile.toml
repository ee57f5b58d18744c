include = "signoff/ssd_tile.limits.toml"
design = "designs/ssd_tile.json"

[files]
synth = "build/ssd_tile/synth.v"
def = "build/ssd_tile/final.def"   # OpenROAD cannot read the router's own database
gds = "build/ssd_tile/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ssd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssd_tile.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan, stitched into two chains after placement and ordered by clock leaf after the tree; the RTL ties the scan outputs low"

# PORT BUDGETS
# Every pin meets a leaf register of the top: 250 ps outside for inputs and
# outputs, a minimum input delay of 0 and a hold of 10 ps at the leaf.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [-0.010, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 25

# UNREAD PINS
[[allow]]
what = "unread_input"
names = ["bx_group_last"]
reason = "the pin stays in the tile interface as the plan lists it, but the tile takes the end of a group from cv_start and never reads bx_group_last"
