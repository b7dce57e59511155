// Unit testbench of the subtraction, T3 source and output lane, with the receive buffer behind them.
`timescale 1ns / 1ps

module im2c_constraint_tb;

  import im2c_pkg::*;

  localparam realtime CORE_PERIOD = 11.111;
  localparam int PERIODS = 12;
  localparam int FIRST_PERIOD = 2000;
  localparam int CLEAR_PERIOD = 6;
  localparam int CLEAR_OFFSET = START_T2 + LAMBDA + 100;
  localparam int MAX_SAMPLES = 4000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic        issue_valid = 1'b0;
  logic [2:0]  issue_slot = SLOT_NONE;
  logic [7:0]  issue_index = '0;
  logic        engine_valid = 1'b0;
  logic [2:0]  engine_slot = SLOT_NONE;
  logic [7:0]  engine_index = '0;
  logic [15:0] engine_re = '0;
  logic [15:0] engine_im = '0;
  logic        engine_block_ok = 1'b0;
  logic [8:0]  block_base = '0;
  logic        readback_valid = 1'b0;
  logic [23:0] readback_data = '0;
  logic        readback_ready;
  logic        d_read_valid;
  logic [8:0]  d_read_address;
  logic        e_read_valid;
  logic [8:0]  e_read_address;
  logic [31:0] read1_data;
  logic        e_write_valid;
  logic [8:0]  e_write_address;
  logic [31:0] e_write_data;
  logic [15:0] t3_re;
  logic [15:0] t3_im;
  logic [8:0]  rx_count;
  logic        release_valid;
  logic [23:0] release_data;
  logic [23:0] out_data;
  logic        out_valid;
  logic        out_flag;
  logic        out_fclk;

  im2c_rx_align u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .d_read_valid    (d_read_valid),
    .d_read_address  (d_read_address),
    .e_read_valid    (e_read_valid),
    .e_read_address  (e_read_address),
    .read1_data      (read1_data),
    .e_write_valid   (e_write_valid),
    .e_write_address (e_write_address),
    .e_write_data    (e_write_data),
    .rx_count        (rx_count),
    .release_valid   (release_valid),
    .release_data    (release_data)
  );

  im2c_constraint dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot),
    .issue_index     (issue_index),
    .engine_valid    (engine_valid),
    .engine_slot     (engine_slot),
    .engine_index    (engine_index),
    .engine_re       (engine_re),
    .engine_im       (engine_im),
    .engine_block_ok (engine_block_ok),
    .block_base      (block_base),
    .d_read_valid    (d_read_valid),
    .d_read_address  (d_read_address),
    .e_read_valid    (e_read_valid),
    .e_read_address  (e_read_address),
    .read1_data      (read1_data),
    .e_write_valid   (e_write_valid),
    .e_write_address (e_write_address),
    .e_write_data    (e_write_data),
    .t3_re           (t3_re),
    .t3_im           (t3_im),
    .release_valid   (release_valid),
    .release_data    (release_data),
    .readback_valid  (readback_valid),
    .readback_data   (readback_data),
    .readback_ready  (readback_ready),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_flag        (out_flag),
    .out_fclk        (out_fclk)
  );

  // REFERENCE STATE
  longint      now = 0;
  int          errors = 0;
  int          sample_total = 0;
  int          generation_first = 0;
  longint      stamp_cycle [MAX_SAMPLES];
  logic [23:0] sample_word [MAX_SAMPLES];
  logic [23:0] leave_word [MAX_SAMPLES];
  int          release_queue [$];
  longint      period_start [PERIODS];
  int          period_base_serial [PERIODS];
  logic        period_paired [PERIODS];
  logic        period_checked [PERIODS];
  logic [15:0] replica_re [256];
  logic [15:0] replica_im [256];
  longint      next_sample = 10;
  longint      clear_start = -1;

  typedef struct {
    longint      cycle;
    logic [8:0]  address;
    logic [31:0] data;
  } write_t;

  typedef struct {
    longint      cycle;
    logic [15:0] re;
    logic [15:0] im;
  } t3_t;

  write_t      expected_writes [$];
  t3_t         expected_t3 [$];
  logic [23:0] readback_fifo [$];
  logic        lane_valid_next = 1'b0;
  logic        lane_flag_next = 1'b0;
  logic [23:0] lane_data_next = '0;
  int          writes_seen = 0;
  int          t3_checked = 0;
  int          released = 0;
  int          readbacks = 0;
  int          saturated = 0;


  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  function automatic logic [11:0] sat12(int value);
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return 12'(value);
  endfunction

  function automatic int address_of(int serial);
    return (serial - generation_first) % 512;
  endfunction

  // Replicas cover small values, values that saturate the error, and the
  // full 16-bit range.
  function automatic logic [15:0] random_replica();
    case ($urandom_range(0, 3))
      0: return 16'($urandom_range(0, 4095)) - 16'd2048;
      1: return 16'($urandom_range(0, 8191)) - 16'd4096;
      2: return $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  // PERIOD SCHEDULE
  // Returns the slot whose points or outputs fall in this cycle, counting
  // from the start of the period that holds them.
  function automatic int slot_start(logic [2:0] slot);
    case (slot)
      SLOT_T1: return START_T1;
      SLOT_T5: return START_T5;
      SLOT_T4: return START_T4;
      SLOT_T2: return START_T2;
      default: return START_T3;
    endcase
  endfunction

  // CYCLE LOOP
  always @(posedge clk) begin
    if (!rst_n) begin
      if (out_valid !== 1'b0 || out_flag !== 1'b0 || out_data !== 24'd0) begin
        fail("output lane not zero in reset");
      end
      now = 0;
    end else begin
      // Output lane against the inputs of the previous cycle
      if (out_valid !== lane_valid_next || out_flag !== lane_flag_next || out_data !== lane_data_next) begin
        fail($sformatf("lane %b %b %h, expected %b %b %h", out_valid, out_flag, out_data,
                       lane_valid_next, lane_flag_next, lane_data_next));
      end
      lane_valid_next = release_valid;
      lane_flag_next = !release_valid && readback_valid;
      lane_data_next = release_valid ? release_data : (readback_valid ? readback_data : 24'd0);
      if (readback_valid && readback_ready) begin
        void'(readback_fifo.pop_front());
        readbacks++;
      end
      if (readback_ready !== !release_valid) begin
        fail("readback_ready is not the complement of release_valid");
      end

      // Latency at the output register
      if (release_queue.size() > 0 && stamp_cycle[release_queue[0]] + RELEASE_DELAY == now) begin
        int serial;
        serial = release_queue.pop_front();
        if (!out_valid || out_data !== leave_word[serial]) begin
          fail($sformatf("sample %0d: out_valid %b data %h, expected %h", serial, out_valid, out_data, leave_word[serial]));
        end
        released++;
      end else if (out_valid) begin
        fail("out_valid with no sample due");
      end

      // Error writes at the memory
      if (u_align.u_rx_align.write_enable && u_align.u_rx_align.write_data[24]) begin
        writes_seen++;
        if (expected_writes.size() == 0 || expected_writes[0].cycle != now) begin
          fail($sformatf("unexpected error write to %0d", u_align.u_rx_align.address0));
        end else begin
          write_t expected;
          expected = expected_writes.pop_front();
          if (u_align.u_rx_align.address0 !== expected.address || u_align.u_rx_align.write_data !== expected.data) begin
            fail($sformatf("error write %0d %h, expected %0d %h", u_align.u_rx_align.address0,
                           u_align.u_rx_align.write_data, expected.address, expected.data));
          end
        end
      end else if (expected_writes.size() > 0 && expected_writes[0].cycle == now) begin
        fail($sformatf("missing error write to %0d", expected_writes[0].address));
        void'(expected_writes.pop_front());
      end

      // T3 source
      if (expected_t3.size() > 0 && expected_t3[0].cycle == now) begin
        t3_t expected;
        expected = expected_t3.pop_front();
        t3_checked++;
        if (t3_re !== expected.re || t3_im !== expected.im) begin
          fail($sformatf("T3 point %h %h, expected %h %h", t3_re, t3_im, expected.re, expected.im));
        end
      end

      now++;
    end

    // DEFAULT INPUTS
    sample_valid <= 1'b0;
    issue_valid <= 1'b0;
    issue_slot <= SLOT_NONE;
    engine_valid <= 1'b0;
    engine_slot <= SLOT_NONE;

    // RECEIVE LANE CLEAR
    if (now == period_start[CLEAR_PERIOD] + CLEAR_OFFSET) begin
      clear_start = now;
      while (release_queue.size() > 0 && stamp_cycle[release_queue[$]] + RELEASE_DELAY - 1 > now) begin
        void'(release_queue.pop_back());
      end
      generation_first = sample_total;
      while (expected_writes.size() > 0 && expected_writes[$].cycle > now) begin
        void'(expected_writes.pop_back());
      end
      while (expected_t3.size() > 0 && expected_t3[$].cycle > now) begin
        void'(expected_t3.pop_back());
      end
    end
    clear <= clear_start >= 0 && now < clear_start + 12;

    // SAMPLES
    if (rst_n && now >= next_sample && !(clear_start >= 0 && now < clear_start + 12)) begin
      stamp_cycle[sample_total] = now;
      sample_word[sample_total] = 24'($urandom);
      leave_word[sample_total] = sample_word[sample_total];
      release_queue.push_back(sample_total);
      sample_valid <= 1'b1;
      sample_data <= sample_word[sample_total];
      sample_total++;
      next_sample = now + $urandom_range(11, 13);
    end

    // READBACK WORDS
    if (readback_fifo.size() < 8 && $urandom_range(0, 29) == 0) begin
      readback_fifo.push_back(24'($urandom));
    end
    readback_valid <= readback_fifo.size() > 0;
    readback_data <= readback_fifo.size() > 0 ? readback_fifo[0] : 24'd0;

    // ISSUE AND ENGINE OUTPUTS
    for (int p = 0; p < PERIODS; p++) begin
      longint offset;
      offset = now - period_start[p];
      for (logic [2:0] slot = SLOT_T1; slot <= SLOT_T5; slot++) begin
        int start;
        start = slot_start(slot);
        if (offset >= start && offset < start + 256) begin
          issue_valid <= 1'b1;
          issue_slot <= slot;
          issue_index <= 8'(offset - start);
          if (slot == SLOT_T2 && offset == start) begin
            block_base <= 9'(address_of(period_base_serial[p]));
          end
          if (slot == SLOT_T3 && period_checked[p]) begin
            int          i;
            logic [23:0] value;
            i = int'(offset - start);
            value = i < 128 ? 24'd0 : leave_word[period_base_serial[p] + i - 128];
            expected_t3.push_back('{cycle: now + P_IN,
                                    re: {{4{value[23]}}, value[23:12]} << E_SHIFT,
                                    im: {{4{value[11]}}, value[11:0]} << E_SHIFT});
          end
        end
        if (offset >= start + LAMBDA && offset < start + LAMBDA + 256) begin
          int t;
          t = int'(offset - start - LAMBDA);
          engine_valid <= 1'b1;
          engine_slot <= slot;
          engine_index <= 8'(t);
          engine_block_ok <= slot == SLOT_T2 ? period_paired[p] : 1'b1;
          replica_re[t] = random_replica();
          replica_im[t] = random_replica();
          engine_re <= replica_re[t];
          engine_im <= replica_im[t];
          if (slot == SLOT_T2 && t % 2 == 1 && period_paired[p] && !(p == CLEAR_PERIOD && clear_start >= 0)) begin
            int          serial;
            logic [7:0]  reversed;
            logic [11:0] error_re;
            logic [11:0] error_im;
            reversed = bitrev8(8'(t));
            serial = period_base_serial[p] + int'(reversed[6:0]);
            error_re = sat12(int'(signed'(leave_word[serial][23:12])) - int'(signed'(replica_re[t])));
            error_im = sat12(int'(signed'(leave_word[serial][11:0])) - int'(signed'(replica_im[t])));
            if (error_re == 12'h7ff || error_re == 12'h800) begin
              saturated++;
            end
            leave_word[serial] = {error_re, error_im};
            expected_writes.push_back('{cycle: now + P_W,
                                        address: 9'(address_of(serial)),
                                        data: {7'(stamp_cycle[serial]), 1'b1, error_re, error_im}});
          end
        end
      end
    end
  end

  // RUN
  initial begin
    // Pairing starts with the samples that arrive from 1,450 cycles before
    // the period, and again after the clear. Periods last 1,499 to 1,501
    // cycles.
    for (int p = 0; p < PERIODS; p++) begin
      period_start[p] = FIRST_PERIOD + 1500 * p + $urandom_range(0, 2) - 1;
      period_paired[p] = $urandom_range(0, 5) != 0;
      period_checked[p] = p < CLEAR_PERIOD || p > CLEAR_PERIOD + 1;
      if (p == CLEAR_PERIOD + 1) begin
        period_paired[p] = 1'b0;
      end
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int p = 0; p < PERIODS; p++) begin
      while (now < period_start[p] - 1450) begin
        @(posedge clk);
      end
      @(posedge clk);
      if (p == 0 || p == CLEAR_PERIOD + 2) begin
        period_base_serial[p] = sample_total;
      end else begin
        period_base_serial[p] = period_base_serial[p-1] + 128;
      end
    end
    while (now < period_start[PERIODS-1] + 1500 + LAMBDA + START_T3) begin
      @(posedge clk);
    end
    next_sample = 64'h7fff_ffff_ffff;
    repeat (RELEASE_DELAY + 100) @(posedge clk);
    if (release_queue.size() != 0 || expected_writes.size() != 0 || expected_t3.size() != 0) begin
      fail("expected events left over");
    end
    $display("samples %0d, released %0d, error writes %0d (%0d saturated), T3 points checked %0d, readback words %0d",
             sample_total, released, writes_seen, saturated, t3_checked, readbacks);
    if (errors == 0) begin
      $display("PASS im2c_constraint");
    end else begin
      $display("FAIL im2c_constraint: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Behavioural stand-ins for the two kit cells of the forwarded clock.
module sky130_fd_sc_hd__clkdlybuf4s50_1 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule

module sky130_fd_sc_hd__clkbuf_4 (
  input  logic A,
  output logic X
);
  assign X = A;
endmodule
