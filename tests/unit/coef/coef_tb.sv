`timescale 1ns/1ps

module coef_tb;

  localparam int WIDTH = 88;

  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;

  always #6.329 clk_core = ~clk_core;
  always #8.138 clk_tx = ~clk_tx;

  logic coef_valid = 1'b0;
  logic [1:0] coef_chain = '0;
  logic [WIDTH-1:0] coef_data = '0;
  logic coef_ready;
  logic coef_req;
  logic coef_ack;
  logic [1:0] shadow_chain;
  logic [WIDTH-1:0] shadow_data;
  logic [15:0] transfer_count;
  logic sender_busy;
  logic [3:0] lane_write;
  logic [WIDTH-1:0] lane_data;
  logic copy_busy;

  txiq_coef_sender u_sender (
    .clk (clk_core), .rst_n (core_rst_n),
    .coef_valid (coef_valid), .coef_chain (coef_chain), .coef_data (coef_data), .coef_ready (coef_ready),
    .coef_req (coef_req), .shadow_chain (shadow_chain), .shadow_data (shadow_data), .coef_ack (coef_ack),
    .transfer_count (transfer_count), .busy (sender_busy)
  );

  txiq_coef_receiver u_receiver (
    .clk_free (clk_tx), .clk (clk_tx), .rst_n (tx_rst_n),
    .coef_req (coef_req), .coef_chain (shadow_chain), .coef_data (shadow_data), .coef_ack (coef_ack),
    .lane_write (lane_write), .lane_data (lane_data), .copy_busy (copy_busy)
  );

  // sets sent and sets copied, in order
  logic [WIDTH+1:0] sent [$];
  int copies = 0;
  int errors = 0;
  int last_copy = -10;
  int tx_edge = 0;
  int resets_tx = 0;
  int resets_core = 0;
  int repeats = 0;
  int lost = 0;
  logic [WIDTH+1:0] last_set = 'x;

  always @(posedge clk_tx) begin
    tx_edge <= tx_edge + 1;
    if (lane_write != 0) begin
      logic [WIDTH+1:0] want;
      if ($countones(lane_write) != 1) errors++;
      if (tx_edge - last_copy < 2) begin
        errors++;
        $display("copies too close at %0t edge %0d last %0d", $time, tx_edge, last_copy);
      end
      last_copy <= tx_edge;
      begin
        logic [WIDTH+1:0] got;
        got = {2'($clog2(lane_write)), lane_data};
        want = (sent.size() > 0) ? sent[0] : 'x;
        if (sent.size() > 0 && got == want) begin
          copies <= copies + 1;
          last_set = got;
          void'(sent.pop_front());
        end else if (got == last_set && resets_tx > 0) begin
          // clk_tx reset: the held set is copied again
          repeats++;
        end else if (sent.size() > 1 && got == sent[1] && resets_core > 0) begin
          // core reset: the unacknowledged set was dropped
          lost++;
          copies <= copies + 1;
          last_set = got;
          void'(sent.pop_front());
          void'(sent.pop_front());
        end else begin
          errors++;
          $display("copy %0d wrong: chain %b data %h", copies, lane_write, lane_data);
        end
      end
    end
  end

  task automatic send(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      coef_valid = 1'b1;
      coef_chain = 2'($urandom);
      coef_data  = {$urandom, $urandom, $urandom};
      do @(negedge clk_core); while (!(coef_valid && u_sender.loaded_q));
      coef_valid = 1'b0;
      coef_data  = 'x;
      repeat ($urandom_range(3)) @(negedge clk_core);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk_core);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;

    send(200);
    repeat (20) @(posedge clk_core);
    if (copies != 200 || transfer_count != 200) begin
      errors++;
      $display("copies %0d, transfers %0d", copies, transfer_count);
    end
    // copies are checked against the queue head, which the monitor above reads in order
    $display("steady transfers done, errors %0d", errors);
    if (coef_req || coef_ack || copy_busy || sender_busy) errors++;

    // resets of either side at random points of the transfers
    fork
      send(400);
      begin
        for (int r = 0; r < 40; r++) begin
          #($urandom_range(2000, 200) * 1ns);
          if (r % 2 == 0) begin
            tx_rst_n = 1'b0;
            resets_tx++;
            #($urandom_range(60, 1) * 1ns);
            tx_rst_n = 1'b1;
          end else begin
            core_rst_n = 1'b0;
            resets_core++;
            #($urandom_range(60, 1) * 1ns);
            core_rst_n = 1'b1;
          end
        end
      end
    join
    repeat (40) @(posedge clk_core);
    $display("reset runs: %0d clk_tx and %0d core resets, %0d copies, %0d repeated, %0d lost, %0d left", resets_tx,
             resets_core, copies, repeats, lost, sent.size());
    if (sent.size() > 1) errors++;
    if (coef_req || coef_ack || copy_busy || sender_busy) errors++;
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  // a set is taken by the sender at an edge with valid and ready
  always @(posedge clk_core) if (coef_valid && coef_ready) sent.push_back({coef_chain, coef_data});

  initial begin
    #10ms;
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
