module txiq_sram_256x32 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0_q
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;

  // port 1 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout1;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_dout1 = dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (dout1)
  );

  // read word register
  // dout0 is valid only after a read, so the register loads at the edge after one and holds otherwise
  always_ff @(posedge clk0) begin
    read0_q <= ~csb0 & web0;
  end

  always_ff @(posedge clk0) begin
    if (read0_q) begin
      dout0_q <= dout0;
    end
  end

endmodule
