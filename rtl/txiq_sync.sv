module txiq_sync #(
  parameter bit CLEAR       = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage1_q <= RESET_VALUE;
        stage2_q <= RESET_VALUE;
      end else begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  end else begin : g_plain
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_clear_n;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_clear_n = clear_n;

    always_ff @(posedge clk) begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
