{
  "top": "mlb",
  "files": [
    "build/eco/src/rtl/mlb_reset_sync.sv",
    "build/eco/src/rtl/mlb_sync.sv",
    "build/eco/src/rtl/mlb_clock_gate.sv",
    "build/eco/src/rtl/mlb_ram_128x64.sv",
    "build/eco/src/rtl/mlb_ram_64x64.sv",
    "build/eco/src/rtl/mlb_intake.sv",
    "build/eco/src/rtl/mlb_admit.sv",
    "build/eco/src/rtl/mlb_bufmgr.sv",
    "build/eco/src/rtl/mlb_sched.sv",
    "build/eco/src/rtl/mlb_output.sv",
    "build/eco/src/rtl/mlb_stats.sv",
    "build/eco/src/rtl/mlb_tod.sv",
    "build/eco/src/rtl/mlb_csr.sv",
    "build/eco/src/rtl/mlb.sv"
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
      "build/eco/src/tb/mlb_tb_port_scheduler.sv",
      "build/eco/src/tb/mlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=workload_latency3 +cases=build/eco/src/tests/cases/",
      "+test=mixed +cases=build/eco/src/tests/cases/",
      "+test=admission +cases=build/eco/src/tests/cases/",
      "+test=length_errors +cases=build/eco/src/tests/cases/",
      "+test=grants +cases=build/eco/src/tests/cases/",
      "+test=statistics +cases=build/eco/src/tests/cases/",
      "+test=buckets +cases=build/eco/src/tests/cases/",
      "+test=registers +cases=build/eco/src/tests/cases/",
      "+test=time_load +cases=build/eco/src/tests/cases/",
      "+test=resets_alone +cases=build/eco/src/tests/cases/",
      "+test=resets_together +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mlb_model.py",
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
