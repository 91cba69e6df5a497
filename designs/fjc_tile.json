{
  "top": "fjc_tile",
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
    "rtl/fjc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fjc_tb",
    "files": [
      "rtl/fjc_sync.sv",
      "rtl/fjc_reset_sync.sv",
      "rtl/fjc_table_ram.sv",
      "rtl/fjc_jitter_table.sv",
      "rtl/fjc_pointer.sv",
      "rtl/fjc_formation.sv",
      "rtl/fjc_preskew.sv",
      "rtl/fjc_apb_regs.sv",
      "rtl/fjc_core_regs.sv",
      "rtl/fjc_top.sv",
      "rtl/models/fakeregfile_128x64.v",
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
    ],
    "instance": "dut.u_tile_15"
  },
  "spec": "doc/interface.rst",
  "model": "model/fjc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fjc_tile_func.sdc"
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
