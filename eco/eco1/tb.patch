--- a/tb/im2c_tb.sv
+++ b/tb/im2c_tb.sv
@@ -146,6 +146,11 @@
   longint reset_assert_ps [$];
   longint reset_release_ps [$];
 
+  // SCAN SHIFT
+
+  longint scan_rise_ps = -1;
+  longint scan_fall_ps = -1;
+
   // RECEIVE STREAM
 
   int stream_count = 0;
@@ -895,6 +900,25 @@
     end
   endtask
 
+  // test_mode is 1 in shift, so it brackets scan_en. Both change between core_clk edges. In a
+  // netlist with scan the flops shift chain data from scan_en on, so the outputs carry no slots
+  // until rst_n has cleared them, and the output lane is not read in that window.
+  bit scan_window = 1'b0;
+  always @(negedge rst_n) scan_window = 1'b0;
+
+  task automatic play_scan();
+    if (scan_rise_ps < 0) return;
+    #(scan_rise_ps - 2 * core_period_fs / 1000 - $time);
+    scan_window = 1'b1;
+    test_mode = 1'b1;
+    #(scan_rise_ps - $time);
+    scan_en = 1'b1;
+    #(scan_fall_ps - $time);
+    scan_en = 1'b0;
+    #(2 * core_period_fs / 1000);
+    test_mode = 1'b0;
+  endtask
+
   // The first assertion starts the run, when outputs may hold anything until it acts.
   task automatic play_reset();
     foreach (reset_assert_ps[r]) begin
@@ -1027,7 +1051,7 @@
   // The receiver captures half a core period after out_fclk rises, and the slot
   // was launched by the latest core_clk rising edge.
   always @(negedge out_fclk) begin
-    if (monitor_enable && rst_n) begin
+    if (monitor_enable && rst_n && !scan_window) begin
       longint launch;
       launch = core_count_at($time);
       if (out_valid && out_flag) begin
@@ -1092,6 +1116,8 @@
   int t1_idle = T1_GAP;
   int periods_checked = 0;
   int internal_errors = 0;
+  bit scan_at_edge = 1'b0;
+  int scan_edges = 0;
 
   function automatic int macro_index(string path);
     for (int m = 0; m < MACROS; m++) begin
@@ -1148,6 +1174,8 @@
   always @(posedge core_clk) begin
     core_edges++;
     edge_in_reset = !rst_n || edges_since_release < RESET_EDGES;
+    scan_at_edge = scan_en;
+    if (scan_en) scan_edges++;
     if (!rst_n) edges_since_release = 0;
     else if (edges_since_release < RESET_EDGES) edges_since_release++;
   end
