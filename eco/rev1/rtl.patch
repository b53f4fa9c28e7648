diff --git a/rtl/ektara_config.sv b/rtl/ektara_config.sv
index b22844e..9c3274e 100644
--- a/rtl/ektara_config.sv
+++ b/rtl/ektara_config.sv
@@ -31,7 +31,8 @@ module ektara_config #(
 
   output logic [3:0]  step_value,
   output logic [14:0] clip_value,
-  output logic [7:0]  freeze_value
+  output logic [7:0]  freeze_value,
+  output logic [2:0]  kernel_freeze_value
 );
 
   // ==========================================================================
@@ -41,9 +42,11 @@ module ektara_config #(
   localparam logic [8:0] ADDRESS_CLIP    = 9'h001;
   localparam logic [8:0] ADDRESS_FREEZE  = 9'h002;
   localparam logic [8:0] ADDRESS_BUILD   = 9'h003;
+  localparam logic [8:0] ADDRESS_KERNEL_FREEZE = 9'h004;
   localparam logic [8:0] ADDRESS_COUNTER = 9'h010;
   localparam int         COUNTERS        = 12;
-  localparam logic [11:0] BUILD_VALUE    = {8'd16, 4'(LANES)};
+  localparam logic [3:0] REVISION        = 4'd1;
+  localparam logic [15:0] BUILD_VALUE    = {REVISION, 8'd16, 4'(LANES)};
 
   localparam int ERR_MATCHED     = 0;
   localparam int ERR_FROZEN      = 1;
