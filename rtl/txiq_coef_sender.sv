module txiq_coef_sender #(
  parameter int IMAGE_TAPS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      coef_valid,
  input  logic [1:0]                coef_chain,
  input  logic [32*IMAGE_TAPS+23:0] coef_data,
  output logic                      coef_ready,

  output logic                      coef_req,
  output logic [1:0]                shadow_chain,
  output logic [32*IMAGE_TAPS+23:0] shadow_data,
  input  logic                      coef_ack,

  output logic [15:0]               transfer_count,
  output logic                      busy
);

  logic acknowledge;
  logic loaded_q;
  logic req_q;
  logic [15:0] count_q;
  logic [1:0] chain_q;
  logic [32*IMAGE_TAPS+23:0] data_q;

  // the acknowledge reads high out of reset, so a sender waits until clk_tx shows it low
  txiq_sync #(
    .CLEAR       (1'b1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (coef_ack),
    .q       (acknowledge)
  );

  assign coef_ready = ~loaded_q & ~req_q & ~acknowledge;

  // handshake
  // the request rises one cycle after the shadow loads, so the set is settled before clk_tx can see it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      req_q    <= 1'b0;
      count_q  <= '0;
    end else begin
      loaded_q <= coef_valid & coef_ready;
      if (loaded_q) begin
        req_q <= 1'b1;
      end else if (req_q && acknowledge) begin
        req_q   <= 1'b0;
        count_q <= count_q + 16'd1;
      end
    end
  end

  // shadow
  // no reset here: a core reset drops the request at once, and clk_tx may still copy the set for a few of its
  // cycles, so the held set must not change under it
  always_ff @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      chain_q <= coef_chain;
      data_q  <= coef_data;
    end
  end

  assign coef_req       = req_q;
  assign shadow_chain   = chain_q;
  assign shadow_data    = data_q;
  assign transfer_count = count_q;
  assign busy           = loaded_q | req_q | acknowledge;

endmodule
