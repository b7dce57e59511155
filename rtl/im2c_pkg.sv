// Shared constants of the IM2 canceller.
package im2c_pkg;

  // TRANSFORM
  localparam int LOG2N = 8;
  localparam int POINTS = 1 << LOG2N;
  localparam int BLOCK = POINTS / 2;

  // SLOT CODES
  localparam logic [2:0] SLOT_NONE = 3'd0;
  localparam logic [2:0] SLOT_T1 = 3'd1;
  localparam logic [2:0] SLOT_T2 = 3'd2;
  localparam logic [2:0] SLOT_T3 = 3'd3;
  localparam logic [2:0] SLOT_T4 = 3'd4;
  localparam logic [2:0] SLOT_T5 = 3'd5;

  // PIPELINE LATENCIES
  localparam int P_IN = 11;                  // issue to engine input
  localparam int L_E = 277;                  // engine input to first output
  localparam int LAMBDA = P_IN + L_E;
  localparam int P_W = 6;                    // engine output to memory write, at most
  localparam int P_W_POWER = 8;              // engine output to bin power write, at most

  // SLOT STARTS, CYCLES AFTER THE PERIOD START
  localparam int START_T1 = 0;
  localparam int START_T5 = 256;
  localparam int START_T4 = LAMBDA + 258;
  localparam int START_T2 = (LAMBDA + 514 > 1068 - LAMBDA) ? LAMBDA + 514 : 1068 - LAMBDA;
  localparam int START_T3 = START_T2 + LAMBDA + 130;
  localparam int PERIOD_MIN = 1496;          // earliest legal next period start

  // RECEIVE LATENCY, STAMP TO OUTPUT
  localparam int RELEASE_DELAY = 2936;

  // FIXED-POINT SHIFTS
  localparam int PW_SHIFT = 10;
  localparam int WX_SHIFT = 7;
  localparam int E_SHIFT = 4;
  localparam int C_SHIFT = 5;
  localparam int M_SHIFT = 0;
  localparam int DC_SHIFT = 9;                // bin 0 update, taken around the constraint

  // REGISTER DEFAULTS
  localparam logic [15:0] ID_VALUE = 16'h0C21;
  localparam logic [15:0] MU0_RESET = 16'h3000;
  localparam logic [15:0] DELTA_RESET = 16'h0010;
  localparam logic [2:0] POWER_SHIFT_RESET = 3'd2;
  localparam logic [3:0] ENV_SHIFT_RESET = 4'd6;

  // BIT REVERSAL
  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bitrev8[bit_index] = value[7 - bit_index];
    end
  endfunction

endpackage
