// Halving radix-2 butterfly with an optional -j turn of the partner.
module im2c_fft_butterfly (
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               rotate,          // partner taken times -j
  output logic signed [15:0] sum_re,
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,
  output logic signed [15:0] difference_im
);

  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic signed [16:0] re_plus;
  logic signed [16:0] re_minus;
  logic signed [16:0] im_plus;
  logic signed [16:0] im_minus;

  // PARTNER
  // The turned partner is (b_im, -b_re). Its sign is applied by swapping the imaginary sum and difference,
  // which avoids negating -32768.
  assign partner_re = rotate ? b_im : b_re;
  assign partner_im = rotate ? b_re : b_im;

  // SUMS AND DIFFERENCES
  assign re_plus = 17'(a_re) + 17'(partner_re);
  assign re_minus = 17'(a_re) - 17'(partner_re);
  assign im_plus = 17'(a_im) + 17'(partner_im);
  assign im_minus = 17'(a_im) - 17'(partner_im);

  // HALVING
  assign sum_re = re_plus[16:1];
  assign difference_re = re_minus[16:1];
  assign sum_im = rotate ? im_minus[16:1] : im_plus[16:1];
  assign difference_im = rotate ? im_plus[16:1] : im_minus[16:1];

endmodule
