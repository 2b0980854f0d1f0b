diff -ruN a/tb/txiq_tb_runs.svh b/tb/txiq_tb_runs.svh
--- a/tb/txiq_tb_runs.svh
+++ b/tb/txiq_tb_runs.svh
@@ -581,6 +581,195 @@
                    stop_met[DOM_TX], stop_met[DOM_ORX]));
   endtask
 
+  // clk_core stops near clk_ring's detection time
+  realtime core_rise_at[$];
+  realtime core_request_at;
+  realtime core_ack_fall_at;
+
+  function automatic realtime ring_edge_after(realtime t);
+    real period;
+    period = 2.0 * ring_half;
+    return ring_half + period * ($floor((t - ring_half) / period) + 1.0);
+  endfunction
+
+  // counts the toggle positions, of 16, at which clk_ring declares clk_core lost after stop_ack_core fell.
+  // the monitor declares it ten ring edges after the one that samples a change, unless it samples the next change
+  // by the eighth
+  function automatic int lost_after_ack(int first, realtime ack_fall_at);
+    int count;
+    real period;
+    realtime sampled;
+    realtime next_sampled;
+    count = 0;
+    period = 2.0 * ring_half;
+    for (int m = 0; m < 16; m++) begin
+      sampled = ring_edge_after(core_rise_at[first - 1 - m]);
+      next_sampled = ring_edge_after(core_rise_at[first + 15 - m]);
+      if (next_sampled > sampled + 8.5 * period && sampled + 10.0 * period > ack_fall_at) count++;
+    end
+    return count;
+  endfunction
+
+  localparam int CORE_STOPS = 30;
+
+  task automatic run_core_stop_window(input bit continued);
+    int from_ns;
+    int stops_before;
+    int to_ns;
+    real length[CORE_STOPS];
+    bit runt[CORE_STOPS];
+    real swap_length;
+    bit swap_runt;
+    int k;
+    longint start;
+    longint spent;
+    logic [23:0] w;
+    bit ok;
+    int first;
+    int edges;
+    int phases;
+    real stop_ns;
+    int window;
+    real window_low;
+    real window_high;
+    realtime last_at;
+    realtime req_at[CORE_STOPS];
+    realtime ack_fall_at[CORE_STOPS];
+    int sets_seen[4];
+    bit watching;
+    string text;
+    watchdog_ns = $realtime + 1.5e6;
+    from_ns = 400;
+    to_ns = 900;
+    void'($value$plusargs("stop_from_ns=%d", from_ns));
+    void'($value$plusargs("stop_to_ns=%d", to_ns));
+
+    // after another run, estimation is already going with these settings and only the polling resumes
+    if (continued) begin
+      poll_on = 1;
+    end else begin
+      short_settings(32);
+      set_tol_w = 1000.0;
+      set_tol_c = 8.0;
+      start_estimation(4'hF);
+    end
+    stops_before = stops_done[DOM_CORE];
+
+    // lengths spread over the range, each second restart with a short first pulse
+    for (int i = 0; i < CORE_STOPS; i++) begin
+      length[i] = real'(i) + real'($urandom % 1000) / 1000.0;
+      length[i] = real'(from_ns) + real'(to_ns - from_ns) * length[i] / real'(CORE_STOPS);
+      runt[i] = i % 2;
+    end
+    for (int i = CORE_STOPS - 1; i > 0; i--) begin
+      k = int'($urandom % (i + 1));
+      swap_length = length[i];
+      length[i] = length[k];
+      length[k] = swap_length;
+      swap_runt = runt[i];
+      runt[i] = runt[k];
+      runt[k] = swap_runt;
+    end
+
+    // clk_core edges, stop edges and each chain's reported sets
+    watching = 1;
+    core_rise_at.delete();
+    for (int c = 0; c < 4; c++) begin
+      stop_history[c].delete();
+      stop_history[c].push_back(cur_set[c]);
+      sets_seen[c] = chain_sets[c];
+    end
+    fork
+      while (watching) begin
+        @(posedge clk_core);
+        core_rise_at.push_back($realtime);
+      end
+      while (watching) begin
+        @(posedge stop_req_core);
+        core_request_at = $realtime;
+      end
+      while (watching) begin
+        @(negedge stop_ack_core);
+        core_ack_fall_at = $realtime;
+      end
+      while (watching) begin
+        @(negedge clk_ring);
+        for (int c = 0; c < 4; c++) begin
+          if (chain_sets[c] != sets_seen[c]) begin
+            sets_seen[c] = chain_sets[c];
+            stop_history[c].push_back(chain_last_reported[c]);
+          end
+        end
+      end
+    join_none
+
+    start = core_cycles;
+    window = 0;
+    window_low = 0.0;
+    window_high = 0.0;
+    for (int i = 0; i < CORE_STOPS; i++) begin
+      case ($urandom % 3)
+        0: begin
+          wait_lb_change(2000, ok);
+          wait_core_cycles(16 + longint'($urandom % 200));
+        end
+        default: wait_core_cycles(200 + longint'($urandom % 1200));
+      endcase
+
+      // the stop runs from the last edge before it to the first edge after it
+      stop_request(DOM_CORE);
+      clock_stop(DOM_CORE);
+      last_at = core_rise_at[$];
+      first = core_rise_at.size();
+      if (last_at + length[i] > $realtime) #(last_at + length[i] - $realtime);
+      clock_start(DOM_CORE, runt[i]);
+      stop_release(DOM_CORE);
+      req_at[i] = core_request_at;
+      ack_fall_at[i] = core_ack_fall_at;
+      while (core_rise_at.size() < first + 16) @(negedge clk_core);
+
+      edges = 0;
+      while (first + edges < core_rise_at.size() && core_rise_at[first + edges] <= ack_fall_at[i]) edges++;
+      stop_ns = core_rise_at[first] - last_at;
+      phases = lost_after_ack(first, ack_fall_at[i]);
+      if (phases > 0) begin
+        if (window == 0 || stop_ns < window_low) window_low = stop_ns;
+        if (window == 0 || stop_ns > window_high) window_high = stop_ns;
+        window++;
+      end
+      note($sformatf("clk_core stop %0d of %0.1f ns, %s: stop_ack_core fell at edge %0d, lost after it at %0d of 16",
+                     i, stop_ns, runt[i] ? "short first pulse" : "clean restart", edges, phases));
+    end
+    spent = core_cycles - start;
+    $display("FIGURE core_stop_cycles %0d", spent);
+    if (stops_done[DOM_CORE] - stops_before != CORE_STOPS)
+      fail($sformatf("clk_core stopped %0d times", stops_done[DOM_CORE] - stops_before));
+    wait_core_cycles(8000);
+    read_status_word(ST_TRANSFERS, w);
+    $display("FIGURE core_stop_transfers %0d", w[15:0]);
+    if (w[15:0] < 4) fail($sformatf("only %0d coefficient transfers during the clk_core stops", w[15:0]));
+    final_checks();
+    watching = 0;
+
+    // stops that met a transfer
+    stop_met[DOM_CORE] = 0;
+    for (int i = 0; i < CORE_STOPS; i++) begin
+      if (stop_met_transfer(req_at[i], ack_fall_at[i], text)) begin
+        stop_met[DOM_CORE]++;
+        note($sformatf("clk_core stop %0d met %s", i, text));
+      end
+    end
+    $display("FIGURE core_stop_met_transfers %0d", stop_met[DOM_CORE]);
+
+    $display("FIGURE core_stop_window %0d", window);
+    if (window == 0)
+      fail($sformatf("no clk_core stop of %0d to %0d ns can be declared lost after stop_ack_core fell", from_ns,
+                     to_ns));
+    else
+      note($sformatf("%0d of %0d clk_core stops, of %0.1f to %0.1f ns, can be declared lost after stop_ack_core fell",
+                     window, CORE_STOPS, window_low, window_high));
+  endtask
+
   bit side_done = 0;
 
   // a set held in flight: clk_tx stopped once clk_core is on a new chain
@@ -779,7 +968,7 @@
   endtask
 
   // A reset of dom k clk_tx cycles after the copy edge of a set held in flight, before it when k is negative.
-  // stop_req_tx falls just after an edge of the restarted clock, so that the set is copied at the fourth edge after.
+  // stop_req_tx falls just after an edge of the restarted clock, so that the set is copied at the 20th edge after.
   task automatic coefficient_reset(input int dom, input int k, input longint capture_cycles);
     int chain;
     int steps;
@@ -817,10 +1006,10 @@
     start_at = $realtime;
     steps = int'($floor((take_at - start_at) / period)) - k;
     copy_at = start_at + real'(steps) * period;
-    #(copy_at - 4.0 * period + 1.0 - $realtime);
+    #(copy_at - 20.0 * period + 1.0 - $realtime);
     stop_release(DOM_TX);
     if (take_at > copy_at - period + 1.0 && magnitude($realtime - (copy_at - period)) > period / 2.0)
-      fail($sformatf("stop_ack_tx fell %0.1f ns from the third clk_tx edge after stop_req_tx fell",
+      fail($sformatf("stop_ack_tx fell %0.1f ns from the 19th clk_tx edge after stop_req_tx fell",
                      $realtime - (copy_at - period)));
     ring_idle();
     #3000;
@@ -918,7 +1107,7 @@
   endtask
 
   // A reset of dom offset_ns after the edge at which its root gate reopens, with the ring's request for the word
-  // written during the stop high. stop_req falls just after an edge, so that the gate reopens at the third edge.
+  // written during the stop high. stop_req falls just after an edge, so that the gate reopens at the 19th edge.
   task automatic config_reset(input int dom, input real offset_ns, input logic [23:0] word, output real landed);
     int id;
     int steps;
@@ -950,10 +1139,10 @@
     start_at = $realtime;
     steps = int'($floor((take_at - offset_ns - start_at) / period));
     open_at = start_at + real'(steps) * period;
-    #(open_at - 3.0 * period + 1.0 - $realtime);
+    #(open_at - 19.0 * period + 1.0 - $realtime);
     stop_release(dom);
     if (take_at > open_at + 1.0 && magnitude($realtime - open_at) > period / 2.0)
-      fail($sformatf("stop_ack of %s fell %0.1f ns from the third edge after stop_req fell", dom_name(dom),
+      fail($sformatf("stop_ack of %s fell %0.1f ns from the 19th edge after stop_req fell", dom_name(dom),
                      $realtime - open_at));
     ring_wait_reply(id, w, ok);
     if (!ok || !w[1 + dom])
@@ -1660,7 +1849,11 @@
     case (test_name)
       "workload": run_workload();
       "idle": run_idle();
-      "stop_restart": run_stop_restart();
+      "stop_restart": begin
+        run_stop_restart();
+        if ($test$plusargs("core_window")) run_core_stop_window(1);
+      end
+      "core_stop_window": run_core_stop_window(0);
       "resets": run_resets();
       "reset_offsets": run_reset_offsets();
       "config_offsets": run_config_offsets();
