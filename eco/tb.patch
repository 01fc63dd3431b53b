diff --git a/tb/ref_model.sv b/tb/ref_model.sv
index f9134e4..e498861 100644
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -18,6 +18,7 @@ package ref_model;
     logic [7:0] attr;                       // TASK_ATTR in use at acceptance
     bit sent;
     longint sent_cycle;                     // cycle in which the last beat of its Send was taken
+    longint offered_cycle;                  // first cycle in which its Send was offered on tx_
     bit live;                               // holds its task context, no response or flush yet
     bit region_valid;
     bit answered;
@@ -48,6 +49,7 @@ package ref_model;
       attr = 0;
       sent = 0;
       sent_cycle = -1;
+      offered_cycle = -1;
       live = 0;
       region_valid = 0;
       answered = 0;
@@ -119,6 +121,7 @@ package ref_model;
     int retired_upto;                       // every packet below this id has retired
 
     int counts[CNT_COUNT];
+    int loose[CNT_COUNT];                   // events that the engine may or may not have counted
     int errors;
     int quiet;                              // failures printed in full before going quiet
     bit verbose;                            // print every drop and burst
@@ -156,6 +159,7 @@ package ref_model;
       unretired.delete();
       retired_upto = 0;
       foreach (counts[i]) counts[i] = 0;
+      foreach (loose[i]) loose[i] = 0;
       sends = 0;
       completions = 0;
       placed_packets = 0;
@@ -165,12 +169,24 @@ package ref_model;
 
     function void clear_counter(int index);
       counts[index] = 0;
+      loose[index] = 0;
     endfunction
 
     function int counter_value(int index);
       return (counts[index] > 65535) ? 65535 : counts[index];
     endfunction
 
+    function bit counter_fits(int index, longint value);
+      longint top = longint'(counts[index]) + longint'(loose[index]);
+      return value >= longint'(counter_value(index)) && value <= ((top > 65535) ? 65535 : top);
+    endfunction
+
+    // A counter read within its range becomes exact, so that later reads are judged from it.
+    function void settle_counter(int index, int value);
+      counts[index] = value;
+      loose[index] = 0;
+    endfunction
+
     // COMMAND PATH
 
     function int allocate_tag();
@@ -297,6 +313,11 @@ package ref_model;
       return 76 + 4 * t.cmd.ahs_words();
     endfunction
 
