module sky130_fd_sc_hd__mux2_4 (
  output X,
  input A0,
  input A1,
  input S
);

  assign X = S ? A1 : A0;

endmodule
