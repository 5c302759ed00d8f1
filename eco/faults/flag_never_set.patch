deliberate test bug: flag never set in the patched register file of release 1.3
--- a/build/eco/src/rtl/reg_file.sv
+++ b/build/eco/src/rtl/reg_file.sv
@@ -147,7 +147,7 @@
     if (!rst_n) begin
       bounds_refused <= 4'd0;
     end else if (bounds_write) begin
-      bounds_refused[access_addr[1:0]] <= queue_nonempty[access_addr[1:0]];
+      bounds_refused[access_addr[1:0]] <= 1'b0;
     end
   end
 
