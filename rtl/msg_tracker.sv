// Flop table of open RDMA Write messages, keyed by destination QP.
module msg_tracker
  import iser_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // LOOKUP
  input  logic lookup_valid,
  input  logic [QP_W-1:0] lookup_qp,
  output logic hit,
  output logic [$clog2(DEPTH)-1:0] hit_entry,
  output logic [63:0] hit_base_va,
  output logic [31:0] hit_dma_len,
  output logic [2:0] hit_mtu_code,
  output logic [PSN_W-1:0] hit_first_psn,
  output logic [TAG_W-1:0] hit_region,
  output logic full,

  // ALLOCATION
  input  logic alloc_valid,
  input  logic [QP_W-1:0] alloc_qp,
  input  logic [63:0] alloc_va,
  input  logic [31:0] alloc_dma_len,
  input  logic [2:0] alloc_mtu_code,
  input  logic [PSN_W-1:0] alloc_psn,
  input  logic [TAG_W-1:0] alloc_region,

  // RELEASE
  input  logic free_valid,
  input  logic [$clog2(DEPTH)-1:0] free_entry,
  input  logic clear_region_valid,
  input  logic [TAG_W-1:0] clear_region,
  input  logic clear_qp_valid,
  input  logic [QP_W-1:0] clear_qp
);

  localparam int ENTRY_W = $clog2(DEPTH);

  // A placed First lies inside its region, so its page-list address is below 2^23
  // and its DMA length at most 2^23. Entries keep only those bits.
  localparam int VA_W = 23;
  localparam int LEN_W = 24;

  typedef struct packed {
    logic [VA_W-1:0] va;
    logic [LEN_W-1:0] dma_len;
    logic [2:0] mtu_code;
    logic [PSN_W-1:0] first_psn;
    logic [TAG_W-1:0] region;
  } fields_t;

  // ENTRIES
  logic [DEPTH-1:0] valid;
  logic [QP_W-1:0] entry_qp [DEPTH];
  fields_t entry_fields [DEPTH];

  fields_t alloc_fields;

  assign alloc_fields.va = alloc_va[VA_W-1:0];
  assign alloc_fields.dma_len = alloc_dma_len[LEN_W-1:0];
  assign alloc_fields.mtu_code = alloc_mtu_code;
  assign alloc_fields.first_psn = alloc_psn;
  assign alloc_fields.region = alloc_region;

  // MATCHES
  logic [DEPTH-1:0] qp_match;
  logic [DEPTH-1:0] lookup_match;
  logic [DEPTH-1:0] own_match;
  logic [DEPTH-1:0] cleared;
  logic [DEPTH-1:0] freed;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign cleared[entry] = (clear_region_valid & (entry_fields[entry].region == clear_region))
                          | (clear_qp_valid & (entry_qp[entry] == clear_qp));
    assign qp_match[entry] = valid[entry] & (entry_qp[entry] == lookup_qp);

    // A lookup never hits an entry that is cleared in the same cycle.
    assign lookup_match[entry] = qp_match[entry] & !cleared[entry];
    assign own_match[entry] = valid[entry] & (entry_qp[entry] == alloc_qp);
    assign freed[entry] = free_valid & (free_entry == ENTRY_W'(entry));
  end

  // ALLOCATION TARGET
  // A First takes the lowest free entry and clears its QP's old one in the same cycle.
  // Only a full table writes over the old entry in place. This keeps the QP compare out
  // of the free-entry choice.
  logic [DEPTH-1:0] lowest_free;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] replaced;
  logic alloc_cleared;

  assign lowest_free = ~valid & (valid + DEPTH'(1));
  assign target = (&valid) ? own_match : lowest_free;
  assign write = alloc_valid ? target : '0;
  assign replaced = alloc_valid ? own_match : '0;

  // An invalidation in the same cycle clears after the allocation.
  assign alloc_cleared = (clear_region_valid & (alloc_region == clear_region))
                       | (clear_qp_valid & (alloc_qp == clear_qp));

  // ENTRY REGISTERS
  logic [DEPTH-1:0] valid_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_gclk;

    assign valid_next[entry] = write[entry] ? !alloc_cleared
                             : (valid[entry] & !freed[entry] & !cleared[entry] & !replaced[entry]);

    clock_gate u_gate (
      .clk(clk),
      .enable(write[entry]),
      .test_enable(test_enable),
      .gclk(entry_gclk)
    );

    logic [QP_W-1:0] qp_q;
    fields_t fields_q;

    always_ff @(posedge entry_gclk) begin
      qp_q <= alloc_qp;
      fields_q <= alloc_fields;
    end

    assign entry_qp[entry] = qp_q;
    assign entry_fields[entry] = fields_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      full <= 1'b0;
    end else begin
      valid <= valid_next;
      full <= &valid_next;
    end
  end

  // SELECT
  fields_t select;
  logic [ENTRY_W-1:0] select_entry;

  always_comb begin
    select = '0;
    select_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      select = select | (qp_match[entry] ? entry_fields[entry] : '0);
      select_entry = select_entry | (qp_match[entry] ? ENTRY_W'(entry) : '0);
    end
  end

  // RESULT REGISTERS
  logic result_gclk;
  fields_t result;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(test_enable),
    .gclk(result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result <= select;
    hit_entry <= select_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= lookup_valid & (|lookup_match);
    end
  end

  assign hit_base_va = 64'(result.va);
  assign hit_dma_len = 32'(result.dma_len);
  assign hit_mtu_code = result.mtu_code;
  assign hit_first_psn = result.first_psn;
  assign hit_region = result.region;

endmodule
