diff -ruN a/tb/ektara_tb.sv b/tb/ektara_tb.sv
--- a/tb/ektara_tb.sv
+++ b/tb/ektara_tb.sv
@@ -8,9 +8,9 @@
   // ==========================================================================
   // Sizes and limits
   // ==========================================================================
-  localparam int MaxSamples    = 65536;
-  localparam int MaxTones      = 32768;
-  localparam int MaxOutputs    = 32768;
+  localparam int MaxSamples    = 131072;
+  localparam int MaxTones      = 65536;
+  localparam int MaxOutputs    = 65536;
   localparam int MaxReads      = 4096;
   localparam int MaxEvents     = 1024;
   localparam int MaxPending    = 64;
diff -ruN a/tests/units/fft/run_fft_test.py b/tests/units/fft/run_fft_test.py
--- a/tests/units/fft/run_fft_test.py
+++ b/tests/units/fft/run_fft_test.py
@@ -183,9 +183,9 @@
     return object_dir / "sequencer_sim"
 
 
-def run_sequencer(binary):
+def run_sequencer(binary, *plusargs):
     try:
-        result = run([str(binary)], timeout=SIMULATION_TIMEOUT, capture_output=True, text=True)
+        result = run([str(binary), *plusargs], timeout=SIMULATION_TIMEOUT, capture_output=True, text=True)
     except subprocess.TimeoutExpired:
         print("sequencer bench timed out")
         return False
@@ -357,6 +357,8 @@
         return 2
     if not run_sequencer(sequencer):
         failures += 1
+    if not run_sequencer(sequencer, "+kernel_masks"):
+        failures += 1
 
     print(f"{len(case_list)} transforms, {failures} failed checks")
     return 1 if failures else 0
diff -ruN a/tests/units/fft/sequencer_tb.sv b/tests/units/fft/sequencer_tb.sv
--- a/tests/units/fft/sequencer_tb.sv
+++ b/tests/units/fft/sequencer_tb.sv
@@ -33,10 +33,12 @@
   logic [2:0] pass_start_line;
   logic [3:0] pass_start_step;
   logic       pass_start_freeze;
+  logic [2:0] pass_start_kernel_freeze;
   logic       pass_start_zero;
   logic       pass_active;
   logic [7:0] lines_waiting;
   logic       next_line_waiting;
