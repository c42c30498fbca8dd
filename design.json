{
  "top": "sorrento_ce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_ctrl.sv",
    "rtl/scan_clock_mux.sv",
    "rtl/ahb_regs.sv",
    "rtl/job_ctrl.sv",
    "rtl/tracker_bank.sv",
    "rtl/redirect_lane.sv",
    "rtl/redirect.sv",
    "rtl/walker.sv",
    "rtl/chan_slice.sv",
    "rtl/sorrento_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "frst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorrento_ce_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/sce_ref_model.sv",
      "tb/ddr_channel_model.sv",
      "tb/ahb_driver.sv",
      "tb/header_driver.sv",
      "tb/sorrento_ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=smoke"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
