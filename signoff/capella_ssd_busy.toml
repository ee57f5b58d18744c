include = ["signoff/capella_ssd.limits.toml", "signoff/capella_ssd.power.toml"]
design = "designs/capella_ssd_busy.json"

[files]
synth = "build/eco_busy_count/capella_ssd/synth.v"
def = "build/eco_busy_count/capella_ssd/final.def"   # OpenROAD cannot read the router's own database
gds = "build/eco_busy_count/capella_ssd/final.gds"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The tile is hardened separately and simulated as its RTL. Its flow writes
# SS and FF views only, so the typical corner reads the SS view, which errs
# slow.
[[macro]]
name = "ssd_tile"
lef = "build/ssd_tile/views/ssd_tile.lef"
gds = "build/ssd_tile/final.gds"
lib = { slow = "build/ssd_tile/views/ssd_tile_ss.lib", typical = "build/ssd_tile/views/ssd_tile_ss.lib", fast = "build/ssd_tile/views/ssd_tile_ff.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/capella_ssd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capella_ssd.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into twenty chains after placement, sixteen of them inside the tiles. The RTL ties the scan outputs low and uses scan_en only at the clock gates."

# PORT BUDGETS
# Every input is driven by a BUFx4 and every output carries 10 fF, as the
# SDC says.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_en is static in functional mode, and scan data moves only in shift
# mode, so in functional mode the scan ports take a nominal 100 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan shift at 100 MHz keeps the functional budgets of the stream and APB
# ports, and gives the scan ports those of the stream.
[[timing.port]]
name = "op_t*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res_t*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.380]

# CROSSINGS
# Between clk and apb_clk, as the plan's section on clocks and resets and
# the interface note's APB section describe them.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge", "u_apb.control_enable", "u_apb.core_reset_flag", "u_apb.request"]
reason = "single-bit levels, each into a two-stage sync_bit: the snapshot request and its acknowledge (a toggle handshake), CONTROL.enable, and the core-reset flag, which stays high for 64 clk cycles after the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset input into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb.u_apb_reset_sync.stage1", "u_apb.u_apb_reset_sync.stage2"]
reason = "the APB reset input into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_events", "u_apb.held_segments", "u_apb.held_length", "u_apb.held_dropped", "u_apb.held_stalls", "u_apb.held_busy"]
reason = "held data of the snapshot handshake: the core loads these registers only when it toggles request and holds them until the acknowledge has come back; the APB side takes them only in the cycle after the synchronized request differs from its acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned, so the byte offset apb_paddr[1:0] is not decoded, and no register field lies above bit 3, so writes ignore apb_pwdata[31:4]; the interface note lists both as ignored"

# COVERAGE
[[coverage.exclude]]
module = "sram_writer"
text = ["(sram_count < row_count) ? sram_count : row_count"]
reason = "row_count counts row_done, which is the arrival of a token's last X beat delayed by two registers. By then no word of the token is left in the hold register or a C stage, because a held B or X quarter is written in the next cycle and the C words, which arrive at least four beats earlier, are written within five cycles of their beat. sram_count moves as soon as that is so, and is therefore never below row_count, so the comparison is never true."

# EXTRA BENCH
# The stream bench sends one chunk of model vectors with no stalls, for the
# cases that the top-level testbench has no run for: accumulators past 2^26
# of both signs (headroom), and row maxima that lead the next largest
# exponent of their beat by 1 to 15 (row_maximum).
[[extra_bench]]
top = "stream_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tests/stream_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=headroom", "+test=row_maximum"]

# FROZEN LAYOUT
# The routed top of release 1.1 is the start. The change widens the segment
# count by a register, so the netlist, its logic and the clock tree differ
# by design.
[frozen]
start = "build/eco/capella_ssd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_103045_"]
reason = "the excepted cell is the gate that formed busy (the D input of u_apb.core_busy) from the released two-bit segment count, which the netlist update takes out since the count gains a third bit; the gates that replace it count as added cells. Every other cell of release 1.1, the eight tiles and twelve SRAMs among them, keeps its place."

# ECO SIZE
# Bounds from the patch: one flop with the inverter that a QN-only flop
# needs, at most eight gates of the count's next state and of busy, up to
# four hold cells on the new flop's scan and count paths, and up to six
# clock, slew and repair buffers.
[[goal]]
figure = "cells_added"
max = 20

# The gates of the two-bit count's next state and of busy that take the
# third bit.
[[goal]]
figure = "cells_removed"
max = 4

# Each added cell's output net, the clock leaf and scan links that the new
# flop joins, and the nets that fed the removed gates.
[[goal]]
figure = "nets_rerouted"
max = 40
