module txiq_obs_writer (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cap_req,
  input  logic        cap_pair,
  input  logic [9:0]  cap_length,
  input  logic [2:0]  cap_tag,
  input  logic        gate_resumed,

  input  logic [23:0] orx_in_data,
  input  logic        orx_in_valid,
  input  logic        conjugate,

  output logic        req_seen,
  output logic        done,
  output logic        interrupted,
  output logic        busy,

  // one shared port-0 bus, ram_csb[0] to u_obs_ram0 (pair A) and ram_csb[1] to u_obs_ram1 (pair B)
  output logic [1:0]  ram_csb,
  output logic        ram_web,
  output logic [3:0]  ram_wmask,
  output logic [8:0]  ram_addr,
  output logic [31:0] ram_din
);

  logic [23:0] orx_data_q;
  logic orx_valid_q;
  logic [11:0] observed;
  logic [24:0] sample;

  // input register
  always_ff @(posedge clk) begin
    orx_data_q <= orx_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orx_valid_q <= 1'b0;
    end else begin
      orx_valid_q <= orx_in_valid;
    end
  end

  // conjugate
  // -2048 has no positive twin in 12 bits and is negated to 2047
  always_comb begin
    if (!conjugate) begin
      observed = orx_data_q[11:0];
    end else if (orx_data_q[11:0] == 12'h800) begin
      observed = 12'h7ff;
    end else begin
      observed = -orx_data_q[11:0];
    end
  end

  assign sample = {orx_valid_q, orx_data_q[23:12], observed};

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
    /* verilator lint_off PINCONNECTEMPTY */
    .start        (),
    /* verilator lint_on PINCONNECTEMPTY */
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
