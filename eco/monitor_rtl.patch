diff -ruN a/rtl/txiq_domain_control.sv b/rtl/txiq_domain_control.sv
--- a/rtl/txiq_domain_control.sv
+++ b/rtl/txiq_domain_control.sv
@@ -165,10 +165,12 @@
       .q       (clean)
     );
 
+    // a held request reloads the count too, so that a clock declared lost just after a short stop's restart
+    // finds the acknowledge still high
     always_ff @(posedge clk_free or negedge island_rst_n) begin
       if (!island_rst_n) begin
         settle_q <= '0;
-      end else if (!clean) begin
+      end else if (!clean || (stopped_q && stop_seen)) begin
         settle_q <= 5'd16;
       end else if (settle_q != '0) begin
         settle_q <= settle_q - 1'b1;
