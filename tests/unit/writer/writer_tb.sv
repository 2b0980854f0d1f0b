`timescale 1ns/1ps

module writer_tb;

  logic clk_core = 1'b0;
  logic clk_free = 1'b0;
  logic gate_open = 1'b1;
  logic gate_latch = 1'b1;
  logic clk;
  logic rst_n = 1'b0;

  always #6.329 clk_core = ~clk_core;
  always #8.138 clk_free = ~clk_free;

  // root gate stand-in: latch transparent while the clock is low
  always @(clk_free or gate_open) if (!clk_free) gate_latch = gate_open;
  assign clk = clk_free & gate_latch;

  // gate_resumed stand-in: high in the first gated cycle after a closed ungated edge
  logic closed_seen = 1'b0;
  logic gate_resumed = 1'b0;
  always @(posedge clk_free) begin
    gate_resumed <= gate_latch & closed_seen;
    if (!gate_latch) closed_seen <= 1'b1;
    else closed_seen <= 1'b0;
  end

  // capture request from the core side
  logic cap_req = 1'b0;
  logic cap_pair = 1'b0;
  logic [1:0] cap_chain = 2'd0;
  logic [9:0] cap_length = 10'd160;
  logic [2:0] cap_tag = 3'd0;
  logic conjugate = 1'b0;

  // sample sources: the value in the cycle after gated edge m carries m
  int unsigned edge_count = 0;
  logic [95:0] tx_out_data;
  logic tx_out_valid;
  logic [23:0] orx_in_data;
  logic orx_in_valid;
  always @(posedge clk) edge_count <= edge_count + 1;
  always_comb begin
    for (int c = 0; c < 4; c++) tx_out_data[24*c+:24] = {4'(c), 8'(edge_count), 12'(edge_count)};
    tx_out_valid = edge_count[0] ^ edge_count[3];
    orx_in_data  = {12'(edge_count + 1000), 12'(edge_count)};
    orx_in_valid = edge_count[1];
  end

  logic ref_req_seen, ref_done, ref_interrupted, ref_busy;
  logic obs_req_seen, obs_done, obs_interrupted, obs_busy;
  logic [1:0] ref_csb, obs_csb;
  logic ref_web, obs_web;
  logic [3:0] ref_wmask, obs_wmask;
  logic [8:0] ref_addr, obs_addr;
  logic [31:0] ref_din, obs_din;

  txiq_ref_writer u_ref (
    .clk_free (clk_free), .clk (clk), .rst_n (rst_n),
    .cap_req (cap_req), .cap_pair (cap_pair), .cap_chain (cap_chain), .cap_length (cap_length),
    .cap_tag (cap_tag), .gate_resumed (gate_resumed),
    .tx_out_data (tx_out_data), .tx_out_valid (tx_out_valid),
    .req_seen (ref_req_seen), .done (ref_done), .interrupted (ref_interrupted), .busy (ref_busy),
    .ram_csb (ref_csb), .ram_web (ref_web), .ram_wmask (ref_wmask), .ram_addr (ref_addr), .ram_din (ref_din)
  );

  txiq_obs_writer u_obs (
    .clk_free (clk_free), .clk (clk), .rst_n (rst_n),
    .cap_req (cap_req), .cap_pair (cap_pair), .cap_length (cap_length),
    .cap_tag (cap_tag), .gate_resumed (gate_resumed),
    .orx_in_data (orx_in_data), .orx_in_valid (orx_in_valid), .conjugate (conjugate),
    .req_seen (obs_req_seen), .done (obs_done), .interrupted (obs_interrupted), .busy (obs_busy),
    .ram_csb (obs_csb), .ram_web (obs_web), .ram_wmask (obs_wmask), .ram_addr (obs_addr), .ram_din (obs_din)
  );

  // macro stand-ins: record every write with the edge that the macro samples it on
  logic [31:0] ref_mem [2][512];
  logic [31:0] obs_mem [2][512];
  int ref_writes [2];
  int obs_writes [2];
  int first_write_edge;
  int start_edge;
  always @(posedge clk) if (u_ref.start) start_edge <= int'(edge_count);
  int errors = 0;

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (!ref_csb[m]) begin
        if (ref_web !== 1'b0 || ref_wmask !== 4'hf) errors++;
        ref_mem[m][ref_addr] <= ref_din;
        ref_writes[m] <= ref_writes[m] + 1;
        if (ref_writes[0] + ref_writes[1] == 0) first_write_edge <= int'(edge_count);
      end
      if (!obs_csb[m]) begin
        if (obs_web !== 1'b0 || obs_wmask !== 4'hf) errors++;
        obs_mem[m][obs_addr] <= obs_din;
        obs_writes[m] <= obs_writes[m] + 1;
      end
    end
  end

  task automatic fail(input string what);
    errors++;
    $display("error at %0t: %s", $time, what);
  endtask

  task automatic clear_counts();
    for (int m = 0; m < 2; m++) begin
      ref_writes[m] = 0;
      obs_writes[m] = 0;
      for (int a = 0; a < 512; a++) begin
        ref_mem[m][a] = 32'hdeadbeef;
        obs_mem[m][a] = 32'hdeadbeef;
      end
    end
  endtask

  task automatic raise_request(input bit pair, input int chain, input int length, input int tag);
    @(posedge clk_core);
    cap_pair   <= pair;
    cap_chain  <= 2'(chain);
    cap_length <= 10'(length);
    cap_tag    <= 3'(tag);
    @(posedge clk_core);
    cap_req <= 1'b1;
  endtask

  task automatic lower_request();
    @(posedge clk_core);
    cap_req <= 1'b0;
    // both sides idle again
    for (int t = 0; t < 200; t++) begin
      @(posedge clk_core);
      if (!ref_done && !obs_done && !ref_interrupted && !obs_interrupted && !ref_req_seen && !obs_req_seen) return;
    end
    fail("writers did not return to idle");
  endtask

  task automatic wait_done(output bit ok);
    ok = 1'b0;
    for (int t = 0; t < 2000; t++) begin
      @(posedge clk_core);
      if (ref_done && obs_done) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  task automatic check_capture(input bit pair, input int chain, input int length, input int tag);
    int base;
    int other;
    other = pair ? 0 : 1;
    if (ref_writes[pair] != length || obs_writes[pair] != length) fail($sformatf("writes %0d/%0d, length %0d",
      ref_writes[pair], obs_writes[pair], length));
    if (ref_writes[other] != 0 || obs_writes[other] != 0) fail("write to the other pair's macro");
    base = int'(ref_mem[pair][0][11:0]);
    if (12'(base) != 12'(start_edge + 1)) fail($sformatf("word 0 from edge %0d, start at %0d", base, start_edge));
    for (int k = 0; k < 512; k++) begin
      logic [31:0] want_ref;
      logic [31:0] want_obs;
      logic [11:0] index;
      logic [11:0] q;
      logic [11:0] obs_index;
      index = 12'(base + k);
      // the observation writer registers its input, so its word k holds the sample of one edge earlier
      obs_index = index - 12'd1;
      q = !conjugate ? obs_index : (obs_index == 12'h800) ? 12'h7ff : -obs_index;
      want_ref = {4'b0, 3'(tag), index[0] ^ index[3], 4'(chain), index[7:0], index};
      want_obs = {4'b0, 3'(tag), obs_index[1], obs_index + 12'd1000, q};
      if (k >= length) begin
        want_ref = 32'hdeadbeef;
        want_obs = 32'hdeadbeef;
      end
      if (ref_mem[pair][k] !== want_ref) fail($sformatf("ref word %0d %h want %h", k, ref_mem[pair][k], want_ref));
      if (obs_mem[pair][k] !== want_obs) fail($sformatf("obs word %0d %h want %h", k, obs_mem[pair][k], want_obs));
    end
  endtask

  // done must stay high until the request falls, and both flags must fall after it
  int done_drops = 0;
  always @(negedge ref_done) if (cap_req && ref_req_seen) done_drops++;

  initial begin
    bit ok;
    int cut;

    clear_counts();
    repeat (4) @(posedge clk_core);
    if (!ref_interrupted || !obs_interrupted) fail("interrupted not set in reset");
    rst_n = 1'b1;
    repeat (6) @(posedge clk_free);
    if (ref_interrupted || obs_interrupted) fail("interrupted not cleared with the request low");

    // normal captures, each pair, chain and a few lengths
    for (int run = 0; run < 8; run++) begin
      int length;
      length = (run == 0) ? 160 : (run == 1) ? 512 : 160 + $urandom_range(352);
      conjugate = run[1];
      clear_counts();
      raise_request(run[0], run % 4, length, run);
      wait_done(ok);
      if (!ok) fail("no done");
      repeat (5) @(posedge clk_core);
      if (!ref_done || !obs_done) fail("done fell with the request high");
      check_capture(run[0], run % 4, length, run);
      lower_request();
    end
    $display("normal captures done, errors %0d", errors);

    // abort when the request falls
    for (int run = 0; run < 6; run++) begin
      clear_counts();
      raise_request(1'b0, 1, 300, 5);
      cut = 5 + $urandom_range(250);
      repeat (cut) @(posedge clk_core);
      cap_req <= 1'b0;
      repeat (300) @(posedge clk_core);
      if (ref_done || obs_done || ref_interrupted || obs_interrupted) fail("flags after an abort");
      if (ref_writes[0] >= 300) fail("aborted capture ran to the end");
      if (ref_busy || obs_busy) fail("busy after an abort");
      clear_counts();
      raise_request(1'b0, 2, 200, 6);
      wait_done(ok);
      if (!ok) fail("no done after an abort");
      check_capture(1'b0, 2, 200, 6);
      lower_request();
    end
    $display("abort runs done, errors %0d", errors);

    // reset in mid capture, request still high
    for (int run = 0; run < 6; run++) begin
      clear_counts();
      raise_request(1'b1, 3, 400, 1);
      repeat (20 + $urandom_range(200)) @(posedge clk_core);
      #3 rst_n = 1'b0;
      #1;
      if (!ref_interrupted || !obs_interrupted) fail("interrupted not set by reset");
      if (ref_done || obs_done) fail("done in reset");
      repeat (3 + $urandom_range(5)) @(posedge clk_free);
      #2 rst_n = 1'b1;
      clear_counts();
      repeat (60) @(posedge clk_core);
      if (!ref_interrupted || !obs_interrupted) fail("interrupted fell with the request high");
      if (ref_writes[0] + ref_writes[1] + obs_writes[0] + obs_writes[1] != 0) fail("start while interrupted");
      lower_request();
      clear_counts();
      raise_request(1'b1, 3, 180, 2);
      wait_done(ok);
      if (!ok) fail("no done after a reset");
      check_capture(1'b1, 3, 180, 2);
      lower_request();
    end
    $display("reset runs done, errors %0d", errors);

    // root gate closed and reopened in mid capture
    for (int run = 0; run < 6; run++) begin
      clear_counts();
      raise_request(1'b0, 0, 350, 3);
      repeat (20 + $urandom_range(200)) @(posedge clk_core);
      @(negedge clk_free);
      gate_open = 1'b0;
      repeat (1 + $urandom_range(6)) @(posedge clk_free);
      @(negedge clk_free);
      gate_open = 1'b1;
      repeat (10) @(posedge clk_core);
      if (!ref_interrupted || !obs_interrupted) fail("interrupted not set by gate_resumed");
      repeat (400) @(posedge clk_core);
      if (ref_done || obs_done) fail("done after an interrupted capture");
      if (ref_writes[0] >= 350) fail("interrupted capture ran to the end");
      lower_request();
      // closing the gate while idle interrupts nothing
      @(negedge clk_free);
      gate_open = 1'b0;
      repeat (3) @(posedge clk_free);
      @(negedge clk_free);
      gate_open = 1'b1;
      repeat (6) @(posedge clk_free);
      if (ref_interrupted || obs_interrupted) fail("idle gate stop set interrupted");
      clear_counts();
      raise_request(1'b0, 0, 170, 4);
      wait_done(ok);
      if (!ok) fail("no done after a gate stop");
      check_capture(1'b0, 0, 170, 4);
      lower_request();
    end
    $display("gate runs done, errors %0d", errors);

    if (done_drops != 0) fail("done dropped while requested");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
