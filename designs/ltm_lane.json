{
  "top": "ltm_lane",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/lane_cfg.sv",
    "rtl/lane_collapse.sv",
    "rtl/lane_curve.sv",
    "rtl/lane_edge_buffer.sv",
    "rtl/lane_edge_server.sv",
    "rtl/lane_egress.sv",
    "rtl/lane_exchange.sv",
    "rtl/lane_finisher.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_pyramid.sv",
    "rtl/lane_remap.sv",
    "rtl/lane_slicer.sv",
    "rtl/lane_splat.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_lane.sv",
    "rtl/ltm_sram_2p128x64.sv",
    "rtl/ltm_sram_sp128x64.sv",
    "rtl/ltm_sram_sp256x64.sv",
    "rtl/models/fakeram7_128x64.sv",
    "rtl/models/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ltm_tb",
    "files": [
      "rtl/ltm_cfg_bcast.sv",
      "rtl/ltm_clkrst.sv",
      "rtl/ltm_clock_mux.sv",
      "rtl/ltm_regs.sv",
      "rtl/ltm_station.sv",
      "rtl/ltm_stripe.sv",
      "rtl/ltm_sync.sv",
      "rtl/ltm_top.sv",
      "rtl/ltm_xchg.sv",
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=config",
      "+test=stalls +kind=narrow +seed=1",
      "+test=stalls +kind=wide +seed=2",
      "+test=framing",
      "+test=resets +seed=3",
      "+test=sweep +kind=core",
      "+test=sweep +kind=reg",
      "+test=sweep +kind=both",
      "+test=gains",
      "+test=commits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/ltm_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
