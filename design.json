{
  "top": "pewaukee_rtwt",
  "files": [
    "rtl/rtwt_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_div2.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/event_counter.sv",
    "rtl/clk_rst.sv",
    "rtl/link_cdc.sv",
    "rtl/ba_assembler.sv",
    "rtl/trunc_unit.sv",
    "rtl/sched_engine.sv",
    "rtl/quiet_arm.sv",
    "rtl/desc_ingress.sv",
    "rtl/axil_regs.sv",
    "rtl/ba_recon.sv",
    "rtl/retry_mgr.sv",
    "rtl/pewaukee_rtwt.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lnk6_clk",
      "period_ns": 1.5625,
      "target_ns": 1.5625
    },
    {
      "port": "lnk5_clk",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "lnk2_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk2_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pewaukee_rtwt_tb",
    "files": [
      "sim/asap7_cells.sv",
      "tb/rtwt_tb_pkg.sv",
      "tb/rtwt_scoreboard_pkg.sv",
      "tb/rtwt_link_agent.sv",
      "tb/pewaukee_rtwt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_links",
      "+test=reset_start +verilator+rand+reset+1",
      "+test=gating",
      "+test=trunc",
      "+test=recon",
      "+test=retry",
      "+test=sched_quiet",
      "+test=axil",
      "+test=models"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtwt_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ba_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Asynchronous Circuit Design, Lecture 9: Applications"
    ]
  }
}