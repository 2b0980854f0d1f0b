module txiq_ring_transfer #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             written,
  input  logic             hold_pending,
  input  logic [WIDTH-1:0] words,

  output logic             req,
  output logic [WIDTH-1:0] held,
  output logic             newer,
  input  logic             ack,

  output logic             pending
);

  logic             ack_seen;
  logic             pending_q;
  logic             loaded_q;
  logic             req_q;
  logic             load;
  logic [WIDTH-1:0] held_q;

  txiq_sync u_ack_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (ack),
    .q       (ack_seen)
  );

  // the copy is taken one cycle before the request rises, and never while the domain is in soft reset
  assign load = pending_q & ~loaded_q & ~req_q & ~ack_seen & ~hold_pending;

  // pending is set after reset and held while the domain is in soft reset
  // A request is withdrawn when the soft reset begins, since a receiver in reset cannot take it, so the domain
  // takes a copy loaded after the reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
      loaded_q  <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~load) | written | hold_pending;
      loaded_q  <= load;
      if (hold_pending) begin
        req_q <= 1'b0;
      end else if (loaded_q) begin
        req_q <= 1'b1;
      end else if (ack_seen) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
    end else if (load) begin
      held_q <= words;
    end
  end

  assign req     = req_q;
  assign held    = held_q;
  assign newer   = pending_q;
  assign pending = pending_q | loaded_q | req_q | ack_seen;

endmodule
