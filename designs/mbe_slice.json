{
  "top": "mbe_slice",
  "files": [
    "rtl/mbe_pkg.sv",
    "rtl/mbe_icg.sv",
    "rtl/mbe_sync.sv",
    "rtl/mbe_rf_128x64.sv",
    "rtl/mbe_lane.sv",
    "rtl/mbe_bank.sv",
    "rtl/mbe_rast.sv",
    "rtl/mbe_div.sv",
    "rtl/mbe_readout.sv",
    "rtl/mbe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mbe_tb",
    "files": [
      "rtl/mbe_sram_256x256.sv",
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
      "rtl/lovat_mbe.sv",
      "tb/mbe_tb_pkg.sv",
      "tb/mbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mbe_slice/config.mk",
    "sdc": [
      "constraints/mbe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}