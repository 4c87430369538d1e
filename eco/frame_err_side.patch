diff --git a/rtl/sourwood_xse.sv b/rtl/sourwood_xse.sv
index e6cf931..07e6b7d 100644
--- a/rtl/sourwood_xse.sv
+++ b/rtl/sourwood_xse.sv
@@ -87,6 +87,7 @@ module sourwood_xse
   logic [4:0] slot_first_slot;
   logic       slot_table_written;
   logic       frame_err_inc;
+  logic [23:0] frame_err_side;
   logic       noslot_inc;
   logic [1:0] reset_lost_add;
   logic       close_inc;
@@ -129,6 +130,7 @@ module sourwood_xse
     .slot_first_slot    (slot_first_slot),
     .slot_table_written (slot_table_written),
     .frame_err_inc      (frame_err_inc),
+    .frame_err_side     (frame_err_side),
     .noslot_inc         (noslot_inc),
     .reset_lost_add     (reset_lost_add),
     .close_inc          (close_inc),
@@ -224,6 +226,7 @@ module sourwood_xse
     .packet_info_band_lines     (packet_info_band_lines),
     .packet_info_predicted_mask (packet_info_predicted),
     .frame_err_inc              (frame_err_inc),
+    .frame_err_side             (frame_err_side),
     .noslot_inc                 (noslot_inc),
     .input_busy                 (input_busy),
     .lost_link_first            (lost_link_first),
diff --git a/rtl/xse_input.sv b/rtl/xse_input.sv
index c143416..fe460b5 100644
--- a/rtl/xse_input.sv
+++ b/rtl/xse_input.sv
@@ -60,6 +60,7 @@ module xse_input
 
   // Counter pulses and status
   output logic         frame_err_inc,
+  output logic [23:0]  frame_err_side,
   output logic         noslot_inc,
   output logic         input_busy,
 
@@ -580,12 +581,14 @@ module xse_input
   // Counter pulses and status
   // --------------------------------------------------------------------------
 
-  // The pulses are not reset, so that a violation or band line in the link
-  // register when rst_n is asserted still counts; the counters survive rst_n.
+  // The pulses and the violating beat's sideband are not reset, so that a
+  // violation or band line in the link register when rst_n is asserted still
+  // counts; the counters survive rst_n.
   // From the next edge the link register is empty and both pulses are 0.
   always_ff @(posedge clk) begin
-    frame_err_inc <= frame_error;
-    noslot_inc    <= link_moves && band_first && beat_noslot;
+    frame_err_inc  <= frame_error;
+    frame_err_side <= link_side;
+    noslot_inc     <= link_moves && band_first && beat_noslot;
   end
 
   assign input_busy = packet_open || (link_valid && link_packet_first) || (|half_busy);
diff --git a/rtl/xse_regs.sv b/rtl/xse_regs.sv
index 548b332..4dcb4b9 100644
--- a/rtl/xse_regs.sv
+++ b/rtl/xse_regs.sv
@@ -38,6 +38,7 @@ module xse_regs (
 
   // Core events and state, clk domain
   input  logic        frame_err_inc,
+  input  logic [23:0] frame_err_side,
   input  logic        noslot_inc,
   input  logic [1:0]  reset_lost_add,
   input  logic        close_inc,
@@ -61,6 +62,7 @@ module xse_regs (
   localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h003;
   localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h004;
   localparam logic [9:0] ADDR_COUNTER     = 10'h008;
+  localparam logic [9:0] ADDR_FRAME_SIDE  = 10'h00D;
   localparam logic [9:0] ADDR_SLOT        = 10'h040;
 
   // ==========================================================================
@@ -140,6 +142,7 @@ module xse_regs (
   function automatic logic is_mapped(input logic [9:0] address);
     return (address <= ADDR_IRQ_STATUS)
         || ((address >= ADDR_COUNTER) && (address < ADDR_COUNTER + 10'(COUNTERS)))
+        || (address == ADDR_FRAME_SIDE)
         || ((address >= ADDR_SLOT) && (address < ADDR_SLOT + 10'(SLOTS)));
   endfunction
 
@@ -283,6 +286,30 @@ module xse_regs (
     end
   end
 
+  // ==========================================================================
+  // First framing error, clk
+  // ==========================================================================
+  // Loaded with the count that FRAME_ERR takes while empty, and cleared with
+  // FRAME_ERR; a count in the clearing cycle is kept, as the counter keeps it.
+  logic        frame_side_valid;
+  logic [23:0] frame_side;
+  logic        frame_side_load;
+
+  assign frame_side_load = frame_err_inc && (pulse[0] || !frame_side_valid);
+
+  always_ff @(posedge clk) begin
+    if (!axil_rst_n) begin
+      frame_side_valid <= 1'b0;
+      frame_side       <= 24'd0;
+    end else if (frame_side_load) begin
+      frame_side_valid <= 1'b1;
+      frame_side       <= frame_err_side;
+    end else if (pulse[0]) begin
+      frame_side_valid <= 1'b0;
+      frame_side       <= 24'd0;
+    end
+  end
+
   logic [3:0] error_nonzero;
 
   always_comb begin
@@ -304,6 +331,7 @@ module xse_regs (
       ADDR_STATUS:     read_value = {29'd0, stream_open, busy, core_reset};
       ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
       ADDR_IRQ_STATUS: read_value = {28'd0, error_nonzero};
+      ADDR_FRAME_SIDE: read_value = {frame_side_valid, 7'd0, frame_side};
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}} & {16'd0, counter[i]});
