module txiq_ref_writer (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_req,
  input  logic        cap_pair,
  input  logic [1:0]  cap_chain,
  input  logic [9:0]  cap_length,
  input  logic [2:0]  cap_tag,
  input  logic        gate_resumed,

  input  logic [95:0] tx_out_data,
  input  logic        tx_out_valid,

  output logic        req_seen,
  output logic        done,
  output logic        interrupted,
  output logic        busy,

  // one shared port-0 bus, ram_csb[0] to u_ref_ram0 (pair A) and ram_csb[1] to u_ref_ram1 (pair B)
  output logic [1:0]  ram_csb,
  output logic        ram_web,
  output logic [3:0]  ram_wmask,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_din
);

  logic start;
  logic [1:0] chain_q;
  logic [24:0] sample;

  always_ff @(posedge clk) begin
    if (start) begin
      chain_q <= cap_chain;
    end
  end

  assign sample = {tx_out_valid, tx_out_data[24*chain_q+:24]};

  txiq_capture_writer u_writer (
    .clk_free     (clk_free),
    .clk          (clk),
    .rst_n        (rst_n),
    .cap_req      (cap_req),
    .cap_pair     (cap_pair),
    .cap_length   (cap_length),
    .cap_tag      (cap_tag),
    .gate_resumed (gate_resumed),
    .sample       (sample),
    .start        (start),
    .req_seen     (req_seen),
    .done         (done),
    .interrupted  (interrupted),
    .busy         (busy),
    .ram_csb      (ram_csb),
    .ram_web      (ram_web),
    .ram_wmask    (ram_wmask),
    .ram_addr     (ram_addr),
    .ram_din      (ram_din)
  );

endmodule
