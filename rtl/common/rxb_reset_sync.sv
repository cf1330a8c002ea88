// Reset synchronizer: asynchronous assertion, release after two clock edges.
// In test mode the tester drives the reset directly.
module rxb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced_n;

  rxb_synchronizer #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (synced_n)
  );

  assign rst_n_out = test_mode ? rst_n_in : synced_n;

endmodule
