--- a/rtl/art_event_record.sv
+++ b/rtl/art_event_record.sv
@@ -84,13 +84,23 @@
   assign push_count = 2'(link_push) + 2'(reply_push) + 2'(request_push);
   assign drop_count = 2'(link_drop) + 2'(reply_drop) + 2'(request_drop);
 
-  // the B0 drop flag is set from this net
-  // verilator lint_off UNUSEDSIGNAL
+  // sticky drop flag
   (* keep *) logic drop_pulse;
-  // verilator lint_on UNUSEDSIGNAL
+  logic drop_flag;
 
   assign drop_pulse = link_drop | reply_drop | request_drop;
 
+  // a drop in the cycle of a clear keeps the flag set
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      drop_flag <= 1'b0;
+    end else if (drop_pulse) begin
+      drop_flag <= 1'b1;
+    end else if (status_w1c && reg_wdata[3]) begin
+      drop_flag <= 1'b0;
+    end
+  end
+
   // queue storage
   logic [27:0] queue_entry [QUEUE_DEPTH];
   logic [2:0] link_slot;
@@ -192,7 +202,7 @@
   end
 
   // interrupt source
-  assign irq_or = first_error_valid | queue_not_empty;
+  assign irq_or = first_error_valid | queue_not_empty | drop_flag;
 
   // read mux
   always_comb begin
@@ -200,7 +210,7 @@
     reg_rdata = '0;
     case (reg_addr)
       REG_EVENT_STATUS: begin
-        reg_rdata[2:0] = {queue_full, queue_not_empty, first_error_valid};
+        reg_rdata[3:0] = {drop_flag, queue_full, queue_not_empty, first_error_valid};
       end
       REG_FIRST_ERROR: begin
         if (first_error_valid) begin
--- a/rtl/art_issue.sv
+++ b/rtl/art_issue.sv
@@ -318,8 +318,9 @@
       credit_ok_replay_2 <= 1'b0;
     end else begin
       credit_count <= credit_after;
-      credit_ok_new_1 <= credit_after >= CREDIT_W'(1);
-      credit_ok_new_2 <= credit_after >= CREDIT_W'(2);
+      // a new request leaves two credits for replays
+      credit_ok_new_1 <= credit_after >= CREDIT_W'(3);
+      credit_ok_new_2 <= credit_after >= CREDIT_W'(4);
       credit_ok_replay_1 <= credit_after >= CREDIT_W'(1);
       credit_ok_replay_2 <= credit_after >= CREDIT_W'(2);
     end
