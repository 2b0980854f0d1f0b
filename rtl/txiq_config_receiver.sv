module txiq_config_receiver #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clk_free,
  input  logic             clk,
  input  logic             rst_n,

  input  logic             req,
  input  logic [WIDTH-1:0] held,
  input  logic             newer,
  output logic             ack,

  output logic [WIDTH-1:0] words,
  output logic             taken,
  output logic             busy
);

  logic             req_seen;
  logic             newer_seen;
  logic             ack_q;
  logic             taken_q;
  logic [WIDTH-1:0] words_q;

  // the request is seen on the free clock so that it can open an idle root gate
  txiq_sync u_req_sync (
    .clk     (clk_free),
    .clear_n (rst_n),
    .d       (req),
    .q       (req_seen)
  );

  txiq_sync u_newer_sync (
    .clk     (clk_free),
    .clear_n (rst_n),
    .d       (newer),
    .q       (newer_seen)
  );

  // taken marks the first transfer with no newer write waiting behind it, since a domain whose clock was stopped
  // when its reset ended finds the ring's copy from that time and a newer one pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      taken_q <= 1'b0;
      words_q <= '0;
    end else begin
      ack_q <= req_seen;
      if (req_seen && !ack_q) begin
        taken_q <= taken_q | ~newer_seen;
        words_q <= held;
      end
    end
  end

  assign ack   = ack_q;
  assign words = words_q;
  assign taken = taken_q;
  assign busy  = req_seen | ack_q;

endmodule
