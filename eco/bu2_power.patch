--- a/rtl/caf_fft_engine.sv
+++ b/rtl/caf_fft_engine.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  test_enable,
 
   // load pass
   input  logic                  load_start,
@@ -110,8 +111,11 @@
   assign peak_data = lane_write_data;
 
   // spectrum banks, written through port 0 and read through port 1
-  caf_sram_256x32 u_bank0 (
+  caf_sram_256x32 #(
+    .PORT0_READ (1'b0)
+  ) u_bank0 (
     .clk              (clk),
+    .test_enable      (test_enable),
     .port0_enable     (bank_write_enable[0]),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hf),
@@ -123,8 +127,11 @@
     .port1_read_data  (bank_read_data[0])
   );
 
-  caf_sram_256x32 u_bank1 (
+  caf_sram_256x32 #(
+    .PORT0_READ (1'b0)
+  ) u_bank1 (
     .clk              (clk),
+    .test_enable      (test_enable),
     .port0_enable     (bank_write_enable[1]),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hf),
@@ -136,8 +143,11 @@
     .port1_read_data  (bank_read_data[1])
   );
 
-  caf_sram_256x32 u_bank2 (
+  caf_sram_256x32 #(
+    .PORT0_READ (1'b0)
+  ) u_bank2 (
     .clk              (clk),
+    .test_enable      (test_enable),
     .port0_enable     (bank_write_enable[2]),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hf),
@@ -149,8 +159,11 @@
     .port1_read_data  (bank_read_data[2])
   );
 
