// Fast registration of scatter lists as page-list regions with a fresh STag key.
module fast_reg
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // ELEMENTS
  input  logic elem_valid,
  output logic elem_ready,
  input  sgl_elem_t elem_word,

  // REGION STATE
  output logic rs_req,
  output logic rs_we,
  output logic [TAG_W-1:0] rs_idx,
  output rs_word_t rs_wdata,
  input  logic rs_gnt,
  input  logic rs_rvalid,
  input  rs_word_t rs_rdata,

  // PAGE LISTS
  output logic pl_req,
  output logic [PAGE_W-1:0] pl_idx,
  output logic [63:0] pl_wdata,
  input  logic pl_gnt,

  // PAGE RELEASE
  input  logic page_free_valid,
  output logic page_free_ready,
  input  logic [PAGE_W-1:0] page_free_base,
  input  logic [PCNT_W-1:0] page_free_count,

  // REGISTERED TASKS
  output logic reg_valid,
  input  logic reg_ready,
  output reg_done_t reg_word,

  // FLUSH CANCELS
  input  logic [(1 << SLOT_W)-1:0] cancel_slots,
  output logic commit_valid,
  output logic [SLOT_W-1:0] commit_slot,

  // TASK IN REGISTRATION
  output logic task_busy,
  output logic [TAG_W-1:0] task_tag,
  output logic task_start,
  output logic [TAG_W-1:0] task_start_tag
);

  localparam int POOL = 1 << PAGE_W;
  localparam int POOL_WORDS = POOL / 32;

  function automatic logic [4:0] lowest_set32(input logic [31:0] bits);
    lowest_set32 = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set32 = 5'(i);
      end
    end
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    SEARCH,
    WAIT_FREE,
    WRITE,
    NEXT,
    DRAIN,
    CLEANUP,
    RS_READ,
    RS_WAIT,
    RS_WRITE,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  // ELEMENT INPUT
  logic accept;
  logic take_elem;
  logic take_none;

  assign accept = elem_valid & elem_ready;
  assign take_none = accept & elem_word.none & (state != DRAIN);
  assign take_elem = accept & !elem_word.none & (state != DRAIN);

  // TASK
  logic task_gclk;
  logic task_load;
  task_info_t task_q;

  assign task_load = accept & (state == IDLE);

  clock_gate u_task_gate (
    .clk(clk),
    .enable(task_load),
    .test_enable(test_enable),
    .gclk(task_gclk)
  );

  always_ff @(posedge task_gclk) begin
    task_q <= elem_word.task_info;
  end

  // CANCEL BY A FLUSH
  // A task of a flushed QP is cancelled until it holds pages for its region. It then completes
  // at once with ST_FLUSHED, and its list is drained.
  logic task_cancel;
  logic has_pages;
  logic cancel_now;

  always_ff @(posedge clk) begin
    task_cancel <= task_load ? cancel_slots[elem_word.task_info.slot] : cancel_slots[task_q.slot];
  end

  assign cancel_now = task_cancel & !has_pages & (state != IDLE) & (state != DONE);

  assign task_busy = state != IDLE;
  assign task_tag = task_q.tag;
  assign task_start = task_load;
  assign task_start_tag = elem_word.task_info.tag;

  // CURRENT ELEMENT
  logic elem_gclk;
  logic [11:0] elem_offset;
  logic [31:0] elem_len;
  logic elem_first;
  logic elem_last;

  clock_gate u_elem_gate (
    .clk(clk),
    .enable(take_elem),
    .test_enable(test_enable),
    .gclk(elem_gclk)
  );

  always_ff @(posedge elem_gclk) begin
    elem_offset <= elem_word.addr[11:0];
    elem_len <= elem_word.len;
    elem_first <= elem_word.first;
    elem_last <= elem_word.last;
  end

  // CHECKS
  logic [31:0] remaining;               // bytes still owed to the expected length
  logic [11:0] fbo;
  logic [20:0] need_pages;
  logic [11:0] elem_end;
  logic align_bad;
  logic size_bad;
  logic check_fail;
  logic [11:0] elem_pages;

  assign elem_end = elem_offset + elem_len[11:0];
  assign align_bad = (elem_len == '0) | (!elem_first & (elem_offset != '0)) |
                     (!elem_last & (elem_end != '0));
  assign size_bad = (elem_first & (need_pages > 21'(POOL))) |
                    (elem_len > remaining) | (elem_last & (elem_len != remaining));
  assign check_fail = align_bad | size_bad;

  // Once the length check passes, no element spans more pages than the region, so 12 bits hold it.
  assign elem_pages = 12'((33'(elem_offset) + 33'(elem_len) + 33'd4095) >> 12);

  always_ff @(posedge clk) begin
    if (task_load) begin
      remaining <= elem_word.data_len;
      fbo <= elem_word.addr[11:0];
      need_pages <= 21'((33'(elem_word.addr[11:0]) + 33'(elem_word.data_len) + 33'd4095) >> 12);
    end else if ((state == CHECK) & !check_fail) begin
      remaining <= remaining - elem_len;
    end
  end

  // PAGE POOL
  logic [31:0] used [POOL_WORDS];       // 1 = entry allocated
  logic [PCNT_W-1:0] pl_count;          // entries written for this task
  logic [PAGE_W-1:0] pl_base;
  logic [11:0] pages_left;
  logic [51:0] page_number;
  logic pl_fire;
  logic element_written;

  assign pl_fire = pl_req & pl_gnt;
  assign element_written = pl_fire & (pages_left == 12'd1);

  // RANGE CLEAR
  logic clear_busy;
  logic [11:0] clear_pos;
  logic [11:0] clear_end;
  logic [11:0] clear_span;
  logic [31:0] clear_mask;
  logic clear_last;
  logic free_accept;
  logic cleanup_start;
  logic clear_busy_next;

  assign free_accept = page_free_valid & page_free_ready;

  // A release from the completion path goes first, and the cleanup of a failed list follows it.
  assign cleanup_start = (state == CLEANUP) & (pl_count != '0) & !clear_busy & !free_accept;

  assign clear_span = clear_end - {clear_pos[11:5], 5'd0};
  assign clear_mask = ('1 << clear_pos[4:0]) &
                      ((clear_span >= 12'd32) ? '1 : ~('1 << clear_span[4:0]));
  assign clear_last = clear_span <= 12'd32;
  assign clear_busy_next = free_accept | cleanup_start | (clear_busy & !clear_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      page_free_ready <= 1'b0;
    end else begin
      clear_busy <= clear_busy_next;
      page_free_ready <= !clear_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (free_accept) begin
      clear_pos <= {1'b0, page_free_base};
      clear_end <= {1'b0, page_free_base} + page_free_count;
    end else if (cleanup_start) begin
      clear_pos <= {1'b0, pl_base};
      clear_end <= {1'b0, pl_base} + pl_count;
    end else if (clear_busy) begin
      clear_pos <= {clear_pos[11:5] + 7'd1, 5'd0};
    end
  end

  // FIRST-FIT SEARCH
  // Each step crosses one boundary between free and allocated entries, and a new word costs a read cycle.
  logic [11:0] scan_pos;
  logic [31:0] scan_word;
  logic [5:0] scan_word_at;
  logic scan_in_run;
  logic [11:0] run_start;
  logic scan_eval;
  logic [31:0] scan_mask;
  logic [31:0] start_bits;
  logic [31:0] stop_bits;
  logic [11:0] run_end;
  logic run_fits;
  logic found;
  logic pass_done;
  logic freed;                          // entries released since the pass began

  assign scan_eval = (state == SEARCH) & !scan_pos[11] & (scan_word_at == scan_pos[10:5]);
  assign scan_mask = '1 << scan_pos[4:0];
  assign start_bits = ~scan_word & scan_mask;
  assign stop_bits = scan_word & scan_mask;
  assign run_end = (stop_bits != '0) ? {scan_pos[11:5], lowest_set32(stop_bits)} :
                                       {scan_pos[11:5] + 7'd1, 5'd0};
  assign run_fits = run_end >= run_start + need_pages[11:0];
  assign found = scan_eval & scan_in_run & run_fits;
  assign pass_done = (state == SEARCH) & scan_pos[11];

  always_ff @(posedge clk) begin
    scan_word <= used[scan_pos[10:5]];
    scan_word_at <= scan_pos[10:5];
  end

  always_ff @(posedge clk) begin
    if (state != SEARCH) begin
      scan_pos <= '0;
      scan_in_run <= 1'b0;
    end else if (scan_eval & !scan_in_run) begin
      if (start_bits == '0) begin
        scan_pos <= {scan_pos[11:5] + 7'd1, 5'd0};
      end else begin
        scan_pos <= {scan_pos[11:5], lowest_set32(start_bits)};
        scan_in_run <= 1'b1;
      end
    end else if (scan_eval & !run_fits) begin
      scan_pos <= run_end;
      scan_in_run <= stop_bits == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_eval & !scan_in_run) begin
      run_start <= {scan_pos[11:5], lowest_set32(start_bits)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
    end else begin
      freed <= (clear_busy & (clear_mask != '0)) | (freed & !((state != SEARCH) & (state_next == SEARCH)));
    end
  end

  // POOL UPDATE
  // Each entry is marked the cycle after its page-list write is granted, which keeps the grant off the
  // pool decoder. A cleanup of the same entries starts at least two cycles after the last grant.
  logic mark_valid;
  logic [PAGE_W-1:0] mark_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= pl_fire;
    end
  end

  always_ff @(posedge clk) begin
    mark_index <= pl_idx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < POOL_WORDS; w++) begin
        used[w] <= '0;
      end
    end else begin
      if (clear_busy) begin
        used[clear_pos[10:5]] <= used[clear_pos[10:5]] & ~clear_mask;
      end
      if (mark_valid) begin
        used[mark_index[PAGE_W-1:5]][mark_index[4:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (task_load | (state == CLEANUP)) begin
      has_pages <= 1'b0;
    end else if (found & !cancel_now) begin
      has_pages <= 1'b1;
    end
  end

  // PAGE-LIST WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pl_req <= 1'b0;
    end else begin
      pl_req <= (state_next == WRITE) & !element_written;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      pl_base <= run_start[PAGE_W-1:0];
    end

    if (found) begin
      pl_idx <= run_start[PAGE_W-1:0];
    end else if (pl_fire) begin
      pl_idx <= pl_idx + 1'b1;
    end

    if (take_elem) begin
      page_number <= elem_word.addr[63:12];
    end else if (pl_fire) begin
      page_number <= page_number + 1'b1;
    end

    if (task_load) begin
      pl_count <= '0;
    end else if (pl_fire) begin
      pl_count <= pl_count + 1'b1;
    end

    if (state == CHECK) begin
      pages_left <= elem_pages;
    end else if (pl_fire) begin
      pages_left <= pages_left - 1'b1;
    end
  end

  assign pl_wdata = {page_number, 12'd0};

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_none) begin
          state_next = RS_READ;
        end else if (take_elem) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (check_fail | cancel_now) begin
          state_next = elem_last ? CLEANUP : DRAIN;
        end else if (elem_first) begin
          state_next = SEARCH;
        end else begin
          state_next = WRITE;
        end
      end
      SEARCH: begin
        if (cancel_now) begin
          state_next = elem_last ? CLEANUP : DRAIN;
        end else if (found) begin
          state_next = WRITE;
        end else if (pass_done) begin
          state_next = WAIT_FREE;
        end
      end
      WAIT_FREE: begin
        if (cancel_now) begin
          state_next = elem_last ? CLEANUP : DRAIN;
        end else if (freed) begin
          state_next = SEARCH;
        end
      end
      WRITE: begin
        if (element_written) begin
          state_next = elem_last ? RS_READ : NEXT;
        end
      end
      NEXT: begin
        if (take_none) begin
          state_next = CLEANUP;
        end else if (take_elem) begin
          state_next = CHECK;
        end
      end
      DRAIN: begin
        if (accept & (elem_word.last | elem_word.none)) begin
          state_next = CLEANUP;
        end
      end
      CLEANUP: begin
        if ((pl_count == '0) | cleanup_start) begin
          state_next = RS_READ;
        end
      end
      RS_READ: begin
        if (rs_gnt) begin
          state_next = RS_WAIT;
        end
      end
      RS_WAIT: begin
        if (rs_rvalid) begin
          state_next = RS_WRITE;
        end
      end
      RS_WRITE: begin
        if (rs_gnt) begin
          state_next = DONE;
        end
      end
      default: begin
        if (reg_ready) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      elem_ready <= 1'b0;
      reg_valid <= 1'b0;
      rs_req <= 1'b0;
      rs_we <= 1'b0;
    end else begin
      state <= state_next;
      elem_ready <= (state_next == IDLE) | (state_next == NEXT) | (state_next == DRAIN);
      reg_valid <= state_next == DONE;
      rs_req <= (state_next == RS_READ) | (state_next == RS_WRITE);
      rs_we <= state_next == RS_WRITE;
    end
  end

  // STATUS
  logic [7:0] status;
  logic region;                         // the task ends with a registered region

  always_ff @(posedge clk) begin
    if (task_load) begin
      status <= elem_word.status;
      region <= !elem_word.none;
    end else if (cancel_now) begin
      status <= ST_FLUSHED;
      region <= 1'b0;
    end else if ((state == CHECK) & check_fail) begin
      status <= align_bad ? ST_SGL_ALIGN : ST_SGL_SIZE;
      region <= 1'b0;
    end else if ((state == NEXT) & take_none) begin
      status <= elem_word.status;
      region <= 1'b0;
    end
  end

  // A task is reported once it can no longer be cancelled, at its pages or at its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= (found & !cancel_now) | ((state_next == DONE) & (state != DONE));
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= task_q.slot;
  end

  // REGION STATE
  logic [KEY_W-1:0] key;
  logic [RLEN_W-1:0] len_m1;

  always_ff @(posedge clk) begin
    if (task_load) begin
      len_m1 <= RLEN_W'(elem_word.data_len - 1'b1);
    end
  end

  // The key is the tag's generation. Every task of the tag advances it, with or without a
  // region, and a task without a region writes it back in an invalid word that names the task's
  // QP. It wraps after 255 and survives invalidation, which rewrites only the valid bit.
  always_ff @(posedge clk) begin
    if (rs_rvalid & (state == RS_WAIT)) begin
      key <= rs_rdata.key + 1'b1;
    end
  end

  assign rs_idx = task_q.tag;
  assign rs_wdata.valid = region;
  assign rs_wdata.key = key;
  assign rs_wdata.qpi = task_q.qpi;
  assign rs_wdata.pl_base = pl_base;
  assign rs_wdata.fbo = fbo;
  assign rs_wdata.len_m1 = len_m1;

  // REGISTERED TASK
  logic [TAG_W+KEY_W-1:0] out_stag;
  logic [11:0] out_va;
  logic [PAGE_W-1:0] out_pl_base;
  logic [PCNT_W-1:0] out_pages;
  logic out_region;

  assign out_region = region;

  always_ff @(posedge clk) begin
    if ((state_next == DONE) & (state != DONE)) begin
      out_stag <= {out_region ? task_q.tag : '0, key};
      out_va <= out_region ? fbo : '0;
      out_pl_base <= out_region ? pl_base : '0;
      out_pages <= out_region ? need_pages[PCNT_W-1:0] : '0;
    end
  end

  always_comb begin
    reg_word.task_info = task_q;
    reg_word.status = status;
    reg_word.stag = 32'(out_stag);
    reg_word.va = 64'(out_va);
    reg_word.pl_base = out_pl_base;
    reg_word.page_count = 16'(out_pages);
  end

endmodule
