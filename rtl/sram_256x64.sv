// Single-port 256x64 SRAM wrapper around the kit macro fakeram_256x64.
module sram_256x64 (
  input  logic clk,
  input  logic test_enable,           // scan shift or test mode: the clock runs
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The macro's Liberty charges its clock pin on every edge, whatever ce_in is, so the clock runs
  // only in cycles with an access. ce_in stays on the macro's own pin.
  logic gclk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gclk(gclk)
  );

  fakeram_256x64 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
