// Request and acknowledge crossing that carries a held word between two clocks.
module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic src_req;
  logic [WIDTH-1:0] held;
  logic ack_synced;
  logic dst_ack;
  logic req_synced;
  logic arrived;

  // SOURCE SIDE

  sync_bit u_ack_sync (
    .clk(src_clk),
    .d(dst_ack),
    .q(ack_synced)
  );

  assign src_busy = src_req != ack_synced;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_valid && !src_busy) begin
      src_req <= ~src_req;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && !src_busy) begin
      held <= src_data;
    end
  end

  // DESTINATION SIDE
  sync_bit u_req_sync (
    .clk(dst_clk),
    .d(src_req),
    .q(req_synced)
  );

  assign arrived = req_synced != dst_ack;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_ack <= req_synced;
      dst_valid <= arrived;
    end
  end

  // The held word has been stable for two destination cycles when the request arrives.
  always_ff @(posedge dst_clk) begin
    if (arrived) begin
      dst_data <= held;
    end
  end

endmodule
