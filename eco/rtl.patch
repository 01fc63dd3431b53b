--- a/rtl/fast_reg.sv
+++ b/rtl/fast_reg.sv
@@ -356,7 +356,7 @@
     case (state)
       IDLE: begin
         if (take_none) begin
-          state_next = DONE;
+          state_next = RS_READ;
         end else if (take_elem) begin
           state_next = CHECK;
         end
@@ -401,7 +401,7 @@
       end
       CLEANUP: begin
         if ((pl_count == '0) | cleanup_start) begin
-          state_next = DONE;
+          state_next = RS_READ;
         end
       end
       RS_READ: begin
@@ -470,7 +470,9 @@
     end
   end
 
-  // The key wraps after 255 and survives invalidation, which rewrites only the valid bit.
+  // The key is the tag's generation. Every task of the tag advances it, with or without a
+  // region, and a task without a region writes it back in an invalid word that names the task's
+  // QP. It wraps after 255 and survives invalidation, which rewrites only the valid bit.
   always_ff @(posedge clk) begin
     if (rs_rvalid & (state == RS_WAIT)) begin
       key <= rs_rdata.key + 1'b1;
@@ -478,7 +480,7 @@
   end
 
   assign rs_idx = task_q.tag;
-  assign rs_wdata.valid = 1'b1;
+  assign rs_wdata.valid = region;
   assign rs_wdata.key = key;
   assign rs_wdata.qpi = task_q.qpi;
   assign rs_wdata.pl_base = pl_base;
@@ -492,12 +494,11 @@
   logic [PCNT_W-1:0] out_pages;
   logic out_region;
 
-  // A none token goes straight from IDLE to DONE, before its region flag is loaded.
-  assign out_region = region & (state != IDLE);
+  assign out_region = region;
 
   always_ff @(posedge clk) begin
     if ((state_next == DONE) & (state != DONE)) begin
-      out_stag <= out_region ? {task_q.tag, key} : '0;
+      out_stag <= {out_region ? task_q.tag : '0, key};
       out_va <= out_region ? fbo : '0;
       out_pl_base <= out_region ? pl_base : '0;
       out_pages <= out_region ? need_pages[PCNT_W-1:0] : '0;
--- a/rtl/hdr_build.sv
+++ b/rtl/hdr_build.sv
@@ -256,7 +256,7 @@
   always_comb begin
     iser_header = '0;
     iser_header[7:0] = tok_region ? 8'h14 : 8'h10;
-    iser_header[8*16 +: 32] = swap32(tok_stag);
+    iser_header[8*16 +: 32] = swap32({tok_stag[31:KEY_W], tok_stag[KEY_W-1:0] & {KEY_W{tok_region}}});
     iser_header[8*20 +: 64] = swap64(tok_va);
   end
 
--- a/rtl/place_addr.sv
+++ b/rtl/place_addr.sv
@@ -334,18 +334,18 @@
   end
 
   // CYCLE 4: OWNER CHECK OF A RESPONSE
-  // A response from a QP that does not own its tag's valid region, or whose ITT key is not the
-  // region's, is refused here, before it enters the pending list or reaches the task. A task
-  // without a region has an invalid RS word, so its response goes on to resp_ctrl, which
-  // matches the QP with the task's. A response that ended before its tag beat names no task
-  // and is dropped uncounted here, since rx_parse has counted it.
+  // Every task writes its tag's RS word with its QP and generation, valid only for a region. A
+  // response from another QP, or whose ITT generation is not the word's, is refused here, before
+  // it enters the pending list or reaches the task, whether or not the task has a region. A
+  // response that ended before its tag beat names no task and is dropped uncounted here, since
+  // rx_parse has counted it.
   // The key and cut flag are read from rx_parse, which holds them until the next tag beat.
   // That beat is at least three beats behind this one's, so it is never loaded before cycle 5.
   logic c4_foreign;
   logic c4_stale;
 
   assign c4_stale = rs_rdata.key != resp_itt_key;
-  assign c4_foreign = rs_rdata.valid & !resp_cut & ((rs_rdata.qpi != c4_qp[QPI_W-1:0]) | c4_stale);
+  assign c4_foreign = !resp_cut & ((rs_rdata.qpi != c4_qp[QPI_W-1:0]) | c4_stale);
 
   // RESPONSE AHEAD OF ITS SEND
   // A response whose tag was still ahead of its Send when the tag's beat came in, or whose tag
@@ -452,7 +452,10 @@
 
   // CYCLE 5: RESPONSE ACCEPTED OR REFUSED
   // A refused or early response leaves the marker queue without going on to retirement, and
-  // only a refusal by the owner check is counted with the access drops.
+  // only a refusal by the owner check is counted with the access drops. A response whose region
+  // already has a pending-invalidate entry is a copy of the response that made it, since a tag
+  // starts a new task only after that entry is gone. It makes no entry of its own, so none
+  // outlives the task's invalidate, and it goes on to be dropped as its task is answered.
   logic c5_refused;
   logic c5_foreign;
   logic c6_refused;
@@ -466,7 +469,7 @@
       c6_refused <= 1'b0;
       c7_refused <= 1'b0;
     end else begin
-      resp_accept_valid <= c4_response & rs_rdata.valid & !c4_foreign & !c4_early_now & !resp_cut;
+      resp_accept_valid <= c4_response & rs_rdata.valid & !c4_foreign & !c4_early_now & !resp_cut & !c4_pending;
       c5_refused <= c4_response & (c4_foreign | c4_early_now | resp_cut);
       c5_foreign <= c4_response & c4_foreign;
       c6_refused <= c5_refused;
--- a/rtl/resp_ctrl.sv
+++ b/rtl/resp_ctrl.sv
@@ -719,6 +719,18 @@
 
   assign cpl_data = cpl_word;
 
+  // A tag starts its next task only after the entry of its last response has left, so no entry
+  // outlives its task.
+  logic [PEND_DEPTH-1:0] pend_of_start;
+
+  always_comb begin
+    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
+      pend_of_start[entry] = pend_valid[entry] && pend_entry[entry] == start_tag;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) start_valid |-> pend_of_start == '0);
+
   // QUEUE LIMITS
   assert property (@(posedge clk) disable iff (!rst_n) resp_accept_valid |-> pend_valid != '1);
   assert property (@(posedge clk) disable iff (!rst_n)
