`timescale 1ns / 1ps

module scan_shift_tb;

  // scan_chains.vh is written by scan_shift.py from the chain order files. It gives CHAINS,
  // LONGEST, chain_length() and the task check_load, which compares every flop with its expected bit.
  `include "scan_chains.vh"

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
    if (failed != 0)
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
