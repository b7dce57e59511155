`timescale 1ns / 1ps

module scan_shift_tb;

  // scan_chains.vh is written by scan_shift.py from the chain order files. It gives CHAINS,
  // LONGEST, chain_length() and the task check_load, which compares every flop with its expected bit.
  // macro_selects.vh gives SELECTS, the buses select_pin and select_clock that gather the SRAM
  // macros' csb pins and the clock pin each is sampled on, and select_name().
  `include "scan_chains.vh"
  `include "macro_selects.vh"

  localparam integer PATTERN = LONGEST + 32;
  localparam integer CYCLES = PATTERN + LONGEST;
  localparam integer LOAD_CHECKS = 32;
  localparam integer PRINT_LIMIT = 10;

  reg scan_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] applied [0:CYCLES-1];
  integer port_errors [0:CHAINS-1];
  integer load_errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer select_low [0:SELECTS-1];
  integer select_unknown [0:SELECTS-1];
  integer select_edges [0:SELECTS-1];
  reg [SELECTS-1:0] low_in_cycle = '0;
  reg [SELECTS-1:0] unknown_in_cycle = '0;
  reg counting = 1'b0;
  integer cycles_low = 0;
  integer cycles_unknown = 0;
  integer select;
  integer seed = 1;
  integer cycle;
  integer chain;
  integer failed;

  // DESIGN

  // All three clock ports take the one scan clock, and rst_n stays released.
  im2c dut (
    .core_clk  (scan_clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .tx_fclk   (scan_clk),
    .tx_data   (12'd0),
    .tx_valid  (1'b0),
    .tx_flag   (1'b0),
    .rx_fclk   (scan_clk),
    .rx_data   (12'd0),
    .rx_valid  (1'b0),
    .rx_flag   (1'b0),
    .out_fclk  (),
    .out_data  (),
    .out_valid (),
    .out_flag  ()
  );

  // LOAD CHECK

  // Called by check_load for each flop, with its place in the chain order file.
  task automatic expect_flop(input integer chain, input integer position, input value, input string name);
    reg expected;
    expected = applied[cycle - position][chain];
    if (value !== expected) begin
      load_errors[chain] = load_errors[chain] + 1;
      if (load_errors[chain] <= PRINT_LIMIT)
        $display("chain %0d: cycle %0d, flop %0d (%s) holds %b, expected %b",
                 chain, cycle, position, name, value, expected);
    end
  endtask

  // MACRO SELECTS

  // A macro latches csb on the rising edge of its own clock pin, so the pin is sampled there.
  // Flops have a unit delay and gates none, so the value read is the one the macro takes.
  // An unknown select counts as low, as the macro may take it as an access.
  for (genvar pin = 0; pin < SELECTS; pin = pin + 1) begin : watch
    always @(posedge select_clock[pin]) begin
      if (counting) begin
        select_edges[pin] = select_edges[pin] + 1;
        if (select_pin[pin] !== 1'b1)
          low_in_cycle[pin] = 1'b1;
        if (select_pin[pin] !== 1'b0 && select_pin[pin] !== 1'b1)
          unknown_in_cycle[pin] = 1'b1;
      end
    end
  end

  task tally_selects;
    begin
      for (select = 0; select < SELECTS; select = select + 1) begin
        select_low[select] = select_low[select] + low_in_cycle[select];
        select_unknown[select] = select_unknown[select] + unknown_in_cycle[select];
      end
      if (low_in_cycle != '0)
        cycles_low = cycles_low + 1;
      if (unknown_in_cycle != '0)
        cycles_unknown = cycles_unknown + 1;
      low_in_cycle = '0;
      unknown_in_cycle = '0;
    end
  endtask

  // SHIFT

  // Each 40 ns cycle applies scan_in at its start, clocks at 10 ns (rising) and 30 ns (falling),
  // and strobes scan_out at 38 ns. A bit applied in cycle c leaves a chain of L flops in cycle
  // c + L - 1, whether or not the chain starts with falling-edge flops.
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      port_errors[chain] = 0;
      load_errors[chain] = 0;
      compared[chain] = 0;
    end
    for (select = 0; select < SELECTS; select = select + 1) begin
      select_low[select] = 0;
      select_unknown[select] = 0;
      select_edges[select] = 0;
    end
    counting = 1'b1;

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = (cycle < PATTERN) ? $random(seed) : '0;
      applied[cycle] = scan_in;
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      #8;

      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1 && cycle - chain_length(chain) + 1 < PATTERN) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== applied[cycle - chain_length(chain) + 1][chain]) begin
            port_errors[chain] = port_errors[chain] + 1;
            if (port_errors[chain] <= PRINT_LIMIT)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b (applied in cycle %0d)",
                       chain, cycle, scan_out[chain], applied[cycle - chain_length(chain) + 1][chain],
                       cycle - chain_length(chain) + 1);
          end
        end
      end

      if (cycle >= PATTERN - LOAD_CHECKS && cycle < PATTERN)
        check_load;
      tally_selects;
      #2;
    end

    // RESULT

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d of %0d bits at scan_out wrong, %0d flop loads wrong",
               chain, chain_length(chain), port_errors[chain], compared[chain], load_errors[chain]);
      if (port_errors[chain] != 0 || load_errors[chain] != 0 || compared[chain] != PATTERN)
        failed = failed + 1;
    end
    for (select = 0; select < SELECTS; select = select + 1)
      $display("select %s: low in %0d of %0d cycles, unknown in %0d, %0d clock edges",
               select_name(select), select_low[select], CYCLES, select_unknown[select], select_edges[select]);
    $display("SELECTS LOW %0d of %0d cycles, unknown in %0d", cycles_low, CYCLES, cycles_unknown);
    if (failed != 0)
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
