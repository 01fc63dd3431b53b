// Placement pipeline: packet checks, message offsets, page-list lookup and burst requests.
module place_addr
  import iser_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  cfg_t cfg,

  // HEADERS, RESPONSES AND FLUSHES
  input  logic hdr_valid,
  input  hdr_fields_t hdr_word,
  input  logic [2:0] hdr_class,
  input  logic resp_info_valid,
  input  logic [TAG_W-1:0] resp_itt,
  input  logic [KEY_W-1:0] resp_itt_key,
  input  logic resp_cut,
  input  logic resp_itt_load,
  input  logic [7:0] resp_scsi_status,
  input  logic [7:0] resp_response,
  input  logic [31:0] resp_residual,
  input  logic resp_early,
  input  logic start_valid,
  input  logic [TAG_W-1:0] start_tag,
  input  logic flush_inject_valid,
  output logic flush_inject_ready,
  input  logic [QP_W-1:0] flush_inject_qp,

  // MESSAGE TRACKER
  output logic trk_lookup_valid,
  output logic [QP_W-1:0] trk_lookup_qp,
  input  logic trk_hit,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] trk_hit_entry,
  input  logic [63:0] trk_base_va,
  input  logic [31:0] trk_dma_len,
  input  logic [2:0] trk_mtu_code,
  input  logic [PSN_W-1:0] trk_first_psn,
  input  logic [TAG_W-1:0] trk_region,
  input  logic trk_full,
  output logic trk_alloc_valid,
  output logic [QP_W-1:0] trk_alloc_qp,
  output logic [63:0] trk_alloc_va,
  output logic [31:0] trk_alloc_dma_len,
  output logic [2:0] trk_alloc_mtu_code,
  output logic [PSN_W-1:0] trk_alloc_psn,
  output logic [TAG_W-1:0] trk_alloc_region,
  output logic trk_free_valid,
  output logic [$clog2(TRACKER_DEPTH)-1:0] trk_free_entry,
  output logic trk_clear_qp_valid,
  output logic [QP_W-1:0] trk_clear_qp,

  // REGION STATE AND PAGE LIST
  output logic rs_req,
  output logic [TAG_W-1:0] rs_idx,
  input  logic rs_rvalid,
  input  rs_word_t rs_rdata,
  output logic pl_req,
  output logic [PAGE_W-1:0] pl_idx,
  input  logic pl_rvalid,
  input  logic [51:0] pl_rdata0,
  input  logic [51:0] pl_rdata1,

  // PENDING INVALIDATES
  input  logic [PEND_DEPTH-1:0] pend_valid,
  input  logic [PEND_DEPTH*TAG_W-1:0] pend_region,

  // ROTATION
  output logic rot_valid,
  output logic [4:0] rot_amount,
  output logic [PLEN_W-1:0] rot_bytes,
  output logic rot_drop,

  // BURSTS AND MARKERS
  output logic aw_valid,
  output logic [63:0] aw_addr,
  output logic [12:0] aw_bytes,
  output logic aw_drop,
  output logic [TAG_W-1:0] aw_tag,
  output logic marker_valid,
  output logic [TAG_W-1:0] marker_itt,
  output logic marker_remote_inval,
  output logic [31:0] marker_stag,
  output logic [7:0] marker_scsi_status,
  output logic [7:0] marker_response,
  output logic [31:0] marker_residual,
  output logic marker_flush,
  output logic [QP_W-1:0] marker_qp,
  output logic marker_early,
  output logic marker_pend,

  // RESPONSES THAT PASS THE OWNER CHECK
  output logic resp_accept_valid,
  output logic [TAG_W-1:0] resp_accept_region,

  // ERRORS AND EVENTS
  output logic task_error_valid,
  output logic [TAG_W-1:0] task_error_tag,
  output logic [7:0] task_error_status,
  output logic event_rkey_fail,
  output logic event_tracker_full,
  output logic event_bounds_fail
);

  localparam logic [2:0] CLASS_FIRST = 3'd0;
  localparam logic [2:0] CLASS_MIDDLE = 3'd1;
  localparam logic [2:0] CLASS_LAST = 3'd2;
  localparam logic [2:0] CLASS_ONLY = 3'd3;
  localparam logic [2:0] CLASS_SEND_INV = 3'd5;
  localparam int MARKER_DEPTH = 3;

  // The tracker's base_va holds the First's VA plus its page-list base times 4,096 (the
  // linear page-list address, below 2^23). A Middle or Last then finds its page-list
  // entry without a second RS read, which keeps it on the First's schedule.
  localparam int LIN_W = 23;

  typedef struct packed {
    logic first;
    logic middle;
    logic last;
    logic only;
    logic marker;
  } kind_t;

  function automatic logic is_write(kind_t kind);
    return kind.first | kind.middle | kind.last | kind.only;
  endfunction

  function automatic logic in_message(kind_t kind);
    return kind.middle | kind.last;
  endfunction

  // CYCLE 2: ITEMS ENTER
  // One item enters a cycle: a Write header, a response once its fields are parsed, or a
  // flush. Send headers make no item, and their QP and STag are read again from hdr_word
  // when the response fields arrive, because the next header cannot load it before then.
  kind_t enter;
  logic take_flush;
  logic enter_write;
  logic enter_response;
  logic [TAG_W-1:0] enter_region;

  assign take_flush = flush_inject_valid & flush_inject_ready;
  assign enter.first = hdr_valid & (hdr_class == CLASS_FIRST);
  assign enter.middle = hdr_valid & (hdr_class == CLASS_MIDDLE);
  assign enter.last = hdr_valid & (hdr_class == CLASS_LAST);
  assign enter.only = hdr_valid & (hdr_class == CLASS_ONLY);
  assign enter.marker = resp_info_valid | take_flush;
  assign enter_write = is_write(enter);
  assign enter_response = resp_info_valid;
  assign enter_region = enter_response ? resp_itt : hdr_word.reth_rkey[KEY_W +: TAG_W];

  // RS read and tracker lookup start in this cycle, straight from the header register. A
  // response reads the RS word of its tag for the owner check.
  assign rs_req = enter.first | enter.only | enter_response;
  assign rs_idx = enter_region;
  assign trk_lookup_valid = enter.first | enter.middle | enter.last;
  assign trk_lookup_qp = hdr_word.dest_qp;

  // MTU code of a First
  logic [2:0] enter_mtu_code;
  logic enter_is_mtu;

  always_comb begin
    enter_is_mtu = 1'b1;
    enter_mtu_code = 3'd0;
    case (hdr_word.pay_len)
      PLEN_W'(256): enter_mtu_code = 3'd0;
      PLEN_W'(512): enter_mtu_code = 3'd1;
      PLEN_W'(1024): enter_mtu_code = 3'd2;
      PLEN_W'(2048): enter_mtu_code = 3'd3;
      PLEN_W'(4096): enter_mtu_code = 3'd4;
      default: enter_is_mtu = 1'b0;
    endcase
  end

  // CONTROL PIPELINE
  kind_t c3_kind;
  kind_t c4_kind;
  kind_t c5_kind;
  kind_t c6_kind;
  kind_t c7_kind;
  logic c3_response;
  logic c4_response;
  logic c5_response;
  logic c6_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_kind <= '0;
      c4_kind <= '0;
      c5_kind <= '0;
      c6_kind <= '0;
      c7_kind <= '0;
      c3_response <= 1'b0;
      c4_response <= 1'b0;
      c5_response <= 1'b0;
      c6_response <= 1'b0;
    end else begin
      c3_kind <= enter;
      c4_kind <= c3_kind;
      c5_kind <= c4_kind;
      c6_kind <= c5_kind;
      c7_kind <= c6_kind;
      c3_response <= enter_response;
      c4_response <= c3_response;
      c5_response <= c4_response;
      c6_response <= c5_response;
    end
  end

  // CYCLE 3 REGISTERS
  logic [QP_W-1:0] c3_qp;
  logic [PSN_W-1:0] c3_psn;
  logic [PLEN_W-1:0] c3_pay_len;
  logic [23:0] c3_va;
  logic c3_va_small;                    // VA below 2^24
  logic [KEY_W-1:0] c3_key;
  logic [TAG_W-1:0] c3_region;          // R_Key region, or the tag of a response
  logic c3_rkey_clean;                  // R_Key bits [31:19] zero
  logic [23:0] c3_dma_len;
  logic c3_dma_small;                   // DMA length below 2^24
  logic [2:0] c3_mtu_code;
  logic c3_is_mtu;
  logic c3_gclk;

  clock_gate u_c3_gate (
    .clk(clk),
    .enable(enter_write | enter_response),
    .test_enable(test_enable),
    .gclk(c3_gclk)
  );

  always_ff @(posedge c3_gclk) begin
    c3_qp <= hdr_word.dest_qp;
    c3_psn <= hdr_word.psn;
    c3_pay_len <= hdr_word.pay_len;
    c3_va <= hdr_word.reth_va[23:0];
    c3_va_small <= hdr_word.reth_va[63:24] == '0;
    c3_key <= hdr_word.reth_rkey[KEY_W-1:0];
    c3_region <= enter_region;
    c3_rkey_clean <= hdr_word.reth_rkey[31:KEY_W+TAG_W] == '0;
    c3_dma_len <= hdr_word.reth_dma_len[23:0];
    c3_dma_small <= hdr_word.reth_dma_len[31:24] == '0;
    c3_mtu_code <= enter_mtu_code;
    c3_is_mtu <= enter_is_mtu;
  end

  // CYCLE 3: LAST FREES ITS ENTRY
  // The free uses the entry that the lookup has just registered, before any later
  // allocation can reuse that entry.
  assign trk_free_valid = c3_kind.last & trk_hit;
  assign trk_free_entry = trk_hit_entry;

  // CYCLE 3: LENGTHS AND PSN DELTA
  logic [24:0] c3_va_end;
  logic c3_fits_dma;
  logic [12:0] c3_mtu_bytes;
  logic c3_len_ok;
  logic [PSN_W-1:0] c3_delta;
  logic [24:0] c3_room;

  assign c3_va_end = {1'b0, c3_va} + {1'b0, c3_dma_len};
  assign c3_fits_dma = !c3_dma_small | ({11'b0, c3_pay_len} <= c3_dma_len);
  assign c3_mtu_bytes = 13'd256 << trk_mtu_code;
  assign c3_delta = c3_psn - trk_first_psn;
  assign c3_room = {1'b0, trk_dma_len[23:0]} - {12'b0, c3_pay_len};

  always_comb begin
    case (1'b1)
      c3_kind.first: c3_len_ok = c3_is_mtu & c3_fits_dma;
      c3_kind.middle: c3_len_ok = c3_pay_len == c3_mtu_bytes;
      c3_kind.last: c3_len_ok = c3_pay_len <= c3_mtu_bytes;
      default: c3_len_ok = (c3_pay_len <= PLEN_W'(4096)) & c3_fits_dma;
    endcase
  end

  // CYCLE 4 REGISTERS
  logic [QP_W-1:0] c4_qp;
  logic [PSN_W-1:0] c4_psn;
  logic [PLEN_W-1:0] c4_pay_len;
  logic [TAG_W-1:0] c4_region;
  logic [2:0] c4_mtu_code;
  logic [23:0] c4_dma_len;
  logic c4_len_ok;
  logic c4_hit;                         // tracker hit, the own entry of a First
  logic [23:0] c4_va;
  logic [24:0] c4_va_end;
  logic c4_range_ok;
  logic [KEY_W-1:0] c4_key;
  logic c4_rkey_clean;
  logic [PSN_W-1:0] c4_delta;
  logic [24:8] c4_room;                // in 256-byte units, like the offset
  logic [LIN_W-1:0] c4_base;
  logic c4_gclk;

  clock_gate u_c4_gate (
    .clk(clk),
    .enable(is_write(c3_kind) | c3_response),
    .test_enable(test_enable),
    .gclk(c4_gclk)
  );

  always_ff @(posedge c4_gclk) begin
    c4_qp <= c3_qp;
    c4_psn <= c3_psn;
    c4_pay_len <= c3_pay_len;
    c4_region <= in_message(c3_kind) ? trk_region : c3_region;
    c4_mtu_code <= in_message(c3_kind) ? trk_mtu_code : c3_mtu_code;
    c4_dma_len <= c3_dma_len;
    c4_len_ok <= c3_len_ok;
    c4_hit <= trk_hit;
    c4_va <= c3_va;
    c4_va_end <= c3_va_end;
    c4_range_ok <= c3_va_small & c3_dma_small;
    c4_key <= c3_key;
    c4_rkey_clean <= c3_rkey_clean;
    c4_delta <= c3_delta;
    c4_room <= c3_room[24:8];
    c4_base <= trk_base_va[LIN_W-1:0];
  end

  // CYCLE 4: PENDING-INVALIDATE CHECK OF EVERY WRITE
  // The list takes a response only in the cycle after the response's cycle 5, and the packet
  // right behind the response is in cycle 4 then, so the cycle-5 response is compared too.
  logic c4_pending;

  always_comb begin
    c4_pending = resp_accept_valid & (resp_accept_region == c4_region);
    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
      c4_pending = c4_pending | (pend_valid[entry] & (pend_region[entry*TAG_W +: TAG_W] == c4_region));
    end
  end

  // CYCLE 4: OWNER CHECK OF A RESPONSE
  // Every task writes its tag's RS word with its QP and generation, valid only for a region. A
  // response from another QP, or whose ITT generation is not the word's, is refused here, before
  // it enters the pending list or reaches the task, whether or not the task has a region. A
  // response that ended before its tag beat names no task and is dropped uncounted here, since
  // rx_parse has counted it.
  // The key and cut flag are read from rx_parse, which holds them until the next tag beat.
  // That beat is at least three beats behind this one's, so it is never loaded before cycle 5.
  logic c4_foreign;
  logic c4_stale;

  assign c4_stale = rs_rdata.key != resp_itt_key;
  assign c4_foreign = !resp_cut & ((rs_rdata.qpi != c4_qp[QPI_W-1:0]) | c4_stale);

  // RESPONSE AHEAD OF ITS SEND
  // A response whose tag was still ahead of its Send when the tag's beat came in, or whose tag
  // has started a new task since, is dropped uncounted, unless the owner check refuses it. Only
  // a response of a valid region enters the pending list, and its marker says so, because
  // the list's release must find the entry of its own response.
  logic c3_early;
  logic c4_early;
  logic c5_early;
  logic c6_early;
  logic c7_early;
  logic c4_early_now;
  logic c5_pend;
  logic c6_pend;
  logic c7_pend;

  assign c4_early_now = c4_early | (start_valid & (start_tag == c4_region));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_early <= 1'b0;
      c4_early <= 1'b0;
      c5_early <= 1'b0;
      c6_early <= 1'b0;
      c7_early <= 1'b0;
      c6_pend <= 1'b0;
      c7_pend <= 1'b0;
    end else begin
      c3_early <= resp_early;
      c4_early <= c3_early | (start_valid & (start_tag == c3_region));
      c5_early <= c4_early_now;
      c6_early <= c5_early | (start_valid & (start_tag == c5_region));
      c7_early <= c6_early | (start_valid & (start_tag == c6_region));
      c6_pend <= c5_pend;
      c7_pend <= c6_pend;
    end
  end

  // CYCLE 4: R_KEY, OWNER AND REGION OF A FIRST OR ONLY
  logic c4_key_ok;
  logic [23:0] c4_region_end;
  logic c4_above_fbo;
  logic [PAGE_W-1:0] c4_first_page;

  assign c4_key_ok = c4_rkey_clean & rs_rdata.valid & (rs_rdata.key == c4_key)
                   & (rs_rdata.qpi == c4_qp[QPI_W-1:0]);
  assign c4_region_end = {12'b0, rs_rdata.fbo} + {1'b0, rs_rdata.len_m1} + 24'd1;
  assign c4_above_fbo = (c4_va[23:12] != '0) | (c4_va[11:0] >= rs_rdata.fbo);
  assign c4_first_page = rs_rdata.pl_base + c4_va[22:12];

  // CYCLE 4: OFFSET OF A MIDDLE OR LAST
  // The offset is the PSN delta shifted by 8 plus the MTU code, and it must leave room
  // for the payload inside the message's DMA length.
  logic [35:0] c4_offset;
  logic c4_offset_ok;
  logic [LIN_W-1:0] c4_message_lin;

  assign c4_offset = {4'b0, c4_delta, 8'b0} << c4_mtu_code;
  assign c4_offset_ok = !c4_room[24] & (c4_offset[35:24] == '0) & (c4_offset[23:8] <= c4_room[23:8]);
  assign c4_message_lin = c4_base + c4_offset[LIN_W-1:0];

  // CYCLE 5 REGISTERS
  logic [QP_W-1:0] c5_qp;
  logic [PSN_W-1:0] c5_psn;
  logic [PLEN_W-1:0] c5_pay_len;
  logic [TAG_W-1:0] c5_region;
  logic [2:0] c5_mtu_code;
  logic [23:0] c5_dma_len;
  logic c5_len_ok;
  logic c5_hit;
  logic c5_access_fail;                 // R_Key, owner, tracker entry or pending list
  logic c5_range_ok;
  logic c5_above_fbo;
  logic [24:0] c5_va_end;
  logic [23:0] c5_region_end;
  logic c5_offset_ok;
  logic [LIN_W-1:0] c5_lin;
  logic c5_gclk;

  clock_gate u_c5_gate (
    .clk(clk),
    .enable(is_write(c4_kind) | c4_response),
    .test_enable(test_enable),
    .gclk(c5_gclk)
  );

  always_ff @(posedge c5_gclk) begin
    c5_qp <= c4_qp;
    c5_psn <= c4_psn;
    c5_pay_len <= c4_pay_len;
    c5_region <= c4_region;
    c5_mtu_code <= c4_mtu_code;
    c5_dma_len <= c4_dma_len;
    c5_len_ok <= c4_len_ok;
    c5_hit <= c4_hit;
    c5_access_fail <= c4_pending | (in_message(c4_kind) ? !c4_hit : !c4_key_ok);
    c5_range_ok <= c4_range_ok;
    c5_above_fbo <= c4_above_fbo;
    c5_va_end <= c4_va_end;
    c5_region_end <= c4_region_end;
    c5_offset_ok <= c4_offset_ok;
    c5_lin <= in_message(c4_kind) ? c4_message_lin : {c4_first_page, c4_va[11:0]};
  end

  // CYCLE 5: RESPONSE ACCEPTED OR REFUSED
  // A refused or early response leaves the marker queue without going on to retirement, and
  // only a refusal by the owner check is counted with the access drops. A response whose region
  // already has a pending-invalidate entry is a copy of the response that made it, since a tag
  // starts a new task only after that entry is gone. It makes no entry of its own, so none
  // outlives the task's invalidate, and it goes on to be dropped as its task is answered.
  logic c5_refused;
  logic c5_foreign;
  logic c6_refused;
  logic c7_refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_accept_valid <= 1'b0;
      c5_refused <= 1'b0;
      c5_foreign <= 1'b0;
      c6_refused <= 1'b0;
      c7_refused <= 1'b0;
    end else begin
      resp_accept_valid <= c4_response & rs_rdata.valid & !c4_foreign & !c4_early_now & !resp_cut & !c4_pending;
      c5_refused <= c4_response & (c4_foreign | c4_early_now | resp_cut);
      c5_foreign <= c4_response & c4_foreign;
      c6_refused <= c5_refused;
      c7_refused <= c6_refused;
    end
  end

  assign resp_accept_region = c5_region;
  assign c5_pend = resp_accept_valid;

  // CYCLE 5: PAGE-LIST READ OF ENTRIES E AND E+1
  assign pl_req = is_write(c5_kind);
  assign pl_idx = c5_lin[LIN_W-1:12];

  // CYCLE 5: DECISION
  // A drop is counted once, under the first failing check in the order access, tracker
  // room, bounds. Only drops that pass the access checks are charged to the task.
  logic c5_bounds_ok;
  logic c5_full_fail;
  logic c5_bounds_fail;
  logic c5_drop;

  assign c5_bounds_ok = in_message(c5_kind)
                      ? c5_offset_ok
                      : c5_range_ok & c5_above_fbo & ({1'b0, c5_region_end} >= c5_va_end);
  assign c5_full_fail = c5_kind.first & trk_full & !c5_hit;
  assign c5_bounds_fail = !c5_len_ok | !c5_bounds_ok;
  assign c5_drop = c5_access_fail | c5_full_fail | c5_bounds_fail;

  // CYCLE 6 REGISTERS AND OUTPUTS
  logic [QP_W-1:0] c6_qp;
  logic [PLEN_W-1:0] c6_pay_len;
  logic [TAG_W-1:0] c6_region;
  logic [LIN_W-1:0] c6_lin;
  logic [2:0] c6_mtu_code;
  logic [23:0] c6_dma_len;
  logic [PSN_W-1:0] c6_psn;
  logic c6_no_write;
  logic c6_gclk;

  clock_gate u_c6_gate (
    .clk(clk),
    .enable(is_write(c5_kind) | c5_response),
    .test_enable(test_enable),
    .gclk(c6_gclk)
  );

  always_ff @(posedge c6_gclk) begin
    c6_qp <= c5_qp;
    c6_pay_len <= c5_pay_len;
    c6_region <= c5_region;
    c6_lin <= c5_lin;
    c6_mtu_code <= c5_mtu_code;
    c6_dma_len <= c5_dma_len;
    c6_psn <= c5_psn;
    c6_no_write <= c5_drop | (c5_pay_len == '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_alloc_valid <= 1'b0;
      rot_valid <= 1'b0;
      event_rkey_fail <= 1'b0;
      event_tracker_full <= 1'b0;
      event_bounds_fail <= 1'b0;
      task_error_valid <= 1'b0;
    end else begin
      trk_alloc_valid <= c5_kind.first & !c5_drop;
      rot_valid <= is_write(c5_kind);
      event_rkey_fail <= (is_write(c5_kind) & c5_access_fail) | c5_foreign;
      event_tracker_full <= is_write(c5_kind) & !c5_access_fail & c5_full_fail;
      event_bounds_fail <= is_write(c5_kind) & !c5_access_fail & !c5_full_fail & c5_bounds_fail;
      task_error_valid <= is_write(c5_kind) & !c5_access_fail & (c5_full_fail | c5_bounds_fail);
    end
  end

  // CYCLE 6: TRACKER ALLOCATION AND ROTATION
  assign trk_alloc_qp = c6_qp;
  assign trk_alloc_va = 64'(c6_lin);
  assign trk_alloc_dma_len = 32'(c6_dma_len);
  assign trk_alloc_mtu_code = c6_mtu_code;
  assign trk_alloc_psn = c6_psn;
  assign trk_alloc_region = c6_region;

  assign rot_amount = c6_lin[4:0];
  assign rot_bytes = c6_pay_len;
  assign rot_drop = c6_no_write;

  assign task_error_tag = c6_region;
  assign task_error_status = ST_PLACE;

  // A dropped First still ends the QP's old message, so its entry is cleared. A flush
  // clears its QP as it enters, and it enters only with no First in cycles 2 to 6, so the
  // two never meet and every earlier First has allocated.
  logic c6_first_drop;

  assign c6_first_drop = c6_kind.first & !trk_alloc_valid;
  assign trk_clear_qp_valid = take_flush | c6_first_drop;
  assign trk_clear_qp = c6_first_drop ? c6_qp : flush_inject_qp;

  // CYCLE 6: SPLIT AT THE 4 KB BOUNDARY
  logic [12:0] c6_end;
  logic c6_cross;

  assign c6_end = {1'b0, c6_lin[11:0]} + c6_pay_len;
  assign c6_cross = !c6_no_write & c6_end[12] & (c6_end[11:0] != '0);

  // CYCLE 7 REGISTERS
  logic [11:0] c7_offset;
  logic [12:0] c7_first_bytes;
  logic [11:0] c7_second_bytes;
  logic c7_cross;
  logic c7_no_write;
  logic [TAG_W-1:0] c7_region;
  logic c7_gclk;

  clock_gate u_c7_gate (
    .clk(clk),
    .enable(is_write(c6_kind) | c6_response),
    .test_enable(test_enable),
    .gclk(c7_gclk)
  );

  always_ff @(posedge c7_gclk) begin
    c7_offset <= c6_lin[11:0];
    c7_first_bytes <= c6_cross ? 13'h1000 - {1'b0, c6_lin[11:0]} : c6_pay_len;
    c7_second_bytes <= c6_end[11:0];
    c7_cross <= c6_cross;
    c7_no_write <= c6_no_write;
    c7_region <= c6_region;
  end

  // CYCLE 7: PHYSICAL ADDRESSES
  // Page-list reads return page numbers, and the VA's page offset completes the address.
  // The second burst of a crossing packet waits one cycle in aw_next.
  logic aw_next_valid;
  logic [51:0] aw_next_page;
  logic [11:0] aw_next_bytes;
  logic aw_gclk;
  logic aw_next_gclk;

  clock_gate u_aw_gate (
    .clk(clk),
    .enable(is_write(c7_kind) | aw_next_valid),
    .test_enable(test_enable),
    .gclk(aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    if (is_write(c7_kind)) begin
      aw_addr <= {pl_rdata0, c7_offset};
      aw_bytes <= c7_first_bytes;
      aw_drop <= c7_no_write;
      aw_tag <= c7_region;
    end else begin
      aw_addr <= {aw_next_page, 12'b0};
      aw_bytes <= {1'b0, aw_next_bytes};
      aw_drop <= 1'b0;
    end
  end

  clock_gate u_aw_next_gate (
    .clk(clk),
    .enable(is_write(c7_kind) & c7_cross),
    .test_enable(test_enable),
    .gclk(aw_next_gclk)
  );

  always_ff @(posedge aw_next_gclk) begin
    aw_next_page <= pl_rdata1;
    aw_next_bytes <= c7_second_bytes;
  end

  logic marker_leave;                   // the head slot leaves the queue

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_next_valid <= 1'b0;
      marker_leave <= 1'b0;
      marker_valid <= 1'b0;
      marker_early <= 1'b0;
      marker_pend <= 1'b0;
    end else begin
      aw_valid <= is_write(c7_kind) | aw_next_valid;
      aw_next_valid <= is_write(c7_kind) & c7_cross;
      marker_leave <= c7_kind.marker;
      marker_valid <= c7_kind.marker & !c7_refused;
      marker_early <= c7_early | (start_valid & (start_tag == c7_region));
      marker_pend <= c7_pend;
    end
  end

  // MARKER QUEUE
  // Marker fields wait here from cycle 2 to cycle 8, and the head drives the outputs.
  // Responses come at least four cycles apart and a flush enters only into an empty
  // queue, so three slots are enough.
  typedef struct packed {
    logic [TAG_W-1:0] itt;
    logic remote_inval;
    logic [31:0] stag;
    logic [7:0] scsi_status;
    logic [7:0] response;
    logic [31:0] residual;
    logic flush;
    logic [QP_W-1:0] qp;
  } marker_t;

  marker_t marker_in;
  marker_t marker_slot [MARKER_DEPTH];
  logic [1:0] marker_count;
  logic [1:0] marker_place;             // slot that takes a new marker

  assign marker_in.itt = resp_itt;
  assign marker_in.remote_inval = hdr_class == CLASS_SEND_INV;
  assign marker_in.stag = hdr_word.ieth_stag;
  assign marker_in.scsi_status = resp_scsi_status;
  assign marker_in.response = resp_response;
  assign marker_in.residual = resp_residual;
  assign marker_in.flush = take_flush;
  assign marker_in.qp = take_flush ? flush_inject_qp : hdr_word.dest_qp;

  assign marker_place = marker_count - 2'(marker_leave);

  for (genvar slot = 0; slot < MARKER_DEPTH; slot++) begin : g_marker
    logic load;
    logic slot_gclk;
    marker_t stored;

    assign load = (enter.marker & (marker_place == 2'(slot))) | marker_leave;

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gclk(slot_gclk)
    );

    if (slot == MARKER_DEPTH - 1) begin : g_tail
      always_ff @(posedge slot_gclk) begin
        stored <= marker_in;
      end
    end else begin : g_body
      always_ff @(posedge slot_gclk) begin
        if (enter.marker & (marker_place == 2'(slot))) begin
          stored <= marker_in;
        end else begin
          stored <= marker_slot[slot+1];
        end
      end
    end

    assign marker_slot[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else begin
      marker_count <= marker_count + 2'(enter.marker) - 2'(marker_leave);
    end
  end

  assign marker_itt = marker_slot[0].itt;
  assign marker_remote_inval = marker_slot[0].remote_inval;
  assign marker_stag = marker_slot[0].stag;
  assign marker_scsi_status = marker_slot[0].scsi_status;
  assign marker_response = marker_slot[0].response;
  assign marker_residual = marker_slot[0].residual;
  assign marker_flush = marker_slot[0].flush;
  assign marker_qp = marker_slot[0].qp;

  // FLUSH ENTRY
  assign flush_inject_ready = !hdr_valid & !resp_info_valid & (marker_count == '0)
                            & !(c3_kind.first | c4_kind.first | c5_kind.first | c6_kind.first);

  // PIPELINE ASSUMPTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(hdr_valid & resp_info_valid));
  assert property (@(posedge clk) disable iff (!rst_n) resp_itt_load |-> !(c3_response | c4_response));
  assert property (@(posedge clk) disable iff (!rst_n) rs_rvalid == (c4_kind.first | c4_kind.only | c4_response));
  assert property (@(posedge clk) disable iff (!rst_n) pl_rvalid == is_write(c7_kind));
  assert property (@(posedge clk) disable iff (!rst_n) !(is_write(c7_kind) & aw_next_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
                   enter.marker |-> marker_count != 2'(MARKER_DEPTH) || marker_leave);

endmodule
