// Smoothed bin power from the energy of a new spectrum point.
module im2c_bin_smooth
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic [32:0] energy,        // re^2 + im^2, never negative
  input  logic [15:0] previous,
  input  logic        clear,
  input  logic [2:0]  power_shift,
  output logic [15:0] power          // three cycles after the inputs
);

  // STAGE 1: NEW POINT POWER AND DIFFERENCE

  logic [32:0] energy_shifted;
  logic [15:0] instant;

  assign energy_shifted = energy >> PW_SHIFT;
  assign instant = (energy_shifted > 33'd65535) ? 16'hffff : energy_shifted[15:0];

  logic signed [16:0] difference;
  logic        [15:0] instant_difference;
  logic        [15:0] previous_difference;
  logic               clear_difference;

  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, instant}) - $signed({1'b0, previous});
    instant_difference <= instant;
    previous_difference <= previous;
    clear_difference <= clear;
  end

  // STAGE 2: CORRECTION

  logic signed [16:0] correction;
  logic        [15:0] instant_correction;
  logic        [15:0] previous_correction;
  logic               clear_correction;

  always_ff @(posedge clk) begin
    correction <= difference >>> power_shift;
    instant_correction <= instant_difference;
    previous_correction <= previous_difference;
    clear_correction <= clear_difference;
  end

  // STAGE 3: NEW POWER

  // The sum always lies between the old and the new point power, so 16 bits hold it.
  always_ff @(posedge clk) begin
    if (clear_correction) begin
      power <= instant_correction;
    end else begin
      power <= previous_correction + correction[15:0];
    end
  end

endmodule