+  logic [2:0] kernel_freeze_value;
 
   ektara_sequencer u_sequencer (
     .clk               (clk),
@@ -47,6 +49,7 @@
     .line_start_line   (line_start_line),
     .step_value        (4'd8),
     .freeze_value      (8'd0),
+    .kernel_freeze_value (kernel_freeze_value),
     .load_done         (load_done),
     .load_zero         (load_zero),
     .body_waiting      (1'b0),
@@ -59,6 +62,7 @@
     .pass_start_line   (pass_start_line),
     .pass_start_step   (pass_start_step),
     .pass_start_freeze (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero   (pass_start_zero),
     .pass_active       (pass_active),
     .lines_waiting     (lines_waiting),
@@ -142,6 +146,8 @@
   int enable_in_zero_line;
   int pass_delay [LINES];
   int head_delay [LINES];
+  logic [2:0] line_mask [LINES];
+  bit kernel_masks;
   logic head_seen;
 
   always_ff @(posedge clk) begin
@@ -173,6 +179,8 @@
     load_done           = 1'b0;
     load_zero           = 1'b0;
     pass_active         = 1'b0;
+    kernel_masks        = $test$plusargs("kernel_masks");
+    kernel_freeze_value = 3'd0;
     repeat (4) step();
     rst_n = 1'b1;
     repeat (3) step();
@@ -190,10 +198,17 @@
           $fatal(1, "sequencer bench stopped");
         end
       end
-      line_start      = 1'b1;
-      line_start_line = 3'(line);
+      // With +kernel_masks each line takes a mask of its own at its start,
+      // and the mask written just after must not reach it.
+      line_mask[line]     = kernel_masks ? 3'(line + 1) : 3'd0;
+      kernel_freeze_value = line_mask[line];
+      line_start          = 1'b1;
+      line_start_line     = 3'(line);
       step();
       line_start = 1'b0;
+      if (kernel_masks) begin
+        kernel_freeze_value = ~line_mask[line];
+      end
       repeat (5) step();
 
       current_line = line;
@@ -224,6 +239,11 @@
         $display("FAIL line %0d: pass_start_zero %0d line %0d", line, pass_start_zero, pass_start_line);
         failures++;
       end
+      if (pass_start_kernel_freeze !== line_mask[line]) begin
+        $display("FAIL line %0d: pass_start_kernel_freeze %b, mask at line start %b", line,
+                 pass_start_kernel_freeze, line_mask[line]);
+        failures++;
+      end
       current_line = -1;
 
       // tone pass
@@ -259,6 +279,11 @@
       $display("sequencer bench: %0d failed checks", failures);
       $fatal(1, "sequencer bench failed");
     end
+    if (kernel_masks) begin
+      $display("kernel masks: one a line, changed after its start");
+    end else begin
+      $display("kernel masks: 0");
+    end
     $display("sequencer bench: %0d lines, 0 failed checks", LINES);
     $finish;
   end
diff -ruN a/tests/units/formal/Makefile b/tests/units/formal/Makefile
--- a/tests/units/formal/Makefile
+++ b/tests/units/formal/Makefile
@@ -6,6 +6,11 @@
 BUILD := $(REPO)/build/formal
 SBY   ?= sby
 
+# The proofs read the RTL and the changed copies through these, so that
+# REPO and BUILD choose them.
+export FORMAL_RTL   = $(REPO)/rtl
+export FORMAL_BUILD = $(BUILD)
+
 SHELL       := /bin/bash
 .SHELLFLAGS := -o pipefail -c
 
diff -ruN a/tests/units/formal/line_handoff.sby b/tests/units/formal/line_handoff.sby
--- a/tests/units/formal/line_handoff.sby
+++ b/tests/units/formal/line_handoff.sby
@@ -29,10 +29,10 @@
 [files]
 kit_cells.sv
 line_handoff.sv
-../../../rtl/ektara_fe_coefficients.sv
-../../../rtl/ektara_fe_lane.sv
-../../../rtl/ektara_clock_gate.sv
-../../../rtl/ektara_sequencer.sv
-lanes2: ../../../rtl/ektara_front_end.sv
-lanes4: ../../../rtl/ektara_front_end.sv
-bad: ../../../build/formal/bad/ektara_front_end.sv
+$FORMAL_RTL/ektara_fe_coefficients.sv
+$FORMAL_RTL/ektara_fe_lane.sv
+$FORMAL_RTL/ektara_clock_gate.sv
+$FORMAL_RTL/ektara_sequencer.sv
+lanes2: $FORMAL_RTL/ektara_front_end.sv
+lanes4: $FORMAL_RTL/ektara_front_end.sv
+bad: $FORMAL_BUILD/bad/ektara_front_end.sv
diff -ruN a/tests/units/formal/line_handoff.sv b/tests/units/formal/line_handoff.sv
--- a/tests/units/formal/line_handoff.sv
+++ b/tests/units/formal/line_handoff.sv
@@ -84,6 +84,7 @@
   input  logic [31:0]      tail_rd_data,
   input  logic [3:0]       step_value,
   input  logic [7:0]       freeze_value,
+  input  logic [2:0]       kernel_freeze_value,
   input  logic             fft_busy,
   input  logic             fft_head_busy,
   input  logic             pass_active
@@ -169,6 +170,7 @@
   logic [2:0] pass_start_line;
   logic [3:0] pass_start_step;
   logic       pass_start_freeze;
+  logic [2:0] pass_start_kernel_freeze;
   logic       pass_start_zero;
   logic [7:0] lines_waiting;
   logic       next_line_waiting;
@@ -182,6 +184,7 @@
     .line_start_line   (line_start_line),
     .step_value        (step_value),
     .freeze_value      (freeze_value),
+    .kernel_freeze_value (kernel_freeze_value),
     .load_done         (load_done),
     .load_zero         (load_zero),
     .body_waiting      (body_waiting),
@@ -194,6 +197,7 @@
     .pass_start_line   (pass_start_line),
     .pass_start_step   (pass_start_step),
     .pass_start_freeze (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero   (pass_start_zero),
     .pass_active       (pass_active),
     .lines_waiting     (lines_waiting),
diff -ruN a/tests/units/formal/window_value.sby b/tests/units/formal/window_value.sby
--- a/tests/units/formal/window_value.sby
+++ b/tests/units/formal/window_value.sby
@@ -23,6 +23,6 @@
 [files]
 kit_cells.sv
 window_value.sv
-../../../rtl/ektara_clock_gate.sv
-good: ../../../rtl/ektara_error_window.sv
-bad: ../../../build/formal/window_bad/ektara_error_window.sv
+$FORMAL_RTL/ektara_clock_gate.sv
+good: $FORMAL_RTL/ektara_error_window.sv
+bad: $FORMAL_BUILD/window_bad/ektara_error_window.sv
diff -ruN a/tests/units/formal/window_value.sv b/tests/units/formal/window_value.sv
--- a/tests/units/formal/window_value.sv
+++ b/tests/units/formal/window_value.sv
@@ -97,6 +97,7 @@
   input  logic [8:0]  allocate_index,
   input  logic [3:0]  allocate_step,
   input  logic        allocate_freeze,
+  input  logic [2:0]  allocate_kernel_freeze,
   input  logic        rx_retire,
   input  logic        rx_cancel,
   input  logic        discard,
@@ -185,6 +186,7 @@
     .allocate_index      (allocate_index),
     .allocate_step       (allocate_step),
     .allocate_freeze     (allocate_freeze),
+    .allocate_kernel_freeze (allocate_kernel_freeze),
     .tail_tag            (tail_tag),
     .occupancy           (occupancy),
     .rx_head_valid       (rx_head_valid),
@@ -252,6 +254,9 @@
 
       // update_issue in the tone sequencer needs update_ready
       assume (!update_issue || update_ready);
+
+      // the tone sequencer writes the zero bits of fetch stage 4's entry
+      assume (!zero_write || (stage_valid[4] && zero_tag == stage_tag[4]));
     end
   end
 
diff -ruN a/tests/units/kernel/harness.cpp b/tests/units/kernel/harness.cpp
--- a/tests/units/kernel/harness.cpp
+++ b/tests/units/kernel/harness.cpp
@@ -61,6 +61,7 @@
     top_->pass_start_line = 0;
     top_->pass_start_step = 0;
     top_->pass_start_freeze = 0;
+    top_->pass_start_kernel_freeze = 0;
     top_->pass_start_zero = 0;
     top_->lines_waiting = 0;
     top_->next_line_waiting = 0;
@@ -88,9 +89,9 @@
       }
     }
     std::fprintf(log_, "final %ld step %u clip %u freeze %u slice_clock_cycles %ld basis_reads_idle %ld "
-                 "scan_requests %ld scan_pin_enables %ld\n",
+                 "scan_requests %ld scan_pin_enables %ld kernel_freeze %u\n",
                  edge_, top_->step_value, top_->clip_value, top_->freeze_value, slice_clock_cycles_,
-                 basis_reads_idle_, scan_requests_, scan_pin_enables_);
+                 basis_reads_idle_, scan_requests_, scan_pin_enables_, top_->kernel_freeze_value);
     return true;
   }
 
@@ -148,6 +149,9 @@
       top_->pass_start_line = line;
       top_->pass_start_step = step;
       top_->pass_start_freeze = freeze;
+      // The bench stands in for the sequencer, whose snapshot takes the
+      // kernel mask from KERNEL_FREEZE at the line start.
+      top_->pass_start_kernel_freeze = top_->kernel_freeze_value;
       top_->pass_start_zero = zero;
       Step();
       top_->pass_start = 0;
diff -ruN a/tests/units/kernel/kernel_bench.sv b/tests/units/kernel/kernel_bench.sv
--- a/tests/units/kernel/kernel_bench.sv
+++ b/tests/units/kernel/kernel_bench.sv
@@ -40,6 +40,7 @@
   input  logic [2:0]  pass_start_line,
   input  logic [3:0]  pass_start_step,
   input  logic        pass_start_freeze,
+  input  logic [2:0]  pass_start_kernel_freeze,
   input  logic        pass_start_zero,
   output logic        pass_active,
   input  logic [7:0]  lines_waiting,
@@ -53,7 +54,8 @@
   output logic        macro_pin_enable,
   output logic [3:0]  step_value,
   output logic [14:0] clip_value,
-  output logic [7:0]  freeze_value
+  output logic [7:0]  freeze_value,
+  output logic [2:0]  kernel_freeze_value
 );
 
   // slice clock gates, latch transparent while the clock is low
@@ -171,6 +173,7 @@
     .pass_start_line    (pass_start_line),
     .pass_start_step    (pass_start_step),
     .pass_start_freeze  (pass_start_freeze),
+    .pass_start_kernel_freeze (pass_start_kernel_freeze),
     .pass_start_zero    (pass_start_zero),
     .pass_active        (pass_active),
     .lines_waiting      (lines_waiting),
@@ -178,6 +181,7 @@
     .step_value         (step_value),
     .clip_value         (clip_value),
     .freeze_value       (freeze_value),
+    .kernel_freeze_value (kernel_freeze_value),
     .framing_fault      (framing_fault),
     .sample_dropped     (sample_dropped)
   );
