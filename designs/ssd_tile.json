{
  "top": "ssd_tile",
  "files": [
    "rtl/capella_pkg.sv",
    "rtl/ssd_tile.sv",
    "rtl/tile_control.sv",
    "rtl/c_row.sv",
    "rtl/score_lane.sv",
    "rtl/score_reduce.sv",
    "rtl/out_lane.sv",
    "rtl/row_accum.sv",
    "rtl/row_output.sv",
    "rtl/fixed_to_bf16.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "capella_tb",
    "files": [
      "rtl/apb_regs.sv",
      "rtl/bcast_leaf.sv",
      "rtl/bx_feeder.sv",
      "rtl/c_load_side.sv",
      "rtl/c_loader.sv",
      "rtl/capella_ssd.sv",
      "rtl/drain.sv",
      "rtl/feeder_pair.sv",
      "rtl/op_ingress.sv",
      "rtl/prescale.sv",
      "rtl/prescale_decay.sv",
      "rtl/prescale_exp.sv",
      "rtl/prescale_scaler.sv",
      "rtl/reset_sync.sv",
      "rtl/row_exponent_store.sv",
      "rtl/seq_control.sv",
      "rtl/sram_writer.sv",
      "rtl/ssd_sram.sv",
      "rtl/sync_bit.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/capella_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lengths +seed=2",
      "+test=stalls +seed=3",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=errors +seed=6",
      "+test=numerics +seed=7",
      "+test=stalls +seed=11",
      "+test=tail +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/capella_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssd_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
