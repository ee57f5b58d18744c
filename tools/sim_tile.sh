#!/bin/bash
# Tile testbench in the simulator and in Verilator, against the model's vectors.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/tile_rtl}
mkdir -p "$out"

cat > "$out/tile_tb.f" <<LIST
rtl/capella_pkg.sv
rtl/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_L.sv
rtl/fixed_to_bf16.sv
rtl/c_row.sv
rtl/score_lane.sv
rtl/score_reduce.sv
rtl/out_lane.sv
rtl/row_accum.sv
rtl/row_output.sv
rtl/tile_control.sv
rtl/ssd_tile.sv
tb/tile_tb.sv
LIST

poppy sim -f "$out/tile_tb.f" --top tile_tb --seed 1 2>&1 | tee "$out/tile_tb_poppy.log"
grep -q "BENCH PASS" "$out/tile_tb_poppy.log"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_tb -Mdir "$out/verilator" -f "$out/tile_tb.f" -o tile_tb > "$out/verilate.log" 2>&1
"$out/verilator/tile_tb" 2>&1 | tee "$out/tile_tb_verilator.log"
grep -q "BENCH PASS" "$out/tile_tb_verilator.log"
