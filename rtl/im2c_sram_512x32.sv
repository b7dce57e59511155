// 512 x 32 SRAM with registered read data.
module im2c_sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,      // port 0
  input  logic        read0_enable,      // port 0
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data,
  output logic [31:0] read0_data,        // valid two cycles after the request
  input  logic        read1_enable,      // port 1
  input  logic [8:0]  address1,
  output logic [31:0] read1_data         // valid two cycles after the request
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read0_pending;
  logic        read1_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~(write_enable | read0_enable)),
    .web0   (~write_enable),
    .wmask0 (write_mask),
    .addr0  (address0),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~read1_enable),
    .addr1  (address1),
    .dout1  (macro_dout1)
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    read0_pending <= read0_enable & ~write_enable;
    read1_pending <= read1_enable;
  end

  always_ff @(posedge clk) begin
    if (read0_pending) begin
      read0_data <= macro_dout0;
    end
    if (read1_pending) begin
      read1_data <= macro_dout1;
    end
  end

  // ONE ACCESS PER PORT
  always_ff @(posedge clk) begin
    assert (!(write_enable && read0_enable))
      else $error("%m: port 0 read and write in one cycle");
  end

endmodule
