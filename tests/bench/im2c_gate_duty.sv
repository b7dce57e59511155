// Duty of every clock gate on a bench run: the share of core clock edges at which the gate passes
// the edge (its enable or test enable high). Bound to the gate wrapper, so each gate of the RTL
// prints one line at the end of the run. It checks nothing; scripts/gate_duty.py reads the lines.
module im2c_gate_duty (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  longint edges = 0;
  longint passed = 0;

  always @(posedge clk) begin
    edges++;
    if (enable || test_enable) passed++;
  end

  final $display("GATE DUTY %m %0d %0d", passed, edges);
endmodule

bind im2c_clock_gate im2c_gate_duty u_duty (.clk(clk), .enable(enable), .test_enable(test_enable));
