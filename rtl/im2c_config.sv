// Configuration packets, registers, soft resets and the readback queue.
module im2c_config
  import im2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        packet_valid,
  input  logic [23:0] packet_data,
  input  logic        period_start,

  input  logic        paired,
  input  logic        tx_overflow,
  input  logic        rx_overflow,
  input  logic        period_overrun,
  input  logic [15:0] block_count,

  output logic        adapt_enable,
  output logic        tx_lane_reset,
  output logic        rx_lane_reset,
  output logic        adapt_reset,
  output logic        lag_write,
  output logic [6:0]  rx_lag,

  output logic [15:0] mu0,
  output logic [15:0] delta,
  output logic [2:0]  power_shift,
  output logic [3:0]  env_shift,

  output logic        readback_valid,
  output logic [23:0] readback_data,
  input  logic        readback_ready
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_RX_LAG = 6'h02;
  localparam logic [5:0] ADDRESS_MU0 = 6'h03;
  localparam logic [5:0] ADDRESS_DELTA = 6'h04;
  localparam logic [5:0] ADDRESS_SHIFTS = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS = 6'h06;
  localparam logic [5:0] ADDRESS_BLOCKS = 6'h07;

  localparam logic [1:0] OPERATION_WRITE = 2'b01;
  localparam logic [1:0] OPERATION_READ = 2'b10;

  localparam logic [6:0] RX_LAG_MAX = 7'd96;
  localparam logic [3:0] ENV_SHIFT_MAX = 4'd8;

  // A reset bit reads 1 for RESET_BUSY cycles and its lane reset level is held for the first
  // RESET_HOLD of them, which leaves time for the lane synchronizer to release.
  localparam int RESET_BUSY = 16;
  localparam int RESET_HOLD = 12;

  // PACKET REGISTER
  logic        packet_pending;
  logic [1:0]  packet_operation;
  logic [5:0]  packet_address;
  logic [15:0] packet_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_pending <= 1'b0;
    end else begin
      packet_pending <= packet_valid;
    end
  end

  // Each register group of this unit loads only under its own load enable, a flop or a decode of
  // flops, and is clocked through a gate with that enable: packets, register writes, the period's
  // copy of the adaptation registers and the readback words come seldom.
  logic packet_clk;

  im2c_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_operation <= packet_data[23:22];
    packet_address <= packet_data[21:16];
    packet_value <= packet_data[15:0];
  end

  // DECODE
  logic register_write;
  logic register_read;
  logic write_control;
  logic write_rx_lag;
  logic write_mu0;
  logic write_delta;
  logic write_shifts;

  assign register_write = packet_pending & (packet_operation == OPERATION_WRITE);
  assign register_read = packet_pending & (packet_operation == OPERATION_READ);
  assign write_control = register_write & (packet_address == ADDRESS_CONTROL);
  assign write_rx_lag = register_write & (packet_address == ADDRESS_RX_LAG);
  assign write_mu0 = register_write & (packet_address == ADDRESS_MU0);
  assign write_delta = register_write & (packet_address == ADDRESS_DELTA);
  assign write_shifts = register_write & (packet_address == ADDRESS_SHIFTS);

  // WRITABLE REGISTERS
  logic [15:0] mu0_register;
  logic [15:0] delta_register;
  logic [2:0]  power_shift_register;
  logic [3:0]  env_shift_register;
  logic        register_clk;

  // These registers reset to values other than zero, so their gates also open while rst_n is low:
  // the reset then acts at the clock edges of the reset as it does on a free clock, also in a
  // two-state simulation whose reset starts low and has no falling edge.
  im2c_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_enable <= 1'b1;
      rx_lag <= '0;
      mu0_register <= MU0_RESET;
      delta_register <= DELTA_RESET;
      power_shift_register <= POWER_SHIFT_RESET;
      env_shift_register <= ENV_SHIFT_RESET;
    end else begin
      if (write_control) begin
        adapt_enable <= packet_value[0];
      end

      if (write_rx_lag) begin
        rx_lag <= (packet_value > 16'(RX_LAG_MAX)) ? RX_LAG_MAX : packet_value[6:0];
      end

      if (write_mu0) begin
        mu0_register <= packet_value;
      end

      if (write_delta) begin
        delta_register <= packet_value;
      end

      if (write_shifts) begin
        power_shift_register <= (packet_value[2:0] == 3'd0) ? 3'd1 : packet_value[2:0];
        env_shift_register <= (packet_value[7:4] > ENV_SHIFT_MAX) ? ENV_SHIFT_MAX : packet_value[7:4];
      end
    end
  end

  // PERIOD START COPIES
  logic active_clk;

  im2c_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (period_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu0 <= MU0_RESET;
      delta <= DELTA_RESET;
      power_shift <= POWER_SHIFT_RESET;
      env_shift <= ENV_SHIFT_RESET;
    end else begin
      mu0 <= mu0_register;
      delta <= delta_register;
      power_shift <= power_shift_register;
      env_shift <= env_shift_register;
    end
  end

  // SOFT RESETS
  logic [4:0] tx_reset_count;
  logic [4:0] rx_reset_count;
  logic [4:0] adapt_reset_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_reset_count <= '0;
      rx_reset_count <= '0;
      adapt_reset_count <= '0;
      tx_lane_reset <= 1'b0;
      rx_lane_reset <= 1'b0;
      adapt_reset <= 1'b0;
      lag_write <= 1'b0;
    end else begin
      if (write_control && packet_value[8]) begin
        tx_reset_count <= 5'(RESET_BUSY);
        tx_lane_reset <= 1'b1;
      end else if (tx_reset_count != 0) begin
        tx_reset_count <= tx_reset_count - 1'b1;
        tx_lane_reset <= tx_reset_count > 5'(RESET_BUSY - RESET_HOLD + 1);
      end

      if (write_control && packet_value[9]) begin
        rx_reset_count <= 5'(RESET_BUSY);
        rx_lane_reset <= 1'b1;
      end else if (rx_reset_count != 0) begin
        rx_reset_count <= rx_reset_count - 1'b1;
        rx_lane_reset <= rx_reset_count > 5'(RESET_BUSY - RESET_HOLD + 1);
      end

      if (write_control && packet_value[10]) begin
        adapt_reset_count <= 5'(RESET_BUSY);
      end else if (adapt_reset_count != 0) begin
        adapt_reset_count <= adapt_reset_count - 1'b1;
      end

      adapt_reset <= write_control & packet_value[10];
      lag_write <= write_rx_lag;
    end
  end

  // STATUS
  logic period_overrun_sticky;
  logic readback_lost;
  logic readback_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_overrun_sticky <= 1'b0;
      readback_lost <= 1'b0;
    end else if (tx_lane_reset) begin
      period_overrun_sticky <= 1'b0;
      readback_lost <= 1'b0;
    end else begin
      if (period_overrun) begin
        period_overrun_sticky <= 1'b1;
      end
      if (readback_drop) begin
        readback_lost <= 1'b1;
      end
    end
  end

  // READ MULTIPLEXER
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (packet_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_value[0] = adapt_enable;
        read_value[8] = tx_reset_count != 0;
        read_value[9] = rx_reset_count != 0;
        read_value[10] = adapt_reset_count != 0;
      end
      ADDRESS_RX_LAG: begin
        read_value[6:0] = rx_lag;
      end
      ADDRESS_MU0: begin
        read_value = mu0_register;
      end
      ADDRESS_DELTA: begin
        read_value = delta_register;
      end
      ADDRESS_SHIFTS: begin
        read_value[2:0] = power_shift_register;
        read_value[7:4] = env_shift_register;
      end
      ADDRESS_STATUS: begin
        read_value[0] = paired;
        read_value[1] = tx_overflow;
        read_value[2] = rx_overflow;
        read_value[3] = period_overrun_sticky;
        read_value[4] = readback_lost;
      end
      ADDRESS_BLOCKS: begin
        read_value = block_count;
      end
      default: begin
      end
    endcase
  end

  // READBACK STAGING
  // The extra stage makes a readback word visible three cycles after its packet, so with the
  // output register it leaves four cycles after the packet entered the core domain.
  logic        staged_valid;
  logic [21:0] staged_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= register_read;
    end
  end

  logic staged_clk;

  im2c_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_word <= {packet_address, read_value};
  end

  // READBACK QUEUE
  localparam int QUEUE_DEPTH = 8;

  logic [21:0] queue_words [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_full;

  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign queue_pop = readback_valid & readback_ready;
  assign queue_push = staged_valid & (~queue_full | queue_pop);
  assign readback_drop = staged_valid & queue_full & ~queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  logic queue_clk;

  im2c_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_words[queue_tail] <= staged_word;
  end

  assign readback_valid = queue_count != 0;
  assign readback_data = {OPERATION_READ, queue_words[queue_head]};

endmodule
