// Tags whose Send has not left, and tags that start a new task, as seen by responses.
module send_watch
  import iser_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // TASKS AHEAD OF THEIR SEND
  input  logic reg_busy,
  input  logic [TAG_W-1:0] reg_tag,
  input  logic reg_start,
  input  logic [TAG_W-1:0] reg_start_tag,
  input  logic build_busy,
  input  logic [TAG_W-1:0] build_tag,
  input  logic build_pending,
  input  logic [TAG_W-1:0] build_pending_tag,

  // RESPONSE TAG FROM THE RECEIVE PORT
  input  logic resp_itt_load,
  input  logic [TAG_W-1:0] resp_itt,
  output logic resp_early,

  // NEW TASKS, ONE CYCLE LATE
  output logic start_valid,
  output logic [TAG_W-1:0] start_tag
);

  // The tag of a response is in resp_itt two cycles after its beat was taken on rx_. The
  // unsent set is delayed by the same two cycles, and new tasks by one, so every stage that
  // holds a response compares the start of the cycle before.
  logic reg_busy_1;
  logic reg_busy_2;
  logic [TAG_W-1:0] reg_tag_1;
  logic [TAG_W-1:0] reg_tag_2;
  logic build_busy_1;
  logic build_busy_2;
  logic [TAG_W-1:0] build_tag_1;
  logic [TAG_W-1:0] build_tag_2;
  logic build_pending_1;
  logic build_pending_2;
  logic [TAG_W-1:0] build_pending_tag_1;
  logic [TAG_W-1:0] build_pending_tag_2;
  logic start_valid_2;
  logic [TAG_W-1:0] start_tag_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_busy_1 <= 1'b0;
      reg_busy_2 <= 1'b0;
      build_busy_1 <= 1'b0;
      build_busy_2 <= 1'b0;
      build_pending_1 <= 1'b0;
      build_pending_2 <= 1'b0;
      start_valid <= 1'b0;
      start_valid_2 <= 1'b0;
    end else begin
      reg_busy_1 <= reg_busy;
      reg_busy_2 <= reg_busy_1;
      build_busy_1 <= build_busy;
      build_busy_2 <= build_busy_1;
      build_pending_1 <= build_pending;
      build_pending_2 <= build_pending_1;
      start_valid <= reg_start;
      start_valid_2 <= start_valid;
    end
  end

  always_ff @(posedge clk) begin
    reg_tag_1 <= reg_tag;
    reg_tag_2 <= reg_tag_1;
    build_tag_1 <= build_tag;
    build_tag_2 <= build_tag_1;
    build_pending_tag_1 <= build_pending_tag;
    build_pending_tag_2 <= build_pending_tag_1;
    start_tag <= reg_start_tag;
    start_tag_2 <= start_tag;
  end

  // RESPONSE AHEAD OF ITS SEND
  logic unsent;
  logic started;
  logic early_q;

  assign unsent = (reg_busy_2 & (reg_tag_2 == resp_itt))
                | (build_busy_2 & (build_tag_2 == resp_itt))
                | (build_pending_2 & (build_pending_tag_2 == resp_itt));
  assign started = (start_valid & (start_tag == resp_itt))
                 | (resp_itt_load & start_valid_2 & (start_tag_2 == resp_itt));
  assign resp_early = started | (resp_itt_load ? unsent : early_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_q <= 1'b0;
    end else begin
      early_q <= resp_early;
    end
  end

endmodule
