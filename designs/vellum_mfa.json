{
  "top": "vellum_mfa",
  "files": [
    "rtl/mfa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/crc8_jc.sv",
    "rtl/frame_tracker.sv",
    "rtl/slot_checker.sv",
    "rtl/overhead_decoder.sv",
    "rtl/frame_buffer.sv",
    "rtl/read_side.sv",
    "rtl/slot_tagger.sv",
    "rtl/port_regs.sv",
    "rtl/port_control.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mfa_port.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_bridge_core.sv",
    "rtl/top_regs.sv",
    "rtl/sys_timing.sv",
    "rtl/config_router.sv",
    "rtl/port_feed.sv",
    "rtl/mbist_seq.sv",
    "rtl/vellum_mfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vellum_mfa_tb",
    "files": [
      "tb/mfa_tb_pkg.sv",
      "tb/vellum_mfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=power",
      "+test=slip",
      "+test=reframe",
      "+test=lof_lom",
      "+test=jc_swap",
      "+test=port_enable",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=mbist",
      "+test=late_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/system.py",
  "macros": [
    "mfa_port",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vellum_mfa/config.mk",
    "sdc": [
      "constraints/vellum_mfa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
