// IM2 canceller top: lanes, envelope, transform engine, bin processor and output lane.
module im2c
  import im2c_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        tx_fclk,
  input  logic [11:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_flag,

  input  logic        rx_fclk,
  input  logic [11:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_flag,

  output logic        out_fclk,
  output logic [23:0] out_data,
  output logic        out_valid,
  output logic        out_flag
);

  // RESETS
  logic core_rst_n;
  logic tx_rst_n;
  logic rx_rst_n;
  logic tx_lane_reset;
  logic rx_lane_reset;
  logic tx_reset_source_n;
  logic rx_reset_source_n;

  im2c_reset_sync u_reset_core (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // A lane's soft reset asserts its synchronizer straight from the core register.
  assign tx_reset_source_n = rst_n & ~(tx_lane_reset & ~test_mode);
  assign rx_reset_source_n = rst_n & ~(rx_lane_reset & ~test_mode);

  im2c_reset_sync u_reset_tx (
    .clk         (tx_fclk),
    .async_rst_n (tx_reset_source_n),
    .test_mode   (test_mode),
    .rst_n       (tx_rst_n)
  );

  im2c_reset_sync u_reset_rx (
    .clk         (rx_fclk),
    .async_rst_n (rx_reset_source_n),
    .test_mode   (test_mode),
    .rst_n       (rx_rst_n)
  );

  // Chains are stitched after placement.
  assign scan_out = 8'h00;

  // TRANSMIT LANE
  logic        tx_word_valid;
  logic [23:0] tx_word_data;
  logic        tx_word_is_sample;
  logic        tx_overflow;

  im2c_lane_in u_tx_lane (
    .lane_clk       (tx_fclk),
    .lane_rst_n     (tx_rst_n),
    .lane_data      (tx_data),
    .lane_valid     (tx_valid),
    .lane_flag      (tx_flag),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (tx_lane_reset),
    .scan_en        (scan_en),
    .word_valid     (tx_word_valid),
    .word_data      (tx_word_data),
    .word_is_sample (tx_word_is_sample),
    .overflow       (tx_overflow)
  );

  // RECEIVE LANE
  logic        rx_word_valid;
  logic [23:0] rx_word_data;
  logic        rx_word_is_sample;
  logic        rx_overflow;

  im2c_lane_in u_rx_lane (
    .lane_clk       (rx_fclk),
    .lane_rst_n     (rx_rst_n),
    .lane_data      (rx_data),
    .lane_valid     (rx_valid),
    .lane_flag      (rx_flag),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (rx_lane_reset),
    .scan_en        (scan_en),
    .word_valid     (rx_word_valid),
    .word_data      (rx_word_data),
    .word_is_sample (rx_word_is_sample),
    .overflow       (rx_overflow)
  );

  // CONFIGURATION
  logic        packet_valid;
  logic        period_start;
  logic        block_paired;
  logic        period_overrun;
  logic [15:0] block_count;
  logic        adapt_enable;
  logic        adapt_reset;
  logic        lag_write;
  logic [6:0]  rx_lag;
  logic [15:0] mu0;
  logic [15:0] delta;
  logic [2:0]  power_shift;
  logic [3:0]  env_shift;
  logic        readback_valid;
  logic [23:0] readback_data;
  logic        readback_ready;

  assign packet_valid = tx_word_valid & ~tx_word_is_sample;

  im2c_config u_config (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .packet_valid    (packet_valid),
    .packet_data     (tx_word_data),
    .period_start    (period_start),
    .paired          (block_paired),
    .tx_overflow     (tx_overflow),
    .rx_overflow     (rx_overflow),
    .period_overrun  (period_overrun),
    .block_count     (block_count),
    .adapt_enable    (adapt_enable),
    .tx_lane_reset   (tx_lane_reset),
    .rx_lane_reset   (rx_lane_reset),
    .adapt_reset     (adapt_reset),
    .lag_write       (lag_write),
    .rx_lag          (rx_lag),
    .mu0             (mu0),
    .delta           (delta),
    .power_shift     (power_shift),
    .env_shift       (env_shift),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .readback_ready  (readback_ready)
  );

  // PAIRING DISTURBANCES
  logic tx_lane_reset_seen;
  logic rx_lane_reset_seen;
  logic disturb;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_lane_reset_seen <= 1'b0;
      rx_lane_reset_seen <= 1'b0;
    end else begin
      tx_lane_reset_seen <= tx_lane_reset;
      rx_lane_reset_seen <= rx_lane_reset;
    end
  end

  assign disturb = (tx_lane_reset & ~tx_lane_reset_seen)
                 | (rx_lane_reset & ~rx_lane_reset_seen)
                 | lag_write
                 | (rx_word_valid & ~rx_word_is_sample);

  // ENVELOPE
  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic [7:0]  issue_index;
  logic        issue_block_ok;
  logic        issue_clear;
  logic        issue_parity;
  logic [8:0]  rx_count;
  logic [8:0]  block_base;
  logic [15:0] env_re;

  im2c_envelope u_envelope (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (tx_lane_reset),
    .sample_valid  (tx_word_valid & tx_word_is_sample),
    .sample_i      (tx_word_data[23:12]),
    .sample_q      (tx_word_data[11:0]),
    .env_shift     (env_shift),
    .rx_count      (rx_count),
    .rx_lag        (rx_lag),
    .disturb       (disturb),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_index   (issue_index),
    .period_start  (period_start),
    .env_re        (env_re),
    .block_count   (block_count),
    .block_paired  (block_paired),
    .block_base    (block_base)
  );

  // TRANSFORM ENGINE
  logic [15:0] t2_re;
  logic [15:0] t2_im;
  logic [15:0] t3_re;
  logic [15:0] t3_im;
  logic [15:0] t4_re;
  logic [15:0] t4_im;
  logic [15:0] t5_re;
  logic [15:0] t5_im;
  logic        out_valid_engine;
  logic [2:0]  out_slot;
  logic [7:0]  out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic        out_block_ok;
  logic        out_clear;
  logic        out_parity;
  logic        period_parity;

  im2c_fft u_fft (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .period_start    (period_start),
    .block_paired    (block_paired),
    .adapt_enable    (adapt_enable),
    .adapt_reset     (adapt_reset),
    .disturb         (disturb),
    .env_re          (env_re),
    .t2_re           (t2_re),
    .t2_im           (t2_im),
    .t3_re           (t3_re),
    .t3_im           (t3_im),
    .t4_re           (t4_re),
    .t4_im           (t4_im),
    .t5_re           (t5_re),
    .t5_im           (t5_im),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_index     (issue_index),
    .issue_block_ok  (issue_block_ok),
    .issue_clear     (issue_clear),
    .issue_parity    (issue_parity),
    .out_valid       (out_valid_engine),
    .out_slot        (out_slot),
    .out_index       (out_index),
    .out_re          (out_re),
    .out_im          (out_im),
    .out_block_ok    (out_block_ok),
    .out_clear       (out_clear),
    .out_parity      (out_parity),
    .period_overrun  (period_overrun),
    .period_parity   (period_parity)
  );

  // BIN PROCESSOR
  im2c_bin_proc u_bin_proc (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_index   (issue_index),
    .issue_clear   (issue_clear),
    .issue_parity  (issue_parity),
    .out_valid     (out_valid_engine),
    .out_slot      (out_slot),
    .out_index     (out_index),
    .out_re        (out_re),
    .out_im        (out_im),
    .out_block_ok  (out_block_ok),
    .out_clear     (out_clear),
    .out_parity    (out_parity),
    .mu0           (mu0),
    .delta         (delta),
    .power_shift   (power_shift),
    .t2_re         (t2_re),
    .t2_im         (t2_im),
    .t4_re         (t4_re),
    .t4_im         (t4_im),
    .t5_re         (t5_re),
    .t5_im         (t5_im)
  );

  // RECEIVE ALIGNMENT
  logic        d_read_valid;
  logic [8:0]  d_read_address;
  logic        e_read_valid;
  logic [8:0]  e_read_address;
  logic [31:0] read1_data;
  logic        e_write_valid;
  logic [8:0]  e_write_address;
  logic [31:0] e_write_data;
  logic        release_valid;
  logic [23:0] release_data;

  im2c_rx_align u_align (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (rx_lane_reset),
    .sample_valid     (rx_word_valid & rx_word_is_sample),
    .sample_data      (rx_word_data),
    .d_read_valid     (d_read_valid),
    .d_read_address   (d_read_address),
    .e_read_valid     (e_read_valid),
    .e_read_address   (e_read_address),
    .read1_data       (read1_data),
    .e_write_valid    (e_write_valid),
    .e_write_address  (e_write_address),
    .e_write_data     (e_write_data),
    .rx_count         (rx_count),
    .release_valid    (release_valid),
    .release_data     (release_data)
  );

  // SUBTRACTION AND OUTPUT LANE
  im2c_constraint u_constraint (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .clear            (rx_lane_reset),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_index      (issue_index),
    .engine_valid     (out_valid_engine),
    .engine_slot      (out_slot),
    .engine_index     (out_index),
    .engine_re        (out_re),
    .engine_im        (out_im),
    .engine_block_ok  (out_block_ok),
    .block_base       (block_base),
    .d_read_valid     (d_read_valid),
    .d_read_address   (d_read_address),
    .e_read_valid     (e_read_valid),
    .e_read_address   (e_read_address),
    .read1_data       (read1_data),
    .e_write_valid    (e_write_valid),
    .e_write_address  (e_write_address),
    .e_write_data     (e_write_data),
    .t3_re            (t3_re),
    .t3_im            (t3_im),
    .release_valid    (release_valid),
    .release_data     (release_data),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .readback_ready   (readback_ready),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_flag         (out_flag),
    .out_fclk         (out_fclk)
  );

endmodule
