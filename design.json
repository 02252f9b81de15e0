{
  "top": "zalau_dce",
  "files": [
    "rtl/zalau_clock_gate.sv",
    "rtl/zalau_config_receive.sv",
    "rtl/zalau_cosine_table.sv",
    "rtl/zalau_counters.sv",
    "rtl/zalau_dce.sv",
    "rtl/zalau_delay_ram.sv",
    "rtl/zalau_engine.sv",
    "rtl/zalau_engine_accumulate.sv",
    "rtl/zalau_engine_rotate.sv",
    "rtl/zalau_engine_tone.sv",
    "rtl/zalau_fft.sv",
    "rtl/zalau_fft_butterfly_one.sv",
    "rtl/zalau_fft_butterfly_two.sv",
    "rtl/zalau_fft_controller.sv",
    "rtl/zalau_fft_delay.sv",
    "rtl/zalau_fft_product_sum.sv",
    "rtl/zalau_fft_stage.sv",
    "rtl/zalau_fft_twiddle.sv",
    "rtl/zalau_framer.sv",
    "rtl/zalau_hann_table.sv",
    "rtl/zalau_history_ram.sv",
    "rtl/zalau_newton.sv",
    "rtl/zalau_pairing.sv",
    "rtl/zalau_peak_search.sv",
    "rtl/zalau_refine.sv",
    "rtl/zalau_registers.sv",
    "rtl/zalau_reset_synchronizer.sv",
    "rtl/zalau_result_buffer.sv",
    "rtl/zalau_sample_bank.sv",
    "rtl/zalau_sample_banks.sv",
    "rtl/zalau_sequencer.sv",
    "rtl/zalau_spectrum_bank.sv",
    "rtl/zalau_synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "zalau_dce_tb",
    "files": [
      "tb/zalau_dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=transform",
      "+test=configuration",
      "+test=compute_reset",
      "+test=bus_reset",
      "+test=reset_release",
      "+test=reset_crossing",
      "+test=stream_stop",
      "+test=flush_restart",
      "+test=back_pressure",
      "+test=marker_errors",
      "+test=folding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zalau_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zalau_dce/setup.tcl",
    "sdc": [
      "constraints/func/clocks.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}