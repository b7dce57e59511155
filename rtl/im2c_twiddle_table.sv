// Twiddle factors of one radix-2^2 group, indexed by position in the frame.
module im2c_twiddle_table #(
  parameter int GROUP = 256,
  parameter int POSITION_WIDTH = $clog2(GROUP)
) (
  input  logic [POSITION_WIDTH-1:0] position,
  output logic signed [15:0]        cosine,
  output logic signed [15:0]        negative_sine
);

  localparam int QUARTER = GROUP / 4;
  localparam int STRIDE = 256 / GROUP;

  // QUARTER WAVE
  // Entries are round(32767 cos(2 pi m / 256)) for m = 0 to 64. The other quadrants are mirrored from them.
  function automatic int quarter_cosine(input int m);
    case (m)
      0: return 32767;
      1: return 32757;
      2: return 32728;
      3: return 32678;
      4: return 32609;
      5: return 32521;
      6: return 32412;
      7: return 32285;
      8: return 32137;
      9: return 31971;
      10: return 31785;
      11: return 31580;
      12: return 31356;
      13: return 31113;
      14: return 30852;
      15: return 30571;
      16: return 30273;
      17: return 29956;
      18: return 29621;
      19: return 29268;
      20: return 28898;
      21: return 28510;
      22: return 28105;
      23: return 27683;
      24: return 27245;
      25: return 26790;
      26: return 26319;
      27: return 25832;
      28: return 25329;
      29: return 24811;
      30: return 24279;
      31: return 23731;
      32: return 23170;
      33: return 22594;
      34: return 22005;
      35: return 21403;
      36: return 20787;
      37: return 20159;
      38: return 19519;
      39: return 18868;
      40: return 18204;
      41: return 17530;
      42: return 16846;
      43: return 16151;
      44: return 15446;
      45: return 14732;
      46: return 14010;
      47: return 13279;
      48: return 12539;
      49: return 11793;
      50: return 11039;
      51: return 10278;
      52: return 9512;
      53: return 8739;
      54: return 7962;
      55: return 7179;
      56: return 6393;
      57: return 5602;
      58: return 4808;
      59: return 4011;
      60: return 3212;
      61: return 2410;
      62: return 1608;
      63: return 804;
      default: return 0;
    endcase
  endfunction

  // FULL CIRCLE
  function automatic int cosine_of(input int m);
    int offset;
    offset = m % 64;
    case (m / 64)
      0: return quarter_cosine(offset);
      1: return -quarter_cosine(64 - offset);
      2: return -quarter_cosine(offset);
      default: return quarter_cosine(64 - offset);
    endcase
  endfunction

  function automatic int sine_of(input int m);
    int offset;
    offset = m % 64;
    case (m / 64)
      0: return quarter_cosine(64 - offset);
      1: return quarter_cosine(offset);
      2: return -quarter_cosine(64 - offset);
      default: return -quarter_cosine(offset);
    endcase
  endfunction

  // EXPONENT OF A POSITION
  // Point p of a group lies in quarter q at offset r and takes W_GROUP^(r bitrev2(q)).
  function automatic int exponent_of(input int p);
    int quarter;
    int offset;
    int reversed;
    quarter = p / QUARTER;
    offset = p % QUARTER;
    reversed = 2 * (quarter % 2) + quarter / 2;
    return offset * reversed * STRIDE;
  endfunction

  // TABLE
  function automatic logic [GROUP*32-1:0] build_entries();
    logic [GROUP*32-1:0] entries;
    int m;
    for (int p = 0; p < GROUP; p++) begin
      m = exponent_of(p);
      entries[p*32 +: 16] = 16'(-sine_of(m));
      entries[p*32 + 16 +: 16] = 16'(cosine_of(m));
    end
    return entries;
  endfunction

  localparam logic [GROUP*32-1:0] ENTRIES = build_entries();

  assign cosine = ENTRIES[position*32 + 16 +: 16];
  assign negative_sine = ENTRIES[position*32 +: 16];

endmodule
