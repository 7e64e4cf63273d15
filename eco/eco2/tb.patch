# ECO 2: checks of a head arm over a filled cascade FIFO, a cascade word in
# the last cycle of the window and a missed sample pulse with an arm
# pending, added to the conflicts, errors and slot runs.
# Applied by make after eco/tb.patch to a copy of tb/ (patch -p1).
--- a/tb/rxbf_tb_conflicts.svh
+++ b/tb/rxbf_tb_conflicts.svh
@@ -194,6 +194,7 @@
 
 task automatic run_conflicts();
   logic [31:0] data;
+  int          line_end;
 
   axi_order();
 
@@ -262,4 +263,31 @@
       fail($sformatf("bank %0d word 255 holds 0x%08h, expected 0x%08h", bank, data,
                      shadow[bank][255]));
   end
+
+  // Record 6 left local sums in the FIFO. A head line armed now must send
+  // none of them, and its own words follow an empty FIFO.
+  quiet_name = "head arm over a filled FIFO";
+  arm_record(0);
+  wait_loaded();
+  quiet_name = "";
+  start_train(0, 1'b0, 1'b0);
+  wait_record(0);
+
+  // The same with the head arm pending in record 5 and taken at its end
+  arm_record(5);
+  write_images(1, 1 - arm_bank);
+  wait_loaded();
+  start_train(5, 1'b1, 1'b0);
+  write_registers(1);
+  write_ok(A_ARM, 32'd1);
+  arm_bank = 1 - arm_bank;
+  expect_read(A_STATUS, 32'h09, 32'h0F);
+  line_end = record_t0[5] + 6 * (header(5, H_DELAY) + header(5, H_OUTPUTS)) + 25;
+  wait_until(line_end);
+  quiet_name = "head arm pending over a filled FIFO";
+  wait_record(5);
+  wait_loaded();
+  quiet_name = "";
+  start_train(1, 1'b0, 1'b0);
+  wait_record(1);
 endtask
--- a/tb/rxbf_tb_runs.svh
+++ b/tb/rxbf_tb_runs.svh
@@ -38,8 +38,13 @@
 // the line buffers, so it can run again here.
 localparam int HEAD_RECORD = 7;
 
+// Record 9 is a line at a chip that is not the head, with every upstream
+// word on time, so its FIFO is empty after the last word.
+localparam int WINDOW_RECORD = 9;
+
 task automatic run_errors();
   int middle;
+  int window_last;
 
   run_records(0, records - 1);
 
@@ -83,6 +88,59 @@
   expect_errors(32'h80);
   write_ok(A_ERRORS, 32'h80);
   expect_errors(32'h0);
+
+  // One more word in the last cycle of the window, t0 + 6 (D + L) + 26,
+  // finds the FIFO empty and leaves unchanged three cycles later
+  if (header(WINDOW_RECORD, H_CONTROL) != 0 || header(WINDOW_RECORD, H_ERRORS) != 0)
+    fatal($sformatf("record %0d is not a clean line behind the head", WINDOW_RECORD));
+  arm_record(WINDOW_RECORD);
+  wait_loaded();
+  start_train(WINDOW_RECORD, 1'b1, 1'b0);
+  window_last = record_t0[WINDOW_RECORD] + 26
+                + 6 * (header(WINDOW_RECORD, H_DELAY) + header(WINDOW_RECORD, H_OUTPUTS));
+  directed_word(window_last, 2'd2, 24'd12345, "cascade word in the last cycle of the window");
+  wait_record(WINDOW_RECORD);
+  expect_errors(32'h04);
+  write_ok(A_ERRORS, 32'h04);
+  expect_errors(32'h0);
+endtask
+
+// ----------------------------------------------------------------------
+// Slot errors
+// ----------------------------------------------------------------------
+
+// Record 1 misses the pulse of one sample inside its slots, and record 2
+// runs the same law
+localparam int MISSING_RECORD = 1;
+
+task automatic run_slot();
+  logic [31:0] errors;
+  int          missed;
+
+  run_records(0, records - 1);
+
+  // A missed pulse inside the slots while the next arm is pending is no
+  // line start, so it sets the slot error alone
+  if ((flags_of(MISSING_RECORD) & F_SLOT_MISSING) == 0 || header(MISSING_RECORD, H_ERRORS) != 32'h20
+      || header(MISSING_RECORD, H_SLOT_SAMPLE)
+         > header(MISSING_RECORD, H_DELAY) + header(MISSING_RECORD, H_OUTPUTS))
+    fatal($sformatf("record %0d misses no pulse inside its slots", MISSING_RECORD));
+  arm_record(MISSING_RECORD);
+  wait_loaded();
+  start_train(MISSING_RECORD);
+  arm_record(MISSING_RECORD + 1);
+  expect_read(A_STATUS, 32'h09, 32'h0F);
+  missed = record_t0[MISSING_RECORD] + 6 * header(MISSING_RECORD, H_SLOT_SAMPLE);
+  if (cycle >= missed)
+    fatal($sformatf("arm pending from cycle %0d, after the missed pulse in cycle %0d", cycle,
+                    missed));
+  wait_record(MISSING_RECORD);
+  read_ok(A_ERRORS, errors);
+  if (errors != 32'h20)
+    fail($sformatf("missed pulse inside the slots with an arm pending: ERRORS 0x%02h, expected 0x20",
+                   errors));
+  write_ok(A_ERRORS, 32'h7F);
+  wait_loaded();
 endtask
 
 // ----------------------------------------------------------------------
--- a/tb/rxbf_top_tb.sv
+++ b/tb/rxbf_top_tb.sv
@@ -266,12 +266,31 @@
 
   word_t head_word;
 
+  // A directed check may place one word of its own, which is judged in
+  // its cycle under the check's name, and may name a span in which no
+  // word is due, so that a stray word there reports that check.
+  int          directed_cycle = -1;
+  logic [1:0]  directed_beam  = '0;
+  logic [23:0] directed_sum   = '0;
+  string       directed_name  = "";
+  string       quiet_name     = "";
+
   always @(negedge clk) begin
     if (monitor_on) begin
-      if (cas_out_valid) begin
+      if (cycle == directed_cycle) begin
+        if (!cas_out_valid || cas_out_beam != directed_beam || cas_out_sum != directed_sum)
+          fail($sformatf("%s: cas_out valid %0d beam %0d sum %0d, expected beam %0d sum %0d",
+                         directed_name, cas_out_valid, cas_out_beam, $signed(cas_out_sum),
+                         directed_beam, $signed(directed_sum)));
+        directed_cycle = -1;
+      end else if (cas_out_valid) begin
         if (expect_q.size() == 0 || expect_q[0].cycle > cycle) begin
-          fail($sformatf("unexpected cas_out word beam %0d sum %0d",
-                         cas_out_beam, $signed(cas_out_sum)));
+          if (quiet_name != "")
+            fail($sformatf("%s: cas_out word beam %0d sum %0d outside any line", quiet_name,
+                           cas_out_beam, $signed(cas_out_sum)));
+          else
+            fail($sformatf("unexpected cas_out word beam %0d sum %0d",
+                           cas_out_beam, $signed(cas_out_sum)));
         end else begin
           head_word = expect_q.pop_front();
           if (head_word.beam != cas_out_beam)
@@ -616,7 +635,9 @@
       fail($sformatf("STATUS 0x%08h once loaded", status));
   endtask
 
-  task automatic start_train(int k, bit with_cascade = 1'b1);
+  // A record that runs a second time may find other samples in the line
+  // buffers than the model assumed, so its sums can be left unchecked.
+  task automatic start_train(int k, bit with_cascade = 1'b1, bit check_sums = 1'b1);
     logic [31:0] first;
     logic [31:0] second;
     word_t       entry;
@@ -645,7 +666,7 @@
       second          = case_mem[pointer + 2 * i + 1];
       entry.cycle     = cycle + int'(first[23:0]);
       entry.record    = 5'(k);
-      entry.check_sum = first[24];
+      entry.check_sum = first[24] && check_sums;
       entry.beam      = second[25:24];
       entry.sum       = second[23:0];
       insert_expect(entry);
@@ -933,6 +954,26 @@
     end
   endtask
 
+  // One cascade input in cycle in_cycle, which must leave unchanged three
+  // cycles later, in a cycle in which no record expects a word
+  task automatic directed_word(int in_cycle, logic [1:0] beam, logic [23:0] sum, string name);
+    word_t entry;
+    foreach (expect_q[i])
+      if (expect_q[i].cycle == in_cycle + 3)
+        fatal($sformatf("%s: cycle %0d already holds a word of record %0d", name, in_cycle + 3,
+                        expect_q[i].record));
+    entry.cycle     = in_cycle;
+    entry.record    = 5'(MAX_RECORDS - 1);
+    entry.check_sum = 1'b0;
+    entry.beam      = beam;
+    entry.sum       = sum;
+    insert_cascade(entry);
+    directed_cycle = in_cycle + 3;
+    directed_beam  = beam;
+    directed_sum   = sum;
+    directed_name  = name;
+  endtask
+
   // --------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------
@@ -1001,7 +1042,7 @@
       "steered":  run_records(0, records - 1);
       "lags":     run_records(0, records - 1);
       "errors":   run_errors();
-      "slot":     run_records(0, records - 1);
+      "slot":     run_slot();
       "axi":      run_axi();
       "bist":     run_bist();
       "resets":   run_resets();
@@ -1013,6 +1054,8 @@
     repeat (64) @(posedge clk);
     if (expect_q.size() != 0)
       fail($sformatf("%0d cas_out words never came", expect_q.size()));
+    if (directed_cycle >= 0)
+      fail($sformatf("%s: the run ended before cycle %0d", directed_name, directed_cycle));
     if (failures != 0)
       $display("BENCH FAIL %0d mismatches", failures);
     else
