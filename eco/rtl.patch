--- a/rtl/hdr_build.sv
+++ b/rtl/hdr_build.sv
@@ -237,7 +237,7 @@
   logic [255:0] beat_data;
 
   always_comb begin
-    bhs = {qc_rd_data.bhs_tail, swap32(slot_len), swap32({{(32 - TAG_W){1'b0}}, tok_tag}), qc_rd_data.bhs_head};
+    bhs = {qc_rd_data.bhs_tail, swap32(slot_len), swap32({{(32 - KEY_W - TAG_W){1'b0}}, tok_stag[KEY_W-1:0], tok_tag}), qc_rd_data.bhs_head};
     if (bhs[10:8] == 3'd0) begin
       bhs[10:8] = cfg.tx_opcode_flags;
     end
--- a/rtl/pheasant_iser.sv
+++ b/rtl/pheasant_iser.sv
@@ -262,6 +262,8 @@
   logic [2:0] hdr_class;
   logic resp_info_valid;
   logic [TAG_W-1:0] resp_itt;
+  logic [KEY_W-1:0] resp_itt_key;
+  logic resp_cut;
   logic resp_itt_load;
   logic resp_early;
   logic reg_task_busy;
@@ -589,6 +591,8 @@
     .hdr_class(hdr_class),
     .resp_info_valid(resp_info_valid),
     .resp_itt(resp_itt),
+    .resp_itt_key(resp_itt_key),
+    .resp_cut(resp_cut),
     .resp_itt_load(resp_itt_load),
     .resp_scsi_status(resp_scsi_status),
     .resp_response(resp_response),
@@ -642,6 +646,9 @@
     .hdr_class(hdr_class),
     .resp_info_valid(resp_info_valid),
     .resp_itt(resp_itt),
+    .resp_itt_key(resp_itt_key),
+    .resp_cut(resp_cut),
+    .resp_itt_load(resp_itt_load),
     .resp_scsi_status(resp_scsi_status),
     .resp_response(resp_response),
     .resp_residual(resp_residual),
--- a/rtl/place_addr.sv
+++ b/rtl/place_addr.sv
@@ -15,6 +15,9 @@
   input  logic [2:0] hdr_class,
   input  logic resp_info_valid,
   input  logic [TAG_W-1:0] resp_itt,
+  input  logic [KEY_W-1:0] resp_itt_key,
+  input  logic resp_cut,
+  input  logic resp_itt_load,
   input  logic [7:0] resp_scsi_status,
   input  logic [7:0] resp_response,
   input  logic [31:0] resp_residual,
@@ -331,12 +334,18 @@
   end
 
   // CYCLE 4: OWNER CHECK OF A RESPONSE
-  // A response from a QP that does not own its tag's valid region is refused here, before
-  // it enters the pending list or reaches the task. A task without a region has an invalid
-  // RS word, so its response goes on to resp_ctrl, which matches the QP with the task's.
+  // A response from a QP that does not own its tag's valid region, or whose ITT key is not the
+  // region's, is refused here, before it enters the pending list or reaches the task. A task
+  // without a region has an invalid RS word, so its response goes on to resp_ctrl, which
+  // matches the QP with the task's. A response that ended before its tag beat names no task
+  // and is dropped uncounted here, since rx_parse has counted it.
+  // The key and cut flag are read from rx_parse, which holds them until the next tag beat.
+  // That beat is at least three beats behind this one's, so it is never loaded before cycle 5.
   logic c4_foreign;
+  logic c4_stale;
 
-  assign c4_foreign = rs_rdata.valid & (rs_rdata.qpi != c4_qp[QPI_W-1:0]);
+  assign c4_stale = rs_rdata.key != resp_itt_key;
+  assign c4_foreign = rs_rdata.valid & !resp_cut & ((rs_rdata.qpi != c4_qp[QPI_W-1:0]) | c4_stale);
 
   // RESPONSE AHEAD OF ITS SEND
   // A response whose tag was still ahead of its Send when the tag's beat came in, or whose tag
@@ -457,8 +466,8 @@
       c6_refused <= 1'b0;
       c7_refused <= 1'b0;
     end else begin
-      resp_accept_valid <= c4_response & rs_rdata.valid & !c4_foreign & !c4_early_now;
-      c5_refused <= c4_response & (c4_foreign | c4_early_now);
+      resp_accept_valid <= c4_response & rs_rdata.valid & !c4_foreign & !c4_early_now & !resp_cut;
+      c5_refused <= c4_response & (c4_foreign | c4_early_now | resp_cut);
       c5_foreign <= c4_response & c4_foreign;
       c6_refused <= c5_refused;
       c7_refused <= c6_refused;
@@ -736,6 +745,7 @@
 
   // PIPELINE ASSUMPTIONS
   assert property (@(posedge clk) disable iff (!rst_n) !(hdr_valid & resp_info_valid));
+  assert property (@(posedge clk) disable iff (!rst_n) resp_itt_load |-> !(c3_response | c4_response));
   assert property (@(posedge clk) disable iff (!rst_n) rs_rvalid == (c4_kind.first | c4_kind.only | c4_response));
   assert property (@(posedge clk) disable iff (!rst_n) pl_rvalid == is_write(c7_kind));
   assert property (@(posedge clk) disable iff (!rst_n) !(is_write(c7_kind) & aw_next_valid));
--- a/rtl/rx_parse.sv
+++ b/rtl/rx_parse.sv
@@ -29,6 +29,8 @@
   // RESPONSE FIELDS
   output logic resp_info_valid,
   output logic [TAG_W-1:0] resp_itt,
+  output logic [KEY_W-1:0] resp_itt_key,
+  output logic resp_cut,
   output logic resp_itt_load,
   output logic [7:0] resp_scsi_status,
   output logic [7:0] resp_response,
@@ -236,6 +238,8 @@
     end
     if (parse & (send_index == 2'd1)) begin
       resp_itt <= {payload_data[114:112], payload_data[127:120]};
+      resp_itt_key <= {payload_data[106:104], payload_data[119:115]};
+      resp_cut <= pad;
     end
     if (parse & (send_index == 2'd2)) begin
       resp_residual <= {payload_data[71:64], payload_data[79:72], payload_data[87:80], payload_data[95:88]};
