# ECO 2: the cascade's head bit after a flush, the datapath gate for a
# word taken at the window's last cycle, no late arm inside a line's slots,
# and bank macro inputs cleared by a core reset only at a clk edge.
# Applied by make after ECO 1's patches to a copy of rtl/ (patch -p1).
--- a/rtl/rxbf_cascade.v
+++ b/rtl/rxbf_cascade.v
@@ -53,8 +53,15 @@
     // Datapath clock enable
     // ------------------------------------------------------------------
 
+    // The sequencer loads the new head bit at the edge that raises flush,
+    // one edge before the FIFO and the pipeline are emptied, so the bit
+    // counts only from the cycle after the flush. A head bit taken at once
+    // would send the FIFO head of the last line.
+    wire head_now = head && !flush;
+    wire taken    = cas_in_valid && !head_now && (running || (fill != 5'd0));
+
     // Every register behind the datapath gate that holds a valid word, or
-    // is about to take one, keeps the gate open for the next edge. The
+    // takes one at this edge, keeps the gate open for the next edge. The
     // running line covers the schedule on its way into the sum tree.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -65,7 +72,7 @@
             running         <= line_running;
             flush_pending   <= flush;
             datapath_enable <= line_running || flush || sum_busy || (fill != 5'd0)
-                               || input_valid || middle_valid || cas_out_valid
+                               || (taken && !flush_pending) || input_valid || middle_valid || cas_out_valid
                                || beam_mismatch || fifo_empty || fifo_overflow || saturation;
         end
     end
@@ -74,8 +81,6 @@
     // Cascade input and middle registers
     // ------------------------------------------------------------------
 
-    wire taken = cas_in_valid && !head && (running || (fill != 5'd0));
-
     always @(posedge datapath_clk or negedge rst_n) begin
         if (!rst_n) begin
             input_valid  <= 1'b0;
@@ -111,7 +116,7 @@
     // A local sum that finds the FIFO full is dropped, even if the head
     // leaves in the same cycle.
     wire push = local_valid && !fifo_full;
-    wire pop  = fifo_has_data && (head || middle_valid);
+    wire pop  = fifo_has_data && (head_now || middle_valid);
 
     wire [3:0]            read_pointer_next  = read_pointer + {3'd0, pop};
     wire [3:0]            write_pointer_next = flush_pending ? 4'd0 : write_pointer + {3'd0, push};
@@ -217,7 +222,7 @@
             saturation    <= 1'b0;
         end else begin
             fifo_overflow <= local_valid && fifo_full;
-            if (head) begin
+            if (head_now) begin
                 cas_out_valid <= fifo_has_data;
                 cas_out_sum   <= fifo_has_data ? head_extended : 24'd0;
                 cas_out_beam  <= fifo_has_data ? head_beam : 2'd0;
--- a/rtl/rxbf_mbist.v
+++ b/rtl/rxbf_mbist.v
@@ -8,6 +8,7 @@
 ) (
     input                     clk,
     input                     rst_n,
+    input                     request_rst_n,
     input                     start,
     output                    done,
     output [MEMORIES-1:0]     fail,
@@ -53,8 +54,10 @@
     wire finish    = active && last_op && last_step && (element == LAST_ELEMENT) && checkerboard;
 
     // Sequencer
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // Its registers drive the BIST pins of the macros, so a core reset
+    // clears them at a clk edge, as it does the bank requests.
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             busy      <= 1'b0;
             active    <= 1'b0;
             checkerboard   <= 1'b0;
--- a/rtl/rxbf_partition.v
+++ b/rtl/rxbf_partition.v
@@ -244,19 +244,20 @@
     rxbf_mbist #(
         .MEMORIES (CHANNELS)
     ) mbist (
-        .clk       (bist_clk),
-        .rst_n     (rst_n),
-        .start     (bist_start),
-        .done      (mbist_done),
-        .fail      (mbist_fail),
-        .bist_en   (bist_en),
-        .bist_men  (bist_men),
-        .bist_wen  (bist_wen),
-        .bist_ren  (bist_ren),
-        .bist_addr (bist_addr),
-        .bist_din  (bist_din),
-        .bist_bm   (bist_bm),
-        .rdata     (read_data)
+        .clk           (bist_clk),
+        .rst_n         (rst_n),
+        .request_rst_n (rst_n),
+        .start         (bist_start),
+        .done          (mbist_done),
+        .fail          (mbist_fail),
+        .bist_en       (bist_en),
+        .bist_men      (bist_men),
+        .bist_wen      (bist_wen),
+        .bist_ren      (bist_ren),
+        .bist_addr     (bist_addr),
+        .bist_din      (bist_din),
+        .bist_bm       (bist_bm),
+        .rdata         (read_data)
     );
 
 endmodule
--- a/rtl/rxbf_registers.v
+++ b/rtl/rxbf_registers.v
@@ -10,6 +10,7 @@
 ) (
     input                       clk,
     input                       rst_n,
+    input                       request_rst_n,
     input                       scan_en,
     input                       axi_state,
     input                       request_toggle,
@@ -318,16 +319,19 @@
     // Bank requests
     // ------------------------------------------------------------------
 
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // These registers drive the bank macros' pins, so a core reset clears
+    // them at the clk edge on which the core state register falls, never
+    // inside a macro's setup window.
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             host_valid <= 1'b0;
         end else begin
             host_valid <= bank_access;
         end
     end
 
-    always @(posedge command_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always @(posedge command_clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
             host_write   <= 1'b0;
             host_bank    <= 2'd0;
             host_address <= 8'd0;
--- a/rtl/rxbf_sequencer.v
+++ b/rtl/rxbf_sequencer.v
@@ -10,6 +10,7 @@
 ) (
     input                           clk,
     input                           rst_n,
+    input                           request_rst_n,
     input                           scan_en,
     input                           smp_valid,
     input                           arm,
@@ -266,7 +267,6 @@
             load_step     <= STEP_SETTLE;
             load_count    <= 2'd0;
             drain_count   <= 5'd0;
-            bank_select   <= 1'b1;
             line_delay    <= 9'd0;
             line_head     <= 1'b1;
             line_running  <= 1'b0;
@@ -275,9 +275,11 @@
             partition_on  <= 4'd0;
             late_arm      <= 1'b0;
         end else begin
+            // A missed pulse in the slots of a line is a slot error
+            // alone, so only a start in the drain can be a late one.
             cascade_flush <= take_arm;
             late_arm      <= start_event && ((state == STATE_LOAD)
-                                             || (arm_pending && (state != STATE_LOADED)));
+                                             || (arm_pending && (state != STATE_LOADED) && (state != STATE_RUN)));
 
             if (take_arm) begin
                 arm_pending <= 1'b0;
@@ -294,7 +296,6 @@
                 state       <= STATE_LOAD;
                 load_step   <= STEP_SETTLE;
                 load_count  <= 2'd0;
-                bank_select <= !bank_select;
                 line_delay  <= start_delay;
                 line_head   <= control_head;
             end else begin
@@ -359,6 +360,17 @@
         end
     end
 
+    // The bank select and the read requests reach the bank macros' pins,
+    // so a core reset clears them at the clk edge on which the core state
+    // register falls, never inside a macro's setup window.
+    always @(posedge clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
+            bank_select <= 1'b1;
+        end else if (take_arm) begin
+            bank_select <= !bank_select;
+        end
+    end
+
     assign loading = state == STATE_LOAD;
     assign loaded  = state == STATE_LOADED;
     assign busy    = state != STATE_IDLE;
@@ -392,16 +404,10 @@
             issue_local     <= 3'd0;
             issue_partition <= 2'd0;
             issue_channel   <= {CHANNEL_BITS{1'b0}};
-            law_read        <= 1'b0;
-            law_address     <= 8'd0;
-            apod_read       <= 1'b0;
-            apod_address    <= 8'd0;
             tag_issue       <= {TAG_WIDTH{1'b0}};
             tag_access      <= {TAG_WIDTH{1'b0}};
             tag_data        <= {TAG_WIDTH{1'b0}};
         end else begin
-            law_read   <= 1'b0;
-            apod_read  <= 1'b0;
             tag_issue  <= {TAG_NONE, 10'd0};
             tag_access <= tag_issue;
             tag_data   <= tag_access;
@@ -426,8 +432,6 @@
                 end
 
                 JOB_SCAN: begin
-                    law_read    <= 1'b1;
-                    law_address <= ZONE_TABLE + issue_count;
                     tag_issue   <= {issue_count[0] ? TAG_SCAN_CHANNELS : TAG_SCAN_LENGTH,
                                     9'd0, issue_count[7:1] == 7'd0};
                     issue_count <= issue_count + 8'd1;
@@ -438,8 +442,6 @@
 
 
                 JOB_TERMS: begin
-                    law_read    <= 1'b1;
-                    law_address <= issue_count;
                     tag_issue   <= {TAG_TERM, issue_partition, issue_local, issue_beam, issue_term, 1'b0};
                     issue_count <= issue_count + 8'd1;
                     if (issue_term == 2'd2) begin
@@ -467,8 +469,6 @@
                 end
 
                 JOB_WEIGHTS: begin
-                    apod_read     <= 1'b1;
-                    apod_address  <= weight_address;
                     tag_issue     <= {TAG_WEIGHT, issue_partition, issue_local, 1'b0, prep_zone[0],
                                       2'd0, weight_channel_used};
                     issue_channel <= issue_channel + 1'b1;
@@ -484,8 +484,6 @@
                 end
 
                 default: begin
-                    law_read    <= 1'b1;
-                    law_address <= zone_address;
                     tag_issue   <= {issue_count[0] ? TAG_ZONE_CHANNELS : TAG_ZONE_LENGTH, 10'd0};
                     issue_count <= issue_count + 8'd1;
                     if (issue_count[0]) begin
@@ -496,6 +494,52 @@
         end
     end
 
+    // Read requests, cleared as the bank select is
+    reg       law_read_next;
+    reg [7:0] law_address_next;
+    reg       apod_read_next;
+    reg [7:0] apod_address_next;
+
+    always @(*) begin
+        law_read_next     = 1'b0;
+        law_address_next  = law_address;
+        apod_read_next    = 1'b0;
+        apod_address_next = apod_address;
+        case (job)
+            JOB_IDLE: ;
+            JOB_SCAN: begin
+                law_read_next    = 1'b1;
+                law_address_next = ZONE_TABLE + issue_count;
+            end
+            JOB_TERMS: begin
+                law_read_next    = 1'b1;
+                law_address_next = issue_count;
+            end
+            JOB_WEIGHTS: begin
+                apod_read_next    = 1'b1;
+                apod_address_next = weight_address;
+            end
+            default: begin
+                law_read_next    = 1'b1;
+                law_address_next = zone_address;
+            end
+        endcase
+    end
+
+    always @(posedge control_clk or negedge request_rst_n) begin
+        if (!request_rst_n) begin
+            law_read     <= 1'b0;
+            law_address  <= 8'd0;
+            apod_read    <= 1'b0;
+            apod_address <= 8'd0;
+        end else begin
+            law_read     <= law_read_next;
+            law_address  <= law_address_next;
+            apod_read    <= apod_read_next;
+            apod_address <= apod_address_next;
+        end
+    end
+
     // ------------------------------------------------------------------
     // Read data and load bus
     // ------------------------------------------------------------------
--- a/rtl/rxbf_top.v
+++ b/rtl/rxbf_top.v
@@ -141,6 +141,7 @@
     wire [31:0] command_data;
     wire [3:0]  command_strobe;
     wire        core_state;
+    wire        request_rst_n;
     wire        acknowledge_toggle;
     wire [31:0] response_data;
     wire        response_error;
@@ -177,6 +178,12 @@
         .response_error     (response_error)
     );
 
+    // Registers that drive the bank macros' pins clear at the clk edge on
+    // which the core state register falls, because an assertion of rst_n
+    // that cleared them at once could move a macro input inside its setup
+    // window. Shift mode takes the reset port, as the core release does.
+    assign request_rst_n = test_mode ? rst_n : core_state;
+
     wire                   control_head;
     wire [8:0]             start_delay;
     wire                   arm;
@@ -213,6 +220,7 @@
     ) u_registers (
         .clk                 (clk),
         .rst_n               (core_rst_n),
+        .request_rst_n       (request_rst_n),
         .scan_en             (scan_en),
         .axi_state           (axi_state),
         .request_toggle      (request_toggle),
@@ -291,6 +299,7 @@
     ) u_sequencer (
         .clk               (clk),
         .rst_n             (core_rst_n),
+        .request_rst_n     (request_rst_n),
         .scan_en           (scan_en),
         .smp_valid         (smp_valid),
         .arm               (arm),
@@ -386,19 +395,20 @@
     rxbf_mbist #(
         .MEMORIES (4)
     ) u_mbist (
-        .clk       (mbist_clk),
-        .rst_n     (core_rst_n),
-        .start     (bist_start),
-        .done      (bank_bist_done),
-        .fail      (bank_bist_fail),
-        .bist_en   (bist_en),
-        .bist_men  (bist_men),
-        .bist_wen  (bist_wen),
-        .bist_ren  (bist_ren),
-        .bist_addr (bist_addr),
-        .bist_din  (bist_din),
-        .bist_bm   (bist_bm),
-        .rdata     (bank_rdata)
+        .clk           (mbist_clk),
+        .rst_n         (core_rst_n),
+        .request_rst_n (request_rst_n),
+        .start         (bist_start),
+        .done          (bank_bist_done),
+        .fail          (bank_bist_fail),
+        .bist_en       (bist_en),
+        .bist_men      (bist_men),
+        .bist_wen      (bist_wen),
+        .bist_ren      (bist_ren),
+        .bist_addr     (bist_addr),
+        .bist_din      (bist_din),
+        .bist_bm       (bist_bm),
+        .rdata         (bank_rdata)
     );
 
     // ------------------------------------------------------------------
