module txiq_status_responder #(
  parameter int unsigned WORDS = 11
) (
  input  logic                  clk_free,
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req,
  input  logic [5:0]            select,
  output logic                  ack,
  output logic [23:0]           word,

  input  logic [WORDS-1:0][23:0] words,
  output logic                  busy
);

  logic        req_seen;
  logic        taken_q;
  logic        ack_q;
  logic [23:0] word_q;
  logic [23:0] selected;

  // the request is seen on the free clock so that a fetch wakes a gated clk_core
  txiq_sync u_req_sync (
    .clk     (clk_free),
    .clear_n (rst_n),
    .d       (req),
    .q       (req_seen)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (select == 6'(i)) begin
        selected = words[i];
      end
    end
  end

  // the word is taken one cycle before the acknowledge rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      ack_q   <= 1'b0;
      word_q  <= '0;
    end else begin
      taken_q <= req_seen;
      ack_q   <= req_seen & taken_q;
      if (req_seen && !taken_q) begin
        word_q <= selected;
      end
    end
  end

  assign ack  = ack_q;
  assign word = word_q;
  assign busy = req_seen | taken_q | ack_q;

endmodule
