// Synchronous reset release for one clock domain, with a test-mode override.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_bit u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(released)
  );

  // Internal resets stay inactive in test mode so that scan controls every flop.
  assign rst_n_out = released | test_mode;

endmodule
