// Step mantissa and exponent from the bin power, MU0 and DELTA.
module im2c_recip (
  input  logic        clk,
  input  logic [15:0] power,
  input  logic [15:0] delta,
  input  logic [15:0] mu0,
  output logic [15:0] step,        // m, four cycles after power
  output logic [4:0]  exponent     // b, four cycles after power
);

  // RECIPROCAL TABLE

  // Entry f is round(2^15 / (1 + (f + 0.5) / 64)), rounded half up in integers.
  function automatic logic [63:0][14:0] reciprocal_table();
    for (int f = 0; f < 64; f++) begin
      reciprocal_table[f] = 15'(((1 << 23) + 129 + 2 * f) / (258 + 4 * f));
    end
  endfunction

  localparam logic [63:0][14:0] RECIP = reciprocal_table();

  // STAGE 1: REGULARIZED POWER

  logic [16:0] regularized;

  always_ff @(posedge clk) begin
    regularized <= {1'b0, power} + {1'b0, delta};
  end

  // STAGE 2: LEADING ONE AND TABLE

  // A zero sum gives position 0 and fraction 0, the same as a sum of 1.
  logic [16:0] leading_one;
  logic [4:0]  leading_position;
  logic [5:0]  fraction;
  logic [22:0] padded;

  always_comb begin
    for (int position = 0; position < 17; position++) begin
      leading_one[position] = regularized[position] & ~|(regularized >> (position + 1));
    end
  end

  always_comb begin
    leading_position = '0;
    for (int position = 0; position < 17; position++) begin
      if (leading_one[position]) begin
        leading_position = leading_position | 5'(position);
      end
    end
  end

  assign padded = {regularized, 6'b0};

  always_comb begin
    fraction = '0;
    for (int position = 0; position < 17; position++) begin
      if (leading_one[position]) begin
        fraction = fraction | padded[position +: 6];
      end
    end
  end

  logic [14:0] reciprocal;
  logic [4:0]  exponent_table;

  always_ff @(posedge clk) begin
    reciprocal <= RECIP[fraction];
    exponent_table <= leading_position;
  end

  // STAGE 3: HALF PRODUCTS OF MU0

  logic [23:0] product_low;
  logic [22:0] product_high;
  logic [4:0]  exponent_product;

  always_ff @(posedge clk) begin
    product_low <= mu0 * reciprocal[7:0];
    product_high <= mu0 * reciprocal[14:8];
    exponent_product <= exponent_table;
  end

  // STAGE 4: STEP

  logic [30:0] product;

  assign product = (31'(product_high) << 8) + 31'(product_low);

  always_ff @(posedge clk) begin
    step <= product[30:15];
    exponent <= exponent_product;
  end

endmodule