diff -ruN a/tests/units/kernel/test_kernel.py b/tests/units/kernel/test_kernel.py
--- a/tests/units/kernel/test_kernel.py
+++ b/tests/units/kernel/test_kernel.py
@@ -5,7 +5,8 @@
 """Builds the bench script, runs the Verilator harness and checks its log.
 
 The reference below follows the block specification, sections 5.1 to 5.3,
-and the fault rules of the interface specification, section 4.
+and the register and fault rules of the interface specification, sections 2
+and 4.
 """
 
 import argparse
@@ -102,6 +103,34 @@
         if update(coefficient, error, basis, step) != want:
             failures.append(f"update {coefficient} {error} {basis} step {step} differs from the model")
             break
+    failures += check_freeze_rule(draw)
+    return failures
+
+
+def frozen_kernels(freeze, mask):
+    return [bool(freeze or (mask >> kernel) & 1) for kernel in range(3)]
+
+
+def check_freeze_rule(draw):
+    """Checks frozen_kernels and the counter of a matched error against the block model."""
+    import ektara_block
+    failures = []
+    for freeze in (0, 1):
+        for mask in range(8):
+            block = ektara_block.Block()
+            record = ektara_block.Line(5, 0, 0x7FFF, bool(freeze), None, kernel_mask=mask)
+            bases = [(draw.randint(1000, 30000), draw.randint(1000, 30000)) for _ in range(3)]
+            entry = ektara_block.Entry(record, 9, *bases, [(0, 0)] * 3, None)
+            entry.state = "error"
+            block.window.append(entry)
+            block.error(5, 9, pack(20000, -20000))
+            written = [bool(block.coefficients[(kernel, 5)][0][9] or block.coefficients[(kernel, 5)][1][9])
+                       for kernel in ektara_block.arith.KERNELS]
+            frozen = frozen_kernels(freeze, mask)
+            counted = "ERR_FROZEN" if block.counters[ektara_block.ERR_FROZEN] else "ERR_MATCHED"
+            wanted = "ERR_FROZEN" if all(frozen) else "ERR_MATCHED"
+            if written != [not held for held in frozen] or counted != wanted:
+                failures.append(f"freeze {freeze} mask {mask}: model writes {written} and counts {counted}")
     return failures
 
 
