// Unit testbench of the input lane with unrelated lane and core clocks.
`timescale 1ns / 1ps

module im2c_lane_in_tb;

  localparam realtime LANE_PERIOD = 16.276;
  localparam realtime CORE_PERIOD = 11.111;
  localparam realtime LANE_PHASE = 3.713;

  // CLOCKS AND RESETS
  logic lane_clk = 1'b0;
  logic clk = 1'b0;
  logic core_running = 1'b1;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic lane_rst_n;

  initial begin
    #(LANE_PHASE);
    forever begin
      #(LANE_PERIOD / 2);
      lane_clk = ~lane_clk;
    end
  end

  // The core clock can be held low to let the FIFO fill.
  always begin
    #(CORE_PERIOD / 2);
    if (core_running || clk) begin
      clk = ~clk;
    end
  end

  im2c_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .async_rst_n (rst_n & ~clear),
    .test_mode   (1'b0),
    .rst_n       (lane_rst_n)
  );

  // DEVICE UNDER TEST
  logic [11:0] lane_data = '0;
  logic        lane_valid = 1'b0;
  logic        lane_flag = 1'b0;
  logic        word_valid;
  logic [23:0] word_data;
  logic        word_is_sample;
  logic        overflow;

  im2c_lane_in dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid),
    .lane_flag      (lane_flag),
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_is_sample (word_is_sample),
    .overflow       (overflow)
  );

  // SLOT GENERATOR
  typedef enum int {
    TRAFFIC_FULL,
    TRAFFIC_RANDOM,
    TRAFFIC_IDLE
  } traffic_t;

  traffic_t    traffic = TRAFFIC_FULL;
  int          slot_number = 0;
  logic [11:0] next_q = '0;

  always @(negedge lane_clk) begin
    #(LANE_PERIOD / 4);
    slot_number++;
    lane_data = 12'($urandom);
    next_q = 12'($urandom);
    lane_valid = 1'b0;
    lane_flag = 1'b0;
    case (traffic)
      TRAFFIC_FULL: begin
        lane_valid = (slot_number % 8) == 3;
        lane_flag = ~lane_valid;
      end
      TRAFFIC_RANDOM: begin
        lane_valid = (slot_number % 8) == 3;
        lane_flag = ($urandom % 3) == 0;
      end
      default: begin
      end
    endcase
  end

  always @(posedge lane_clk) begin
    #(LANE_PERIOD / 4);
    lane_data = next_q;
  end

  // EXPECTED SLOTS
  typedef struct {
    logic [24:0] entry;
    longint      core_edges;
    bit          required;
  } slot_t;

  slot_t    sent [$];
  longint   core_edges = 0;
  bit       loose = 1'b0;
  logic [11:0] pending_i;
  logic        pending_valid;
  logic        pending_taken = 1'b0;
  longint      pending_edges;
  int          errors = 0;
  int          delivered = 0;
  int          skipped = 0;
  int          latency_count [8];

  always @(posedge clk) begin
    core_edges++;
  end

  // A slot is recorded when its Q has been sampled at the falling edge.
  always @(posedge lane_clk) begin
    pending_taken = lane_rst_n && (lane_valid || lane_flag);
    pending_i = lane_data;
    pending_valid = lane_valid;
    pending_edges = core_edges;
  end

  always @(negedge lane_clk) begin
    if (pending_taken) begin
      sent.push_back('{{pending_i, lane_data, pending_valid}, pending_edges, !loose});
    end
    pending_taken = 1'b0;
  end

  // Slots not yet popped when a clear starts or the core clock stops may be dropped.
  task automatic loosen_pending();
    foreach (sent[k]) begin
      sent[k].required = 1'b0;
    end
  endtask

  // OUTPUT CHECK
  slot_t  expected;
  bit     matched;
  longint latency;

  always @(negedge clk) begin
    if (rst_n && word_valid) begin
      matched = 1'b0;
      while (!matched && sent.size() > 0) begin
        expected = sent.pop_front();
        if (expected.entry == {word_data, word_is_sample}) begin
          latency = core_edges - expected.core_edges;
          matched = 1'b1;
          delivered++;
          if (expected.required) begin
            if (latency < 4 || latency > 5) begin
              errors++;
              $display("ERROR: slot latency %0d core edges", latency);
            end else begin
              latency_count[latency]++;
            end
          end
        end else if (expected.required) begin
          errors++;
          $display("ERROR: required slot %h missing, got %h", expected.entry, {word_data, word_is_sample});
        end else begin
          skipped++;
        end
      end
      if (!matched) begin
        errors++;
        $display("ERROR: unexpected word %h at %0t", {word_data, word_is_sample}, $time);
      end
    end
  end

  // SEQUENCE
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic lane_reset();
    @(posedge clk);
    clear <= 1'b1;
    #1;
    pending_taken = 1'b0;
    loosen_pending();
    core_cycles(12);
    clear <= 1'b0;
  endtask

  task automatic check_overflow(logic expected, string where);
    if (overflow !== expected) begin
      errors++;
      $display("ERROR: overflow %b %s", overflow, where);
    end
  endtask

  initial begin
    core_cycles(5);
    rst_n = 1'b1;

    // Samples every eight slots and packets in all others
    core_cycles(6000);
    check_overflow(1'b0, "in full traffic");

    // Mixed traffic with a lane reset in mid-traffic
    traffic = TRAFFIC_RANDOM;
    core_cycles(2000);
    traffic = TRAFFIC_FULL;
    lane_reset();
    core_cycles(3000);
    check_overflow(1'b0, "after the first lane reset");

    // Core clock held while the lane writes
    @(negedge clk);
    loose = 1'b1;
    loosen_pending();
    core_running = 1'b0;
    #(40 * LANE_PERIOD);
    core_running = 1'b1;
    core_cycles(40);
    loose = 1'b0;
    loosen_pending();
    core_cycles(20);
    check_overflow(1'b1, "after the FIFO filled");

    // The lane reset clears the sticky overflow
    lane_reset();
    core_cycles(6);
    check_overflow(1'b0, "after the second lane reset");
    core_cycles(3000);

    // Idle lane
    traffic = TRAFFIC_IDLE;
    core_cycles(200);
    check_overflow(1'b0, "at the end");
    if (sent.size() != 0) begin
      errors++;
      $display("ERROR: %0d slots never delivered", sent.size());
    end

    $display("lane: %0d words, %0d dropped around resets and stalls, latency 4: %0d, 5: %0d",
             delivered, skipped, latency_count[4], latency_count[5]);
    if (delivered < 8000 || latency_count[4] == 0 || latency_count[5] == 0) begin
      errors++;
      $display("ERROR: too little traffic or a single latency");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
