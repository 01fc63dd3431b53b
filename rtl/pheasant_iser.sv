// iSER initiator engine: command path, placement path, responses and registers.
module pheasant_iser
  import iser_pkg::*;
#(
  parameter int TRACKER_DEPTH = 26
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ts_clk,

  // COMMAND DESCRIPTORS
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,
  input  logic cmd_last,

  // COMPLETIONS
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_data,

  // APB
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // SCATTER-LIST READ MASTER
  output logic sgl_arvalid,
  input  logic sgl_arready,
  output logic [63:0] sgl_araddr,
  output logic [3:0] sgl_arid,
  output logic [7:0] sgl_arlen,
  output logic [2:0] sgl_arsize,
  output logic [1:0] sgl_arburst,
  output logic [3:0] sgl_arcache,
  output logic [2:0] sgl_arprot,
  input  logic sgl_rvalid,
  output logic sgl_rready,
  input  logic [255:0] sgl_rdata,
  input  logic [3:0] sgl_rid,
  input  logic [1:0] sgl_rresp,
  input  logic sgl_rlast,

  // PAYLOAD WRITE MASTER
  output logic pld_awvalid,
  input  logic pld_awready,
  output logic [63:0] pld_awaddr,
  output logic [3:0] pld_awid,
  output logic [7:0] pld_awlen,
  output logic [2:0] pld_awsize,
  output logic [1:0] pld_awburst,
  output logic [3:0] pld_awcache,
  output logic [2:0] pld_awprot,
  output logic pld_wvalid,
  input  logic pld_wready,
  output logic [255:0] pld_wdata,
  output logic [31:0] pld_wstrb,
  output logic pld_wlast,
  input  logic pld_bvalid,
  output logic pld_bready,
  input  logic [3:0] pld_bid,
  input  logic [1:0] pld_bresp,

  // TRANSPORT TO ENGINE
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [255:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [4:0] rx_mty,

  // ENGINE TO TRANSPORT
  output logic tx_valid,
  input  logic tx_ready,
  output logic [255:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic [4:0] tx_mty,

  // TEST
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic test_mode
);

  // Chains are stitched after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

  logic test_enable;
  assign test_enable = scan_en | test_mode;

  // RESETS
  logic clk_rst_n;
  logic apb_rst_n;
  logic ts_rst_n;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_pclk),
    .rst_n_in(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  reset_sync u_ts_reset (
    .clk(ts_clk),
    .rst_n_in(apb_presetn),
    .test_mode(test_mode),
    .rst_n_out(ts_rst_n)
  );

  localparam int CLK_UNITS = 14;
  logic [CLK_UNITS-1:0] unit_rst_n;

  for (genvar unit = 0; unit < CLK_UNITS; unit++) begin : g_reset_tree
    reset_fanout u_replica (
      .clk(clk),
      .rst_n_in(clk_rst_n),
      .test_mode(test_mode),
      .rst_n_out(unit_rst_n[unit])
    );
  end

  localparam int R_CMD = 0;
  localparam int R_SGL = 1;
  localparam int R_REG = 2;
  localparam int R_HDR = 3;
  localparam int R_RXP = 4;
  localparam int R_TRK = 5;
  localparam int R_PLA = 6;
  localparam int R_RAL = 7;
  localparam int R_STG = 8;
  localparam int R_AXW = 9;
  localparam int R_RSP = 10;
  localparam int R_RSA = 11;
  localparam int R_PLA_ARB = 12;
  localparam int R_TCS = 13;

  // CONFIGURATION AND COUNTERS
  cfg_t cfg;
  logic cfg_loaded;
  logic event_rkey_fail;
  logic event_tracker_full;
  logic event_bounds_fail;
  logic event_unknown_pkt;
  logic engine_ready;

  // RS, PL AND TC INITIALIZATION
  logic rs_init_done;
  logic tc_init_done;
  assign engine_ready = rs_init_done & tc_init_done & cfg_loaded;

  // QC READ PORT
  logic qc_rd_req;
  logic [SLOT_W-1:0] qc_rd_slot;
  logic qc_rd_gnt;
  logic qc_rd_valid;
  qc_read_t qc_rd_data;
  logic slot_free_valid;
  logic [SLOT_W-1:0] slot_free_slot;

  // TAG RELEASE
  logic tag_free_valid;
  logic [TAG_W-1:0] tag_free_tag;
  logic [QPI_W-1:0] tag_free_qpi;
  logic tag_free_data_in;

  // FLUSH REQUEST
  logic [(1 << SLOT_W)-1:0] cancel_slots;
  logic commit_valid;
  logic [SLOT_W-1:0] commit_slot;
  logic flush_held;
  logic flush_valid;
  logic flush_ready;
  logic [QP_W-1:0] flush_qp;

  // COMMAND PATH TOKENS
  logic task_valid;
  logic task_ready;
  task_t task_word;
  logic elem_valid;
  logic elem_ready;
  sgl_elem_t elem_word;
  logic reg_valid;
  logic reg_ready;
  reg_done_t reg_word;

  // IMMEDIATE COMPLETION
  logic imm_valid;
  logic imm_ready;
  logic [TAG_W-1:0] imm_tag;
  logic [QPI_W-1:0] imm_qpi;
  logic [31:0] imm_handle;
  logic [7:0] imm_status;
  logic imm_data_in;
  logic refuse_valid;
  logic refuse_ready;
  logic [31:0] refuse_handle;
  logic [7:0] refuse_status;

  // PAGE RELEASE
  logic page_free_valid;
  logic page_free_ready;
  logic [PAGE_W-1:0] page_free_base;
  logic [PCNT_W-1:0] page_free_count;

  // RS PORTS
  logic rs_place_req;
  logic [TAG_W-1:0] rs_place_idx;
  logic rs_place_rvalid;
  rs_word_t rs_place_rdata;
  logic rs_inval_req;
  logic rs_inval_we;
  logic [TAG_W-1:0] rs_inval_idx;
  rs_word_t rs_inval_wdata;
  logic rs_inval_gnt;
  logic rs_inval_rvalid;
  rs_word_t rs_inval_rdata;
  logic rs_reg_req;
  logic rs_reg_we;
  logic [TAG_W-1:0] rs_reg_idx;
  rs_word_t rs_reg_wdata;
  logic rs_reg_gnt;
  logic rs_reg_rvalid;
  rs_word_t rs_reg_rdata;

  // PL PORTS
  logic pl_place_req;
  logic [PAGE_W-1:0] pl_place_idx;
  logic pl_place_rvalid;
  logic [51:0] pl_place_rdata0;
  logic [51:0] pl_place_rdata1;
  logic pl_reg_req;
  logic [PAGE_W-1:0] pl_reg_idx;
  logic [63:0] pl_reg_wdata;
  logic pl_reg_gnt;

  // TC PORTS
  logic tc_wr_req;
  logic [TAG_W-1:0] tc_wr_tag;
  tc_word_t tc_wr_data;
  logic tc_wr_gnt;
  logic tc_up_req;
  logic [TAG_W-1:0] tc_up_tag;
  tc_word_t tc_up_data;
  logic tc_up_gnt;
  logic tc_rd_req;
  logic [TAG_W-1:0] tc_rd_tag;
  logic tc_rd_gnt;
  logic tc_rd_valid;
  tc_word_t tc_rd_data;

  // PLACEMENT PATH
  logic hdr_valid;
  hdr_fields_t hdr_word;
  logic [2:0] hdr_class;
  logic resp_info_valid;
  logic [TAG_W-1:0] resp_itt;
  logic [KEY_W-1:0] resp_itt_key;
  logic resp_cut;
  logic resp_itt_load;
  logic resp_early;
  logic reg_task_busy;
  logic [TAG_W-1:0] reg_task_tag;
  logic reg_task_start;
  logic [TAG_W-1:0] reg_task_start_tag;
  logic build_task_busy;
  logic [TAG_W-1:0] build_task_tag;
  logic build_send_waiting;
  logic [TAG_W-1:0] build_send_waiting_tag;
  logic start_valid;
  logic [TAG_W-1:0] start_tag;
  logic marker_early;
  logic marker_pend;
  logic retire_early;
  logic retire_pend;
  logic [7:0] resp_scsi_status;
  logic [7:0] resp_response;
  logic [31:0] resp_residual;
  logic beat_valid;
  logic [255:0] beat_data;
  logic beat_last;

  logic trk_lookup_valid;
  logic [QP_W-1:0] trk_lookup_qp;
  logic trk_hit;
  logic [$clog2(TRACKER_DEPTH)-1:0] trk_hit_entry;
  logic [63:0] trk_base_va;
  logic [31:0] trk_dma_len;
  logic [2:0] trk_mtu_code;
  logic [PSN_W-1:0] trk_first_psn;
  logic [TAG_W-1:0] trk_region;
  logic trk_full;
  logic trk_alloc_valid;
  logic [QP_W-1:0] trk_alloc_qp;
  logic [63:0] trk_alloc_va;
  logic [31:0] trk_alloc_dma_len;
  logic [2:0] trk_alloc_mtu_code;
  logic [PSN_W-1:0] trk_alloc_psn;
  logic [TAG_W-1:0] trk_alloc_region;
  logic trk_free_valid;
  logic [$clog2(TRACKER_DEPTH)-1:0] trk_free_entry;
  logic trk_clear_region_valid;
  logic [TAG_W-1:0] trk_clear_region;
  logic trk_clear_qp_valid;
  logic [QP_W-1:0] trk_clear_qp;

  logic rot_valid;
  logic [4:0] rot_amount;
  logic [PLEN_W-1:0] rot_bytes;
  logic rot_drop;

  logic stage_wr_valid;
  logic [255:0] stage_wr_data;
  logic stage_rd_valid;
  logic stage_rd_ready;
  logic [255:0] stage_rd_data;
  logic stage_stall;

  logic aw_valid;
  logic [63:0] aw_addr;
  logic [12:0] aw_bytes;
  logic aw_drop;
  logic [TAG_W-1:0] aw_tag;
  logic aw_stall;
  logic marker_valid;
  logic [TAG_W-1:0] marker_itt;
  logic marker_remote_inval;
  logic [31:0] marker_stag;
  logic [7:0] marker_scsi_status;
  logic [7:0] marker_response;
  logic [31:0] marker_residual;
  logic marker_flush;
  logic [QP_W-1:0] marker_qp;

  logic retire_valid;
  logic retire_ready;
  logic [TAG_W-1:0] retire_itt;
  logic retire_remote_inval;
  logic [31:0] retire_stag;
  logic [7:0] retire_scsi_status;
  logic [7:0] retire_response;
  logic [31:0] retire_residual;
  logic retire_flush;
  logic [QP_W-1:0] retire_qp;

  logic task_error_valid;
  logic [TAG_W-1:0] task_error_tag;
  logic [7:0] task_error_status;
  logic write_error_valid;
  logic [TAG_W-1:0] write_error_tag;

  logic [PEND_DEPTH-1:0] pend_valid;
  logic [PEND_DEPTH*TAG_W-1:0] pend_region;
  logic resp_accept_valid;
  logic [TAG_W-1:0] resp_accept_region;
  logic resp_stall;
  logic flush_inject_valid;
  logic flush_inject_ready;
  logic [QP_W-1:0] flush_inject_qp;

  // COMMAND PATH
  cmd_intake #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_cmd_intake (
    .clk(clk),
    .rst_n(unit_rst_n[R_CMD]),
    .test_enable(test_enable),
    .engine_ready(engine_ready),
    .cfg(cfg),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_word(task_word),
    .flush_held(flush_held),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_qp(flush_qp),
    .cancel_slots(cancel_slots),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .refuse_valid(refuse_valid),
    .refuse_ready(refuse_ready),
    .refuse_handle(refuse_handle),
    .refuse_status(refuse_status),
    .qc_rd_req(qc_rd_req),
    .qc_rd_slot(qc_rd_slot),
    .qc_rd_gnt(qc_rd_gnt),
    .qc_rd_valid(qc_rd_valid),
    .qc_rd_data(qc_rd_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .tag_free_valid(tag_free_valid),
    .tag_free_tag(tag_free_tag),
    .tag_free_qpi(tag_free_qpi),
    .tag_free_data_in(tag_free_data_in)
  );

  sgl_fetch u_sgl_fetch (
    .clk(clk),
    .rst_n(unit_rst_n[R_SGL]),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_word(task_word),
    .sgl_arvalid(sgl_arvalid),
    .sgl_arready(sgl_arready),
    .sgl_araddr(sgl_araddr),
    .sgl_arid(sgl_arid),
    .sgl_arlen(sgl_arlen),
    .sgl_arsize(sgl_arsize),
    .sgl_arburst(sgl_arburst),
    .sgl_arcache(sgl_arcache),
    .sgl_arprot(sgl_arprot),
    .sgl_rvalid(sgl_rvalid),
    .sgl_rready(sgl_rready),
    .sgl_rdata(sgl_rdata),
    .sgl_rid(sgl_rid),
    .sgl_rresp(sgl_rresp),
    .sgl_rlast(sgl_rlast),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_word(elem_word)
  );

  fast_reg u_fast_reg (
    .clk(clk),
    .rst_n(unit_rst_n[R_REG]),
    .test_enable(test_enable),
    .elem_valid(elem_valid),
    .elem_ready(elem_ready),
    .elem_word(elem_word),
    .rs_req(rs_reg_req),
    .rs_we(rs_reg_we),
    .rs_idx(rs_reg_idx),
    .rs_wdata(rs_reg_wdata),
    .rs_gnt(rs_reg_gnt),
    .rs_rvalid(rs_reg_rvalid),
    .rs_rdata(rs_reg_rdata),
    .pl_req(pl_reg_req),
    .pl_idx(pl_reg_idx),
    .pl_wdata(pl_reg_wdata),
    .pl_gnt(pl_reg_gnt),
    .page_free_valid(page_free_valid),
    .page_free_ready(page_free_ready),
    .page_free_base(page_free_base),
    .page_free_count(page_free_count),
    .cancel_slots(cancel_slots),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .reg_valid(reg_valid),
    .reg_ready(reg_ready),
    .reg_word(reg_word),
    .task_busy(reg_task_busy),
    .task_tag(reg_task_tag),
    .task_start(reg_task_start),
    .task_start_tag(reg_task_start_tag)
  );

  hdr_build u_hdr_build (
    .clk(clk),
    .rst_n(unit_rst_n[R_HDR]),
    .test_enable(test_enable),
    .cfg(cfg),
    .reg_valid(reg_valid),
    .reg_ready(reg_ready),
    .reg_word(reg_word),
    .qc_rd_req(qc_rd_req),
    .qc_rd_slot(qc_rd_slot),
    .qc_rd_gnt(qc_rd_gnt),
    .qc_rd_valid(qc_rd_valid),
    .qc_rd_data(qc_rd_data),
    .slot_free_valid(slot_free_valid),
    .slot_free_slot(slot_free_slot),
    .tc_wr_req(tc_wr_req),
    .tc_wr_tag(tc_wr_tag),
    .tc_wr_data(tc_wr_data),
    .tc_wr_gnt(tc_wr_gnt),
    .imm_valid(imm_valid),
    .imm_ready(imm_ready),
    .imm_tag(imm_tag),
    .imm_qpi(imm_qpi),
    .imm_handle(imm_handle),
    .imm_status(imm_status),
    .imm_data_in(imm_data_in),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_mty(tx_mty),
    .task_busy(build_task_busy),
    .task_tag(build_task_tag),
    .send_waiting(build_send_waiting),
    .send_waiting_tag(build_send_waiting_tag)
  );

  // RESPONSES AHEAD OF THEIR SEND
  send_watch u_send_watch (
    .clk(clk),
    .rst_n(unit_rst_n[R_RXP]),
    .reg_busy(reg_task_busy),
    .reg_tag(reg_task_tag),
    .reg_start(reg_task_start),
    .reg_start_tag(reg_task_start_tag),
    .build_busy(build_task_busy),
    .build_tag(build_task_tag),
    .build_pending(build_send_waiting),
    .build_pending_tag(build_send_waiting_tag),
    .resp_itt_load(resp_itt_load),
    .resp_itt(resp_itt),
    .resp_early(resp_early),
    .start_valid(start_valid),
    .start_tag(start_tag)
  );

  // SHARED MEMORIES
  rs_arb u_rs_arb (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(unit_rst_n[R_RSA]),
    .init_done(rs_init_done),
    .place_req(rs_place_req),
    .place_idx(rs_place_idx),
    .place_rvalid(rs_place_rvalid),
    .place_rdata(rs_place_rdata),
    .inval_req(rs_inval_req),
    .inval_we(rs_inval_we),
    .inval_idx(rs_inval_idx),
    .inval_wdata(rs_inval_wdata),
    .inval_gnt(rs_inval_gnt),
    .inval_rvalid(rs_inval_rvalid),
    .inval_rdata(rs_inval_rdata),
    .reg_req(rs_reg_req),
    .reg_we(rs_reg_we),
    .reg_idx(rs_reg_idx),
    .reg_wdata(rs_reg_wdata),
    .reg_gnt(rs_reg_gnt),
    .reg_rvalid(rs_reg_rvalid),
    .reg_rdata(rs_reg_rdata)
  );

  pl_arb u_pl_arb (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(unit_rst_n[R_PLA_ARB]),
    .place_req(pl_place_req),
    .place_idx(pl_place_idx),
    .place_rvalid(pl_place_rvalid),
    .place_rdata0(pl_place_rdata0),
    .place_rdata1(pl_place_rdata1),
    .reg_req(pl_reg_req),
    .reg_idx(pl_reg_idx),
    .reg_wdata(pl_reg_wdata),
    .reg_gnt(pl_reg_gnt)
  );

  tc_store u_tc_store (
    .clk(clk),
    .test_enable(test_enable),
    .rst_n(unit_rst_n[R_TCS]),
    .init_done(tc_init_done),
    .wr_req(tc_wr_req),
    .wr_tag(tc_wr_tag),
    .wr_data(tc_wr_data),
    .wr_gnt(tc_wr_gnt),
    .up_req(tc_up_req),
    .up_tag(tc_up_tag),
    .up_data(tc_up_data),
    .up_gnt(tc_up_gnt),
    .rd_req(tc_rd_req),
    .rd_tag(tc_rd_tag),
    .rd_gnt(tc_rd_gnt),
    .rd_valid(tc_rd_valid),
    .rd_data(tc_rd_data)
  );

  // PLACEMENT PATH
  rx_parse u_rx_parse (
    .clk(clk),
    .rst_n(unit_rst_n[R_RXP]),
    .test_enable(test_enable),
    .engine_ready(engine_ready),
    .cfg(cfg),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_mty(rx_mty),
    .stall_aw(aw_stall),
    .stall_stage(stage_stall),
    .stall_resp(resp_stall),
    .hdr_valid(hdr_valid),
    .hdr_word(hdr_word),
    .hdr_class(hdr_class),
    .resp_info_valid(resp_info_valid),
    .resp_itt(resp_itt),
    .resp_itt_key(resp_itt_key),
    .resp_cut(resp_cut),
    .resp_itt_load(resp_itt_load),
    .resp_scsi_status(resp_scsi_status),
    .resp_response(resp_response),
    .resp_residual(resp_residual),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .event_unknown_pkt(event_unknown_pkt)
  );

  msg_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_msg_tracker (
    .clk(clk),
    .rst_n(unit_rst_n[R_TRK]),
    .test_enable(test_enable),
    .lookup_valid(trk_lookup_valid),
    .lookup_qp(trk_lookup_qp),
    .hit(trk_hit),
    .hit_entry(trk_hit_entry),
    .hit_base_va(trk_base_va),
    .hit_dma_len(trk_dma_len),
    .hit_mtu_code(trk_mtu_code),
    .hit_first_psn(trk_first_psn),
    .hit_region(trk_region),
    .full(trk_full),
    .alloc_valid(trk_alloc_valid),
    .alloc_qp(trk_alloc_qp),
    .alloc_va(trk_alloc_va),
    .alloc_dma_len(trk_alloc_dma_len),
    .alloc_mtu_code(trk_alloc_mtu_code),
    .alloc_psn(trk_alloc_psn),
    .alloc_region(trk_alloc_region),
    .free_valid(trk_free_valid),
    .free_entry(trk_free_entry),
    .clear_region_valid(trk_clear_region_valid),
    .clear_region(trk_clear_region),
    .clear_qp_valid(trk_clear_qp_valid),
    .clear_qp(trk_clear_qp)
  );

  place_addr #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_place_addr (
    .clk(clk),
    .rst_n(unit_rst_n[R_PLA]),
    .test_enable(test_enable),
    .cfg(cfg),
    .hdr_valid(hdr_valid),
    .hdr_word(hdr_word),
    .hdr_class(hdr_class),
    .resp_info_valid(resp_info_valid),
    .resp_itt(resp_itt),
    .resp_itt_key(resp_itt_key),
    .resp_cut(resp_cut),
    .resp_itt_load(resp_itt_load),
    .resp_scsi_status(resp_scsi_status),
    .resp_response(resp_response),
    .resp_residual(resp_residual),
    .resp_early(resp_early),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .flush_inject_valid(flush_inject_valid),
    .flush_inject_ready(flush_inject_ready),
    .flush_inject_qp(flush_inject_qp),
    .trk_lookup_valid(trk_lookup_valid),
    .trk_lookup_qp(trk_lookup_qp),
    .trk_hit(trk_hit),
    .trk_hit_entry(trk_hit_entry),
    .trk_base_va(trk_base_va),
    .trk_dma_len(trk_dma_len),
    .trk_mtu_code(trk_mtu_code),
    .trk_first_psn(trk_first_psn),
    .trk_region(trk_region),
    .trk_full(trk_full),
    .trk_alloc_valid(trk_alloc_valid),
    .trk_alloc_qp(trk_alloc_qp),
    .trk_alloc_va(trk_alloc_va),
    .trk_alloc_dma_len(trk_alloc_dma_len),
    .trk_alloc_mtu_code(trk_alloc_mtu_code),
    .trk_alloc_psn(trk_alloc_psn),
    .trk_alloc_region(trk_alloc_region),
    .trk_free_valid(trk_free_valid),
    .trk_free_entry(trk_free_entry),
    .trk_clear_qp_valid(trk_clear_qp_valid),
    .trk_clear_qp(trk_clear_qp),
    .rs_req(rs_place_req),
    .rs_idx(rs_place_idx),
    .rs_rvalid(rs_place_rvalid),
    .rs_rdata(rs_place_rdata),
    .pl_req(pl_place_req),
    .pl_idx(pl_place_idx),
    .pl_rvalid(pl_place_rvalid),
    .pl_rdata0(pl_place_rdata0),
    .pl_rdata1(pl_place_rdata1),
    .pend_valid(pend_valid),
    .pend_region(pend_region),
    .rot_valid(rot_valid),
    .rot_amount(rot_amount),
    .rot_bytes(rot_bytes),
    .rot_drop(rot_drop),
    .aw_valid(aw_valid),
    .aw_addr(aw_addr),
    .aw_bytes(aw_bytes),
    .aw_drop(aw_drop),
    .aw_tag(aw_tag),
    .marker_valid(marker_valid),
    .marker_itt(marker_itt),
    .marker_remote_inval(marker_remote_inval),
    .marker_stag(marker_stag),
    .marker_scsi_status(marker_scsi_status),
    .marker_response(marker_response),
    .marker_residual(marker_residual),
    .marker_flush(marker_flush),
    .marker_qp(marker_qp),
    .marker_early(marker_early),
    .marker_pend(marker_pend),
    .resp_accept_valid(resp_accept_valid),
    .resp_accept_region(resp_accept_region),
    .task_error_valid(task_error_valid),
    .task_error_tag(task_error_tag),
    .task_error_status(task_error_status),
    .event_rkey_fail(event_rkey_fail),
    .event_tracker_full(event_tracker_full),
    .event_bounds_fail(event_bounds_fail)
  );

  realign u_realign (
    .clk(clk),
    .rst_n(unit_rst_n[R_RAL]),
    .test_enable(test_enable),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .rot_valid(rot_valid),
    .rot_amount(rot_amount),
    .rot_bytes(rot_bytes),
    .rot_drop(rot_drop),
    .out_valid(stage_wr_valid),
    .out_data(stage_wr_data)
  );

  stage_buf u_stage_buf (
    .clk(clk),
    .rst_n(unit_rst_n[R_STG]),
    .test_enable(test_enable),
    .wr_valid(stage_wr_valid),
    .wr_data(stage_wr_data),
    .rd_valid(stage_rd_valid),
    .rd_ready(stage_rd_ready),
    .rd_data(stage_rd_data),
    .stall(stage_stall)
  );

  axi_wr u_axi_wr (
    .clk(clk),
    .rst_n(unit_rst_n[R_AXW]),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .test_enable(test_enable),
    .aw_valid(aw_valid),
    .aw_addr(aw_addr),
    .aw_bytes(aw_bytes),
    .aw_drop(aw_drop),
    .aw_tag(aw_tag),
    .aw_stall(aw_stall),
    .marker_valid(marker_valid),
    .marker_itt(marker_itt),
    .marker_remote_inval(marker_remote_inval),
    .marker_stag(marker_stag),
    .marker_scsi_status(marker_scsi_status),
    .marker_response(marker_response),
    .marker_residual(marker_residual),
    .marker_flush(marker_flush),
    .marker_qp(marker_qp),
    .marker_early(marker_early),
    .marker_pend(marker_pend),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .stage_valid(stage_rd_valid),
    .stage_ready(stage_rd_ready),
    .stage_data(stage_rd_data),
    .pld_awvalid(pld_awvalid),
    .pld_awready(pld_awready),
    .pld_awaddr(pld_awaddr),
    .pld_awid(pld_awid),
    .pld_awlen(pld_awlen),
    .pld_awsize(pld_awsize),
    .pld_awburst(pld_awburst),
    .pld_awcache(pld_awcache),
    .pld_awprot(pld_awprot),
    .pld_wvalid(pld_wvalid),
    .pld_wready(pld_wready),
    .pld_wdata(pld_wdata),
    .pld_wstrb(pld_wstrb),
    .pld_wlast(pld_wlast),
    .pld_bvalid(pld_bvalid),
    .pld_bready(pld_bready),
    .pld_bid(pld_bid),
    .pld_bresp(pld_bresp),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_itt(retire_itt),
    .retire_remote_inval(retire_remote_inval),
    .retire_stag(retire_stag),
    .retire_scsi_status(retire_scsi_status),
    .retire_response(retire_response),
    .retire_residual(retire_residual),
    .retire_flush(retire_flush),
    .retire_qp(retire_qp),
    .retire_early(retire_early),
    .retire_pend(retire_pend),
    .write_error_valid(write_error_valid),
    .write_error_tag(write_error_tag)
  );

  // RESPONSES AND COMPLETIONS
  resp_ctrl u_resp_ctrl (
    .clk(clk),
    .rst_n(unit_rst_n[R_RSP]),
    .test_enable(test_enable),
    .engine_ready(engine_ready),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_itt(retire_itt),
    .retire_remote_inval(retire_remote_inval),
    .retire_stag(retire_stag),
    .retire_scsi_status(retire_scsi_status),
    .retire_response(retire_response),
    .retire_residual(retire_residual),
    .retire_flush(retire_flush),
    .retire_qp(retire_qp),
    .retire_early(retire_early),
    .retire_pend(retire_pend),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .imm_valid(imm_valid),
    .imm_ready(imm_ready),
    .imm_tag(imm_tag),
    .imm_qpi(imm_qpi),
    .imm_handle(imm_handle),
    .imm_status(imm_status),
    .imm_data_in(imm_data_in),
    .refuse_valid(refuse_valid),
    .refuse_ready(refuse_ready),
    .refuse_handle(refuse_handle),
    .refuse_status(refuse_status),
    .flush_held(flush_held),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_qp(flush_qp),
    .flush_inject_valid(flush_inject_valid),
    .flush_inject_ready(flush_inject_ready),
    .flush_inject_qp(flush_inject_qp),
    .task_error_valid(task_error_valid),
    .task_error_tag(task_error_tag),
    .task_error_status(task_error_status),
    .write_error_valid(write_error_valid),
    .write_error_tag(write_error_tag),
    .tc_rd_req(tc_rd_req),
    .tc_rd_tag(tc_rd_tag),
    .tc_rd_gnt(tc_rd_gnt),
    .tc_rd_valid(tc_rd_valid),
    .tc_rd_data(tc_rd_data),
    .tc_up_req(tc_up_req),
    .tc_up_tag(tc_up_tag),
    .tc_up_data(tc_up_data),
    .tc_up_gnt(tc_up_gnt),
    .rs_req(rs_inval_req),
    .rs_we(rs_inval_we),
    .rs_idx(rs_inval_idx),
    .rs_wdata(rs_inval_wdata),
    .rs_gnt(rs_inval_gnt),
    .rs_rvalid(rs_inval_rvalid),
    .rs_rdata(rs_inval_rdata),
    .resp_accept_valid(resp_accept_valid),
    .resp_accept_region(resp_accept_region),
    .pend_valid(pend_valid),
    .pend_region(pend_region),
    .trk_clear_region_valid(trk_clear_region_valid),
    .trk_clear_region(trk_clear_region),
    .page_free_valid(page_free_valid),
    .page_free_ready(page_free_ready),
    .page_free_base(page_free_base),
    .page_free_count(page_free_count),
    .tag_free_valid(tag_free_valid),
    .tag_free_tag(tag_free_tag),
    .tag_free_qpi(tag_free_qpi),
    .tag_free_data_in(tag_free_data_in),
    .resp_stall(resp_stall),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  // REGISTERS AND SENSOR
  logic sensor_en;
  logic sensor_sel;
  logic sensor_valid;
  logic [9:0] sensor_code;
  logic sensor_gclk;
  logic [9:0] sample_code;
  logic sample_sel;
  logic sample_valid;
  logic sensor_en_cfg;
  logic sensor_sel_cfg;

  apb_regs u_apb_regs (
    .pclk(apb_pclk),
    .prst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .event_rkey_fail(event_rkey_fail),
    .event_tracker_full(event_tracker_full),
    .event_bounds_fail(event_bounds_fail),
    .event_unknown_pkt(event_unknown_pkt),
    .ts_clk(ts_clk),
    .ts_rst_n(ts_rst_n),
    .sensor_en(sensor_en_cfg),
    .sensor_sel(sensor_sel_cfg),
    .sample_valid(sample_valid),
    .sample_sel(sample_sel),
    .sample_code(sample_code)
  );

  sensor_ctrl u_sensor_ctrl (
    .ts_clk(ts_clk),
    .ts_rst_n(ts_rst_n),
    .test_mode(test_mode),
    .en_cfg(sensor_en_cfg),
    .sel_cfg(sensor_sel_cfg),
    .sensor_gclk(sensor_gclk),
    .sensor_en(sensor_en),
    .sensor_sel(sensor_sel),
    .sensor_valid(sensor_valid),
    .sensor_code(sensor_code),
    .sample_valid(sample_valid),
    .sample_sel(sample_sel),
    .sample_code(sample_code)
  );

  thermal_sensor u_thermal_sensor (
    .clk(sensor_gclk),
    .en(sensor_en),
    .sel(sensor_sel),
    .code(sensor_code),
    .valid(sensor_valid)
  );

endmodule
