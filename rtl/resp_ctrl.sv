// Responses, region invalidation, flushes and the completion queue.
module resp_ctrl
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic engine_ready,

  // RETIRED MARKERS
  input  logic retire_valid,
  output logic retire_ready,
  input  logic [TAG_W-1:0] retire_itt,
  input  logic retire_remote_inval,
  input  logic [31:0] retire_stag,
  input  logic [7:0] retire_scsi_status,
  input  logic [7:0] retire_response,
  input  logic [31:0] retire_residual,
  input  logic retire_flush,
  input  logic [QP_W-1:0] retire_qp,
  input  logic retire_early,
  input  logic retire_pend,
  input  logic start_valid,
  input  logic [TAG_W-1:0] start_tag,

  // IMMEDIATE COMPLETIONS
  input  logic imm_valid,
  output logic imm_ready,
  input  logic [TAG_W-1:0] imm_tag,
  input  logic [QPI_W-1:0] imm_qpi,
  input  logic [31:0] imm_handle,
  input  logic [7:0] imm_status,
  input  logic imm_data_in,

  // COMPLETIONS WITHOUT A TAG
  input  logic refuse_valid,
  output logic refuse_ready,
  input  logic [31:0] refuse_handle,
  input  logic [7:0] refuse_status,

  // FLUSH
  input  logic flush_held,
  input  logic flush_valid,
  output logic flush_ready,
  input  logic [QP_W-1:0] flush_qp,
  output logic flush_inject_valid,
  input  logic flush_inject_ready,
  output logic [QP_W-1:0] flush_inject_qp,

  // ERRORS
  input  logic task_error_valid,
  input  logic [TAG_W-1:0] task_error_tag,
  input  logic [7:0] task_error_status,
  input  logic write_error_valid,
  input  logic [TAG_W-1:0] write_error_tag,

  // TASK CONTEXT
  output logic tc_rd_req,
  output logic [TAG_W-1:0] tc_rd_tag,
  input  logic tc_rd_gnt,
  input  logic tc_rd_valid,
  input  tc_word_t tc_rd_data,
  output logic tc_up_req,
  output logic [TAG_W-1:0] tc_up_tag,
  output tc_word_t tc_up_data,
  input  logic tc_up_gnt,

  // REGION STATE
  output logic rs_req,
  output logic rs_we,
  output logic [TAG_W-1:0] rs_idx,
  output rs_word_t rs_wdata,
  input  logic rs_gnt,
  input  logic rs_rvalid,
  input  rs_word_t rs_rdata,

  // PENDING INVALIDATES AND TRACKER
  input  logic resp_accept_valid,
  input  logic [TAG_W-1:0] resp_accept_region,
  output logic [PEND_DEPTH-1:0] pend_valid,
  output logic [PEND_DEPTH*TAG_W-1:0] pend_region,
  output logic trk_clear_region_valid,
  output logic [TAG_W-1:0] trk_clear_region,

  // PAGE AND TAG RELEASE
  output logic page_free_valid,
  input  logic page_free_ready,
  output logic [PAGE_W-1:0] page_free_base,
  output logic [PCNT_W-1:0] page_free_count,
  output logic tag_free_valid,
  output logic [TAG_W-1:0] tag_free_tag,
  output logic [QPI_W-1:0] tag_free_qpi,
  output logic tag_free_data_in,

  // STALL AND COMPLETIONS
  output logic resp_stall,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_data
);

  localparam int PEND_HOLD = 2;         // cycles an entry stays after its RS write is granted
  localparam int PEND_ROOM = 2;         // responses that can still reach the check after a stall
  localparam int ERROR_DEPTH = 8;
  localparam int ERROR_HIGH = 3;
  localparam int CPL_DEPTH = 7;         // plus the output register
  localparam int DRAIN_CYCLES = 8;
  localparam int ERROR_AW = $clog2(ERROR_DEPTH);
  localparam int CPL_PTR_W = $clog2(CPL_DEPTH);
  localparam int PEND_COUNT_W = $clog2(PEND_DEPTH + 1);

  typedef enum logic [3:0] {
    J_IDLE,
    J_TC_READ,
    J_TC_WAIT,
    J_DECIDE,
    J_TC_UPDATE,
    J_RS_READ,
    J_RS_WAIT,
    J_RS_WRITE,
    J_PAGE_FREE,
    J_PUSH
  } job_state_t;

  typedef enum logic [1:0] {
    K_ERROR,
    K_RESPONSE,
    K_FLUSH_INVAL,
    K_FLUSH_DONE
  } job_kind_t;

  typedef enum logic [2:0] {
    F_IDLE,
    F_DRAIN,
    F_INJECT,
    F_SCAN_INVAL,
    F_WAIT,
    F_SCAN_DONE,
    F_ACCEPT
  } flush_phase_t;

  typedef struct packed {
    logic [31:0] handle;
    logic [7:0] scsi_status;
    logic [7:0] response;
    logic [7:0] engine_status;
    logic [1:0] flags;
    logic [TAG_W-1:0] tag;
    logic [31:0] residual;
    logic [QPI_W-1:0] qpi;
    logic data_in;
    logic has_tag;
  } cpl_entry_t;

  // ERROR QUEUES
  logic [TAG_W-1:0] write_error_fifo [ERROR_DEPTH];
  logic [ERROR_AW:0] write_error_count;
  logic [ERROR_AW-1:0] write_error_head;
  logic [ERROR_AW-1:0] write_error_tail;
  logic write_error_push;
  logic write_error_pop;
  logic [TAG_W-1:0] place_error_fifo [ERROR_DEPTH];
  logic [ERROR_AW:0] place_error_count;
  logic [ERROR_AW-1:0] place_error_head;
  logic [ERROR_AW-1:0] place_error_tail;
  logic place_error_push;
  logic place_error_pop;
  logic error_pending;

  // JOB ENGINE
  job_state_t state;
  job_kind_t kind;
  logic [TAG_W-1:0] job_tag;
  logic job_write_error;
  logic job_remote_inval;
  logic [31:0] job_stag;
  logic [7:0] job_scsi_status;
  logic [7:0] job_response;
  logic [31:0] job_residual;
  logic [QP_W-1:0] job_qp;
  logic job_early;                      // ahead of its Send, or its tag has started a new task
  logic job_pend;                       // holds a pending-invalidate entry
  tc_word_t job_tc;
  rs_word_t job_rs;
  logic job_live;
  logic job_inv_stag;
  logic [7:0] error_status;
  logic engine_idle;
  logic take_error;
  logic take_retire;
  logic take_response;
  logic release_request;

  // FLUSH AND SCAN
  flush_phase_t phase;
  logic [QP_W-1:0] flush_target;
  logic [3:0] drain_count;
  logic scan_active;
  logic scan_completing;                // the scan that completes flushed tasks
  logic [TAG_W:0] scan_ptr;
  logic scan_issue;
  logic scan_granted;
  logic scan_read_1;
  logic scan_read_2;
  logic [TAG_W-1:0] scan_tag_1;
  logic [TAG_W-1:0] scan_tag_2;
  logic scan_hit;
  logic scan_finished;
  logic scan_start;

  // PENDING LIST
  logic [PEND_DEPTH-1:0] pend_releasing;
  logic [1:0] pend_countdown [PEND_DEPTH];
  logic [TAG_W-1:0] pend_entry [PEND_DEPTH];
  logic [PEND_DEPTH-1:0] pend_insert;
  logic [PEND_DEPTH-1:0] pend_release;
  logic [PEND_COUNT_W-1:0] pend_free;

  // COMPLETION QUEUE
  cpl_entry_t cpl_mem [CPL_DEPTH];
  logic [CPL_PTR_W:0] cpl_count;
  logic [CPL_PTR_W-1:0] cpl_head;
  logic [CPL_PTR_W-1:0] cpl_tail;
  logic cpl_room;
  logic cpl_push;
  logic cpl_load;
  logic cpl_fire;
  logic engine_push;
  cpl_entry_t cpl_in;
  cpl_entry_t cpl_out;
  cpl_word_t cpl_word;

  assign engine_idle = state == J_IDLE;
  assign error_pending = write_error_count != '0 || place_error_count != '0;

  // ERROR QUEUES
  // Errors live in the task's TC status. They are queued here and written before any
  // later marker is taken, so every completion sees the errors of the packets ahead of it.
  // A repeat of the newest queued tag is not queued again.
  assign write_error_push = write_error_valid
                            && !(write_error_count != '0
                                 && write_error_fifo[write_error_tail - ERROR_AW'(1)] == write_error_tag);
  assign place_error_push = task_error_valid
                            && !(place_error_count != '0
                                 && place_error_fifo[place_error_tail - ERROR_AW'(1)] == task_error_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_count <= '0;
      write_error_head <= '0;
      write_error_tail <= '0;
      place_error_count <= '0;
      place_error_head <= '0;
      place_error_tail <= '0;
    end else begin
      write_error_count <= write_error_count + (ERROR_AW + 1)'(write_error_push)
                           - (ERROR_AW + 1)'(write_error_pop);
      place_error_count <= place_error_count + (ERROR_AW + 1)'(place_error_push)
                           - (ERROR_AW + 1)'(place_error_pop);
      if (write_error_push) begin
        write_error_tail <= write_error_tail + ERROR_AW'(1);
      end
      if (write_error_pop) begin
        write_error_head <= write_error_head + ERROR_AW'(1);
      end
      if (place_error_push) begin
        place_error_tail <= place_error_tail + ERROR_AW'(1);
      end
      if (place_error_pop) begin
        place_error_head <= place_error_head + ERROR_AW'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_error_push) begin
      write_error_fifo[write_error_tail] <= write_error_tag;
    end
    if (place_error_push) begin
      place_error_fifo[place_error_tail] <= task_error_tag;
    end
  end

  // JOB SELECTION
  assign take_error = engine_idle && error_pending && !scan_read_1 && !scan_read_2;
  assign write_error_pop = take_error && write_error_count != '0;
  assign place_error_pop = take_error && write_error_count == '0;

  // An error pulse in the same cycle still goes ahead of the marker.
  assign retire_ready = engine_ready && engine_idle && !error_pending && !task_error_valid
                        && !write_error_valid && !scan_active
                        && (!retire_flush || phase == F_WAIT);
  assign take_retire = retire_valid && retire_ready;
  assign take_response = take_retire && !retire_flush;

  // SCAN FOR A FLUSH
  // TC words are read back to back. A hit stops the scan, the reads behind it are
  // dropped, and the scan goes on from the next tag once the hit has been handled.
  // The read issued in the cycle of a hit is dropped too, which keeps the hit off the
  // read request path.
  assign scan_issue = scan_active && engine_idle && !error_pending && !scan_ptr[TAG_W];
  assign scan_granted = scan_issue && tc_rd_gnt;
  assign scan_hit = scan_read_2 && tc_rd_valid && tc_rd_data.valid && tc_rd_data.qp == flush_target
                    && (scan_completing || tc_rd_data.has_region);
  assign scan_finished = scan_active && scan_ptr[TAG_W] && !scan_read_1 && !scan_read_2 && engine_idle;
  assign scan_start = (phase == F_INJECT && flush_inject_ready) || (take_retire && retire_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_read_1 <= 1'b0;
      scan_read_2 <= 1'b0;
    end else begin
      if (scan_start) begin
        scan_active <= 1'b1;
      end else if (scan_finished) begin
        scan_active <= 1'b0;
      end
      scan_read_1 <= scan_granted && !scan_hit;
      scan_read_2 <= scan_read_1 && !scan_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_ptr <= '0;
      scan_completing <= phase == F_WAIT;
    end else if (scan_hit) begin
      scan_ptr <= {1'b0, scan_tag_2} + (TAG_W + 1)'(1);
    end else if (scan_granted) begin
      scan_ptr <= scan_ptr + (TAG_W + 1)'(1);
    end
    scan_tag_1 <= scan_ptr[TAG_W-1:0];
    scan_tag_2 <= scan_tag_1;
  end

  // FLUSH SEQUENCE
  // The stall lets every packet accepted before the flush pass its checks, and the
  // regions of the QP are invalid before the stall ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= F_IDLE;
    end else begin
      case (phase)
        F_IDLE: begin
          if (flush_valid && engine_ready) begin
            phase <= F_DRAIN;
          end
        end
        F_DRAIN: begin
          if (drain_count == '0) begin
            phase <= F_INJECT;
          end
        end
        F_INJECT: begin
          if (flush_inject_ready) begin
            phase <= F_SCAN_INVAL;
          end
        end
        F_SCAN_INVAL: begin
          if (scan_finished) begin
            phase <= F_WAIT;
          end
        end
        F_WAIT: begin
          if (take_retire && retire_flush) begin
            phase <= F_SCAN_DONE;
          end
        end
        F_SCAN_DONE: begin
          if (scan_finished) begin
            phase <= F_ACCEPT;
          end
        end
        F_ACCEPT: phase <= F_IDLE;
        default: phase <= F_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == F_IDLE) begin
      flush_target <= flush_qp;
      drain_count <= 4'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign flush_inject_valid = phase == F_INJECT;
  assign flush_inject_qp = flush_target;
  assign flush_ready = phase == F_ACCEPT;

  // JOB ENGINE
  assign job_live = job_tc.valid && job_tc.qp == job_qp && !job_early;
  assign job_inv_stag = job_remote_inval && (!job_tc.has_region || job_stag != job_tc.stag);
  assign error_status = (job_write_error || job_tc.status == ST_PLD_WRITE) ? ST_PLD_WRITE : ST_PLACE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= J_IDLE;
    end else begin
      case (state)
        J_IDLE: begin
          if (scan_hit) begin
            state <= J_DECIDE;
          end else if (take_error || take_response) begin
            state <= J_TC_READ;
          end
        end
        J_TC_READ: begin
          if (tc_rd_gnt) begin
            state <= J_TC_WAIT;
          end
        end
        J_TC_WAIT: begin
          if (tc_rd_valid) begin
            state <= J_DECIDE;
          end
        end
        J_DECIDE: begin
          case (kind)
            K_ERROR: state <= (job_tc.valid && error_status != job_tc.status) ? J_TC_UPDATE : J_IDLE;
            K_RESPONSE: state <= job_live ? J_TC_UPDATE : J_IDLE;
            K_FLUSH_INVAL: state <= J_RS_READ;
            default: state <= J_TC_UPDATE;
          endcase
        end
        J_TC_UPDATE: begin
          if (tc_up_gnt) begin
            if (kind == K_ERROR) begin
              state <= J_IDLE;
            end else if (!job_tc.has_region) begin
              state <= J_PUSH;
            end else if (kind == K_RESPONSE) begin
              state <= J_RS_READ;
            end else begin
              state <= J_PAGE_FREE;
            end
          end
        end
        J_RS_READ: begin
          if (rs_gnt) begin
            state <= J_RS_WAIT;
          end
        end
        J_RS_WAIT: begin
          if (rs_rvalid) begin
            state <= J_RS_WRITE;
          end
        end
        J_RS_WRITE: begin
          if (rs_gnt) begin
            state <= (kind == K_RESPONSE) ? J_PAGE_FREE : J_IDLE;
          end
        end
        J_PAGE_FREE: begin
          if (page_free_ready) begin
            state <= J_PUSH;
          end
        end
        J_PUSH: begin
          if (cpl_room) begin
            state <= J_IDLE;
          end
        end
        default: state <= J_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_idle) begin
      if (scan_hit) begin
        kind <= scan_completing ? K_FLUSH_DONE : K_FLUSH_INVAL;
        job_tag <= scan_tag_2;
      end else if (take_error) begin
        kind <= K_ERROR;
        if (write_error_count != '0) begin
          job_tag <= write_error_fifo[write_error_head];
        end else begin
          job_tag <= place_error_fifo[place_error_head];
        end
        job_write_error <= write_error_count != '0;
      end else begin
        kind <= K_RESPONSE;
        job_tag <= retire_itt;
        job_qp <= retire_qp;
        job_remote_inval <= retire_remote_inval;
        job_stag <= retire_stag;
        job_scsi_status <= retire_scsi_status;
        job_response <= retire_response;
        job_residual <= retire_residual;
        job_pend <= retire_pend;
      end
    end
    if ((engine_idle && scan_hit) || (state == J_TC_WAIT && tc_rd_valid)) begin
      job_tc <= tc_rd_data;
    end
    if (rs_rvalid && state == J_RS_WAIT) begin
      job_rs <= rs_rdata;
    end
  end

  // The task-context word is read after a new task of the tag may have written it, so the
  // response keeps watching for that task until its decision.
  always_ff @(posedge clk) begin
    if (engine_idle) begin
      job_early <= retire_early || (start_valid && start_tag == retire_itt);
    end else begin
      job_early <= job_early || (start_valid && start_tag == job_tag);
    end
  end

  // TC AND RS ACCESS
  assign tc_rd_req = state == J_TC_READ || scan_issue;
  assign tc_rd_tag = (state == J_TC_READ) ? job_tag : scan_ptr[TAG_W-1:0];

  always_comb begin
    tc_up_data = job_tc;
    if (kind == K_ERROR) begin
      tc_up_data.status = error_status;
    end else begin
      tc_up_data.valid = 1'b0;
    end
  end

  assign tc_up_req = state == J_TC_UPDATE;
  assign tc_up_tag = job_tag;

  // The rewrite always goes out, because the arbiter holds the index until it lands.
  // A word that holds another key belongs to a newer registration and stays valid.
  always_comb begin
    rs_wdata = job_rs;
    rs_wdata.valid = job_rs.valid && job_rs.key != job_tc.stag[KEY_W-1:0];
  end

  assign rs_req = state == J_RS_READ || state == J_RS_WRITE;
  assign rs_we = state == J_RS_WRITE;
  assign rs_idx = job_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_clear_region_valid <= 1'b0;
    end else begin
      trk_clear_region_valid <= state == J_RS_WRITE && rs_gnt;
    end
  end

  always_ff @(posedge clk) begin
    trk_clear_region <= job_tag;
  end

  // PAGE RELEASE
  assign page_free_valid = state == J_PAGE_FREE;
  assign page_free_base = job_tc.pl_base;
  assign page_free_count = job_tc.page_count[PCNT_W-1:0];

  // PENDING-INVALIDATE LIST
  // A response enters the list once it has passed its owner check in placement cycle 5, and
  // leaves PEND_HOLD cycles after its RS write is granted, when no placement read issued
  // before that write can still return the old word. Only a response that made an entry
  // releases one, so it never takes the entry of a later response to the same tag.
  assign release_request = kind == K_RESPONSE && job_pend
                           && ((state == J_DECIDE && !job_live)
                               || (state == J_TC_UPDATE && tc_up_gnt && !job_tc.has_region)
                               || (state == J_RS_WRITE && rs_gnt));

  always_comb begin
    pend_insert = '0;
    pend_release = '0;
    for (int entry = PEND_DEPTH - 1; entry >= 0; entry--) begin
      if (resp_accept_valid && !pend_valid[entry]) begin
        pend_insert = '0;
        pend_insert[entry] = 1'b1;
      end
      if (release_request && pend_valid[entry] && !pend_releasing[entry] && pend_entry[entry] == job_tag) begin
        pend_release = '0;
        pend_release[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
      if (!rst_n) begin
        pend_valid[entry] <= 1'b0;
        pend_releasing[entry] <= 1'b0;
      end else if (pend_insert[entry]) begin
        pend_valid[entry] <= 1'b1;
        pend_releasing[entry] <= 1'b0;
      end else if (pend_release[entry]) begin
        pend_releasing[entry] <= 1'b1;
      end else if (pend_releasing[entry] && pend_countdown[entry] == 2'd1) begin
        pend_valid[entry] <= 1'b0;
        pend_releasing[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
      if (pend_insert[entry]) begin
        pend_entry[entry] <= resp_accept_region;
      end
      if (pend_release[entry]) begin
        pend_countdown[entry] <= 2'(PEND_HOLD);
      end else if (pend_releasing[entry]) begin
        pend_countdown[entry] <= pend_countdown[entry] - 2'd1;
      end
    end
  end

  always_comb begin
    pend_free = '0;
    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
      pend_region[entry*TAG_W +: TAG_W] = pend_entry[entry];
      pend_free = pend_free + PEND_COUNT_W'(!pend_valid[entry]);
    end
  end

  // STALL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_stall <= 1'b0;
    end else begin
      resp_stall <= pend_free <= PEND_COUNT_W'(PEND_ROOM)
                    || write_error_count >= (ERROR_AW + 1)'(ERROR_HIGH)
                    || place_error_count >= (ERROR_AW + 1)'(ERROR_HIGH)
                    || flush_held
                    || (flush_valid && phase == F_IDLE)
                    || phase == F_DRAIN
                    || phase == F_INJECT
                    || phase == F_SCAN_INVAL;
    end
  end

  // COMPLETION WORDS
  assign engine_push = state == J_PUSH && cpl_room;
  assign imm_ready = engine_ready && state != J_PUSH && cpl_room;
  assign refuse_ready = engine_ready && state != J_PUSH && !imm_valid && cpl_room;
  assign cpl_push = engine_push || (imm_valid && imm_ready) || (refuse_valid && refuse_ready);

  always_comb begin
    cpl_in.handle = job_tc.handle;
    cpl_in.tag = job_tag;
    cpl_in.qpi = job_tc.qp[QPI_W-1:0];
    cpl_in.data_in = job_tc.has_region;
    cpl_in.has_tag = 1'b1;
    if (kind == K_RESPONSE) begin
      cpl_in.scsi_status = job_scsi_status;
      cpl_in.response = job_response;
      cpl_in.residual = job_residual;
      if (job_tc.status != ST_OK) begin
        cpl_in.engine_status = job_tc.status;
      end else if (job_inv_stag) begin
        cpl_in.engine_status = ST_INV_STAG;
      end else begin
        cpl_in.engine_status = ST_OK;
      end
      if (job_tc.has_region) begin
        cpl_in.flags = {!job_remote_inval || job_inv_stag, job_remote_inval && !job_inv_stag};
      end else begin
        cpl_in.flags = 2'b00;
      end
    end else begin
      cpl_in.scsi_status = '0;
      cpl_in.response = '0;
      cpl_in.residual = '0;
      cpl_in.engine_status = ST_FLUSHED;
      cpl_in.flags = {job_tc.has_region, 1'b0};
    end
    if (!engine_push) begin
      cpl_in.handle = imm_handle;
      cpl_in.tag = imm_tag;
      cpl_in.qpi = imm_qpi;
      cpl_in.data_in = imm_data_in;
      cpl_in.scsi_status = '0;
      cpl_in.response = '0;
      cpl_in.residual = '0;
      cpl_in.engine_status = imm_status;
      cpl_in.flags = 2'b00;
    end
    if (!engine_push && !imm_valid) begin
      cpl_in.handle = refuse_handle;
      cpl_in.tag = '0;
      cpl_in.qpi = '0;
      cpl_in.data_in = 1'b0;
      cpl_in.engine_status = refuse_status;
      cpl_in.has_tag = 1'b0;
    end
  end

  // COMPLETION QUEUE
  // cpl_ready only moves the output register and the read side of the queue.
  assign cpl_room = cpl_count != (CPL_PTR_W + 1)'(CPL_DEPTH);
  assign cpl_fire = cpl_valid && cpl_ready;
  assign cpl_load = cpl_count != '0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_count <= '0;
      cpl_head <= '0;
      cpl_tail <= '0;
      cpl_valid <= 1'b0;
    end else begin
      cpl_count <= cpl_count + (CPL_PTR_W + 1)'(cpl_push) - (CPL_PTR_W + 1)'(cpl_load);
      if (cpl_push) begin
        cpl_tail <= (cpl_tail == CPL_PTR_W'(CPL_DEPTH - 1)) ? '0 : cpl_tail + CPL_PTR_W'(1);
      end
      if (cpl_load) begin
        cpl_head <= (cpl_head == CPL_PTR_W'(CPL_DEPTH - 1)) ? '0 : cpl_head + CPL_PTR_W'(1);
        cpl_valid <= 1'b1;
      end else if (cpl_fire) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      cpl_mem[cpl_tail] <= cpl_in;
    end
    if (cpl_load) begin
      cpl_out <= cpl_mem[cpl_head];
    end
  end

  always_comb begin
    cpl_word = '0;
    cpl_word.handle = cpl_out.handle;
    cpl_word.scsi_status = cpl_out.scsi_status;
    cpl_word.response = cpl_out.response;
    cpl_word.engine_status = cpl_out.engine_status;
    cpl_word.flags = {6'b0, cpl_out.flags};
    cpl_word.tag = cpl_out.tag;
    cpl_word.residual = cpl_out.residual;
  end

  assign cpl_data = cpl_word;

  // A tag starts its next task only after the entry of its last response has left, so no entry
  // outlives its task.
  logic [PEND_DEPTH-1:0] pend_of_start;

  always_comb begin
    for (int entry = 0; entry < PEND_DEPTH; entry++) begin
      pend_of_start[entry] = pend_valid[entry] && pend_entry[entry] == start_tag;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) start_valid |-> pend_of_start == '0);

  // QUEUE LIMITS
  assert property (@(posedge clk) disable iff (!rst_n) resp_accept_valid |-> pend_valid != '1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   write_error_push |-> write_error_count != (ERROR_AW + 1)'(ERROR_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
                   place_error_push |-> place_error_count != (ERROR_AW + 1)'(ERROR_DEPTH));

  // TAG RELEASE
  // The tag is free once the host has taken the completion.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free_valid <= 1'b0;
    end else begin
      tag_free_valid <= cpl_fire && cpl_out.has_tag;
    end
  end

  always_ff @(posedge clk) begin
    tag_free_tag <= cpl_out.tag;
    tag_free_qpi <= cpl_out.qpi;
    tag_free_data_in <= cpl_out.data_in;
  end

endmodule
