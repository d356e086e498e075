{
  "top": "irc_top",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_slice_pkg.sv",
    "rtl/irc_cfg_pkg.sv",
    "rtl/irc_engine_pkg.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_cov_updater.sv",
    "rtl/irc_delay_queue.sv",
    "rtl/irc_engine.sv",
    "rtl/irc_engine_f1.sv",
    "rtl/irc_engine_f2.sv",
    "rtl/irc_engine_s.sv",
    "rtl/irc_engine_sums.sv",
    "rtl/irc_mult18.sv",
    "rtl/irc_power_tracker.sv",
    "rtl/irc_recip_seed.sv",
    "rtl/irc_slot_valid.sv",
    "rtl/irc_sram_256x128.sv",
    "rtl/irc_sram_256x32.sv",
    "rtl/irc_slice.sv",
    "rtl/irc_ahb_slave.sv",
    "rtl/irc_cfg_bridge_core.sv",
    "rtl/irc_cfg_bridge_fabric.sv",
    "rtl/irc_event_counter.sv",
    "rtl/irc_cfg_regs.sv",
    "rtl/irc_egress.sv",
    "rtl/irc_ingress.sv",
    "rtl/irc_spine_tap.sv",
    "rtl/irc_event_stage.sv",
    "rtl/irc_event_decode.sv",
    "rtl/irc_sync2.sv",
    "rtl/irc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.143,
      "target_ns": 1.143
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "irc_top_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/irc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_symbol,activity_counters",
      "+test=overrun_overlap",
      "+test=window_rewrite",
      "+test=config_writes",
      "+test=ahb_errors",
      "+test=reset_first_access,window_readback",
      "+test=short_fabric_reset,erase_alarm",
      "+test=window_sweep",
      "+test=quiet_floor,rising_floor"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_model.py",
  "macros": [
    {
      "name": "irc_slice"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/models/fakeram7_256x32.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/irc_top_func.sdc",
      "constraints/irc_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
