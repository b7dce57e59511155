// Unit testbench of the slot sequencer across adaptation resets and disturbances.
module im2c_fft_sequencer_tb;
  import im2c_pkg::*;

  localparam int FIRST_PERIOD = 20;
  localparam int PERIOD_SHORTEST = 1500;
  localparam int PERIOD_LONGEST = 1600;
  localparam int WARMUP_PERIODS = 3;
  localparam int CASE_SPACING = 4;           // periods from one event to the next
  localparam int RESET_CASES = 11;
  localparam int DISTURB_CASES = 2;
  localparam int CASES = RESET_CASES + DISTURB_CASES;
  localparam int PERIODS = WARMUP_PERIODS + CASES * CASE_SPACING + 2;
  localparam int SLOTS = 5;
  localparam int FRAMES = PERIODS * SLOTS;
  localparam int RECORD_LIMIT = FRAMES + 16;
  localparam int DRAIN_CYCLES = 1600;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // UNIT UNDER TEST

  logic       period_start = 1'b0;
  logic       block_paired = 1'b0;
  logic       adapt_enable = 1'b1;
  logic       adapt_reset = 1'b0;
  logic       disturb = 1'b0;
  logic       issue_valid;
  logic [2:0] issue_slot;
  logic [7:0] issue_index;
  logic       issue_block_ok;
  logic       issue_clear;
  logic       issue_parity;
  logic       period_overrun;
  logic       period_parity;

  im2c_fft_sequencer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .period_start   (period_start),
    .block_paired   (block_paired),
    .adapt_enable   (adapt_enable),
    .adapt_reset    (adapt_reset),
    .disturb        (disturb),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_index    (issue_index),
    .issue_block_ok (issue_block_ok),
    .issue_clear    (issue_clear),
    .issue_parity   (issue_parity),
    .period_overrun (period_overrun),
    .period_parity  (period_parity)
  );

  // SCHEDULE

  // Events are given as cycles after the period start pulse. Offset 0 falls in the pulse cycle.
  int reset_offset [RESET_CASES] = '{0, 1, 157, 255, 256, 257, 801, 802, 803, 900, 1400};
  int disturb_offset [DISTURB_CASES] = '{157, 900};

  int period_begin [PERIODS + 1];
  int event_period [CASES];
  int event_cycle [CASES];
  bit event_is_reset [CASES];
  int total_cycles;

  function automatic int slot_start(input int slot);
    case (slot)
      1: return START_T1;
      2: return START_T2;
      3: return START_T3;
      4: return START_T4;
      default: return START_T5;
    endcase
  endfunction

  function automatic string slot_name(input int slot);
    return $sformatf("T%0d", slot);
  endfunction

  // Slots of one period in the order in which they start
  int slot_order [SLOTS] = '{1, 5, 4, 2, 3};

  task automatic plan_schedule();
    period_begin[0] = FIRST_PERIOD;
    for (int n = 0; n < PERIODS; n++) begin
      period_begin[n + 1] = period_begin[n] + $urandom_range(PERIOD_LONGEST, PERIOD_SHORTEST);
    end
    total_cycles = period_begin[PERIODS] + DRAIN_CYCLES;
    for (int c = 0; c < CASES; c++) begin
      event_period[c] = WARMUP_PERIODS + c * CASE_SPACING;
      event_is_reset[c] = c < RESET_CASES;
      event_cycle[c] = period_begin[event_period[c]]
        + (event_is_reset[c] ? reset_offset[c] : disturb_offset[c - RESET_CASES]);
    end
  endtask

  function automatic string event_name(input int c);
    string kind;
    kind = event_is_reset[c] ? "reset" : "disturb";
    return $sformatf("%s at cycle %0d of period %0d", kind, event_cycle[c] - period_begin[event_period[c]],
                     event_period[c]);
  endfunction

  // The event whose effects reach period n, or -1
  function automatic int case_of(input int n);
    for (int c = CASES - 1; c >= 0; c--) begin
      if (n >= event_period[c] && n <= event_period[c] + 2) begin
        return c;
      end
    end
    return -1;
  endfunction

  // REFERENCE

  int expected_cycle [FRAMES];
  int expected_slot [FRAMES];
  int expected_period [FRAMES];
  bit expected_ok [FRAMES];
  bit expected_clear [FRAMES];
  bit check_ok [FRAMES];
  bit check_clear [FRAMES];

  // Block b has its T1, T2 and T3 in period b. A reset drops every block whose T2 has started.
  task automatic build_reference();
    bit dropped [PERIODS];
    bit reload [PERIODS];
    bit reload_pending;
    bit weights_zero;                       // the weights must read as 0
    bit memory_zero;                        // u_weights holds zeros
    int next_event;
    int frame;

    // rst_n acts as a reset ahead of period 0, with the weights memory unknown
    reload_pending = 1'b1;
    weights_zero = 1'b1;
    memory_zero = 1'b0;
    next_event = 0;
    frame = 0;
    for (int n = 0; n < PERIODS; n++) begin
      dropped[n] = 1'b0;
    end

    for (int n = 0; n < PERIODS; n++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int slot;
        int cycle;
        int block;
        slot = slot_order[k];
        cycle = period_begin[n] + slot_start(slot);

        // Events before this frame start. A reset in the start cycle counts as earlier, a disturbance does not.
        while (next_event < CASES
               && (event_is_reset[next_event] ? event_cycle[next_event] <= cycle : event_cycle[next_event] < cycle)) begin
          int at;
          at = event_cycle[next_event];
          if (event_is_reset[next_event]) begin
            reload_pending = 1'b1;
            weights_zero = 1'b1;
            for (int b = 0; b < PERIODS; b++) begin
              if (period_begin[b] + START_T2 < at) begin
                dropped[b] = 1'b1;
              end
            end
          end else begin
            for (int b = event_period[next_event] - 2; b <= event_period[next_event]; b++) begin
              if (b >= 0) begin
                dropped[b] = 1'b1;
              end
            end
          end
          next_event++;
        end

        expected_cycle[frame] = cycle;
        expected_slot[frame] = slot;
        expected_period[frame] = n;
        expected_ok[frame] = 1'b0;
        expected_clear[frame] = 1'b0;
        check_ok[frame] = 1'b1;
        check_clear[frame] = 1'b0;
        case (slot)
          1: begin
            reload[n] = reload_pending;
            reload_pending = 1'b0;
            expected_clear[frame] = reload[n];
            check_ok[frame] = 1'b0;
            check_clear[frame] = 1'b1;
          end
          5: begin
            block = n - 2;
            expected_ok[frame] = block >= 0 && !dropped[block] && adapt_enable;
            expected_clear[frame] = reload[n];
            check_clear[frame] = 1'b1;
            if (expected_clear[frame]) begin
              memory_zero = 1'b1;
            end else if (expected_ok[frame]) begin
              memory_zero = 1'b0;
              weights_zero = 1'b0;
            end
          end
          4: begin
            block = n - 1;
            expected_ok[frame] = block >= 0 && !dropped[block] && adapt_enable;
          end
          2: begin
            expected_ok[frame] = !dropped[n];
            expected_clear[frame] = weights_zero && !memory_zero;
            check_clear[frame] = 1'b1;
          end
          default: begin
            expected_ok[frame] = !dropped[n];
          end
        endcase
        frame++;
      end
    end
  endtask

  // RECORDING

  int recorded = 0;
  int record_cycle [RECORD_LIMIT];
  int record_slot [RECORD_LIMIT];
  int record_points [RECORD_LIMIT];
  bit record_ok [RECORD_LIMIT];
  bit record_clear [RECORD_LIMIT];
  bit record_parity [RECORD_LIMIT];

  int errors = 0;
  int point_checks = 0;
  int tag_checks = 0;
  int case_errors [CASES];

  task automatic fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR: %s", message);
    end
  endtask

  // A frame that starts in cycle c shows index 0 in cycle c + 1.
  task automatic record(input int cycle);
    if (period_overrun) begin
      fail($sformatf("cycle %0d: period_overrun set on a legal period", cycle));
    end
    if (!issue_valid) begin
      return;
    end
    point_checks++;
    if (issue_index == 8'd0) begin
      if (recorded == RECORD_LIMIT) begin
        $fatal(1, "im2c_fft_sequencer_tb: more than %0d frames", RECORD_LIMIT);
      end
      record_cycle[recorded] = cycle - 1;
      record_slot[recorded] = int'(issue_slot);
      record_points[recorded] = 1;
      record_ok[recorded] = issue_block_ok;
      record_clear[recorded] = issue_clear;
      record_parity[recorded] = issue_parity;
      recorded++;
    end else begin
      int last;
      last = recorded - 1;
      if (last < 0 || int'(issue_index) != record_points[last]) begin
        fail($sformatf("cycle %0d: index %0d out of sequence", cycle, issue_index));
      end else if (int'(issue_slot) != record_slot[last] || issue_block_ok != record_ok[last]
                   || issue_clear != record_clear[last] || issue_parity != record_parity[last]) begin
        fail($sformatf("cycle %0d: %s tags change at index %0d", cycle, slot_name(record_slot[last]), issue_index));
      end else begin
        record_points[last]++;
      end
    end
  endtask

  // COMPARISON

  function automatic string frame_label(input int frame);
    int n;
    int c;
    n = expected_period[frame];
    c = case_of(n);
    if (c < 0) begin
      return $sformatf("%s of period %0d", slot_name(expected_slot[frame]), n);
    end
    return $sformatf("%s of period %0d (n+%0d after %s)", slot_name(expected_slot[frame]), n, n - event_period[c],
                     event_name(c));
  endfunction

  task automatic frame_error(input int frame, input string message);
    int c;
    c = case_of(expected_period[frame]);
    if (c >= 0) begin
      case_errors[c]++;
    end
    fail({frame_label(frame), ": ", message});
  endtask

  task automatic compare_frames();
    if (recorded != FRAMES) begin
      fail($sformatf("%0d frames issued, expected %0d", recorded, FRAMES));
    end
    for (int frame = 0; frame < FRAMES && frame < recorded; frame++) begin
      int n;
      n = expected_period[frame];
      if (record_cycle[frame] != expected_cycle[frame] || record_slot[frame] != expected_slot[frame]) begin
        frame_error(frame, $sformatf("issued as T%0d at cycle %0d, expected at cycle %0d", record_slot[frame],
                                     record_cycle[frame], expected_cycle[frame]));
        continue;
      end
      if (record_points[frame] != POINTS) begin
        frame_error(frame, $sformatf("%0d points issued", record_points[frame]));
      end
      if (record_parity[frame] != 1'((n + 1) % 2)) begin
        frame_error(frame, $sformatf("parity %0d", record_parity[frame]));
      end
      if (check_ok[frame]) begin
        tag_checks++;
        if (record_ok[frame] != expected_ok[frame]) begin
          frame_error(frame, $sformatf("block_ok %0d, expected %0d", record_ok[frame], expected_ok[frame]));
        end
      end
      if (check_clear[frame]) begin
        tag_checks++;
        if (record_clear[frame] != expected_clear[frame]) begin
          frame_error(frame, $sformatf("clear %0d, expected %0d", record_clear[frame], expected_clear[frame]));
        end
      end
    end
  endtask

  // STIMULUS

  task automatic drive_cycle(input int cycle);
    period_start = 1'b0;
    adapt_reset = 1'b0;
    disturb = 1'b0;
    for (int n = 0; n < PERIODS; n++) begin
      if (cycle == period_begin[n]) begin
        period_start = 1'b1;
      end
    end

    // block_paired is only valid from period cycle 0, so it is held low in the pulse cycle
    block_paired = cycle > period_begin[0] && !period_start;
    for (int c = 0; c < CASES; c++) begin
      if (cycle == event_cycle[c]) begin
        if (event_is_reset[c]) begin
          adapt_reset = 1'b1;
        end else begin
          disturb = 1'b1;
        end
      end
    end
  endtask

  // MAIN SEQUENCE

  initial begin
    plan_schedule();
    build_reference();
    for (int c = 0; c < CASES; c++) begin
      case_errors[c] = 0;
    end

    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Cycle k runs from 1 ns after rising edge k to 1 ns after the next one.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      #1;
      record(cycle);
      drive_cycle(cycle);
    end

    compare_frames();
    report_result();
  end

  // RESULT

  task automatic report_result();
    for (int c = 0; c < CASES; c++) begin
      $display("%-34s %s", event_name(c), case_errors[c] == 0 ? "ok" : $sformatf("%0d frame errors", case_errors[c]));
    end
    $display("im2c_fft_sequencer_tb: %0d frames, %0d points, %0d tags checked", recorded, point_checks, tag_checks);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "im2c_fft_sequencer_tb failed");
    end
  endtask

endmodule