@@ -122,7 +151,7 @@
         self.lines = []
         self.coefficients = {}
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
-        self.registers = {0: 8, 1: 0x7FFF, 2: 0, 3: 0x104}
+        self.registers = {0: 8, 1: 0x7FFF, 2: 0, 3: 0x1104, 4: 0}
         self.expected_tones = []
         self.expected_reads = []
         self.image = {}
@@ -146,8 +175,8 @@
 
     def write_register(self, address, value):
         self.command(f"tx 1 0 {address} {value:08x}")
-        if address in (0, 1, 2):
-            width = {0: 0xF, 1: 0x7FFF, 2: 0xFF}[address]
+        if address in (0, 1, 2, 4):
+            width = {0: 0xF, 1: 0x7FFF, 2: 0xFF, 4: 0x7}[address]
             self.registers[address] = value & width
         elif 0x10 <= address < 0x10 + len(COUNTER_NAMES):
             self.counters[COUNTER_NAMES[address - 0x10]] = 0
@@ -219,7 +248,10 @@
     # a whole pass of well-behaved tones ---------------------------------------
 
     def normal_pass(self, line, step, freeze, gap_choices, error_delay=16, limit=32767,
-                    readbacks=None, name="pass", values=None, delays=None, zero_line=False):
+                    readbacks=None, name="pass", values=None, delays=None, zero_line=False, writes=None):
+        # the pass takes the kernel mask written before it
+        frozen = frozen_kernels(freeze, self.registers[4])
+        writes = writes or {}
         self.command(f"waiting {1 << line:02x}")
         self.command(f"pass {line} {step} {freeze} {int(zero_line)}")
         self.command("waiting 00")
