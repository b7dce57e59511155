// Engine input select with conjugation of inverse frames.
module im2c_fft_input
  import im2c_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               source_valid,
  input  logic               source_first,
  input  logic [2:0]         source_slot,
  input  logic signed [15:0] env_re,
  input  logic signed [15:0] t2_re,
  input  logic signed [15:0] t2_im,
  input  logic signed [15:0] t3_re,
  input  logic signed [15:0] t3_im,
  input  logic signed [15:0] t4_re,
  input  logic signed [15:0] t4_im,
  input  logic signed [15:0] t5_re,
  input  logic signed [15:0] t5_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // CLOCK GATE
  logic input_clk;
  logic enable;

  assign enable = source_valid | out_valid;

  im2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // SOURCE SELECT
  logic signed [15:0] selected_re;
  logic signed [15:0] selected_im;
  logic               inverse;

  always_comb begin
    selected_re = '0;
    selected_im = '0;
    case (source_slot)
      SLOT_T1: begin
        selected_re = env_re;
      end
      SLOT_T2: begin
        selected_re = t2_re;
        selected_im = t2_im;
      end
      SLOT_T3: begin
        selected_re = t3_re;
        selected_im = t3_im;
      end
      SLOT_T4: begin
        selected_re = t4_re;
        selected_im = t4_im;
      end
      SLOT_T5: begin
        selected_re = t5_re;
        selected_im = t5_im;
      end
      default: begin
      end
    endcase
  end

  assign inverse = source_slot == SLOT_T2 || source_slot == SLOT_T4;

  // CONJUGATION
  logic signed [15:0] negated_im;

  assign negated_im = (selected_im == -16'sd32768) ? 16'sd32767 : -selected_im;

  always_ff @(posedge input_clk) begin
    out_re <= selected_re;
    out_im <= inverse ? negated_im : selected_im;
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= source_valid;
      out_first <= source_first;
    end
  end

endmodule
