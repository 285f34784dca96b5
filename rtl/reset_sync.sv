// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  // Assert at once, release on the second edge
  sync_bit u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Let the port drive the flops directly in test mode
  assign rst_out_n = test_mode ? rst_n : released;

endmodule
