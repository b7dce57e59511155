// Duty budget of the clock gates that the power recovery added, on the workload run.
//
// The power goal rests on each gate passing only its group's share of the core clock edges. On the
// workload run, each gate below must pass at most the share that the specification's power budget
// gives it (the duty read on the workload, rounded up by five points). A gate whose enable is stuck
// or wider than its group needs passes more edges, which costs power without changing a result, and
// fails here. Gates not listed (the engine's) are not held to a share. Every listed name must find
// its one gate, so that a renamed gate cannot leave its budget unchecked.
package im2c_gate_budget_pkg;
  int budgets_found = 0;
endpackage

module im2c_gate_budget (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  longint edges = 0;
  longint passed = 0;

  always @(posedge clk) begin
    edges++;
    if (enable || test_enable) passed++;
  end

  function automatic int budget_percent(string path);
    string names [$] = '{
      "u_align.u_log_gate", "u_align.u_port1_gate", "u_align.u_port_gate", "u_align.u_queue_gate",
      "u_align.u_release_gate", "u_align.u_skid_gate", "u_rx_align.g_read0.u_read0_gate",
      "u_rx_align.u_port0_gate", "u_rx_align.u_port1_gate", "u_rx_align.u_read1_gate",
      "u_bin_proc.u_address_gate", "u_bin_proc.u_word_gate", "u_bin_proc.u_source_gate",
      "u_bin_proc.u_power_gate", "u_bin_proc.u_weight_gate", "u_bin_proc.u_tag_gate",
      "u_bin_power.u_port0_gate", "u_bin_power.u_port1_gate", "u_bin_power.u_read1_gate",
      "u_fft_reorder.u_port0_gate", "u_fft_reorder.u_port1_gate", "u_fft_reorder.u_read1_gate",
      "u_tx_spectra.u_port0_gate", "u_tx_spectra.u_port1_gate", "u_tx_spectra.u_read1_gate",
      "u_weights.u_port0_gate", "u_weights.u_port1_gate", "u_weights.u_read1_gate",
      "u_config.u_packet_gate", "u_config.u_register_gate", "u_config.u_active_gate",
      "u_config.u_staged_gate", "u_config.u_queue_gate",
      "u_constraint.u_frame_gate", "u_constraint.u_subtract_gate", "u_constraint.u_error_gate",
      "u_env_window.u_port0_gate", "u_env_window.u_port1_gate", "u_env_window.u_read1_gate"};
    int percents [$] = '{
      5, 21, 29, 21,
      13, 21, 13,
      29, 21, 21,
      56, 54, 55,
      22, 21, 37,
      21, 37, 37,
      21, 21, 21,
      29, 45, 45,
      20, 36, 36,
      5, 5, 5,
      5, 5,
      5, 21, 13,
      13, 21, 21};
    for (int n = 0; n < names.size(); n++) begin
      for (int k = 0; k + names[n].len() <= path.len(); k++) begin
        if (path.substr(k, k + names[n].len() - 1) == names[n]) return percents[n];
      end
    end
    return -1;
  endfunction

  localparam int BUDGETS = 39;
  int budget = -1;

  initial begin
    budget = budget_percent($sformatf("%m"));
    if (budget >= 0) im2c_gate_budget_pkg::budgets_found++;
  end

  final begin
    if (im2c_gate_budget_pkg::budgets_found != BUDGETS) begin
      $error("%m: %0d clock gates matched a duty budget, expected %0d", im2c_gate_budget_pkg::budgets_found, BUDGETS);
    end
    if (im2c_tb.test_name == "workload" && budget >= 0 && edges > 0) begin
      if (100 * passed > budget * edges) begin
        $error("%m: clock gate passes %0d of %0d core clock edges on the workload, over its budget of %0d%%",
               passed, edges, budget);
      end
    end
  end
endmodule

// Bound to the kit's gate cell, which stands as a cell in the RTL, in the flat design of the mutant
// check and in the netlists, as the testbench's own gate check is.
bind sky130_fd_sc_hd__sdlclkp_1 im2c_gate_budget u_budget (.clk(CLK), .enable(GATE), .test_enable(SCE));