@@ -84,7 +87,7 @@ module ektara_config #(
 
   assign settings_write = write_enable
                           && (write_address == ADDRESS_STEP || write_address == ADDRESS_CLIP
-                              || write_address == ADDRESS_FREEZE);
+                              || write_address == ADDRESS_FREEZE || write_address == ADDRESS_KERNEL_FREEZE);
 
   ektara_clock_gate u_gate_settings (
     .clk         (clk),
@@ -98,6 +101,7 @@ module ektara_config #(
       step_value   <= 4'd8;
       clip_value   <= 15'h7FFF;
       freeze_value <= 8'h00;
+      kernel_freeze_value <= 3'd0;
     end else if (write_enable) begin
       if (write_address == ADDRESS_STEP) begin
         step_value <= write_data[3:0];
@@ -108,6 +112,9 @@ module ektara_config #(
       if (write_address == ADDRESS_FREEZE) begin
         freeze_value <= write_data[7:0];
       end
+      if (write_address == ADDRESS_KERNEL_FREEZE) begin
+        kernel_freeze_value <= write_data[2:0];
+      end
     end
   end
 
@@ -233,7 +240,9 @@ module ektara_config #(
     end else if (read_address == ADDRESS_FREEZE) begin
       read_data = {8'd0, freeze_value};
     end else if (read_address == ADDRESS_BUILD) begin
-      read_data = {4'd0, BUILD_VALUE};
+      read_data = BUILD_VALUE;
+    end else if (read_address == ADDRESS_KERNEL_FREEZE) begin
+      read_data = {13'd0, kernel_freeze_value};
     end else if (read_address[8:4] == ADDRESS_COUNTER[8:4] && read_address[3:0] < 4'(COUNTERS)) begin
       read_data = counter[read_address[3:0]];
     end
diff --git a/rtl/ektara_ec.sv b/rtl/ektara_ec.sv
index 2a2f150..a9a0e2b 100644
--- a/rtl/ektara_ec.sv
+++ b/rtl/ektara_ec.sv
@@ -142,12 +142,14 @@ module ektara_ec #(
   logic [2:0]       pass_start_line;
   logic [3:0]       pass_start_step;
   logic             pass_start_freeze;
+  logic [2:0]       pass_start_kernel_freeze;
   logic             pass_start_zero;
   logic             pass_active;
   logic [7:0]       lines_waiting;
   logic             next_line_waiting;
   logic [3:0]       step_value;
   logic [7:0]       freeze_value;
+  logic [2:0]       kernel_freeze_value;
 
   // shared memories
   logic [1:0]       work_rd_en;
@@ -250,6 +252,7 @@ module ektara_ec #(
     .line_start_line   (line_start_line),
     .step_value        (step_value),
     .freeze_value      (freeze_value),
+    .kernel_freeze_value (kernel_freeze_value),
     .load_done         (load_done),
     .load_zero         (load_zero),
     .body_waiting      (body_waiting),
@@ -262,6 +265,7 @@ module ektara_ec #(
     .pass_start_line   (pass_start_line),
     .pass_start_step   (pass_start_step),
     .pass_start_freeze (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero   (pass_start_zero),
     .pass_active       (pass_active),
     .lines_waiting     (lines_waiting),
@@ -372,6 +376,7 @@ module ektara_ec #(
     .pass_start_line    (pass_start_line),
     .pass_start_step    (pass_start_step),
     .pass_start_freeze  (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero    (pass_start_zero),
     .pass_active        (pass_active),
     .lines_waiting      (lines_waiting),
@@ -379,6 +384,7 @@ module ektara_ec #(
     .step_value         (step_value),
     .clip_value         (clip_value),
     .freeze_value       (freeze_value),
+    .kernel_freeze_value (kernel_freeze_value),
     .framing_fault      (framing_fault),
     .sample_dropped     (sample_dropped)
   );
diff --git a/rtl/ektara_error_window.sv b/rtl/ektara_error_window.sv
index 7813f44..8cd1a05 100644
--- a/rtl/ektara_error_window.sv
+++ b/rtl/ektara_error_window.sv
@@ -12,6 +12,7 @@ module ektara_error_window (
   input  logic [8:0]  allocate_index,
   input  logic [3:0]  allocate_step,
   input  logic        allocate_freeze,
+  input  logic [2:0]  allocate_kernel_freeze,
   output logic [3:0]  tail_tag,
   output logic [4:0]  occupancy,
 
@@ -321,16 +322,19 @@ module ektara_error_window (
       .gated_clk   (status_clk)
     );
 
+    // The zero bits start from the line's kernel mask and gather the bases'
+    // zero bits, which always come later for the same entry.
     always_ff @(posedge pair_clk) begin
       for (int member = 0; member < 2; member++) begin
+        if (load_zero[2 * pair + member]) begin
+          pair_zero[member] <= pair_zero[member] | zero_value;
+        end
         if (load_entry[2 * pair + member]) begin
           pair_line[member]   <= allocate_line;
           pair_index[member]  <= allocate_index;
           pair_step[member]   <= allocate_step;
-          pair_freeze[member] <= allocate_freeze;
-        end
-        if (load_zero[2 * pair + member]) begin
-          pair_zero[member] <= zero_value;
+          pair_freeze[member] <= allocate_freeze || allocate_kernel_freeze == 3'b111;
+          pair_zero[member]   <= allocate_kernel_freeze;
         end
       end
     end
@@ -508,5 +512,7 @@ module ektara_error_window (
     !transferred || state[transferred_tag] == OUT_WAIT);
   issue_of_pending : assert property (@(posedge clk) disable iff (!checks_armed)
     !update_issue || (update_ready && state[update_tag] == UPD_WAIT));
+  zero_apart_from_allocation : assert property (@(posedge clk) disable iff (!checks_armed)
+    (load_entry & load_zero) == '0);
 
 endmodule
diff --git a/rtl/ektara_kernel_engine.sv b/rtl/ektara_kernel_engine.sv
index 19d96e0..51349a3 100644
--- a/rtl/ektara_kernel_engine.sv
+++ b/rtl/ektara_kernel_engine.sv
@@ -44,6 +44,7 @@ module ektara_kernel_engine #(
   input  logic [2:0]       pass_start_line,
   input  logic [3:0]       pass_start_step,
   input  logic             pass_start_freeze,
+  input  logic [2:0]       pass_start_kernel_freeze,
   input  logic             pass_start_zero,
   output logic             pass_active,
   input  logic [7:0]       lines_waiting,
@@ -52,6 +53,7 @@ module ektara_kernel_engine #(
   output logic [3:0]       step_value,
   output logic [14:0]      clip_value,
   output logic [7:0]       freeze_value,
+  output logic [2:0]       kernel_freeze_value,
   input  logic             framing_fault,
   input  logic             sample_dropped
 );
@@ -165,6 +167,7 @@ module ektara_kernel_engine #(
   logic [8:0]       allocate_index;
   logic [3:0]       allocate_step;
   logic             allocate_freeze;
+  logic [2:0]       allocate_kernel_freeze;
   logic             rx_head_valid;
   logic [3:0]       rx_head_tag;
   logic [8:0]       rx_head_index;
@@ -269,6 +272,7 @@ module ektara_kernel_engine #(
     .pass_start_line     (pass_start_line),
     .pass_start_step     (pass_start_step),
     .pass_start_freeze   (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero     (pass_start_zero),
     .pass_active         (pass_active),
     .lines_waiting       (lines_waiting),
@@ -280,6 +284,7 @@ module ektara_kernel_engine #(
     .allocate_index      (allocate_index),
     .allocate_step       (allocate_step),
     .allocate_freeze     (allocate_freeze),
+    .allocate_kernel_freeze (allocate_kernel_freeze),
     .rx_head_valid       (rx_head_valid),
     .rx_head_tag         (rx_head_tag),
     .rx_head_index       (rx_head_index),
@@ -365,6 +370,7 @@ module ektara_kernel_engine #(
     .allocate_index      (allocate_index),
     .allocate_step       (allocate_step),
     .allocate_freeze     (allocate_freeze),
+    .allocate_kernel_freeze (allocate_kernel_freeze),
     .tail_tag            (window_tail_tag),
     .occupancy           (window_occupancy),
     .rx_head_valid       (rx_head_valid),
@@ -582,7 +588,8 @@ module ektara_kernel_engine #(
     .sample_dropped   (sample_dropped),
     .step_value       (step_value),
     .clip_value       (clip_value),
-    .freeze_value     (freeze_value)
+    .freeze_value     (freeze_value),
+    .kernel_freeze_value (kernel_freeze_value)
   );
 
 endmodule
diff --git a/rtl/ektara_sequencer.sv b/rtl/ektara_sequencer.sv
index 8cc4f7a..5255484 100644
--- a/rtl/ektara_sequencer.sv
+++ b/rtl/ektara_sequencer.sv
@@ -15,6 +15,7 @@ module ektara_sequencer #(
   input  logic [2:0] line_start_line,
   input  logic [3:0] step_value,
   input  logic [7:0] freeze_value,
+  input  logic [2:0] kernel_freeze_value,
   input  logic       load_done,
   input  logic       load_zero,
   input  logic       body_waiting,
@@ -29,6 +30,7 @@ module ektara_sequencer #(
   output logic [2:0] pass_start_line,
   output logic [3:0] pass_start_step,
   output logic       pass_start_freeze,
+  output logic [2:0] pass_start_kernel_freeze,
   output logic       pass_start_zero,
   input  logic       pass_active,
   output logic [7:0] lines_waiting,
@@ -49,10 +51,12 @@ module ektara_sequencer #(
   logic [2:0]  older_line;
   logic [3:0]  older_step;
   logic        older_freeze;
+  logic [2:0]  older_kernel_freeze;
   logic        newer_valid;
   logic [2:0]  newer_line;
   logic [3:0]  newer_step;
   logic        newer_freeze;
+  logic [2:0]  newer_kernel_freeze;
   logic        start_freeze;
   logic        head_unread;
   logic        fft_taken;
@@ -179,33 +183,40 @@ module ektara_sequencer #(
       older_line   <= 3'd0;
       older_step   <= 4'd0;
       older_freeze <= 1'b0;
+      older_kernel_freeze <= 3'd0;
       newer_line   <= 3'd0;
       newer_step   <= 4'd0;
       newer_freeze <= 1'b0;
+      newer_kernel_freeze <= 3'd0;
     end else if (pass_start) begin
       if (newer_valid) begin
         older_line   <= newer_line;
         older_step   <= newer_step;
         older_freeze <= newer_freeze;
+        older_kernel_freeze <= newer_kernel_freeze;
       end else if (line_start) begin
         older_line   <= line_start_line;
         older_step   <= step_value;
         older_freeze <= start_freeze;
+        older_kernel_freeze <= kernel_freeze_value;
       end
       if (newer_valid && line_start) begin
         newer_line   <= line_start_line;
         newer_step   <= step_value;
         newer_freeze <= start_freeze;
+        newer_kernel_freeze <= kernel_freeze_value;
       end
     end else if (line_start) begin
       if (!older_valid) begin
         older_line   <= line_start_line;
         older_step   <= step_value;
         older_freeze <= start_freeze;
+        older_kernel_freeze <= kernel_freeze_value;
       end else begin
         newer_line   <= line_start_line;
         newer_step   <= step_value;
         newer_freeze <= start_freeze;
+        newer_kernel_freeze <= kernel_freeze_value;
       end
     end
   end
@@ -213,6 +224,7 @@ module ektara_sequencer #(
   assign pass_start_line   = older_line;
   assign pass_start_step   = older_step;
   assign pass_start_freeze = older_freeze;
+  assign pass_start_kernel_freeze = older_kernel_freeze;
 
   // A line is in process from its first beat, which the front end claims
   // before its line_start.
diff --git a/rtl/ektara_tone_sequencer.sv b/rtl/ektara_tone_sequencer.sv
index 599565e..ff1b097 100644
--- a/rtl/ektara_tone_sequencer.sv
+++ b/rtl/ektara_tone_sequencer.sv
@@ -48,6 +48,7 @@ module ektara_tone_sequencer (
   input  logic [2:0]       pass_start_line,
   input  logic [3:0]       pass_start_step,
   input  logic             pass_start_freeze,
+  input  logic [2:0]       pass_start_kernel_freeze,
   input  logic             pass_start_zero,
   output logic             pass_active,
   input  logic [7:0]       lines_waiting,
@@ -61,6 +62,7 @@ module ektara_tone_sequencer (
   output logic [8:0]       allocate_index,
   output logic [3:0]       allocate_step,
   output logic             allocate_freeze,
+  output logic [2:0]       allocate_kernel_freeze,
   input  logic             rx_head_valid,
   input  logic [3:0]       rx_head_tag,
   input  logic [8:0]       rx_head_index,
@@ -151,10 +153,12 @@ module ektara_tone_sequencer (
   logic [2:0] pass_line;
   logic [3:0] pass_step;
   logic       pass_freeze;
+  logic [2:0] pass_kernel_freeze;
   logic       pass_zero;
   logic [2:0] fetch_line;
   logic [3:0] fetch_step;
   logic       fetch_freeze;
+  logic [2:0] fetch_kernel_freeze;
   logic       fetch_zero;
   logic       tx_fetch_line;
 
@@ -203,6 +207,7 @@ module ektara_tone_sequencer (
   assign fetch_line    = pass_start ? pass_start_line : pass_line;
   assign fetch_step    = pass_start ? pass_start_step : pass_step;
   assign fetch_freeze  = pass_start ? pass_start_freeze : pass_freeze;
+  assign fetch_kernel_freeze = pass_start ? pass_start_kernel_freeze : pass_kernel_freeze;
   assign fetch_zero    = pass_start ? pass_start_zero : pass_zero;
   assign tx_fetch_line = tx_full && tx_kind == KIND_TONE && (pass_active || pass_start)
                          && tx_line == fetch_line;
@@ -404,6 +409,7 @@ module ektara_tone_sequencer (
       pass_line   <= '0;
       pass_step   <= '0;
       pass_freeze <= 1'b0;
+      pass_kernel_freeze <= 3'd0;
       pass_zero   <= 1'b0;
       idle_count  <= '0;
     end else begin
@@ -412,6 +418,7 @@ module ektara_tone_sequencer (
         pass_line   <= pass_start_line;
         pass_step   <= pass_start_step;
         pass_freeze <= pass_start_freeze;
+        pass_kernel_freeze <= pass_start_kernel_freeze;
         pass_zero   <= pass_start_zero;
       end else if (pass_end) begin
         pass_active <= 1'b0;
@@ -498,6 +505,7 @@ module ektara_tone_sequencer (
   assign allocate_index  = tx_index;
   assign allocate_step   = fetch_step;
   assign allocate_freeze = fetch_freeze;
+  assign allocate_kernel_freeze = fetch_kernel_freeze;
 
   // basis reads: Z(t) in F, Z(N - t) in F+1
   // The gate opens for a tone of a line with nonzero samples, for a second
