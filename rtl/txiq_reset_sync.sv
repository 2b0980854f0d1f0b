module txiq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n
);

  logic clear_n;
  logic release_n;

  // test_mode holds the clear open so that scan shift never sees a reset
  assign clear_n = reset_n_in | test_mode;

  txiq_sync #(
    .CLEAR       (1'b1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (1'b1),
    .q       (release_n)
  );

  assign reset_n = release_n | test_mode;

endmodule
