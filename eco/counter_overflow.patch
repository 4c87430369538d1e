diff --git a/rtl/xse_regs.sv b/rtl/xse_regs.sv
index 4dcb4b9..41a9987 100644
--- a/rtl/xse_regs.sv
+++ b/rtl/xse_regs.sv
@@ -257,11 +257,14 @@ module xse_regs (
   // Counters, clk
   // ==========================================================================
   // A clear and an increment in one cycle leave the increment counted. The
-  // error counters saturate and PACKETS wraps.
+  // error counters saturate and PACKETS wraps. Each counter's overflow flag
+  // is set when its sum does not fit in 16 bits and kept until the counter
+  // is cleared; a clearing cycle's sum starts from 0, so it always fits.
   logic [15:0] counter      [COUNTERS];
   logic [15:0] counter_next [COUNTERS];
   logic [1:0]  increment    [COUNTERS];
   logic [16:0] sum          [COUNTERS];
+  logic [COUNTERS-1:0] overflow;
 
   assign increment[0] = {1'b0, frame_err_inc};
   assign increment[1] = {1'b0, noslot_inc};
@@ -279,9 +282,11 @@ module xse_regs (
   always_ff @(posedge clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (!axil_rst_n) begin
-        counter[i] <= 16'd0;
+        counter[i]  <= 16'd0;
+        overflow[i] <= 1'b0;
       end else begin
-        counter[i] <= counter_next[i];
+        counter[i]  <= counter_next[i];
+        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
       end
     end
   end
@@ -334,7 +339,8 @@ module xse_regs (
       ADDR_FRAME_SIDE: read_value = {frame_side_valid, 7'd0, frame_side};
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
-          read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}} & {16'd0, counter[i]});
+          read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
+                                     & {overflow[i], 15'd0, counter[i]});
         end
         for (int i = 0; i < SLOTS; i++) begin
           read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