+    // ITT bits [18:11] carry the region key, the low byte of the STag, or 0 without a region.
+    function logic [31:0] initiator_task_tag(task_state t);
+      return {13'b0, t.has_region ? t.stag[7:0] : 8'h00, 11'(t.tag)};
+    endfunction
+
     function void expected_send(task_state t, ref logic [7:0] bytes[$]);
       bytes.delete();
       repeat (send_bytes(t)) bytes.push_back(8'h00);
@@ -306,12 +327,17 @@ package ref_model;
         put_be64(bytes, 20, 64'(t.fbo));
       end
       for (int i = 0; i < 48; i++) bytes[28 + i] = t.cmd.bhs[i];
-      put_be32(bytes, 28 + 16, 32'(t.tag));
+      put_be32(bytes, 28 + 16, initiator_task_tag(t));
       put_be32(bytes, 28 + 20, t.cmd.data_len);
       if (t.cmd.bhs[1][2:0] == 3'b000) bytes[29][2:0] = t.attr[2:0];
       for (int i = 0; i < 4 * t.cmd.ahs_words(); i++) bytes[76 + i] = t.cmd.ahs[i];
     endfunction
 
+    // The RS word of a region is written before its Send is offered.
+    function void send_offered(longint now);
+      if (send_queue.size() > 0 && send_queue[0].offered_cycle < 0) send_queue[0].offered_cycle = now;
+    endfunction
+
     function task_state tx_message(message m, longint now);
       task_state t;
       hdr_beat_t header;
@@ -475,27 +501,44 @@ package ref_model;
       return (index < p.arrived_bytes()) ? p.payload_byte(index) : 8'h00;
     endfunction
 
+    // An owner check refusal is counted, unless the RS word may not yet be valid because the
+    // region's Send was not offered before the tag cycle, or may still be valid because the
+    // region's invalidate may not have landed.
+    function void refuse(task_state t, packet p, string reason);
+      if (verbose) $display("model: packet %0d is a response to tag %0d refused by %s", p.id, t.tag, reason);
+      if (t.live && t.region_valid && t.offered_cycle >= 0 && t.offered_cycle <= p.tag_cycle) counts[CNT_RKEY]++;
+      else if (t.has_region) loose[CNT_RKEY]++;
+    endfunction
+
     function void respond(packet p);
       logic [31:0] itt;
       int tag;
       task_state t;
+      bit foreign;
+      bit stale;
+
+      // A response that ends before its tag beat names no task and is dropped.
+      if (p.payload_beats < 2) begin
+        if (verbose) $display("model: packet %0d is a response that ends before its tag beat", p.id);
+        return;
+      end
 
       for (int i = 0; i < 4; i++) itt[31 - 8 * i -: 8] = response_byte(p, 28 + 16 + i);
       tag = int'(itt[10:0]);
       if (!by_tag.exists(tag)) return;
       t = by_tag[tag];
-      if (!t.live || t.answered) return;
-
-      // A response from a QP that does not own the task touches nothing of it,
-      // and the owner check of a registered region counts it.
-      if (t.cmd.qp != p.hdr.dest_qp) begin
-        if (verbose) $display("model: packet %0d is a response from QP %h to tag %0d of QP %h", p.id,
-                              p.hdr.dest_qp, tag, t.cmd.qp);
-        if (t.has_region && t.region_valid) counts[CNT_RKEY]++;
+      foreign = t.cmd.qp != p.hdr.dest_qp;
+      stale = t.has_region && itt[18:11] != t.stag[7:0];
+
+      // A response from another QP, or with another key, touches nothing of a task with a
+      // region, and the owner check counts it. Without a region only the QP is compared.
+      if (t.has_region && (foreign || stale)) begin
+        refuse(t, p, foreign ? "its QP" : "its key");
         return;
       end
+      if (!t.live || t.answered || foreign) return;
 
-      // So does a response whose tag beat is in no later than the last beat of the task's Send.
+      // A response whose tag beat is in no later than the last beat of the task's Send is dropped too.
       if (!t.sent || t.sent_cycle >= p.tag_cycle) begin
         if (verbose) $display("model: packet %0d is a response to tag %0d ahead of its Send", p.id, tag);
         return;
diff --git a/tb/tb_pheasant.sv b/tb/tb_pheasant.sv
index f22945b..ec3902f 100644
--- a/tb/tb_pheasant.sv
+++ b/tb/tb_pheasant.sv
@@ -229,6 +229,7 @@ module tb_pheasant;
       tx_ready <= 1'b0;
       tx_current = null;
     end else begin
+      if (tx_valid && tx_sop && tx_current == null) model.send_offered(cycle);
       if (tx_valid && tx_ready) begin
         if (tx_hold && tx_pass > 0) tx_pass--;
         if (tx_sop) begin
@@ -802,7 +803,7 @@ module tb_pheasant;
                                             logic [7:0] status = 8'h00, logic [31:0] residual = 32'h0,
                                             int sense = 0, logic [23:0] qp = 24'hFFFFFF, logic [7:0] response = 8'hFF);
     packet p = new();
-    logic [31:0] itt = {21'($urandom()), 11'(t.tag)};
+    logic [31:0] itt = {13'($urandom()), t.has_region ? t.stag[7:0] : 8'h00, 11'(t.tag)};
     if (qp == 24'hFFFFFF) qp = t.cmd.qp;
     p.hdr.opcode = invalidate ? OP_SEND_ONLY_INV : OP_SEND_ONLY;
     p.hdr.dest_qp = qp;
@@ -989,8 +990,10 @@ module tb_pheasant;
     for (int i = 0; i < CNT_COUNT; i++) begin
       logic [31:0] value;
       apb_read(counter_address(i), value);
-      if (value !== 32'(model.counter_value(i)))
-        fail($sformatf("%s reads %0d, expected %0d", counter_name(i), value, model.counter_value(i)));
+      if (!model.counter_fits(i, longint'(value)))
+        fail($sformatf("%s reads %0d, expected %0d%s", counter_name(i), value, model.counter_value(i),
+                       (model.loose[i] > 0) ? $sformatf(" to %0d", model.counter_value(i) + model.loose[i]) : ""));
+      else model.settle_counter(i, int'(value));
     end
   endtask
 
@@ -1259,6 +1262,7 @@ module tb_pheasant;
 
     case_tag_cycle_sweep();
     case_short_response_tag_cycle();
+    case_reused_tag_faults(qp_number(56), qp_number(57));
   endtask
 
   // INVALIDATE
@@ -2005,6 +2009,7 @@ module tb_pheasant;
     errors_stale();
     errors_pages();
     errors_stale_in_flight();
+    case_reused_tag_faults(qp_number(196), qp_number(197));
   endtask
 
   // FLUSH
@@ -3036,7 +3041,8 @@ module tb_pheasant;
   // tag beat, or at its last beat when it ends before that beat. The tag cycle
   // is then set 12 cycles ahead and the Send's last beat is taken at the given
   // offset from it. A Write Only ahead of the response fills the region, and a
-  // task whose response the model drops is served its own one later.
+  // task whose response is dropped is served its own one later. A response
+  // that ends before its tag beat is dropped at every offset.
   task automatic tag_cycle_point(logic [23:0] qp, int beats, int offset);
     command c = read_command(qp, 4096, 0, 1);
     task_state t;
@@ -3081,9 +3087,9 @@ module tb_pheasant;
     if (p.tag_cycle != due || t.sent_cycle != due + offset)
       fail($sformatf("tag cycle %0d and Send's last beat in cycle %0d, planned %0d and %0d", p.tag_cycle,
                      t.sent_cycle, due, due + offset));
-    else if (t.answered != (offset < 0))
-      fail($sformatf("the model %s a response whose tag cycle is %0d cycles after the Send's last beat",
-                     t.answered ? "took" : "dropped", -offset));
+    else if (t.answered != (offset < 0 && beats >= 2))
+      fail($sformatf("the model %s a response of %0d payload beats whose tag cycle is %0d cycles after the Send's last beat",
+                     t.answered ? "took" : "dropped", beats, -offset));
 
     wait_cycles(150);
     if (!t.answered && !t.completed) rx_queue.push_back(response_packet(t, 1'b0, 32'h0, 8'h02, 32'(512 + offset)));
@@ -3096,24 +3102,197 @@ module tb_pheasant;
     for (int offset = -3; offset <= 3; offset++) tag_cycle_point(qp_number(47 + offset), 3, offset);
   endtask
 
-  // A short response's padded tag is zero, so each point starts from a clk
-  // reset, after which the first task takes tag 0. The counters are read first
-  // because the reset clears them.
+  // A short response would name tag 0 if it were padded, so each point starts
+  // from a clk reset, after which the first task takes tag 0. The counters are
+  // read first because the reset clears them.
   task automatic case_short_response_tag_cycle();
     int payload_beats[4] = '{0, 0, 1, 1};
     int offsets[4] = '{-1, 0, -1, 0};
     foreach (payload_beats[i]) begin
-      drain();
-      check_counters();
-      assert_clk_reset();
-      wait_cycles(20);
-      release_clk_reset();
-      wait_cycles(300);
-      wait_loaded();
+      restart_clk();
       tag_cycle_point(qp_number(52), payload_beats[i], offsets[i]);
     end
   endtask
 
+  task automatic restart_clk();
+    drain(5000);
+    check_counters();
+    assert_clk_reset();
+    wait_cycles(20);
+    release_clk_reset();
+    wait_cycles(300);
+    wait_loaded();
+  endtask
+
+  // RANDOM BACKPRESSURE
+  // Stalls of tx_ready, both AXI4 write channels and cpl_ready, late B
+  // responses, and idle gaps ahead of rx_ packets.
+  function automatic void random_stalls(bit on);
+    tx_ready_percent = on ? int'($urandom_range(80, 30)) : 100;
+    aw_ready_percent = on ? int'($urandom_range(80, 30)) : 100;
+    w_ready_percent = on ? int'($urandom_range(80, 30)) : 100;
+    cpl_ready_percent = on ? int'($urandom_range(70, 20)) : 100;
+    b_delay_min = 0;
+    b_delay_max = on ? int'($urandom_range(80, 20)) : 4;
+  endfunction
+
+  task automatic push_gapped(ref packet list[$]);
+    foreach (list[i]) begin
+      list[i].gap = int'($urandom_range(6));
+      rx_queue.push_back(list[i]);
+    end
+    list.delete();
+  endtask
+
+  // Every packet in so far has been judged and has retired, and a completion
+  // that it caused had time to come out. A miss is reported and the case goes
+  // on, so that its own checks still report.
+  task automatic wait_settled(int limit = 5000);
+    int waited = 0;
+    while (!(placement_idle() && rx_backlog.size() == 0 && model.retired_upto == model.packet_count) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= limit) fail($sformatf("packet %0d never retired", model.retired_upto));
+    wait_cycles(200);
+  endtask
+
+  task automatic expect_event_counts(int rkey_fail, int unknown_pkt, string after);
+    logic [31:0] rkey_value;
+    logic [31:0] unknown_value;
+    apb_idle(24);
+    apb_read(ADDR_RKEY_FAIL, rkey_value);
+    apb_read(ADDR_UNKNOWN_PKT, unknown_value);
+    if (rkey_value != 32'(rkey_fail) || unknown_value != 32'(unknown_pkt))
+      fail($sformatf("after %s RKEY_FAIL reads %0d and UNKNOWN_PKT %0d, expected %0d and %0d", after,
+                     rkey_value, unknown_value, rkey_fail, unknown_pkt));
+  endtask
+
+  // SHORT RESPONSES FOR A LIVE TAG 0
+  // After a clk reset the first task takes tag 0 and the second tag 1. Between
+  // the Writes of the tag-0 task come two responses of its QP, one ending on
+  // its header beat and one on its first payload beat, and one of the tag-1
+  // task's QP ending on its first payload beat. None names a task, so the
+  // tag-0 task completes only on its own response, and only UNKNOWN_PKT counts
+  // them.
+  task automatic case_short_responses_live_tag(logic [23:0] qp, logic [23:0] other);
+    command c[2];
+    task_state first[2];
+    packet list[$];
+    packet cut[3];
+    int cut_beats[3] = '{0, 1, 1};
+
+    restart_clk();
+    random_stalls(1'b1);
+    c[0] = read_command(qp, 8192, int'($urandom_range(4095)), 2);
+    c[1] = read_command(other, 4096, int'($urandom_range(4095)), 1);
+    foreach (c[i]) issue(c[i]);
+    foreach (c[i]) wait_sent(c[i].handle, first[i]);
+    if (first[0].tag != 0 || first[1].tag != 1)
+      abort_run($sformatf("tasks after a clk reset took tags %0d and %0d", first[0].tag, first[1].tag));
+
+    foreach (cut[i]) begin
+      cut[i] = response_packet(first[0], i == 1, first[0].stag, 8'h00, 32'(i), 0, (i == 2) ? other : qp);
+      cut[i].payload_beats = cut_beats[i];
+      cut[i].last_mty = 0;
+    end
+    build_message(list, first[0], 1024, 0, 8192);
+    list.insert(6, cut[2]);
+    list.insert(6, cut[1]);
+    list.insert(3, cut[0]);
+    push_gapped(list);
+    wait_settled();
+    if (first[0].completed)
+      fail($sformatf("the tag-0 task of handle %0d completed on a response that ended before its tag beat", c[0].handle));
+
+    list.push_back(response_packet(first[0], 1'b1, first[0].stag, 8'h00, 32'h0000_0A0A));
+    list.push_back(only_packet(first[1], 0, 4096));
+    list.push_back(response_packet(first[1], 1'b0, 32'h0, 8'h00, 32'h0000_1B1B));
+    push_gapped(list);
+    foreach (c[i]) wait_completed(c[i].handle);
+    drain(5000);
+    random_stalls(1'b0);
+    foreach (first[i]) check_region(first[i], 0, int'(first[i].length));
+    expect_event_counts(0, 3, "three responses that ended before their tag beat");
+    check_counters();
+  endtask
+
+  // LATE RESPONSES FOR THE NEXT KEY
+  // After a clk reset two tasks take tags 0 and 1 and complete. The tags come
+  // back after one pass over the tags, on the same QPs and with the next keys.
+  // A late copy of each first task's response arrives once the next task's
+  // Send has left, ahead of its Writes for tag 0 and between them for tag 1.
+  // The owner check refuses both on their key.
+  task automatic case_late_responses_next_key(logic [23:0] qp, logic [23:0] other);
+    command c[2];
+    task_state first[2];
+    task_state next[2];
+    packet late[2];
+    packet list[$];
+    int free_tags = 0;
+
+    restart_clk();
+    c[0] = read_command(qp, 4096, int'($urandom_range(4095)), 1);
+    c[1] = read_command(other, 4096, int'($urandom_range(4095)), 1);
+    foreach (c[i]) issue(c[i]);
+    foreach (c[i]) wait_sent(c[i].handle, first[i]);
+    if (first[0].tag != 0 || first[1].tag != 1)
+      abort_run($sformatf("tasks after a clk reset took tags %0d and %0d", first[0].tag, first[1].tag));
+    rx_queue.push_back(only_packet(first[0], 0, 4096));
+    rx_queue.push_back(response_packet(first[0], 1'b1, first[0].stag, 8'h00, 32'h0000_0A0A));
+    rx_queue.push_back(only_packet(first[1], 0, 4096));
+    rx_queue.push_back(response_packet(first[1], 1'b0, 32'h0, 8'h00, 32'h0000_1B1B));
+    foreach (c[i]) wait_completed(c[i].handle);
+
+    for (int tag = model.next_tag; tag != 0; tag = (tag + 1) % TAGS)
+      if (!model.by_tag.exists(tag)) free_tags++;
+    for (int i = 0; i < free_tags; i++) begin
+      command d = nodata_command(qp_number(239));
+      d.data_out = 1'b1;
+      issue(d);
+      if (cmd_queue.size() > 64) wait_cycles(100);
+    end
+    wait_all_completed();
+
+    random_stalls(1'b1);
+    foreach (c[i]) begin
+      c[i] = read_command(first[i].cmd.qp, 8192, int'($urandom_range(4095)), 2);
+      issue(c[i]);
+    end
+    foreach (c[i]) wait_sent(c[i].handle, next[i]);
+    foreach (next[i])
+      if (next[i].tag != first[i].tag || next[i].stag[7:0] == first[i].stag[7:0])
+        abort_run($sformatf("tag %0d came back as tag %0d with STag %h after %h", first[i].tag, next[i].tag,
+                            next[i].stag, first[i].stag));
+
+    late[0] = response_packet(first[0], 1'b1, first[0].stag, 8'h00, 32'h0000_0A0A);
+    late[1] = response_packet(first[1], 1'b0, 32'h0, 8'h00, 32'h0000_1B1B);
+    list.push_back(late[0]);
+    build_message(list, next[0], 1024, 0, 8192);
+    build_message(list, next[1], 2048, 0, 8192);
+    list.insert(list.size() - 2, late[1]);
+    push_gapped(list);
+    wait_settled();
+    foreach (next[i])
+      if (next[i].completed)
+        fail($sformatf("the next task of tag %0d completed on the late response of the first", next[i].tag));
+
+    list.push_back(response_packet(next[0], 1'b0));
+    list.push_back(response_packet(next[1], 1'b1, next[1].stag));
+    push_gapped(list);
+    foreach (c[i]) wait_completed(c[i].handle);
+    drain(5000);
+    random_stalls(1'b0);
+    foreach (next[i]) check_region(next[i], 0, 8192);
+    expect_event_counts(2, 0, "two late responses with the previous key");
+    check_counters();
+  endtask
+
+  task automatic case_reused_tag_faults(logic [23:0] qp, logic [23:0] other);
+    case_short_responses_live_tag(qp, other);
+    case_late_responses_next_key(qp, other);
+  endtask
+
   // LATE RESPONSES IN FLIGHT
   // A late response of a tag's first owner waits in retirement behind a
   // helper's Write with slow B responses. The tag's next owner waits at intake
@@ -3274,7 +3453,7 @@ module tb_pheasant;
       "flush": return 300.0;
       "resets": return 50.0;
       "invalidate": return 30.0;
-      "ordering": return 24.0;
+      "ordering": return 45.0;
       "random": return 60.0;
       default: return 12.0;
     endcase
