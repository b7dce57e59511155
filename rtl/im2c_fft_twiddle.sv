// Twiddle multiplier behind an even SDF stage.
module im2c_fft_twiddle #(
  parameter int GROUP = 256
) (
  input  logic               clk,             // gated clock of the stage
  input  logic               rst_n,
  input  logic               next_first,      // first tag of the point entering in_* at this edge
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               busy             // a valid point is in the multiplier
);

  localparam int POSITION_WIDTH = $clog2(GROUP);
  localparam int PRODUCT_LATENCY = 3;

  // FACTOR LOOKUP
  // The factor is registered together with the point. It is looked up from the position of the point that
  // is leaving the delay line.
  logic [POSITION_WIDTH-1:0] position_next;
  logic [POSITION_WIDTH-1:0] lookup_position;
  logic signed [15:0]        table_cosine;
  logic signed [15:0]        table_negative_sine;
  logic signed [15:0]        factor_re;
  logic signed [15:0]        factor_im;

  assign lookup_position = next_first ? '0 : position_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_next <= '0;
    end else begin
      position_next <= lookup_position + 1'b1;
    end
  end

  im2c_twiddle_table #(
    .GROUP (GROUP)
  ) u_table (
    .position      (lookup_position),
    .cosine        (table_cosine),
    .negative_sine (table_negative_sine)
  );

  always_ff @(posedge clk) begin
    factor_re <= table_cosine;
    factor_im <= table_negative_sine;
  end

  // PRODUCT
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  im2c_cmul #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_cmul (
    .clk  (clk),
    .a_re (in_re),
    .a_im (in_im),
    .b_re (factor_re),
    .b_im (factor_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // TAGS
  logic [PRODUCT_LATENCY-1:0] tag_valid;
  logic [PRODUCT_LATENCY-1:0] tag_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
    end else begin
      tag_valid <= {tag_valid[PRODUCT_LATENCY-2:0], in_valid};
      tag_first <= {tag_first[PRODUCT_LATENCY-2:0], in_first};
    end
  end

  assign busy = (|tag_valid) | out_valid;

  // ROUNDING AND SATURATION
  function automatic logic signed [15:0] round_saturate(input logic signed [32:0] product);
    logic signed [33:0] biased;
    logic signed [18:0] rounded;
    biased = 34'(product) + 34'sd16384;
    rounded = 19'(biased >>> 15);
    if (rounded > 19'sd32767) begin
      return 16'sd32767;
    end
    if (rounded < -19'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= tag_valid[PRODUCT_LATENCY-1];
      out_first <= tag_first[PRODUCT_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= round_saturate(product_re);
    out_im <= round_saturate(product_im);
  end

endmodule
