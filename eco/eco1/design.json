{
  "top": "im2c",
  "files": [
    "build/im2c_eco1/src/rtl/im2c_pkg.sv",
    "build/im2c_eco1/src/rtl/im2c_bin_proc.sv",
    "build/im2c_eco1/src/rtl/im2c_bin_scale.sv",
    "build/im2c_eco1/src/rtl/im2c_bin_smooth.sv",
    "build/im2c_eco1/src/rtl/im2c_clock_forward.sv",
    "build/im2c_eco1/src/rtl/im2c_clock_gate.sv",
    "build/im2c_eco1/src/rtl/im2c_cmul.sv",
    "build/im2c_eco1/src/rtl/im2c_config.sv",
    "build/im2c_eco1/src/rtl/im2c_constraint.sv",
    "build/im2c_eco1/src/rtl/im2c_envelope.sv",
    "build/im2c_eco1/src/rtl/im2c_fft.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_butterfly.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_input.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_memory_stage.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_output.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_sequencer.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_stage.sv",
    "build/im2c_eco1/src/rtl/im2c_fft_twiddle.sv",
    "build/im2c_eco1/src/rtl/im2c_lane_in.sv",
    "build/im2c_eco1/src/rtl/im2c_recip.sv",
    "build/im2c_eco1/src/rtl/im2c_reset_sync.sv",
    "build/im2c_eco1/src/rtl/im2c_rx_align.sv",
    "build/im2c_eco1/src/rtl/im2c_sram_256x32.sv",
    "build/im2c_eco1/src/rtl/im2c_sram_512x32.sv",
    "build/im2c_eco1/src/rtl/im2c_sync.sv",
    "build/im2c_eco1/src/rtl/im2c_twiddle_table.sv",
    "build/im2c_eco1/src/rtl/im2c.sv"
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
      "build/im2c_eco1/src/tb/im2c_tb.sv"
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
