{
  "top": "rtu_port",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_sram_256x64.sv",
    "rtl/rtu_sram_256x32.sv",
    "rtl/rtu_rf_128x64.sv",
    "rtl/rtu_lookup.sv",
    "rtl/rtu_select.sv",
    "rtl/rtu_decision.sv",
    "rtl/rtu_port_cfg.sv",
    "rtl/rtu_egress_age.sv",
    "rtl/rtu_egress_arbiter.sv",
    "rtl/rtu_egress_free.sv",
    "rtl/rtu_egress_vl.sv",
    "rtl/rtu_egress.sv",
    "rtl/rtu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtu_tb",
    "files": [
      "rtl/rtu_reset.sv",
      "rtl/rtu_timebase.sv",
      "rtl/rtu_status.sv",
      "rtl/rtu_limiter.sv",
      "rtl/rtu_cfg_decoder.sv",
      "rtl/rtu_top.sv",
      "tb/rtu_model_pkg.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port_0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=select",
      "+test=limiter",
      "+test=queues",
      "+test=aging",
      "+test=wrap",
      "+test=resets",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=select +seed=2",
      "+test=queues +seed=2"
    ],
    "seconds": 12
  },
  "spec": "doc/interface.rst",
  "model": "tb/rtu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_port/setup.tcl",
    "sdc": [
      "constraints/rtu_port_func.sdc",
      "constraints/rtu_port_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
