`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic reset_n_in;
  int errors = 0;

  always #6.329 clk = ~clk;
  always #20 scan_clk = ~scan_clk;

  // clock mux and gate
  logic muxed_clk;
  logic gated_clk;

  txiq_clock_mux u_mux (.functional_clk (clk), .scan_clk (scan_clk), .test_mode (test_mode), .clk (muxed_clk));
  txiq_clock_gate u_gate (.clk (muxed_clk), .enable (enable), .scan_en (scan_en), .gated_clk (gated_clk));

  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges++;

  // reset synchronizer
  logic reset_n;
  txiq_reset_sync u_reset (.clk (muxed_clk), .reset_n_in (reset_n_in), .test_mode (test_mode), .reset_n (reset_n));

  // synchronizer with clear to one
  logic sync_q;
  logic sync_d = 1'b1;
  txiq_sync #(.CLEAR (1'b1), .RESET_VALUE (1'b1)) u_sync (.clk (clk), .clear_n (reset_n_in), .d (sync_d), .q (sync_q));

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("error at %0t: %s", $time, what);
    end
  endtask

  initial begin
    // reset assertion is asynchronous, release takes two edges
    #0.2 reset_n_in = 1'b0;
    #1;
    check(reset_n === 1'b0, "reset_n not low with reset_n_in low");
    check(sync_q === 1'b1, "sync not cleared to one");
    @(negedge clk);
    reset_n_in = 1'b1;
    @(posedge clk);
    #1 check(reset_n === 1'b0, "reset released after one edge");
    @(posedge clk);
    #1 check(reset_n === 1'b1, "reset not released after two edges");
    #3 reset_n_in = 1'b0;
    #0.1 check(reset_n === 1'b0, "reset not asserted at once");
    @(negedge clk);
    reset_n_in = 1'b1;
    repeat (2) @(posedge clk);

    // synchronizer latency
    @(negedge clk);
    sync_d = 1'b0;
    @(posedge clk);
    #1 check(sync_q === 1'b1, "sync changed after one edge");
    @(posedge clk);
    #1 check(sync_q === 1'b0, "sync did not follow after two edges");

    // gate: closed gives no edges, open passes every edge
    gated_edges = 0;
    repeat (10) @(posedge clk);
    check(gated_edges == 0, "edges through a closed gate");
    @(negedge clk);
    enable = 1'b1;
    gated_edges = 0;
    repeat (10) @(posedge clk);
    #1 check(gated_edges == 10, "gate open lost edges");
    @(negedge clk);
    enable = 1'b0;

    // shift mode: scan clock through the mux, gate open by scan_en, reset held inactive
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_n_in = 1'b0;
    #1 check(reset_n === 1'b1, "reset not held inactive in test_mode");
    gated_edges = 0;
    #400;
    check(gated_edges == 10, $sformatf("scan edges %0d through the gate", gated_edges));

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
