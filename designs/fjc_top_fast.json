{
  "top": "fjc_top",
  "files": [
    "build/eco/rtl/fjc_pkg.sv",
    "build/eco/rtl/fjc_clock_gate.sv",
    "build/eco/rtl/fjc_delay_hop.sv",
    "build/eco/rtl/fjc_exchange.sv",
    "build/eco/rtl/fjc_window.sv",
    "build/eco/rtl/fjc_subfilter.sv",
    "build/eco/rtl/fjc_horner_step.sv",
    "build/eco/rtl/fjc_output_round.sv",
    "build/eco/rtl/fjc_channel.sv",
    "build/eco/rtl/fjc_tile.sv",
    "build/eco/rtl/fjc_sync.sv",
    "build/eco/rtl/fjc_reset_sync.sv",
    "build/eco/rtl/fjc_table_ram.sv",
    "build/eco/rtl/fjc_jitter_table.sv",
    "build/eco/rtl/fjc_pointer.sv",
    "build/eco/rtl/fjc_formation.sv",
    "build/eco/rtl/fjc_preskew.sv",
    "build/eco/rtl/fjc_apb_regs.sv",
    "build/eco/rtl/fjc_core_regs.sv",
    "build/eco/rtl/fjc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/eco/tb/fjc_tb_pkg.sv",
      "build/eco/tb/fjc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps,clear_after_core_reset",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reset_pulse",
      "+test=strobe",
      "+test=sequence",
      "+test=saturation,flag_after_apb_reset",
      "+test=sat_before_word",
      "+test=apb",
      "+test=vectors,read_into_apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/model/fjc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fjc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fjc_top_fast_func.sdc"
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
