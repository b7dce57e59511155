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

  // B is cut into four slices, so each first-stage product has only a few partial-product rows.
  // A two-slice cut missed the slow corner by 2.3 ns after placement.
  localparam int SLICE_WIDTH = B_WIDTH / 4;
  localparam int TOP_WIDTH = B_WIDTH - 3 * SLICE_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + TOP_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // STAGE 1: SLICE PRODUCTS
  logic signed [PART_WIDTH-1:0] re_re_part [4];
  logic signed [PART_WIDTH-1:0] im_im_part [4];
  logic signed [PART_WIDTH-1:0] re_im_part [4];
  logic signed [PART_WIDTH-1:0] im_re_part [4];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 3; slice++) begin
      re_re_part[slice] <= a_re * $signed({1'b0, b_re[slice * SLICE_WIDTH +: SLICE_WIDTH]});
      im_im_part[slice] <= a_im * $signed({1'b0, b_im[slice * SLICE_WIDTH +: SLICE_WIDTH]});
      re_im_part[slice] <= a_re * $signed({1'b0, b_im[slice * SLICE_WIDTH +: SLICE_WIDTH]});
      im_re_part[slice] <= a_im * $signed({1'b0, b_re[slice * SLICE_WIDTH +: SLICE_WIDTH]});
    end
    re_re_part[3] <= a_re * $signed(b_re[B_WIDTH-1 -: TOP_WIDTH]);
    im_im_part[3] <= a_im * $signed(b_im[B_WIDTH-1 -: TOP_WIDTH]);
    re_im_part[3] <= a_re * $signed(b_im[B_WIDTH-1 -: TOP_WIDTH]);
    im_re_part[3] <= a_im * $signed(b_re[B_WIDTH-1 -: TOP_WIDTH]);
  end

  // STAGE 2: FULL PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] re_re;
  logic signed [PRODUCT_WIDTH-1:0] im_im;
  logic signed [PRODUCT_WIDTH-1:0] re_im;
  logic signed [PRODUCT_WIDTH-1:0] im_re;

  always_ff @(posedge clk) begin
    re_re <= PRODUCT_WIDTH'(re_re_part[0])
           + (PRODUCT_WIDTH'(re_re_part[1]) <<< SLICE_WIDTH)
           + (PRODUCT_WIDTH'(re_re_part[2]) <<< (2 * SLICE_WIDTH))
           + (PRODUCT_WIDTH'(re_re_part[3]) <<< (3 * SLICE_WIDTH));
    im_im <= PRODUCT_WIDTH'(im_im_part[0])
           + (PRODUCT_WIDTH'(im_im_part[1]) <<< SLICE_WIDTH)
           + (PRODUCT_WIDTH'(im_im_part[2]) <<< (2 * SLICE_WIDTH))
           + (PRODUCT_WIDTH'(im_im_part[3]) <<< (3 * SLICE_WIDTH));
    re_im <= PRODUCT_WIDTH'(re_im_part[0])
           + (PRODUCT_WIDTH'(re_im_part[1]) <<< SLICE_WIDTH)
           + (PRODUCT_WIDTH'(re_im_part[2]) <<< (2 * SLICE_WIDTH))
           + (PRODUCT_WIDTH'(re_im_part[3]) <<< (3 * SLICE_WIDTH));
    im_re <= PRODUCT_WIDTH'(im_re_part[0])
           + (PRODUCT_WIDTH'(im_re_part[1]) <<< SLICE_WIDTH)
           + (PRODUCT_WIDTH'(im_re_part[2]) <<< (2 * SLICE_WIDTH))
           + (PRODUCT_WIDTH'(im_re_part[3]) <<< (3 * SLICE_WIDTH));
  end

  // STAGE 3: REAL AND IMAGINARY SUMS
  always_ff @(posedge clk) begin
    p_re <= P_WIDTH'(re_re) - P_WIDTH'(im_im);
    p_im <= P_WIDTH'(re_im) + P_WIDTH'(im_re);
  end

endmodule
