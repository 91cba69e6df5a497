{
  "top": "fjc_top",
  "files": [
    "rtl/fjc_pkg.sv",
    "rtl/fjc_clock_gate.sv",
    "rtl/fjc_delay_hop.sv",
    "rtl/fjc_exchange.sv",
    "rtl/fjc_window.sv",
    "rtl/fjc_subfilter.sv",
    "rtl/fjc_horner_step.sv",
    "rtl/fjc_output_round.sv",
    "rtl/fjc_channel.sv",
    "rtl/fjc_tile.sv",
    "rtl/fjc_sync.sv",
    "rtl/fjc_reset_sync.sv",
    "rtl/fjc_table_ram.sv",
    "rtl/fjc_jitter_table.sv",
    "rtl/fjc_pointer.sv",
    "rtl/fjc_formation.sv",
    "rtl/fjc_preskew.sv",
    "rtl/fjc_apb_regs.sv",
    "rtl/fjc_core_regs.sv",
    "rtl/fjc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "fjc_tb",
    "files": [
      "tb/fjc_tb_pkg.sv",
      "tb/fjc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reset_pulse",
      "+test=strobe",
      "+test=sequence",
      "+test=saturation",
      "+test=apb",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fjc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fjc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fjc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
