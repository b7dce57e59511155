// Forwarded output clock, delayed to match the output launch path.
module im2c_clock_forward (
  input  logic clk,
  output logic clk_out
);

  logic delayed_clk;

  // The delay stands in for a launch flop's clock-to-output, so the data
  // reaches the pins slightly ahead of the forwarded edge at both corners.
  sky130_fd_sc_hd__clkdlybuf4s50_1 u_delay (
    .A (clk),
    .X (delayed_clk)
  );

  sky130_fd_sc_hd__clkbuf_4 u_driver (
    .A (delayed_clk),
    .X (clk_out)
  );

endmodule
