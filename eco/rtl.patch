--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -54,6 +54,8 @@
   logic        table_hit;
   logic [9:0]  base [4];
   logic [9:0]  limit [4];
+  logic        bounds_write;
+  logic [3:0]  bounds_refused;
   logic [31:0] counter_value;
   logic [31:0] counter_word;
   logic [31:0] narrow_value;
@@ -110,6 +112,10 @@
   assign read_step = access_valid && !access_write;
   assign read_last = access_done && !access_write;
 
+  // A bounds write is refused while its queue holds a frame, since the
+  // stored frames would otherwise be read from lines of the new region.
+  assign bounds_write = write_step && access_addr[7:2] == 6'd1;
+
   // configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -124,8 +130,10 @@
       case (access_addr)
         8'h01: numerology <= access_wdata[1:0];
         8'h04, 8'h05, 8'h06, 8'h07: begin
-          base[access_addr[1:0]] <= access_wdata[9:0];
-          limit[access_addr[1:0]] <= access_wdata[25:16];
+          if (!queue_nonempty[access_addr[1:0]]) begin
+            base[access_addr[1:0]] <= access_wdata[9:0];
+            limit[access_addr[1:0]] <= access_wdata[25:16];
+          end
         end
         8'h08: deadline_u <= access_wdata[7:0];
         8'h09: deadline_lpu <= access_wdata[7:0];
@@ -134,6 +142,15 @@
     end
   end
 
+  // refusal flags, one per queue
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bounds_refused <= 4'd0;
+    end else if (bounds_write) begin
+      bounds_refused[access_addr[1:0]] <= queue_nonempty[access_addr[1:0]];
+    end
+  end
+
   always_comb begin
     for (int q = 0; q < 4; q++) begin
       bounds_base[10*q +: 10] = base[q];
@@ -207,7 +224,7 @@
     case (access_addr)
       8'h00: narrow_value = 32'h4342_4648;
       8'h01: narrow_value = {30'd0, numerology};
-      8'h02: narrow_value = {23'd0, eth_in_reset, 4'd0, queue_nonempty};
+      8'h02: narrow_value = {23'd0, eth_in_reset, bounds_refused, queue_nonempty};
       8'h04, 8'h05, 8'h06, 8'h07: narrow_value = {6'd0, limit[access_addr[1:0]], 6'd0, base[access_addr[1:0]]};
       8'h08: narrow_value = {24'd0, deadline_u};
       8'h09: narrow_value = {24'd0, deadline_lpu};
