{
  "top": "rhea_atu",
  "files": [
    "rtl/rhea_atu_pkg.sv",
    "rtl/rhea_atu_reset_sync.sv",
    "rtl/rhea_atu_sync.sv",
    "rtl/rhea_atu_clock_gate.sv",
    "rtl/rhea_atu_tag_ram.sv",
    "rtl/rhea_atu_data_ram.sv",
    "rtl/rhea_atu_job_table.sv",
    "rtl/rhea_atu_apb.sv",
    "rtl/rhea_atu_config.sv",
    "rtl/rhea_atu_round_robin.sv",
    "rtl/rhea_atu_issue_queue.sv",
    "rtl/rhea_atu_front_end.sv",
    "rtl/rhea_atu_replay_arbiter.sv",
    "rtl/rhea_atu_request_table.sv",
    "rtl/rhea_atu_miss_queue.sv",
    "rtl/rhea_atu_migration.sv",
    "rtl/rhea_atu_bank_arbiter.sv",
    "rtl/rhea_atu_bank_read.sv",
    "rtl/rhea_atu_maintenance.sv",
    "rtl/rhea_atu_scrubber.sv",
    "rtl/rhea_atu_bank.sv",
    "rtl/rhea_atu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rhea_atu_tb",
    "files": [
      "sram/fakeram_256x128.sv",
      "sram/fakeram_256x64.sv",
      "model/rhea_atu_model_pkg.sv",
      "tb/rhea_atu_tb_pkg.sv",
      "tb/rhea_atu_tb_watchdog.sv",
      "tb/rhea_atu_tb_requester.sv",
      "tb/rhea_atu_tb_responder.sv",
      "tb/rhea_atu_tb_walker.sv",
      "tb/rhea_atu_tb_completer.sv",
      "tb/rhea_atu_tb_apb.sv",
      "tb/rhea_atu_tb_checks.sv",
      "tb/rhea_atu_tb.sv"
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
  "model": "model/rhea_atu_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rhea_atu_func.sdc", "constraints/rhea_atu_shift.sdc"]},
  "goal": {"figure": "bench_translations_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
