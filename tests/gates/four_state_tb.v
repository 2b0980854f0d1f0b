`timescale 1ns / 1ps

module four_state_tb;

  // por_n is held low for its minimum length. The check starts two clk_ring periods (200 ns) after por_n rises,
  // which hold two rising edges of every clock, and the window covers the release of every domain, which waits
  // for the ring's configuration transfer.
  localparam real POR_LENGTH = 400.0;
  localparam real SETTLE     = 200.0;
  localparam real WINDOW     = 10000.0;

  reg clk_core = 1'b0;
  reg clk_tx   = 1'b0;
  reg clk_orx  = 1'b0;
  reg clk_ring = 1'b0;
  reg por_n    = 1'b0;

  always #6.329 clk_core = ~clk_core;
  always #8.138 clk_tx = ~clk_tx;
  always #50.0 clk_ring = ~clk_ring;

  // clk_orx runs at the clk_tx rate from an unrelated phase
  initial begin
    #5.0;
    forever #8.138 clk_orx = ~clk_orx;
  end

  reg  [95:0] tx_in_data = 96'b0;
  reg  [23:0] orx_in_data = 24'b0;
  wire [8:0]  scan_out;
  wire [95:0] tx_out_data;
  wire        tx_out_valid;
  wire [1:0]  lb_select;
  wire        lb_phase;
  wire        ring_out_data;
  wire        ring_out_frame;
  wire        stop_ack_core;
  wire        stop_ack_tx;
  wire        stop_ack_orx;

  txiq dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_orx        (clk_orx),
    .clk_ring       (clk_ring),
    .clk_scan       (1'b0),
    .por_n          (por_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out),
    .tx_in_data     (tx_in_data),
    .tx_in_valid    (1'b1),
    .tx_out_data    (tx_out_data),
    .tx_out_valid   (tx_out_valid),
    .orx_in_data    (orx_in_data),
    .orx_in_valid   (1'b1),
    .lb_select      (lb_select),
    .lb_phase       (lb_phase),
    .ring_in_data   (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .stop_req_core  (1'b0),
    .stop_req_tx    (1'b0),
    .stop_req_orx   (1'b0),
    .stop_ack_core  (stop_ack_core),
    .stop_ack_tx    (stop_ack_tx),
    .stop_ack_orx   (stop_ack_orx)
  );

  // known samples, new on every falling edge of their clock
  reg [31:0] tx_lfsr  = 32'h1d872b41;
  reg [31:0] orx_lfsr = 32'h6b8b4567;

  always @(negedge clk_tx) begin
    tx_lfsr    = {1'b0, tx_lfsr[31:1]} ^ (tx_lfsr[0] ? 32'ha3000000 : 32'h0);
    tx_in_data = {tx_lfsr, tx_lfsr ^ 32'h5a5a5a5a, ~tx_lfsr};
  end

  always @(negedge clk_orx) begin
    orx_lfsr    = {1'b0, orx_lfsr[31:1]} ^ (orx_lfsr[0] ? 32'ha3000000 : 32'h0);
    orx_in_data = orx_lfsr[23:0];
  end

  // control outputs: each must stay 0 or 1 from the start of the check to the end of the window
  wire [8:0] control = {stop_ack_core, stop_ack_tx, stop_ack_orx, tx_out_valid, ring_out_frame, ring_out_data,
                        lb_select, lb_phase};

  reg        checking = 1'b0;
  integer    failures = 0;
  real       first_bad [0:8];
  real       first_known [0:8];
  integer    index;
  integer    watched;

  function [8*16-1:0] control_name(input integer bit_index);
    case (bit_index)
      8: control_name = "stop_ack_core";
      7: control_name = "stop_ack_tx";
      6: control_name = "stop_ack_orx";
      5: control_name = "tx_out_valid";
      4: control_name = "ring_out_frame";
      3: control_name = "ring_out_data";
      2: control_name = "lb_select[1]";
      1: control_name = "lb_select[0]";
      default: control_name = "lb_phase";
    endcase
  endfunction

  initial begin
    for (index = 0; index < 9; index = index + 1) begin
      first_bad[index] = -1.0;
      first_known[index] = -1.0;
    end
  end

  always @(control or checking) begin
    for (watched = 0; watched < 9; watched = watched + 1) begin
      if (control[watched] === 1'bx || control[watched] === 1'bz) begin
        if (checking && first_bad[watched] < 0.0) begin
          first_bad[watched] = $realtime;
          failures = failures + 1;
        end
        first_known[watched] = -1.0;
      end else if (first_known[watched] < 0.0) begin
        first_known[watched] = $realtime;
      end
    end
  end

  // tx_out_data and scan_out are reported, not checked
  real    tx_data_known = -1.0;
  integer unknown_bits;

  always @(tx_out_data) begin
    if (^tx_out_data === 1'bx) begin
      tx_data_known = -1.0;
    end else if (tx_data_known < 0.0) begin
      tx_data_known = $realtime;
    end
  end

  initial begin
    #(POR_LENGTH);
    por_n = 1'b1;
    $display("por_n released at %0.3f ns", $realtime);
    #(SETTLE);
    checking = 1'b1;
    $display("check from %0.3f ns to %0.3f ns", $realtime, $realtime + WINDOW);
    #(WINDOW);

    for (index = 8; index >= 0; index = index - 1) begin
      if (first_bad[index] >= 0.0) begin
        $display("FAIL %0s unknown at %0.3f ns", control_name(index), first_bad[index]);
      end else begin
        $display("%0s known since %0.3f ns", control_name(index), first_known[index]);
      end
    end
    unknown_bits = 0;
    for (index = 0; index < 96; index = index + 1) begin
      unknown_bits = unknown_bits + ((tx_out_data[index] === 1'bx || tx_out_data[index] === 1'bz) ? 1 : 0);
    end
    if (tx_data_known >= 0.0) begin
      $display("information: tx_out_data known since %0.3f ns", tx_data_known);
    end else begin
      $display("information: tx_out_data has %0d unknown bits at the end", unknown_bits);
    end
    $display("information: scan_out is %b at the end", scan_out);
    if (failures) begin
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
