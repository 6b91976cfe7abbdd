{
  "top": "situla_rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_sram_64x64.sv",
    "rtl/rob_config_sync.sv",
    "rtl/rob_ahb_regs.sv",
    "rtl/rob_dispatch.sv",
    "rtl/rob_status.sv",
    "rtl/rob_exception.sv",
    "rtl/rob_payload.sv",
    "rtl/rob_retire_split.sv",
    "rtl/rob_retire.sv",
    "rtl/situla_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "situla_rob_tb",
    "files": [
      "rtl/sim/fakeregfile_64x64.sv",
      "tb/situla_rob_ahb_master.sv",
      "tb/situla_rob_scoreboard.sv",
      "tb/situla_rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=stream",
      "+test=faults",
      "+test=flush_epoch",
      "+test=wrap",
      "+test=config",
      "+test=ahb",
      "+test=resets",
      "+test=faults +seed=2",
      "+test=flush_epoch +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/situla_rob_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/situla_rob_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}