// Input lane: DDR capture at the pins and an 8-word crossing FIFO into the core clock.
module im2c_lane_in (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [11:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_flag,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  output logic        word_valid,
  output logic [23:0] word_data,        // I in 23:12, Q in 11:0
  output logic        word_is_sample,
  output logic        overflow
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_WIDTH = 3;
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam int ENTRY_WIDTH = 25;

  // CAPTURE FLOPS
  logic        capture_valid;
  logic        capture_flag;
  logic [11:0] capture_i;
  logic [11:0] capture_q;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_valid <= 1'b0;
      capture_flag <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
      capture_flag <= lane_flag;
    end
  end

  always_ff @(posedge lane_clk) begin
    capture_i <= lane_data;
  end

  // Q is plain data, but it gets a reset because the kit's only falling-edge flop is dfrtn.
  always_ff @(negedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= lane_data;
    end
  end

  // WRITE SIDE
  logic [ENTRY_WIDTH-1:0]   fifo_memory [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_sync;
  logic                     slot_taken;
  logic                     fifo_full;
  logic                     fifo_write;
  logic                     overflow_sticky;

  assign slot_taken = capture_valid | capture_flag;
  assign fifo_full = write_pointer_gray == {~read_pointer_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                            read_pointer_gray_sync[POINTER_WIDTH-3:0]};
  assign fifo_write = slot_taken & ~fifo_full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      overflow_sticky <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (slot_taken && fifo_full) begin
        overflow_sticky <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (fifo_write) begin
      fifo_memory[write_pointer[ADDRESS_WIDTH-1:0]] <= {capture_i, capture_q, capture_valid};
    end
  end

  // POINTER SYNCHRONIZERS
  logic [POINTER_WIDTH-1:0] read_pointer_gray;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_sync;

  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : gen_pointer_sync
    im2c_sync u_sync_read_pointer (
      .clk      (lane_clk),
      .rst_n    (lane_rst_n),
      .data_in  (read_pointer_gray[bit_index]),
      .data_out (read_pointer_gray_sync[bit_index])
    );

    im2c_sync u_sync_write_pointer (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (write_pointer_gray[bit_index]),
      .data_out (write_pointer_gray_sync[bit_index])
    );
  end

  im2c_sync u_sync_overflow (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (overflow_sticky),
    .data_out (overflow)
  );

  // READ SIDE
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     fifo_empty;
  logic                     fifo_pop;
  logic [ENTRY_WIDTH-1:0]   head_entry;

  assign fifo_empty = read_pointer_gray == write_pointer_gray_sync;
  assign fifo_pop = ~fifo_empty;
  assign read_pointer_next = read_pointer + 1'b1;
  assign head_entry = fifo_memory[read_pointer[ADDRESS_WIDTH-1:0]];

  // The lane reset empties the write side at the same time, so clearing the read pointer keeps
  // both sides at zero when the clear is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      word_valid <= 1'b0;
    end else if (clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_pop;
      if (fifo_pop) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      word_data <= head_entry[ENTRY_WIDTH-1:1];
      word_is_sample <= head_entry[0];
    end
  end

endmodule
