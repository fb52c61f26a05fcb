{
  "top": "rhea_atu",
  "files": [
    "build/eco3/src/rtl/rhea_atu_pkg.sv",
    "build/eco3/src/rtl/rhea_atu_reset_sync.sv",
    "build/eco3/src/rtl/rhea_atu_sync.sv",
    "build/eco3/src/rtl/rhea_atu_clock_gate.sv",
    "build/eco3/src/rtl/rhea_atu_tag_ram.sv",
    "build/eco3/src/rtl/rhea_atu_data_ram.sv",
    "build/eco3/src/rtl/rhea_atu_job_table.sv",
    "build/eco3/src/rtl/rhea_atu_apb.sv",
    "build/eco3/src/rtl/rhea_atu_config.sv",
    "build/eco3/src/rtl/rhea_atu_round_robin.sv",
    "build/eco3/src/rtl/rhea_atu_issue_queue.sv",
    "build/eco3/src/rtl/rhea_atu_front_end.sv",
    "build/eco3/src/rtl/rhea_atu_replay_arbiter.sv",
    "build/eco3/src/rtl/rhea_atu_request_table.sv",
    "build/eco3/src/rtl/rhea_atu_miss_queue.sv",
    "build/eco3/src/rtl/rhea_atu_migration.sv",
    "build/eco3/src/rtl/rhea_atu_bank_arbiter.sv",
    "build/eco3/src/rtl/rhea_atu_bank_read.sv",
    "build/eco3/src/rtl/rhea_atu_maintenance.sv",
    "build/eco3/src/rtl/rhea_atu_scrubber.sv",
    "build/eco3/src/rtl/rhea_atu_bank.sv",
    "build/eco3/src/rtl/rhea_atu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rhea_atu_tb",
    "files": [
      "sram/fakeram_256x128.sv",
      "sram/fakeram_256x64.sv",
      "build/eco3/src/model/rhea_atu_model_pkg.sv",
      "build/eco3/src/tb/rhea_atu_tb_pkg.sv",
      "build/eco3/src/tb/rhea_atu_tb_watchdog.sv",
      "build/eco3/src/tb/rhea_atu_tb_requester.sv",
      "build/eco3/src/tb/rhea_atu_tb_responder.sv",
      "build/eco3/src/tb/rhea_atu_tb_walker.sv",
      "build/eco3/src/tb/rhea_atu_tb_completer.sv",
      "build/eco3/src/tb/rhea_atu_tb_apb.sv",
      "build/eco3/src/tb/rhea_atu_tb_checks.sv",
      "build/eco3/src/tb/rhea_atu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss",
      "+test=cold",
      "+test=migration",
      "+test=epoch_limit",
      "+test=invalidate",
      "+test=ecc",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco3/src/model/rhea_atu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rhea_atu_func.sdc",
      "constraints/rhea_atu_eco3_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_translations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}