-  caf_sram_256x32 u_bank3 (
+  caf_sram_256x32 #(
+    .PORT0_READ (1'b0)
+  ) u_bank3 (
     .clk              (clk),
+    .test_enable      (test_enable),
     .port0_enable     (bank_write_enable[3]),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hf),
--- a/rtl/caf_result_fifo.sv
+++ b/rtl/caf_result_fifo.sv
@@ -5,6 +5,7 @@
 module caf_result_fifo (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_enable,
 
   input  logic        push,
   input  logic [63:0] push_data,
@@ -55,7 +56,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The 512 entry flops change only on a push or a pop, a few cycles in each search, so their clock
+  // is gated. The enable leaves out result_ready, which comes from the port late in the cycle, and
+  // opens the gate while a word waits, taken or not.
+  logic entry_clk;
+
+  caf_clock_gate u_entry_clock_gate (
+    .clk         (clk),
+    .enable      (accept | occupied[0]),
+    .test_enable (test_enable),
+    .gated_clk   (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
     for (int i = 0; i < DEPTH - 1; i++) begin
       if (slot[i]) begin
         entry[i] <= push_data;
--- a/rtl/caf_search_controller.sv
+++ b/rtl/caf_search_controller.sv
@@ -6,6 +6,7 @@
 module caf_search_controller (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         test_enable,
 
   // commands from the register file
   input  logic         command_push,
@@ -90,14 +91,15 @@
   logic         write_pointer;
   logic         read_pointer;
   logic [1:0]   entry_arm;
-  logic [7:0]   entry_tag          [2];
-  logic [43:0]  entry_delay        [2];
-  logic [31:0]  entry_delay_rate   [2];
-  logic [31:0]  entry_delay_accel  [2];
-  logic [31:0]  entry_doppler_rate [2];
-  logic [31:0]  entry_doppler_step [2];
-  logic [31:0]  entry_accel_step   [2];
-  logic [6:0]   entry_max_steps    [2];
+  // Packed, because each entry is written on a clock of its own
+  logic [1:0][7:0]  entry_tag;
+  logic [1:0][43:0] entry_delay;
+  logic [1:0][31:0] entry_delay_rate;
+  logic [1:0][31:0] entry_delay_accel;
+  logic [1:0][31:0] entry_doppler_rate;
+  logic [1:0][31:0] entry_doppler_step;
+  logic [1:0][31:0] entry_accel_step;
+  logic [1:0][6:0]  entry_max_steps;
 
   // running command
   logic [7:0]   active_tag;
@@ -364,10 +366,54 @@
 
   assign queue_full = queue_level[1];
 
+  // Clocks of the command values
+  // The queue entries, the running values, the best copy and the score pipeline hold their values for
+  // thousands of cycles at a time, so each group's clock is gated by the strobes that load it.
+  logic [1:0] entry_write;
+  logic [1:0] entry_clk;
+  logic       running_clk;
+  logic       best_load;
+  logic       best_clk;
+  logic       score_clk;
+
+  for (genvar index = 0; index < 2; index++) begin : g_entry_clock
+    assign entry_write[index] = command_push && !queue_full && (write_pointer == 1'(index));
+
+    caf_clock_gate u_entry_clock_gate (
+      .clk         (clk),
+      .enable      (entry_write[index]),
+      .test_enable (test_enable),
+      .gated_clk   (entry_clk[index])
+    );
+  end
+
+  caf_clock_gate u_running_clock_gate (
+    .clk         (clk),
+    .enable      (pop || continue_search || coarse_merged),
+    .test_enable (test_enable),
+    .gated_clk   (running_clk)
+  );
+
+  assign best_load = pop || ((state == DECIDE) && score_better);
+
+  caf_clock_gate u_best_clock_gate (
+    .clk         (clk),
+    .enable      (best_load),
+    .test_enable (test_enable),
+    .gated_clk   (best_clk)
+  );
+
+  caf_clock_gate u_score_clock_gate (
+    .clk         (clk),
+    .enable      (zoom_merged),
+    .test_enable (test_enable),
+    .gated_clk   (score_clk)
+  );
+
   // queue entries
-  always_ff @(posedge clk) begin
-    for (int index = 0; index < 2; index++) begin
-      if (command_push && !queue_full && (write_pointer == 1'(index))) begin
+  for (genvar index = 0; index < 2; index++) begin : g_entry
+    always_ff @(posedge entry_clk[index]) begin
+      if (entry_write[index]) begin
         entry_tag[index] <= command_tag;
         entry_delay[index] <= command_delay;
         entry_delay_rate[index] <= command_delay_rate;
@@ -381,7 +427,7 @@
   end
 
   // running command and hypothesis values
-  always_ff @(posedge clk) begin
+  always_ff @(posedge running_clk) begin
     if (pop) begin
       active_tag <= entry_tag[read_pointer];
       active_delay_accel <= entry_delay_accel[read_pointer];
@@ -406,7 +452,7 @@
   end
 
   // best copy
-  always_ff @(posedge clk) begin
+  always_ff @(posedge best_clk) begin
     if (pop) begin
       best_step <= 8'd0;
       best_doppler <= entry_doppler_rate[read_pointer];
@@ -422,7 +468,7 @@
   end
 
   // score pipeline
-  always_ff @(posedge clk) begin
+  always_ff @(posedge score_clk) begin
     if (zoom_merged) begin
       score_swap <= exponent_difference[5];
       score_shifted <= {40'd0, shift_source} << shift_amount;
--- a/rtl/caf_sram_256x32.sv
+++ b/rtl/caf_sram_256x32.sv
@@ -1,6 +1,9 @@
 // Spectrum bank: 256 x 32 macro with rising-edge read capture.
-module caf_sram_256x32 (
+module caf_sram_256x32 #(
+  parameter bit PORT0_READ = 1'b1
+) (
   input  logic        clk,
+  input  logic        test_enable,
 
   // port 0: read/write
   input  logic        port0_enable,
@@ -19,25 +22,86 @@
   logic [31:0] macro_dout0;
   logic [31:0] macro_dout1;
 
+  // port clocks
+  // The macro draws its port power at every clock edge, selected or not, so each port is clocked
+  // only in cycles in which it is selected. The select that drives csb comes from a register a
+  // cycle ahead, so it also meets the gate's enable setup.
+  logic port0_clk;
+  logic port1_clk;
+
+  caf_clock_gate u_port0_clock_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port0_clk)
+  );
+
+  caf_clock_gate u_port1_clock_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port1_clk)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (~port0_enable),
     .web0   (~port0_write),
     .wmask0 (port0_byte_mask),
     .addr0  (port0_address),
     .din0   (port0_write_data),
     .dout0  (macro_dout0),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (~port1_enable),
     .addr1  (port1_address),
     .dout1  (macro_dout1)
   );
 
-  // The macro drives dout after the falling edge and holds it only until just
-  // after the next rising edge, so we capture on that rising edge beside the pins.
+  // read capture
+  // The macro holds dout only until just after its next rising edge, so the capture flops sample
+  // it on that edge and are placed beside the pins. They are clocked only in the cycle after a
+  // read, through one gate for every four bits, so that each gate drives the flops at its pins with
+  // no buffer between and within the clock-path slew limit (eight flops took 0.18 ns at the slow
+  // corner). In other cycles the macro sees no edge and keeps dout, and the flops keep the same
+  // word.
+  logic port0_read_last;
+  logic port1_read_last;
+
   always_ff @(posedge clk) begin
-    port0_read_data <= macro_dout0;
-    port1_read_data <= macro_dout1;
+    port0_read_last <= port0_enable && !port0_write;
+    port1_read_last <= port1_enable;
+  end
+
+  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
+    logic port1_capture_clk;
+
+    if (PORT0_READ) begin : g_port0
+      logic port0_capture_clk;
+
+      caf_clock_gate u_port0_capture_gate (
+        .clk         (clk),
+        .enable      (port0_read_last),
+        .test_enable (test_enable),
+        .gated_clk   (port0_capture_clk)
+      );
+
+      always_ff @(posedge port0_capture_clk) begin
+        port0_read_data[nibble*4 +: 4] <= macro_dout0[nibble*4 +: 4];
+      end
+    end else begin : g_no_port0
+      assign port0_read_data[nibble*4 +: 4] = '0;
+    end
+
+    caf_clock_gate u_port1_capture_gate (
+      .clk         (clk),
+      .enable      (port1_read_last),
+      .test_enable (test_enable),
+      .gated_clk   (port1_capture_clk)
+    );
+
+    always_ff @(posedge port1_capture_clk) begin
+      port1_read_data[nibble*4 +: 4] <= macro_dout1[nibble*4 +: 4];
+    end
   end
 
 endmodule
--- a/rtl/caf_sram_512x32.sv
+++ b/rtl/caf_sram_512x32.sv
@@ -1,6 +1,9 @@
 // Capture memory: 512 x 32 macro with rising-edge read capture.
-module caf_sram_512x32 (
+module caf_sram_512x32 #(
+  parameter bit PORT0_READ = 1'b1
+) (
   input  logic        clk,
+  input  logic        test_enable,
 
   // port 0: read/write
   input  logic        port0_enable,
@@ -19,25 +22,86 @@
   logic [31:0] macro_dout0;
   logic [31:0] macro_dout1;
 
+  // port clocks
+  // The macro draws its port power at every clock edge, selected or not, so each port is clocked
+  // only in cycles in which it is selected. The select that drives csb comes from a register a
+  // cycle ahead, so it also meets the gate's enable setup.
+  logic port0_clk;
+  logic port1_clk;
+
+  caf_clock_gate u_port0_clock_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port0_clk)
+  );
+
+  caf_clock_gate u_port1_clock_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (test_enable),
+    .gated_clk   (port1_clk)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (~port0_enable),
     .web0   (~port0_write),
     .wmask0 (port0_byte_mask),
     .addr0  (port0_address),
     .din0   (port0_write_data),
     .dout0  (macro_dout0),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (~port1_enable),
     .addr1  (port1_address),
     .dout1  (macro_dout1)
   );
 
-  // The macro holds dout only until just after the next rising edge, so the
-  // capture flops sample it on that edge and are placed beside the pins.
+  // read capture
+  // The macro holds dout only until just after its next rising edge, so the capture flops sample
+  // it on that edge and are placed beside the pins. They are clocked only in the cycle after a
+  // read, through one gate for every four bits, so that each gate drives the flops at its pins with
+  // no buffer between and within the clock-path slew limit (eight flops took 0.18 ns at the slow
+  // corner). In other cycles the macro sees no edge and keeps dout, and the flops keep the same
+  // word.
+  logic port0_read_last;
+  logic port1_read_last;
+
   always_ff @(posedge clk) begin
-    port0_read_data <= macro_dout0;
-    port1_read_data <= macro_dout1;
+    port0_read_last <= port0_enable && !port0_write;
+    port1_read_last <= port1_enable;
+  end
+
+  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
+    logic port1_capture_clk;
+
+    if (PORT0_READ) begin : g_port0
+      logic port0_capture_clk;
+
+      caf_clock_gate u_port0_capture_gate (
+        .clk         (clk),
+        .enable      (port0_read_last),
+        .test_enable (test_enable),
+        .gated_clk   (port0_capture_clk)
+      );
+
+      always_ff @(posedge port0_capture_clk) begin
+        port0_read_data[nibble*4 +: 4] <= macro_dout0[nibble*4 +: 4];
+      end
+    end else begin : g_no_port0
+      assign port0_read_data[nibble*4 +: 4] = '0;
+    end
+
+    caf_clock_gate u_port1_capture_gate (
+      .clk         (clk),
+      .enable      (port1_read_last),
+      .test_enable (test_enable),
+      .gated_clk   (port1_capture_clk)
+    );
+
+    always_ff @(posedge port1_capture_clk) begin
+      port1_read_data[nibble*4 +: 4] <= macro_dout1[nibble*4 +: 4];
+    end
   end
 
 endmodule
--- a/rtl/hongze_caf.sv
+++ b/rtl/hongze_caf.sv
@@ -192,8 +192,11 @@
 
   // capture memories, A port 0 only writes
   /* verilator lint_off PINCONNECTEMPTY */
-  caf_sram_512x32 u_capture_a0 (
+  caf_sram_512x32 #(
+    .PORT0_READ (1'b0)
+  ) u_capture_a0 (
     .clk              (clk_core),
+    .test_enable      (scan_en),
     .port0_enable     (capture_a0_write),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hF),
@@ -205,8 +208,11 @@
     .port1_read_data  (a0_read_data)
   );
 
-  caf_sram_512x32 u_capture_a1 (
+  caf_sram_512x32 #(
+    .PORT0_READ (1'b0)
+  ) u_capture_a1 (
     .clk              (clk_core),
+    .test_enable      (scan_en),
     .port0_enable     (capture_a1_write),
     .port0_write      (1'b1),
     .port0_byte_mask  (4'hF),
@@ -223,6 +229,7 @@
   // front end otherwise. The controller starts no pass while a capture fills.
   caf_sram_512x32 u_capture_b_even (
     .clk              (clk_core),
+    .test_enable      (scan_en),
     .port0_enable     (capture_filling ? capture_b_even_write : front_end_b_read),
     .port0_write      (capture_filling),
     .port0_byte_mask  (4'hF),
@@ -236,6 +243,7 @@
 
   caf_sram_512x32 u_capture_b_odd (
     .clk              (clk_core),
+    .test_enable      (scan_en),
     .port0_enable     (capture_filling ? capture_b_odd_write : front_end_b_read),
     .port0_write      (capture_filling),
     .port0_byte_mask  (4'hF),
@@ -306,6 +314,7 @@
   ) u_fft_engine (
     .clk             (fft_clk),
     .rst_n           (core_rst_n),
+    .test_enable     (scan_en),
     .load_start      (fft_load_start),
     .load_zoom       (pass_zoom),
     .load_valid      (load_valid),
@@ -439,6 +448,7 @@
   caf_search_controller u_search_controller (
     .clk                    (clk_core),
     .rst_n                  (core_rst_n),
+    .test_enable            (scan_en),
     .command_push           (command_push),
     .command_arm            (command_arm),
     .command_tag            (command_tag),
@@ -490,6 +500,7 @@
   caf_result_fifo u_result_fifo (
     .clk          (clk_core),
     .rst_n        (core_rst_n),
+    .test_enable  (scan_en),
     .push         (result_push),
     .push_data    (result_push_data),
     .full         (result_full),