@@ -242,13 +274,16 @@
             self.command(f"err {line} {index} {error:08x} {delay}")
             self.expected_tones.append((0, line, index, cancelled, f"{name} tone {index}"))
             self.pass_tones.setdefault(name, []).append((received, cancelled))
-            if freeze:
+            if all(frozen):
                 self.counters["ERR_FROZEN"] += 1
             else:
                 self.counters["ERR_MATCHED"] += 1
                 for kernel in range(3):
-                    updates[(kernel, line, index)] = self.update_value(fetched[kernel], bases[kernel],
-                                                                      unpack(error), step)
+                    if not frozen[kernel]:
+                        updates[(kernel, line, index)] = self.update_value(fetched[kernel], bases[kernel],
+                                                                          unpack(error), step)
+            if index in writes:
+                self.write_register(*writes[index])
             for kernel, read_line, read_tone, expected_kind in readbacks.get(index, []):
                 if expected_kind == "updated":
                     expected = updates[(kernel, read_line, read_tone)]
@@ -602,6 +637,48 @@
 
 
 # ----------------------------------------------------------------------------
+# Kernel mask
+# ----------------------------------------------------------------------------
+
+
+def mask_section(scenario):
+    """KERNEL_FREEZE: single kernels, pairs and all three, with FREEZE and on a zero line."""
+    s = scenario
+    line, step = 3, 1
+
+    # every kernel of the line adapts first, so that a frozen one shows
+    s.load_image()
+    s.normal_pass(line, step, 0, gap_choices=[1], name="mask warm pass")
+    for mask in (1, 2, 4, 3, 5, 6, 7):
+        s.write_register(4, mask)
+        s.read_register(4)
+        s.command("drain 8")
+        s.normal_pass(line, step, 0, gap_choices=[1, 2], name=f"mask {mask} pass")
+        s.read_line(line, tones=range(mask, 512, 23))
+    s.check_counters()
+
+    # the line's FREEZE bit with one kernel masked, and a zero line with two
+    s.write_register(4, 1)
+    s.command("drain 8")
+    s.normal_pass(line, step, 1, gap_choices=[1], name="mask freeze pass")
+    s.write_register(4, 3)
+    s.command("drain 8")
+    s.normal_pass(line, step, 0, gap_choices=[1], name="mask zero pass", zero_line=True)
+    s.read_line(line, tones=range(0, 512, 29))
+    s.check_counters()
+
+    # A write in mid-pass leaves the pass with the mask it started with, and
+    # the next pass takes the new one.
+    s.write_register(4, 2)
+    s.command("drain 8")
+    s.normal_pass(line, step, 0, gap_choices=[1], name="mask write pass", writes={200: (4, 5)})
+    s.normal_pass(line, step, 0, gap_choices=[1], name="mask after write pass")
+    s.read_line(line)
+    s.read_register(4)
+    s.check_counters()
+
+
+# ----------------------------------------------------------------------------
 # Whole scenario
 # ----------------------------------------------------------------------------
 
@@ -703,6 +780,8 @@
     s.read_register(0x12)
     s.read_register(0x10)
     s.command("drain 8")
+
+    mask_section(s)
     return s
 
 
@@ -864,6 +943,8 @@
     if int(final[11]) != 0:
         failures.append(f"{final[11]} basis reads outside a pass")
     report["scan"] = (int(final[13]), int(final[15]))
