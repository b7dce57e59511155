--- a/rtl/im2c_bin_proc.sv
+++ b/rtl/im2c_bin_proc.sv
@@ -219,6 +219,7 @@
 
   im2c_sram_512x32 u_tx_spectra (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (spectra_write_enable),
     .read0_enable (1'b0),
     .write_mask   (4'hf),
@@ -232,6 +233,7 @@
 
   im2c_sram_256x32 u_fft_reorder (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (reorder_write_enable),
     .read0_enable (1'b0),
     .write_mask   (4'hf),
@@ -245,6 +247,7 @@
 
   im2c_sram_256x32 u_weights (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (weights_write_enable),
     .read0_enable (1'b0),
     .write_mask   (4'hf),
@@ -258,6 +261,7 @@
 
   im2c_sram_256x32 u_bin_power (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (power_write_enable),
     .read0_enable (1'b0),
     .write_mask   (power_write_mask),
--- a/rtl/im2c_envelope.sv
+++ b/rtl/im2c_envelope.sv
@@ -293,6 +293,7 @@
 
   im2c_sram_256x32 u_env_window (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (write_valid),
     .read0_enable (1'b0),
     .write_mask   (4'b1111),
--- a/rtl/im2c_fft.sv
+++ b/rtl/im2c_fft.sv
@@ -139,6 +139,7 @@
 
   im2c_sram_256x32 u_fft_delay (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (delay_write_enable),
     .read0_enable (1'b0),
     .write_mask   (4'b1111),
--- a/rtl/im2c_rx_align.sv
+++ b/rtl/im2c_rx_align.sv
@@ -276,6 +276,7 @@
   // RECEIVE MEMORY
   im2c_sram_512x32 u_rx_align (
     .clk          (clk),
+    .scan_en      (scan_en),
     .write_enable (port_write),
     .read0_enable (port_read),
     .write_mask   (4'hf),
--- a/rtl/im2c_sram_256x32.sv
+++ b/rtl/im2c_sram_256x32.sv
@@ -1,6 +1,7 @@
 // 256 x 32 SRAM with registered read data.
 module im2c_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,           // deselects both ports
   input  logic        write_enable,      // port 0
   input  logic        read0_enable,      // port 0
   input  logic [3:0]  write_mask,
@@ -19,14 +20,14 @@
 
   sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
     .clk0   (clk),
-    .csb0   (~(write_enable | read0_enable)),
+    .csb0   (~(write_enable | read0_enable) | scan_en),
     .web0   (~write_enable),
     .wmask0 (write_mask),
     .addr0  (address0),
     .din0   (write_data),
     .dout0  (macro_dout0),
     .clk1   (clk),
-    .csb1   (~read1_enable),
+    .csb1   (~read1_enable | scan_en),
     .addr1  (address1),
     .dout1  (macro_dout1)
   );
--- a/rtl/im2c_sram_512x32.sv
+++ b/rtl/im2c_sram_512x32.sv
@@ -1,6 +1,7 @@
 // 512 x 32 SRAM with registered read data.
 module im2c_sram_512x32 (
   input  logic        clk,
+  input  logic        scan_en,           // deselects both ports
   input  logic        write_enable,      // port 0
   input  logic        read0_enable,      // port 0
   input  logic [3:0]  write_mask,
@@ -19,14 +20,14 @@
 
   sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
     .clk0   (clk),
-    .csb0   (~(write_enable | read0_enable)),
+    .csb0   (~(write_enable | read0_enable) | scan_en),
     .web0   (~write_enable),
     .wmask0 (write_mask),
     .addr0  (address0),
     .din0   (write_data),
     .dout0  (macro_dout0),
     .clk1   (clk),
-    .csb1   (~read1_enable),
+    .csb1   (~read1_enable | scan_en),
     .addr1  (address1),
     .dout1  (macro_dout1)
   );
