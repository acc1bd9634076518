{
  "top": "lovat_mbe",
  "files": [
    "rtl/mbe_pkg.sv",
    "rtl/mbe_icg.sv",
    "rtl/mbe_sync.sv",
    "rtl/mbe_rf_128x64.sv",
    "rtl/mbe_sram_256x256.sv",
    "rtl/mbe_lane.sv",
    "rtl/mbe_bank.sv",
    "rtl/mbe_rast.sv",
    "rtl/mbe_div.sv",
    "rtl/mbe_readout.sv",
    "rtl/mbe_slice.sv",
    "rtl/mbe_axis_in.sv",
    "rtl/mbe_fifo.sv",
    "rtl/mbe_runmul.sv",
    "rtl/mbe_recip.sv",
    "rtl/mbe_xform.sv",
    "rtl/mbe_streak.sv",
    "rtl/mbe_mapper.sv",
    "rtl/mbe_skid.sv",
    "rtl/mbe_bcast.sv",
    "rtl/mbe_merge.sv",
    "rtl/mbe_regs.sv",
    "rtl/mbe_rst.sv",
    "rtl/lovat_mbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "axil_clk", "period_ns": 1.418, "target_ns": 1.418}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mbe_tb",
    "files": ["tb/mbe_tb_pkg.sv", "tb/mbe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layer11",
      "+test=bluroff",
      "+test=idle",
      "+test=random +seed=1",
      "+test=backpressure +seed=2",
      "+test=regs",
      "+test=commit",
      "+test=slopes",
      "+test=saturate",
      "+test=errors",
      "+test=resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mbe_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x256", "mbe_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/lovat_mbe/config.mk", "sdc": ["constraints/lovat_mbe.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
