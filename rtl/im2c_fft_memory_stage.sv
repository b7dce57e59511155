// First SDF stage, whose 128-word delay line is an SRAM.
module im2c_fft_memory_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               memory_write_enable,
  output logic [7:0]         memory_write_address,
  output logic [31:0]        memory_write_data,
  output logic               memory_read_enable,
  output logic [7:0]         memory_read_address,
  input  logic [31:0]        memory_read_data
);

  localparam int SPAN = 128;

  // The read address leads the write address by 3. A word taken from the line input in cycle T then returns
  // in cycle T + SPAN, after one cycle in the write data register and two in the read.
  localparam logic [6:0] READ_LEAD = 7'd3;

  // CLOCK GATE
  // The gate opens for a point entering now and for one cycle after any activity, as in
  // im2c_fft_stage. In that extra cycle the line holds no valid word, so the write it makes is never
  // read as data.
  logic            stage_clk;
  logic            enable;
  logic            activity;
  logic            active_last;
  logic [SPAN-1:0] line_valid;
  logic [SPAN-1:0] line_first;

  assign activity = in_valid | (|line_valid) | out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last <= 1'b0;
    end else begin
      active_last <= activity;
    end
  end

  assign enable = in_valid | active_last;

  im2c_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // POSITION IN THE FRAME
  logic [7:0] count;
  logic [7:0] position;
  logic       second_half;

  assign position = in_first ? '0 : count;
  assign second_half = count[7] & ~in_first;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

  // BUTTERFLY
  logic signed [15:0] delayed_re;
  logic signed [15:0] delayed_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  assign delayed_re = memory_read_data[31:16];
  assign delayed_im = memory_read_data[15:0];

  im2c_fft_butterfly u_butterfly (
    .a_re          (delayed_re),
    .a_im          (delayed_im),
    .b_re          (in_re),
    .b_im          (in_im),
    .rotate        (1'b0),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im)
  );

  // DELAY LINE INPUT
  always_ff @(posedge stage_clk) begin
    if (second_half) begin
      memory_write_data <= {difference_re, difference_im};
    end else begin
      memory_write_data <= {in_re, in_im};
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
    end else begin
      line_valid <= {line_valid[SPAN-2:0], in_valid};
      line_first <= {line_first[SPAN-2:0], in_first};
    end
  end

  // MEMORY PORTS
  // The SRAM clock is not gated. Both ports are disabled while the stage is stopped, and the addresses run
  // every cycle to keep the read-to-write distance whatever the gate does.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_enable <= 1'b0;
      memory_read_enable <= 1'b0;
      write_pointer <= '0;
      read_pointer <= READ_LEAD;
    end else begin
      memory_write_enable <= enable;
      memory_read_enable <= enable;
      write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign memory_write_address = {1'b0, write_pointer};
  assign memory_read_address = {1'b0, read_pointer};

  // BUTTERFLY REGISTER
  always_ff @(posedge stage_clk) begin
    if (second_half) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= line_valid[SPAN-1];
      out_first <= line_first[SPAN-1];
    end
  end

endmodule