+    if int(final[17]) != scenario.registers[4]:
+        failures.append(f"kernel mask output {final[17]}, last written {scenario.registers[4]}")
     if int(final[13]) == 0 or int(final[15]) != 0:
         failures.append(f"scan mode: {final[13]} cycles of macro requests, {final[15]} with an enable at the pins")
     negative = sum(1 for (kernel, line, tone), value in scenario.coefficients.items()
diff -ruN a/tests/units/top/Makefile b/tests/units/top/Makefile
--- a/tests/units/top/Makefile
+++ b/tests/units/top/Makefile
@@ -53,6 +53,8 @@
 	  -GLANES=$* --top-module ektara_ec_smoke_tb -Mdir $(BUILD)/smoke_$* -o smoke \
 	  $(VERILATOR_KIT) $(TESTBENCH) $(DESIGN) > $(BUILD)/smoke_$*.build.log 2>&1
 	cd $(BUILD) && ./smoke_$*/smoke +verilator+seed+$(SEED) +verilator+rand+reset+$(RESET_INIT) | tee $(BUILD)/smoke_$*.log
+	cd $(BUILD) && ./smoke_$*/smoke +verilator+seed+$(SEED) +verilator+rand+reset+$(RESET_INIT) +kernel_masks \
+	  | tee $(BUILD)/smoke_$*_masks.log
 
 # File list for other simulators
 filelist:
diff -ruN a/tests/units/top/ektara_ec_smoke_tb.sv b/tests/units/top/ektara_ec_smoke_tb.sv
--- a/tests/units/top/ektara_ec_smoke_tb.sv
+++ b/tests/units/top/ektara_ec_smoke_tb.sv
@@ -270,6 +270,7 @@
     logic [2:0] line;
     logic [3:0] step;
     logic       freeze;
+    logic [2:0] kernel_freeze;
   } snapshot_t;
 
   snapshot_t snapshots [$];
@@ -328,7 +329,8 @@
       // snapshots
       if (dut.line_start) begin
         lines_started++;
-        snapshots.push_back({dut.line_start_line, dut.step_value, dut.freeze_value[dut.line_start_line]});
+        snapshots.push_back({dut.line_start_line, dut.step_value, dut.freeze_value[dut.line_start_line],
+                             dut.kernel_freeze_value});
       end
       if (dut.pass_start) begin
         passes_started++;
@@ -337,10 +339,12 @@
         end else begin
           expected = snapshots.pop_front();
           check(CHECK_SNAPSHOT,
-                {dut.pass_start_line, dut.pass_start_step, dut.pass_start_freeze} == expected,
-                $sformatf("pass line %0d step %0d freeze %b, expected line %0d step %0d freeze %b",
+                {dut.pass_start_line, dut.pass_start_step, dut.pass_start_freeze, dut.pass_start_kernel_freeze}
+                == expected,
+                $sformatf("pass line %0d step %0d freeze %b mask %b, expected line %0d step %0d freeze %b mask %b",
                           dut.pass_start_line, dut.pass_start_step, dut.pass_start_freeze,
-                          expected.line, expected.step, expected.freeze));
+                          dut.pass_start_kernel_freeze, expected.line, expected.step, expected.freeze,
+                          expected.kernel_freeze));
         end
       end
 
@@ -427,7 +431,11 @@
     end
   endtask
 
+  bit kernel_masks;
+
   initial begin
+    kernel_masks = $test$plusargs("kernel_masks");
+
     // every stream offers a beat through reset and the sweep
     tx_smp_valid  = 1'b1;
     tx_tone_valid = 1'b1;
@@ -462,6 +470,9 @@
     // the drop after reset.
     register_write(9'h000, 32'd3);
     register_write(9'h002, 32'h0000_0020);
+    if (kernel_masks) begin
+      register_write(9'h004, 32'd5);
+    end
     send_beat(3'd0, 1'b1);
 
     // Line 2's pass starts before line 7 does, so the snapshots are seen
@@ -479,6 +490,9 @@
         @(negedge clk);
         register_write(9'h000, 32'd6);
         register_write(9'h002, 32'h0000_0000);
+        if (kernel_masks) begin
+          register_write(9'h004, 32'd2);
+        end
       end
     join
 
@@ -519,6 +533,9 @@
     end
     $display("LANES %0d: ready after %0d %0d %0d %0d cycles, %0d lines started, %0d passes started",
              LANES, ready_cycle[0], ready_cycle[1], ready_cycle[2], ready_cycle[3], lines_started, passes_started);
+    if (kernel_masks) begin
+      $display("kernel masks: 5, then 2 after the first line start");
+    end
     $display("smoke: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
       $fatal(1, "top smoke test failed");
