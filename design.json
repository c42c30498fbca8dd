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
      "tb/models/AND2x2_ASAP7_75t_R.v",
      "tb/models/AO21x1_ASAP7_75t_R.v",
      "tb/models/AO22x1_ASAP7_75t_R.v",
      "tb/models/DFFASRHQNx1_ASAP7_75t_R.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/models/INVx1_ASAP7_75t_R.v",
      "tb/models/OR2x2_ASAP7_75t_R.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x128.v",
      "tb/sce_tb_pkg.sv",
      "tb/sce_ref_model.sv",
      "tb/ddr_channel_model.sv",
      "tb/header_driver.sv",
      "tb/ahb_driver.sv",
      "tb/sorrento_ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ratelat",
      "+test=swap",
      "+test=hazards",
      "+test=hazards +seed=2 +boundary=100",
      "+test=mrst",
      "+test=mrst +seed=3 +rollback",
      "+test=resets",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=window +verilator+rand+reset+1 +defects",
      "+test=rewrite +verilator+rand+reset+0"
    ]
  },
  "spec": "doc/interface.rst",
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
