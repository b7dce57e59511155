// Unit testbench of the receive alignment buffer and its release engine.
`timescale 1ns / 1ps

module im2c_rx_align_tb;

  import im2c_pkg::*;

  localparam realtime CORE_PERIOD = 11.111;
  localparam int RUN_CYCLES = 150000;
  localparam int MAX_SAMPLES = 20000;
  localparam int BURST_PERIOD = 1500;

  // Latest error write request against the stamp. It wins the port over the
  // earliest release read, which is presented 135 cycles before the sample leaves.
  localparam int WRITE_LIMIT = RELEASE_DELAY - 136;

  // Any three consecutive samples must span this many cycles, because the
  // two-word release queue takes up to six cycles to refill after a release.
  localparam int MIN_SPAN = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic        d_read_valid = 1'b0;
  logic [8:0]  d_read_address = '0;
  logic        e_read_valid = 1'b0;
  logic [8:0]  e_read_address = '0;
  logic [31:0] read1_data;
  logic        e_write_valid = 1'b0;
  logic [8:0]  e_write_address = '0;
  logic [31:0] e_write_data = '0;
  logic [8:0]  rx_count;
  logic        release_valid;
  logic [23:0] release_data;

  im2c_rx_align dut (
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

  // REFERENCE STATE
  longint      now = -1;
  int          errors = 0;
  int          sample_total = 0;
  int          generation_first = 0;
  longint      stamp_cycle [MAX_SAMPLES];
  logic [31:0] word [MAX_SAMPLES];
  logic        cancelled [MAX_SAMPLES];
  int          release_queue [$];
  int          released = 0;
  int          dropped = 0;
  int          writes_done = 0;
  int          late_writes = 0;
  int          reads_checked = 0;
  int          longest_gap = 0;

  // Port 1 reads in flight, checked when their data returns.
  typedef struct {
    longint due;
    int     serial;
    logic   subtract;
  } port_read_t;

  port_read_t  pending_reads [$];

  // TRAFFIC STATE
  longint      next_sample = 20;
  longint      clear_until = -1;
  longint      next_clear = 30000;
  int          clear_count = 0;
  logic        sample_after_clear = 1'b0;
  longint      burst_start = -1;
  longint      next_burst = 4000;
  int          burst_target [256];
  longint      t3_start = -1;
  int          t3_serial [128];
  int          write_serial = -1;
  int          late_serial = 0;
  int          cluster_left = 0;
  logic        gap_was_short = 1'b0;
  int          late_windows = 0;
  int          full_skids = 0;
  logic [31:0] write_word = '0;

  function automatic int address_of(int serial);
    return (serial - generation_first) % 512;
  endfunction

  function automatic int offset_of(int t);
    logic [7:0] reversed;
    reversed = bitrev8(8'(t));
    return int'(reversed[6:0]);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", now, message);
    end
  endfunction

  // Choose the samples of one subtraction burst. A burst may cover only part
  // of a block when the lane was idle or the samples are too old.
  function automatic void plan_burst(longint start);
    int newest;
    int base;
    int oldest_allowed;
    newest = sample_total - 1;
    oldest_allowed = generation_first;
    if ($urandom_range(0, 1) == 0) begin
      base = newest - 245 + $urandom_range(0, 125);
    end else begin
      // Start near the oldest sample that may still take a write.
      base = newest;
      while (base > oldest_allowed && stamp_cycle[base-1] >= start + 6 - WRITE_LIMIT) begin
        base--;
      end
      base = base - $urandom_range(0, 100);
    end
    if (base < oldest_allowed) begin
      base = oldest_allowed;
    end
    for (int t = 0; t < 256; t++) begin
      burst_target[t] = -1;
    end
    for (int t = 1; t < 256; t += 2) begin
      int     serial;
      longint read_cycle;
      longint write_cycle;
      serial = base + offset_of(t);
      read_cycle = start + 1 + t;
      write_cycle = read_cycle + 4;
      if (serial <= newest
          && stamp_cycle[serial] <= read_cycle - 8
          && stamp_cycle[serial] >= write_cycle - WRITE_LIMIT
          && !cancelled[serial]) begin
        burst_target[t] = serial;
        if (stamp_cycle[serial] < write_cycle - WRITE_LIMIT + 40) begin
          late_writes++;
        end
      end
    end
  endfunction

  // CYCLE LOOP
  // Outputs of the cycle that ends are checked first, then the inputs of the
  // next cycle are driven.
  always @(posedge clk) begin
    if (rst_n) begin
      // Release check
      if (release_queue.size() > 0 && stamp_cycle[release_queue[0]] + RELEASE_DELAY - 1 == now) begin
        int serial;
        serial = release_queue.pop_front();
        if (!release_valid) begin
          fail($sformatf("sample %0d not released", serial));
        end else if (release_data !== word[serial][23:0]) begin
          fail($sformatf("sample %0d released %h, expected %h", serial, release_data, word[serial][23:0]));
        end
        released++;
      end else if (release_valid) begin
        fail("release with no sample due");
      end

      // Receive count
      if (!clear) begin
        int accepted;
        accepted = sample_total - generation_first - int'(sample_valid);
        if (rx_count !== 9'(accepted % 512)) begin
          fail($sformatf("rx_count %0d, expected %0d", rx_count, accepted % 512));
        end
      end

      // Port 1 data
      write_serial = -1;
      while (pending_reads.size() > 0 && pending_reads[0].due == now) begin
        port_read_t read;
        read = pending_reads.pop_front();
        reads_checked++;
        if (read1_data !== word[read.serial]) begin
          fail($sformatf("port 1 read of sample %0d gave %h, expected %h", read.serial, read1_data, word[read.serial]));
        end
        if (read.subtract) begin
          write_serial = read.serial;
          write_word = {read1_data[31:25], 1'b1, 24'($urandom)};
        end
      end
    end

    if (rst_n) begin
      now++;
    end else begin
      now = 0;
    end

    // DEFAULT INPUTS
    sample_valid <= 1'b0;
    d_read_valid <= 1'b0;
    e_read_valid <= 1'b0;
    e_write_valid <= 1'b0;

    // RECEIVE LANE CLEAR
    if (now == next_clear) begin
      clear_until = now + 12;
      clear_count++;
      next_clear = now + 20000 + $urandom_range(0, 15000);
      burst_start = -1;
      t3_start = -1;
      write_serial = -1;
      pending_reads.delete();
      while (release_queue.size() > 0) begin
        int serial;
        serial = release_queue.pop_back();
        if (stamp_cycle[serial] + RELEASE_DELAY - 1 <= now) begin
          release_queue.push_back(serial);
          break;
        end
        dropped++;
      end
      generation_first = sample_total;
      sample_after_clear = clear_count % 2 == 1;
    end
    clear <= now < clear_until;

    // SAMPLES
    if (now >= clear_until) begin
      if ((sample_after_clear && now == clear_until) || (!sample_after_clear && now >= next_sample)) begin
        int gap;
        sample_after_clear = 1'b0;
        stamp_cycle[sample_total] = now;
        word[sample_total] = {7'(now), 1'b0, 24'($urandom)};
        cancelled[sample_total] = 1'b0;
        release_queue.push_back(sample_total);
        sample_valid <= 1'b1;
        sample_data <= word[sample_total][23:0];
        sample_total++;
        if (cluster_left > 0) begin
          cluster_left--;
          gap = $urandom_range(3, 4);
        end else if (gap_was_short) begin
          gap = $urandom_range(10, 14);
        end else if ($urandom_range(0, 149) == 0) begin
          // Two samples in consecutive cycles can fill the skid.
          gap = 1;
        end else if ($urandom_range(0, 149) == 0) begin
          // Three samples close together at the end of an epoch make the
          // release reads run into the next epoch.
          cluster_left = 2;
          gap = $urandom_range(10, 140);
          gap = gap - int'((now + gap) % 128) + 114 + $urandom_range(0, 8);
          if (gap < 10) begin
            gap = gap + 128;
          end
        end else if ($urandom_range(0, 199) == 0) begin
          // A sample alone at the end of its epoch is read earliest.
          gap = $urandom_range(200, 6000);
          gap = gap - int'((now + gap) % 128) + 127 - $urandom_range(0, 1);
        end else begin
          gap = $urandom_range(10, 14);
        end
        gap_was_short = gap == 1;
        if (gap > longest_gap) begin
          longest_gap = gap;
        end
        next_sample = now + gap;
        if (sample_total >= 2 && next_sample < stamp_cycle[sample_total-2] + MIN_SPAN) begin
          next_sample = stamp_cycle[sample_total-2] + MIN_SPAN;
        end
      end
    end

    // SUBTRACTION BURSTS
    if (now == next_burst) begin
      next_burst = now + BURST_PERIOD + $urandom_range(0, 2);
      if (now >= clear_until && sample_total > generation_first) begin
        burst_start = now;
        plan_burst(now);
      end
    end
    if (burst_start >= 0) begin
      longint t;
      t = now - burst_start - 1;
      if (t >= 0 && t < 256 && burst_target[t] >= 0) begin
        d_read_valid <= 1'b1;
        d_read_address <= 9'(address_of(burst_target[t]));
        pending_reads.push_back('{due: now + 3, serial: burst_target[t], subtract: 1'b1});
      end
      if (t == 258) begin
        for (int j = 0; j < 128; j++) begin
          t3_serial[j] = -1;
        end
        for (int u = 1; u < 256; u += 2) begin
          if (burst_target[u] >= 0) begin
            t3_serial[offset_of(u)] = burst_target[u];
          end
        end
        t3_start = now + 1;
        burst_start = -1;
      end
    end
    // Between bursts, half of the samples take an error write in the last
    // cycle that still reaches the memory before their release read.
    if (write_serial < 0 && !e_write_valid && burst_start < 0 && t3_start < 0 && pending_reads.size() == 0
        && now >= clear_until) begin
      while (late_serial < sample_total && stamp_cycle[late_serial] < now - WRITE_LIMIT) begin
        late_serial++;
      end
      if (late_serial < sample_total && late_serial >= generation_first
          && stamp_cycle[late_serial] == now - WRITE_LIMIT && $urandom_range(0, 1) == 0) begin
        write_serial = late_serial;
        write_word = {word[late_serial][31:25], 1'b1, 24'($urandom)};
        late_writes++;
      end
    end
    if (write_serial >= 0) begin
      e_write_valid <= 1'b1;
      e_write_address <= 9'(address_of(write_serial));
      e_write_data <= write_word;
      word[write_serial] = write_word;
      cancelled[write_serial] = 1'b1;
      writes_done++;
    end

    // T3 READS
    if (t3_start >= 0) begin
      longint j;
      j = now - t3_start;
      if (j >= 0 && j < 128 && t3_serial[j] >= 0) begin
        e_read_valid <= 1'b1;
        e_read_address <= 9'(address_of(t3_serial[j]));
        pending_reads.push_back('{due: now + 3, serial: t3_serial[j], subtract: 1'b0});
      end
      if (j >= 128) begin
        t3_start = -1;
      end
    end
  end

  // COVERAGE
  always @(posedge clk) begin
    if (dut.window_open && dut.read_pointer != dut.read_limit) begin
      late_windows++;
    end
    if (dut.skid_count == 2'd2) begin
      full_skids++;
    end
  end

  // RUN
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    while (now < RUN_CYCLES) begin
      @(posedge clk);
    end
    next_sample = 64'h7fff_ffff_ffff;
    next_burst = -1;
    next_clear = -1;
    repeat (RELEASE_DELAY + 200) @(posedge clk);
    if (release_queue.size() != 0) begin
      fail($sformatf("%0d samples never released", release_queue.size()));
    end
    $display("samples %0d, released %0d, dropped at clear %0d, clears %0d", sample_total, released, dropped, clear_count);
    $display("windows opened with reads behind %0d, cycles with a full skid %0d", late_windows, full_skids);
    $display("error writes %0d (%0d within 40 cycles of the latest allowed cycle), port 1 reads checked %0d, longest gap %0d",
             writes_done, late_writes, reads_checked, longest_gap);
    if (errors == 0 && released + dropped == sample_total) begin
      $display("PASS im2c_rx_align");
    end else begin
      $display("FAIL im2c_rx_align: %0d errors", errors);
    end
    $finish;
  end

endmodule
