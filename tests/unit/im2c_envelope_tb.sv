// Unit testbench of the envelope, its window reads and the block pairing.
`timescale 1ns / 1ps

module im2c_envelope_tb;
  import im2c_pkg::*;

  localparam realtime CORE_PERIOD = 11.111;
  localparam real SAMPLE_SPACING = 11.71875;   // core cycles per lane sample

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #(CORE_PERIOD / 2);
    clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic        clear = 1'b0;
  logic        sample_valid = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic [3:0]  env_shift = 4'd6;
  logic [8:0]  rx_count = '0;
  logic [6:0]  rx_lag = 7'd10;
  logic        disturb = 1'b0;
  logic        issue_valid = 1'b0;
  logic [2:0]  issue_slot = SLOT_NONE;
  logic [7:0]  issue_index = '0;

  logic        period_start;
  logic [15:0] env_re;
  logic [15:0] block_count;
  logic        block_paired;
  logic [8:0]  block_base;

  im2c_envelope dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (clear),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .env_shift    (env_shift),
    .rx_count     (rx_count),
    .rx_lag       (rx_lag),
    .disturb      (disturb),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_index  (issue_index),
    .period_start (period_start),
    .env_re       (env_re),
    .block_count  (block_count),
    .block_paired (block_paired),
    .block_base   (block_base)
  );

  // Drivers change inputs 1 ns after a rising edge, the scenario at 2 ns, and everything is
  // checked at the falling edge.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #2;
  endtask

  // REFERENCE STATE
  typedef struct {
    longint      accepted;
    logic [15:0] envelope;
    longint      number;
    longint      serial;
  } sample_t;

  typedef struct {
    longint      due;
    logic [15:0] value;
  } t1_point_t;

  sample_t     in_flight [$];
  t1_point_t   t1_expected [$];
  logic [15:0] previous_block [128];
  logic [15:0] current_block [128];
  longint      address_serial [256];       // newest sample written to each window word
  longint      window_last = -1;            // newest sample of the window that T1 reads
  longint      samples_since_clear = 0;
  longint      samples_total = 0;
  longint      periods_since_clear = 0;
  longint      completion_cycle = -100;
  logic [7:0]  completion_address = '0;
  logic [7:0]  next_address = '0;
  bit          block_aligned = 1'b1;        // next write starts a block
  logic [8:0]  snapshot = '0;
  bit          clean = 1'b0;
  bit          pending = 1'b1;
  bit          expected_paired = 1'b0;
  logic [8:0]  expected_base = '0;
  int          errors = 0;
  int          periods = 0;
  int          paired_periods = 0;
  int          t1_checked = 0;
  int          samples_written = 0;
  int          edge_count [13];             // blocks whose first write followed the last by 0 to 12 cycles

  // CASES
  string case_name = "steady traffic";
  int    case_errors = 0;

  function automatic logic [15:0] envelope_of(logic [11:0] i, logic [11:0] q, logic [3:0] shift);
    longint power = longint'($signed(i)) * longint'($signed(i)) + longint'($signed(q)) * longint'($signed(q));
    power = power >> shift;
    return (power > 32767) ? 16'd32767 : 16'(power);
  endfunction

  task automatic check(logic condition, string what);
    if (!condition) begin
      errors++;
      case_errors++;
      if (case_errors <= 20) begin
        $display("ERROR: cycle %0d: %s: %s", cycle, case_name, what);
      end
    end
  endtask

  task automatic report_case();
    if (case_errors == 0) begin
      $display("%s: pass", case_name);
    end else begin
      $display("%s: FAIL, %0d errors", case_name, case_errors);
    end
  endtask

  task automatic start_case(string name);
    report_case();
    case_name = name;
    case_errors = 0;
  endtask

  // CHECKS AND REFERENCE UPDATES
  sample_t    written;
  t1_point_t  point;
  logic [7:0] read_address;
  longint     edge_gap_seen;

  always @(negedge clk) begin
    if (rst_n) begin
      // Window port hazards
      // A port 1 read and a port 0 write of one address in one cycle are undefined for the macro.
      // Every T1 read must find the word of its own window, never one rewritten by a later sample.
      if (dut.u_env_window.read1_enable) begin
        read_address = dut.u_env_window.address1;
        check(!(dut.u_env_window.write_enable && dut.u_env_window.address0 == read_address),
              $sformatf("window read and write of address %0d in one cycle", read_address));
        check(address_serial[read_address] <= window_last,
              $sformatf("T1 read of address %0d after sample %0d rewrote it, window ends at sample %0d",
                        read_address, address_serial[read_address], window_last));
      end

      // Window write, five cycles after the sample
      if (dut.u_env_window.write_enable) begin
        if (in_flight.size() == 0) begin
          check(1'b0, "window write without a sample");
        end else begin
          written = in_flight.pop_front();
          check(cycle == written.accepted + 5, $sformatf("write %0d cycles after the sample", cycle - written.accepted));
          if (block_aligned) begin
            check(dut.u_env_window.address0[6:0] == 7'd0,
                  $sformatf("first write at address %0d, not at a block start", dut.u_env_window.address0));
          end else begin
            check(dut.u_env_window.address0 == next_address, "write address");
          end
          check(dut.u_env_window.write_data == {16'd0, written.envelope},
                $sformatf("envelope %h, expected %h", dut.u_env_window.write_data[15:0], written.envelope));
          next_address = dut.u_env_window.address0 + 1'b1;
          block_aligned = 1'b0;
          address_serial[dut.u_env_window.address0] = written.serial;
          current_block[written.number % 128] = written.envelope;
          samples_written++;
          if (written.number % 128 == 0 && written.number > 0) begin
            edge_gap_seen = cycle - completion_cycle;
            if (edge_gap_seen <= 12) begin
              edge_count[edge_gap_seen]++;
            end
          end
          if (written.number % 128 == 127) begin
            completion_cycle = cycle;
            completion_address = dut.u_env_window.address0;
            window_last = written.serial;
          end
        end
      end

      // Period start, pairing and the block count
      check(period_start == (cycle == completion_cycle + 1), "period start one cycle after the completing write");
      if (period_start) begin
        periods++;
        check(block_count == 16'(periods_since_clear), $sformatf("block count %0d, expected %0d", block_count, periods_since_clear));
        if (expected_paired) begin
          paired_periods++;
        end
      end
      check(block_paired == expected_paired, $sformatf("block_paired %b, expected %b", block_paired, expected_paired));
      if (expected_paired) begin
        check(block_base == expected_base, $sformatf("block_base %0d, expected %0d", block_base, expected_base));
      end

      // T1 window, the previous block then the completed one
      // Block 0 after a reset or clear reads zeros for its older half.
      if (cycle == completion_cycle + 1) begin
        for (int i = 0; i < 256; i++) begin
          if (i >= 128) begin
            t1_expected.push_back('{cycle + 1 + i + P_IN, current_block[i - 128]});
          end else if (periods_since_clear == 1) begin
            t1_expected.push_back('{cycle + 1 + i + P_IN, 16'd0});
          end else begin
            t1_expected.push_back('{cycle + 1 + i + P_IN, previous_block[i]});
          end
        end
        previous_block = current_block;
      end

      // T1 source at issue + P_IN
      while (t1_expected.size() > 0 && t1_expected[0].due == cycle) begin
        point = t1_expected.pop_front();
        check(env_re == point.value, $sformatf("env_re %h, expected %h", env_re, point.value));
        t1_checked++;
      end

      // Reference pairing state, updated at the end of this cycle
      if (cycle == completion_cycle) begin
        periods_since_clear++;
        if (pending && clean && !disturb && periods_since_clear > 1) begin
          expected_paired = 1'b1;
          expected_base = snapshot + 9'(rx_lag);
          pending = 1'b0;
        end else if (!pending && !disturb) begin
          expected_paired = 1'b1;
          expected_base = expected_base + 9'd128;
        end else begin
          expected_paired = 1'b0;
        end
      end
      if (sample_valid && !clear) begin
        if (samples_since_clear % 128 == 0) begin
          snapshot = rx_count;
          clean = !disturb;
        end
        in_flight.push_back('{cycle, envelope_of(sample_i, sample_q, env_shift), samples_since_clear, samples_total});
        samples_since_clear++;
        samples_total++;
      end
      if (disturb) begin
        clean = 1'b0;
        pending = 1'b1;
        expected_paired = 1'b0;
      end

      // A clear leaves a running T1 and its expected window alone.
      if (clear) begin
        in_flight.delete();
        samples_since_clear = 0;
        periods_since_clear = 0;
        completion_cycle = -100;
        block_aligned = 1'b1;
        clean = 1'b0;
        pending = 1'b1;
        expected_paired = 1'b0;
      end
    end
  end

  // GATED CLOCK ACTIVITY
  int gated_edges = 0;

  always @(posedge dut.envelope_clk) begin
    gated_edges++;
  end

  // TRANSMIT SAMPLES
  // After a block's last sample, edge_samples samples may follow at edge_gap cycles each.
  longint next_sample = 20;
  real    sample_time = 20.0;
  int     edge_gap = 10;
  int     edge_samples = 0;
  int     edge_left = 0;

  always @(posedge clk) begin
    #1;
    sample_valid = 1'b0;
    sample_i = 12'($urandom);
    sample_q = 12'($urandom);
    if (rst_n && cycle >= next_sample) begin
      sample_valid = 1'b1;
      case ($urandom % 8)
        0: sample_i = 12'h800;
        1: sample_q = 12'h7ff;
        default: begin
        end
      endcase
      if (samples_since_clear % 128 == 127) begin
        edge_left = edge_samples;
      end else if (edge_left > 0) begin
        edge_left--;
      end
      if (edge_left > 0) begin
        next_sample = cycle + edge_gap;
        sample_time = real'(next_sample);
      end else begin
        sample_time = sample_time + SAMPLE_SPACING;
        next_sample = longint'($floor(sample_time)) + longint'($urandom % 2);
      end
    end
  end

  // RECEIVE COUNT
  longint next_receive = 27;
  longint receive_number = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && cycle >= next_receive) begin
      rx_count = rx_count + 1'b1;
      receive_number++;
      next_receive = 27 + longint'($floor(real'(receive_number) * SAMPLE_SPACING)) + longint'($urandom % 2);
    end
  end

  // SEQUENCER STAND-IN
  // T1 issues from period cycle 0. Other slots issue in between, and the envelope must ignore them.
  longint t1_start = -1000;

  always @(posedge clk) begin
    #1;
    issue_valid = 1'b0;
    issue_slot = SLOT_NONE;
    issue_index = 8'($urandom);
    if (period_start) begin
      t1_start = cycle + 1;
    end
    if (cycle >= t1_start && cycle < t1_start + 256) begin
      issue_valid = 1'b1;
      issue_slot = SLOT_T1;
      issue_index = 8'(cycle - t1_start);
    end else if ($urandom % 2 == 0) begin
      issue_valid = 1'b1;
      issue_slot = 3'(2 + $urandom % 4);
    end
  end

  // The configuration copies ENV_SHIFT at each period start.
  bit shift_changes = 1'b1;

  always @(posedge clk) begin
    #1;
    if (shift_changes && period_start && ($urandom % 3) == 0) begin
      env_shift = 4'($urandom % 9);
    end
  end

  // SCENARIO
  task automatic wait_cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic wait_periods(int count);
    repeat (count) begin
      @(posedge period_start);
    end
    step();
  endtask

  task automatic pulse_disturb();
    disturb = 1'b1;
    step();
    disturb = 1'b0;
  endtask

  task automatic wait_block_sample(int position);
    while (!(sample_valid && !clear && samples_since_clear % 128 == position)) begin
      step();
    end
  endtask

  // Clear from delay cycles after the count-th period start on, for length cycles. The next sample
  // arrives resume cycles after the clear falls, so 0 gives the earliest legal sample.
  int clear_halves [2];

  task automatic clear_after_start(int count, int delay, int length, int resume);
    repeat (count) begin
      @(posedge period_start);
    end
    #2;
    wait_cycles(delay);
    clear_halves[completion_address[7]]++;
    clear = 1'b1;
    disturb = 1'b1;
    next_sample = cycle + length + resume;
    sample_time = real'(next_sample);
    step();
    disturb = 1'b0;
    wait_cycles(length - 1);
    clear = 1'b0;
  endtask

  int gated_expected;
  int clear_lengths [2] = '{1, 16};
  int resume_gaps [2] = '{0, 30};

  initial begin
    for (int k = 0; k < 256; k++) begin
      address_serial[k] = -1;
    end
    wait_cycles(4);
    rst_n = 1'b1;

    // Steady traffic from reset: block 0 unpaired, block 1 paired, then every block
    wait_periods(6);
    gated_expected = 5 * samples_written;
    check(gated_edges >= gated_expected && gated_edges <= gated_expected + 10,
          $sformatf("%0d gated clock edges for %0d samples", gated_edges, samples_written));

    // Lag write in mid-block
    start_case("pairing");
    wait_cycles(700);
    rx_lag = 7'd96;
    pulse_disturb();
    wait_periods(3);

    // Marker in the cycle of a block's first sample
    wait_block_sample(0);
    pulse_disturb();
    wait_periods(3);

    // Disturbance in the cycle of the completing write, while pairing is pending
    wait_block_sample(60);
    pulse_disturb();
    wait_block_sample(127);
    step();
    wait_block_sample(127);
    wait_cycles(5);
    pulse_disturb();
    wait_periods(3);

    // Disturbance in a period start cycle
    @(posedge period_start);
    #2;
    pulse_disturb();
    wait_periods(3);

    // Receive lane reset
    wait_cycles(300);
    rx_count = '0;
    pulse_disturb();
    wait_periods(3);

    // Transmit lane reset in mid-block, with its disturbance
    start_case("transmit lane reset");
    wait_cycles(900);
    clear = 1'b1;
    disturb = 1'b1;
    step();
    disturb = 1'b0;
    wait_cycles(11);
    clear = 1'b0;
    wait_periods(4);

    // Transmit lane reset during T1
    @(posedge period_start);
    wait_cycles(100);
    clear = 1'b1;
    disturb = 1'b1;
    step();
    disturb = 1'b0;
    wait_cycles(11);
    clear = 1'b0;
    wait_periods(4);

    // Seven-slot gap at a block edge
    // The first samples of a block follow the last one of the block before at 9 to 12 cycles,
    // while T1 of that block starts reading its oldest points. Seven slots come to 10 cycles at
    // the least, and 9 is run as margin. ENV_SHIFT stays at 8 from here on, where few envelopes
    // saturate, so a word read from the wrong sample shows in env_re.
    start_case("seven-slot gap at a block edge");
    shift_changes = 1'b0;
    env_shift = 4'd8;
    for (int gap = 9; gap <= 12; gap++) begin
      for (int count = 1; count <= 4; count += 3) begin
        edge_gap = gap;
        edge_samples = count;
        wait_periods(1);
        edge_samples = 0;
        wait_periods(1);
      end
    end
    for (int gap = 9; gap <= 12; gap++) begin
      check(edge_count[gap] >= 2, $sformatf("%0d block edges of %0d cycles", edge_count[gap], gap));
    end

    // Transmit lane reset just after a period start
    // The clear starts 0 to 8 cycles into the period, under T1. Alternating two and three periods
    // between clears places the interrupted block in both halves of the window, never as the
    // first block after a clear.
    start_case("transmit lane reset after a period start");
    wait_periods(2);
    for (int delay = 0; delay <= 8; delay++) begin
      foreach (clear_lengths[l]) begin
        foreach (resume_gaps[r]) begin
          clear_after_start(2, delay, clear_lengths[l], resume_gaps[r]);
          clear_after_start(3, delay, clear_lengths[l], resume_gaps[r]);
        end
      end
    end
    wait_periods(2);
    check(clear_halves[0] > 10 && clear_halves[1] > 10,
          $sformatf("%0d clears with the block in the lower half, %0d in the upper", clear_halves[0], clear_halves[1]));

    // Transmit lane reset under T1 of the first block after a clear
    // That T1 must still read zeros for its older half.
    start_case("transmit lane reset under the first T1 after a clear");
    for (int delay = 0; delay <= 8; delay += 4) begin
      foreach (clear_lengths[l]) begin
        clear_after_start(2, delay, clear_lengths[l], resume_gaps[0]);
        clear_after_start(1, delay, clear_lengths[l], resume_gaps[0]);
      end
    end
    wait_periods(2);

    $display("envelope: %0d samples, %0d periods, %0d paired, %0d T1 points checked",
             samples_written, periods, paired_periods, t1_checked);
    check(paired_periods > 10 && t1_checked > 4000, "too little coverage");
    report_case();
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule

// Behavioural stand-in for the kit's clock gate cell.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
