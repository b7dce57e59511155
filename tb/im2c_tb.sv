// Self-checking top-level testbench of the IM2 canceller.
`timescale 1ps / 1ps

module im2c_tb;

  // CONSTANTS

  localparam int DELAY_CYCLES = 2936;
  localparam int CROSSING_MIN = 4;
  localparam int CROSSING_MAX = 5;
  localparam int LATENCY_LIMIT = 3200;
  localparam int READBACK_WAIT = 4;
  localparam int RELEASE_LIMIT = 23;         // packet capture to lane release, in core cycles
  localparam int BLOCK = 128;
  localparam int SLOTS_PER_SAMPLE = 8;
  localparam int MAX_LAG = 96;
  localparam longint LANE_PERIOD_FS = 64'd16_276_000;
  localparam int MAX_SLOTS = 65536;
  localparam int MAX_STREAM = 16384;
  localparam int MAX_READS = 16384;
  localparam int MAX_PACKETS = 32768;
  localparam int PRINT_LIMIT = 25;
  localparam real REPAIRED_MIN_DB = 20.0;    // blocks paired again with the weights kept
  localparam real REBUILT_MIN_DB = 20.0;     // last block after the adaptation reset
  localparam int ADAPT_RESET_BLOCK = 17;     // as in the case generator
  localparam int PROBE_PERIODS = 260;        // a taken probe leaves before the next lane reset

  localparam string CASE_DIR = "tests/cases/lte";
  localparam string BENCH_CASE_DIR = "tests/cases/bench";

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_RX_LAG = 6'h02;
  localparam logic [5:0] ADDRESS_MU0 = 6'h03;
  localparam logic [5:0] ADDRESS_DELTA = 6'h04;
  localparam logic [5:0] ADDRESS_SHIFTS = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS = 6'h06;
  localparam logic [5:0] ADDRESS_BLOCKS = 6'h07;

  localparam logic [1:0] OP_IGNORED_LOW = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_IGNORED_HIGH = 2'b11;

  localparam logic [15:0] ID_VALUE = 16'h0C21;
  localparam logic [15:0] CONTROL_RESET = 16'h0001;
  localparam logic [15:0] CONTROL_TX_RESET = 16'h0100;
  localparam logic [15:0] CONTROL_RX_RESET = 16'h0200;
  localparam logic [15:0] CONTROL_ADAPT_RESET = 16'h0400;

  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_CANCELLED = 1;

  localparam int MUST_APPEAR = 0;
  localparam int MAY_DROP = 1;
  localparam int MUST_DROP = 2;

  // PORTS

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tx_fclk = 1'b0;
  logic [11:0] tx_data = '0;
  logic tx_valid = 1'b0;
  logic tx_flag = 1'b0;
  logic rx_fclk = 1'b0;
  logic [11:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_flag = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire out_fclk;
  wire [23:0] out_data;
  wire out_valid;
  wire out_flag;
  wire [7:0] scan_out;

  im2c dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .tx_fclk (tx_fclk),
    .tx_data (tx_data),
    .tx_valid (tx_valid),
    .tx_flag (tx_flag),
    .rx_fclk (rx_fclk),
    .rx_data (rx_data),
    .rx_valid (rx_valid),
    .rx_flag (rx_flag),
    .out_fclk (out_fclk),
    .out_data (out_data),
    .out_valid (out_valid),
    .out_flag (out_flag),
    .scan_en (scan_en),
    .test_mode (test_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  typedef struct packed {
    logic [1:0] operation;
    logic [5:0] address;
    logic [15:0] data;
  } packet_t;

  // RUN STATE

  string test_name = "";
  int error_count = 0;
  bit monitor_enable = 1'b0;
  longint end_time_ps = 0;

  // CLOCK TIMING

  longint core_period_fs = 64'd11_111_000;
  longint core_start_ps = 3_000;
  longint tx_start_ps = 9_317;
  longint rx_start_ps = 14_071;
  int drift_ppm_early = 0;
  int drift_ppm_late = 0;
  longint drift_switch_ps = 0;

  longint tx_rise [MAX_SLOTS + 1];
  longint rx_rise [MAX_SLOTS + 1];

  // CORE CLOCK PAUSES

  longint pause_after [$];                   // core edge index after which core_clk stops
  longint pause_fs [$];                      // added to the time of every later edge
  longint pause_total_fs = 0;

  // LANE CONTENTS

  logic [25:0] tx_word [MAX_SLOTS];          // valid, flag, I, Q
  logic [25:0] rx_word [MAX_SLOTS];
  bit tx_used [MAX_SLOTS];
  bit rx_used [MAX_SLOTS];
  int tx_last_slot = 0;
  int rx_last_slot = 0;
  int tx_origin = 0;
  int period_cursor = 0;
  longint tx_sample_capture [$];             // accepted transmit samples, core count at capture

  // RESET SCHEDULE

  longint reset_assert_ps [$];
  longint reset_release_ps [$];

  // SCAN SHIFT

  longint scan_rise_ps = -1;
  longint scan_fall_ps = -1;

  // RECEIVE STREAM

  int stream_count = 0;
  int stream_slot [MAX_STREAM];
  int stream_kind [MAX_STREAM];
  int stream_expect_i [MAX_STREAM];
  int stream_expect_q [MAX_STREAM];
  int stream_other_i [2][MAX_STREAM];        // expected values under two other readings
  int stream_other_q [2][MAX_STREAM];
  int stream_drop [MAX_STREAM];
  int stream_vector [MAX_STREAM];            // index in the vectors, -1 outside them
  longint stream_capture [MAX_STREAM];
  bit stream_seen [MAX_STREAM];
  int stream_seen_i [MAX_STREAM];
  int stream_seen_q [MAX_STREAM];
  longint stream_launch [MAX_STREAM];
  int stream_next = 0;
  bit [2:0] readings_alive = 3'b111;
  string reading_name [3] = '{"", "", ""};

  // VECTORS

  int vector_tx_i [$];
  int vector_tx_q [$];
  int vector_rx_i [$];
  int vector_rx_q [$];
  int vector_clean_i [$];
  int vector_clean_q [$];
  int vector_expect_i [$];
  int vector_expect_q [$];
  int vector_stream [MAX_STREAM];            // stream index of each receive vector sample
  int vector_period [MAX_STREAM];
  int scratch_first [$];
  int scratch_second [$];

  // PACKETS AND READBACK

  int packet_count = 0;
  int packet_slot [MAX_PACKETS];
  logic [23:0] packet_word [MAX_PACKETS];
  logic [15:0] packet_status [MAX_PACKETS];  // expected STATUS of a read
  logic [15:0] packet_status_care [MAX_PACKETS];
  bit packet_optional [MAX_PACKETS];         // a read that may go unanswered
  bit packet_untimed [MAX_PACKETS];          // taken while core_clk is stopped
  bit packet_ignored [MAX_PACKETS];          // sent while its lane is in reset
  int packet_read [MAX_PACKETS];             // read index of a read packet

  int read_count = 0;
  logic [5:0] read_address [MAX_READS];
  logic [15:0] read_value [MAX_READS];
  logic [15:0] read_care [MAX_READS];
  int read_low [MAX_READS];
  int read_high [MAX_READS];
  bit read_ranged [MAX_READS];
  bit read_maybe [MAX_READS];
  bit read_late [MAX_READS];
  bit read_untimed [MAX_READS];
  bit read_answered [MAX_READS];
  longint read_capture [MAX_READS];
  int read_next = 0;

  logic [15:0] default_mu0 = '0;
  logic [15:0] default_delta = '0;
  logic [15:0] default_shifts = '0;

  // CHECK RESULTS

  longint latency_min = 0;
  longint latency_max = 0;
  int samples_checked = 0;
  int readbacks_checked = 0;
  int readback_after_sample = 0;
  bit require_readback_after_sample = 1'b0;
  bit previous_slot_sample = 1'b0;
  longint last_core_rise_ps = 0;
  int out_clock_errors = 0;

  int suppression_first [$];
  real suppression_min_db [$];
  string suppression_name [$];
  int figure_block_first = -1;
  int steady_first = -1;
  int steady_last = -1;

  int unsigned random_state = 32'h2545_F491;

  // RESET EDGES

  int tx_probe_packets [$];                  // reads after a transmit lane reset, in slot order
  longint tx_probe_write_capture = 0;
  int rx_probe_streams [$];                  // one receive lane reset each, in offset order
  longint rx_probe_offset_ps [$];

  // MESSAGES

  function automatic void fail(string message);
    error_count++;
    if (error_count <= PRINT_LIMIT) begin
      $display("error at %0t ps: %s", $time, message);
    end
    if (error_count == PRINT_LIMIT + 1) begin
      $display("further errors are counted but not printed");
    end
  endfunction

  function automatic void plan_fail(string message);
    $display("BENCH FAIL: stimulus plan: %s", message);
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int signed12(int value);
    return (value & 12'h800) != 0 ? (value & 12'hfff) - 4096 : value & 12'hfff;
  endfunction

  // CORE CYCLE ARITHMETIC

  function automatic longint core_rise_ps(longint index);
    longint shift_fs = 0;
    foreach (pause_after[k]) begin
      if (pause_after[k] < index) shift_fs += pause_fs[k];
    end
    return core_start_ps + (index * core_period_fs + shift_fs) / 1000;
  endfunction

  // Core rising edges at or before a time, so an edge at the time itself is counted.
  // A time inside a pause counts every edge up to the stop.
  function automatic longint core_count_at(longint time_ps);
    longint shift_fs = 0;
    longint count;
    longint limit = -1;
    if (time_ps < core_start_ps) begin
      return 0;
    end
    foreach (pause_after[k]) begin
      if (time_ps < core_rise_ps(pause_after[k] + 1)) begin
        limit = pause_after[k] + 1;
        break;
      end
      shift_fs += pause_fs[k];
    end
    count = (((time_ps - core_start_ps + 1) * 1000 - shift_fs - 1) / core_period_fs) + 1;
    return (limit >= 0 && count > limit) ? limit : count;
  endfunction

  // core_clk stays low from its last rising edge before stop_ps until a rising edge at restart_ps.
  // Plan pauses in time order and after every capture count that precedes them, because counts
  // taken earlier are not revised.
  function automatic void plan_pause(longint stop_ps, longint restart_ps);
    longint index = core_count_at(stop_ps) - 1;
    longint length_fs = (restart_ps - core_rise_ps(index + 1)) * 1000;
    if (length_fs <= 0 || (pause_after.size() > 0 && index <= pause_after[$])) plan_fail("core clock pause out of order");
    pause_after.push_back(index);
    pause_fs.push_back(length_fs);
    pause_total_fs += length_fs;
  endfunction

  function automatic longint tx_count_at_slot(int slot);
    return core_count_at(tx_rise[slot]);
  endfunction

  function automatic longint rx_count_at_slot(int slot);
    return core_count_at(rx_rise[slot]);
  endfunction

  // LANE TIMING

  function automatic longint lane_period_fs(longint time_ps);
    longint ppm;
    ppm = (drift_switch_ps != 0 && time_ps >= drift_switch_ps) ? drift_ppm_late : drift_ppm_early;
    return LANE_PERIOD_FS + (LANE_PERIOD_FS * ppm) / 1_000_000;
  endfunction

  task automatic build_lane_times();
    longint tx_fs;
    longint rx_fs;
    tx_fs = tx_start_ps * 1000;
    rx_fs = rx_start_ps * 1000;
    for (int slot = 0; slot <= MAX_SLOTS; slot++) begin
      tx_rise[slot] = tx_fs / 1000;
      rx_rise[slot] = rx_fs / 1000;
      tx_fs += lane_period_fs(tx_rise[slot]);
      rx_fs += lane_period_fs(rx_rise[slot]);
    end
  endtask

  function automatic int tx_slot_at_or_after(longint time_ps);
    int low = 0;
    int high = MAX_SLOTS - 1;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (tx_rise[middle] >= time_ps) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  function automatic int rx_slot_at_or_after(longint time_ps);
    int low = 0;
    int high = MAX_SLOTS - 1;
    while (low < high) begin
      int middle = (low + high) / 2;
      if (rx_rise[middle] >= time_ps) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  function automatic int tx_slot_of(int period);
    return tx_origin + SLOTS_PER_SAMPLE * period;
  endfunction

  // A receive sample follows its transmit sample by half a sample period, so the
  // pairing snapshot sees the count clear of either lane's crossing.
  function automatic int rx_slot_of(int period);
    return rx_slot_at_or_after(tx_rise[tx_slot_of(period) + SLOTS_PER_SAMPLE / 2]);
  endfunction

  // STIMULUS PLAN

  function automatic void put_tx_sample(int slot, int i, int q, bit flag);
    if (slot >= MAX_SLOTS - 2 || tx_used[slot]) plan_fail($sformatf("transmit slot %0d taken", slot));
    tx_word[slot] = {1'b1, flag, i[11:0], q[11:0]};
    tx_used[slot] = 1'b1;
    if (slot > tx_last_slot) tx_last_slot = slot;
  endfunction

  function automatic void put_tx_idle(int slot, int i, int q);
    if (slot >= MAX_SLOTS - 2 || tx_used[slot]) plan_fail($sformatf("transmit slot %0d taken", slot));
    tx_word[slot] = {2'b00, i[11:0], q[11:0]};
  endfunction

  function automatic void put_rx_idle(int slot, int i, int q, bit flag);
    if (slot >= MAX_SLOTS - 2 || rx_used[slot]) plan_fail($sformatf("receive slot %0d taken", slot));
    rx_word[slot] = {1'b0, flag, i[11:0], q[11:0]};
    rx_used[slot] = flag;
    if (flag && slot > rx_last_slot) rx_last_slot = slot;
  endfunction

  function automatic int put_rx_sample(int slot, int i, int q, bit flag);
    int index = stream_count;
    if (slot >= MAX_SLOTS - 2 || rx_used[slot]) plan_fail($sformatf("receive slot %0d taken", slot));
    if (index >= MAX_STREAM) plan_fail("receive stream too long");
    rx_word[slot] = {1'b1, flag, i[11:0], q[11:0]};
    rx_used[slot] = 1'b1;
    if (slot > rx_last_slot) rx_last_slot = slot;
    stream_slot[index] = slot;
    stream_kind[index] = EXPECT_EXACT;
    stream_expect_i[index] = signed12(i);
    stream_expect_q[index] = signed12(q);
    for (int r = 0; r < 2; r++) begin
      stream_other_i[r][index] = signed12(i);
      stream_other_q[r][index] = signed12(q);
    end
    stream_drop[index] = MUST_APPEAR;
    stream_vector[index] = -1;
    stream_capture[index] = rx_count_at_slot(slot);
    stream_count++;
    return index;
  endfunction

  function automatic void add_packet_slot(int slot, logic [1:0] operation, logic [5:0] address, logic [15:0] data, int paired);
    add_packet_status(slot, operation, address, data, (paired == 1) ? 16'h0001 : 16'h0000, (paired < 0) ? 16'hfffe : 16'hffff);
  endfunction

  function automatic void add_packet_status(int slot, logic [1:0] operation, logic [5:0] address, logic [15:0] data,
                                            logic [15:0] status, logic [15:0] status_care);
    if (slot >= MAX_SLOTS - 2 || tx_used[slot]) plan_fail($sformatf("packet slot %0d taken", slot));
    if (packet_count >= MAX_PACKETS) plan_fail("too many packets");
    tx_word[slot] = {2'b01, operation, address, data};
    tx_used[slot] = 1'b1;
    if (slot > tx_last_slot) tx_last_slot = slot;
    packet_slot[packet_count] = slot;
    packet_word[packet_count] = {operation, address, data};
    packet_status[packet_count] = status;
    packet_status_care[packet_count] = status_care;
    packet_optional[packet_count] = 1'b0;
    packet_untimed[packet_count] = 1'b0;
    packet_ignored[packet_count] = 1'b0;
    packet_read[packet_count] = -1;
    packet_count++;
  endfunction

  function automatic int free_tx_slot(int slot);
    while (tx_used[slot]) slot++;
    return slot;
  endfunction

  // Packets sit in the slots between samples, offset 1 to 7 in the sample period.
  function automatic void add_packet(int period, int offset, logic [1:0] operation, logic [5:0] address, logic [15:0] data);
    add_packet_slot(tx_slot_of(period) + offset, operation, address, data, -1);
  endfunction

  function automatic void add_status_read(int period, int offset, int paired);
    add_packet_slot(tx_slot_of(period) + offset, OP_READ, ADDRESS_STATUS, 16'h0000, paired);
  endfunction

  function automatic int pattern_value();
    return int'(next_random() % 4096);
  endfunction

  // Transmit samples of zero and receive samples of a pattern, which leave as received.
  task automatic send_quiet(int periods);
    for (int n = 0; n < periods; n++) begin
      int period = period_cursor++;
      put_tx_sample(tx_slot_of(period), 0, 0, 1'b0);
      tx_sample_capture.push_back(tx_count_at_slot(tx_slot_of(period)));
      void'(put_rx_sample(rx_slot_of(period), pattern_value(), pattern_value(), 1'b0));
    end
  endtask

  task automatic skip_periods(int periods);
    period_cursor += periods;
  endtask

  // Vector samples from first to last, one transmit and one receive sample a period.
  // Transmit samples whose capture falls in the skip window are left out.
  task automatic send_vectors(int first, int last, longint skip_from, longint skip_to, bit edges);
    for (int v = first; v < last; v++) begin
      int period = period_cursor++;
      int tx_slot = tx_slot_of(period);
      int rx_slot = rx_slot_of(period);
      int phase = v % BLOCK;
      bit tx_flag_value = 1'b0;
      bit rx_flag_value = 1'b0;
      if (edges && phase != 0 && phase != BLOCK - 1) begin
        tx_slot += int'(next_random() % 5) - 2;
        rx_slot += int'(next_random() % 3) - 1;
        tx_flag_value = (v % 7 == 3);
        rx_flag_value = (v % 5 == 2);
      end
      vector_period[v] = period;
      if (v < vector_tx_i.size()) begin
        longint capture = tx_count_at_slot(tx_slot);
        if (capture < skip_from || capture > skip_to) begin
          put_tx_sample(tx_slot, vector_tx_i[v], vector_tx_q[v], tx_flag_value);
          tx_sample_capture.push_back(capture);
        end
      end
      if (v < vector_rx_i.size()) begin
        int index = put_rx_sample(rx_slot, vector_rx_i[v], vector_rx_q[v], rx_flag_value);
        stream_vector[index] = v;
        vector_stream[v] = index;
        if (v < vector_expect_i.size()) begin
          stream_expect_i[index] = vector_expect_i[v];
          stream_expect_q[index] = vector_expect_q[v];
          for (int r = 0; r < 2; r++) begin
            stream_other_i[r][index] = vector_expect_i[v];
            stream_other_q[r][index] = vector_expect_q[v];
          end
        end
      end
    end
  endtask

  // Receive vector samples from first to last leave as received.
  function automatic void expect_received(int first, int last);
    for (int v = first; v < last && v < vector_rx_i.size(); v++) begin
      stream_kind[vector_stream[v]] = EXPECT_EXACT;
      stream_expect_i[vector_stream[v]] = vector_rx_i[v];
      stream_expect_q[vector_stream[v]] = vector_rx_q[v];
      for (int r = 0; r < 2; r++) begin
        stream_other_i[r][vector_stream[v]] = vector_rx_i[v];
        stream_other_q[r][vector_stream[v]] = vector_rx_q[v];
      end
    end
  endfunction

  function automatic void expect_cancelled(int first, int last);
    for (int v = first; v < last && v < vector_rx_i.size(); v++) begin
      stream_kind[vector_stream[v]] = EXPECT_CANCELLED;
    end
  endfunction

  function automatic void check_suppression(int first, real minimum, string name);
    suppression_first.push_back(first);
    suppression_min_db.push_back(minimum);
    suppression_name.push_back(name);
  endfunction

  function automatic void plan_reset(longint assert_ps, longint release_ps);
    reset_assert_ps.push_back(assert_ps);
    reset_release_ps.push_back(release_ps);
  endfunction

  // REGISTER MODEL

  logic [15:0] model_control;
  logic [15:0] model_rx_lag;
  logic [15:0] model_mu0;
  logic [15:0] model_delta;
  logic [15:0] model_shifts;
  longint model_reset_busy_until;
  longint model_epoch_start;

  function automatic void model_reset(longint release_count);
    model_control = CONTROL_RESET;
    model_rx_lag = '0;
    model_mu0 = default_mu0;
    model_delta = default_delta;
    model_shifts = default_shifts;
    model_reset_busy_until = -1;
    model_epoch_start = release_count;
  endfunction

  function automatic int blocks_since_epoch(longint bound);
    int samples = 0;
    foreach (tx_sample_capture[n]) begin
      if (tx_sample_capture[n] > model_epoch_start && tx_sample_capture[n] <= bound) samples++;
    end
    return samples / BLOCK;
  endfunction

  function automatic void model_write(longint capture, logic [5:0] address, logic [15:0] data);
    case (address)
      ADDRESS_CONTROL: begin
        model_control = {5'b0, 3'b000, 7'b0, data[0]};
        if (data[10:8] != 3'b000) model_reset_busy_until = capture + RELEASE_LIMIT;
        if (data[8]) model_epoch_start = capture + RELEASE_LIMIT;
      end
      ADDRESS_RX_LAG: model_rx_lag = {9'b0, (data[6:0] > 7'(MAX_LAG)) ? 7'(MAX_LAG) : data[6:0]};
      ADDRESS_MU0: model_mu0 = data;
      ADDRESS_DELTA: model_delta = data;
      ADDRESS_SHIFTS: model_shifts = {8'b0, (data[7:4] > 4'd8) ? 4'd8 : data[7:4], 1'b0, (data[2:0] == 3'd0) ? 3'd1 : data[2:0]};
      default: ;
    endcase
  endfunction

  function automatic void model_read(longint capture, logic [5:0] address, logic [15:0] status, logic [15:0] status_care, bit maybe);
    int index = read_count;
    if (index >= MAX_READS) plan_fail("too many reads");
    read_address[index] = address;
    read_value[index] = '0;
    read_care[index] = 16'hffff;
    read_ranged[index] = 1'b0;
    read_low[index] = 0;
    read_high[index] = 0;
    read_maybe[index] = maybe;
    read_late[index] = 1'b0;
    read_untimed[index] = 1'b0;
    read_answered[index] = 1'b0;
    read_capture[index] = capture;
    case (address)
      ADDRESS_ID: read_value[index] = ID_VALUE;
      ADDRESS_CONTROL: begin
        read_value[index] = model_control;
        if (capture <= model_reset_busy_until) read_care[index] = 16'hf8ff;
      end
      ADDRESS_RX_LAG: read_value[index] = model_rx_lag;
      ADDRESS_MU0: read_value[index] = model_mu0;
      ADDRESS_DELTA: read_value[index] = model_delta;
      ADDRESS_SHIFTS: read_value[index] = model_shifts;
      ADDRESS_STATUS: begin
        read_value[index] = status;
        read_care[index] = status_care;
      end
      ADDRESS_BLOCKS: begin
        // The period starts some cycles after the completing sample's capture, and the
        // read samples the count some cycles after its own capture.
        read_ranged[index] = 1'b1;
        read_care[index] = 16'h0000;
        read_low[index] = blocks_since_epoch(capture - 20);
        read_high[index] = blocks_since_epoch(capture + 8);
      end
      default: read_value[index] = '0;
    endcase
    read_count++;
  endfunction

  // Packets are replayed in slot order against the register model, with rst_n
  // and the lane reset windows marking the packets that may be ignored.
  task automatic evaluate_packets();
    int packet_at_slot [int];
    int reset_index = 0;
    longint tx_reset_capture = -1000;
    longint lane_release_ps = -1;
    for (int n = 0; n < packet_count; n++) packet_at_slot[packet_slot[n]] = n;
    model_reset(core_count_at(reset_release_ps[0]));
    reset_index = 1;
    lane_release_ps = reset_release_ps[0];
    foreach (packet_at_slot[slot]) begin
      int packet = packet_at_slot[slot];
      longint rise = tx_rise[packet_slot[packet]];
      longint capture = core_count_at(rise);
      logic [1:0] operation = packet_word[packet][23:22];
      logic [5:0] address = packet_word[packet][21:16];
      logic [15:0] data = packet_word[packet][15:0];
      bit maybe;
      while (reset_index < reset_assert_ps.size() && reset_assert_ps[reset_index] <= rise) begin
        model_reset(core_count_at(reset_release_ps[reset_index]));
        lane_release_ps = reset_release_ps[reset_index];
        reset_index++;
      end
      if (reset_index < reset_assert_ps.size() && rise > reset_assert_ps[reset_index] - 500_000) begin
        plan_fail("packet too close to rst_n");
      end

      // A packet sent while its lane is in reset must leave no trace, so it gets no readback
      // word and no register changes.
      if (packet_ignored[packet]) continue;

      // Two transmit edges pass the lane's reset synchronizer after rst_n rises.
      maybe = (rise <= tx_rise[tx_slot_at_or_after(lane_release_ps) + 1]);
      maybe |= (capture > tx_reset_capture && capture <= tx_reset_capture + RELEASE_LIMIT);
      maybe |= packet_optional[packet];
      if (maybe && operation == OP_WRITE) plan_fail("write packet in a reset window");

      if (operation == OP_READ) begin
        model_read(capture, address, packet_status[packet], packet_status_care[packet], maybe);
        read_untimed[read_count - 1] = packet_untimed[packet];
        packet_read[packet] = read_count - 1;
      end
      if (operation == OP_WRITE) begin
        model_write(capture, address, data);
        if (address == ADDRESS_CONTROL && data[8]) tx_reset_capture = capture;
      end
    end
  endtask

  // Receive samples in flight when rst_n is asserted are lost, and samples that
  // arrive while it is asserted are ignored.
  task automatic mark_core_reset_drops();
    for (int r = 1; r < reset_assert_ps.size(); r++) begin
      longint assert_count = core_count_at(reset_assert_ps[r]);
      int first_slot = rx_slot_at_or_after(reset_release_ps[r]) + 2;
      for (int k = 0; k < stream_count; k++) begin
        longint capture = stream_capture[k];
        longint rise = rx_rise[stream_slot[k]];
        if (rise >= reset_assert_ps[r] && stream_slot[k] < first_slot) begin
          stream_drop[k] = MUST_DROP;
        end else if (rise < reset_assert_ps[r] && capture + DELAY_CYCLES + CROSSING_MIN > assert_count + 1) begin
          stream_drop[k] = MUST_DROP;
        end else if (rise < reset_assert_ps[r] && capture + DELAY_CYCLES + CROSSING_MAX >= assert_count) begin
          stream_drop[k] = MAY_DROP;
        end
      end
    end
  endtask

  // A receive lane reset drops samples captured before it that have not left,
  // ignores samples while it is applied and takes the first slot after it.
  function automatic void mark_rx_reset_drops(longint write_capture);
    for (int k = 0; k < stream_count; k++) begin
      longint capture = stream_capture[k];
      if (capture > write_capture + RELEASE_LIMIT) continue;
      if (capture + DELAY_CYCLES + CROSSING_MAX < write_capture + CROSSING_MIN) continue;
      if (capture < write_capture + CROSSING_MIN && capture + DELAY_CYCLES + CROSSING_MIN > write_capture + RELEASE_LIMIT) begin
        stream_drop[k] = MUST_DROP;
      end else begin
        stream_drop[k] = MAY_DROP;
      end
    end
  endfunction

  // VECTOR FILES

  task automatic read_pairs(string path);
    int file;
    int first;
    int second;
    int code;
    scratch_first.delete();
    scratch_second.delete();
    file = $fopen(path, "r");
    if (file == 0) plan_fail($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      code = $fscanf(file, "%h %h\n", first, second);
      if (code == 2) begin
        scratch_first.push_back(signed12(first));
        scratch_second.push_back(signed12(second));
      end else if (code > 0) begin
        plan_fail($sformatf("unparsed line in %s", path));
      end else begin
        break;
      end
    end
    $fclose(file);
    if (scratch_first.size() == 0) plan_fail($sformatf("%s holds no samples", path));
  endtask

  task automatic load_vectors(int lag, string expect_path);
    string suffix = $sformatf("lag%0d", lag);
    read_pairs({CASE_DIR, "/tx.hex"});
    vector_tx_i = scratch_first;
    vector_tx_q = scratch_second;
    read_pairs({CASE_DIR, "/rx_", suffix, ".hex"});
    vector_rx_i = scratch_first;
    vector_rx_q = scratch_second;
    read_pairs({CASE_DIR, "/clean_", suffix, ".hex"});
    vector_clean_i = scratch_first;
    vector_clean_q = scratch_second;
    read_pairs(expect_path == "" ? {CASE_DIR, "/out_", suffix, ".hex"} : expect_path);
    vector_expect_i = scratch_first;
    vector_expect_q = scratch_second;
    if (vector_rx_i.size() > MAX_STREAM / 2) plan_fail("vectors too long");
    if (vector_clean_i.size() != vector_rx_i.size() || vector_expect_i.size() != vector_rx_i.size()) begin
      plan_fail("receive, clean and expected vectors differ in length");
    end
  endtask

  task automatic load_other_reading(int reading, string path);
    read_pairs(path);
    if (scratch_first.size() != vector_rx_i.size()) plan_fail($sformatf("%s differs in length", path));
    foreach (scratch_first[v]) begin
      stream_other_i[reading][vector_stream[v]] = scratch_first[v];
      stream_other_q[reading][vector_stream[v]] = scratch_second[v];
    end
  endtask

  task automatic load_defaults();
    int file;
    int code;
    string name;
    int value;
    int found = 0;
    file = $fopen({CASE_DIR, "/registers.txt"}, "r");
    if (file == 0) plan_fail("cannot open the register defaults");
    while (!$feof(file)) begin
      code = $fscanf(file, "%s %h\n", name, value);
      if (code != 2) break;
      case (name)
        "MU0": default_mu0 = 16'(value);
        "DELTA": default_delta = 16'(value);
        "SHIFTS": default_shifts = 16'(value);
        default: found--;
      endcase
      found++;
    end
    $fclose(file);
    if (found != 3) plan_fail("register defaults lack MU0, DELTA or SHIFTS");
  endtask

  // A case of the testbench's own, with its stimulus and the register values it assumes.
  task automatic load_case(string name, output logic [15:0] mu0, output logic [15:0] delta);
    int file;
    int code;
    string field;
    int value;
    int found = 0;
    read_pairs({BENCH_CASE_DIR, "/tx_", name, ".hex"});
    vector_tx_i = scratch_first;
    vector_tx_q = scratch_second;
    read_pairs({BENCH_CASE_DIR, "/rx_", name, ".hex"});
    vector_rx_i = scratch_first;
    vector_rx_q = scratch_second;
    read_pairs({BENCH_CASE_DIR, "/out_", name, ".hex"});
    vector_expect_i = scratch_first;
    vector_expect_q = scratch_second;
    vector_clean_i.delete();
    vector_clean_q.delete();
    if (vector_rx_i.size() > MAX_STREAM / 2) plan_fail("vectors too long");
    if (vector_expect_i.size() != vector_rx_i.size()) plan_fail("receive and expected vectors differ in length");

    file = $fopen({BENCH_CASE_DIR, "/registers_", name, ".txt"}, "r");
    if (file == 0) plan_fail($sformatf("cannot open the registers of %s", name));
    while (!$feof(file)) begin
      code = $fscanf(file, "%s %h\n", field, value);
      if (code != 2) break;
      case (field)
        "MU0": mu0 = 16'(value);
        "DELTA": delta = 16'(value);
        default: found--;
      endcase
      found++;
    end
    $fclose(file);
    if (found != 2) plan_fail($sformatf("registers of %s lack MU0 or DELTA", name));
  endtask

  // Largest replica component of any block in a case's block list.
  task automatic read_replica_peak(string name, output int peak);
    int file;
    int block;
    int paired;
    int value;
    peak = -1;
    file = $fopen({BENCH_CASE_DIR, "/blocks_", name, ".txt"}, "r");
    if (file == 0) plan_fail($sformatf("cannot open the block list of %s", name));
    while ($fscanf(file, "%d %d %d\n", block, paired, value) == 3) begin
      if (paired != 0 && value > peak) peak = value;
    end
    $fclose(file);
  endtask

  // LANE DRIVERS

  // Data changes a quarter period before each edge, so it is centered on both edges.
  task automatic play_tx();
    for (int slot = 0; slot <= tx_last_slot + 2; slot++) begin
      longint rise = tx_rise[slot];
      longint half = (tx_rise[slot + 1] - rise) / 2;
      longint quarter = half / 2;
      #(rise - quarter - $time);
      tx_valid = tx_word[slot][25];
      tx_flag = tx_word[slot][24];
      tx_data = tx_word[slot][23:12];
      #(rise - $time);
      tx_fclk = 1'b1;
      #(rise + quarter - $time);
      tx_data = tx_word[slot][11:0];
      #(rise + half - $time);
      tx_fclk = 1'b0;
    end
    forever begin
      #(8138);
      tx_fclk = ~tx_fclk;
    end
  endtask

  task automatic play_rx();
    for (int slot = 0; slot <= rx_last_slot + 2; slot++) begin
      longint rise = rx_rise[slot];
      longint half = (rx_rise[slot + 1] - rise) / 2;
      longint quarter = half / 2;
      #(rise - quarter - $time);
      rx_valid = rx_word[slot][25];
      rx_flag = rx_word[slot][24];
      rx_data = rx_word[slot][23:12];
      #(rise - $time);
      rx_fclk = 1'b1;
      #(rise + quarter - $time);
      rx_data = rx_word[slot][11:0];
      #(rise + half - $time);
      rx_fclk = 1'b0;
    end
    forever begin
      #(8138);
      rx_fclk = ~rx_fclk;
    end
  endtask

  task automatic play_core();
    for (longint index = 0; ; index++) begin
      longint rise = core_rise_ps(index);
      longint fall = rise + ((index + 1) * core_period_fs / 1000 - index * core_period_fs / 1000) / 2;
      #(rise - $time);
      last_core_rise_ps = rise;
      core_clk = 1'b1;
      #(fall - $time);
      core_clk = 1'b0;
    end
  endtask

  // test_mode is 1 in shift, so it brackets scan_en. Both change between core_clk edges. In a
  // netlist with scan the flops shift chain data from scan_en on, so the outputs carry no slots
  // until rst_n has cleared them, and the output lane is not read in that window.
  bit scan_window = 1'b0;
  always @(negedge rst_n) scan_window = 1'b0;

  task automatic play_scan();
    if (scan_rise_ps < 0) return;
    #(scan_rise_ps - 2 * core_period_fs / 1000 - $time);
    scan_window = 1'b1;
    test_mode = 1'b1;
    #(scan_rise_ps - $time);
    scan_en = 1'b1;
    #(scan_fall_ps - $time);
    scan_en = 1'b0;
    #(2 * core_period_fs / 1000);
    test_mode = 1'b0;
  endtask

  // The first assertion starts the run, when outputs may hold anything until it acts.
  task automatic play_reset();
    foreach (reset_assert_ps[r]) begin
      #(reset_assert_ps[r] - $time);
      rst_n = 1'b0;
      if (r > 0) begin
        #(1000);
        if (out_valid || out_flag || out_data != '0) fail("outputs not cleared 1 ns after rst_n falls");
      end
      #(reset_release_ps[r] - $time);
      rst_n = 1'b1;
    end
  endtask

  // OUTPUT MONITOR

  function automatic bit read_matches(int index, logic [23:0] word);
    if (word[21:16] != read_address[index]) return 1'b0;
    if ((word[15:0] & read_care[index]) != (read_value[index] & read_care[index])) return 1'b0;
    if (read_ranged[index] && (int'(word[15:0]) < read_low[index] || int'(word[15:0]) > read_high[index])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string read_text(int index);
    if (read_ranged[index]) begin
      return $sformatf("address %02h value %0d to %0d", read_address[index], read_low[index], read_high[index]);
    end
    return $sformatf("address %02h value %04h care %04h", read_address[index], read_value[index], read_care[index]);
  endfunction

  function automatic void observe_readback(longint launch, logic [23:0] word);
    if (word[23:22] != 2'b10) fail($sformatf("readback word %06h does not start with 10", word));
    while (read_next < read_count && read_maybe[read_next] && !read_matches(read_next, word)) read_next++;
    if (read_next >= read_count) begin
      fail($sformatf("readback word %06h with no read pending", word));
      return;
    end
    if (!read_matches(read_next, word)) begin
      fail($sformatf("readback %0d: expected %s, got %06h", read_next, read_text(read_next), word));
    end else begin
      read_answered[read_next] = 1'b1;
      if (!read_untimed[read_next] && launch - read_capture[read_next] < CROSSING_MIN + READBACK_WAIT) begin
        fail($sformatf("readback %0d left %0d cycles after its capture", read_next, launch - read_capture[read_next]));
      end
    end
    if (!read_untimed[read_next] && previous_slot_sample && launch - 1 - read_capture[read_next] >= CROSSING_MAX + READBACK_WAIT) begin
      readback_after_sample++;
    end
    readbacks_checked++;
    read_next++;
  endfunction

  // An idle slot with a readback surely due means the word missed its first idle slot.
  function automatic void observe_idle(longint launch);
    while (read_next < read_count && launch - read_capture[read_next] >= CROSSING_MAX + READBACK_WAIT) begin
      if (read_maybe[read_next]) begin
        read_next++;
      end else begin
        if (!read_late[read_next] && !read_untimed[read_next]) begin
          fail($sformatf("readback %0d (%s) missed the idle slot %0d cycles after its capture", read_next, read_text(read_next), launch - read_capture[read_next]));
          read_late[read_next] = 1'b1;
        end
        break;
      end
    end
  endfunction

  function automatic bit latency_fits(int index, longint launch);
    longint latency = launch - stream_capture[index];
    return latency >= DELAY_CYCLES + CROSSING_MIN - 1 && latency <= DELAY_CYCLES + CROSSING_MAX + 1;
  endfunction

  function automatic void observe_sample(longint launch, int i, int q);
    int index = stream_next;
    longint latency;
    while (index < stream_count && stream_drop[index] != MUST_APPEAR
           && launch - stream_capture[index] > DELAY_CYCLES + CROSSING_MAX + 1) begin
      index++;
    end
    if (index >= stream_count) begin
      fail($sformatf("sample %03h %03h at cycle %0d matches no receive sample", i & 12'hfff, q & 12'hfff, launch));
      return;
    end
    if (!latency_fits(index, launch)) begin
      int found = -1;
      for (int k = index; k < stream_count && stream_capture[k] < launch; k++) begin
        if (latency_fits(k, launch)) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("sample at cycle %0d is %0d cycles after receive sample %0d, the next due", launch, launch - stream_capture[index], index));
        return;
      end
      for (int k = index; k < found; k++) begin
        if (stream_drop[k] == MUST_APPEAR) fail($sformatf("receive sample %0d (vector %0d) never left", k, stream_vector[k]));
      end
      index = found;
    end
    if (stream_drop[index] == MUST_DROP) begin
      fail($sformatf("receive sample %0d (vector %0d) left although it should have been dropped", index, stream_vector[index]));
    end

    latency = launch - stream_capture[index];
    if (samples_checked == 0 || latency < latency_min) latency_min = latency;
    if (samples_checked == 0 || latency > latency_max) latency_max = latency;
    samples_checked++;
    stream_seen[index] = 1'b1;
    stream_seen_i[index] = i;
    stream_seen_q[index] = q;
    stream_launch[index] = launch;
    stream_next = index + 1;

    // A run may allow other readings of the specification, each of which must hold for the whole run.
    if (stream_kind[index] == EXPECT_EXACT) begin
      bit [2:0] matching;
      matching[0] = (i == stream_expect_i[index] && q == stream_expect_q[index]);
      matching[1] = (i == stream_other_i[0][index] && q == stream_other_q[0][index]);
      matching[2] = (i == stream_other_i[1][index] && q == stream_other_q[1][index]);
      if ((readings_alive & matching) == '0) begin
        fail($sformatf("receive sample %0d (vector %0d): expected %0d %0d, got %0d %0d",
                       index, stream_vector[index], stream_expect_i[index], stream_expect_q[index], i, q));
      end else begin
        readings_alive &= matching;
      end
    end
  endfunction

  // The receiver captures half a core period after out_fclk rises, and the slot
  // was launched by the latest core_clk rising edge.
  always @(negedge out_fclk) begin
    if (monitor_enable && rst_n && !scan_window) begin
      longint launch;
      launch = core_count_at($time);
      if (out_valid && out_flag) begin
        fail($sformatf("out_valid and out_flag both high, data %06h", out_data));
      end else if (out_valid) begin
        observe_sample(launch, signed12(int'(out_data[23:12])), signed12(int'(out_data[11:0])));
      end else if (out_flag) begin
        observe_readback(launch, out_data);
      end else begin
        if (out_data != '0) fail($sformatf("idle slot carries %06h", out_data));
        observe_idle(launch);
      end
      previous_slot_sample = out_valid;
    end
  end

  always @(posedge out_fclk) begin
    if (monitor_enable && rst_n && ($time - last_core_rise_ps > 2000 || $time < last_core_rise_ps)) begin
      out_clock_errors++;
      if (out_clock_errors == 1) fail("out_fclk rises away from core_clk");
    end
  end

  // Outputs must be 0 while rst_n is held, checked from the second falling edge on.
  bit reset_seen_low = 1'b0;
  always @(negedge core_clk) begin
    if (monitor_enable && !rst_n && reset_seen_low) begin
      if (out_valid || out_flag || out_data != '0) fail($sformatf("outputs %0b %0b %06h while rst_n is asserted", out_valid, out_flag, out_data));
    end
    reset_seen_low = !rst_n;
    if (monitor_enable && !test_mode && scan_out != '0) fail($sformatf("scan_out %02h with test_mode low", scan_out));
  end

`ifdef IM2C_INTERNAL_CHECKS
  // MEMORY AND CLOCK GATE CHECKS

  localparam int MACROS = 7;
  localparam int RESET_EDGES = 3;            // two synchronizer flops, then the first cycle out of reset
  localparam int PERIOD_SHORTEST = 1499;
  localparam int PERIOD_LONGEST = 1501;
  localparam int T1_GAP = 512;               // idle edges on the T1 read port before a new period

  localparam int ENV_WINDOW = 0;
  localparam int FFT_DELAY = 1;
  localparam int FFT_REORDER = 2;
  localparam int TX_SPECTRA = 3;
  localparam int WEIGHTS = 4;
  localparam int BIN_POWER = 5;
  localparam int RX_ALIGN = 6;

  string macro_name [MACROS] = '{"u_env_window", "u_fft_delay", "u_fft_reorder", "u_tx_spectra", "u_weights", "u_bin_power", "u_rx_align"};
  int macro_instances [MACROS] = '{default: 0};
  int gate_instances = 0;
  bit [1:0] macro_selected [MACROS] = '{default: 2'b00};  // ports selected at the last core_clk rising edge
  int port_count [MACROS][2] = '{default: '{0, 0}};
  longint core_edges = 0;
  int edges_since_release = RESET_EDGES;
  bit edge_in_reset = 1'b0;
  longint period_mark = -1;
  bit period_clean = 1'b0;
  bit previous_clean = 1'b0;
  int t1_idle = T1_GAP;
  int periods_checked = 0;
  int internal_errors = 0;
  bit scan_at_edge = 1'b0;
  int scan_edges = 0;

  function automatic int macro_index(string path);
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k + macro_name[m].len() <= path.len(); k++) begin
        if (path.substr(k, k + macro_name[m].len() - 1) == macro_name[m]) begin
          macro_instances[m]++;
          return m;
        end
      end
    end
    fail($sformatf("SRAM macro %s is none of the seven", path));
    return -1;
  endfunction

  function automatic void note_access(int index, bit port0, bit port1);
    if (index >= 0) macro_selected[index] = {port1, port0};
  endfunction

  function automatic void internal_fail(string message);
    internal_errors++;
    fail(message);
  endfunction

  // Pairs of (port 0, port 1) accesses that one period of the slot table gives. T5 reads only the
  // 128 words of phi, and a block that updates no weights or a cleared block skips the T5 and T1
  // read-modify-write reads.
  function automatic bit period_counts_fit(int m, int port0, int port1);
    case (m)
      ENV_WINDOW: return port0 == 128 && port1 == 256;
      FFT_REORDER: return port0 == 256 && port1 == 256;
      TX_SPECTRA: return port0 == 256 + 128 && port1 == 128 + 256 + 256;
      WEIGHTS: return (port0 == 256 && port1 == 512) || (port0 == 0 && port1 == 256) || (port0 == 256 && port1 == 256);
      BIN_POWER: return port0 == 256 && (port1 == 512 || port1 == 256);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void close_period();
    longint length = core_edges - period_mark;
    bit clean = period_clean && length >= PERIOD_SHORTEST && length <= PERIOD_LONGEST;
    if (clean && previous_clean) begin
      for (int m = 0; m < MACROS; m++) begin
        if (!period_counts_fit(m, port_count[m][0], port_count[m][1])) begin
          internal_fail($sformatf("%s: %0d port 0 and %0d port 1 accesses in the period that ends at core cycle %0d",
                                  macro_name[m], port_count[m][0], port_count[m][1], core_edges));
        end
      end
      periods_checked++;
    end
    previous_clean = clean;
  endfunction

  // Core reset window in core_clk rising edges
  always @(posedge core_clk) begin
    core_edges++;
    edge_in_reset = !rst_n || edges_since_release < RESET_EDGES;
    scan_at_edge = scan_en;
    if (scan_en) scan_edges++;
    if (!rst_n) edges_since_release = 0;
    else if (edges_since_release < RESET_EDGES) edges_since_release++;
  end

  always @(negedge core_clk) begin
    bit t1_start;
    for (int m = 0; m < MACROS; m++) begin
      if (macro_selected[m] != 2'b00 && edge_in_reset && monitor_enable) begin
        internal_fail($sformatf("%s selected (ports %b) at core cycle %0d while its unit is in reset", macro_name[m], macro_selected[m], core_edges));
      end
      if (macro_selected[m] != 2'b00 && scan_at_edge) begin
        internal_fail($sformatf("%s selected (ports %b) at core cycle %0d while scan_en is high", macro_name[m], macro_selected[m], core_edges));
      end
    end

    // Periods start with the T1 reads of the window
    t1_start = macro_selected[ENV_WINDOW][1] && t1_idle >= T1_GAP;
    t1_idle = macro_selected[ENV_WINDOW][1] ? 0 : t1_idle + 1;
    if (t1_start) begin
      if (period_mark >= 0) close_period();
      period_mark = core_edges;
      period_clean = 1'b1;
      for (int m = 0; m < MACROS; m++) port_count[m] = '{0, 0};
    end
    if (edge_in_reset || scan_at_edge) period_clean = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      port_count[m][0] += int'(macro_selected[m][0]);
      port_count[m][1] += int'(macro_selected[m][1]);
      macro_selected[m] = 2'b00;
    end
  end

  function automatic void internal_summary();
    for (int m = 0; m < MACROS; m++) begin
      if (macro_instances[m] != 1) fail($sformatf("%0d instances of SRAM %s checked, not one", macro_instances[m], macro_name[m]));
    end
    if (gate_instances == 0) fail("no clock gate checked");
    if (periods_checked == 0) fail("no whole period to check SRAM accesses against the slot table");
    if (scan_rise_ps >= 0 && scan_edges == 0) fail("scan_en never high at a core_clk edge");
    if (scan_edges > 0) $display("scan_en high at %0d core_clk edges, SRAM selects checked at each", scan_edges);
    $display("%0d clock gates and 7 SRAMs checked, SRAM accesses of %0d periods against the slot table, %0d internal errors",
             gate_instances, periods_checked, internal_errors);
  endfunction
`endif

  // FINAL CHECKS

  function automatic real block_suppression(int first_vector);
    real im2_power = 0.0;
    real residual_power = 0.0;
    for (int v = first_vector; v < first_vector + BLOCK; v++) begin
      int index = vector_stream[v];
      real im2_i = real'(vector_rx_i[v] - vector_clean_i[v]);
      real im2_q = real'(vector_rx_q[v] - vector_clean_q[v]);
      real residual_i = real'(stream_seen_i[index] - vector_clean_i[v]);
      real residual_q = real'(stream_seen_q[index] - vector_clean_q[v]);
      im2_power += im2_i * im2_i + im2_q * im2_q;
      residual_power += residual_i * residual_i + residual_q * residual_q;
    end
    if (residual_power < 1.0) residual_power = 1.0;
    return 10.0 * $log10(im2_power / residual_power);
  endfunction

  function automatic bit block_seen(int first_vector);
    if (first_vector < 0 || first_vector + BLOCK > vector_rx_i.size()) return 1'b0;
    for (int v = first_vector; v < first_vector + BLOCK; v++) begin
      if (!stream_seen[vector_stream[v]]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic final_checks();
    int missing = 0;
    int first_missing = -1;
    for (int k = 0; k < stream_count; k++) begin
      if (stream_drop[k] == MUST_APPEAR && !stream_seen[k]) begin
        missing++;
        if (first_missing < 0) first_missing = k;
      end
    end
    if (missing > 0) fail($sformatf("%0d receive samples never left, the first is %0d (vector %0d)", missing, first_missing, stream_vector[first_missing]));

    for (int r = read_next; r < read_count; r++) begin
      if (!read_maybe[r]) begin
        fail($sformatf("readback %0d (%s) never left", r, read_text(r)));
        break;
      end
    end

    if (samples_checked > 0) begin
      $display("latency %0d to %0d core cycles over %0d samples (D + %0d to D + %0d)",
               latency_min, latency_max, samples_checked, latency_min - DELAY_CYCLES, latency_max - DELAY_CYCLES);
      if (latency_max - latency_min > 1) fail("latency varies by more than one core cycle");
      if (latency_max > LATENCY_LIMIT) fail("latency above the limit");
      if (latency_min < DELAY_CYCLES + CROSSING_MIN || latency_max > DELAY_CYCLES + CROSSING_MAX) begin
        fail("latency is not D plus a crossing of 4 or 5 cycles");
      end
    end
    $display("%0d samples and %0d readback words checked, %0d readback words waited for a sample", samples_checked, readbacks_checked, readback_after_sample);
    if (require_readback_after_sample && readback_after_sample == 0) fail("no readback word met a sample in its slot");
    if (test_name == "reset_edges") check_reset_edges();
`ifdef IM2C_INTERNAL_CHECKS
    internal_summary();
`endif
    if (reading_name[0] != "") begin
      for (int r = 0; r < 3; r++) begin
        if (readings_alive[r]) $display("output consistent with the reading: %s", reading_name[r]);
      end
    end

    foreach (suppression_first[n]) begin
      if (!block_seen(suppression_first[n])) begin
        fail($sformatf("%s: block at vector %0d incomplete", suppression_name[n], suppression_first[n]));
      end else begin
        real value = block_suppression(suppression_first[n]);
        $display("%s: suppression %0.2f dB at vector %0d", suppression_name[n], value, suppression_first[n]);
        if (value < suppression_min_db[n]) fail($sformatf("%s: suppression %0.2f dB below %0.1f dB", suppression_name[n], value, suppression_min_db[n]));
      end
    end
  endtask

  task automatic print_figures();
    if (figure_block_first >= 0 && block_seen(figure_block_first)) begin
      $display("FIGURE suppression_db %0.3f", block_suppression(figure_block_first));
    end
    if (steady_first >= 0 && stream_seen[steady_first] && stream_seen[steady_last]) begin
      real spacing = real'(stream_launch[steady_last] - stream_launch[steady_first]) / real'(steady_last - steady_first);
      $display("FIGURE cycles_per_sample %0.4f", spacing);
    end
    if (test_name == "workload" && samples_checked > 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // RUNS

  // Sustained traffic with the vectors, compared sample by sample with the model.
  task automatic plan_vectors_run(int lag);
    load_vectors(lag, "");
    if (lag != 0) add_packet(0, 3, OP_WRITE, ADDRESS_RX_LAG, 16'(lag));
    skip_periods(2);
    send_vectors(0, vector_rx_i.size(), 1, 0, 1'b0);
    add_status_read(vector_period[BLOCK * 10 + 64], 5, 1);
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);
  endtask

  task automatic plan_workload();
    plan_vectors_run(0);
    figure_block_first = 24 * BLOCK;
    check_suppression(24 * BLOCK, 20.0, "block 24");
    steady_first = vector_stream[BLOCK];
    steady_last = vector_stream[vector_rx_i.size() - BLOCK];
  endtask

  // The reference of both front ends runs slow and then fast, so block periods
  // of 1,501 cycles occur early in the run and of 1,499 cycles late.
  task automatic plan_drift();
    int periods [$];
    int count_long = 0;
    int count_short = 0;
    drift_ppm_early = 90;
    drift_ppm_late = -90;
    drift_switch_ps = 64'd230_000_000;
    build_lane_times();
    plan_vectors_run(0);
    check_suppression(24 * BLOCK, 20.0, "block 24");
    for (int b = 1; (b + 1) * BLOCK <= vector_tx_i.size(); b++) begin
      longint span = tx_count_at_slot(tx_slot_of(vector_period[b * BLOCK + BLOCK - 1]))
                   - tx_count_at_slot(tx_slot_of(vector_period[b * BLOCK - 1]));
      periods.push_back(int'(span));
      if (span == 1501) count_long++;
      if (span == 1499) count_short++;
    end
    $display("block periods at the transmit pins: %0d of 1,499, %0d of 1,500 and %0d of 1,501 cycles",
             count_short, periods.size() - count_short - count_long, count_long);
    if (count_short == 0 || count_long == 0) plan_fail("drift gives no 1,499 and 1,501 cycle periods");
  endtask

  task automatic plan_packets();
    int period;
    logic [5:0] address;
    logic [15:0] data;
    logic [1:0] operation;
    int offset;
    packet_t script [$];

    // reset values
    for (int a = 0; a < 8; a++) script.push_back('{OP_READ, 6'(a), 16'h0000});
    script.push_back('{OP_READ, 6'h08, 16'h0000});
    script.push_back('{OP_READ, 6'h3f, 16'h0000});

    // write then read in consecutive packets
    script.push_back('{OP_WRITE, ADDRESS_CONTROL, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_CONTROL, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_CONTROL, 16'hf0ff});
    script.push_back('{OP_READ, ADDRESS_CONTROL, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'd50});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'd96});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'd97});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'h007f});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'hffe5});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_RX_LAG, 16'd0});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_MU0, 16'ha5a5});
    script.push_back('{OP_READ, ADDRESS_MU0, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_MU0, 16'h5a5a});
    script.push_back('{OP_READ, ADDRESS_MU0, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_DELTA, 16'hffff});
    script.push_back('{OP_READ, ADDRESS_DELTA, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_DELTA, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_DELTA, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'h00f8});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'hff0f});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'h0090});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'h0083});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_SHIFTS, 16'h0047});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});

    // read-only and unmapped registers ignore writes
    script.push_back('{OP_WRITE, ADDRESS_ID, 16'hffff});
    script.push_back('{OP_READ, ADDRESS_ID, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_STATUS, 16'hffff});
    script.push_back('{OP_READ, ADDRESS_STATUS, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_BLOCKS, 16'hffff});
    script.push_back('{OP_READ, ADDRESS_BLOCKS, 16'h0000});
    script.push_back('{OP_WRITE, 6'h08, 16'hffff});
    script.push_back('{OP_READ, 6'h08, 16'h0000});
    script.push_back('{OP_WRITE, 6'h20, 16'habcd});
    script.push_back('{OP_READ, 6'h20, 16'h0000});
    script.push_back('{OP_WRITE, 6'h3f, 16'h1234});
    script.push_back('{OP_READ, 6'h3f, 16'h0000});

    // operations 00 and 11 are ignored
    script.push_back('{OP_IGNORED_LOW, ADDRESS_RX_LAG, 16'h0011});
    script.push_back('{OP_IGNORED_HIGH, ADDRESS_RX_LAG, 16'h0022});
    script.push_back('{OP_IGNORED_HIGH, ADDRESS_MU0, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_RX_LAG, 16'h0000});

    // a read after unrelated packets returns the last write
    script.push_back('{OP_WRITE, ADDRESS_MU0, 16'h1357});
    script.push_back('{OP_READ, ADDRESS_DELTA, 16'h0000});
    script.push_back('{OP_WRITE, ADDRESS_DELTA, 16'h2468});
    script.push_back('{OP_READ, ADDRESS_SHIFTS, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_MU0, 16'h0000});
    script.push_back('{OP_READ, ADDRESS_DELTA, 16'h0000});

    skip_periods(1);
    period = period_cursor;
    send_quiet(5 * BLOCK + 40);

    // Scripted packets, then random traffic in every slot between samples.
    offset = 1;
    foreach (script[n]) begin
      add_packet(period, offset, script[n].operation, script[n].address, script[n].data);
      offset++;
      if (offset == SLOTS_PER_SAMPLE) begin
        offset = 1;
        period++;
      end
    end
    while (period < period_cursor - 4) begin
      int choice = int'(next_random() % 100);
      address = 6'(next_random() % 10);
      if (address > ADDRESS_BLOCKS) address = 6'(next_random() % 64);
      data = 16'(next_random());
      if (choice < 50) begin
        operation = OP_READ;
      end else if (choice < 88) begin
        operation = OP_WRITE;
        // No reset bits here, and lag data within bits 6:0, where either reading of its clamp agrees.
        if (address == ADDRESS_CONTROL) data &= 16'hf8ff;
        if (address == ADDRESS_RX_LAG) data &= 16'h007f;
      end else begin
        operation = (choice < 94) ? OP_IGNORED_LOW : OP_IGNORED_HIGH;
      end
      add_packet(period, offset, operation, address, data);
      offset++;
      if (offset == SLOTS_PER_SAMPLE) begin
        offset = 1;
        period++;
      end
    end
    add_status_read(period_cursor + 2, 4, -1);
    require_readback_after_sample = 1'b1;
  endtask

  task automatic plan_reset_core();
    int stop_vector = 6 * BLOCK + 50;
    load_vectors(0, "");
    skip_periods(2);
    send_vectors(0, stop_vector, 1, 0, 1'b0);
    reset_in_traffic(stop_vector);
  endtask

  // rst_n in the traffic after vector stop_vector, then the vectors again from a fresh start.
  task automatic reset_in_traffic(int stop_vector);
    int first_period;
    longint assert_ps;
    longint release_ps;
    int slot;

    // Registers written shortly before rst_n cannot reach any output that leaves before it.
    first_period = vector_period[stop_vector - 60];
    add_packet(first_period, 1, OP_WRITE, ADDRESS_MU0, 16'h1234);
    add_packet(first_period, 2, OP_WRITE, ADDRESS_DELTA, 16'h0321);
    add_packet(first_period, 3, OP_WRITE, ADDRESS_SHIFTS, 16'h0042);
    add_packet(first_period, 4, OP_WRITE, ADDRESS_RX_LAG, 16'd17);
    add_packet(first_period, 5, OP_WRITE, ADDRESS_CONTROL, 16'h0000);
    add_packet(first_period + 1, 1, OP_READ, ADDRESS_MU0, 16'h0);
    add_packet(first_period + 1, 2, OP_READ, ADDRESS_DELTA, 16'h0);
    add_packet(first_period + 1, 3, OP_READ, ADDRESS_SHIFTS, 16'h0);
    add_packet(first_period + 1, 4, OP_READ, ADDRESS_RX_LAG, 16'h0);
    add_packet(first_period + 1, 5, OP_READ, ADDRESS_CONTROL, 16'h0);

    // rst_n falls between slots while samples keep arriving, which it must ignore.
    assert_ps = tx_rise[tx_slot_of(vector_period[stop_vector - 4]) + 3] + 2_345;
    release_ps = assert_ps + 1_000_000 + 4_321;
    plan_reset(assert_ps, release_ps);
    while (tx_rise[tx_slot_of(period_cursor) + SLOTS_PER_SAMPLE] < release_ps - 50_000) begin
      int period = period_cursor++;
      put_tx_sample(tx_slot_of(period), 100, -200, 1'b0);
      void'(put_rx_sample(rx_slot_of(period), 300, -400, 1'b0));
    end

    // First slots after release, where two edges of each lane clock pass its
    // reset synchronizer before the third slot must be taken.
    slot = tx_slot_at_or_after(release_ps);
    add_packet_slot(slot, OP_READ, ADDRESS_RX_LAG, 16'h0, -1);
    add_packet_slot(slot + 1, OP_READ, ADDRESS_RX_LAG, 16'h0, -1);
    add_packet_slot(slot + 2, OP_READ, ADDRESS_ID, 16'h0, -1);
    void'(put_rx_sample(rx_slot_at_or_after(release_ps) + 2, 1000, -1000, 1'b0));

    // registers back at their reset values
    tx_origin = slot + 3;
    period_cursor = 0;
    for (int a = 0; a < 7; a++) add_packet(0, a + 1, OP_READ, 6'(a), 16'h0);
    add_packet(1, 1, OP_READ, ADDRESS_BLOCKS, 16'h0);
    add_packet(1, 2, OP_READ, 6'h2a, 16'h0);
    skip_periods(2);

    // The vectors restart, so their samples get fresh stream entries.
    send_vectors(0, 6 * BLOCK, 1, 0, 1'b0);
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);
  endtask

  // After the reset_core sequence, a receive lane reset drops every sample not yet released, and
  // scan_en then rises in mid-traffic. With scan_en high no SRAM is selected, so the memories hold
  // stale words afterwards. rst_n follows before any sample received after the lane reset is read
  // for release, so every output stays exact.
  task automatic plan_scan_shift();
    int scan_vector = 8 * BLOCK + 16;
    int stop_vector = scan_vector + 200;
    int scan_cycles = 2000;                  // more than a period, so every slot requests its SRAMs
    int write_slot;
    longint write_capture;
    longint scan_count;
    plan_reset_core();
    send_vectors(6 * BLOCK, stop_vector, 1, 0, 1'b0);

    write_slot = tx_slot_of(vector_period[scan_vector]) + 3;
    write_capture = tx_count_at_slot(write_slot);
    if (write_capture <= stream_capture[vector_stream[6 * BLOCK - 1]] + DELAY_CYCLES + CROSSING_MAX) plan_fail("receive lane reset before reset_core's samples have left");
    add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_RX_RESET, -1);
    mark_rx_reset_drops(write_capture);

    scan_count = write_capture + RELEASE_LIMIT + 8;
    scan_rise_ps = core_rise_ps(scan_count) + core_period_fs / 4000;
    scan_fall_ps = core_rise_ps(scan_count + scan_cycles) + core_period_fs / 4000;
    reset_in_traffic(stop_vector);
    if (core_count_at(reset_assert_ps[$]) < scan_count + scan_cycles + 2) plan_fail("rst_n before scan_en falls");

    // A sample is read for release at most 135 cycles before it leaves, with 24 cycles of drift.
    if (core_count_at(reset_assert_ps[$]) >= write_capture + DELAY_CYCLES - 135 - 24) plan_fail("rst_n after the first release read");
    $display("receive lane reset at capture cycle %0d, scan_en high from %0t to %0t ps, rst_n at %0t ps", write_capture, scan_rise_ps, scan_fall_ps, reset_assert_ps[$]);
  endtask

  // The output lane is not read from test_mode's rise to rst_n, so a readback due in that window
  // may go unseen, and one captured in it may be lost to the reset.
  task automatic mark_scan_reads();
    longint first = core_count_at(scan_rise_ps) - 2;
    longint last = core_count_at(reset_assert_ps[$]);
    if (scan_rise_ps < 0) return;
    for (int r = 0; r < read_count; r++) begin
      if (read_capture[r] + CROSSING_MAX + READBACK_WAIT >= first && read_capture[r] <= last) read_maybe[r] = 1'b1;
    end
  endtask

  // The lane reset is written late in the period of block reset_block, after its
  // errors are formed, so the block under way is lost and pairing resumes two
  // blocks on.
  task automatic plan_reset_tx();
    int reset_block = 26;
    int write_vector = BLOCK * (reset_block + 1) + 118;
    int write_period;
    int write_slot;
    longint write_capture;
    int first_after = -1;
    load_vectors(0, "");
    skip_periods(2);
    write_period = period_cursor + write_vector;
    write_slot = tx_slot_of(write_period) + 3;
    write_capture = tx_count_at_slot(write_slot);
    send_vectors(0, vector_rx_i.size(), write_capture - 2, write_capture + RELEASE_LIMIT + 2, 1'b0);
    add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_TX_RESET, -1);

    // Reads in every free slot after the write find the first accepted slot.
    for (int slot = write_slot + 1; tx_count_at_slot(slot) <= write_capture + RELEASE_LIMIT + 12; slot++) begin
      if (!tx_used[slot]) add_packet_slot(slot, OP_READ, tx_count_at_slot(slot) <= write_capture + RELEASE_LIMIT ? ADDRESS_ID : ADDRESS_CONTROL, 16'h0, -1);
    end
    add_status_read(vector_period[BLOCK * reset_block + 64], 4, 1);

    for (int v = write_vector; v < vector_tx_i.size(); v++) begin
      if (tx_slot_of(vector_period[v]) > write_slot && tx_word[tx_slot_of(vector_period[v])][25]) begin
        first_after = v;
        break;
      end
    end
    expect_received(BLOCK * (reset_block + 1), first_after + BLOCK);
    expect_cancelled(first_after + BLOCK, vector_rx_i.size());
    for (int b = first_after + BLOCK; b + BLOCK <= vector_rx_i.size(); b += BLOCK) begin
      check_suppression(b, REPAIRED_MIN_DB, $sformatf("paired again at %0d", b));
    end
    add_status_read(vector_period[first_after + BLOCK + 64], 4, 0);
    add_status_read(vector_period[first_after + 2 * BLOCK + 64], 4, 1);
    add_packet(vector_period[first_after + 2 * BLOCK + 64], 6, OP_READ, ADDRESS_BLOCKS, 16'h0);
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);
    $display("transmit lane reset written in the slot at %0t ps, first sample after it is vector %0d", tx_rise[write_slot], first_after);
  endtask

  task automatic plan_reset_rx();
    int reset_block = 26;
    int target_vector = BLOCK * (reset_block + 1) + 120;
    int target_slot;
    int write_slot = -1;
    int first_after;
    longint target_capture;
    load_vectors(0, "");
    skip_periods(2);
    send_vectors(0, vector_rx_i.size(), 1, 0, 1'b0);

    // The write goes in the latest free slot that puts the first receive slot
    // after the release bound exactly on a sample.
    target_slot = stream_slot[vector_stream[target_vector]];
    target_capture = rx_count_at_slot(target_slot);
    for (int slot = tx_slot_of(vector_period[target_vector]); slot > tx_slot_of(vector_period[target_vector - 4]); slot--) begin
      longint capture = tx_count_at_slot(slot);
      if (!tx_used[slot] && capture + RELEASE_LIMIT < target_capture && rx_count_at_slot(target_slot - 1) <= capture + RELEASE_LIMIT + 1) begin
        write_slot = slot;
        break;
      end
    end
    if (write_slot < 0) plan_fail("no slot for the receive lane reset");
    add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_RX_RESET, -1);
    add_packet_slot(free_tx_slot(write_slot + 1), OP_READ, ADDRESS_CONTROL, 16'h0, -1);
    add_packet(vector_period[target_vector] + 4, 3, OP_READ, ADDRESS_CONTROL, 16'h0);
    mark_rx_reset_drops(tx_count_at_slot(write_slot));
    if (stream_drop[vector_stream[target_vector]] != MUST_APPEAR) plan_fail("first receive sample after the reset is not required");

    // Samples captured after the write belong to blocks that lost their pairing.
    first_after = target_vector;
    while (stream_capture[vector_stream[first_after - 1]] > tx_count_at_slot(write_slot)) first_after--;
    expect_received(first_after, BLOCK * (reset_block + 2));
    expect_cancelled(BLOCK * (reset_block + 2), vector_rx_i.size());
    for (int b = BLOCK * (reset_block + 2); b + BLOCK <= vector_rx_i.size(); b += BLOCK) begin
      check_suppression(b, REPAIRED_MIN_DB, $sformatf("paired again at %0d", b));
    end
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);
    $display("receive lane reset written in the slot at %0t ps, first sample required after it is vector %0d", tx_rise[write_slot], target_vector);
  endtask

  // The adaptation reset lands late in the period of block reset_block, after its
  // errors are formed and before the next period starts.
  task automatic plan_reset_adapt();
    int reset_block = ADAPT_RESET_BLOCK - 1;
    int write_vector = BLOCK * (reset_block + 1) + 121;
    load_vectors(0, {BENCH_CASE_DIR, "/out_adapt_reset.hex"});
    skip_periods(2);
    send_vectors(0, vector_rx_i.size(), 1, 0, 1'b0);
    add_packet(vector_period[write_vector], 3, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_ADAPT_RESET);
    add_packet(vector_period[write_vector] + 2, 3, OP_READ, ADDRESS_CONTROL, 16'h0);
    for (int v = BLOCK * (reset_block + 1); v < BLOCK * (reset_block + 3); v++) begin
      if (stream_expect_i[vector_stream[v]] != vector_rx_i[v] || stream_expect_q[vector_stream[v]] != vector_rx_q[v]) begin
        plan_fail("expected output of the two blocks after the adaptation reset is not the received signal");
      end
    end
    for (int b = BLOCK * (reset_block + 3); b + BLOCK <= vector_rx_i.size(); b += 4 * BLOCK) begin
      check_suppression(b, -100.0, $sformatf("rebuilding at %0d", b));
    end
    check_suppression(BLOCK * ((vector_rx_i.size() / BLOCK) - 1), REBUILT_MIN_DB, "last block");
  endtask

  // Transmit samples six slots apart, except eight after each block edge as in
  // normal traffic, complete a window every 1,128 cycles, which is an overrun.
  // A transmit lane reset then clears it.
  task automatic plan_faults();
    int fast_first = BLOCK * 5;
    int fast_samples = 3 * BLOCK;
    int slot;
    int write_slot;
    longint write_capture;
    load_vectors(0, "");
    skip_periods(2);
    send_vectors(0, fast_first, 1, 0, 1'b0);
    slot = tx_slot_of(period_cursor);
    for (int v = fast_first; v < fast_first + fast_samples; v++) begin
      put_tx_sample(slot, vector_tx_i[v], vector_tx_q[v], 1'b0);
      tx_sample_capture.push_back(tx_count_at_slot(slot));
      slot += (v % BLOCK == BLOCK - 1) ? SLOTS_PER_SAMPLE : 6;
    end
    for (int v = fast_first - BLOCK; v < fast_first + fast_samples; v++) begin
      if (v >= fast_first) begin
        int period = period_cursor++;
        int index = put_rx_sample(rx_slot_of(period), vector_rx_i[v], vector_rx_q[v], 1'b0);
        stream_vector[index] = v;
        vector_stream[v] = index;
      end
      stream_kind[vector_stream[v]] = EXPECT_CANCELLED;
      if (tx_slot_of(period_cursor) > slot) break;
    end
    add_packet_status(free_tx_slot(slot + 1), OP_READ, ADDRESS_STATUS, 16'h0, 16'h0008, 16'hfffe);
    period_cursor = (slot + 2 * SLOTS_PER_SAMPLE - tx_origin) / SLOTS_PER_SAMPLE;

    // Normal traffic again, with unchecked values since the pairing is lost.
    for (int n = 0; n < 3 * BLOCK; n++) begin
      int period = period_cursor++;
      int index = put_rx_sample(rx_slot_of(period), 12 * n, -5 * n, 1'b0);
      put_tx_sample(tx_slot_of(period), 200, -300, 1'b0);
      tx_sample_capture.push_back(tx_count_at_slot(tx_slot_of(period)));
      stream_kind[index] = EXPECT_CANCELLED;
      if (n == 20) begin
        write_slot = tx_slot_of(period) + 3;
        write_capture = tx_count_at_slot(write_slot);
        add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_TX_RESET, -1);
      end
    end
    add_packet_status(tx_slot_of(vector_period[fast_first - 1]) + 5, OP_READ, ADDRESS_STATUS, 16'h0, 16'h0000, 16'hfffe);
    add_packet_status(tx_slot_of(period_cursor - BLOCK) + 5, OP_READ, ADDRESS_STATUS, 16'h0, 16'h0000, 16'hfffe);
    add_packet(period_cursor - BLOCK, 6, OP_READ, ADDRESS_BLOCKS, 16'h0);
    $display("overrun from vector %0d, transmit lane reset at capture cycle %0d", fast_first, write_capture);
    plan_fifo_overflow(tx_slot_of(period_cursor + 2));
  endtask

  // core_clk stops while packets keep arriving, so the transmit FIFO takes its 8 words with
  // nothing read. Four bursts of 8 find every read pointer phase modulo 4 and must leave
  // tx_overflow clear. A burst of 9 then sets it, and a transmit lane reset clears it.
  task automatic plan_fifo_overflow(int first_slot);
    int slot = first_slot;
    logic [15:0] value;
    for (int burst = 0; burst < 5; burst++) begin
      int words = (burst < 4) ? 8 : 9;
      plan_pause(tx_rise[slot - 1], tx_rise[slot + words + 2] + 3_000);
      for (int w = 0; w < 8; w++) begin
        value = 16'h1000 + 16'(16 * burst + w);
        case (w % 4)
          0: add_packet_slot(slot + w, OP_WRITE, ADDRESS_MU0, value, -1);
          1: add_packet_slot(slot + w, OP_READ, ADDRESS_MU0, 16'h0, -1);
          2: add_packet_slot(slot + w, OP_WRITE, ADDRESS_DELTA, value, -1);
          default: add_packet_slot(slot + w, OP_READ, ADDRESS_DELTA, 16'h0, -1);
        endcase
        packet_untimed[packet_count - 1] = 1'b1;
      end

      // The word that finds the FIFO full may be dropped or kept.
      if (words == 9) begin
        add_packet_slot(slot + 8, OP_READ, ADDRESS_ID, 16'h0, -1);
        packet_untimed[packet_count - 1] = 1'b1;
        packet_optional[packet_count - 1] = 1'b1;
      end

      // Read STATUS once the FIFO has drained, so the read is timed normally.
      add_packet_status(slot + words + 12, OP_READ, ADDRESS_STATUS, 16'h0, (words == 9) ? 16'h0002 : 16'h0000, 16'h001e);
      slot += words + 20;
    end

    add_packet_slot(slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_TX_RESET, -1);
    add_packet_status(slot + 24, OP_READ, ADDRESS_STATUS, 16'h0, 16'h0000, 16'h001e);
  endtask

  // Weak transmit pulses through a path that puts them at full scale build large weights
  // with the step at its largest, and the last blocks at full transmit level drive the
  // replica past 12 bits, where sat12(d - y) saturates. The first error spectra take the
  // T4 input to full scale, so inverse frames reach the saturated negation.
  task automatic plan_full_scale();
    logic [15:0] mu0;
    logic [15:0] delta;
    int peak;
    load_case("full_scale", mu0, delta);
    read_replica_peak("full_scale", peak);
    if (peak < 4096) plan_fail($sformatf("full_scale replica peaks at %0d, inside 12 bits", peak));
    $display("replica of the full_scale case peaks at %0d", peak);
    add_packet(0, 2, OP_WRITE, ADDRESS_MU0, mu0);
    add_packet(0, 3, OP_WRITE, ADDRESS_DELTA, delta);
    add_packet(1, 2, OP_READ, ADDRESS_MU0, 16'h0);
    add_packet(1, 3, OP_READ, ADDRESS_DELTA, 16'h0);
    skip_periods(2);
    send_vectors(0, vector_rx_i.size(), 1, 0, 1'b0);
    add_status_read(vector_period[BLOCK * 10 + 64], 5, 1);
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);
  endtask

  function automatic void add_ignored_packet(int slot, logic [1:0] operation, logic [5:0] address, logic [15:0] data);
    add_packet_slot(slot, operation, address, data, -1);
    packet_ignored[packet_count - 1] = 1'b1;
  endfunction

  // rst_n falls between slots while both lanes carry samples, and rises in the middle of a
  // transmit slot, clear of the receive edges. Each lane's synchronizer releases at the second
  // rising edge of its clock after rst_n rises, so the slots of the first two edges are still in
  // reset and the third is the first slot taken. first_tx and first_rx are the first edges.
  task automatic plan_edge_reset(output int first_tx, output int first_rx);
    longint assert_ps = tx_rise[tx_slot_of(period_cursor) + 3] + 2_345;
    int slot = tx_slot_at_or_after(assert_ps + 1_000_000);
    longint release_ps = (tx_rise[slot] + tx_rise[slot + 1]) / 2;
    first_tx = slot + 1;
    first_rx = rx_slot_at_or_after(release_ps);
    if (release_ps - rx_rise[first_rx - 1] < 2_000 || rx_rise[first_rx] - release_ps < 2_000) begin
      plan_fail("rst_n rises too close to a receive edge");
    end
    plan_reset(assert_ps, release_ps);
    while (tx_rise[tx_slot_of(period_cursor) + 3 * SLOTS_PER_SAMPLE] < release_ps) send_quiet(1);
  endtask

  // The sample grid starts again clear of the slots used at the release.
  function automatic void restart_grid(int first_tx, int first_rx);
    tx_origin = first_tx + SLOTS_PER_SAMPLE;
    period_cursor = 0;
    if (rx_slot_of(0) < first_rx + 2 + SLOTS_PER_SAMPLE) plan_fail("receive grid restarts too early");
  endfunction

  // Quiet traffic with no grid sample within seven slots of a receive probe, which is placed in
  // its turn so that the stream stays in time order.
  task automatic send_quiet_probe(int periods, int probe_slot, output int probe);
    probe = -1;
    for (int n = 0; n < periods; n++) begin
      int period = period_cursor++;
      int rx_slot = rx_slot_of(period);
      put_tx_sample(tx_slot_of(period), 0, 0, 1'b0);
      tx_sample_capture.push_back(tx_count_at_slot(tx_slot_of(period)));
      if (probe < 0 && rx_slot >= probe_slot - (SLOTS_PER_SAMPLE - 1)) begin
        probe = put_rx_sample(probe_slot, pattern_value(), pattern_value(), 1'b0);
      end
      if (rx_slot < probe_slot - (SLOTS_PER_SAMPLE - 1) || rx_slot > probe_slot + (SLOTS_PER_SAMPLE - 1)) begin
        void'(put_rx_sample(rx_slot, pattern_value(), pattern_value(), 1'b0));
      end
    end
    if (probe < 0) plan_fail("receive probe not placed");
  endtask

  // Each reset alone in quiet traffic, with an access in the last slot in reset and one in the
  // first slot after it.
  task automatic plan_reset_edges();
    int first_tx;
    int first_rx;
    int write_slot;
    int step;
    skip_periods(1);
    send_quiet(60);

    // rst_n: a read and a write in the two slots in reset, a read in the first slot after, and a
    // receive sample in the last slot in reset
    plan_edge_reset(first_tx, first_rx);
    add_ignored_packet(first_tx, OP_READ, 6'h11, 16'h0);
    add_ignored_packet(first_tx + 1, OP_WRITE, ADDRESS_MU0, 16'h5a5a);
    add_packet_slot(first_tx + 2, OP_READ, ADDRESS_MU0, 16'h0, -1);
    add_packet_slot(first_tx + 3, OP_READ, 6'h12, 16'h0, -1);
    void'(put_rx_sample(first_rx + 1, 1111, -1111, 1'b0));
    restart_grid(first_tx, first_rx);
    send_quiet(PROBE_PERIODS);

    // rst_n: a write in the first slot after, read back, and a receive sample in the first slot after
    plan_edge_reset(first_tx, first_rx);
    add_ignored_packet(first_tx + 1, OP_READ, 6'h13, 16'h0);
    add_packet_slot(first_tx + 2, OP_WRITE, ADDRESS_MU0, 16'h1234, -1);
    add_packet_slot(first_tx + 3, OP_READ, ADDRESS_MU0, 16'h0, -1);
    void'(put_rx_sample(first_rx + 2, 2222, -2222, 1'b0));
    restart_grid(first_tx, first_rx);
    send_quiet(40);

    // Transmit lane reset: a read of its own address in every free slot after the write
    write_slot = tx_slot_of(period_cursor) + 1;
    tx_probe_write_capture = tx_count_at_slot(write_slot);
    send_quiet(6);
    add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_TX_RESET, -1);
    for (int slot = write_slot + 1; tx_count_at_slot(slot) <= tx_probe_write_capture + RELEASE_LIMIT + 12; slot++) begin
      if (!tx_used[slot]) begin
        add_packet_slot(slot, OP_READ, 6'h20 + 6'(tx_probe_packets.size()), 16'h0, -1);
        tx_probe_packets.push_back(packet_count - 1);
      end
    end
    if (tx_probe_packets.size() > 32) plan_fail("too many transmit probes");
    add_status_read(period_cursor + 2, 4, -1);
    send_quiet(PROBE_PERIODS);

    // Receive lane resets, one probe sample each, from the slot before the write's to the first
    // slot past the release bound
    step = -1;
    forever begin
      int period = period_cursor + 2;
      int probe_slot;
      int probe;
      longint write_capture;
      write_slot = tx_slot_of(period) + 3;
      write_capture = tx_count_at_slot(write_slot);
      probe_slot = rx_slot_at_or_after(tx_rise[write_slot]) + step;
      add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_RX_RESET, -1);
      send_quiet_probe(PROBE_PERIODS, probe_slot, probe);
      mark_rx_reset_drops(write_capture);
      rx_probe_streams.push_back(probe);
      rx_probe_offset_ps.push_back(rx_rise[probe_slot] - tx_rise[write_slot]);
      if (stream_capture[probe] > write_capture + RELEASE_LIMIT) break;
      step = (step < 0) ? 8 : step + 1;
    end
    add_status_read(period_cursor + 2, 4, -1);
  endtask

  // Around a lane reset some slots may be taken, then none are, then every one is.
  function automatic void check_reset_edges();
    string taken = "";
    int first_after = -1;
    int state = 0;
    foreach (tx_probe_packets[k]) begin
      int read = packet_read[tx_probe_packets[k]];
      bit answered = read >= 0 && read_answered[read];
      taken = {taken, answered ? "1" : "0"};
      if (!answered && state == 0) begin
        state = 1;
      end else if (answered && state == 1) begin
        state = 2;
        first_after = k;
      end else if (!answered && state == 2) begin
        state = 3;
      end
    end
    $display("transmit lane reset: slots after the write taken %s", taken);
    if (state != 2) begin
      fail("transmit lane reset: slots after the write are not taken, then ignored, then taken");
    end else begin
      $display("transmit lane reset: last slot in reset %0d cycles, first slot taken %0d cycles after the write's capture",
               tx_count_at_slot(packet_slot[tx_probe_packets[first_after - 1]]) - tx_probe_write_capture,
               tx_count_at_slot(packet_slot[tx_probe_packets[first_after]]) - tx_probe_write_capture);
    end

    taken = "";
    state = 0;
    foreach (rx_probe_streams[k]) begin
      bit seen = stream_seen[rx_probe_streams[k]];
      taken = {taken, seen ? "1" : "0"};
      if (!seen && state == 1) state = 2;
      if (seen && state == 0) begin
        state = 1;
        first_after = k;
      end
    end
    $display("receive lane reset: probes from %0d to %0d ps after the write's slot taken %s",
             rx_probe_offset_ps[0], rx_probe_offset_ps[$], taken);
    if (state != 1 || first_after == 0) begin
      fail("receive lane reset: probes are not ignored, then taken");
    end else begin
      $display("receive lane reset: last probe in reset %0d ps, first probe taken %0d ps after the write's slot",
               rx_probe_offset_ps[first_after - 1], rx_probe_offset_ps[first_after]);
    end
  endfunction

  task automatic plan_lag96();
    plan_vectors_run(96);
    check_suppression(24 * BLOCK + 96, 20.0, "block 24");
  endtask

  // Samples sit off the eight-slot grid except at block edges, flags ride on
  // samples, idle slots carry noise, and a long gap holds a realignment marker
  // and one extra receive sample that shifts the receive count.
  task automatic plan_lane_edges();
    int gap_block = 9;
    int gap_period;
    int extra;
    load_vectors(0, "");
    skip_periods(2);
    send_vectors(0, BLOCK * (gap_block + 1), 1, 0, 1'b1);
    gap_period = period_cursor;
    skip_periods(150);
    put_rx_idle(rx_slot_of(gap_period + 138), 0, 0, 1'b1);
    extra = put_rx_sample(rx_slot_of(gap_period + 145), 1234, -567, 1'b0);
    add_packet(gap_period + 20, 2, OP_IGNORED_HIGH, ADDRESS_RX_LAG, 16'd5);
    add_packet(gap_period + 20, 4, OP_IGNORED_LOW, ADDRESS_CONTROL, CONTROL_RX_RESET);
    add_packet(gap_period + 21, 2, OP_READ, ADDRESS_RX_LAG, 16'h0);
    add_packet(gap_period + 21, 4, OP_READ, ADDRESS_CONTROL, 16'h0);
    send_vectors(BLOCK * (gap_block + 1), vector_rx_i.size(), 1, 0, 1'b1);
    for (int slot = tx_origin; slot < tx_last_slot; slot++) begin
      if (!tx_used[slot]) put_tx_idle(slot, pattern_value(), pattern_value());
    end
    for (int slot = 0; slot < rx_last_slot; slot++) begin
      if (!rx_used[slot] && slot > stream_slot[0]) put_rx_idle(slot, pattern_value(), pattern_value(), 1'b0);
    end
    check_suppression(24 * BLOCK, 20.0, "block 24");
    add_packet(period_cursor + 4, 2, OP_READ, ADDRESS_BLOCKS, 16'h0000);
    add_status_read(period_cursor + 4, 5, -1);

    // The marker comes while the updates of blocks 8 and 9 are pending. The
    // specification discards both, so only that reading may hold; the other two
    // are kept to show which one the output followed if it fails.
    load_other_reading(0, {BENCH_CASE_DIR, "/out_marker_drop9.hex"});
    load_other_reading(1, {BENCH_CASE_DIR, "/out_marker_drop8_9.hex"});
    reading_name[0] = "the marker keeps pending updates";
    reading_name[1] = "the marker drops the update of block 9";
    reading_name[2] = "the marker drops the updates of blocks 8 and 9";
    readings_alive = 3'b100;
  endtask

  // MAIN

  initial begin
    real period_ns;
    longint first_release_ps;
    int slot_limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_fs = longint'(period_ns * 1.0e6);
    $display("run %s, core period %0d fs", test_name, core_period_fs);
    $fflush();

    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      tx_word[slot] = '0;
      rx_word[slot] = '0;
      tx_used[slot] = 1'b0;
      rx_used[slot] = 1'b0;
    end
    for (int k = 0; k < MAX_STREAM; k++) begin
      stream_seen[k] = 1'b0;
      vector_stream[k] = 0;
      vector_period[k] = 0;
    end
    load_defaults();
    build_lane_times();

    first_release_ps = 200_000;
    plan_reset(2_000, first_release_ps);
    tx_origin = tx_slot_at_or_after(first_release_ps + 500_000);

    case (test_name)
      "workload": plan_workload();
      "drift": plan_drift();
      "lag96": plan_lag96();
      "packets": plan_packets();
      "reset_core": plan_reset_core();
      "scan_shift": plan_scan_shift();
      "reset_tx": plan_reset_tx();
      "reset_rx": plan_reset_rx();
      "reset_adapt": plan_reset_adapt();
      "reset_edges": plan_reset_edges();
      "lane_edges": plan_lane_edges();
      "faults": plan_faults();
      "full_scale": plan_full_scale();
      default: plan_fail($sformatf("unknown test %s", test_name));
    endcase

    tx_sample_capture.sort();
    evaluate_packets();
    mark_scan_reads();
    mark_core_reset_drops();
    end_time_ps = (tx_rise[tx_last_slot] > rx_rise[rx_last_slot] ? tx_rise[tx_last_slot] : rx_rise[rx_last_slot])
                + pause_total_fs / 1000
                + (DELAY_CYCLES + 300) * core_period_fs / 1000;
    $display("%0d receive samples, %0d packets, %0d reads planned, run ends at %0t ps", stream_count, packet_count, read_count, end_time_ps);
    $fflush();

    monitor_enable = 1'b1;
    fork
      play_core();
      play_tx();
      play_rx();
      play_reset();
      play_scan();
    join_none

    #(end_time_ps - $time);
    final_checks();
    print_figures();
    if (out_clock_errors > 0) $display("out_fclk misplaced %0d times", out_clock_errors);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // The watchdog ends a run that stops advancing in simulated time.
  initial begin
    #(64'd3_000_000_000);
    $display("BENCH FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule

`ifdef IM2C_INTERNAL_CHECKS
// Both sky130 SRAM macros and the clock gate cell stand as cells in the RTL, in the flat design of the
// mutant check and in the netlists, so the checks are bound to them rather than to RTL names.
module im2c_sram_check (
  input logic clock,
  input logic select0_n,
  input logic select1_n
);
  int index;

  initial index = im2c_tb.macro_index($sformatf("%m"));

  always @(posedge clock) im2c_tb.note_access(index, !select0_n, !select1_n);
endmodule

module im2c_gate_check (
  input logic gated_clock
);
  initial im2c_tb.gate_instances++;

  // An inverted or late gate clock pulses while core_clk is low or away from its edge.
  always @(posedge gated_clock) begin
    if (im2c_tb.core_clk !== 1'b1 || $time != im2c_tb.last_core_rise_ps) begin
      im2c_tb.internal_fail($sformatf("%m: gated clock rises at %0t ps, away from a core_clk rising edge", $time));
    end
  end
endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 im2c_sram_check u_sram_check (.clock(clk0), .select0_n(csb0), .select1_n(csb1));
bind sky130_sram_2kbyte_1rw1r_32x512_8 im2c_sram_check u_sram_check (.clock(clk0), .select0_n(csb0), .select1_n(csb1));
bind sky130_fd_sc_hd__sdlclkp_1 im2c_gate_check u_gate_check (.gated_clock(GCLK));
`endif
