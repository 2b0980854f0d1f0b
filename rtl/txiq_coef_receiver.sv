module txiq_coef_receiver #(
  parameter int IMAGE_TAPS = 2
) (
  input  logic                      clk_free,
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      coef_req,
  input  logic [1:0]                coef_chain,
  input  logic [32*IMAGE_TAPS+23:0] coef_data,
  output logic                      coef_ack,

  output logic [3:0]                lane_write,
  output logic [32*IMAGE_TAPS+23:0] lane_data,
  output logic                      copy_busy
);

  logic request;
  logic ack_q;
  logic copy;
  logic [1:0] applied_q;

  // the request synchronizer runs on the ungated root so that the first gated edge after a stop sees the
  // current request and not one held from before the gate closed
  txiq_sync #(
    .CLEAR       (1'b1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk     (clk_free),
    .clear_n (rst_n),
    .d       (coef_req),
    .q       (request)
  );

  assign copy = request & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q     <= 1'b0;
      applied_q <= '0;
    end else begin
      ack_q     <= request;
      applied_q <= {applied_q[0], copy};
    end
  end

  // lane write
  // the set is held by the sender while the request is high, so it goes to the lanes without a local copy
  always_comb begin
    lane_write = '0;
    lane_write[coef_chain] = copy;
  end

  assign lane_data = coef_data;
  assign coef_ack  = ack_q;

  // the lane takes the leakage two edges after the image taps
  assign copy_busy = copy | (|applied_q);

endmodule
