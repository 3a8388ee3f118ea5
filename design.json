{
  "top": "xpc_top",
  "files": [
    "rtl/xpc_pkg.sv",
    "rtl/xpc_bw_stage.sv",
    "rtl/xpc_clock_gate.sv",
    "rtl/xpc_ctrl.sv",
    "rtl/xpc_eng_bcast.sv",
    "rtl/xpc_eng_bfp_exp.sv",
    "rtl/xpc_eng_bfp_shift.sv",
    "rtl/xpc_eng_booth_sum.sv",
    "rtl/xpc_eng_cmatmul.sv",
    "rtl/xpc_eng_cmul_pp.sv",
    "rtl/xpc_eng_dadda.sv",
    "rtl/xpc_eng_invert.sv",
    "rtl/xpc_eng_proj.sv",
    "rtl/xpc_eng_response.sv",
    "rtl/xpc_eng_smooth.sv",
    "rtl/xpc_engine.sv",
    "rtl/xpc_feeder_in.sv",
    "rtl/xpc_feeder_out.sv",
    "rtl/xpc_lb_rx.sv",
    "rtl/xpc_sram_256x128.sv",
    "rtl/xpc_tile.sv",
    "rtl/xpc_tile_cmul.sv",
    "rtl/xpc_tile_round.sv",
    "rtl/xpc_tile_taps.sv",
    "rtl/xpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xpc_tb",
    "files": [
      "tb/xpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stream +seed=2",
      "+test=reset +seed=3",
      "+test=calib +scenario=dl +seed=4",
      "+test=calib +scenario=ul +seed=5",
      "+test=calib +scenario=mix +seed=6",
      "+test=ctrl +seed=7",
      "+test=packets +seed=8",
      "+test=frames +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xpc_model.py",
  "macros": [
    "fakeram_256x128",
    "xpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xpc_top.drivers.sdc",
      "constraints/xpc_top.func.sdc"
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
