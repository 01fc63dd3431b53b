// Send builder for registered commands, with the task-context write and immediate completions.
module hdr_build
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  cfg_t cfg,

  // REGISTERED TASKS
  input  logic reg_valid,
  output logic reg_ready,
  input  reg_done_t reg_word,

  // QC READ PORT
  output logic qc_rd_req,
  output logic [SLOT_W-1:0] qc_rd_slot,
  input  logic qc_rd_gnt,
  input  logic qc_rd_valid,
  input  qc_read_t qc_rd_data,
  output logic slot_free_valid,
  output logic [SLOT_W-1:0] slot_free_slot,

  // TASK CONTEXT WRITE
  output logic tc_wr_req,
  output logic [TAG_W-1:0] tc_wr_tag,
  output tc_word_t tc_wr_data,
  input  logic tc_wr_gnt,

  // IMMEDIATE COMPLETION
  output logic imm_valid,
  input  logic imm_ready,
  output logic [TAG_W-1:0] imm_tag,
  output logic [QPI_W-1:0] imm_qpi,
  output logic [31:0] imm_handle,
  output logic [7:0] imm_status,
  output logic imm_data_in,

  // TRANSPORT
  output logic tx_valid,
  input  logic tx_ready,
  output logic [255:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [4:0] tx_mty,

  // TASKS AHEAD OF THEIR SEND
  output logic task_busy,
  output logic [TAG_W-1:0] task_tag,
  output logic send_waiting,
  output logic [TAG_W-1:0] send_waiting_tag
);

  localparam logic [PLEN_W-1:0] SEND_BYTES = PLEN_W'(76);   // iSER header and BHS

  function automatic logic [31:0] swap32(input logic [31:0] value);
    swap32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [63:0] swap64(input logic [63:0] value);
    swap64 = {swap32(value[31:0]), swap32(value[63:32])};
  endfunction

  typedef enum logic [1:0] {
    IDLE,
    IMMEDIATE,
    FETCH,
    SEND
  } state_t;

  state_t state;
  state_t state_next;

  // TASK
  logic accept;
  logic token_gclk;
  logic [TAG_W-1:0] tok_tag;
  logic [SLOT_W-1:0] tok_slot;
  logic [QPI_W-1:0] tok_qpi;
  logic [31:0] tok_handle;
  logic [7:0] tok_status;
  logic tok_region;                     // data-in with a registered region
  logic [31:0] tok_stag;
  logic [63:0] tok_va;
  logic [PAGE_W-1:0] tok_pl_base;
  logic [15:0] tok_page_count;

  assign accept = reg_valid & reg_ready;

  clock_gate u_token_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gclk(token_gclk)
  );

  always_ff @(posedge token_gclk) begin
    tok_tag <= reg_word.task_info.tag;
    tok_slot <= reg_word.task_info.slot;
    tok_qpi <= reg_word.task_info.qpi;
    tok_handle <= reg_word.task_info.handle;
    tok_status <= reg_word.status;
    tok_region <= reg_word.task_info.data_in;
    tok_stag <= reg_word.stag;
    tok_va <= reg_word.va;
    tok_pl_base <= reg_word.pl_base;
    tok_page_count <= reg_word.page_count;
  end

  // CONTROL
  logic send_pending;                   // an eop beat has not left tx_ yet
  logic send_pending_next;
  logic [2:0] send_beat;
  logic push;
  logic beat_eop;
  logic skid_valid;
  logic eop_leaves;
  logic imm_fire;

  assign imm_fire = imm_valid & imm_ready;
  assign eop_leaves = tx_valid & tx_ready & tx_eop;
  assign push = (state == SEND) & !skid_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = (reg_word.status == ST_OK) ? FETCH : IMMEDIATE;
        end
      end
      IMMEDIATE: begin
        if (imm_fire) begin
          state_next = IDLE;
        end
      end
      FETCH: begin
        if (tc_wr_req & tc_wr_gnt) begin
          state_next = SEND;
        end
      end
      default: begin
        if (push & beat_eop) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign send_pending_next = (push & beat_eop) | (send_pending & !eop_leaves);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ready <= 1'b0;
      qc_rd_req <= 1'b0;
      tc_wr_req <= 1'b0;
      imm_valid <= 1'b0;
      send_pending <= 1'b0;
      send_beat <= '0;
      slot_free_valid <= 1'b0;
    end else begin
      state <= state_next;
      reg_ready <= state_next == IDLE;
      qc_rd_req <= (accept & (state_next == FETCH)) | (qc_rd_req & !qc_rd_gnt);
      tc_wr_req <= qc_rd_valid | (tc_wr_req & !tc_wr_gnt);
      imm_valid <= (state_next == IMMEDIATE) & !send_pending_next;
      send_pending <= send_pending_next;
      if (push) begin
        send_beat <= beat_eop ? 3'd0 : send_beat + 3'd1;
      end
      slot_free_valid <= eop_leaves | imm_fire;
    end
  end

  // The slot of a pushed Send is held here until its eop leaves, and the next Send cannot push its
  // last beat before then. An immediate completion waits for that eop, so the two releases never meet.
  always_ff @(posedge clk) begin
    if ((push & beat_eop) | imm_fire) begin
      slot_free_slot <= tok_slot;
    end
  end

  assign qc_rd_slot = tok_slot;

  // TAG OF THE SEND ON TX_
  always_ff @(posedge clk) begin
    if (push & beat_eop) begin
      send_waiting_tag <= tok_tag;
    end
  end

  assign task_busy = state != IDLE;
  assign task_tag = tok_tag;
  assign send_waiting = send_pending;

  // QUEUED COMMAND
  // The slot read back from QC holds until the next read, which is not requested before the Send is pushed.
  logic [31:0] slot_handle;
  logic [QP_W-1:0] slot_qp;
  logic [31:0] slot_len;
  logic [3:0] ahs_words;                // TotalAHSLength, at most 12 after intake

  assign slot_handle = qc_rd_data.handle;
  assign slot_qp = qc_rd_data.qp;
  assign slot_len = qc_rd_data.data_len;
  assign ahs_words = qc_rd_data.bhs_head[8*4 +: 4];

  // TASK CONTEXT
  assign tc_wr_tag = tok_tag;
  assign tc_wr_data.valid = 1'b1;
  assign tc_wr_data.must_inval = tok_region;
  assign tc_wr_data.has_region = tok_region;
  assign tc_wr_data.reserved = 1'b0;
  assign tc_wr_data.status = tok_status;
  assign tc_wr_data.qp = slot_qp;
  assign tc_wr_data.handle = slot_handle;
  assign tc_wr_data.stag = tok_stag;
  assign tc_wr_data.page_count = tok_page_count;
  assign tc_wr_data.pl_base = tok_pl_base;
  assign tc_wr_data.reserved2 = 1'b0;

  assign imm_tag = tok_tag;
  assign imm_qpi = tok_qpi;
  assign imm_handle = tok_handle;
  assign imm_status = tok_status;
  assign imm_data_in = tok_region;

  // SEND PAYLOAD
  logic [383:0] bhs;
  logic [383:0] ahs;
  logic [223:0] iser_header;
  logic [991:0] payload;
  logic [2:0] last_beat;
  logic [4:0] last_empty;
  hdr_beat_t header;
  logic [255:0] beat_data;

  always_comb begin
    bhs = {qc_rd_data.bhs_tail, swap32(slot_len), swap32({{(32 - KEY_W - TAG_W){1'b0}}, tok_stag[KEY_W-1:0], tok_tag}), qc_rd_data.bhs_head};
    if (bhs[10:8] == 3'd0) begin
      bhs[10:8] = cfg.tx_opcode_flags;
    end
  end

  // Words past the AHS are cleared, so that the empty bytes of the last beat are zero.
  always_comb begin
    ahs = qc_rd_data.ahs;
    for (int word = 0; word < 12; word++) begin
      if (4'(word) >= ahs_words) begin
        ahs[32*word +: 32] = '0;
      end
    end
  end

  always_comb begin
    iser_header = '0;
    iser_header[7:0] = tok_region ? 8'h14 : 8'h10;
    iser_header[8*16 +: 32] = swap32({tok_stag[31:KEY_W], tok_stag[KEY_W-1:0] & {KEY_W{tok_region}}});
    iser_header[8*20 +: 64] = swap64(tok_va);
  end

  assign payload = {ahs, bhs, iser_header};

  // Three payload beats hold up to five AHS words. The 3-bit difference wraps to the empty bytes,
  // 20 - 4 * ahs_words modulo 32.
  assign last_beat = (ahs_words > 4'd5) ? 3'd4 : 3'd3;
  assign last_empty = {3'd5 - ahs_words[2:0], 2'b00};

  always_comb begin
    header = '0;
    header.opcode = OP_SEND_ONLY;
    header.dest_qp = slot_qp;
    header.pay_len = SEND_BYTES + PLEN_W'({ahs_words, 2'b00});
  end

  always_comb begin
    case (send_beat)
      3'd0: beat_data = header;
      3'd1: beat_data = payload[255:0];
      3'd2: beat_data = payload[511:256];
      3'd3: beat_data = payload[767:512];
      default: beat_data = {32'd0, payload[991:768]};
    endcase
  end

  // TX SKID BUFFER
  logic out_load;
  logic skid_load;
  logic [255:0] skid_data;
  logic skid_sop;
  logic skid_eop;
  logic [4:0] skid_mty;
  logic beat_sop;
  logic [4:0] beat_mty;

  assign beat_sop = send_beat == 3'd0;
  assign beat_eop = send_beat == last_beat;
  assign beat_mty = beat_eop ? last_empty : 5'd0;
  assign out_load = !tx_valid | tx_ready;
  assign skid_load = push & !out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        tx_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid ? !out_load : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= beat_data;
      skid_sop <= beat_sop;
      skid_eop <= beat_eop;
      skid_mty <= beat_mty;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tx_data <= skid_valid ? skid_data : beat_data;
      tx_mty <= skid_valid ? skid_mty : beat_mty;
    end
  end

  // Packet markers are control outputs, so they are known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
    end else if (out_load) begin
      tx_sop <= skid_valid ? skid_sop : push & beat_sop;
      tx_eop <= skid_valid ? skid_eop : push & beat_eop;
    end
  end

endmodule
