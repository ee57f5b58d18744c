{
  "top": "capella_ssd",
  "files": [
    "build/eco_busy_count/src/rtl/capella_pkg.sv",
    "build/eco_busy_count/src/rtl/apb_regs.sv",
    "build/eco_busy_count/src/rtl/bcast_leaf.sv",
    "build/eco_busy_count/src/rtl/bx_feeder.sv",
    "build/eco_busy_count/src/rtl/c_load_side.sv",
    "build/eco_busy_count/src/rtl/c_loader.sv",
    "build/eco_busy_count/src/rtl/c_row.sv",
    "build/eco_busy_count/src/rtl/capella_ssd.sv",
    "build/eco_busy_count/src/rtl/clock_gate.sv",
    "build/eco_busy_count/src/rtl/drain.sv",
    "build/eco_busy_count/src/rtl/feeder_pair.sv",
    "build/eco_busy_count/src/rtl/fixed_to_bf16.sv",
    "build/eco_busy_count/src/rtl/op_ingress.sv",
    "build/eco_busy_count/src/rtl/out_lane.sv",
    "build/eco_busy_count/src/rtl/prescale.sv",
    "build/eco_busy_count/src/rtl/prescale_decay.sv",
    "build/eco_busy_count/src/rtl/prescale_exp.sv",
    "build/eco_busy_count/src/rtl/prescale_scaler.sv",
    "build/eco_busy_count/src/rtl/reset_sync.sv",
    "build/eco_busy_count/src/rtl/row_accum.sv",
    "build/eco_busy_count/src/rtl/row_exponent_store.sv",
    "build/eco_busy_count/src/rtl/row_output.sv",
    "build/eco_busy_count/src/rtl/score_lane.sv",
    "build/eco_busy_count/src/rtl/score_reduce.sv",
    "build/eco_busy_count/src/rtl/seq_control.sv",
    "build/eco_busy_count/src/rtl/sram_writer.sv",
    "build/eco_busy_count/src/rtl/ssd_sram.sv",
    "build/eco_busy_count/src/rtl/ssd_tile.sv",
    "build/eco_busy_count/src/rtl/sync_bit.sv",
    "build/eco_busy_count/src/rtl/tile_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capella_tb",
    "files": [
      "build/eco_busy_count/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco_busy_count/src/tb/capella_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lengths +seed=2",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=errors +seed=6",
      "+test=numerics +seed=7",
      "+test=stalls +seed=11",
      "+test=tail +seed=12",
      "+test=result_stalls +case=core_reset +seed=13",
      "+test=busy_depth +seed=14",
      "+test=short_reset +seed=15"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/capella_model.py",
  "macros": [
    "fakeram7_256x256",
    "ssd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/capella_ssd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
