diff --git a/model/xse_model.sv b/model/xse_model.sv
index d09ac5e..ee303cd 100644
--- a/model/xse_model.sv
+++ b/model/xse_model.sv
@@ -164,6 +164,11 @@ package xse_model_pkg;
     int           count_low[COUNTERS];
     int           count_high[COUNTERS];
 
+    // FRAME_ERR_SIDE as {valid, sideband}, and the count of the last beat
+    bit [24:0]    first_side;
+    bit           last_frame_count;
+    bit [23:0]    last_frame_side;
+
     // Output
     xse_packet    sent[$];
     int           packets_made;
@@ -173,7 +178,6 @@ package xse_model_pkg;
     typedef enum int {WAIT_RESET, WAIT_FIRST, IN_PACKET} state_e;
     state_e       state;
     bit           run_counted;
-    bit           after_abort;
 
     // Packet being accepted
     bit [255:0]   beat_data[$];
@@ -198,6 +202,7 @@ package xse_model_pkg;
     bit           last_abort;
     bit           last_start;
     bit           last_done;
+    bit [23:0]    beat_now;
 
     function new();
       reset_all();
@@ -212,6 +217,9 @@ package xse_model_pkg;
       foreach (store_known[i]) store_known[i] = 0;
       foreach (count_low[i]) count_low[i] = 0;
       foreach (count_high[i]) count_high[i] = 0;
+      first_side = '0;
+      last_frame_count = 0;
+      last_frame_side = '0;
       sent = {};
       packets_made = 0;
       indeterminate = 0;
@@ -220,7 +228,6 @@ package xse_model_pkg;
       clear_packet();
       state = WAIT_RESET;
       run_counted = 0;
-      after_abort = 0;
       last_abort = 0;
       last_start = 0;
       last_done = 0;
@@ -244,8 +251,15 @@ package xse_model_pkg;
     function void reset_registers();
       pred_enable = 1;
       foreach (slot_table[i]) slot_table[i] = '0;
