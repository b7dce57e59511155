// Unit testbench of the configuration registers and readback queue.
`timescale 1ns / 1ps

module im2c_config_tb;
  import im2c_pkg::*;

  localparam realtime CORE_PERIOD = 11.111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #(CORE_PERIOD / 2);
    clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic        packet_valid = 1'b0;
  logic [23:0] packet_data = '0;
  logic        period_start = 1'b0;
  logic        paired = 1'b0;
  logic        tx_overflow = 1'b0;
  logic        rx_overflow = 1'b0;
  logic        period_overrun = 1'b0;
  logic [15:0] block_count = '0;
  logic        readback_ready = 1'b1;

  logic        adapt_enable;
  logic        tx_lane_reset;
  logic        rx_lane_reset;
  logic        adapt_reset;
  logic        lag_write;
  logic [6:0]  rx_lag;
  logic [15:0] mu0;
  logic [15:0] delta;
  logic [2:0]  power_shift;
  logic [3:0]  env_shift;
  logic        readback_valid;
  logic [23:0] readback_data;

  im2c_config dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .period_start   (period_start),
    .paired         (paired),
    .tx_overflow    (tx_overflow),
    .rx_overflow    (rx_overflow),
    .period_overrun (period_overrun),
    .block_count    (block_count),
    .adapt_enable   (adapt_enable),
    .tx_lane_reset  (tx_lane_reset),
    .rx_lane_reset  (rx_lane_reset),
    .adapt_reset    (adapt_reset),
    .lag_write      (lag_write),
    .rx_lag         (rx_lag),
    .mu0            (mu0),
    .delta          (delta),
    .power_shift    (power_shift),
    .env_shift      (env_shift),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready)
  );

  // CYCLE COUNT
  // Inputs change just after a rising edge and are checked at the falling edge, so both see
  // the values of one cycle.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REFERENCE STATE
  typedef struct {
    logic        adapt_enable;
    logic [6:0]  rx_lag;
    logic [15:0] mu0;
    logic [15:0] delta;
    logic [2:0]  power_shift;
    logic [3:0]  env_shift;
  } registers_t;

  typedef struct {
    logic [23:0] word;
    longint      entry;
    bit          dropped;
  } readback_t;

  registers_t  model;
  registers_t  copies;
  longint      tx_reset_write = -100;
  longint      rx_reset_write = -100;
  longint      adapt_reset_write = -100;
  longint      lag_write_cycle = -100;
  logic        overrun_sticky = 1'b0;
  logic        lost_sticky = 1'b0;
  logic        packet_seen = 1'b0;
  logic [23:0] packet_seen_data;
  longint      packet_seen_entry;
  bit          expect_drop = 1'b0;
  readback_t   expected_words [$];
  int          errors = 0;
  int          readbacks = 0;
  int          dropped = 0;

  task automatic reset_model();
    model = '{1'b1, 7'd0, MU0_RESET, DELTA_RESET, POWER_SHIFT_RESET, ENV_SHIFT_RESET};
    copies = model;
  endtask

  function automatic logic [15:0] model_read(logic [5:0] address, longint now);
    logic [15:0] value = '0;
    case (address)
      6'h00: value = ID_VALUE;
      6'h01: begin
        value[0] = model.adapt_enable;
        value[8] = now - tx_reset_write >= 1 && now - tx_reset_write <= 16;
        value[9] = now - rx_reset_write >= 1 && now - rx_reset_write <= 16;
        value[10] = now - adapt_reset_write >= 1 && now - adapt_reset_write <= 16;
      end
      6'h02: value[6:0] = model.rx_lag;
      6'h03: value = model.mu0;
      6'h04: value = model.delta;
      6'h05: value = {8'd0, model.env_shift, 1'b0, model.power_shift};
      6'h06: value = {11'd0, lost_sticky, overrun_sticky, rx_overflow, tx_overflow, paired};
      6'h07: value = block_count;
      default: value = '0;
    endcase
    return value;
  endfunction

  // OUTPUT CHECKS
  task automatic check(logic condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR: cycle %0d: %s", cycle, what);
    end
  endtask

  longint      previous_pop = -100;
  bit          ready_held = 1'b1;
  logic [1:0]  operation;
  logic [5:0]  address;
  logic [15:0] value;

  // A packet present in cycle c executes in cycle c + 1: reads see the state of that cycle and
  // writes are visible from c + 2. The period start copy excludes a write executed in its cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      check(tx_lane_reset == (cycle - tx_reset_write >= 1 && cycle - tx_reset_write <= 12), "tx_lane_reset level");
      check(rx_lane_reset == (cycle - rx_reset_write >= 1 && cycle - rx_reset_write <= 12), "rx_lane_reset level");
      check(adapt_reset == (cycle - adapt_reset_write == 1), "adapt_reset pulse");
      check(lag_write == (cycle - lag_write_cycle == 1), "lag_write pulse");
      check(adapt_enable == model.adapt_enable, "adapt_enable");
      check(rx_lag == model.rx_lag, "rx_lag");
      check(mu0 == copies.mu0 && delta == copies.delta, "mu0 or delta copy");
      check(power_shift == copies.power_shift && env_shift == copies.env_shift, "shift copies");

      if (readback_valid && readback_ready) begin
        readback_t expected;
        longint    due;
        while (expected_words.size() > 0 && expected_words[0].dropped) begin
          void'(expected_words.pop_front());
          dropped++;
        end
        if (expected_words.size() == 0) begin
          check(1'b0, "readback word with no read");
        end else begin
          expected = expected_words.pop_front();
          check(readback_data == expected.word, $sformatf("readback %h, expected %h", readback_data, expected.word));
          due = expected.entry + 3;
          if (previous_pop + 1 > due) begin
            due = previous_pop + 1;
          end
          if (ready_held) begin
            check(cycle == due, $sformatf("readback in cycle %0d, due %0d", cycle, due));
          end
          readbacks++;
        end
        previous_pop = cycle;
      end

      // Reference updates, after the checks of this cycle
      if (period_start) begin
        copies = model;
      end

      if (packet_seen) begin
        operation = packet_seen_data[23:22];
        address = packet_seen_data[21:16];
        value = packet_seen_data[15:0];
        if (operation == 2'b10) begin
          expected_words.push_back('{{2'b10, address, model_read(address, cycle)}, packet_seen_entry, expect_drop});
        end
        if (operation == 2'b01) begin
          case (address)
            6'h01: begin
              model.adapt_enable = value[0];
              if (value[8]) tx_reset_write = cycle;
              if (value[9]) rx_reset_write = cycle;
              if (value[10]) adapt_reset_write = cycle;
            end
            6'h02: begin
              model.rx_lag = (value > 96) ? 7'd96 : value[6:0];
              lag_write_cycle = cycle;
            end
            6'h03: model.mu0 = value;
            6'h04: model.delta = value;
            6'h05: begin
              model.power_shift = (value[2:0] == 0) ? 3'd1 : value[2:0];
              model.env_shift = (value[7:4] > 8) ? 4'd8 : value[7:4];
            end
            default: begin
            end
          endcase
        end
      end

      // Sticky bits as seen by a read in the next cycle
      if (tx_lane_reset) begin
        overrun_sticky = 1'b0;
        lost_sticky = 1'b0;
      end else begin
        if (period_overrun) overrun_sticky = 1'b1;
        if (dut.readback_drop) lost_sticky = 1'b1;
      end

      packet_seen = packet_valid;
      packet_seen_data = packet_data;
      packet_seen_entry = cycle;
    end
  end

  // STIMULUS
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic send(logic [1:0] operation, logic [5:0] address, logic [15:0] value, int gap = 0);
    packet_valid = 1'b1;
    packet_data = {operation, address, value};
    step();
    packet_valid = 1'b0;
    packet_data = 24'($urandom);
    idle(gap);
  endtask

  task automatic write(logic [5:0] address, logic [15:0] value, int gap = 0);
    send(2'b01, address, value, gap);
  endtask

  task automatic read(logic [5:0] address, int gap = 0);
    send(2'b10, address, '0, gap);
  endtask

  task automatic pulse_period_start();
    period_start = 1'b1;
    step();
    period_start = 1'b0;
  endtask

  task automatic drain();
    idle(40);
    check(expected_words.size() == 0, "reads still waiting");
  endtask

  initial begin
    reset_model();
    idle(4);
    rst_n = 1'b1;
    idle(1);

    // Reset values, and the first packet after reset
    for (int address = 0; address < 10; address++) begin
      read(6'(address));
    end
    read(6'h3f);
    drain();

    // Writes and reads in consecutive cycles
    write(6'h03, 16'h1234);
    read(6'h03);
    write(6'h04, 16'h00a5);
    read(6'h04);
    read(6'h03);
    write(6'h05, 16'h00f0);
    read(6'h05);
    write(6'h05, 16'h0075);
    read(6'h05);
    write(6'h05, 16'hff83);
    read(6'h05);
    write(6'h02, 16'd97);
    read(6'h02);
    write(6'h02, 16'd200);
    read(6'h02);
    write(6'h02, 16'd96);
    read(6'h02);
    write(6'h02, 16'd5);
    read(6'h02, 3);
    drain();

    // Ignored operations and read-only registers
    send(2'b00, 6'h03, 16'hdead);
    send(2'b11, 6'h03, 16'hbeef);
    write(6'h00, 16'hffff);
    write(6'h06, 16'hffff);
    write(6'h07, 16'hffff);
    write(6'h1c, 16'hffff);
    read(6'h03);
    read(6'h00);
    read(6'h06);
    read(6'h1c);
    drain();

    // Copies change only at a period start
    write(6'h03, 16'h7777);
    write(6'h05, 16'h0043, 5);
    pulse_period_start();
    idle(3);
    write(6'h04, 16'h0101);
    pulse_period_start();
    write(6'h03, 16'h0202);
    pulse_period_start();
    idle(5);

    // Soft resets, with reads of CONTROL across the busy window
    write(6'h01, 16'h0100);
    for (int k = 0; k < 20; k++) begin
      read(6'h01);
    end
    write(6'h01, 16'h0200, 4);
    write(6'h01, 16'h0400, 2);
    write(6'h01, 16'h0000);
    for (int k = 0; k < 24; k++) begin
      read(6'h01, k % 2);
    end
    write(6'h01, 16'h0701);
    read(6'h01, 30);
    drain();

    // Status levels and sticky bits
    block_count = 16'h8001;
    paired = 1'b1;
    tx_overflow = 1'b1;
    period_overrun = 1'b1;
    step();
    period_overrun = 1'b0;
    idle(2);
    read(6'h06);
    read(6'h07);
    paired = 1'b0;
    rx_overflow = 1'b1;
    idle(2);
    read(6'h06);
    write(6'h01, 16'h0101, 20);
    tx_overflow = 1'b0;
    rx_overflow = 1'b0;
    read(6'h06);
    drain();

    // Queue overflow while the output lane is busy
    readback_ready = 1'b0;
    ready_held = 1'b0;
    for (int k = 0; k < 10; k++) begin
      expect_drop = k >= 8;
      read(6'(k % 8), 1);
    end
    expect_drop = 1'b0;
    idle(3);
    readback_ready = 1'b1;
    read(6'h06, 20);
    read(6'h06);
    drain();

    // A transmit lane reset clears readback_lost
    write(6'h01, 16'h0101, 20);
    ready_held = 1'b1;
    read(6'h06);
    drain();

    // A read that meets a full queue in the cycle of a pop is kept
    ready_held = 1'b0;
    readback_ready = 1'b0;
    for (int k = 0; k < 8; k++) begin
      read(6'(k), 1);
    end
    read(6'h05);
    idle(1);
    readback_ready = 1'b1;
    drain();

    // Readback under back pressure
    ready_held = 1'b0;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          read(6'($urandom % 8), $urandom % 3);
        end
      end
      begin
        repeat (120) begin
          step();
          readback_ready = ($urandom % 4) != 0;
        end
      end
    join
    readback_ready = 1'b1;
    drain();

    $display("config: %0d readback words checked, %0d dropped as expected", readbacks, dropped);
    check(dropped == 2, "two reads dropped when the queue was full");
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
