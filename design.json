{
  "top": "im2c",
  "files": [
    "rtl/im2c_pkg.sv",
    "rtl/im2c_bin_proc.sv",
    "rtl/im2c_bin_scale.sv",
    "rtl/im2c_bin_smooth.sv",
    "rtl/im2c_clock_forward.sv",
    "rtl/im2c_clock_gate.sv",
    "rtl/im2c_cmul.sv",
    "rtl/im2c_config.sv",
    "rtl/im2c_constraint.sv",
    "rtl/im2c_envelope.sv",
    "rtl/im2c_fft.sv",
    "rtl/im2c_fft_butterfly.sv",
    "rtl/im2c_fft_input.sv",
    "rtl/im2c_fft_memory_stage.sv",
    "rtl/im2c_fft_output.sv",
    "rtl/im2c_fft_sequencer.sv",
    "rtl/im2c_fft_stage.sv",
    "rtl/im2c_fft_twiddle.sv",
    "rtl/im2c_lane_in.sv",
    "rtl/im2c_recip.sv",
    "rtl/im2c_reset_sync.sv",
    "rtl/im2c_rx_align.sv",
    "rtl/im2c_sram_256x32.sv",
    "rtl/im2c_sram_512x32.sv",
    "rtl/im2c_sync.sv",
    "rtl/im2c_twiddle_table.sv",
    "rtl/im2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "tx_fclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "rx_fclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "im2c_tb",
    "files": [
      "tb/im2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=lag96",
      "+test=packets",
      "+test=scan_shift",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=reset_adapt",
      "+test=lane_edges",
      "+test=faults",
      "+test=full_scale",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/im2c_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/im2c/setup.tcl",
    "sdc": [
      "constraints/im2c_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_suppression_db",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