-      foreach (count_low[i]) count_low[i] = 0;
-      foreach (count_high[i]) count_high[i] = 0;
+      foreach (count_low[i]) clear_counter(counter_e'(i));
+    endfunction
+
+    // A write with a strobe bit set; FRAME_ERR_SIDE goes with FRAME_ERR
+    function void clear_counter(counter_e counter);
+      count_low[counter] = 0;
+      count_high[counter] = 0;
+      if (counter == FRAME_ERR)
+        first_side = '0;
     endfunction
 
     function void write_ctrl(bit [31:0] value);
@@ -287,6 +301,21 @@ package xse_model_pkg;
       count_high[counter] += high;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // FRAME_ERR and its first sideband
+    // ------------------------------------------------------------------------
+    function void frame_count(bit [23:0] side);
+      bump(FRAME_ERR, 1, 1);
+      last_frame_count = 1;
+      last_frame_side = side;
+      if (!first_side[24])
+        first_side = {1'b1, side};
+    endfunction
+
+    function bit [31:0] frame_err_side();
+      return {first_side[24], 7'd0, first_side[23:0]};
+    endfunction
+
     // ------------------------------------------------------------------------
     // Input beats
     // ------------------------------------------------------------------------
@@ -328,18 +357,18 @@ package xse_model_pkg;
       last_abort = 0;
       last_start = 0;
       last_done = 0;
+      last_frame_count = 0;
+      beat_now = side;
       case (state)
         WAIT_RESET, WAIT_FIRST: begin
           if (side_packet_first(side) && first_beat_ok(side)) begin
             start_packet(data, side);
-          end else if (state == WAIT_RESET) begin
-            if (!run_counted) bump(FRAME_ERR, 1, 1);
+          end else if (side_packet_first(side)) begin
+            // A broken first beat counts on its own, inside a discard run too
+            frame_count(side);
             run_counted = 1;
-          end else begin
-            // Beats between packets abort nothing, but the input may still
-            // count them as a violation.
-            if (side_packet_first(side) || (!after_abort && !run_counted))
-              bump(FRAME_ERR, 0, 1);
+          end else if (state == WAIT_RESET) begin
+            if (!run_counted) frame_count(side);
             run_counted = 1;
           end
         end
@@ -352,7 +381,6 @@ package xse_model_pkg;
               start_packet(data, side);
             else begin
               state = WAIT_FIRST;
-              after_abort = 1;
               run_counted = 0;
             end
           end
@@ -416,7 +444,7 @@ package xse_model_pkg;
 
     // Band lines already seen may or may not have been counted
     function void abort_packet();
-      bump(FRAME_ERR, 1, 1);
+      frame_count(beat_now);
       bump(NOSLOT_ERR, 0, noslot_pending);
       if (sampled_valid)
         forget_positions(sampled_first_slot, packet_groups + 4);
@@ -597,7 +625,6 @@ package xse_model_pkg;
       sent.push_back(packet);
       clear_packet();
       state = WAIT_FIRST;
-      after_abort = 0;
       run_counted = 0;
     endfunction
 
diff --git a/model/xse_model_check.sv b/model/xse_model_check.sv
index 22fc580..5c5e602 100644
--- a/model/xse_model_check.sv
+++ b/model/xse_model_check.sv
@@ -100,6 +100,7 @@ module xse_model_check;
 
     for (int rule = 1; rule <= 8; rule++) begin
       int count_before;
+      model.clear_counter(FRAME_ERR);
       count_before = model.count_low[FRAME_ERR];
       if (!model.packet_open())
         model.push('0, good);
@@ -121,6 +122,8 @@ module xse_model_check;
       end else
         model.push('0, bad);
       expect_equal($sformatf("F%0d abort", rule), model.count_low[FRAME_ERR], count_before + 1);
+      expect_equal($sformatf("F%0d side", rule), int'(model.frame_err_side()),
+                   int'({1'b1, 7'd0, bad}));
       expect_equal($sformatf("F%0d open after", rule), int'(model.packet_open()), int'(rule == 1));
     end
 
@@ -145,6 +148,57 @@ module xse_model_check;
     expect_equal("run limit met", model.sent.size(), 1);
   endtask
 
+  // FRAME_ERR_SIDE keeps the beat of the first count since the clear
+  task automatic check_first_side();
+    bit [23:0] good;
+    bit [23:0] stray;
+    bit [23:0] broken;
+    bit [23:0] run_first;
+    model.reset_all();
+    expect_equal("side after reset", int'(model.frame_err_side()), 0);
+    good = make_side(3'd2, 2'd1, 1'b1, 5'd6, 4'd2, 1'b0, 1'b0, 4, 1'b0, 1'b1);
+    stray = good;
+    stray[20] = 0;
+    broken = good;
+    broken[23] = 1;
+
+    // Discard run after reset: its first beat
+    model.push('0, stray);
+    run_first = stray;
+    stray[10:6] = 5'd8;
+    model.push('0, stray);
+    expect_equal("discard run side", int'(model.frame_err_side()), int'({1'b1, 7'd0, run_first}));
+
+    // A broken first beat inside the run counts on its own
+    model.push('0, broken);
+    expect_equal("broken first beat in the run", model.count_low[FRAME_ERR], 2);
+    model.clear_counter(FRAME_ERR);
+    expect_equal("side cleared", int'(model.frame_err_side()), 0);
+
+    // Violation in a packet, then a second one that leaves the side
+    model.push('0, good);
+    stray[2:0] = 3'd5;
+    model.push('0, stray);
+    expect_equal("F2 side", int'(model.frame_err_side()), int'({1'b1, 7'd0, stray}));
+    model.push('0, broken);
+    expect_equal("second count", model.count_low[FRAME_ERR], 2);
+    expect_equal("second count keeps the side", int'(model.frame_err_side()),
+                 int'({1'b1, 7'd0, stray}));
+
+    // Broken first beat while no packet is open
+    model.clear_counter(FRAME_ERR);
+    model.push('0, broken);
+    expect_equal("broken first beat side", int'(model.frame_err_side()),
+                 int'({1'b1, 7'd0, broken}));
+
+    // Register reset clears it, core reset leaves it
+    model.reset_core();
+    expect_equal("side after core reset", int'(model.frame_err_side()),
+                 int'({1'b1, 7'd0, broken}));
+    model.reset_registers();
+    expect_equal("side after register reset", int'(model.frame_err_side()), 0);
+  endtask
+
   // No valid entry: vpred band lines count, nothing is predicted
   task automatic check_noslot();
     model.reset_all();
@@ -163,6 +217,7 @@ module xse_model_check;
     check_known_answer();
     check_worst_case();
     check_framing();
+    check_first_side();
     check_noslot();
     if (errors == 0)
       $display("MODEL PASS");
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
diff --git a/tb/sourwood_xse_tb.sv b/tb/sourwood_xse_tb.sv
index 9ea6160..f00263f 100644
--- a/tb/sourwood_xse_tb.sv
+++ b/tb/sourwood_xse_tb.sv
@@ -18,6 +18,7 @@ module sourwood_xse_tb;
   localparam bit [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
   localparam bit [11:0] ADDR_IRQ_STATUS  = 12'h010;
   localparam bit [11:0] ADDR_COUNTERS    = 12'h020;
+  localparam bit [11:0] ADDR_FRAME_SIDE  = 12'h034;
   localparam bit [11:0] ADDR_SLOT        = 12'h100;
   localparam bit [31:0] ID_VALUE         = 32'h5853_4531;
   localparam bit [1:0]  OKAY             = 2'b00;
@@ -231,6 +232,8 @@ module sourwood_xse_tb;
   int          packet_beats      = 0;
   longint      beat_span[$];
   int          beat_count[$];
+  longint      frame_count_edge  = -1;
+  bit [23:0]   frame_count_side  = '0;
 
   function automatic void accept_beat(bit [255:0] data, bit [23:0] side);
     xse_packet packet;
@@ -239,6 +242,10 @@ module sourwood_xse_tb;
     if (log_accepts)
       accept_edges.push_back(cycle);
     model.push(data, side);
+    if (model.last_frame_count) begin
+      frame_count_edge = cycle;
+      frame_count_side = model.last_frame_side;
+    end
     if (model.last_start) begin
       start_cycle.push_back(cycle);
       packet_first_accept = cycle;
@@ -677,6 +684,8 @@ module sourwood_xse_tb;
   bit [1:0]    last_resp  = '0;
   longint      last_b_latency = 0;
   longint      last_ar_cycle = 0;
+  longint      last_ar_edge = 0;
+  longint      last_write_edge = 0;
 
   // Sequences drive the ports a little after the edge. The simulator lets a
   // non-blocking assignment made by a process resumed at an edge reach logic
@@ -694,6 +703,7 @@ module sourwood_xse_tb;
     aw_done = 1'b0;
     w_done = 1'b0;
     held_at = 0;
+    last_write_edge = 0;
     fork
       begin
         if (order == 2) begin
@@ -705,6 +715,7 @@ module sourwood_xse_tb;
         @(posedge axil_clk);
         while (!s_axil_awready) @(posedge axil_clk);
         if (held_at < axil_cycle) held_at = axil_cycle;
+        if (last_write_edge < cycle) last_write_edge = cycle;
         aw_done = 1'b1;
         s_axil_awvalid <= #(DRIVE_SKEW) 1'b0;
         s_axil_awaddr <= #(DRIVE_SKEW) 12'($urandom);
@@ -720,6 +731,7 @@ module sourwood_xse_tb;
         @(posedge axil_clk);
         while (!s_axil_wready) @(posedge axil_clk);
         if (held_at < axil_cycle) held_at = axil_cycle;
+        if (last_write_edge < cycle) last_write_edge = cycle;
         w_done = 1'b1;
         s_axil_wvalid <= #(DRIVE_SKEW) 1'b0;
         s_axil_wdata <= #(DRIVE_SKEW) $urandom;
@@ -742,6 +754,7 @@ module sourwood_xse_tb;
     @(posedge axil_clk);
     while (!s_axil_arready) @(posedge axil_clk);
     last_ar_cycle = axil_cycle;
+    last_ar_edge = cycle;
     s_axil_arvalid <= #(DRIVE_SKEW) 1'b0;
     s_axil_araddr <= #(DRIVE_SKEW) 12'($urandom);
     repeat (r_delay) @(posedge axil_clk);
@@ -822,6 +835,10 @@ module sourwood_xse_tb;
         status_high[i] = high != 0;
       end
     end
+    axil_read(ADDR_FRAME_SIDE, value);
+    if (value != model.frame_err_side() || last_resp != OKAY)
+      fail($sformatf("%s: FRAME_ERR_SIDE %08h resp %0d, expected %08h", where, value, last_resp,
+                     model.frame_err_side()));
     axil_read(ADDR_IRQ_STATUS, value);
     if (value[31:4] != 0 || (value[3:0] & status_low) != status_low ||
         (value[3:0] & ~status_high) != 0)
@@ -835,8 +852,7 @@ module sourwood_xse_tb;
   task automatic clear_counters();
     for (int i = 0; i < COUNTERS; i++) begin
       expect_write(ADDR_COUNTERS + 12'(4 * i), 32'h0, 4'h1);
-      model.count_low[i] = 0;
-      model.count_high[i] = 0;
+      model.clear_counter(counter_e'(i));
     end
   endtask
 
diff --git a/tb/xse_tests.svh b/tb/xse_tests.svh
index 9792f1e..e67784d 100644
--- a/tb/xse_tests.svh
+++ b/tb/xse_tests.svh
@@ -186,6 +186,81 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // FRAME_ERR_SIDE
+  // --------------------------------------------------------------------------
+  function automatic bit [31:0] side_word(input bit [23:0] side);
+    return {1'b1, 7'd0, side};
+  endfunction
+
+  task automatic clear_frame_err();
+    expect_write(ADDR_COUNTERS, 32'h0, 4'h1);
+    model.clear_counter(FRAME_ERR);
+  endtask
+
+  // The value that the case was built for, which the model must give too
+  task automatic expect_frame_side(input string where, input bit [31:0] expected);
+    bit [31:0] value;
+    if (model.frame_err_side() != expected)
+      fail($sformatf("%s: model gives FRAME_ERR_SIDE %08h, the case expects %08h", where,
+                     model.frame_err_side(), expected));
+    axil_read(ADDR_FRAME_SIDE, value);
+    if (value != expected || last_resp != OKAY)
+      fail($sformatf("%s: FRAME_ERR_SIDE %08h resp %0d, expected %08h resp 0", where, value,
+                     last_resp, expected));
+  endtask
+
+  task automatic expect_frame_err(input string where, input int count);
+    bit [31:0] value;
+    if (model.count_low[FRAME_ERR] != count || model.count_high[FRAME_ERR] != count)
+      fail($sformatf("%s: model counts FRAME_ERR %0d to %0d, the case expects %0d", where,
+                     model.count_low[FRAME_ERR], model.count_high[FRAME_ERR], count));
+    axil_read(ADDR_COUNTERS, value);
+    if (value != 32'(count))
+      fail($sformatf("%s: FRAME_ERR %0d, expected %0d", where, value, count));
+  endtask
+
+  // A write of all ones and a read of FRAME_ERR_SIDE, both offered from now
+  // and taken at the next axil_clk edge. The write is performed first and
+  // ignored, and the read gives expected.
+  task automatic access_frame_side(input string where, input bit [31:0] expected);
+    bit [31:0] value;
+    bit [1:0]  write_resp;
+    bit [1:0]  read_resp;
+    longint    edge_due;
+
+    edge_due = cycle + (axil_clk ? 2 : 1);
+    fork
+      begin
+        axil_write(ADDR_FRAME_SIDE, 32'hFFFF_FFFF);
+        write_resp = last_resp;
+      end
+      begin
+        axil_read(ADDR_FRAME_SIDE, value);
+        read_resp = last_resp;
+      end
+    join
+    if (last_write_edge != edge_due || last_ar_edge != edge_due)
+      fail($sformatf("%s: write taken at edge %0d and read at %0d, expected both at %0d", where,
+                     last_write_edge, last_ar_edge, edge_due));
+    if (write_resp != OKAY || read_resp != OKAY || value != expected)
+      fail($sformatf("%s: FRAME_ERR_SIDE write resp %0d, read %08h resp %0d, expected OKAY and %08h",
+                     where, write_resp, value, read_resp, expected));
+    expect_frame_side({where, ", after the write"}, expected);
+  endtask
+
+  // A packet of one entry whose beat index breaks F2, by its stream
+  function automatic bit [23:0] queue_stream_change(input int entry, input int index);
+    beat_t beats[$];
+    xse_layout layout;
+    layout = new();
+    layout.add(2, 1, 1'b0, 4 * (index + 3), 3, 1);
+    stimulus.packet(beats, entry / 6, (entry % 6) / 2, entry % 2, layout);
+    beats[index].side[2:0] = beats[index].side[2:0] + 3'd1;
+    foreach (beats[i]) link_queue.push_back(beats[i]);
+    return beats[index].side;
+  endfunction
+
   // --------------------------------------------------------------------------
   // workload: two 8K streams, three components, one-line precincts
   // --------------------------------------------------------------------------
@@ -647,6 +722,34 @@
   // --------------------------------------------------------------------------
   int          stream_cases[] = '{1, 2, 5};
 
+  // rst_n alone while a packet is open, with a framing error already taken.
+  // FRAME_ERR_SIDE keeps it, and an access in the first cycle after the
+  // release reads it.
+  task automatic core_reset_keeps_side();
+    bit [23:0] side;
+    int        resets;
+
+    clear_frame_err();
+    side = queue_stream_change(entry_of(3'd6, 2'd0, 1'b1), 2);
+    queue_plain(entry_of(3'd0, 2'd1, 1'b0), 40);
+    wait_open_beats(10);
+    expect_frame_side("before rst_n", side_word(side));
+
+    @(posedge clk);
+    #(period_ns * 0.4);
+    resets = core_resets;
+    rst_n = 1'b0;
+    wait_core_reset(resets);
+    wait_cycles(6);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    repeat (2) @(posedge clk);
+    access_frame_side("first cycle after rst_n", side_word(side));
+    drain("rst_n with FRAME_ERR_SIDE valid");
+    expect_frame_side("after rst_n", side_word(side));
+    check_counters("rst_n with FRAME_ERR_SIDE valid");
+  endtask
+
   task automatic test_core_reset();
     standard_setup();
 
@@ -749,6 +852,7 @@
     check_counters("core_reset");
 
     test_lost_edges();
+    core_reset_keeps_side();
   endtask
 
   // --------------------------------------------------------------------------
@@ -948,12 +1052,20 @@
     lost_at_stream_end("last_taken", 1'b1, 0);
 
     // Framing violations on the link around the asserting edge
-    for (int lead = 0; lead <= 2; lead++) begin
-      queue_restart(4, 1'b0);
-      lost_at_link_edge($sformatf("restart_e-%0d", lead), 4, lead, 1);
-      queue_restart(4, 1'b1);
-      lost_at_link_edge($sformatf("bad_first_e-%0d", lead), 4, lead, 0);
-    end
+    // The restarting beat is counted and taken even when it is still in the
+    // link register as the reset asserts.
+    for (int lead = 0; lead <= 2; lead++)
+      for (int broken = 0; broken < 2; broken++) begin
+        bit [23:0] side;
+        string     name;
+        name = $sformatf("%s_e-%0d", broken ? "bad_first" : "restart", lead);
+        clear_frame_err();
+        queue_restart(4, 1'(broken));
+        side = link_queue[$].side;
+        lost_at_link_edge(name, 4, lead, broken ? 0 : 1);
+        expect_frame_err(name, 1);
+        expect_frame_side(name, side_word(side));
+      end
     link_pause = 1'b0;
     check_counters("lost edges");
   endtask
@@ -964,6 +1076,7 @@
   task automatic test_axil_reset();
     longint beats_before;
     bit [31:0] value;
+    bit [23:0] side;
 
     standard_setup();
     write_slot(entry_of(3'd1, 2'd0, 1'b0), 1'b1, 0);
@@ -977,6 +1090,16 @@
     queue_line(1, 1, 0, layout_8k(3, 1, 1'b1));
     drain("priming");
     clear_counters();
+
+    // A framing error taken ahead of the traffic that the reset cuts
+    // The reset also returns the write toggles to zero, so after an odd
+    // number of FRAME_ERR writes it clears the register through the clear
+    // pulse as well. A second write makes the number even, so that the reset
+    // alone clears it.
+    clear_frame_err();
+    side = queue_stream_change(entry_of(3'd5, 2'd2, 1'b0), 3);
+    drain("framing error before the register reset");
+    expect_frame_side("before the register reset", side_word(side));
     queue_line(1, 0, 0, layout_8k(4, 1, 1'b1));
     queue_line(1, 1, 0, layout_8k(3, 1, 1'b1));
     queue_line(1, 0, 0, layout_8k(4, 1, 1'b1));
@@ -989,7 +1112,9 @@
     repeat (6) @(posedge axil_clk);
     #(period_ns * 1.5);
     axil_rst_n = 1'b1;
-    repeat (5) @(posedge axil_clk);
+    repeat (2) @(posedge axil_clk);
+    access_frame_side("first cycle after axil_rst_n", 32'h0);
+    repeat (2) @(posedge axil_clk);
     packets_ambiguous = 1'b0;
 
     // Registers are back to their defaults while the packet finishes
@@ -1016,6 +1141,13 @@
     write_ctrl(1'b1, 1'b1);
     drain("after register reset");
     check_counters("axil_reset");
+
+    // Taken again once the bank is out of reset
+    side = queue_stream_change(entry_of(3'd1, 2'd1, 1'b0), 1);
+    drain("framing error after the register reset");
+    expect_frame_err("after the register reset", 1);
+    expect_frame_side("after the register reset", side_word(side));
+    check_counters("axil_reset");
     axil_read(ADDR_STATUS, value);
     if (value[2:0] != 3'b000)
       fail($sformatf("STATUS %08h when idle", value));
@@ -1116,9 +1248,6 @@
     write_ctrl(1'b1, 1'b1);
     drain("after both resets");
 
-    // The core leaves reset two clk cycles before the register bank, so the
-    // count of the beats discarded in between may be lost.
-    model.count_low[FRAME_ERR] = 0;
     check_counters("reset_edges");
 
     // Test mode takes each reset straight from its pin
@@ -1252,6 +1381,7 @@
     expect_read(ADDR_IRQ_STATUS, 32'h0);
     for (int i = 0; i < COUNTERS; i++)
       expect_read(ADDR_COUNTERS + 12'(4 * i), 32'h0);
+    expect_read(ADDR_FRAME_SIDE, 32'h0);
     for (int i = 0; i < ENTRIES; i++)
       expect_read(ADDR_SLOT + 12'(4 * i), 32'h0);
     if (irq !== 1'b0)
@@ -1271,6 +1401,8 @@
     expect_write(ADDR_IRQ_ENABLE, 32'h0);
     expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     expect_read(ADDR_IRQ_STATUS, 32'h0);
+    expect_write(ADDR_FRAME_SIDE, 32'hFFFF_FFFF);
+    expect_read(ADDR_FRAME_SIDE, 32'h0);
     for (int i = 0; i < ENTRIES; i++)
       expect_write(ADDR_SLOT + 12'(4 * i), ($urandom & ~32'h11F) | ((i % 2) ? 32'h100 : 32'h0) | 32'(i % 32),
                    4'hF, OKAY, i % 3, i % 4);
@@ -1323,7 +1455,7 @@
     expect_write(ADDR_SLOT + 12'h4, 32'h0);
 
     // Unmapped addresses
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC,
+    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h040, 12'h0FC,
                  12'h1C0, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       expect_read(unmapped[i], 32'h0, SLVERR);
@@ -1370,6 +1502,14 @@
     stimulus.packet(link_queue, 0, 0, 0, layout_random(8, 2));
     drain("frame error");
     check_counters("frame error");
+    expect_frame_side("discard run", 32'h8006_0000);
+
+    // Writes elsewhere leave FRAME_ERR_SIDE as it is
+    expect_write(ADDR_FRAME_SIDE, 32'h0);
+    expect_frame_side("write to FRAME_ERR_SIDE", 32'h8006_0000);
+    expect_write(ADDR_COUNTERS + 12'h4, 32'h0);
+    model.clear_counter(NOSLOT_ERR);
+    expect_frame_side("NOSLOT_ERR cleared", 32'h8006_0000);
     expect_write(ADDR_IRQ_ENABLE, 32'h0);
     irq_enable_value = 32'h0;
     repeat (3) @(posedge axil_clk);
@@ -1380,14 +1520,33 @@
     if (irq !== 1'b1) fail("irq not high two cycles after FRAME_ERR was unmasked");
     expect_write(ADDR_COUNTERS, 32'h0, 4'h0);
     expect_read(ADDR_COUNTERS, 32'h1);
+    expect_frame_side("FRAME_ERR written with no strobe", 32'h8006_0000);
     expect_write(ADDR_COUNTERS, 32'h0, 4'h8);
-    model.count_low[FRAME_ERR] = 0;
-    model.count_high[FRAME_ERR] = 0;
+    model.clear_counter(FRAME_ERR);
     repeat (2) @(posedge axil_clk);
     if (irq !== 1'b0) fail("irq not low two cycles after FRAME_ERR was cleared");
     expect_read(ADDR_COUNTERS, 32'h0);
+    expect_frame_side("FRAME_ERR cleared", 32'h0);
     check_counters("counter cleared");
 
+    // Every bit of FRAME_ERR_SIDE, first all sideband bits set, then an F5
+    // beat whose word has 0x800E in bits 31:16
+    link_queue.push_back(beat_t'({24'hFF_FFFF, 256'h0}));
+    drain("all sideband bits");
+    expect_frame_err("all sideband bits", 1);
+    expect_frame_side("all sideband bits", 32'h80FF_FFFF);
+    clear_frame_err();
+    expect_frame_side("cleared after all bits", 32'h0);
+    link_queue.push_back(beat_t'({make_side(3'd6, 2'd2, 1'b1, 5'd5, 4'd9, 1'b0, 1'b0, 4, 1'b0, 1'b1),
+                                  256'h0}));
+    link_queue.push_back(beat_t'({make_side(3'd6, 2'd2, 1'b1, 5'd5, 4'd9, 1'b0, 1'b0, 4, 1'b1, 1'b0),
+                                  256'h0}));
+    drain("F5 beat");
+    expect_frame_err("F5 beat", 1);
+    expect_frame_side("F5 beat", 32'h800E_4976);
+    check_counters("FRAME_ERR_SIDE bits");
+    clear_frame_err();
+
     // Counter clear meets increments: one band line without slot a cycle
     tready_percent = 100;
     for (int p = 0; p < 40; p++)
@@ -1433,8 +1592,7 @@
       fail($sformatf("clear meeting an increment read other than one in %0d of %0d trials", trials - ones, trials));
     drain("noslot burst");
     expect_write(ADDR_COUNTERS + 12'h4, 32'h0);
-    model.count_low[NOSLOT_ERR] = 0;
-    model.count_high[NOSLOT_ERR] = 0;
+    model.clear_counter(NOSLOT_ERR);
     check_counters("registers");
   endtask
 
@@ -1525,11 +1683,13 @@
   // --------------------------------------------------------------------------
   // framing: every rule broken, the counters, the recovery
   // --------------------------------------------------------------------------
+  // taken is the sideband that FRAME_ERR_SIDE takes for the violation
   task automatic queue_violation(input int rule, input int stream, input int component,
-                                 input int line);
+                                 input int line, output bit [23:0] taken);
     beat_t     beats[$];
     xse_layout layout;
     int        k;
+    int        index;
 
     layout = new();
     layout.add(1, 1, 1'b1, 24, 4, 2);
@@ -1537,6 +1697,7 @@
     layout.add(6, 0, 1'b0, 9, 3, 1);
     stimulus.packet(beats, stream, component, line, layout);
     k = 2 + $urandom_range(1);
+    index = k;
     case (rule)
       1: beats[k].side[20] = 1'b1;
       2: beats[k].side[2:0] = beats[k].side[2:0] + 3'd1;
@@ -1550,6 +1711,7 @@
         // Second band line with the first one's band number
         for (int i = 6; i < 10; i++)
           beats[i].side[10:6] = 5'd1;
+        index = 6;
       end
       10: begin
         // Line one beat too long
@@ -1561,24 +1723,175 @@
         beats[479].side[19] = 1'b0;
         beats.push_back(beat_t'({make_side(3'(stream), 2'(component), 1'(line), 5'd0, 4'd0,
                                            1'b0, 1'b1, 4, 1'b1, 1'b0), 256'h0}));
+        index = 480;
       end
       11: begin
         // 258 significance runs in 1,840 groups
+        // Run 257 starts at group 64 of the last band line, in its 17th beat
         beats = {};
         layout = new();
         for (int b = 0; b < 31; b++)
           layout.add(b, 0, 1'b0, 57, 2, 1);
         layout.add(31, 0, 1'b0, 73, 2, 1);
         stimulus.packet(beats, stream, component, line, layout);
+        index = 31 * 15 + 16;
       end
       12: begin
         // First beat broken while waiting for one
         beats[0].side[22] = 1'b1;
+        index = 0;
       end
     endcase
+    taken = beats[index].side;
     foreach (beats[i]) link_queue.push_back(beats[i]);
   endtask
 
+  // Both resets released together with discarded beats waiting on the link.
+  // The first beat is taken at the first edge that the core allows, and its
+  // count comes after the register bank has left reset.
+  task automatic both_resets_with_strays(input int phase);
+    bit [23:0] first;
+    longint    pins_edge;
+    string     name;
+
+    name = $sformatf("both resets, phase %0d", phase);
+    @(posedge axil_clk);
+    repeat (phase) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    axil_rst_n = 1'b0;
+    model.reset_all();
+    model.write_ctrl(32'h2);
+    ctrl_value = 32'h2;
+    irq_enable_value = '0;
+
+    // Offered only once both synchronized resets are asserted
+    repeat (4) @(posedge clk);
+    for (int i = 0; i < 3; i++)
+      link_queue.push_back(beat_t'({make_side(3'd2, 2'd1, 1'b0, 5'(9 + i), 4'd3, 1'b0, 1'b0, 4,
+                                              1'b0, 1'b0), {8{$urandom}}}));
+    first = link_queue[0].side;
+    repeat (6) @(posedge clk);
+    pins_edge = cycle;
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    axil_rst_n = 1'b1;
+
+    // Access in the first axil_clk cycle after the release
+    repeat (2) @(posedge axil_clk);
+    access_frame_side(name, side_word(first));
+    if (frame_count_edge != pins_edge + 3 || frame_count_side != first)
+      fail($sformatf("%s: first discarded beat taken at edge %0d, expected %0d", name,
+                     frame_count_edge, pins_edge + 3));
+    drain(name);
+    expect_frame_err(name, 1);
+    check_counters(name);
+    write_ctrl(1'b1, 1'b1);
+  endtask
+
+  // A violating beat held back behind link_pause, after a good first beat
+  task automatic queue_held_violation(input bit [23:0] side);
+    link_pause = 1'b1;
+    link_queue.push_back(beat_t'({make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0,
+                                            1'b1), 256'h0}));
+    link_queue.push_back(beat_t'({side, 256'h0}));
+  endtask
+
+  task automatic release_link(input int edges);
+    repeat (edges) @(posedge clk);
+    #(period_ns * 0.3);
+    link_pause = 1'b0;
+  endtask
+
+  // FRAME_ERR cleared as a violating beat is counted
+  // The write is held at edge h and clears at h + 5. The violating beat is
+  // taken at edge a and counted at a + 2. Each lift moves the count by one
+  // edge, from two edges before the clear to two after it. FRAME_ERR_SIDE is
+  // valid before each clear, so a count at the clearing edge must load it.
+  task automatic clear_meets_frame_error();
+    bit seen[int];
+
+    for (int lift = 0; lift <= 4; lift++) begin
+      bit [23:0] side;
+      bit [23:0] prior;
+      longint    clear_edge;
+      int        offset;
+      string     name;
+
+      name = $sformatf("clear meets count, lift %0d", lift);
+      prior = queue_stream_change(entry_of(3'd3, 2'd0, 1'b0), 1 + lift % 2);
+      drain({name, ", prior error"});
+      if (model.first_side[24] != 1'b1)
+        fail({name, ": FRAME_ERR_SIDE not valid before the clear"});
+
+      side = make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0, 1'b0);
+      side[21 + lift % 3] = 1'b1;
+      queue_held_violation(side);
+      @(posedge axil_clk);
+      fork
+        expect_write(ADDR_COUNTERS, 32'h0, 4'h1);
+        release_link(lift);
+      join
+      drain(name);
+      if (frame_count_side != side)
+        fail($sformatf("%s: last count on sideband %06h, expected %06h", name, frame_count_side,
+                       side));
+
+      // The model counted at the beat; the clear goes before or after it
+      clear_edge = last_write_edge + 5;
+      offset = int'(frame_count_edge + 2 - clear_edge);
+      seen[offset] = 1'b1;
+      model.clear_counter(FRAME_ERR);
+      if (offset >= 0)
+        model.frame_count(side);
+      name = $sformatf("%s, count %0d edges from the clear", name, offset);
+      expect_frame_err(name, offset >= 0 ? 1 : 0);
+      expect_frame_side(name, offset >= 0 ? side_word(side) : 32'h0);
+      check_counters(name);
+    end
+    for (int offset = -2; offset <= 1; offset++)
+      if (!seen.exists(offset))
+        fail($sformatf("clear meets count: no case with the count %0d edges from the clear", offset));
+  endtask
+
+  // A read of FRAME_ERR_SIDE performed as it loads
+  // The read held at edge r returns the value of edge r + 4, before that
+  // edge's loading.
+  task automatic read_meets_frame_error();
+    bit seen[int];
+
+    for (int lift = 0; lift <= 3; lift++) begin
+      bit [23:0] side;
+      bit [31:0] value;
+      bit [31:0] expected;
+      int        offset;
+      string     name;
+
+      clear_frame_err();
+      side = make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0, 1'b0);
+      side[2:0] = 3'(lift);
+      side[23] = 1'b1;
+      queue_held_violation(side);
+      @(posedge axil_clk);
+      fork
+        axil_read(ADDR_FRAME_SIDE, value);
+        release_link(lift);
+      join
+      drain("read meets count");
+      offset = int'(frame_count_edge + 2 - (last_ar_edge + 4));
+      seen[offset] = 1'b1;
+      expected = offset < 0 ? side_word(side) : 32'h0;
+      name = $sformatf("read meets count, lift %0d, count %0d edges from the read", lift, offset);
+      if (frame_count_side != side || value != expected || last_resp != OKAY)
+        fail($sformatf("%s: read %08h resp %0d, expected %08h", name, value, last_resp, expected));
+      expect_frame_side(name, side_word(side));
+    end
+    for (int offset = -1; offset <= 0; offset++)
+      if (!seen.exists(offset))
+        fail($sformatf("read meets count: no case with the count %0d edges from the read", offset));
+    check_counters("read meets count");
+  endtask
+
   task automatic test_framing();
     int a;
     int b;
@@ -1593,31 +1906,51 @@
     expect_write(ADDR_IRQ_ENABLE, 32'h3);
     irq_enable_value = 32'h3;
 
-    // A run of discarded beats after reset counts once
+    // A run of discarded beats after reset counts once, on its first beat
     pulse_core_reset(4, 1'b0);
     for (int i = 0; i < 3; i++)
-      link_queue.push_back(beat_t'({make_side(3'd1, 2'd2, 1'b0, 5'd3, 4'd0, 1'b0, 1'b0, 4,
+      link_queue.push_back(beat_t'({make_side(3'd1, 2'd2, 1'b0, 5'(3 + i), 4'd0, 1'b0, 1'b0, 4,
                                               1'b0, 1'b0), {8{$urandom}}}));
     drain("discard run");
     check_counters("discard run");
+    expect_frame_side("discard run",
+                      side_word(make_side(3'd1, 2'd2, 1'b0, 5'd3, 4'd0, 1'b0, 1'b0, 4, 1'b0, 1'b0)));
 
+    // Each rule broken in traffic, twice: the first violation is kept
     for (int rule = 1; rule <= 12; rule++) begin
       xse_layout layout;
+      bit [23:0] first;
+      bit [23:0] second;
       layout = new();
       layout.add(1, 1, 1'b1, 24, 4, 2);
       layout.add(3, 2, 1'b1, 13, 5, 2);
       layout.add(6, 0, 1'b0, 9, 3, 1);
+      clear_frame_err();
       queue_line(1, 2, 0, layout);
       queue_line(1, 2, 0, layout);
-      queue_violation(rule, 1, 2, 0);
+      queue_violation(rule, 1, 2, 0, first);
       queue_line(1, 2, 0, layout);
       queue_line(5, 0, 1, layout);
-      queue_violation(rule, 7, 1, 1);
+      queue_violation(rule, 7, 1, 1, second);
       queue_line(5, 0, 1, layout);
       drain($sformatf("rule %0d", rule));
       check_counters($sformatf("rule %0d", rule));
+      expect_frame_err($sformatf("rule %0d", rule), 2);
+      expect_frame_side($sformatf("rule %0d", rule), side_word(first));
+      if (frame_count_side != second)
+        fail($sformatf("rule %0d: second count on sideband %06h, expected %06h", rule,
+                       frame_count_side, second));
     end
     check_counters("framing");
+
+    // Clear and read against the count edge
+    clear_meets_frame_error();
+    read_meets_frame_error();
+
+    // Both resets, then discarded beats at once
+    for (int phase = 0; phase < 2; phase++)
+      both_resets_with_strays(phase);
+    check_counters("framing");
   endtask
 
   // --------------------------------------------------------------------------
