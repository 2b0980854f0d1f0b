module txiq_sram_512x32 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,

  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1_q
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read1_q;

  // port 0 only writes in this design, so dout0 stays open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_dout0;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_dout0 = dout0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read word register
  // dout1 is valid only after a read, so the register loads at the edge after one and holds otherwise
  always_ff @(posedge clk1) begin
    read1_q <= ~csb1;
  end

  always_ff @(posedge clk1) begin
    if (read1_q) begin
      dout1_q <= dout1;
    end
  end

endmodule
