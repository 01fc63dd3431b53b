// Registered reset replica for one unit.
module reset_fanout (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic replica;

  always_ff @(posedge clk) begin
    replica <= rst_n_in;
  end

  assign rst_n_out = replica | test_mode;

endmodule
