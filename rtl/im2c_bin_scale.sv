// Gradient input scaled by the step mantissa and exponent.
module im2c_bin_scale
  import im2c_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic        [15:0] step,
  input  logic        [4:0]  exponent,
  output logic signed [15:0] scaled_re,   // three cycles after the inputs
  output logic signed [15:0] scaled_im
);

  localparam int PRODUCT_WIDTH = 35;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - M_SHIFT;

  function automatic logic signed [15:0] saturate16(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > 32767) begin
      return 16'sh7fff;
    end
    if (value < -32768) begin
      return -16'sh8000;
    end
    return 16'(value);
  endfunction

  // STAGE 1: HALF PRODUCTS ON THE LOW AND HIGH BYTES OF THE STEP

  logic signed [26:0] re_low;
  logic signed [26:0] re_high;
  logic signed [26:0] im_low;
  logic signed [26:0] im_high;
  logic        [4:0]  exponent_half;

  always_ff @(posedge clk) begin
    re_low <= value_re * $signed({1'b0, step[7:0]});
    re_high <= value_re * $signed({1'b0, step[15:8]});
    im_low <= value_im * $signed({1'b0, step[7:0]});
    im_high <= value_im * $signed({1'b0, step[15:8]});
    exponent_half <= exponent;
  end

  // STAGE 2: FULL PRODUCTS

  logic signed [PRODUCT_WIDTH-1:0] product_re;
  logic signed [PRODUCT_WIDTH-1:0] product_im;
  logic        [4:0]               exponent_full;

  always_ff @(posedge clk) begin
    product_re <= PRODUCT_WIDTH'(re_high) * 256 + PRODUCT_WIDTH'(re_low);
    product_im <= PRODUCT_WIDTH'(im_high) * 256 + PRODUCT_WIDTH'(im_low);
    exponent_full <= exponent_half;
  end

  // STAGE 3: SHIFT AND SATURATE

  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  assign shifted_re = SHIFTED_WIDTH'(product_re >>> M_SHIFT) >>> exponent_full;
  assign shifted_im = SHIFTED_WIDTH'(product_im >>> M_SHIFT) >>> exponent_full;

  always_ff @(posedge clk) begin
    scaled_re <= saturate16(shifted_re);
    scaled_im <= saturate16(shifted_im);
  end

endmodule
