// Region-state banks shared by placement, invalidation and registration.
module rs_arb
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic init_done,

  // PLACEMENT READ
  input  logic place_req,
  input  logic [TAG_W-1:0] place_idx,
  output logic place_rvalid,
  output rs_word_t place_rdata,

  // INVALIDATE LOOP
  input  logic inval_req,
  input  logic inval_we,
  input  logic [TAG_W-1:0] inval_idx,
  input  rs_word_t inval_wdata,
  output logic inval_gnt,
  output logic inval_rvalid,
  output rs_word_t inval_rdata,

  // REGISTRATION
  input  logic reg_req,
  input  logic reg_we,
  input  logic [TAG_W-1:0] reg_idx,
  input  rs_word_t reg_wdata,
  output logic reg_gnt,
  output logic reg_rvalid,
  output rs_word_t reg_rdata
);

  localparam int BANKS = 8;

  // INITIALIZATION
  logic [7:0] init_row;
  logic init_busy;

  assign init_busy = !init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'hFF;
    end
  end

  // READ-MODIFY-WRITE HOLD
  // Each port reads a word and writes it back. A read of an index that the other port
  // has read and not yet rewritten waits, so neither rewrite is built from a stale word.
  logic inval_open;
  logic [TAG_W-1:0] inval_open_idx;
  logic reg_open;
  logic [TAG_W-1:0] reg_open_idx;
  logic inval_hold;
  logic reg_hold;

  assign inval_hold = reg_open & !inval_we & (inval_idx == reg_open_idx);
  assign reg_hold = inval_open & !reg_we & (reg_idx == inval_open_idx);

  // ARBITRATION
  logic pick_inval;
  logic pick_reg;
  logic access;
  logic access_we;
  logic [TAG_W-1:0] access_idx;
  rs_word_t access_wdata;

  assign pick_inval = init_done & !place_req & inval_req & !inval_hold;
  assign pick_reg = init_done & !place_req & !pick_inval & reg_req & !reg_hold;
  assign inval_gnt = pick_inval;
  assign reg_gnt = pick_reg;

  assign access = place_req | pick_inval | pick_reg;
  assign access_we = pick_inval ? inval_we : (pick_reg & reg_we);
  assign access_idx = place_req ? place_idx : (pick_inval ? inval_idx : reg_idx);
  assign access_wdata = pick_inval ? inval_wdata : reg_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_open <= 1'b0;
      reg_open <= 1'b0;
    end else begin
      if (pick_inval) begin
        inval_open <= !inval_we;
      end
      if (pick_reg) begin
        reg_open <= !reg_we;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_inval & !inval_we) begin
      inval_open_idx <= inval_idx;
    end
    if (pick_reg & !reg_we) begin
      reg_open_idx <= reg_idx;
    end
  end

  // BANKS
  logic [63:0] bank_rdata [BANKS];
  logic [63:0] bank_q [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_hit;

    assign bank_hit = access & (access_idx[2:0] == 3'(bank));

    sram_256x64 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .ce(init_busy | bank_hit),
      .we(init_busy | access_we),
      .addr(init_busy ? init_row : access_idx[TAG_W-1:3]),
      .wdata(init_busy ? '0 : access_wdata),
      .rdata(bank_rdata[bank])
    );

    always_ff @(posedge clk) begin
      bank_q[bank] <= bank_rdata[bank];
    end
  end

  // READ RETURN
  logic [2:0] read_who_1;               // place, inval, reg
  logic [2:0] read_who_2;
  logic [2:0] read_bank_1;
  logic [2:0] read_bank_2;
  rs_word_t read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_who_1 <= '0;
      read_who_2 <= '0;
    end else begin
      read_who_1 <= {pick_reg & !reg_we, pick_inval & !inval_we, place_req};
      read_who_2 <= read_who_1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= access_idx[2:0];
    read_bank_2 <= read_bank_1;
  end

  assign read_word = bank_q[read_bank_2];
  assign place_rvalid = read_who_2[0];
  assign inval_rvalid = read_who_2[1];
  assign reg_rvalid = read_who_2[2];
  assign place_rdata = read_word;
  assign inval_rdata = read_word;
  assign reg_rdata = read_word;

endmodule
