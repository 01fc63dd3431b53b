// Command descriptor intake with task tags, queued-command slots and data-in admission.
module cmd_intake
  import iser_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic engine_ready,
  input  cfg_t cfg,

  // DESCRIPTOR PORT
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic cmd_last,

  // TASK AND FLUSH TOKENS
  output logic task_valid,
  input  logic task_ready,
  output task_t task_word,
  output logic flush_valid,
  input  logic flush_ready,
  output logic [QP_W-1:0] flush_qp,

  // QC READ PORT
  input  logic qc_rd_req,
  input  logic [SLOT_W-1:0] qc_rd_slot,
  output logic qc_rd_gnt,
  output logic qc_rd_valid,
  output logic [1023:0] qc_rd_data,

  // RELEASES
  input  logic slot_free_valid,
  input  logic [SLOT_W-1:0] slot_free_slot,
  input  logic tag_free_valid,
  input  logic [TAG_W-1:0] tag_free_tag,
  input  logic [QP_W-1:0] tag_free_qp,
  input  logic tag_free_data_in
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int TAG_WORDS = (1 << TAG_W) / 32;

  function automatic logic [4:0] lowest_set32(input logic [31:0] bits);
    lowest_set32 = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set32 = 5'(i);
      end
    end
  endfunction

  function automatic logic [SLOT_W-1:0] lowest_set_slot(input logic [SLOTS-1:0] bits);
    lowest_set_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set_slot = SLOT_W'(i);
      end
    end
  endfunction

  function automatic logic [TRACKER_DEPTH-1:0] lowest_onehot(input logic [TRACKER_DEPTH-1:0] bits);
    lowest_onehot = bits & (~bits + 1'b1);
  endfunction

  // PORT REGISTERS
  logic port_gclk;
  logic port_valid;
  logic port_arrived;
  logic [255:0] port_data;
  logic port_last;

  // Load whenever ready so that the pins see only a flop, and hold while ready is low.
  clock_gate u_port_gate (
    .clk(clk),
    .enable(cmd_ready),
    .test_enable(test_enable),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_data <= cmd_data;
    port_last <= cmd_last;
  end

  // SKID AND HEAD
  logic skid_gclk;
  logic skid_valid;
  logic skid_load;
  logic [255:0] skid_data;
  logic skid_last;
  logic head_valid;
  logic [255:0] head_data;
  logic head_last;
  logic take;

  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;

  // The skid fills only while ready is high, so it is always empty then.
  assign skid_load = cmd_ready & port_valid & !take;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gclk(skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= port_data;
    skid_last <= port_last;
  end

  logic skid_valid_next;

  assign skid_valid_next = skid_valid ? !take : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_arrived <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= cmd_ready ? cmd_valid : (port_valid & !(take & !skid_valid));
      port_arrived <= cmd_valid & cmd_ready;
      skid_valid <= skid_valid_next;
    end
  end

  // DESCRIPTOR BOUNDARY AT THE PORT
  // Beats of the descriptor now arriving, counted from the registered arrivals.
  logic [1:0] arrive_count;
  logic [1:0] arrive_now;
  logic maybe_start;
  logic can_start;

  assign arrive_now = !port_arrived ? arrive_count :
                      port_last ? 2'd0 :
                      (arrive_count == 2'd3) ? 2'd3 : arrive_count + 2'd1;

  // The next beat can open a descriptor after beat 3 or between descriptors.
  assign maybe_start = (arrive_now == 2'd0) | (cmd_ready & (arrive_now == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_count <= '0;
      cmd_ready <= 1'b0;
    end else begin
      arrive_count <= arrive_now;
      cmd_ready <= engine_ready & cfg.enable & !skid_valid_next & (!maybe_start | can_start);
    end
  end

  // BEAT CONSUMER
  logic [2:0] beat_index;               // 4 and above: beats past a missing cmd_last
  logic first_beat;
  logic take_first;
  logic take_last;
  logic malformed_end;
  logic start_ok;
  logic qc_gnt;
  logic next_tag_valid;
  logic next_slot_valid;
  logic f_valid;
  logic release_token;

  assign first_beat = beat_index == 3'd0;
  assign start_ok = next_tag_valid & next_slot_valid & (!f_valid | release_token);

  // A QC read takes the cycle of its grant and the beat waits in the skid.
  assign take = head_valid & !qc_gnt & (!first_beat | start_ok);
  assign take_first = take & first_beat;
  assign take_last = take & head_last;
  assign malformed_end = take_last & (beat_index != 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (take) begin
      if (head_last) begin
        beat_index <= '0;
      end else if (beat_index != 3'd4) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // BEAT 0 DECODE
  logic [7:0] head_opcode;
  logic head_scsi;
  logic head_flush;
  logic head_window;
  logic head_nonzero;
  logic head_data_in;
  logic head_data_out;
  logic [7:0] head_status;
  logic head_counted;

  assign head_opcode = head_data[7:0];
  assign head_data_in = head_data[8];
  assign head_data_out = head_data[9];
  assign head_scsi = head_opcode == CMD_SCSI;
  assign head_flush = head_opcode == CMD_FLUSH;
  assign head_window = head_data[87:64+QPI_W] == cfg.qp_base;
  assign head_nonzero = (head_data[127:96] != '0) & (head_data[31:16] != '0);
  assign head_status = (!head_scsi | !head_window) ? ST_BAD_OPCODE :
                       head_data_out ? ST_DATA_OUT : ST_OK;
  assign head_counted = head_scsi & head_window & !head_data_out & head_data_in & head_nonzero;

  // BEAT 1 DECODE
  // A TotalAHSLength (BHS byte 4) above 12 words fails the command here, before its token leaves,
  // so that no scatter list is fetched and no region is registered for a command that is never sent.
  // The flag takes effect a cycle after beat 1 to keep it off the head mux path. A four-beat
  // descriptor cannot complete before then, and a shorter one has already failed.
  logic ahs_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahs_long <= 1'b0;
    end else begin
      ahs_long <= take & (beat_index == 3'd1) & (head_data[39:32] > 8'd12);
    end
  end

  // DESCRIPTOR FIELDS
  logic field_gclk;
  logic [TAG_W-1:0] f_tag;
  logic [SLOT_W-1:0] f_slot;
  logic [QP_W-1:0] f_qp;
  logic [31:0] f_handle;
  logic [31:0] f_len;
  logic [63:0] f_sgl_addr;
  logic [15:0] f_sgl_count;
  logic f_window;
  logic [TRACKER_DEPTH-1:0] f_hit;      // QP table entry already held by this QP
  logic [TAG_W-1:0] next_tag;
  logic [SLOT_W-1:0] next_slot;
  logic [QPI_W-1:0] entry_qpi [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_live;

  clock_gate u_field_gate (
    .clk(clk),
    .enable(take_first),
    .test_enable(test_enable),
    .gclk(field_gclk)
  );

  always_ff @(posedge field_gclk) begin
    f_tag <= next_tag;
    f_slot <= next_slot;
    f_qp <= head_data[87:64];
    f_handle <= head_data[63:32];
    f_len <= head_data[127:96];
    f_sgl_addr <= head_data[191:128];
    f_sgl_count <= head_data[31:16];
    f_window <= head_window;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      f_hit[i] <= entry_live[i] & (entry_qpi[i] == head_data[64+QPI_W-1:64]);
    end
  end

  // DESCRIPTOR STATE
  logic f_done;
  logic f_flush;
  logic f_counted;
  logic f_has_tag;
  logic [7:0] f_status;
  logic f_complete;
  logic issue_task;
  logic issue_flush;
  logic drop_flush;
  logic late_take;
  logic qp_room;
  logic slots_all_free;

  assign f_complete = f_valid & f_done & !task_valid & !flush_valid;
  assign issue_task = f_complete & !f_flush & (!f_counted | qp_room);
  assign issue_flush = f_complete & f_flush & f_window & slots_all_free;
  assign drop_flush = f_complete & f_flush & !f_window;
  assign release_token = (task_valid & task_ready) | (flush_valid & flush_ready) | drop_flush;

  // A flush opcode with a bad length completes as a task, so it takes its tag and slot now.
  assign late_take = issue_task & !f_has_tag;

  // Ready falls while a complete descriptor waits for QP table room or for the command path to drain.
  assign can_start = next_tag_valid & next_slot_valid &
                     !(f_complete & !issue_task & !issue_flush & !drop_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_done <= 1'b0;
      task_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      f_valid <= take_first | (f_valid & !release_token);
      f_done <= take_first ? head_last : (f_done | take_last);
      task_valid <= issue_task | (task_valid & !task_ready);
      flush_valid <= issue_flush | (flush_valid & !flush_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (malformed_end) begin
      f_status <= ST_BAD_OPCODE;
      f_counted <= 1'b0;
      f_flush <= 1'b0;
    end else if (take_first) begin
      f_status <= head_status;
      f_counted <= head_counted;
      f_flush <= head_flush;
    end else if (ahs_long) begin
      f_status <= ST_BAD_OPCODE;
      f_counted <= 1'b0;
    end

    if (take_first) begin
      f_has_tag <= !head_flush;
    end else if (late_take) begin
      f_has_tag <= 1'b1;
    end
  end

  assign task_word.tag = f_tag;
  assign task_word.slot = f_slot;
  assign task_word.qp = f_qp;
  assign task_word.qpi = f_qp[QPI_W-1:0];
  assign task_word.handle = f_handle;
  assign task_word.data_len = f_len;
  assign task_word.sgl_addr = f_sgl_addr;
  assign task_word.sgl_count = f_sgl_count;
  assign task_word.data_in = f_counted;
  assign task_word.status = f_status;
  assign flush_qp = f_qp;

  // TAG ALLOCATION
  logic [31:0] tag_map [TAG_WORDS];     // 1 = free
  logic [TAG_W-1:0] scan_ptr;
  logic [31:0] scan_word;
  logic [TAG_W-6:0] scan_word_at;
  logic scan_eval;
  logic [31:0] scan_masked;
  logic scan_found;
  logic [TAG_W-1:0] found_tag;
  logic tag_take;

  assign tag_take = (take_first & !head_flush) | late_take;

  // The word read a cycle ago is used only while the pointer still names it.
  assign scan_eval = !next_tag_valid & (scan_word_at == scan_ptr[TAG_W-1:5]);
  assign scan_masked = scan_word & ('1 << scan_ptr[4:0]);
  assign scan_found = scan_eval & (scan_masked != '0);
  assign found_tag = {scan_ptr[TAG_W-1:5], lowest_set32(scan_masked)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr <= '0;
      scan_word <= '1;
      scan_word_at <= '0;
      next_tag_valid <= 1'b0;
    end else begin
      scan_word <= tag_map[scan_ptr[TAG_W-1:5]];
      scan_word_at <= scan_ptr[TAG_W-1:5];
      if (scan_found) begin
        scan_ptr <= found_tag + 1'b1;
      end else if (scan_eval) begin
        scan_ptr <= {scan_ptr[TAG_W-1:5] + 1'b1, 5'd0};
      end
      next_tag_valid <= scan_found | (next_tag_valid & !tag_take);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_found) begin
      next_tag <= found_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < TAG_WORDS; w++) begin
        tag_map[w] <= '1;
      end
    end else begin
      if (scan_found) begin
        tag_map[scan_ptr[TAG_W-1:5]][lowest_set32(scan_masked)] <= 1'b0;
      end
      if (tag_free_valid) begin
        tag_map[tag_free_tag[TAG_W-1:5]][tag_free_tag[4:0]] <= 1'b1;
      end
    end
  end

  // SLOT ALLOCATION
  logic [SLOTS-1:0] slot_map;           // 1 = free
  logic slot_take;
  logic [SLOT_W-1:0] slot_take_index;

  assign slot_take = tag_take;
  assign slot_take_index = late_take ? f_slot : next_slot;
  assign slots_all_free = &slot_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_map <= '1;
      next_slot_valid <= 1'b0;
    end else begin
      if (slot_take) begin
        slot_map[slot_take_index] <= 1'b0;
      end
      if (slot_free_valid) begin
        slot_map[slot_free_slot] <= 1'b1;
      end
      next_slot_valid <= (slot_map != '0) & !slot_take;
    end
  end

  // The pick lags the map by a cycle, which the valid bit covers after each take.
  always_ff @(posedge clk) begin
    next_slot <= lowest_set_slot(slot_map);
  end

  // QP TABLE
  logic [11:0] entry_count [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_alloc;
  logic [TRACKER_DEPTH-1:0] entry_inc;
  logic [TRACKER_DEPTH-1:0] entry_dec;
  logic table_hit;

  assign table_hit = f_hit != '0;
  assign entry_alloc = lowest_onehot(~entry_live);
  assign qp_room = table_hit | (entry_live != '1);

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
    assign entry_live[e] = entry_count[e] != '0;
    assign entry_inc[e] = issue_task & f_counted & (table_hit ? f_hit[e] : entry_alloc[e]);
    assign entry_dec[e] = tag_free_valid & tag_free_data_in & entry_live[e] &
                          (entry_qpi[e] == tag_free_qp[QPI_W-1:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[e] <= '0;
      end else if (entry_inc[e] != entry_dec[e]) begin
        entry_count[e] <= entry_inc[e] ? entry_count[e] + 12'd1 : entry_count[e] - 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_inc[e] & !table_hit) begin
        entry_qpi[e] <= f_qp[QPI_W-1:0];
      end
    end
  end

  // QUEUED COMMANDS
  logic [SLOT_W-1:0] qc_addr;
  logic [255:0] bank_rdata [4];
  logic read_wait;
  logic read_gclk;

  assign qc_addr = qc_gnt ? qc_rd_slot : (first_beat ? next_slot : f_slot);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = take & (beat_index == 3'(bank));

    sram_64x256 u_sram (
      .clk(clk),
      .ce(bank_write | qc_gnt),
      .we(bank_write),
      .addr(qc_addr),
      .wdata(head_data),
      .rdata(bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qc_gnt <= 1'b0;
      read_wait <= 1'b0;
      qc_rd_valid <= 1'b0;
    end else begin
      qc_gnt <= qc_rd_req & !qc_gnt;
      read_wait <= qc_gnt;
      qc_rd_valid <= read_wait;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_wait),
    .test_enable(test_enable),
    .gclk(read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    qc_rd_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  assign qc_rd_gnt = qc_gnt;

endmodule
