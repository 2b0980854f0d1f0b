`timescale 1ns/1ps

module top_tb;

  logic        clk_core = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_orx = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_scan = 1'b0;
  logic        por_n = 1'b0;
  logic        tx_running = 1'b1;
  logic [8:0]  scan_out;
  logic [95:0] tx_in_data = '0;
  logic        tx_in_valid = 1'b0;
  logic [95:0] tx_out_data;
  logic        tx_out_valid;
  logic [23:0] orx_in_data = '0;
  logic        orx_in_valid = 1'b0;
  logic [1:0]  lb_select;
  logic        lb_phase;
  logic        ring_in_data = 1'b0;
  logic        ring_in_frame = 1'b0;
  logic        ring_out_data;
  logic        ring_out_frame;
  logic        stop_req_core = 1'b0;
  logic        stop_req_tx = 1'b0;
  logic        stop_req_orx = 1'b0;
  logic        stop_ack_core;
  logic        stop_ack_tx;
  logic        stop_ack_orx;

  int          errors = 0;
  int          requests = 0;
  int          ref_dones = 0;
  int          obs_dones = 0;
  int          lb_changes = 0;
  int          valid_mismatches = 0;
  int          invalid_while_stopped = 0;
  logic [31:0] echo;
  logic        echo_seen = 1'b0;
  int          echo_bits = 0;
  logic [31:0] echo_shift;

  logic core_running = 1'b1;

  always begin
    #6.329;
    if (core_running) begin
      clk_core = ~clk_core;
    end
  end
  always #8.138 clk_orx = ~clk_orx;
  always #50 clk_ring = ~clk_ring;
  always begin
    #8.138;
    if (tx_running) begin
      clk_tx = ~clk_tx;
    end
  end

  txiq dut (
    .clk_core       (clk_core),
    .clk_tx         (clk_tx),
    .clk_orx        (clk_orx),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .por_n          (por_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .tx_in_data     (tx_in_data),
    .tx_in_valid    (tx_in_valid),
    .tx_out_data    (tx_out_data),
    .tx_out_valid   (tx_out_valid),
    .orx_in_data    (orx_in_data),
    .orx_in_valid   (orx_in_valid),
    .lb_select      (lb_select),
    .lb_phase       (lb_phase),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .stop_req_core  (stop_req_core),
    .stop_req_tx    (stop_req_tx),
    .stop_req_orx   (stop_req_orx),
    .stop_ack_core  (stop_ack_core),
    .stop_ack_tx    (stop_ack_tx),
    .stop_ack_orx   (stop_ack_orx)
  );

  // stimulus on the transmit input, and a loopback of the selected chain at half amplitude
  logic [23:0] counter = '0;
  logic [31:0] lfsr = 32'h1;
  logic        valid_history [4];
  logic [23:0] loop_line [6];
  logic signed [11:0] loop_i;
  logic signed [11:0] loop_q;

  always @(negedge clk_tx) begin
    counter <= counter + 24'd1;
    lfsr    <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    for (int c = 0; c < 4; c++) begin
      tx_in_data[24*c+:24] <= {lfsr[23:0]} ^ {c[3:0], 20'd0};
    end
    tx_in_valid <= counter[2:0] != 3'd5;
  end

  always @(posedge clk_tx) begin
    loop_line[0] <= tx_out_data[24*lb_select+:24];
    for (int i = 1; i < 6; i++) begin
      loop_line[i] <= loop_line[i-1];
    end
  end

  assign loop_i = loop_line[5][23:12];
  assign loop_q = loop_line[5][11:0];

  always @(negedge clk_orx) begin
    if (lb_phase) begin
      orx_in_data <= {-(loop_q >>> 1), loop_i >>> 1};
    end else begin
      orx_in_data <= {loop_i >>> 1, loop_q >>> 1};
    end
    orx_in_valid <= 1'b1;
  end

  // echo receiver
  always @(posedge clk_ring) begin
    if (ring_out_frame) begin
      echo_shift <= {echo_shift[30:0], ring_out_data};
      echo_bits  <= echo_bits + 1;
    end else if (echo_bits != 0) begin
      if (echo_bits != 32) begin
        $display("echo of %0d bits", echo_bits);
        errors++;
      end
      echo      <= echo_shift;
      echo_seen <= 1'b1;
      echo_bits <= 0;
    end
  end

  task automatic ring_frame(input logic write, input logic [6:0] address, input logic [23:0] data,
                            output logic [31:0] reply);
    logic [31:0] frame;
    frame = {write, address, data};
    @(negedge clk_ring);
    echo_seen = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      ring_in_frame = 1'b1;
      ring_in_data  = frame[i];
      @(negedge clk_ring);
    end
    ring_in_frame = 1'b0;
    ring_in_data  = 1'b0;
    while (!echo_seen) begin
      @(negedge clk_ring);
    end
    reply = echo;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [23:0] data, input logic [23:0] expected);
    logic [31:0] reply;
    ring_frame(1'b1, address, data, reply);
    if (reply != {1'b1, address, expected}) begin
      $display("write echo %h, expected %h", reply, {1'b1, address, expected});
      errors++;
    end
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [23:0] data);
    logic [31:0] reply;
    ring_frame(1'b0, address, 24'd0, reply);
    if (reply[31:24] != {1'b0, address}) begin
      $display("read echo header %h", reply[31:24]);
      errors++;
    end
    data = reply[23:0];
  endtask

  task automatic status_fetch(input logic [5:0] select, output logic [23:0] word);
    logic [23:0] ring_status;
    ring_write(7'h10, {18'd0, select}, {18'd0, select});
    ring_status = '0;
    for (int tries = 0; tries < 20 && !ring_status[0]; tries++) begin
      ring_read(7'h12, ring_status);
    end
    if (!ring_status[0]) begin
      $display("status fetch %0d never completed", select);
      errors++;
    end
    ring_read(7'h11, word);
  endtask

  // the valid bit is checked against the input four edges earlier while the gate is open
  logic ack_last = 1'b0;
  logic checking = 1'b1;

  always @(negedge clk_tx) begin
    valid_history[0] <= tx_in_valid;
    for (int i = 1; i < 4; i++) begin
      valid_history[i] <= valid_history[i-1];
    end
    ack_last <= stop_ack_tx;
    if (checking && $time > 3000 && tx_out_valid !== valid_history[2]) begin
      valid_mismatches++;
      if (valid_mismatches < 6) $display("%0t valid %b expected %b history %b%b%b%b", $time, tx_out_valid, valid_history[2], valid_history[0], valid_history[1], valid_history[2], valid_history[3]);
    end
    if (stop_ack_tx && ack_last && tx_out_valid) begin
      invalid_while_stopped++;
    end
  end

  // capture handshake seen at the writers
  logic cap_req_last = 1'b0;
  logic ref_done_last = 1'b0;
  logic obs_done_last = 1'b0;
  logic [2:0] lb_last = '0;

  always @(posedge clk_core) begin
    cap_req_last  <= dut.u_ref_writer.cap_req;
    ref_done_last <= dut.u_ref_writer.done;
    obs_done_last <= dut.u_obs_writer.done;
    lb_last       <= {lb_select, lb_phase};
    if (dut.u_ref_writer.cap_req && !cap_req_last) begin
      requests++;
      $display("%0t capture request pair %0d chain %0d tag %0d", $time, dut.cap_pair, dut.cap_chain, dut.cap_tag);
    end
    if (dut.u_ref_writer.done && !ref_done_last) begin
      ref_dones++;
    end
    if (dut.u_obs_writer.done && !obs_done_last) begin
      obs_dones++;
    end
    if ({lb_select, lb_phase} != lb_last && por_n) begin
      lb_changes++;
      $display("%0t lb_select %0d lb_phase %0d", $time, lb_select, lb_phase);
    end
  end

  initial begin
    logic [23:0] word;
    logic [23:0] last_fetched;
    #400;
    por_n = 1'b1;
    repeat (4) @(posedge clk_ring);

    if ($isunknown({lb_select, lb_phase, ring_out_data, ring_out_frame, stop_ack_core, stop_ack_tx, stop_ack_orx,
                    tx_out_valid, scan_out})) begin
      $display("unknown control output after reset");
      errors++;
    end

    // registers
    ring_read(7'h04, word);
    if (word != 24'd160) begin
      $display("CAPTURE reset value %h", word);
      errors++;
    end
    ring_read(7'h07, word);
    if (word != 24'h010006) begin
      $display("ESTIMATE reset value %h", word);
      errors++;
    end
    ring_write(7'h04, 24'd100, 24'd160);
    ring_write(7'h04, 24'd900, 24'd512);
    ring_write(7'h04, 24'd160, 24'd160);
    ring_write(7'h05, 24'd16, 24'd16);
    ring_write(7'h01, 24'hfff, 24'h00f);
    ring_write(7'h03, 24'h13, 24'h13);

    // captures and chain visits
    wait (lb_changes >= 3 && dut.coef_transfers != 16'd0);
    repeat (20) @(posedge clk_ring);

    status_fetch(6'd0, word);
    $display("SEQUENCER %h", word);
    status_fetch(6'd1, word);
    $display("TRANSFERS %h", word);
    if (word[15:0] == 16'd0) begin
      $display("no coefficient transfer");
      errors++;
    end
    status_fetch(6'd8, word);
    $display("REJECTS %h", word);
    status_fetch(6'd10, word);
    $display("UPDATE_INTERVAL %h", word);
    status_fetch(6'd7, word);
    $display("ALIGNMENT %h", word);
    last_fetched = word;
    if (word[6] !== 1'b1) begin
      $display("last pair not accepted");
      errors++;
    end

    // stop and restart clk_tx
    checking = 1'b0;
    stop_req_tx = 1'b1;
    wait (stop_ack_tx);
    $display("%0t stop_ack_tx", $time);
    repeat (3) @(posedge clk_ring);
    tx_running = 1'b0;
    repeat (4) @(posedge clk_ring);
    if (!dut.tx_lost) begin
      $display("stopped clk_tx not reported lost");
      errors++;
    end
    tx_running = 1'b1;
    repeat (2) @(posedge clk_ring);
    stop_req_tx = 1'b0;
    wait (!stop_ack_tx);
    $display("%0t stop_ack_tx released", $time);

    // clock lost without a request
    repeat (5) @(posedge clk_ring);
    tx_running = 1'b0;
    repeat (4) @(posedge clk_ring);
    tx_running = 1'b1;
    wait (dut.u_tx_control.alive);
    repeat (10) @(posedge clk_ring);
    checking = 1'b1;
    repeat (300) @(posedge clk_ring);

    // stop and restart clk_core, seen lost by the ring meanwhile
    stop_req_core = 1'b1;
    wait (stop_ack_core);
    repeat (2) @(posedge clk_ring);
    core_running = 1'b0;
    repeat (12) @(posedge clk_ring);
    ring_read(7'h12, word);
    if (word[4] !== 1'b1) begin
      $display("stopped clk_core not reported lost: %h", word);
      errors++;
    end
    core_running = 1'b1;
    repeat (2) @(posedge clk_ring);
    stop_req_core = 1'b0;
    wait (!stop_ack_core);
    ring_read(7'h12, word);
    if (word[4] !== 1'b0) begin
      $display("clk_core still lost: %h", word);
      errors++;
    end

    // stop of clk_orx with its clock running
    stop_req_orx = 1'b1;
    wait (stop_ack_orx);
    repeat (5) @(posedge clk_ring);
    stop_req_orx = 1'b0;
    wait (!stop_ack_orx);

    // soft reset of clk_tx takes TX_CONFIG again
    ring_write(7'h01, 24'h5, 24'h5);
    checking = 1'b0;
    ring_write(7'h00, 24'h2, 24'h2);
    if (dut.tx_rst_n !== 1'b0) begin
      $display("clk_tx not in reset");
      errors++;
    end
    ring_write(7'h00, 24'h0, 24'h0);
    wait (dut.tx_rst_n);
    repeat (6) @(negedge clk_tx);
    checking = 1'b1;
    repeat (20) @(posedge clk_ring);
    if (dut.correction_enable !== 4'h5) begin
      $display("TX_CONFIG not taken after reset: %h", dut.correction_enable);
      errors++;
    end

    // unknown and read-only addresses
    ring_write(7'h55, 24'h123456, 24'h0);
    ring_write(7'h11, 24'h123456, last_fetched);

    // idle core, gated, woken by a fetch
    ring_write(7'h03, 24'h0, 24'h0);
    for (int tries = 0; tries < 4000 && dut.u_core_control.g_gated.closed_q !== 1'b1; tries++) begin
      @(posedge clk_ring);
    end
    if (dut.u_core_control.g_gated.closed_q !== 1'b1) begin
      $display("clk_core root gate not closed while idle");
      errors++;
    end
    status_fetch(6'd0, word);
    $display("SEQUENCER idle %h", word);
    if (word[3] !== 1'b0) begin
      errors++;
    end
    status_fetch(6'd63, word);
    if (word !== 24'd0) begin
      errors++;
    end

    $display("requests %0d ref done %0d obs done %0d lb changes %0d", requests, ref_dones, obs_dones, lb_changes);
    $display("valid mismatches %0d valid while stopped %0d", valid_mismatches, invalid_while_stopped);
    if (requests < 3 || ref_dones < 3 || obs_dones < 3) begin
      errors++;
    end
    if (valid_mismatches != 0 || invalid_while_stopped != 0) begin
      errors++;
    end
    if (scan_out !== 9'd0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
