{
  "top": "load_order_checker",
  "files": [
    "rtl/checker_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/filter_sram.sv",
    "rtl/replay_sram.sv",
    "rtl/intake_lane.sv",
    "rtl/intake_crossbar.sv",
    "rtl/filter_bank.sv",
    "rtl/snoop_port.sv",
    "rtl/element_window.sv",
    "rtl/squash_select.sv",
    "rtl/replay_engine.sv",
    "rtl/retire_unit.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/load_order_checker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "load_order_checker_tb",
    "files": [
      "tb/load_order_checker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=errors",
      "+test=review",
      "+test=fullset",
      "+test=window",
      "+test=corners",
      "+test=races"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_allocations_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Verifying Transaction Ordering Properties in Unbounded Multi-Bus Networks (Jones and Gopalakrishnan, FMCAD 2000)"
    ]
  }
}
