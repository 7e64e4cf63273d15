# ECO 3: a bank reset from a second synchronizer of the assertion, on the
# synchronized core reset, for every register of the register block but
# its error bits, the sequencer, the bank module and the top's BIST, which
# hold the bank macros' inputs and their fan-in. Applied by make after the
# patches of ECO 1 and ECO 2 to a copy of rtl/ (patch -p1).
--- a/rtl/rxbf_mbist.v
+++ b/rtl/rxbf_mbist.v
@@ -55,7 +55,8 @@
 
     // Sequencer
     // Its registers drive the BIST pins of the macros, so a core reset
-    // clears them at a clk edge, as it does the bank requests.
+    // clears them just after a clk edge, as it does the bank requests. At
+    // the top every register of the BIST takes the bank reset.
     always @(posedge clk or negedge request_rst_n) begin
         if (!request_rst_n) begin
             busy      <= 1'b0;
--- a/rtl/rxbf_registers.v
+++ b/rtl/rxbf_registers.v
@@ -9,8 +9,8 @@
     parameter CHANNELS = `RXBF_CHANNELS
 ) (
     input                       clk,
-    input                       rst_n,
-    input                       request_rst_n,
+    input                       rst_n,          // core reset, of the state and error registers
+    input                       request_rst_n,  // bank reset, the clear of every other register
     input                       scan_en,
     input                       axi_state,
     input                       request_toggle,
@@ -126,8 +126,8 @@
     reg  command_enable;
     wire command_clk;
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             command_enable <= 1'b1;
         end else begin
             command_enable <= request_change;
@@ -178,8 +178,8 @@
     reg bist_launch;
     reg bist_started;
 
-    always @(posedge command_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge command_clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             control_head <= 1'b1;
             start_delay  <= 9'd0;
         end else begin
@@ -197,8 +197,8 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             arm         <= 1'b0;
             bist_launch <= 1'b0;
             bist_start  <= 1'b0;
@@ -223,8 +223,8 @@
     // Their gates follow it one cycle later and are open in reset.
     wire status_clk;
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             bist_gate_enable <= 1'b1;
         end else begin
             bist_gate_enable <= bist_request || bist_running;
@@ -238,8 +238,8 @@
         .gated_clk   (status_clk)
     );
 
-    always @(posedge status_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge status_clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             partition_done <= 4'd0;
             partition_fail <= {NCH{1'b0}};
         end else begin
@@ -250,8 +250,8 @@
 
     // The done flags of the last run are still high for a few cycles after
     // a start, so a run ends only once the top's own BIST has been seen busy.
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             bist_running <= 1'b0;
             bist_started <= 1'b0;
         end else begin
@@ -282,6 +282,8 @@
     wire [7:0] error_clear  = (write_errors && copy_strobe[0]) ? copy_data[7:0] : 8'd0;
 
     // A new error wins over a clear in the same cycle
+    // The error bits reach no bank macro, so they keep the core reset and
+    // see the first cycle after the core's release, as bit 7 must.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             slot_error_seen <= 4'd0;
@@ -319,9 +321,10 @@
     // Bank requests
     // ------------------------------------------------------------------
 
-    // These registers drive the bank macros' pins, so a core reset clears
-    // them at the clk edge on which the core state register falls, never
-    // inside a macro's setup window.
+    // These registers drive the bank macros' pins. They clear, as every
+    // register of this block but the error bits does, on the bank reset,
+    // which falls just after a clk edge and never inside a macro's setup
+    // window.
     always @(posedge clk or negedge request_rst_n) begin
         if (!request_rst_n) begin
             host_valid <= 1'b0;
@@ -354,8 +357,8 @@
 
     // A bank read returns the DOUT register two cycles after the macro
     // captured it, so its acknowledge follows three cycles after the others.
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             acknowledge_due <= 1'b0;
             read_wait       <= 3'd0;
         end else if (handshake_clear) begin
--- a/rtl/rxbf_sequencer.v
+++ b/rtl/rxbf_sequencer.v
@@ -361,8 +361,9 @@
     end
 
     // The bank select and the read requests reach the bank macros' pins,
-    // so a core reset clears them at the clk edge on which the core state
-    // register falls, never inside a macro's setup window.
+    // so they clear on the bank reset, which falls just after a clk edge
+    // and never inside a macro's setup window. At the top every register
+    // of the sequencer takes it.
     always @(posedge clk or negedge request_rst_n) begin
         if (!request_rst_n) begin
             bank_select <= 1'b1;
--- a/rtl/rxbf_top.v
+++ b/rtl/rxbf_top.v
@@ -178,11 +178,25 @@
         .response_error     (response_error)
     );
 
-    // Registers that drive the bank macros' pins clear at the clk edge on
-    // which the core state register falls, because an assertion of rst_n
-    // that cleared them at once could move a macro input inside its setup
-    // window. Shift mode takes the reset port, as the core release does.
-    assign request_rst_n = test_mode ? rst_n : core_state;
+    // Bank reset. Every register of the register block but its error bits,
+    // the sequencer, the bank module and the top's BIST, which hold the
+    // bank macros' inputs and all of their fan-in in the core domain,
+    // clears on it. A second
+    // synchronizer, of the assertion, samples the synchronized core reset,
+    // which falls at the assertion of rst_n, so the bank reset falls just
+    // after the second clk edge after it, from a register whose input had
+    // a whole cycle to settle. It rises one edge after the core release,
+    // before any command or line can reach the bank side. Shift mode takes
+    // the reset port, as the core release does.
+    reg bank_reset_sample;
+    reg bank_reset_held;
+
+    always @(posedge clk) begin
+        bank_reset_sample <= core_reset_sync_n;
+        bank_reset_held   <= bank_reset_sample;
+    end
+
+    assign request_rst_n = test_mode ? rst_n : bank_reset_held;
 
     wire                   control_head;
     wire [8:0]             start_delay;
@@ -298,7 +312,7 @@
         .CHANNELS (CHANNELS)
     ) u_sequencer (
         .clk               (clk),
-        .rst_n             (core_rst_n),
+        .rst_n             (request_rst_n),
         .request_rst_n     (request_rst_n),
         .scan_en           (scan_en),
         .smp_valid         (smp_valid),
@@ -353,7 +367,7 @@
 
     rxbf_memory_banks u_memory_banks (
         .clk            (clk),
-        .rst_n          (core_rst_n),
+        .rst_n          (request_rst_n),
         .scan_en        (scan_en),
         .bank_select    (bank_select),
         .sequencer_busy (sequencer_busy),
@@ -396,7 +410,7 @@
         .MEMORIES (4)
     ) u_mbist (
         .clk           (mbist_clk),
-        .rst_n         (core_rst_n),
+        .rst_n         (request_rst_n),
         .request_rst_n (request_rst_n),
         .start         (bist_start),
         .done          (bank_bist_done),
