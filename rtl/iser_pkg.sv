// Shared widths, formats and opcodes of the iSER initiator engine.
package iser_pkg;

  // WIDTHS
  localparam int TAG_W = 11;            // task tag, also the region index
  localparam int SLOT_W = 6;            // queued-command slot
  localparam int QP_W = 24;
  localparam int QPI_W = 9;             // engine QP index, dest QP minus the QP base
  localparam int PSN_W = 24;
  localparam int KEY_W = 8;
  localparam int PAGE_W = 11;           // page-list entry index
  localparam int PCNT_W = 12;           // page count, 0 to 2048
  localparam int RLEN_W = 23;           // region length minus one, in bytes
  localparam int PLEN_W = 13;           // packet payload length, 0 to 4096
  localparam int PEND_DEPTH = 8;        // pending-invalidate list entries

  // BTH OPCODES, RELIABLE CONNECTION
  localparam logic [7:0] OP_SEND_ONLY = 8'h04;
  localparam logic [7:0] OP_WRITE_FIRST = 8'h06;
  localparam logic [7:0] OP_WRITE_MIDDLE = 8'h07;
  localparam logic [7:0] OP_WRITE_LAST = 8'h08;
  localparam logic [7:0] OP_WRITE_ONLY = 8'h0A;
  localparam logic [7:0] OP_SEND_ONLY_INV = 8'h17;

  // DESCRIPTOR OPCODES
  localparam logic [7:0] CMD_SCSI = 8'h01;
  localparam logic [7:0] CMD_FLUSH = 8'h02;

  // ENGINE STATUS IN A COMPLETION
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_DATA_OUT = 8'h01;      // data-out commands are not supported
  localparam logic [7:0] ST_SGL_ALIGN = 8'h02;     // scatter list breaks the page rule
  localparam logic [7:0] ST_SGL_SIZE = 8'h03;      // over 2,048 pages, or lengths disagree
  localparam logic [7:0] ST_SGL_READ = 8'h04;      // AXI error on the scatter-list read
  localparam logic [7:0] ST_PLD_WRITE = 8'h05;     // AXI error on a payload write
  localparam logic [7:0] ST_PLACE = 8'h06;         // a packet of the task was dropped
  localparam logic [7:0] ST_INV_STAG = 8'h07;      // Send with Invalidate named another STag
  localparam logic [7:0] ST_FLUSHED = 8'h08;       // the task's QP was flushed
  localparam logic [7:0] ST_BAD_OPCODE = 8'h09;    // unknown descriptor opcode or QP outside the window
  localparam logic [7:0] ST_BUSY = 8'h0A;          // no slot for 4,096 cycles, refused without a tag
  localparam logic [7:0] ST_FENCED = 8'h0B;        // refused behind an earlier ST_BUSY, without a tag

  // TRANSPORT HEADER BEAT
  typedef struct packed {
    logic [23:0] reserved;
    logic [31:0] ieth_stag;             // invalidated STag, Send with Invalidate
    logic [31:0] reth_dma_len;
    logic [31:0] reth_rkey;
    logic [63:0] reth_va;
    logic [2:0] reserved_len;
    logic [PLEN_W-1:0] pay_len;         // payload bytes of this packet
    logic [PSN_W-1:0] psn;
    logic [QP_W-1:0] dest_qp;
    logic [7:0] opcode;
  } hdr_beat_t;

  // RECEIVED HEADER FIELDS, PARSE TO PLACEMENT
  typedef struct packed {
    logic [31:0] reth_dma_len;
    logic [63:0] reth_va;
    logic [31:0] reth_rkey;
    logic [QP_W-1:0] dest_qp;
    logic [PLEN_W-1:0] pay_len;
    logic [31:0] ieth_stag;
    logic [PSN_W-1:0] psn;
  } hdr_fields_t;

  // REGION STATE WORD
  typedef struct packed {
    logic valid;
    logic [KEY_W-1:0] key;
    logic [QPI_W-1:0] qpi;              // owning QP
    logic [PAGE_W-1:0] pl_base;         // first page-list entry
    logic [11:0] fbo;                   // first byte offset in the first page
    logic [RLEN_W-1:0] len_m1;          // region length minus one
  } rs_word_t;

  // TASK CONTEXT WORD
  typedef struct packed {
    logic valid;
    logic must_inval;
    logic has_region;
    logic reserved;
    logic [7:0] status;                 // engine status known at issue
    logic [QP_W-1:0] qp;
    logic [31:0] handle;
    logic [31:0] stag;
    logic [15:0] page_count;
    logic [PAGE_W-1:0] pl_base;
    logic reserved2;
  } tc_word_t;

  // QUEUED COMMAND READ BACK, INTAKE TO SEND BUILD
  typedef struct packed {
    logic [383:0] ahs;                  // descriptor bytes 80 to 127
    logic [191:0] bhs_tail;             // BHS bytes 24 to 47
    logic [127:0] bhs_head;             // BHS bytes 0 to 15
    logic [31:0] data_len;
    logic [QP_W-1:0] qp;
    logic [31:0] handle;
  } qc_read_t;

  // TASK TOKEN, COMMAND PATH
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [SLOT_W-1:0] slot;
    logic [QPI_W-1:0] qpi;
    logic [31:0] handle;
    logic [31:0] data_len;
    logic [63:0] sgl_addr;
    logic [15:0] sgl_count;
    logic data_in;
    logic [7:0] status;
  } task_t;

  // TASK FIELDS KEPT PAST THE SCATTER-LIST FETCH
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [SLOT_W-1:0] slot;
    logic [QPI_W-1:0] qpi;
    logic [31:0] handle;
    logic data_in;
  } task_info_t;

  // SCATTER-LIST ELEMENT, SGL FETCH TO REGISTRATION
  typedef struct packed {
    task_info_t task_info;
    logic [7:0] status;
    logic [31:0] data_len;
    logic [63:0] addr;
    logic [31:0] len;
    logic first;
    logic last;
    logic none;                         // no element follows: no-data or failed command
  } sgl_elem_t;

  // REGISTERED TASK, REGISTRATION TO HEADER BUILD
  typedef struct packed {
    task_info_t task_info;
    logic [7:0] status;
    logic [31:0] stag;
    logic [63:0] va;
    logic [PAGE_W-1:0] pl_base;
    logic [15:0] page_count;
  } reg_done_t;

  // COMPLETION WORD
  typedef struct packed {
    logic [31:0] residual;
    logic [4:0] reserved;
    logic [TAG_W-1:0] tag;
    logic [7:0] flags;                  // bit 0 remote invalidate, bit 1 local invalidate
    logic [7:0] engine_status;
    logic [7:0] response;
    logic [7:0] scsi_status;
    logic [15:0] reserved2;
    logic [31:0] handle;
  } cpl_word_t;

  // CONFIGURATION, APB TO CLK
  typedef struct packed {
    logic [QP_W-1:QPI_W] qp_base;       // the engine's QPs are qp_base * 512 + 0..511
    logic [2:0] tx_opcode_flags;        // default ATTR, TASK_ATTR bits 2:0
    logic enable;
  } cfg_t;

  // EVENT COUNTERS, CLK TO APB
  typedef struct packed {
    logic [15:0] rkey_fail;
    logic [15:0] tracker_full;
    logic [15:0] bounds_fail;
    logic [15:0] unknown_pkt;
  } cnt_t;

endpackage
