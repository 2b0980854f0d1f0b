module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input SCE,
  input GATE,
  input CLK
);

  reg enable;

  always @(*) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
