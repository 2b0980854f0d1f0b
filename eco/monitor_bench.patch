diff -ruN a/tb/txiq_tb_runs.svh b/tb/txiq_tb_runs.svh
--- a/tb/txiq_tb_runs.svh
+++ b/tb/txiq_tb_runs.svh
@@ -779,7 +779,7 @@
   endtask
 
   // A reset of dom k clk_tx cycles after the copy edge of a set held in flight, before it when k is negative.
-  // stop_req_tx falls just after an edge of the restarted clock, so that the set is copied at the fourth edge after.
+  // stop_req_tx falls just after an edge of the restarted clock, so that the set is copied at the 20th edge after.
   task automatic coefficient_reset(input int dom, input int k, input longint capture_cycles);
     int chain;
     int steps;
@@ -817,10 +817,10 @@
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
@@ -918,7 +918,7 @@
   endtask
 
   // A reset of dom offset_ns after the edge at which its root gate reopens, with the ring's request for the word
-  // written during the stop high. stop_req falls just after an edge, so that the gate reopens at the third edge.
+  // written during the stop high. stop_req falls just after an edge, so that the gate reopens at the 19th edge.
   task automatic config_reset(input int dom, input real offset_ns, input logic [23:0] word, output real landed);
     int id;
     int steps;
@@ -950,10 +950,10 @@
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
