deliberate test bug: refusal dropped in the patched register file of release 1.3
--- a/build/eco/src/rtl/reg_file.sv
+++ b/build/eco/src/rtl/reg_file.sv
@@ -130,7 +130,7 @@
       case (access_addr)
         8'h01: numerology <= access_wdata[1:0];
         8'h04, 8'h05, 8'h06, 8'h07: begin
-          if (!queue_nonempty[access_addr[1:0]]) begin
+          if (1'b1) begin
             base[access_addr[1:0]] <= access_wdata[9:0];
             limit[access_addr[1:0]] <= access_wdata[25:16];
           end
