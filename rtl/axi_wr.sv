// AXI4 write master for placed payload, with in-order retirement of markers.
module axi_wr
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,               // rst_n pin, ahead of its synchronizer
  input  logic test_mode,
  input  logic test_enable,

  // BURST REQUESTS
  input  logic aw_valid,
  input  logic [63:0] aw_addr,
  input  logic [12:0] aw_bytes,
  input  logic aw_drop,
  input  logic [TAG_W-1:0] aw_tag,
  output logic aw_stall,

  // MARKERS
  input  logic marker_valid,
  input  logic [TAG_W-1:0] marker_itt,
  input  logic marker_remote_inval,
  input  logic [31:0] marker_stag,
  input  logic [7:0] marker_scsi_status,
  input  logic [7:0] marker_response,
  input  logic [31:0] marker_residual,
  input  logic marker_flush,
  input  logic [QP_W-1:0] marker_qp,
  input  logic marker_early,
  input  logic marker_pend,
  input  logic start_valid,
  input  logic [TAG_W-1:0] start_tag,

  // STAGED BEATS
  input  logic stage_valid,
  output logic stage_ready,
  input  logic [255:0] stage_data,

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

  // RETIREMENT
  output logic retire_valid,
  input  logic retire_ready,
  output logic [TAG_W-1:0] retire_itt,
  output logic retire_remote_inval,
  output logic [31:0] retire_stag,
  output logic [7:0] retire_scsi_status,
  output logic [7:0] retire_response,
  output logic [31:0] retire_residual,
  output logic retire_flush,
  output logic [QP_W-1:0] retire_qp,
  output logic retire_early,
  output logic retire_pend,
  output logic write_error_valid,
  output logic [TAG_W-1:0] write_error_tag
);

  localparam int AQ_DEPTH = 16;
  localparam int AQ_ROOM = 10;
  localparam int IQ_DEPTH = 32;         // bursts issued and waiting for B
  localparam int MQ_DEPTH = 8;
  localparam int MQ_ROOM = 5;           // about four Sends in the pipeline and a flush
  localparam int AQ_AW = $clog2(AQ_DEPTH);
  localparam int IQ_AW = $clog2(IQ_DEPTH);
  localparam int MQ_AW = $clog2(MQ_DEPTH);
  localparam int OUT_W = $clog2(AQ_DEPTH + IQ_DEPTH) + 1;

  // The payload interconnect is reset by the rst_n pin itself, so awvalid and wvalid clear at the
  // first edge that samples the pin low, three edges ahead of the replica. Test mode blocks the pin
  // as it blocks the replica.
  logic pin_reset;

  assign pin_reset = !(rst_n_pin | test_mode);

  // FIXED AW FIELDS
  assign pld_awid = 4'd0;
  assign pld_awsize = 3'd5;             // 32-byte beats
  assign pld_awburst = 2'b01;           // INCR
  assign pld_awcache = 4'b0011;         // normal, non-cacheable, bufferable
  assign pld_awprot = 3'b000;

  typedef struct packed {
    logic [63:0] addr;
    logic [7:0] len;                    // beats minus one
    logic [4:0] last_lane;              // lane of the burst's last byte
    logic [TAG_W-1:0] tag;
  } burst_t;

  typedef struct packed {
    logic [4:0] first_lane;
    logic [4:0] last_lane;
    logic [7:0] len;
  } shape_t;                            // what the W side needs of a burst

  typedef struct packed {
    shape_t shape;
    logic [TAG_W-1:0] tag;
  } issued_t;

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

  // INCOMING BURST
  logic in_burst;
  logic [12:0] end_offset;
  burst_t in_entry;

  assign in_burst = aw_valid & !aw_drop;
  assign end_offset = {8'd0, aw_addr[4:0]} + aw_bytes - 1'b1;

  assign in_entry.addr = aw_addr;
  assign in_entry.len = end_offset[12:5];
  assign in_entry.last_lane = end_offset[4:0];
  assign in_entry.tag = aw_tag;

  // AW QUEUE
  burst_t aq_mem [AQ_DEPTH];
  logic [AQ_AW-1:0] aq_wr_ptr;
  logic [AQ_AW-1:0] aq_rd_ptr;
  logic [AQ_AW:0] aq_count;
  logic aq_any;                         // registered count != 0
  logic aq_push;
  logic aq_pop;

  // ISSUED BURSTS, READ BY W AND POPPED BY B
  issued_t iq_mem [IQ_DEPTH];
  logic [IQ_AW-1:0] iq_wr_ptr;
  logic [IQ_AW-1:0] iq_w_ptr;
  logic [IQ_AW-1:0] iq_b_ptr;
  logic [IQ_AW:0] iq_count;
  logic iq_full;

  // AW SKID BUFFER
  logic aw_skid_valid;
  logic [63:0] aw_skid_addr;
  logic [7:0] aw_skid_len;

  // A burst goes straight to the AW register when nothing waits ahead of it.
  logic issue;
  burst_t issue_entry;
  issued_t issue_record;

  assign issue = (aq_any | in_burst) & !aw_skid_valid & !iq_full;
  assign issue_entry = aq_any ? aq_mem[aq_rd_ptr] : in_entry;
  assign aq_pop = issue & aq_any;
  assign aq_push = in_burst & !(issue & !aq_any);

  assign issue_record.shape.first_lane = issue_entry.addr[4:0];
  assign issue_record.shape.last_lane = issue_entry.last_lane;
  assign issue_record.shape.len = issue_entry.len;
  assign issue_record.tag = issue_entry.tag;

  for (genvar entry = 0; entry < AQ_DEPTH; entry++) begin : g_aq_entry
    logic entry_gclk;
    burst_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(aq_push & (aq_wr_ptr == entry[AQ_AW-1:0])),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= in_entry;
    end

    assign aq_mem[entry] = stored;
  end

  for (genvar entry = 0; entry < IQ_DEPTH; entry++) begin : g_iq_entry
    logic entry_gclk;
    issued_t stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(issue & (iq_wr_ptr == entry[IQ_AW-1:0])),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= issue_record;
    end

    assign iq_mem[entry] = stored;
  end

  // AW CHANNEL
  logic aw_out_free;
  logic aw_out_gclk;
  logic aw_skid_gclk;

  assign aw_out_free = !pld_awvalid | pld_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aq_wr_ptr <= '0;
      aq_rd_ptr <= '0;
      aq_count <= '0;
      aq_any <= 1'b0;
      iq_wr_ptr <= '0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aq_push) begin
        aq_wr_ptr <= aq_wr_ptr + 1'b1;
      end

      if (aq_pop) begin
        aq_rd_ptr <= aq_rd_ptr + 1'b1;
      end

      if (aq_push & !aq_pop) begin
        aq_count <= aq_count + 1'b1;
        aq_any <= 1'b1;
      end else if (aq_pop & !aq_push) begin
        aq_count <= aq_count - 1'b1;
        aq_any <= aq_count != (AQ_AW + 1)'(1);
      end

      if (issue) begin
        iq_wr_ptr <= iq_wr_ptr + 1'b1;
      end

      if (aw_out_free) begin
        aw_skid_valid <= 1'b0;
      end else if (issue) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | pin_reset) begin
      pld_awvalid <= 1'b0;
    end else if (aw_out_free) begin
      pld_awvalid <= aw_skid_valid | issue;
    end
  end

  clock_gate u_aw_out_gate (
    .clk(clk),
    .enable(aw_out_free & (aw_skid_valid | issue)),
    .test_enable(test_enable),
    .gclk(aw_out_gclk)
  );

  clock_gate u_aw_skid_gate (
    .clk(clk),
    .enable(!aw_out_free & issue),
    .test_enable(test_enable),
    .gclk(aw_skid_gclk)
  );

  always_ff @(posedge aw_out_gclk) begin
    pld_awaddr <= aw_skid_valid ? aw_skid_addr : issue_entry.addr;
    pld_awlen <= aw_skid_valid ? aw_skid_len : issue_entry.len;
  end

  always_ff @(posedge aw_skid_gclk) begin
    aw_skid_addr <= issue_entry.addr;
    aw_skid_len <= issue_entry.len;
  end

  // W BURST HEAD
  // The oldest burst still sending is held in registers, so the strobe and
  // last-beat logic never waits on the issued-queue read mux. An entry written
  // in this very cycle is taken from the issue side.
  shape_t w_burst;
  shape_t head_same;
  shape_t head_next;
  logic [IQ_AW-1:0] iq_w_ptr_inc;

  assign iq_w_ptr_inc = iq_w_ptr + 1'b1;
  assign head_same = (issue & (iq_wr_ptr == iq_w_ptr)) ? issue_record.shape : iq_mem[iq_w_ptr].shape;
  assign head_next = (issue & (iq_wr_ptr == iq_w_ptr_inc)) ? issue_record.shape : iq_mem[iq_w_ptr_inc].shape;

  // W BEAT FORMING
  logic [7:0] w_beat;
  logic w_first;
  logic w_last;
  logic [31:0] w_strb;
  logic w_fire;
  logic w_done;

  assign w_first = w_beat == 8'd0;
  assign w_last = w_beat == w_burst.len;
  assign w_fire = stage_valid & stage_ready;
  assign w_done = w_fire & w_last;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      w_strb[lane] = (!w_first | (lane >= w_burst.first_lane)) & (!w_last | (lane <= w_burst.last_lane));
    end
  end

  // W CHANNEL
  logic w_out_free;
  logic w_skid_valid;
  logic w_skid_valid_next;
  logic [255:0] w_skid_data;
  logic [31:0] w_skid_strb;
  logic w_skid_last;
  logic [IQ_AW:0] w_pending;            // issued bursts whose beats are not all sent
  logic w_pending_next_any;
  logic w_out_gclk;
  logic w_skid_gclk;

  assign w_out_free = !pld_wvalid | pld_wready;
  assign w_skid_valid_next = !w_out_free & (w_skid_valid | w_fire);

  always_comb begin
    case ({issue, w_done})
      2'b10: w_pending_next_any = 1'b1;
      2'b01: w_pending_next_any = w_pending > (IQ_AW + 1)'(1);
      default: w_pending_next_any = w_pending != '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iq_w_ptr <= '0;
      w_pending <= '0;
      w_beat <= 8'd0;
      w_skid_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      if (w_done) begin
        iq_w_ptr <= iq_w_ptr_inc;
        w_beat <= 8'd0;
      end else if (w_fire) begin
        w_beat <= w_beat + 1'b1;
      end

      if (issue & !w_done) begin
        w_pending <= w_pending + 1'b1;
      end else if (w_done & !issue) begin
        w_pending <= w_pending - 1'b1;
      end

      w_skid_valid <= w_skid_valid_next;
      stage_ready <= !w_skid_valid_next & w_pending_next_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | pin_reset) begin
      pld_wvalid <= 1'b0;
    end else if (w_out_free) begin
      pld_wvalid <= w_skid_valid | w_fire;
    end
  end

  always_ff @(posedge clk) begin
    w_burst <= w_done ? head_next : head_same;
  end

  clock_gate u_w_out_gate (
    .clk(clk),
    .enable(w_out_free & (w_skid_valid | w_fire)),
    .test_enable(test_enable),
    .gclk(w_out_gclk)
  );

  clock_gate u_w_skid_gate (
    .clk(clk),
    .enable(!w_out_free & w_fire),
    .test_enable(test_enable),
    .gclk(w_skid_gclk)
  );

  always_ff @(posedge w_out_gclk) begin
    pld_wdata <= w_skid_valid ? w_skid_data : stage_data;
    pld_wstrb <= w_skid_valid ? w_skid_strb : w_strb;
  end

  // wlast is a control output, so it is known from reset on and stays off the gated clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pld_wlast <= 1'b0;
    end else if (w_out_free & (w_skid_valid | w_fire)) begin
      pld_wlast <= w_skid_valid ? w_skid_last : w_last;
    end
  end

  always_ff @(posedge w_skid_gclk) begin
    w_skid_data <= stage_data;
    w_skid_strb <= w_strb;
    w_skid_last <= w_last;
  end

  // B CHANNEL
  // Every B is taken at once, so the response is only registered at the port. bready rises only
  // while a burst is owed its response, so the port takes nothing during reset or initialization.
  logic [OUT_W-1:0] outstanding;
  logic [OUT_W-1:0] outstanding_next;
  logic b_fire;
  logic [1:0] b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pld_bready <= 1'b0;
      b_fire <= 1'b0;
      iq_b_ptr <= '0;
      iq_count <= '0;
      iq_full <= 1'b0;
      write_error_valid <= 1'b0;
    end else begin
      pld_bready <= outstanding_next != '0;
      b_fire <= pld_bvalid & pld_bready;

      if (b_fire) begin
        iq_b_ptr <= iq_b_ptr + 1'b1;
      end

      if (issue & !b_fire) begin
        iq_count <= iq_count + 1'b1;
        iq_full <= iq_count == (IQ_AW + 1)'(IQ_DEPTH - 1);
      end else if (b_fire & !issue) begin
        iq_count <= iq_count - 1'b1;
        iq_full <= 1'b0;
      end

      write_error_valid <= b_fire & (b_resp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= pld_bresp;

    if (b_fire) begin
      write_error_tag <= iq_mem[iq_b_ptr].tag;
    end
  end

  // OUTSTANDING BURSTS
  assign outstanding_next = outstanding + in_burst - b_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // MARKER QUEUE
  // Each marker counts the bursts still ahead of it. B responses come back in
  // AW order, so every B completes the oldest burst and counts down every
  // marker that is still waiting. A burst in the same cycle is ahead of it.
  marker_t mq_mem [MQ_DEPTH];
  logic [MQ_DEPTH-1:0] mq_early;        // a new task of the tag has started
  logic [MQ_DEPTH-1:0] mq_pend;         // the response holds a pending-invalidate entry
  logic [OUT_W-1:0] mq_ahead [MQ_DEPTH];
  logic [MQ_DEPTH-1:0] mq_clear;        // nothing left ahead
  logic [MQ_AW-1:0] mq_wr_ptr;
  logic [MQ_AW-1:0] mq_rd_ptr;
  logic [MQ_AW:0] mq_count;
  logic mq_any;
  logic mq_pop;
  marker_t in_marker;

  assign in_marker.itt = marker_itt;
  assign in_marker.remote_inval = marker_remote_inval;
  assign in_marker.stag = marker_stag;
  assign in_marker.scsi_status = marker_scsi_status;
  assign in_marker.response = marker_response;
  assign in_marker.residual = marker_residual;
  assign in_marker.flush = marker_flush;
  assign in_marker.qp = marker_qp;

  assign mq_any = mq_count != '0;
  assign mq_pop = mq_any & mq_clear[mq_rd_ptr] & (!retire_valid | retire_ready);

  for (genvar entry = 0; entry < MQ_DEPTH; entry++) begin : g_mq_entry
    logic entry_gclk;
    logic write;
    marker_t stored;

    assign write = marker_valid & (mq_wr_ptr == entry[MQ_AW-1:0]);

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= in_marker;
    end

    assign mq_mem[entry] = stored;

    always_ff @(posedge clk) begin
      if (write) begin
        mq_early[entry] <= marker_early | (start_valid & (start_tag == marker_itt));
        mq_pend[entry] <= marker_pend;
      end else begin
        mq_early[entry] <= mq_early[entry] | (start_valid & (start_tag == stored.itt));
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        mq_ahead[entry] <= outstanding_next;
        mq_clear[entry] <= outstanding_next == '0;
      end else if (b_fire & !mq_clear[entry]) begin
        mq_ahead[entry] <= mq_ahead[entry] - 1'b1;
        mq_clear[entry] <= mq_ahead[entry] == OUT_W'(1);
      end
    end
  end

  // RETIREMENT
  logic retire_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_wr_ptr <= '0;
      mq_rd_ptr <= '0;
      mq_count <= '0;
      retire_valid <= 1'b0;
    end else begin
      if (marker_valid) begin
        mq_wr_ptr <= mq_wr_ptr + 1'b1;
      end

      if (mq_pop) begin
        mq_rd_ptr <= mq_rd_ptr + 1'b1;
      end

      if (marker_valid & !mq_pop) begin
        mq_count <= mq_count + 1'b1;
      end else if (mq_pop & !marker_valid) begin
        mq_count <= mq_count - 1'b1;
      end

      if (mq_pop) begin
        retire_valid <= 1'b1;
      end else if (retire_ready) begin
        retire_valid <= 1'b0;
      end
    end
  end

  clock_gate u_retire_gate (
    .clk(clk),
    .enable(mq_pop),
    .test_enable(test_enable),
    .gclk(retire_gclk)
  );

  always_ff @(posedge retire_gclk) begin
    {retire_itt, retire_remote_inval, retire_stag, retire_scsi_status, retire_response,
     retire_residual, retire_flush, retire_qp} <= mq_mem[mq_rd_ptr];
    retire_pend <= mq_pend[mq_rd_ptr];
  end

  // A response waiting at the retirement port still watches for a new task of its tag.
  always_ff @(posedge clk) begin
    if (mq_pop) begin
      retire_early <= mq_early[mq_rd_ptr] | (start_valid & (start_tag == mq_mem[mq_rd_ptr].itt));
    end else begin
      retire_early <= retire_early | (start_valid & (start_tag == retire_itt));
    end
  end

  // HIGH-WATER MARK
  // The count after this cycle is compared case by case, which keeps the
  // issue and pop decisions off an adder in front of the stall register.
  localparam int AQ_HIGH = AQ_DEPTH - AQ_ROOM;
  localparam int MQ_HIGH = MQ_DEPTH - MQ_ROOM;
  logic aq_high;
  logic mq_high;

  always_comb begin
    case ({aq_push, aq_pop})
      2'b10: aq_high = aq_count >= (AQ_AW + 1)'(AQ_HIGH);
      2'b01: aq_high = aq_count >= (AQ_AW + 1)'(AQ_HIGH + 2);
      default: aq_high = aq_count >= (AQ_AW + 1)'(AQ_HIGH + 1);
    endcase

    case ({marker_valid, mq_pop})
      2'b10: mq_high = mq_count >= (MQ_AW + 1)'(MQ_HIGH);
      2'b01: mq_high = mq_count >= (MQ_AW + 1)'(MQ_HIGH + 2);
      default: mq_high = mq_count >= (MQ_AW + 1)'(MQ_HIGH + 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_stall <= 1'b0;
    end else begin
      aw_stall <= aq_high | mq_high;
    end
  end

  // QUEUE BOUNDS
  assert property (@(posedge clk) disable iff (!rst_n)
    aq_push |-> aq_count != (AQ_AW + 1)'(AQ_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    marker_valid |-> mq_count != (MQ_AW + 1)'(MQ_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    in_burst |-> aw_bytes != '0);

endmodule
