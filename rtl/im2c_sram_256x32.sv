// 256 x 32 SRAM with registered read data, gated port clocks and gated read data registers.
module im2c_sram_256x32 #(
  parameter bit READ0 = 1'b1             // port 0 reads; without them its read data register is left out
) (
  input  logic        clk,
  input  logic        scan_en,           // deselects both ports
  input  logic        write_enable,      // port 0
  input  logic        read0_enable,      // port 0
  input  logic [3:0]  write_mask,
  input  logic [7:0]  address0,
  input  logic [31:0] write_data,
  output logic [31:0] read0_data,        // valid two cycles after the request
  input  logic        read1_enable,      // port 1
  input  logic [7:0]  address1,
  output logic [31:0] read1_data         // valid two cycles after the request
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_pending;
  logic        read1_pending;
  logic        port0_select;
  logic        port1_select;
  logic        port0_clk;
  logic        port1_clk;

  // PORT CLOCKS
  // Each port's clock passes only in its access cycles. The selects are flop outputs of the cycle
  // before the access, so each gate passes the access cycle's whole high phase, and the read lands
  // at the falling edge of that cycle as it does on a free clock. The macros hold no scan cells and
  // need no clock in shift, so the gates' test enables are held off; with the selects also forced
  // off by scan_en, no macro is selected and no macro clock edge passes while scan_en is high.
  assign port0_select = write_enable | read0_enable;
  assign port1_select = read1_enable;

  im2c_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_select),
    .test_enable (1'b0),
    .gated_clk   (port0_clk)
  );

  im2c_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_select),
    .test_enable (1'b0),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (~port0_select | scan_en),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (address0),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (port1_clk),
    .csb1   (~port1_select | scan_en),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // READ DATA REGISTERS
  // Each port's read data register loads only in the cycle after a read, through a gate of its own.
  always_ff @(posedge clk) begin
    read1_pending <= read1_enable;
  end

  logic read1_clk;

  im2c_clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read1_pending),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read1_clk) begin
    read1_data <= macro_dout1;
  end

  if (READ0) begin : g_read0
    logic read0_clk;

    always_ff @(posedge clk) begin
      read0_pending <= read0_enable & ~write_enable;
    end

    im2c_clock_gate u_read0_gate (
      .clk         (clk),
      .enable      (read0_pending),
      .test_enable (scan_en),
      .gated_clk   (read0_clk)
    );

    always_ff @(posedge read0_clk) begin
      read0_data <= macro_dout0;
    end
  end else begin : g_no_read0
    assign read0_pending = 1'b0;
    assign read0_data = '0;
  end

  // ONE ACCESS PER PORT
  always_ff @(posedge clk) begin
    assert (!(write_enable && read0_enable))
      else $error("%m: port 0 read and write in one cycle");
    assert (READ0 || !read0_enable)
      else $error("%m: port 0 read without a port 0 read data register");
  end

endmodule
