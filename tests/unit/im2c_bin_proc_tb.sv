// Unit testbench of the bin processor on the slot table timing.
module im2c_bin_proc_tb;
  import im2c_pkg::*;

  localparam int PERIODS = 6;
  localparam int SLOTS = 5;
  localparam int MEMORY_WORDS = 1280;
  localparam int REORDER_BASE = 512;
  localparam int WEIGHTS_BASE = 768;
  localparam int POWER_BASE = 1024;
  localparam int RESET_CYCLES = 5;
  localparam int FIRST_PERIOD = 10;
  localparam int DRAIN_CYCLES = 600;
  localparam int RECIP_LATENCY = 4;
  localparam int MEMORY_COUNT = 4;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // UNIT UNDER TEST

  logic        issue_valid = 1'b0;
  logic [2:0]  issue_slot = SLOT_NONE;
  logic [7:0]  issue_index = '0;
  logic        issue_parity = 1'b0;
  logic        issue_clear = 1'b0;
  logic        out_valid = 1'b0;
  logic [2:0]  out_slot = SLOT_NONE;
  logic [7:0]  out_index = '0;
  logic [15:0] out_re = '0;
  logic [15:0] out_im = '0;
  logic        out_block_ok = 1'b0;
  logic        out_clear = 1'b0;
  logic        out_parity = 1'b0;
  logic [15:0] mu0 = MU0_RESET;
  logic [15:0] delta = DELTA_RESET;
  logic [2:0]  power_shift = POWER_SHIFT_RESET;
  logic [15:0] t2_re;
  logic [15:0] t2_im;
  logic [15:0] t4_re;
  logic [15:0] t4_im;
  logic [15:0] t5_re;
  logic [15:0] t5_im;

  im2c_bin_proc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_index  (issue_index),
    .issue_parity (issue_parity),
    .issue_clear  (issue_clear),
    .out_valid    (out_valid),
    .out_slot     (out_slot),
    .out_index    (out_index),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_block_ok (out_block_ok),
    .out_clear    (out_clear),
    .out_parity   (out_parity),
    .mu0          (mu0),
    .delta        (delta),
    .power_shift  (power_shift),
    .t2_re        (t2_re),
    .t2_im        (t2_im),
    .t4_re        (t4_re),
    .t4_im        (t4_im),
    .t5_re        (t5_re),
    .t5_im        (t5_im)
  );

  // VECTORS

  string       cases;
  int          period_length [PERIODS];
  int          period_mu0 [PERIODS];
  int          period_delta [PERIODS];
  int          period_power_shift [PERIODS];
  int          period_parity [PERIODS];
  int          period_clear [PERIODS];
  int          period_block_ok [PERIODS];
  int          period_begin [PERIODS + 1];
  logic [31:0] engine_output [PERIODS * SLOTS * POINTS];
  logic [31:0] source_expected [PERIODS * 3 * POINTS];
  logic [31:0] memory_initial [MEMORY_WORDS];
  logic [31:0] memory_expected [PERIODS * MEMORY_WORDS];

  int errors = 0;
  int source_checks = 0;
  int memory_checks = 0;
  int write_checks = 0;
  int recip_checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  task automatic read_vectors();
    int file;
    int fields;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/bin_proc";
    end
    file = $fopen({cases, "/periods.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/periods.txt", cases);
    end
    for (int n = 0; n < PERIODS; n++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d\n", period_length[n], period_mu0[n], period_delta[n],
                       period_power_shift[n], period_parity[n], period_clear[n], period_block_ok[n]);
      if (fields != 7) begin
        $fatal(1, "periods.txt: line %0d has %0d fields", n + 1, fields);
      end
    end
    $fclose(file);
    $readmemh({cases, "/engine_output.hex"}, engine_output);
    $readmemh({cases, "/source_expected.hex"}, source_expected);
    $readmemh({cases, "/memory_initial.hex"}, memory_initial);
    $readmemh({cases, "/memory_expected.hex"}, memory_expected);
  endtask

  // SLOT TABLE

  function automatic int slot_start(input int slot);
    case (slot)
      1: return START_T1;
      2: return START_T2;
      3: return START_T3;
      4: return START_T4;
      default: return START_T5;
    endcase
  endfunction

  function automatic int period_of(input int cycle);
    for (int n = PERIODS - 1; n >= 0; n--) begin
      if (cycle >= period_begin[n]) begin
        return n;
      end
    end
    return -1;
  endfunction

  // MEMORY ACCESS

  function automatic logic [31:0] memory_word(input int index);
    if (index < REORDER_BASE) begin
      return dut.u_tx_spectra.u_sram.mem[index];
    end
    if (index < WEIGHTS_BASE) begin
      return dut.u_fft_reorder.u_sram.mem[index - REORDER_BASE];
    end
    if (index < POWER_BASE) begin
      return dut.u_weights.u_sram.mem[index - WEIGHTS_BASE];
    end
    return dut.u_bin_power.u_sram.mem[index - POWER_BASE];
  endfunction

  task automatic load_memories();
    for (int index = 0; index < REORDER_BASE; index++) begin
      dut.u_tx_spectra.u_sram.mem[index] = memory_initial[index];
    end
    for (int index = 0; index < POINTS; index++) begin
      dut.u_fft_reorder.u_sram.mem[index] = memory_initial[REORDER_BASE + index];
      dut.u_weights.u_sram.mem[index] = memory_initial[WEIGHTS_BASE + index];
      dut.u_bin_power.u_sram.mem[index] = memory_initial[POWER_BASE + index];
    end
  endtask

  task automatic check_memories(input int n);
    for (int index = 0; index < MEMORY_WORDS; index++) begin
      logic [31:0] expected;
      logic [31:0] actual;
      expected = memory_expected[n * MEMORY_WORDS + index];
      actual = memory_word(index);
      memory_checks++;
      if (actual !== expected) begin
        fail($sformatf("period %0d memory word %0d is %08h, expected %08h", n, index, actual, expected));
      end
    end
  endtask

  // WRITE TIMING

  // Every engine output that must reach a memory leaves a pending entry, cleared by its write.
  int pending_write [MEMORY_COUNT][512];
  int longest_write_delay [MEMORY_COUNT];

  task automatic expect_write(input int memory, input int address, input int cycle);
    if (pending_write[memory][address] >= 0) begin
      fail($sformatf("memory %0d address %0d gets a second write before the first", memory, address));
    end
    pending_write[memory][address] = cycle;
  endtask

  task automatic observe_write(input int memory, input int address, input int cycle);
    int delay;
    write_checks++;
    if (pending_write[memory][address] < 0) begin
      fail($sformatf("cycle %0d: unexpected write to memory %0d address %0d", cycle, memory, address));
      return;
    end
    delay = cycle - pending_write[memory][address];
    if (delay > longest_write_delay[memory]) begin
      longest_write_delay[memory] = delay;
    end
    // Bin power writes may trail further: only T4 of the next period reads them.
    if (delay < 1 || delay > (memory == 3 ? P_W_POWER : P_W)) begin
      fail($sformatf("cycle %0d: write to memory %0d address %0d comes %0d cycles after its output",
                     cycle, memory, address, delay));
    end
    pending_write[memory][address] = -1;
  endtask

  task automatic observe_writes(input int cycle);
    if (dut.spectra_write_enable) begin
      observe_write(0, int'(dut.spectra_write_address), cycle);
    end
    if (dut.reorder_write_enable) begin
      observe_write(1, int'(dut.reorder_write_address), cycle);
    end
    if (dut.weights_write_enable) begin
      observe_write(2, int'(dut.weights_write_address), cycle);
    end
    if (dut.power_write_enable) begin
      observe_write(3, int'(dut.power_write_address), cycle);
    end
  endtask

  // READ REQUESTS

  // u_weights and u_bin_power are read only for a source point or an update. A read request is
  // registered from the inputs of the cycle before, and the bin power update reads one cycle later.
  bit expect_weights_read [16];
  bit expect_power_read [16];
  int read_checks = 0;

  task automatic predict_reads(input int cycle);
    if (issue_valid && issue_slot == SLOT_T2) begin
      expect_weights_read[(cycle + 1) % 16] = 1'b1;
    end
    if (out_valid && out_slot == SLOT_T5 && out_block_ok && !out_clear) begin
      expect_weights_read[(cycle + 1) % 16] = 1'b1;
    end
    if (issue_valid && issue_slot == SLOT_T4) begin
      expect_power_read[(cycle + 1) % 16] = 1'b1;
    end
    if (out_valid && out_slot == SLOT_T1 && !out_clear) begin
      expect_power_read[(cycle + 2) % 16] = 1'b1;
    end
  endtask

  task automatic check_reads(input int cycle);
    read_checks++;
    if (dut.u_weights.read1_enable !== expect_weights_read[cycle % 16]) begin
      fail($sformatf("cycle %0d: u_weights read request %b, expected %b", cycle, dut.u_weights.read1_enable,
                     expect_weights_read[cycle % 16]));
    end
    if (dut.u_bin_power.read1_enable !== expect_power_read[cycle % 16]) begin
      fail($sformatf("cycle %0d: u_bin_power read request %b, expected %b", cycle, dut.u_bin_power.read1_enable,
                     expect_power_read[cycle % 16]));
    end
    expect_weights_read[cycle % 16] = 1'b0;
    expect_power_read[cycle % 16] = 1'b0;
  endtask

  // SOURCE CHECKS

  int issued_period [16];
  int issued_slot [16];
  int issued_index [16];

  task automatic check_source(input int cycle);
    int slot;
    int n;
    int i;
    int row;
    logic [31:0] actual;
    logic [31:0] expected;
    slot = issued_slot[(cycle - P_IN) % 16];
    n = issued_period[(cycle - P_IN) % 16];
    i = issued_index[(cycle - P_IN) % 16];
    case (slot)
      2: begin
        row = 0;
        actual = {t2_re, t2_im};
      end
      4: begin
        row = 1;
        actual = {t4_re, t4_im};
      end
      5: begin
        row = 2;
        actual = {t5_re, t5_im};
      end
      default: return;
    endcase
    expected = source_expected[(n * 3 + row) * POINTS + i];
    source_checks++;
    if (actual !== expected) begin
      fail($sformatf("period %0d T%0d point %0d is %08h, expected %08h", n, slot, i, actual, expected));
    end
  endtask

  // STIMULUS

  task automatic drive_cycle(input int cycle);
    int n;
    int in_period;
    int found;

    n = period_of(cycle);
    in_period = cycle - period_begin[n];
    issued_slot[cycle % 16] = 0;

    // Register copies at the period start
    if (in_period == 0) begin
      mu0 = 16'(period_mu0[n]);
      delta = 16'(period_delta[n]);
      power_shift = 3'(period_power_shift[n]);
    end

    // Issue
    issue_valid = 1'b0;
    issue_slot = 3'($urandom_range(7));
    issue_index = 8'($urandom);
    issue_parity = 1'($urandom);
    issue_clear = 1'($urandom);
    if (cycle < period_begin[PERIODS]) begin
      for (int slot = 1; slot <= SLOTS; slot++) begin
        if (in_period >= slot_start(slot) && in_period < slot_start(slot) + POINTS) begin
          issue_valid = 1'b1;
          issue_slot = 3'(slot);
          issue_index = 8'(in_period - slot_start(slot));
          issue_parity = 1'(period_parity[n]);
          issue_clear = (slot == 1 || slot == 5) ? 1'(period_clear[n]) : 1'b0;
          issued_slot[cycle % 16] = slot;
          issued_period[cycle % 16] = n;
          issued_index[cycle % 16] = in_period - slot_start(slot);
        end
      end
    end

    // Engine output
    found = 0;
    out_valid = 1'b0;
    out_slot = 3'($urandom_range(7));
    out_index = 8'($urandom);
    out_re = 16'($urandom);
    out_im = 16'($urandom);
    out_block_ok = 1'($urandom);
    out_clear = 1'b0;
    out_parity = 1'($urandom);
    for (int frame_period = n - 1; frame_period <= n; frame_period++) begin
      if (frame_period >= 0) begin
        for (int slot = 1; slot <= SLOTS; slot++) begin
          int t;
          t = cycle - (period_begin[frame_period] + slot_start(slot) + LAMBDA);
          if (t >= 0 && t < POINTS) begin
            logic [31:0] word;
            found++;
            word = engine_output[(frame_period * SLOTS + slot - 1) * POINTS + t];
            out_valid = 1'b1;
            out_slot = 3'(slot);
            out_index = 8'(t);
            out_re = word[31:16];
            out_im = word[15:0];
            out_parity = 1'(period_parity[frame_period]);
            out_block_ok = (slot == 5) ? 1'(period_block_ok[frame_period]) : 1'b1;
            out_clear = (slot == 1 || slot == 5) ? 1'(period_clear[frame_period]) : 1'b0;
            case (slot)
              1: begin
                expect_write(0, int'({period_parity[frame_period][0], 8'(t)}), cycle);
                expect_write(3, t, cycle);
              end
              3: expect_write(1, t, cycle);
              4: begin
                if (t % 2 == 0) begin
                  expect_write(0, int'({~period_parity[frame_period][0], bitrev8(8'(t))}), cycle);
                end
              end
              5: begin
                if (out_block_ok || out_clear) begin
                  expect_write(2, t, cycle);
                end
              end
              default: ;
            endcase
          end
        end
      end
    end
    if (found > 1) begin
      fail($sformatf("cycle %0d: %0d engine outputs fall in one cycle", cycle, found));
    end
    predict_reads(cycle);
  endtask

  // MAIN SEQUENCE

  initial begin
    int total;
    read_vectors();
    period_begin[0] = FIRST_PERIOD;
    for (int n = 0; n < PERIODS; n++) begin
      period_begin[n + 1] = period_begin[n] + period_length[n];
    end
    total = period_begin[PERIODS] + DRAIN_CYCLES;
    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      for (int address = 0; address < 512; address++) begin
        pending_write[memory][address] = -1;
      end
    end
    load_memories();

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Cycle k runs from 1 ns after rising edge k to 1 ns after the next one.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(posedge clk);
      #1;
      observe_writes(cycle);
      check_reads(cycle);
      if (cycle >= P_IN) begin
        check_source(cycle);
      end
      if (cycle >= period_begin[0] && cycle < period_begin[PERIODS]) begin
        int n;
        n = period_of(cycle);
        if (cycle - period_begin[n] == START_T3) begin
          check_memories(n);
        end
      end
      if (cycle >= period_begin[0]) begin
        drive_cycle(cycle);
      end
    end

    for (int memory = 0; memory < MEMORY_COUNT; memory++) begin
      for (int address = 0; address < 512; address++) begin
        if (pending_write[memory][address] >= 0) begin
          fail($sformatf("memory %0d address %0d was never written", memory, address));
        end
      end
    end
    run_clear_case();
    wait (recip_done);
    report_result();
  end

  // T2 WITH ISSUE_CLEAR

  // Three T2 frames run back to back over nonzero weights, the middle one with issue_clear set.
  localparam int CLEAR_FRAMES = 3;
  localparam int CLEAR_FRAME = 1;

  int clear_checks = 0;
  int product_checks = 0;

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] weighted(input logic [31:0] w, input logic [31:0] x);
    longint w_re;
    longint w_im;
    longint x_re;
    longint x_im;
    w_re = longint'($signed(w[31:16]));
    w_im = longint'($signed(w[15:0]));
    x_re = longint'($signed(x[31:16]));
    x_im = longint'($signed(x[15:0]));
    return {saturate((x_re * w_re - x_im * w_im) >>> WX_SHIFT), saturate((x_re * w_im + x_im * w_re) >>> WX_SHIFT)};
  endfunction

  // Magnitudes up to 1400 keep W*X below saturation.
  function automatic logic [15:0] random_component();
    logic [15:0] magnitude;
    magnitude = 16'($urandom_range(1400, 64));
    return $urandom_range(1) ? -magnitude : magnitude;
  endfunction

  // Every bin gets a W whose product with X is nonzero in both banks, so a zero can only come from the clear.
  task automatic load_clear_case();
    for (int bin = 0; bin < POINTS; bin++) begin
      logic [31:0] w;
      dut.u_tx_spectra.u_sram.mem[bin] = {random_component(), random_component()};
      dut.u_tx_spectra.u_sram.mem[POINTS + bin] = {random_component(), random_component()};
      do begin
        w = {random_component(), random_component()};
      end while (weighted(w, dut.u_tx_spectra.u_sram.mem[bin]) == '0
                 || weighted(w, dut.u_tx_spectra.u_sram.mem[POINTS + bin]) == '0);
      dut.u_weights.u_sram.mem[bin] = w;
    end
  endtask

  task automatic run_clear_case();
    int frame_of [16];
    int index_of [16];
    load_clear_case();
    out_valid = 1'b0;
    for (int cycle = 0; cycle < CLEAR_FRAMES * POINTS + P_IN + 2; cycle++) begin
      @(posedge clk);
      #1;

      // Output of the point issued P_IN cycles earlier
      if (cycle >= P_IN && cycle - P_IN < CLEAR_FRAMES * POINTS) begin
        int frame;
        logic [7:0] bin;
        logic [31:0] expected;
        frame = frame_of[(cycle - P_IN) % 16];
        bin = bitrev8(8'(index_of[(cycle - P_IN) % 16]));
        if (frame == CLEAR_FRAME) begin
          expected = '0;
          clear_checks++;
        end else begin
          expected = weighted(dut.u_weights.u_sram.mem[bin], dut.u_tx_spectra.u_sram.mem[{frame[0], bin}]);
          product_checks++;
        end
        if ({t2_re, t2_im} !== expected) begin
          fail($sformatf("T2 frame %0d with issue_clear %0d point %0d is %08h, expected %08h", frame,
                         frame == CLEAR_FRAME, index_of[(cycle - P_IN) % 16], {t2_re, t2_im}, expected));
        end
      end

      // Issue
      issue_valid = 1'b0;
      issue_slot = 3'($urandom_range(7));
      issue_index = 8'($urandom);
      issue_parity = 1'($urandom);
      issue_clear = 1'($urandom);
      if (cycle < CLEAR_FRAMES * POINTS) begin
        frame_of[cycle % 16] = cycle / POINTS;
        index_of[cycle % 16] = cycle % POINTS;
        issue_valid = 1'b1;
        issue_slot = SLOT_T2;
        issue_index = 8'(cycle % POINTS);
        issue_parity = 1'(cycle / POINTS);
        issue_clear = (cycle / POINTS) == CLEAR_FRAME;
      end
    end
    issue_valid = 1'b0;
  endtask

  // RECIPROCAL STEP

  logic [15:0] recip_power = '0;
  logic [15:0] recip_delta = '0;
  logic [15:0] recip_mu0 = '0;
  logic [15:0] recip_step;
  logic [4:0]  recip_exponent;
  logic        recip_done = 1'b0;

  im2c_recip u_recip_check (
    .clk      (clk),
    .power    (recip_power),
    .delta    (recip_delta),
    .mu0      (recip_mu0),
    .step     (recip_step),
    .exponent (recip_exponent)
  );

  initial begin
    int file;
    int count;
    int case_power [$];
    int case_delta [$];
    int case_mu0 [$];
    int case_step [$];
    int case_exponent [$];
    int fields;
    int values [5];
    repeat (2) @(posedge clk);
    file = $fopen({cases, "/recip.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/recip.txt", cases);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", values[0], values[1], values[2], values[3], values[4]);
      if (fields == 5) begin
        case_power.push_back(values[0]);
        case_delta.push_back(values[1]);
        case_mu0.push_back(values[2]);
        case_step.push_back(values[3]);
        case_exponent.push_back(values[4]);
      end else if (fields > 0) begin
        $fatal(1, "recip.txt: line %0d has %0d fields", case_power.size() + 1, fields);
      end
    end
    $fclose(file);
    count = case_power.size();
    for (int k = 0; k < count + RECIP_LATENCY; k++) begin
      @(posedge clk);
      #1;
      if (k >= RECIP_LATENCY) begin
        int j;
        j = k - RECIP_LATENCY;
        recip_checks++;
        if (recip_step !== 16'(case_step[j]) || recip_exponent !== 5'(case_exponent[j])) begin
          fail($sformatf("P %04h DELTA %04h MU0 %04h gives m %04h b %0d, expected m %04h b %0d", case_power[j], case_delta[j],
                         case_mu0[j], recip_step, recip_exponent, case_step[j], case_exponent[j]));
        end
      end
      if (k < count) begin
        recip_power = 16'(case_power[k]);
        recip_delta = 16'(case_delta[k]);
      end

      // MU0 is a period constant that the unit first uses two cycles after P, so it is applied late here.
      if (k >= 2 && k < count + 2) begin
        recip_mu0 = 16'(case_mu0[k - 2]);
      end
    end
    recip_done = 1'b1;
  end

  // RESULT

  task automatic report_result();
    int expected_sources;
    expected_sources = PERIODS * 3 * POINTS;
    if (source_checks != expected_sources) begin
      fail($sformatf("%0d source points checked, expected %0d", source_checks, expected_sources));
    end
    if (memory_checks != PERIODS * MEMORY_WORDS) begin
      fail($sformatf("%0d memory words checked, expected %0d", memory_checks, PERIODS * MEMORY_WORDS));
    end
    if (recip_checks == 0 || write_checks == 0 || read_checks == 0) begin
      fail("no reciprocal, write or read checks ran");
    end
    if (clear_checks != POINTS || product_checks != (CLEAR_FRAMES - 1) * POINTS) begin
      fail($sformatf("%0d cleared and %0d weighted T2 points checked, expected %0d and %0d", clear_checks,
                     product_checks, POINTS, (CLEAR_FRAMES - 1) * POINTS));
    end
    $display("im2c_bin_proc_tb: %0d source points, %0d memory words, %0d writes, %0d read cycles, %0d step cases checked",
             source_checks, memory_checks, write_checks, read_checks, recip_checks);
    $display("T2 after the periods: %0d points with issue_clear, %0d without", clear_checks, product_checks);
    $display("longest output to write delay: u_tx_spectra %0d, u_fft_reorder %0d, u_weights %0d, u_bin_power %0d",
             longest_write_delay[0], longest_write_delay[1], longest_write_delay[2], longest_write_delay[3]);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "im2c_bin_proc_tb failed");
    end
  endtask

endmodule
