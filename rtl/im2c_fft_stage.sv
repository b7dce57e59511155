// Radix-2^2 SDF stage with a flop delay line.
module im2c_fft_stage #(
  parameter int SPAN = 64,
  parameter bit ROTATE = 1'b0,         // even stage
  parameter bit TWIDDLE = 1'b0         // twiddle multiplier behind the butterfly
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam int COUNT_WIDTH = SPAN_BIT + 1 + int'(ROTATE);

  // CLOCK GATE
  // The gate opens for a point entering now and for one cycle after any activity. A flop of last
  // cycle's activity stands in for the line's valid bits: their wide OR reached every gate clone late,
  // from flops clocked after the gates. Every valid bit moves only on a gated edge, so a point that
  // is in the stage now was entering it, or was in it, one cycle ago.
  logic             stage_clk;
  logic             enable;
  logic             activity;
  logic             active_last;
  logic [SPAN-1:0]  line_valid;
  logic [SPAN-1:0]  line_first;
  logic             butterfly_valid;
  logic             twiddle_busy;

  assign activity = in_valid | (|line_valid) | butterfly_valid | twiddle_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last <= 1'b0;
    end else begin
      active_last <= activity;
    end
  end

  assign enable = in_valid | active_last;

  im2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // POSITION IN THE FRAME
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] position;
  logic                   second_half;
  logic                   rotate;

  // The halves are decoded straight from the counter flops to keep the wide operand selects near a register.
  // The first point of a frame always falls in the first half, where rotate has no effect.
  assign position = in_first ? '0 : count;
  assign second_half = count[SPAN_BIT] & ~in_first;
  assign rotate = ROTATE & count[COUNT_WIDTH-1];

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // BUTTERFLY
  logic signed [15:0] line_re [SPAN];
  logic signed [15:0] line_im [SPAN];
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  im2c_fft_butterfly u_butterfly (
    .a_re          (line_re[SPAN-1]),
    .a_im          (line_im[SPAN-1]),
    .b_re          (in_re),
    .b_im          (in_im),
    .rotate        (rotate),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  // DELAY LINE
  // Every point's tags enter the line in both halves. The line therefore gives out exactly what it took
  // SPAN cycles earlier.
  always_ff @(posedge stage_clk) begin
    if (second_half) begin
      line_re[0] <= difference_re;
      line_im[0] <= difference_im;
    end else begin
      line_re[0] <= in_re;
      line_im[0] <= in_im;
    end
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
    end else begin
      line_valid[0] <= in_valid;
      line_first[0] <= in_first;
      for (int i = 1; i < SPAN; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_first[i] <= line_first[i-1];
      end
    end
  end

  // BUTTERFLY REGISTER
  logic               butterfly_first;
  logic signed [15:0] butterfly_re;
  logic signed [15:0] butterfly_im;

  always_ff @(posedge stage_clk) begin
    if (second_half) begin
      butterfly_re <= sum_re;
      butterfly_im <= sum_im;
    end else begin
      butterfly_re <= line_re[SPAN-1];
      butterfly_im <= line_im[SPAN-1];
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      butterfly_first <= 1'b0;
    end else begin
      butterfly_valid <= line_valid[SPAN-1];
      butterfly_first <= line_first[SPAN-1];
    end
  end

  // TWIDDLE
  if (TWIDDLE) begin : g_twiddle
    im2c_fft_twiddle #(
      .GROUP (4 * SPAN)
    ) u_twiddle (
      .clk        (stage_clk),
      .rst_n      (rst_n),
      .next_first (line_first[SPAN-1]),
      .in_valid   (butterfly_valid),
      .in_first   (butterfly_first),
      .in_re      (butterfly_re),
      .in_im      (butterfly_im),
      .out_valid  (out_valid),
      .out_first  (out_first),
      .out_re     (out_re),
      .out_im     (out_im),
      .busy       (twiddle_busy)
    );
  end else begin : g_direct
    assign out_valid = butterfly_valid;
    assign out_first = butterfly_first;
    assign out_re = butterfly_re;
    assign out_im = butterfly_im;
    assign twiddle_busy = 1'b0;
  end

endmodule
