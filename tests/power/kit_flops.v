// The kit's flip-flop models are primitives that Verilator updates at once, so in a zero-delay simulation a
// register behind a longer clock branch would sample the new value of the register before it. These take
// their place with nonblocking assignments and must come before the kit's models on the command line.

module sky130_fd_sc_hd__sdfxtp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE
);

  always @(posedge CLK) begin
    Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfxtp_2 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE
);

  always @(posedge CLK) begin
    Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfxtp_4 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE
);

  always @(posedge CLK) begin
    Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_2 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfrtp_4 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfstp_1 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input SET_B
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfstp_2 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input SET_B
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
  end

endmodule

module sky130_fd_sc_hd__sdfstp_4 (
  output reg Q,
  input CLK,
  input D,
  input SCD,
  input SCE,
  input SET_B
);

  always @(posedge CLK or negedge SET_B) begin
    if (!SET_B) Q <= 1'b1;
    else Q <= SCE ? SCD : D;
  end

endmodule
