// Unit testbench of the first engine stage and its SRAM delay line, with resets in mid-frame.
`timescale 1ns / 1ps

module im2c_fft_memory_stage_tb;

  localparam int POINTS = 256;
  localparam int HALF = 128;
  localparam int FRAMES = 24;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic signed [15:0] in_re = '0;
  logic signed [15:0] in_im = '0;
  logic               out_valid;
  logic               out_first;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;
  logic               write_enable;
  logic [7:0]         write_address;
  logic [31:0]        write_data;
  logic               read_enable;
  logic [7:0]         read_address;
  logic [31:0]        read_data;

  im2c_fft_memory_stage dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .in_valid             (in_valid),
    .in_first             (in_first),
    .in_re                (in_re),
    .in_im                (in_im),
    .out_valid            (out_valid),
    .out_first            (out_first),
    .out_re               (out_re),
    .out_im               (out_im),
    .memory_write_enable  (write_enable),
    .memory_write_address (write_address),
    .memory_write_data    (write_data),
    .memory_read_enable   (read_enable),
    .memory_read_address  (read_address),
    .memory_read_data     (read_data)
  );

  im2c_sram_256x32 u_delay (
    .clk          (clk),
    .write_enable (write_enable),
    .read0_enable (1'b0),
    .write_mask   (4'b1111),
    .address0     (write_address),
    .write_data   (write_data),
    .read0_data   (),
    .read1_enable (read_enable),
    .address1     (read_address),
    .read1_data   (read_data)
  );

  // MESSAGES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("im2c_fft_memory_stage_tb: cycle %0d: %s", cycle, message);
  endfunction

  // REFERENCE
  // Each expected word carries the cycle of the input it waits for, so every output must
  // follow that input by the same latency.
  logic [31:0] expect_word [$];
  bit          expect_first [$];
  int          expect_reference [$];
  logic [31:0] frame_words [POINTS];
  int          frame_points = 0;
  int          latency = -1;
  int          outputs_checked = 0;
  int          frames_lost = 0;

  function automatic logic [31:0] halve_sum(logic [31:0] a, logic [31:0] b);
    logic signed [16:0] re = 17'(signed'(a[31:16])) + 17'(signed'(b[31:16]));
    logic signed [16:0] im = 17'(signed'(a[15:0])) + 17'(signed'(b[15:0]));
    return {re[16:1], im[16:1]};
  endfunction

  function automatic logic [31:0] halve_difference(logic [31:0] a, logic [31:0] b);
    logic signed [16:0] re = 17'(signed'(a[31:16])) - 17'(signed'(b[31:16]));
    logic signed [16:0] im = 17'(signed'(a[15:0])) - 17'(signed'(b[15:0]));
    return {re[16:1], im[16:1]};
  endfunction

  // A point enters at the rising edge that ends its cycle.
  function automatic void take_point(logic [31:0] word, bit first);
    if (first) frame_points = 0;
    frame_words[frame_points] = word;
    if (frame_points >= HALF) begin
      expect_word.push_back(halve_sum(frame_words[frame_points - HALF], word));
      expect_first.push_back(frame_points == HALF);
      expect_reference.push_back(cycle);
    end
    frame_points++;
    if (frame_points == POINTS) begin
      for (int k = 0; k < HALF; k++) begin
        expect_word.push_back(halve_difference(frame_words[k], frame_words[k + HALF]));
        expect_first.push_back(1'b0);
        expect_reference.push_back(cycle + 1 + k);
      end
      frame_points = 0;
    end
  endfunction

  function automatic void check_output();
    int measured;
    if (expect_word.size() == 0) begin
      fail($sformatf("output %h %h with nothing expected", out_re, out_im));
      return;
    end
    measured = cycle - expect_reference[0];
    if (latency < 0) latency = measured;
    if (measured != latency) fail($sformatf("output after %0d cycles, earlier outputs after %0d", measured, latency));
    if ({out_re, out_im} !== expect_word[0] || out_first !== expect_first[0]) begin
      fail($sformatf("output %h %h first %b, expected %h first %b", out_re, out_im, out_first, expect_word[0],
                     expect_first[0]));
    end
    void'(expect_word.pop_front());
    void'(expect_first.pop_front());
    void'(expect_reference.pop_front());
    outputs_checked++;
  endfunction

  // CHECKS AT EACH EDGE
  // Inputs change 1 ns after the edge, so the values seen here are the ones the edge samples.
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid === 1'b1) check_output();
      if (in_valid) take_point({in_re, in_im}, in_first);
    end
  end

  // While the stage is in reset the delay line takes no access and nothing leaves.
  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      #1;
      if (!rst_n && (write_enable !== 1'b0 || read_enable !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("in reset: write enable %b, read enable %b, out_valid %b", write_enable, read_enable, out_valid));
      end
    end
  end

  // STIMULUS
  task automatic drive_frame(int gap);
    for (int k = 0; k < POINTS; k++) begin
      in_valid = 1'b1;
      in_first = (k == 0);
      in_re = 16'($urandom);
      in_im = 16'($urandom);
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = 16'($urandom);
    in_im = 16'($urandom);
    repeat (gap) begin
      @(posedge clk);
      #1;
    end
  endtask

  // rst_n falls between edges while points are entering and holds for hold_cycles edges, with a point
  // offered at each of them. It rises 1 ns after the last, and a frame starts in the first cycle after.
  task automatic reset_in_frame(int points_before, int hold_cycles);
    for (int k = 0; k < points_before; k++) begin
      in_valid = 1'b1;
      in_first = (k == 0);
      in_re = 16'($urandom);
      in_im = 16'($urandom);
      @(posedge clk);
      #1;
    end
    #2;
    rst_n = 1'b0;
    expect_word.delete();
    expect_first.delete();
    expect_reference.delete();
    frame_points = 0;
    frames_lost++;
    for (int k = 0; k < hold_cycles; k++) begin
      in_valid = 1'b1;
      in_first = (k == 0);
      in_re = 16'($urandom);
      in_im = 16'($urandom);
      @(posedge clk);
      #1;
    end
    rst_n = 1'b1;
  endtask

  // MAIN SEQUENCE
  int gaps [] = '{1, 2, 5, 127, 128, 129, 300};

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    // Back-to-back frames, then frames with gaps that close the gate
    for (int n = 0; n < FRAMES / 2; n++) drive_frame(0);
    foreach (gaps[g]) drive_frame(gaps[g]);

    // Resets in the first half, in the second half and in the drain of a frame
    reset_in_frame(60, 3);
    drive_frame(0);
    drive_frame(0);
    reset_in_frame(POINTS - 40, 1);
    drive_frame(10);
    drive_frame(POINTS + 50);
    drive_frame(0);
    reset_in_frame(0, 5);
    drive_frame(400);

    if (expect_word.size() != 0) fail($sformatf("%0d expected outputs never left", expect_word.size()));
    if (outputs_checked == 0) fail("no output was checked");
    $display("im2c_fft_memory_stage_tb: %0d outputs checked at latency %0d, %0d frames cut by reset, %0d errors",
             outputs_checked, latency, frames_lost, errors);
    if (errors != 0) $fatal(1, "im2c_fft_memory_stage_tb: FAIL");
    $display("im2c_fft_memory_stage_tb: PASS");
    $finish;
  end

endmodule

// Behavioural stand-in for the kit clock gate: the enable is latched while the clock is low.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
