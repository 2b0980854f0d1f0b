`ifndef SRAM_OUTPUT
`define SRAM_OUTPUT 1'b0
`endif

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  // The macros hold no scan register, so the read ports are only held at SRAM_OUTPUT (0 in scan shift, x in
  // the four-state run as from an unwritten array). Writes and stored data are not modelled.
  assign dout0 = {32{`SRAM_OUTPUT}};
  assign dout1 = {32{`SRAM_OUTPUT}};

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = {32{`SRAM_OUTPUT}};
  assign dout1 = {32{`SRAM_OUTPUT}};

endmodule
