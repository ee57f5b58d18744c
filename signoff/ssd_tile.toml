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

# EXTRA BENCH
# The stream bench sends one chunk of model vectors with no stalls, for the
# cases that the top-level testbench has no run for: accumulators past 2^26
# of both signs (headroom), and row maxima that lead the next largest
# exponent of their beat by 1 to 15 (row_maximum).
[[extra_bench]]
top = "stream_tb"
files = ["rtl/apb_regs.sv", "rtl/bcast_leaf.sv", "rtl/bx_feeder.sv", "rtl/c_load_side.sv", "rtl/c_loader.sv", "rtl/capella_ssd.sv", "rtl/drain.sv", "rtl/feeder_pair.sv", "rtl/op_ingress.sv", "rtl/prescale.sv", "rtl/prescale_decay.sv", "rtl/prescale_exp.sv", "rtl/prescale_scaler.sv", "rtl/reset_sync.sv", "rtl/row_exponent_store.sv", "rtl/seq_control.sv", "rtl/sram_writer.sv", "rtl/ssd_sram.sv", "rtl/sync_bit.sv", "tb/models/ICGx1_ASAP7_75t_L.sv", "tests/stream_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=headroom", "+test=row_maximum"]
