`timescale 1ns / 1ps

module scan_shift_tb;

  reg         clk_scan = 1'b0;
  reg  [8:0]  scan_in = 9'b0;
  wire [8:0]  scan_out;

  wire        unused_lb_phase;
  wire [1:0]  unused_lb_select;
  wire        unused_ring_out_data;
  wire        unused_ring_out_frame;
  wire [2:0]  unused_stop_ack;
  wire [95:0] unused_tx_out_data;
  wire        unused_tx_out_valid;

  // shift mode: functional clocks still, resets held inactive by test_mode
  txiq dut (
    .clk_core       (1'b0),
    .clk_tx         (1'b0),
    .clk_orx        (1'b0),
    .clk_ring       (1'b0),
    .clk_scan       (clk_scan),
    .por_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tx_in_data     (96'b0),
    .tx_in_valid    (1'b0),
    .tx_out_data    (unused_tx_out_data),
    .tx_out_valid   (unused_tx_out_valid),
    .orx_in_data    (24'b0),
    .orx_in_valid   (1'b0),
    .lb_select      (unused_lb_select),
    .lb_phase       (unused_lb_phase),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (unused_ring_out_data),
    .ring_out_frame (unused_ring_out_frame),
    .stop_req_core  (1'b0),
    .stop_req_tx    (1'b0),
    .stop_req_orx   (1'b0),
    .stop_ack_core  (unused_stop_ack[0]),
    .stop_ack_tx    (unused_stop_ack[1]),
    .stop_ack_orx   (unused_stop_ack[2])
  );

  // one 32-bit Galois LFSR per chain, each from its own seed
  reg [31:0] lfsr [0:8];
  integer    chain;

  task step_lfsr;
    begin
      for (chain = 0; chain < 9; chain = chain + 1) begin
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'ha3000000 : 32'h0);
      end
    end
  endtask

  integer cycles;
  integer cycle;
  integer trace;
  integer registers;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles given");
      $finish;
    end
    trace = $fopen("scan_trace.txt", "w");
    registers = $fopen("scan_registers.txt", "w");
    for (chain = 0; chain < 9; chain = chain + 1) begin
      lfsr[chain] = 32'h1234567 * (chain + 1) + 32'h9e3779b9;
    end

    // one line per cycle: scan_in driven before the next rising edge, scan_out seen after the last one
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      step_lfsr;
      for (chain = 0; chain < 9; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][0];
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #20 clk_scan = 1'b1;
      #20 clk_scan = 1'b0;
    end

    // contents of every chain register after the last edge
    `include "chain_probes.vh"

    $fclose(trace);
    $fclose(registers);
    $finish;
  end

endmodule
