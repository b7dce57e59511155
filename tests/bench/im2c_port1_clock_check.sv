// Companion of the testbench's SRAM checks (IM2C_INTERNAL_CHECKS), for macros whose two ports have
// clocks of their own.
//
// The testbench notes each SRAM's selects at the rising edges of its clk0, which was the free core
// clock before each port got its own clock gate. clk0 now rises only in port 0's access cycles, so
// this check notes both selects at the rising edges of clk1 too. At an edge where only clk1 rises,
// port 0 is deselected (csb0 high), so both notes agree wherever both clocks rise.
module im2c_port1_clock_check (
  input logic clock,
  input logic select0_n,
  input logic select1_n
);
  int index = -1;

  // The same name match as the testbench's own, without counting the instance a second time.
  initial begin
    string path;
    string name;
    path = $sformatf("%m");
    for (int m = 0; m < im2c_tb.MACROS && index < 0; m++) begin
      name = im2c_tb.macro_name[m];
      for (int k = 0; k + name.len() <= path.len(); k++) begin
        if (path.substr(k, k + name.len() - 1) == name) begin
          index = m;
          break;
        end
      end
    end
    if (index < 0) im2c_tb.fail($sformatf("SRAM macro %s is none of the seven", path));
  end

  always @(posedge clock) im2c_tb.note_access(index, !select0_n, !select1_n);
endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 im2c_port1_clock_check u_port1_clock_check (.clock(clk1), .select0_n(csb0), .select1_n(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 im2c_port1_clock_check u_port1_clock_check (.clock(clk1), .select0_n(csb0), .select1_n(csb1));
