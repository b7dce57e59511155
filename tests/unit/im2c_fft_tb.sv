// Unit testbench of the transform engine, fed through its own sequencer with reference model frames.
`timescale 1ns / 1ps

module im2c_fft_tb;

  import im2c_pkg::*;

  localparam realtime CLOCK_PERIOD = 11.111;
  localparam int WORD_LIMIT = 64 * POINTS;
  localparam int RECORD_LIMIT = 1024;
  localparam int HISTORY = 16;
  localparam int FULL_TABLE = START_T3 + POINTS;   // period length that puts T1 right after the last T3 point
  localparam int SET_REAL = 0;
  localparam int SET_FORWARD = 1;
  localparam int SET_INVERSE = 2;
  localparam int ERROR_PRINT_LIMIT = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  logic        period_start = 1'b0;
  logic        block_paired = 1'b0;
  logic        adapt_enable = 1'b0;
  logic        adapt_reset = 1'b0;
  logic        disturb = 1'b0;
  logic [15:0] env_re = '0;
  logic [15:0] t2_re = '0;
  logic [15:0] t2_im = '0;
  logic [15:0] t3_re = '0;
  logic [15:0] t3_im = '0;
  logic [15:0] t4_re = '0;
  logic [15:0] t4_im = '0;
  logic [15:0] t5_re = '0;
  logic [15:0] t5_im = '0;
  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic [7:0]  issue_index;
  logic        issue_block_ok;
  logic        issue_clear;
  logic        issue_parity;
  logic        out_valid;
  logic [2:0]  out_slot;
  logic [7:0]  out_index;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic        out_block_ok;
  logic        out_clear;
  logic        out_parity;
  logic        period_overrun;
  logic        period_parity;

  im2c_fft dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .block_paired   (block_paired),
    .adapt_enable   (adapt_enable),
    .adapt_reset    (adapt_reset),
    .disturb        (disturb),
    .env_re         (env_re),
    .t2_re          (t2_re),
    .t2_im          (t2_im),
    .t3_re          (t3_re),
    .t3_im          (t3_im),
    .t4_re          (t4_re),
    .t4_im          (t4_im),
    .t5_re          (t5_re),
    .t5_im          (t5_im),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_index    (issue_index),
    .issue_block_ok (issue_block_ok),
    .issue_clear    (issue_clear),
    .issue_parity   (issue_parity),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_index      (out_index),
    .out_re         (out_re),
    .out_im         (out_im),
    .out_block_ok   (out_block_ok),
    .out_clear      (out_clear),
    .out_parity     (out_parity),
    .period_overrun (period_overrun),
    .period_parity  (period_parity)
  );

  // FRAMES
  // Set 0 holds real frames for T1, set 1 forward frames for T3 and T5, set 2 inverse frames for T2 and T4.
  logic [31:0] input_words [WORD_LIMIT];
  logic [31:0] expected_words [WORD_LIMIT];
  logic [31:0] frame_counts [3];
  int          set_base [3];
  int          set_next [3];

  function automatic int pick_frame(input logic [2:0] slot);
    int set;
    int frame;
    case (slot)
      SLOT_T1: set = SET_REAL;
      SLOT_T2, SLOT_T4: set = SET_INVERSE;
      default: set = SET_FORWARD;
    endcase
    frame = set_base[set] + set_next[set];
    set_next[set] = (set_next[set] + 1) % int'(frame_counts[set]);
    return frame;
  endfunction

  // ERRORS
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("im2c_fft_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // REFERENCE SEQUENCER
  int         last_pulse = -1;
  logic       expect_valid = 1'b0;
  logic [2:0] expect_slot = SLOT_NONE;
  int         expect_index = 0;
  logic       expect_block_ok = 1'b0;
  logic       expect_clear = 1'b0;
  logic       expect_parity = 1'b0;
  logic       expect_overrun = 1'b0;
  logic       model_ok_n = 1'b0;
  logic       model_ok_n1 = 1'b0;
  logic       model_ok_n2 = 1'b0;
  logic       model_clear_pending = 1'b1;
  logic       model_clear_now = 1'b0;
  logic       model_parity = 1'b0;
  logic       model_begun = 1'b0;
  logic       model_t2_started = 1'b0;
  logic       model_t2_starts = 1'b0;

  task automatic slot_at(input int period_cycle, output logic valid, output logic [2:0] slot, output int index);
    int starts [5];
    logic [2:0] slots [5];
    starts = '{START_T1, START_T5, START_T4, START_T2, START_T3};
    slots = '{SLOT_T1, SLOT_T5, SLOT_T4, SLOT_T2, SLOT_T3};
    valid = 1'b0;
    slot = SLOT_NONE;
    index = 0;
    for (int i = 0; i < 5; i++) begin
      if (period_cycle >= starts[i] && period_cycle < starts[i] + POINTS) begin
        valid = 1'b1;
        slot = slots[i];
        index = period_cycle - starts[i];
      end
    end
  endtask

  task automatic check_issue();
    if (issue_valid !== expect_valid) begin
      fail($sformatf("issue_valid %b, expected %b", issue_valid, expect_valid));
    end else if (expect_valid) begin
      if (issue_slot !== expect_slot || issue_index !== 8'(expect_index)) begin
        fail($sformatf("issue slot %0d index %0d, expected slot %0d index %0d", issue_slot, issue_index, expect_slot, expect_index));
      end
      if (issue_block_ok !== expect_block_ok || issue_clear !== expect_clear || issue_parity !== expect_parity) begin
        fail($sformatf("issue flags ok %b clear %b parity %b, expected %b %b %b", issue_block_ok, issue_clear, issue_parity,
                       expect_block_ok, expect_clear, expect_parity));
      end
    end
    if (period_overrun !== expect_overrun) begin
      fail($sformatf("period_overrun %b, expected %b", period_overrun, expect_overrun));
    end
    if (period_parity !== model_parity) begin
      fail($sformatf("period_parity %b, expected %b", period_parity, model_parity));
    end
  endtask

  task automatic predict_issue();
    int         period_cycle;
    logic       valid;
    logic [2:0] slot;
    int         index;

    if (period_start) begin
      period_cycle = 0;
    end else if (last_pulse >= 0) begin
      period_cycle = cycle - last_pulse;
    end else begin
      period_cycle = -1;
    end
    slot_at(period_cycle, valid, slot, index);

    // An adaptation reset counts as before a frame that starts in its cycle, a period start included.
    model_t2_starts = valid && index == 0 && slot == SLOT_T2;
    if (valid && index == 0) begin
      expect_parity = model_parity ^ period_start;
      expect_clear = 1'b0;
      case (slot)
        SLOT_T1: begin
          expect_block_ok = 1'b1;
          expect_clear = period_start ? model_clear_pending | adapt_reset : model_clear_now;
        end
        SLOT_T2: begin
          expect_block_ok = model_ok_n;
          expect_clear = model_clear_pending | adapt_reset;
        end
        SLOT_T3: begin
          expect_block_ok = model_ok_n & ~adapt_reset;
        end
        SLOT_T4: begin
          expect_block_ok = model_ok_n1 & adapt_enable & ~adapt_reset;
        end
        default: begin
          expect_block_ok = model_ok_n2 & adapt_enable & ~adapt_reset;
          expect_clear = period_start ? model_clear_pending | adapt_reset : model_clear_now;
        end
      endcase
    end else if (!valid) begin
      expect_block_ok = 1'b0;
      expect_clear = 1'b0;
      expect_parity = 1'b0;
    end
    expect_valid = valid;
    expect_slot = slot;
    expect_index = index;

    expect_overrun = period_start && last_pulse >= 0 && cycle - last_pulse - 1 < PERIOD_MIN;
    if (period_start) begin
      last_pulse = cycle;
    end
  endtask

  // A disturbance drops every block flag. An adaptation reset drops the updates of the blocks whose
  // T2 has started, and the first period that starts after it reloads the power and clears the weights.
  task automatic update_flags();
    if (disturb) begin
      model_ok_n = 1'b0;
      model_ok_n1 = 1'b0;
      model_ok_n2 = 1'b0;
    end else if (period_start) begin
      model_ok_n2 = model_ok_n1 & ~adapt_reset;
      model_ok_n1 = model_ok_n & ~adapt_reset;
      model_ok_n = 1'b0;
    end else begin
      if (model_begun) begin
        model_ok_n = block_paired;
      end else if (adapt_reset && model_t2_started) begin
        model_ok_n = 1'b0;
      end
      if (adapt_reset) begin
        model_ok_n1 = 1'b0;
        model_ok_n2 = 1'b0;
      end
    end
    if (period_start) begin
      model_clear_now = model_clear_pending | adapt_reset;
      model_clear_pending = 1'b0;
      model_t2_started = 1'b0;
    end else begin
      if (adapt_reset) begin
        model_clear_pending = 1'b1;
      end
      if (model_t2_starts) begin
        model_t2_started = 1'b1;
      end
    end
    model_parity = model_parity ^ period_start;
    model_begun = period_start;
  endtask

  // FRAME RECORDS
  // One record per issued frame: the cycle of its output 0, its length and its tags.
  int         record_start [RECORD_LIMIT];
  int         record_length [RECORD_LIMIT];
  int         record_frame [RECORD_LIMIT];
  logic [2:0] record_slot [RECORD_LIMIT];
  logic       record_block_ok [RECORD_LIMIT];
  logic       record_clear [RECORD_LIMIT];
  logic       record_parity [RECORD_LIMIT];
  int         record_count = 0;
  int         record_done = 0;
  logic       history_valid [HISTORY];
  logic [2:0] history_slot [HISTORY];
  int         history_frame [HISTORY];
  int         history_index [HISTORY];

  task automatic record_issue();
    int slot_entry;
    int last;
    slot_entry = cycle % HISTORY;
    history_valid[slot_entry] = expect_valid;
    history_slot[slot_entry] = expect_slot;
    history_index[slot_entry] = expect_index;
    if (expect_valid && expect_index == 0) begin
      if (record_count == RECORD_LIMIT) begin
        $fatal(1, "im2c_fft_tb: too many frames");
      end
      record_start[record_count] = cycle + LAMBDA;
      record_length[record_count] = 1;
      record_frame[record_count] = pick_frame(expect_slot);
      record_slot[record_count] = expect_slot;
      record_block_ok[record_count] = expect_block_ok;
      record_clear[record_count] = expect_clear;
      record_parity[record_count] = expect_parity;
      history_frame[slot_entry] = record_frame[record_count];
      record_count++;
    end else if (expect_valid) begin
      last = record_count - 1;
      record_length[last]++;
      history_frame[slot_entry] = record_frame[last];
    end
  endtask

  // OUTPUT CHECK
  int points_checked = 0;
  int frames_checked = 0;
  int frames_cut = 0;
  int measured_latency = -1;

  task automatic check_output();
    int   r;
    int   t;
    logic [31:0] expected;
    if (measured_latency < 0 && record_done < record_count && out_valid === 1'b1 && out_index === 8'd0) begin
      measured_latency = cycle - record_start[record_done] + L_E;
    end
    if (record_done < record_count && cycle >= record_start[record_done]) begin
      r = record_done;
      t = cycle - record_start[r];
      if (out_valid !== 1'b1 || out_index !== 8'(t)) begin
        fail($sformatf("output valid %b index %0d, expected output %0d of record %0d", out_valid, out_index, t, r));
      end
      if (out_slot !== record_slot[r] || out_block_ok !== record_block_ok[r] || out_clear !== record_clear[r]
          || out_parity !== record_parity[r]) begin
        fail($sformatf("output tags slot %0d ok %b clear %b parity %b, expected %0d %b %b %b", out_slot, out_block_ok,
                       out_clear, out_parity, record_slot[r], record_block_ok[r], record_clear[r], record_parity[r]));
      end
      if (record_length[r] == POINTS) begin
        expected = expected_words[record_frame[r] * POINTS + t];
        if ({out_re, out_im} !== expected) begin
          fail($sformatf("record %0d frame %0d output %0d is %h %h, expected %h %h", r, record_frame[r], t, out_re, out_im,
                         expected[31:16], expected[15:0]));
        end
        points_checked++;
      end
      if (t == record_length[r] - 1) begin
        if (record_length[r] == POINTS) begin
          frames_checked++;
        end else begin
          frames_cut++;
        end
        record_done++;
      end
    end else if (out_valid !== 1'b0) begin
      fail("output valid outside every frame");
    end
  endtask

  // CHECKER
  always @(posedge clk) begin
    if (rst_n) begin
      check_issue();
      record_issue();
      check_output();
      predict_issue();
      update_flags();
    end
    cycle = cycle + 1;
  end

  // SOURCES
  // Each source answers P_IN cycles after the issue. The sources of other slots carry noise.
  logic [31:0] random_state = 32'h1d2c3b4a;

  function automatic logic [15:0] noise();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[15:0];
  endfunction

  always @(negedge clk) begin
    int          entry;
    logic [31:0] word;
    env_re = noise();
    t2_re = noise();
    t2_im = noise();
    t3_re = noise();
    t3_im = noise();
    t4_re = noise();
    t4_im = noise();
    t5_re = noise();
    t5_im = noise();
    if (rst_n && cycle >= P_IN) begin
      entry = (cycle - P_IN) % HISTORY;
      if (history_valid[entry]) begin
        word = input_words[history_frame[entry] * POINTS + history_index[entry]];
        case (history_slot[entry])
          SLOT_T1: begin
            env_re = word[31:16];
          end
          SLOT_T2: begin
            t2_re = word[31:16];
            t2_im = word[15:0];
          end
          SLOT_T3: begin
            t3_re = word[31:16];
            t3_im = word[15:0];
          end
          SLOT_T4: begin
            t4_re = word[31:16];
            t4_im = word[15:0];
          end
          default: begin
            t5_re = word[31:16];
            t5_im = word[15:0];
          end
        endcase
      end
    end
  end

  // STIMULUS
  function automatic int draw(input int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state[30:8]) % range;
  endfunction

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      period_start = 1'b0;
      disturb = 1'b0;
      adapt_reset = 1'b0;
    end
  endtask

  task automatic run_period(input int length, input logic paired, input logic enable, input int disturb_at, input int reset_at);
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      period_start = k == 0;
      if (k == 0) begin
        block_paired = paired;
        adapt_enable = enable;
      end
      disturb = k == disturb_at;
      adapt_reset = k == reset_at;
    end
  endtask

  task automatic run_random_period(input int length);
    int disturb_at;
    int reset_at;
    disturb_at = draw(5) == 0 ? draw(length) : -1;
    reset_at = draw(8) == 0 ? draw(length) : -1;
    run_period(length, draw(4) != 0, draw(5) != 0, disturb_at, reset_at);
  endtask

  task automatic check_gates_closed();
    logic [9:0] enables;
    enables = {dut.u_input.enable, dut.u_stage1.enable, dut.g_stage[2].u_stage.enable, dut.g_stage[3].u_stage.enable,
               dut.g_stage[4].u_stage.enable, dut.g_stage[5].u_stage.enable, dut.g_stage[6].u_stage.enable,
               dut.g_stage[7].u_stage.enable, dut.g_stage[8].u_stage.enable, dut.u_output.enable};
    if (enables !== '0 || dut.delay_write_enable !== 1'b0 || dut.delay_read_enable !== 1'b0) begin
      fail($sformatf("engine idle but gate enables %b, delay line enables %b %b", enables, dut.delay_write_enable,
                     dut.delay_read_enable));
    end
  endtask

  int gaps [] = '{0, 1, 2, 3, 5, 9, 17, 26, 31, 33, 63, 64, 65, 100, 127, 128, 129, 200, 255, 256, 400};

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "im2c_fft_tb: +cases=DIRECTORY is required");
    end
    $readmemh({directory, "/engine_input.hex"}, input_words);
    $readmemh({directory, "/engine_expected.hex"}, expected_words);
    $readmemh({directory, "/frame_counts.hex"}, frame_counts);
    set_base[SET_REAL] = 0;
    set_base[SET_FORWARD] = frame_counts[SET_REAL];
    set_base[SET_INVERSE] = frame_counts[SET_REAL] + frame_counts[SET_FORWARD];
    set_next = '{0, 0, 0};
    $display("im2c_fft_tb: L_E %0d, LAMBDA %0d, frames %0d real, %0d forward, %0d inverse", L_E, LAMBDA,
             frame_counts[SET_REAL], frame_counts[SET_FORWARD], frame_counts[SET_INVERSE]);

    // Reset and a first idle stretch with the gates closed
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(40);
    check_gates_closed();

    // Steady periods
    run_period(1500, 1'b1, 1'b1, -1, -1);
    run_period(1499, 1'b1, 1'b1, -1, -1);
    run_period(1501, 1'b1, 1'b1, -1, -1);
    run_period(1500, 1'b0, 1'b1, -1, -1);

    // Period starts on either side of the overrun limit
    run_period(PERIOD_MIN, 1'b1, 1'b1, -1, -1);
    run_period(PERIOD_MIN + 1, 1'b1, 1'b1, -1, -1);
    run_period(1500, 1'b1, 1'b1, -1, -1);

    // Assorted gaps between the last T3 point and the next T1 point
    foreach (gaps[i]) begin
      run_random_period(FULL_TABLE + gaps[i]);
    end

    // Flag events on the period start and on period cycle 0
    run_period(1500, 1'b1, 1'b1, 0, -1);
    run_period(1500, 1'b1, 1'b1, 1, -1);
    run_period(1500, 1'b1, 1'b1, -1, 0);
    run_period(1500, 1'b1, 1'b1, -1, 1);
    run_period(1500, 1'b1, 1'b0, -1, -1);
    run_period(1500, 1'b1, 1'b1, -1, -1);
    run_period(1500, 1'b1, 1'b1, -1, -1);

    // Early period starts that cut a slot short
    run_period(START_T3 + 100, 1'b1, 1'b1, -1, -1);
    run_period(200, 1'b1, 1'b1, -1, -1);
    run_period(START_T5 + 50, 1'b1, 1'b1, -1, -1);
    run_period(START_T4 + 10, 1'b1, 1'b1, -1, -1);
    run_period(START_T2 + 1, 1'b1, 1'b1, -1, -1);
    run_period(START_T3 + 1, 1'b1, 1'b1, -1, -1);
    run_period(1500, 1'b1, 1'b1, -1, -1);
    run_period(1500, 1'b1, 1'b1, -1, -1);

    // A long period in which the engine drains and every gate closes
    run_period(1500, 1'b1, 1'b1, -1, -1);
    idle(2500);
    check_gates_closed();

    // More steady and random periods
    for (int i = 0; i < 6; i++) begin
      run_random_period(1499 + draw(3));
    end
    run_period(1500, 1'b1, 1'b1, -1, -1);

    // Drain
    idle(FULL_TABLE + LAMBDA + 100);
    check_gates_closed();

    if (measured_latency != L_E) begin
      fail($sformatf("first output 0 came %0d cycles after its input, L_E is %0d", measured_latency, L_E));
    end
    if (record_done != record_count) begin
      fail($sformatf("%0d frames issued, %0d delivered", record_count, record_done));
    end
    if (frames_checked == 0) begin
      fail("no frame was checked");
    end
    $display("im2c_fft_tb: %0d frames checked, %0d points, %0d cut frames, measured L_E %0d, %0d errors", frames_checked,
             points_checked, frames_cut, measured_latency, error_count);
    if (error_count != 0) begin
      $fatal(1, "im2c_fft_tb: FAIL");
    end
    $display("im2c_fft_tb: PASS");
    $finish;
  end

endmodule

// Behavioural stand-in for the kit clock gate: the enable is latched while the clock is low.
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
