`timescale 1ns/1ps

module sram_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #6.329 clk = ~clk;

  // capture macro: port 0 writes, port 1 reads
  logic csb0 = 1'b1;
  logic web0 = 1'b0;
  logic [8:0] addr0 = '0;
  logic [31:0] din0 = '0;
  logic csb1 = 1'b1;
  logic [8:0] addr1 = '0;
  logic [31:0] dout1_q;

  txiq_sram_512x32 u_capture (
    .clk0 (clk), .csb0 (csb0), .web0 (web0), .wmask0 (4'hf), .addr0 (addr0), .din0 (din0),
    .clk1 (clk), .csb1 (csb1), .addr1 (addr1), .dout1_q (dout1_q)
  );

  // state macro: port 0 reads and writes
  logic csb_s = 1'b1;
  logic web_s = 1'b1;
  logic [7:0] addr_s = '0;
  logic [31:0] din_s = '0;
  logic [31:0] dout0_q;

  txiq_sram_256x32 u_state (
    .clk0 (clk), .csb0 (csb_s), .web0 (web_s), .wmask0 (4'hf), .addr0 (addr_s), .din0 (din_s), .dout0_q (dout0_q)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("error at %0t: %s", $time, what);
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);

    // capture macro: write words, read them back two edges after the address
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      csb0 = 1'b0;
      addr0 = 9'(a * 37);
      din0 = 32'h1000_0000 + a;
    end
    @(negedge clk);
    csb0 = 1'b1;
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      csb1 = 1'b0;
      addr1 = 9'(a * 37);
      @(negedge clk);
      csb1 = 1'b1;
      @(negedge clk);
      check(dout1_q === 32'h1000_0000 + a, $sformatf("capture read %0d gave %h", a, dout1_q));
      repeat (3) @(negedge clk);
      check(dout1_q === 32'h1000_0000 + a, "capture word not held between reads");
    end

    // state macro: write and read on port 0
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      csb_s = 1'b0;
      web_s = 1'b0;
      addr_s = 8'(a * 61);
      din_s = 32'hcafe_0000 + a;
    end
    for (int a = 0; a < 4; a++) begin
      @(negedge clk);
      csb_s = 1'b0;
      web_s = 1'b1;
      addr_s = 8'(a * 61);
      @(negedge clk);
      csb_s = 1'b1;
      @(negedge clk);
      check(dout0_q === 32'hcafe_0000 + a, $sformatf("state read %0d gave %h", a, dout0_q));
      @(negedge clk);
      check(dout0_q === 32'hcafe_0000 + a, "state word not held between reads");
    end

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
