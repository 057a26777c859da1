{
  "top": "srstrack",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane.sv",
    "rtl/accumulator.sv",
    "rtl/coefficient.sv",
    "rtl/estimate_buffer.sv",
    "rtl/ingress.sv",
    "rtl/scoreboard.sv",
    "rtl/sequencer.sv",
    "rtl/bank.sv",
    "rtl/crossbar.sv",
    "rtl/egress.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc.sv",
    "rtl/clock_control.sv",
    "rtl/srstrack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srstrack_tb",
    "files": [
      "tb/srstrack_model.sv",
      "tb/srstrack_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=holdoff +seed=3",
      "+test=stale +seed=4",
      "+test=readback +seed=5",
      "+test=control +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=both_resets +seed=9",
      "+test=limits +seed=10",
      "+test=mixed +seed=11",
      "+test=fabric_clock_stop +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/srstrack_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srstrack/setup.tcl",
    "sdc": [
      "constraints/srstrack.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_cycles",
    "claimed": 2080
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
