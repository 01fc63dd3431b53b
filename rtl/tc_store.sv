// Task-context store: eight 256x128 banks with one read and one write port.
module tc_store
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic init_done,

  input  logic wr_req,
  input  logic [TAG_W-1:0] wr_tag,
  input  tc_word_t wr_data,
  output logic wr_gnt,

  input  logic up_req,
  input  logic [TAG_W-1:0] up_tag,
  input  tc_word_t up_data,
  output logic up_gnt,

  input  logic rd_req,
  input  logic [TAG_W-1:0] rd_tag,
  output logic rd_gnt,
  output logic rd_valid,
  output tc_word_t rd_data
);

  localparam int BANKS = 8;

  logic [2:0] rd_bank;
  logic [2:0] up_bank;
  logic [2:0] wr_bank;
  logic [7:0] scrub_row;
  logic scrubbing;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0] bank_addr [BANKS];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [BANKS];
  logic [127:0] bank_rdata_q [BANKS];

  logic rd_valid_1;
  logic [2:0] rd_bank_1;
  logic [2:0] rd_bank_2;

  assign rd_bank = rd_tag[10:8];
  assign up_bank = up_tag[10:8];
  assign wr_bank = wr_tag[10:8];

  // SCRUB AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_row <= '0;
      scrubbing <= 1'b1;
      init_done <= 1'b0;
    end else if (scrubbing) begin
      scrub_row <= scrub_row + 8'd1;
      if (scrub_row == 8'hFF) begin
        scrubbing <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // GRANTS
  // A read takes its bank first. A header write also waits for any response update, so
  // the banks share one write word.
  assign rd_gnt = init_done && rd_req;
  assign up_gnt = init_done && up_req && !(rd_req && rd_bank == up_bank);
  assign wr_gnt = init_done && wr_req && !up_req && !(rd_req && rd_bank == wr_bank);

  // BANK CONTROLS
  always_comb begin
    if (scrubbing) begin
      bank_wdata = '0;
    end else if (up_req) begin
      bank_wdata = up_data;
    end else begin
      bank_wdata = wr_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = scrubbing
                      || (rd_gnt && rd_bank == 3'(bank))
                      || (up_gnt && up_bank == 3'(bank))
                      || (wr_gnt && wr_bank == 3'(bank));
      bank_we[bank] = scrubbing || (up_gnt && up_bank == 3'(bank)) || (wr_gnt && wr_bank == 3'(bank));
      if (scrubbing) begin
        bank_addr[bank] = scrub_row;
      end else if (rd_gnt && rd_bank == 3'(bank)) begin
        bank_addr[bank] = rd_tag[7:0];
      end else if (up_req) begin
        bank_addr[bank] = up_tag[7:0];
      end else begin
        bank_addr[bank] = wr_tag[7:0];
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk(clk),
      .test_enable(test_enable),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .addr(bank_addr[bank]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[bank])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_1 <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid_1 <= rd_gnt;
      rd_valid <= rd_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_1 <= rd_bank;
    rd_bank_2 <= rd_bank_1;
  end

  // Every bank output is registered before the select, so the macro delay and its wire stay in one stage.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_rdata_q[bank] <= bank_rdata[bank];
    end
  end

  assign rd_data = bank_rdata_q[rd_bank_2];

endmodule
