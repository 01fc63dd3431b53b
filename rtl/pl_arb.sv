// Page-list banks with a paired placement read and a registration write port.
module pl_arb
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // PLACEMENT READ OF ENTRIES IDX AND IDX+1
  input  logic place_req,
  input  logic [PAGE_W-1:0] place_idx,
  output logic place_rvalid,
  output logic [51:0] place_rdata0,      // page numbers
  output logic [51:0] place_rdata1,

  // REGISTRATION WRITE
  input  logic reg_req,
  input  logic [PAGE_W-1:0] reg_idx,
  input  logic [63:0] reg_wdata,
  output logic reg_gnt
);

  localparam int BANKS = 8;

  // BANK SELECT
  logic [2:0] read_bank;
  logic [2:0] next_bank;
  logic [2:0] write_bank;
  logic [7:0] read_row;
  logic [7:0] wrap_row;
  logic read_wraps;

  assign read_bank = place_idx[2:0];
  assign next_bank = read_bank + 3'd1;
  assign write_bank = reg_idx[2:0];
  assign read_row = place_idx[PAGE_W-1:3];
  assign wrap_row = read_row + 8'd1;
  assign read_wraps = read_bank == 3'd7;

  // A registration write waits while either of its bank's neighbours in the pair is read.
  assign reg_gnt = reg_req & !(place_req & ((write_bank == read_bank) | (write_bank == next_bank)));

  // BANKS
  logic [63:0] bank_rdata [BANKS];
  logic [51:0] bank_q [BANKS];        // page numbers, address bits 63:12

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;
    logic [7:0] bank_row;

    // Only bank 0 can hold entry idx+1 in the next row.
    assign bank_read = place_req & ((read_bank == 3'(bank)) | (next_bank == 3'(bank)));
    assign bank_write = reg_gnt & (write_bank == 3'(bank));
    if (bank == 0) begin : g_wrap
      assign bank_row = !bank_read ? reg_idx[PAGE_W-1:3] : (read_wraps ? wrap_row : read_row);
    end else begin : g_plain
      assign bank_row = bank_read ? read_row : reg_idx[PAGE_W-1:3];
    end

    sram_256x64 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .ce(bank_read | bank_write),
      .we(bank_write),
      .addr(bank_row),
      .wdata(reg_wdata),
      .rdata(bank_rdata[bank])
    );

    always_ff @(posedge clk) begin
      bank_q[bank] <= bank_rdata[bank][63:12];
    end
  end

  // READ RETURN
  logic read_valid_1;
  logic [2:0] read_bank_1;
  logic [2:0] read_bank_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      place_rvalid <= 1'b0;
    end else begin
      read_valid_1 <= place_req;
      place_rvalid <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= read_bank;
    read_bank_2 <= read_bank_1;
  end

  assign place_rdata0 = bank_q[read_bank_2];
  assign place_rdata1 = bank_q[3'(read_bank_2 + 3'd1)];

endmodule
