// Engine output register with frame tags and conjugation of inverse frames.
module im2c_fft_output
  import im2c_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [2:0]         frame_slot,        // tags of the oldest frame not yet delivered
  input  logic               frame_block_ok,
  input  logic               frame_clear,
  input  logic               frame_parity,
  output logic               out_valid,
  output logic [2:0]         out_slot,
  output logic [7:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               out_block_ok,
  output logic               out_clear,
  output logic               out_parity
);

  // CLOCK GATE
  logic output_clk;
  logic enable;

  assign enable = in_valid | out_valid;

  im2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // FRAME TAGS
  logic [2:0] current_slot;
  logic       inverse;

  assign current_slot = in_first ? frame_slot : out_slot;
  assign inverse = current_slot == SLOT_T2 || current_slot == SLOT_T4;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_slot <= SLOT_NONE;
      out_index <= '0;
      out_block_ok <= 1'b0;
      out_clear <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      out_valid <= in_valid;
      if (in_first) begin
        out_slot <= frame_slot;
        out_index <= '0;
        out_block_ok <= frame_block_ok;
        out_clear <= frame_clear;
        out_parity <= frame_parity;
      end else begin
        out_index <= out_index + 1'b1;
      end
    end
  end

  // CONJUGATION
  logic signed [15:0] negated_im;

  assign negated_im = (in_im == -16'sd32768) ? 16'sd32767 : -in_im;

  always_ff @(posedge output_clk) begin
    out_re <= in_re;
    out_im <= inverse ? negated_im : in_im;
  end

endmodule
