{
  "top": "fjc_top",
  "files": [
    "build/long/rtl/fjc_pkg.sv",
    "build/long/rtl/fjc_clock_gate.sv",
    "build/long/rtl/fjc_delay_hop.sv",
    "build/long/rtl/fjc_exchange.sv",
    "build/long/rtl/fjc_window.sv",
    "build/long/rtl/fjc_subfilter.sv",
    "build/long/rtl/fjc_horner_step.sv",
    "build/long/rtl/fjc_output_round.sv",
    "build/long/rtl/fjc_channel.sv",
    "build/long/rtl/fjc_tile.sv",
    "build/long/rtl/fjc_sync.sv",
    "build/long/rtl/fjc_reset_sync.sv",
    "build/long/rtl/fjc_table_ram.sv",
    "build/long/rtl/fjc_jitter_table.sv",
    "build/long/rtl/fjc_pointer.sv",
    "build/long/rtl/fjc_formation.sv",
    "build/long/rtl/fjc_preskew.sv",
    "build/long/rtl/fjc_apb_regs.sv",
    "build/long/rtl/fjc_core_regs.sv",
    "build/long/rtl/fjc_top.sv"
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
      "build/long/tb/fjc_tb_pkg.sv",
      "build/long/tb/fjc_tb.sv"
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
      "+test=reset_pulse,long_registers,long_index_wrap,long_sequences,long_strobe",
      "+test=strobe",
      "+test=sequence",
      "+test=saturation,flag_after_apb_reset",
      "+test=sat_before_word,long_config,long_table_writes,long_resets",
      "+test=apb",
      "+test=vectors,read_into_apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/long/model/fjc_model.py",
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
