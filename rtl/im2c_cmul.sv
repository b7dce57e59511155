// Pipelined complex multiplier with full-precision products.
module im2c_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH + 1
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a_re,
  input  logic signed [A_WIDTH-1:0] a_im,
  input  logic signed [B_WIDTH-1:0] b_re,
  input  logic signed [B_WIDTH-1:0] b_im,
  output logic signed [P_WIDTH-1:0] p_re,   // a_re b_re - a_im b_im, three cycles later
  output logic signed [P_WIDTH-1:0] p_im    // a_re b_im + a_im b_re, three cycles later
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + HIGH_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // STAGE 1: PARTIAL PRODUCTS ON THE LOW AND HIGH HALVES OF B
  logic signed [PART_WIDTH-1:0] re_re_low;
  logic signed [PART_WIDTH-1:0] re_re_high;
  logic signed [PART_WIDTH-1:0] im_im_low;
  logic signed [PART_WIDTH-1:0] im_im_high;
  logic signed [PART_WIDTH-1:0] re_im_low;
  logic signed [PART_WIDTH-1:0] re_im_high;
  logic signed [PART_WIDTH-1:0] im_re_low;
  logic signed [PART_WIDTH-1:0] im_re_high;

  always_ff @(posedge clk) begin
    re_re_low <= a_re * $signed({1'b0, b_re[LOW_WIDTH-1:0]});
    re_re_high <= a_re * $signed(b_re[B_WIDTH-1:LOW_WIDTH]);
    im_im_low <= a_im * $signed({1'b0, b_im[LOW_WIDTH-1:0]});
    im_im_high <= a_im * $signed(b_im[B_WIDTH-1:LOW_WIDTH]);
    re_im_low <= a_re * $signed({1'b0, b_im[LOW_WIDTH-1:0]});
    re_im_high <= a_re * $signed(b_im[B_WIDTH-1:LOW_WIDTH]);
    im_re_low <= a_im * $signed({1'b0, b_re[LOW_WIDTH-1:0]});
    im_re_high <= a_im * $signed(b_re[B_WIDTH-1:LOW_WIDTH]);
  end

  // STAGE 2: FULL PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] re_re;
  logic signed [PRODUCT_WIDTH-1:0] im_im;
  logic signed [PRODUCT_WIDTH-1:0] re_im;
  logic signed [PRODUCT_WIDTH-1:0] im_re;

  always_ff @(posedge clk) begin
    re_re <= PRODUCT_WIDTH'(re_re_high) * (2 ** LOW_WIDTH) + PRODUCT_WIDTH'(re_re_low);
    im_im <= PRODUCT_WIDTH'(im_im_high) * (2 ** LOW_WIDTH) + PRODUCT_WIDTH'(im_im_low);
    re_im <= PRODUCT_WIDTH'(re_im_high) * (2 ** LOW_WIDTH) + PRODUCT_WIDTH'(re_im_low);
    im_re <= PRODUCT_WIDTH'(im_re_high) * (2 ** LOW_WIDTH) + PRODUCT_WIDTH'(im_re_low);
  end

  // STAGE 3: REAL AND IMAGINARY SUMS
  always_ff @(posedge clk) begin
    p_re <= P_WIDTH'(re_re) - P_WIDTH'(im_im);
    p_im <= P_WIDTH'(re_im) + P_WIDTH'(im_re);
  end

endmodule
