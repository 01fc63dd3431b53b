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
  output logic flush_held,
  output logic flush_valid,
  input  logic flush_ready,
  output logic [QP_W-1:0] flush_qp,

  // FLUSH CANCELS
  output logic [(1 << SLOT_W)-1:0] cancel_slots,
  input  logic commit_valid,
  input  logic [SLOT_W-1:0] commit_slot,

  // COMPLETIONS WITHOUT A TAG
  output logic refuse_valid,
  input  logic refuse_ready,
  output logic [31:0] refuse_handle,
  output logic [7:0] refuse_status,

  // QC READ PORT
  input  logic qc_rd_req,
  input  logic [SLOT_W-1:0] qc_rd_slot,
  output logic qc_rd_gnt,
  output logic qc_rd_valid,
  output qc_read_t qc_rd_data,

  // RELEASES
  input  logic slot_free_valid,
  input  logic [SLOT_W-1:0] slot_free_slot,
  input  logic tag_free_valid,
  input  logic [TAG_W-1:0] tag_free_tag,
  input  logic [QPI_W-1:0] tag_free_qpi,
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
  logic f_valid;
  logic f_counted;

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
  logic head_flush;
  logic refuse_now;
  logic [2:0] beat_index;               // 4 and above: beats past a missing cmd_last
  logic first_beat;
  logic take_first;
  logic take_last;
  logic malformed_end;
  logic start_ok;
  logic qc_gnt;
  logic task_gnt;
  logic task_start;
  logic next_tag_valid;
  logic next_slot_valid;
  logic release_token;

  assign first_beat = beat_index == 3'd0;

  // Tags are given later, when the command leaves the queue. A flush needs no slot, and a
  // descriptor that has waited too long for one, or that finds no slot behind a refusal, is
  // taken without it.
  assign start_ok = (head_flush | next_slot_valid | refuse_now) & (!f_valid | release_token);

  // A QC read takes the cycle of its grant and the beat waits in the skid.
  assign take = head_valid & !qc_gnt & !(task_gnt & first_beat) & (!first_beat | start_ok);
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
  logic head_window;
  logic head_nonzero;
  logic head_data_in;
  logic head_data_out;
  logic head_counted;

  assign head_opcode = head_data[7:0];
  assign head_data_in = head_data[8];
  assign head_data_out = head_data[9];
  assign head_scsi = head_opcode == CMD_SCSI;
  assign head_flush = head_opcode == CMD_FLUSH;
  assign head_window = head_data[87:64+QPI_W] == cfg.qp_base;
  assign head_nonzero = (head_data[127:96] != '0) & (head_data[31:16] != '0);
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
  // The rest of beat 0 stays in QC and is read back when the task leaves.
  logic field_gclk;
  logic [SLOT_W-1:0] f_slot;
  logic [QP_W-1:0] f_qp;
  logic f_window;
  logic [TAG_W-1:0] next_tag;
  logic [SLOT_W-1:0] next_slot;

  clock_gate u_field_gate (
    .clk(clk),
    .enable(take_first),
    .test_enable(test_enable),
    .gclk(field_gclk)
  );

  logic [31:0] f_handle;

  always_ff @(posedge field_gclk) begin
    f_slot <= next_slot;
    f_qp <= head_data[87:64];
    f_window <= head_window;
    f_handle <= head_data[63:32];
  end

  // DESCRIPTOR STATE
  logic f_done;
  logic f_flush;
  logic f_written;                      // beats stored in f_slot
  logic f_refused;
  logic f_fenced;                       // ST_FENCED, refused behind an earlier refusal
  logic fence_valid;
  logic [31:0] fence_handle;
  logic [QP_W-1:0] fence_qp;
  logic head_fenced;
  logic head_match;
  logic fence_set;
  logic fence_end;
  logic slot_take;
  logic slot_wait_held;                 // the same first beat waited a cycle ago
  logic fenced_held;
  logic f_bad;                          // ST_BAD_OPCODE
  logic f_complete;
  logic push;
  logic issue_flush;
  logic drop_flush;
  logic flush_hold;
  logic flush_clear;

  // A complete SCSI descriptor goes to the queue at once. A flush first cancels the commands of
  // its QP still in the command path, and leaves once those that passed registration are sent.
  assign f_complete = f_valid & f_done;
  assign push = f_complete & !f_flush & f_written;
  assign flush_hold = f_complete & f_flush & f_window;
  assign issue_flush = flush_hold & flush_clear & !flush_valid;
  assign drop_flush = f_complete & f_flush & !f_window;
  assign release_token = push | (flush_valid & flush_ready) | drop_flush | refuse_load;

  // Ready falls ahead of a new descriptor only while a flush is held, so every first beat
  // reaches the head and a flush behind full slots is seen.
  assign can_start = !flush_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_done <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      f_valid <= take_first | (f_valid & !release_token);
      f_done <= take_first ? head_last : (f_done | take_last);
      flush_valid <= issue_flush | (flush_valid & !flush_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (malformed_end) begin
      f_bad <= 1'b1;
      f_counted <= 1'b0;
      f_flush <= 1'b0;
    end else if (take_first) begin
      f_bad <= !head_scsi | !head_window;
      f_counted <= head_counted;
      f_flush <= head_flush;
    end else if (ahs_long) begin
      f_bad <= 1'b1;
      f_counted <= 1'b0;
    end

    if (take_first) begin
      f_written <= slot_take;
      f_refused <= !head_flush;
      f_fenced <= head_fenced;
    end
  end

  // SLOT WAIT AND REFUSAL
  // A descriptor other than a flush that finds no slot waits at the head. After 4,096 cycles
  // in which no slot and no tag is freed, it is consumed unstored and completes here without a
  // tag, so that nothing behind it, a flush above all, waits on what the commands in the slots
  // wait for. Later descriptors without a slot are refused at once until something is freed.
  logic slot_wait;
  logic [11:0] slot_wait_count;
  logic progress;
  logic refuse_run;
  logic refuse_load;

  assign slot_wait = head_valid & first_beat & !head_flush & !next_slot_valid & !f_valid;
  assign progress = slot_free_valid | tag_free_valid;
  assign refuse_now = slot_wait & ((slot_wait_count == '1) | refuse_run | (slot_wait_held & fenced_held));
  assign refuse_load = f_complete & !f_flush & !f_written & !refuse_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait_count <= '0;
      refuse_run <= 1'b0;
      refuse_valid <= 1'b0;
    end else begin
      slot_wait_count <= (!slot_wait | progress) ? '0 : slot_wait_count + 12'(slot_wait_count != '1);
      refuse_run <= !progress & (refuse_run | fence_set);
      refuse_valid <= refuse_load | (refuse_valid & !refuse_ready);
    end
  end

  // A short flush fails here too, so that it never waits in the queue.
  always_ff @(posedge clk) begin
    if (refuse_load) begin
      refuse_handle <= f_handle;
      refuse_status <= !f_refused ? ST_BAD_OPCODE : f_fenced ? ST_FENCED : ST_BUSY;
    end
  end

  // REFUSAL FENCE
  // A refusal for want of a slot fences the port, so that no later command of any QP, the
  // refused one's own QP among them, is taken ahead of it. Until the refused descriptor is
  // taken again into a slot, or a flush with its QP and handle is taken, every other
  // descriptor but a flush is refused. The refused descriptor itself waits for a slot as any
  // descriptor does. Both the set and the end are decided at a first beat, a cycle ahead of
  // the next first beat. A fenced descriptor that finds no slot is refused a cycle after it
  // starts to wait, from a registered compare, to keep the compare off the take path.
  assign head_match = (head_data[63:32] == fence_handle) & (head_data[87:64] == fence_qp);
  assign head_fenced = fence_valid & !head_flush & !head_match;
  assign fence_set = take_first & !head_flush & !head_fenced & !next_slot_valid;
  assign fence_end = take_first & head_match & (head_flush | slot_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
      slot_wait_held <= 1'b0;
    end else begin
      fence_valid <= fence_set | (fence_valid & !fence_end);
      slot_wait_held <= slot_wait;
    end
  end

  always_ff @(posedge clk) begin
    fenced_held <= head_fenced;
  end

  always_ff @(posedge clk) begin
    if (fence_set) begin
      fence_handle <= head_data[63:32];
      fence_qp <= head_data[87:64];
    end
  end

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

  assign tag_take = task_start;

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
  logic [SLOT_W-1:0] slot_take_index;

  assign slot_take = take_first & !head_flush & !head_fenced & next_slot_valid;
  assign slot_take_index = next_slot;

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

  // FLUSH CANCELS
  // A held flush reads beat 0 of every slot from QC and marks the slots of its QP cancelled.
  // Registration reports each task that passed the point where it could still be cancelled,
  // and the flush leaves once those of its QP have been sent.
  logic [SLOTS-1:0] slot_committed;
  logic [SLOTS-1:0] slot_cancel;
  logic [SLOT_W:0] walk_ptr;
  logic walk_read;
  logic walk_check;
  logic [SLOT_W-1:0] walk_slot;
  logic walk_hit;
  logic [2:0] flush_age;
  logic commit_wait;
  logic bank0_write;

  assign walk_read = flush_hold & !walk_ptr[SLOT_W] & !qc_gnt & !task_gnt & !bank0_write;
  assign walk_hit = walk_check & !slot_map[walk_slot] & (bank_rdata[0][87:64] == f_qp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_ptr <= '0;
      walk_check <= 1'b0;
    end else begin
      walk_ptr <= !flush_hold ? '0 : walk_ptr + (SLOT_W + 1)'(walk_read);
      walk_check <= walk_read;
    end
  end

  always_ff @(posedge clk) begin
    walk_slot <= walk_ptr[SLOT_W-1:0];
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_committed[s] <= 1'b0;
        slot_cancel[s] <= 1'b0;
      end else if (slot_take & (slot_take_index == SLOT_W'(s))) begin
        slot_committed[s] <= 1'b0;
        slot_cancel[s] <= 1'b0;
      end else begin
        if (commit_valid & (commit_slot == SLOT_W'(s))) begin
          slot_committed[s] <= 1'b1;
        end
        if (walk_hit & (walk_slot == SLOT_W'(s))) begin
          slot_cancel[s] <= 1'b1;
        end
      end
    end
  end

  assign cancel_slots = slot_cancel;

  // A cancel takes a cycle, registration sees it a cycle later and its report takes a third,
  // so the wait is judged from the fourth cycle after the walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_age <= '0;
      commit_wait <= 1'b0;
    end else begin
      flush_age <= (!flush_hold | !walk_ptr[SLOT_W] | walk_check) ? 3'd0 :
                   (flush_age == 3'd4) ? 3'd4 : flush_age + 3'd1;
      commit_wait <= (slot_cancel & slot_committed & ~slot_map) != '0;
    end
  end

  assign flush_clear = (flush_age == 3'd4) & !commit_wait;

  // The receive side stalls from the flush's last beat, so that the packets ahead of its
  // marker are those taken before the flush.
  assign flush_held = flush_hold & !flush_valid;

  // TASK QUEUE
  // Accepted commands wait here in order for a tag. Beat 0 of each stays in its QC slot, so an
  // entry holds only what QC lacks.
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic bad;
    logic counted;
  } queue_entry_t;

  queue_entry_t queue [SLOTS];
  queue_entry_t queue_in;
  queue_entry_t issued;
  logic [SLOT_W:0] queue_wr;
  logic [SLOT_W:0] queue_rd;
  logic queue_empty;

  assign queue_in.slot = f_slot;
  assign queue_in.bad = f_bad;
  assign queue_in.counted = f_counted;

  // Every entry holds a slot, so the queue never overflows.
  assign queue_empty = queue_wr == queue_rd;

  for (genvar q = 0; q < SLOTS; q++) begin : g_queue
    logic queue_gclk;
    queue_entry_t stored;

    clock_gate u_queue_gate (
      .clk(clk),
      .enable(push & (queue_wr[SLOT_W-1:0] == SLOT_W'(q))),
      .test_enable(test_enable),
      .gclk(queue_gclk)
    );

    always_ff @(posedge queue_gclk) begin
      stored <= queue_in;
    end

    assign queue[q] = stored;
  end

  // TASK ISSUE
  // The head entry is read out with its tag at the grant, and bank 0 of its slot is read in the
  // grant cycle. The token is then held until a data-in command has its admission place.
  logic task_want;
  logic task_fetch;
  logic task_hold;
  logic task_look;
  logic task_admit;
  logic task_gclk;
  logic hdr_wins;
  logic [TAG_W-1:0] issued_tag;
  logic issued_cancel;
  logic task_data_out;
  logic [QPI_W-1:0] task_qpi;
  logic [31:0] task_handle;
  logic [31:0] task_len;
  logic [63:4] task_sgl_addr;
  logic [15:0] task_sgl_count;
  logic [255:0] bank_rdata [4];

  assign hdr_wins = qc_rd_req & !qc_gnt;
  assign task_want = !queue_empty & next_tag_valid & !task_gnt & !task_fetch & !task_hold &
                     (!task_valid | task_ready);
  assign task_start = task_want & !hdr_wins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      task_gnt <= 1'b0;
      task_fetch <= 1'b0;
      task_hold <= 1'b0;
      task_look <= 1'b0;
      task_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_wr <= queue_wr + 1'b1;
      end
      if (task_start) begin
        queue_rd <= queue_rd + 1'b1;
      end
      task_gnt <= task_start;
      task_fetch <= task_gnt;
      task_hold <= task_fetch | (task_hold & !task_admit);
      task_look <= task_hold & !task_admit;
      task_valid <= task_admit | (task_valid & !task_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (task_start) begin
      issued <= queue[queue_rd[SLOT_W-1:0]];
      issued_tag <= next_tag;
    end
  end

  // The cancel is frozen at admission, so that the count and the token agree.
  always_ff @(posedge clk) begin
    if ((task_gnt | task_fetch | task_hold) & !task_admit) begin
      issued_cancel <= slot_cancel[issued.slot];
    end
  end

  clock_gate u_task_gate (
    .clk(clk),
    .enable(task_fetch),
    .test_enable(test_enable),
    .gclk(task_gclk)
  );

  always_ff @(posedge task_gclk) begin
    task_data_out <= bank_rdata[0][9];
    task_qpi <= bank_rdata[0][64 +: QPI_W];
    task_handle <= bank_rdata[0][63:32];
    task_len <= bank_rdata[0][127:96];
    task_sgl_addr <= bank_rdata[0][191:132];
    task_sgl_count <= bank_rdata[0][31:16];
  end

  // QP TABLE
  // Data-in commands are counted per QP from their admission until their completion, and a
  // command of a QP without an entry waits for a free one. The lookup of the held token is
  // registered. A release between lookup and admission only frees an entry, and an entry that
  // matched keeps the token's QP, so the choice a cycle late is still safe to use.
  logic [11:0] entry_count [TRACKER_DEPTH];
  logic [QPI_W-1:0] entry_qpi [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] entry_live;  // count above zero
  logic [TRACKER_DEPTH-1:0] entry_match;
  logic [TRACKER_DEPTH-1:0] entry_inc;
  logic [TRACKER_DEPTH-1:0] entry_dec;
  logic [TRACKER_DEPTH-1:0] token_hit;   // entry already held by the token's QP
  logic [TRACKER_DEPTH-1:0] token_alloc; // free entry to take when there is no hit
  logic token_counted;

  always_ff @(posedge clk) begin
    token_hit <= entry_match;
    token_alloc <= (entry_match != '0) ? '0 : lowest_onehot(~entry_live);
  end

  // A cancelled command needs no place, since it is neither fetched nor registered.
  assign token_counted = issued.counted & !issued_cancel;
  assign task_admit = task_look & (!token_counted | (token_hit != '0) | (token_alloc != '0));

  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
    assign entry_match[e] = entry_live[e] & (entry_qpi[e] == task_qpi);
    assign entry_inc[e] = task_admit & token_counted & (token_hit[e] | token_alloc[e]);
    assign entry_dec[e] = tag_free_valid & tag_free_data_in & entry_live[e] &
                          (entry_qpi[e] == tag_free_qpi);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[e] <= '0;
        entry_live[e] <= 1'b0;
      end else if (entry_inc[e] != entry_dec[e]) begin
        entry_count[e] <= entry_inc[e] ? entry_count[e] + 12'd1 : entry_count[e] - 12'd1;
        entry_live[e] <= entry_inc[e] | (entry_count[e] != 12'd1);
      end
    end

    always_ff @(posedge clk) begin
      if (task_admit & token_counted & token_alloc[e]) begin
        entry_qpi[e] <= task_qpi;
      end
    end
  end

  assign task_word.tag = issued_tag;
  assign task_word.slot = issued.slot;
  assign task_word.qpi = task_qpi;
  assign task_word.handle = task_handle;
  assign task_word.data_len = task_len;
  assign task_word.sgl_addr = {task_sgl_addr, 4'd0};
  assign task_word.sgl_count = task_sgl_count;
  assign task_word.data_in = token_counted;
  assign task_word.status = issued_cancel ? ST_FLUSHED :
                            issued.bad ? ST_BAD_OPCODE :
                            task_data_out ? ST_DATA_OUT : ST_OK;

  // QUEUED COMMANDS
  // The Send read of hdr_build goes first, then the task read of bank 0, then beat writes.
  logic [SLOT_W-1:0] write_addr;
  logic read_wait;
  logic read_gclk;

  assign write_addr = first_beat ? next_slot : f_slot;
  assign bank0_write = take & first_beat;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_write;
    logic bank_task_read;
    logic [SLOT_W-1:0] bank_addr;

    logic bank_walk_read;

    // A flush's beat 0 may land in the free slot, which it leaves free.
    assign bank_write = take & (beat_index == 3'(bank)) & (first_beat ? next_slot_valid : f_written);
    assign bank_task_read = (bank == 0) & task_gnt;
    assign bank_walk_read = (bank == 0) & walk_read;
    assign bank_addr = qc_gnt ? qc_rd_slot :
                       bank_task_read ? issued.slot :
                       bank_walk_read ? walk_ptr[SLOT_W-1:0] : write_addr;

    sram_64x256 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .ce(bank_write | qc_gnt | bank_task_read | bank_walk_read),
      .we(bank_write),
      .addr(bank_addr),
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
      qc_gnt <= hdr_wins;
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

  // BHS bytes 16 to 23 are rebuilt by the Send, so they are not read back.
  always_ff @(posedge read_gclk) begin
    qc_rd_data.ahs <= {bank_rdata[3], bank_rdata[2][255:128]};
    qc_rd_data.bhs_tail <= {bank_rdata[2][127:0], bank_rdata[1][255:192]};
    qc_rd_data.bhs_head <= bank_rdata[1][127:0];
    qc_rd_data.data_len <= bank_rdata[0][127:96];
    qc_rd_data.qp <= bank_rdata[0][87:64];
    qc_rd_data.handle <= bank_rdata[0][63:32];
  end

  assign qc_rd_gnt = qc_gnt;

endmodule
