{
  "top": "mlb",
  "files": [
    "rtl/mlb_reset_sync.sv",
    "rtl/mlb_sync.sv",
    "rtl/mlb_clock_gate.sv",
    "rtl/mlb_ram_128x64.sv",
    "rtl/mlb_ram_64x64.sv",
    "rtl/mlb_intake.sv",
    "rtl/mlb_admit.sv",
    "rtl/mlb_bufmgr.sv",
    "rtl/mlb_sched.sv",
    "rtl/mlb_output.sv",
    "rtl/mlb_stats.sv",
    "rtl/mlb_tod.sv",
    "rtl/mlb_csr.sv",
    "rtl/mlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "tod_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlb_tb",
    "files": [
      "tb/mlb_tb_port_scheduler.sv",
      "tb/mlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_latency3",
      "+test=mixed",
      "+test=admission",
      "+test=length_errors",
      "+test=grants",
      "+test=statistics",
      "+test=buckets",
      "+test=registers",
      "+test=time_load",
      "+test=resets_alone",
      "+test=resets_together"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
