`timescale 1ns / 1ps

module xreset_tb;

  localparam real CORE_PERIOD = 11.111;
  localparam real LANE_PERIOD = 16.276;
  localparam integer RESET_LANE_CYCLES = 8;
  localparam integer RUN_CORE_CYCLES = 400;
  localparam integer OUTPUT_BITS = 35;

  reg core_clk;
  reg tx_fclk;
  reg rx_fclk;
  reg rst_n;
  reg clocks_running = 1'b0;
  wire [7:0] scan_out;
  wire out_fclk;
  wire [23:0] out_data;
  wire out_valid;
  wire out_flag;
  wire [OUTPUT_BITS-1:0] outputs = {scan_out, out_data, out_flag, out_valid, out_fclk};

  integer unknown_samples [0:OUTPUT_BITS-1];
  real first_unknown_ns [0:OUTPUT_BITS-1];
  string first_unknown_phase [0:OUTPUT_BITS-1];
  string phase;
  integer samples = 0;
  integer unknown_bits;
  integer bit_index;
  integer cycle;

  // DESIGN

  // Functional mode, idle lanes
  im2c dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .tx_fclk   (tx_fclk),
    .tx_data   (12'd0),
    .tx_valid  (1'b0),
    .tx_flag   (1'b0),
    .rx_fclk   (rx_fclk),
    .rx_data   (12'd0),
    .rx_valid  (1'b0),
    .rx_flag   (1'b0),
    .out_fclk  (out_fclk),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_flag  (out_flag)
  );

  function automatic string bit_name(input integer index);
    if (index == 0) return "out_fclk";
    if (index == 1) return "out_valid";
    if (index == 2) return "out_flag";
    if (index < 27) return $sformatf("out_data[%0d]", index - 3);
    return $sformatf("scan_out[%0d]", index - 27);
  endfunction

  task automatic sample;
    samples = samples + 1;
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if (outputs[index] === 1'bx || outputs[index] === 1'bz) begin
        if (unknown_samples[index] == 0) begin
          first_unknown_ns[index] = $realtime;
          first_unknown_phase[index] = phase;
        end
        unknown_samples[index] = unknown_samples[index] + 1;
      end
    end
  endtask

  // CLOCKS

  // The lane clocks start at phases unrelated to the core clock and to each other.
  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    tx_fclk = 1'b0;
    wait (clocks_running);
    #3.1;
    forever #(LANE_PERIOD / 2) tx_fclk = ~tx_fclk;
  end

  initial begin
    rx_fclk = 1'b0;
    wait (clocks_running);
    #7.7;
    forever #(LANE_PERIOD / 2) rx_fclk = ~rx_fclk;
  end

  // Outputs are sampled in the middle of every core cycle, well after the unit delays settle.
  always @(negedge core_clk)
    if (clocks_running)
      sample;

  // RESET

  // Every flop starts unknown. rst_n is asserted with the clocks stopped, which must settle the
  // outputs alone, then held over a few cycles of every clock and released between edges.
  initial begin
    for (int index = 0; index < OUTPUT_BITS; index++)
      unknown_samples[index] = 0;

    #1 rst_n = 1'b0;
    #9 phase = "reset, clocks stopped";
    sample;

    phase = "reset";
    clocks_running = 1'b1;
    #(RESET_LANE_CYCLES * LANE_PERIOD + 2.3);
    rst_n = 1'b1;
    phase = "after release";

    for (cycle = 0; cycle < RUN_CORE_CYCLES; cycle++)
      @(posedge core_clk);
    @(negedge core_clk);
    #1;

    // RESULT

    unknown_bits = 0;
    for (bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
      if (unknown_samples[bit_index] != 0) begin
        unknown_bits = unknown_bits + 1;
        $display("unknown %s in %0d of %0d samples, first at %.1f ns (%s)", bit_name(bit_index),
                 unknown_samples[bit_index], samples, first_unknown_ns[bit_index],
                 first_unknown_phase[bit_index]);
      end
    end
    if (unknown_bits != 0)
      $display("XRESET FAIL %0d of %0d output bits unknown", unknown_bits, OUTPUT_BITS);
    else
      $display("XRESET PASS %0d output bits known in %0d samples", OUTPUT_BITS, samples);
    $finish;
  end

endmodule