@@ -1158,6 +1186,9 @@
       if (macro_selected[m] != 2'b00 && edge_in_reset && monitor_enable) begin
         internal_fail($sformatf("%s selected (ports %b) at core cycle %0d while its unit is in reset", macro_name[m], macro_selected[m], core_edges));
       end
+      if (macro_selected[m] != 2'b00 && scan_at_edge) begin
+        internal_fail($sformatf("%s selected (ports %b) at core cycle %0d while scan_en is high", macro_name[m], macro_selected[m], core_edges));
+      end
     end
 
     // Periods start with the T1 reads of the window
@@ -1169,7 +1200,7 @@
       period_clean = 1'b1;
       for (int m = 0; m < MACROS; m++) port_count[m] = '{0, 0};
     end
-    if (edge_in_reset) period_clean = 1'b0;
+    if (edge_in_reset || scan_at_edge) period_clean = 1'b0;
     for (int m = 0; m < MACROS; m++) begin
       port_count[m][0] += int'(macro_selected[m][0]);
       port_count[m][1] += int'(macro_selected[m][1]);
@@ -1183,6 +1214,8 @@
     end
     if (gate_instances == 0) fail("no clock gate checked");
     if (periods_checked == 0) fail("no whole period to check SRAM accesses against the slot table");
+    if (scan_rise_ps >= 0 && scan_edges == 0) fail("scan_en never high at a core_clk edge");
+    if (scan_edges > 0) $display("scan_en high at %0d core_clk edges, SRAM selects checked at each", scan_edges);
     $display("%0d clock gates and 7 SRAMs checked, SRAM accesses of %0d periods against the slot table, %0d internal errors",
              gate_instances, periods_checked, internal_errors);
   endfunction
@@ -1440,14 +1473,19 @@
   endtask
 
   task automatic plan_reset_core();
-    int first_period;
-    longint assert_ps;
-    longint release_ps;
-    int slot;
     int stop_vector = 6 * BLOCK + 50;
     load_vectors(0, "");
     skip_periods(2);
     send_vectors(0, stop_vector, 1, 0, 1'b0);
+    reset_in_traffic(stop_vector);
+  endtask
+
+  // rst_n in the traffic after vector stop_vector, then the vectors again from a fresh start.
+  task automatic reset_in_traffic(int stop_vector);
+    int first_period;
+    longint assert_ps;
+    longint release_ps;
+    int slot;
 
     // Registers written shortly before rst_n cannot reach any output that leaves before it.
     first_period = vector_period[stop_vector - 60];
@@ -1494,6 +1532,48 @@
     add_status_read(period_cursor + 4, 5, -1);
   endtask
 
+  // After the reset_core sequence, a receive lane reset drops every sample not yet released, and
+  // scan_en then rises in mid-traffic. With scan_en high no SRAM is selected, so the memories hold
+  // stale words afterwards. rst_n follows before any sample received after the lane reset is read
+  // for release, so every output stays exact.
+  task automatic plan_scan_shift();
+    int scan_vector = 8 * BLOCK + 16;
+    int stop_vector = scan_vector + 200;
+    int scan_cycles = 2000;                  // more than a period, so every slot requests its SRAMs
+    int write_slot;
+    longint write_capture;
+    longint scan_count;
+    plan_reset_core();
+    send_vectors(6 * BLOCK, stop_vector, 1, 0, 1'b0);
+
+    write_slot = tx_slot_of(vector_period[scan_vector]) + 3;
+    write_capture = tx_count_at_slot(write_slot);
+    if (write_capture <= stream_capture[vector_stream[6 * BLOCK - 1]] + DELAY_CYCLES + CROSSING_MAX) plan_fail("receive lane reset before reset_core's samples have left");
+    add_packet_slot(write_slot, OP_WRITE, ADDRESS_CONTROL, CONTROL_RESET | CONTROL_RX_RESET, -1);
+    mark_rx_reset_drops(write_capture);
+
+    scan_count = write_capture + RELEASE_LIMIT + 8;
+    scan_rise_ps = core_rise_ps(scan_count) + core_period_fs / 4000;
+    scan_fall_ps = core_rise_ps(scan_count + scan_cycles) + core_period_fs / 4000;
+    reset_in_traffic(stop_vector);
+    if (core_count_at(reset_assert_ps[$]) < scan_count + scan_cycles + 2) plan_fail("rst_n before scan_en falls");
+
+    // A sample is read for release at most 135 cycles before it leaves, with 24 cycles of drift.
+    if (core_count_at(reset_assert_ps[$]) >= write_capture + DELAY_CYCLES - 135 - 24) plan_fail("rst_n after the first release read");
+    $display("receive lane reset at capture cycle %0d, scan_en high from %0t to %0t ps, rst_n at %0t ps", write_capture, scan_rise_ps, scan_fall_ps, reset_assert_ps[$]);
+  endtask
+
+  // The output lane is not read from test_mode's rise to rst_n, so a readback due in that window
+  // may go unseen, and one captured in it may be lost to the reset.
+  task automatic mark_scan_reads();
+    longint first = core_count_at(scan_rise_ps) - 2;
+    longint last = core_count_at(reset_assert_ps[$]);
+    if (scan_rise_ps < 0) return;
+    for (int r = 0; r < read_count; r++) begin
+      if (read_capture[r] + CROSSING_MAX + READBACK_WAIT >= first && read_capture[r] <= last) read_maybe[r] = 1'b1;
+    end
+  endtask
+
   // The lane reset is written late in the period of block reset_block, after its
   // errors are formed, so the block under way is lost and pairing resumes two
   // blocks on.
@@ -1954,6 +2034,7 @@
       "lag96": plan_lag96();
       "packets": plan_packets();
       "reset_core": plan_reset_core();
+      "scan_shift": plan_scan_shift();
       "reset_tx": plan_reset_tx();
       "reset_rx": plan_reset_rx();
       "reset_adapt": plan_reset_adapt();
@@ -1966,6 +2047,7 @@
 
     tx_sample_capture.sort();
     evaluate_packets();
+    mark_scan_reads();
     mark_core_reset_drops();
     end_time_ps = (tx_rise[tx_last_slot] > rx_rise[rx_last_slot] ? tx_rise[tx_last_slot] : rx_rise[rx_last_slot])
                 + pause_total_fs / 1000
@@ -1979,6 +2061,7 @@
       play_tx();
       play_rx();
       play_reset();
+      play_scan();
     join_none
 
     #(end_time_ps - $time);
