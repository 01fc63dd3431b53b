// Rotates RDMA Write payload beats onto the 32-byte grid of their destination.
module realign
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic beat_valid,
  input  logic [255:0] beat_data,
  input  logic beat_last,

  input  logic rot_valid,
  input  logic [4:0] rot_amount,
  input  logic [PLEN_W-1:0] rot_bytes,
  input  logic rot_drop,

  output logic out_valid,
  output logic [255:0] out_data
);

  localparam int BEAT_DEPTH = 16;
  localparam int ROT_DEPTH = 8;
  localparam int BEAT_AW = $clog2(BEAT_DEPTH);
  localparam int ROT_AW = $clog2(ROT_DEPTH);

  // BEAT FIFO
  logic [255:0] beat_mem [BEAT_DEPTH];
  logic [BEAT_DEPTH-1:0] last_mem;
  logic [BEAT_AW:0] beat_wr_ptr;
  logic [BEAT_AW:0] beat_rd_ptr;
  logic beat_any;
  logic head_last;

  assign beat_any = beat_wr_ptr != beat_rd_ptr;
  assign head_last = last_mem[beat_rd_ptr[BEAT_AW-1:0]];

  for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat_entry
    logic entry_gclk;
    logic [255:0] data;
    logic last;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid & (beat_wr_ptr[BEAT_AW-1:0] == entry[BEAT_AW-1:0])),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data <= beat_data;
      last <= beat_last;
    end

    assign beat_mem[entry] = data;
    assign last_mem[entry] = last;
  end

  // ROTATION QUEUE
  typedef struct packed {
    logic [4:0] amount;
    logic drop;
    logic empty;                        // no payload, so no beats
    logic extra;                        // one more beat out than in
  } rot_entry_t;

  rot_entry_t rot_mem [ROT_DEPTH];
  logic [ROT_AW:0] rot_wr_ptr;
  logic [ROT_AW:0] rot_rd_ptr;
  logic rot_any;
  rot_entry_t rot_head;
  rot_entry_t rot_new;
  logic [PLEN_W-1:0] bytes_m1;
  logic [5:0] tail_sum;

  // The last input beat spills into a further output beat when the rotation
  // and the bytes it holds exceed 32, which is the carry of a 5-bit add.
  assign bytes_m1 = rot_bytes - 1'b1;
  assign tail_sum = {1'b0, rot_amount} + {1'b0, bytes_m1[4:0]};

  assign rot_new.amount = rot_amount;
  assign rot_new.drop = rot_drop;
  assign rot_new.empty = rot_bytes == '0;
  assign rot_new.extra = tail_sum[5] & !rot_drop;

  assign rot_any = rot_wr_ptr != rot_rd_ptr;
  assign rot_head = rot_mem[rot_rd_ptr[ROT_AW-1:0]];

  always_ff @(posedge clk) begin
    if (rot_valid) begin
      rot_mem[rot_wr_ptr[ROT_AW-1:0]] <= rot_new;
    end
  end

  // PACKET SEQUENCING
  logic busy;
  logic spill;                         // sending the packet's extra beat
  logic [4:0] cur_amount;
  logic cur_drop;
  logic cur_extra;
  logic pop;
  logic issue;
  logic packet_done;
  logic load;

  assign pop = busy & !spill & beat_any;
  assign issue = (pop & !cur_drop) | spill;
  assign packet_done = spill | (pop & head_last & !cur_extra);
  assign load = rot_any & (!busy | packet_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_wr_ptr <= '0;
      beat_rd_ptr <= '0;
      rot_wr_ptr <= '0;
      rot_rd_ptr <= '0;
      busy <= 1'b0;
      spill <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat_wr_ptr <= beat_wr_ptr + 1'b1;
      end

      if (pop) begin
        beat_rd_ptr <= beat_rd_ptr + 1'b1;
      end

      if (rot_valid) begin
        rot_wr_ptr <= rot_wr_ptr + 1'b1;
      end

      if (load) begin
        rot_rd_ptr <= rot_rd_ptr + 1'b1;
      end

      if (load) begin
        busy <= !rot_head.empty;
      end else if (packet_done) begin
        busy <= 1'b0;
      end

      spill <= pop & head_last & cur_extra;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_amount <= rot_head.amount;
      cur_drop <= rot_head.drop;
      cur_extra <= rot_head.extra;
    end
  end

  // STAGE 0, FIFO READ
  logic s0_valid;
  logic [255:0] s0_data;
  logic [4:0] s0_amount;
  logic s0_gclk;

  clock_gate u_s0_gate (
    .clk(clk),
    .enable(pop & !cur_drop),
    .test_enable(test_enable),
    .gclk(s0_gclk)
  );

  // The spilled beat of a packet reuses the last beat already held here.
  always_ff @(posedge s0_gclk) begin
    s0_data <= beat_mem[beat_rd_ptr[BEAT_AW-1:0]];
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s0_amount <= cur_amount;
    end
  end

  // STAGE 1, ROTATE BY WORDS
  logic s1_valid;
  logic [255:0] s1_data;
  logic [1:0] s1_amount;
  logic [31:0] s1_mask;
  logic [511:0] word_pair;
  logic [511:0] word_shift;
  logic s1_gclk;

  assign word_pair = {s0_data, s0_data};
  assign word_shift = word_pair << (32 * s0_amount[4:2]);

  clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .test_enable(test_enable),
    .gclk(s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_data <= word_shift[511:256];
    s1_amount <= s0_amount[1:0];
    for (int lane = 0; lane < 32; lane++) begin
      s1_mask[lane] <= lane >= s0_amount;
    end
  end

  // STAGE 2, ROTATE BY BYTES AND MERGE
  logic [255:0] prev_rotated;
  logic [511:0] byte_pair;
  logic [511:0] byte_shift;
  logic [255:0] rotated;
  logic s2_gclk;

  assign byte_pair = {s1_data, s1_data};
  assign byte_shift = byte_pair << (8 * s1_amount);
  assign rotated = byte_shift[511:256];

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_enable(test_enable),
    .gclk(s2_gclk)
  );

  // Lanes below the rotation come from the previous beat of the packet.
  always_ff @(posedge s2_gclk) begin
    prev_rotated <= rotated;
    for (int lane = 0; lane < 32; lane++) begin
      out_data[8*lane +: 8] <= s1_mask[lane] ? rotated[8*lane +: 8] : prev_rotated[8*lane +: 8];
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
      out_valid <= s1_valid;
    end
  end

  // FIFO BOUNDS
  assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid |-> (beat_wr_ptr - beat_rd_ptr) != (BEAT_AW + 1)'(BEAT_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n)
    rot_valid |-> (rot_wr_ptr - rot_rd_ptr) != (ROT_AW + 1)'(ROT_DEPTH));

endmodule
