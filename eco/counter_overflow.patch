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
diff --git a/model/xse_model.sv b/model/xse_model.sv
index 392cd88..b3a127d 100644
--- a/model/xse_model.sv
+++ b/model/xse_model.sv
@@ -159,8 +159,9 @@ package xse_model_pkg;
     bit [3:0]     store[STORE_COUNTS];
     bit           store_known[STORE_COUNTS];
 
-    // Expected counter increments, as a range where the specification leaves
-    // the outcome open
+    // Expected counts since the last clear, as a range where the
+    // specification leaves the outcome open. A total above 0xFFFF means that
+    // some edge's sum did not fit in 16 bits, which is the overflow flag.
     int           count_low[COUNTERS];
     int           count_high[COUNTERS];
 
@@ -296,6 +297,20 @@ package xse_model_pkg;
       count_high[counter] += high;
     endfunction
 
+    // Word that a read of the counter returns, at the low or the high end of
+    // the range: bit 31 the overflow flag, bits 15:0 the count. The error
+    // counters saturate at 0xFFFF and PACKETS wraps.
+    function bit [31:0] counter_word(counter_e counter, bit high);
+      int        total;
+      bit [15:0] count;
+      total = high ? count_high[counter] : count_low[counter];
+      if (counter == PACKETS || total <= 65535)
+        count = 16'(total);
+      else
+        count = 16'hFFFF;
+      return {total > 65535, 15'd0, count};
+    endfunction
+
     // ------------------------------------------------------------------------
     // FRAME_ERR and its first sideband
     // ------------------------------------------------------------------------
diff --git a/model/xse_model_check.sv b/model/xse_model_check.sv
index 5c5e602..26565f0 100644
--- a/model/xse_model_check.sv
+++ b/model/xse_model_check.sv
@@ -211,6 +211,62 @@ module xse_model_check;
     expect_equal("noslot without pred_enable", model.count_low[NOSLOT_ERR], 2);
   endtask
 
+  // Counter words with the overflow flag
+  task automatic expect_word(string what, counter_e counter, bit [31:0] low, bit [31:0] high);
+    bit [31:0] actual_low;
+    bit [31:0] actual_high;
+    actual_low = model.counter_word(counter, 1'b0);
+    actual_high = model.counter_word(counter, 1'b1);
+    if (actual_low != low || actual_high != high) begin
+      $display("ERROR %s: %08h to %08h, expected %08h to %08h", what, actual_low, actual_high,
+               low, high);
+      errors++;
+    end
+  endtask
+
+  task automatic check_overflow();
+    model.reset_all();
+
+    // Saturating counters: 0xFFFF alone leaves the flag clear
+    model.bump(FRAME_ERR, 65534, 65534);
+    expect_word("FRAME_ERR at 0xFFFE", FRAME_ERR, 32'h0000_FFFE, 32'h0000_FFFE);
+    model.bump(FRAME_ERR, 1, 1);
+    expect_word("FRAME_ERR at 0xFFFF", FRAME_ERR, 32'h0000_FFFF, 32'h0000_FFFF);
+    model.bump(FRAME_ERR, 1, 1);
+    expect_word("FRAME_ERR past 0xFFFF", FRAME_ERR, 32'h8000_FFFF, 32'h8000_FFFF);
+    model.bump(FRAME_ERR, 7, 7);
+    expect_word("FRAME_ERR saturated", FRAME_ERR, 32'h8000_FFFF, 32'h8000_FFFF);
+
+    // RESET_LOST adds up to three at one edge
+    model.bump(RESET_LOST, 65534, 65534);
+    model.bump(RESET_LOST, 2, 2);
+    expect_word("RESET_LOST 0xFFFE add 2", RESET_LOST, 32'h8000_FFFF, 32'h8000_FFFF);
+    model.clear_counter(RESET_LOST);
+    model.bump(RESET_LOST, 65533, 65533);
+    model.bump(RESET_LOST, 3, 3);
+    expect_word("RESET_LOST 0xFFFD add 3", RESET_LOST, 32'h8000_FFFF, 32'h8000_FFFF);
+
+    // PACKETS wraps and keeps counting
+    model.bump(PACKETS, 65535, 65535);
+    expect_word("PACKETS at 0xFFFF", PACKETS, 32'h0000_FFFF, 32'h0000_FFFF);
+    model.bump(PACKETS, 3, 3);
+    expect_word("PACKETS wrapped", PACKETS, 32'h8000_0002, 32'h8000_0002);
+
+    // An open count at 0xFFFF leaves the flag open too
+    model.bump(NOSLOT_ERR, 65535, 65535);
+    model.bump(NOSLOT_ERR, 0, 1);
+    expect_word("NOSLOT_ERR open at 0xFFFF", NOSLOT_ERR, 32'h0000_FFFF, 32'h8000_FFFF);
+
+    // A clear and the register reset clear the flag, the core reset keeps it
+    model.clear_counter(FRAME_ERR);
+    expect_word("FRAME_ERR cleared", FRAME_ERR, 32'h0, 32'h0);
+    model.reset_core();
+    expect_word("PACKETS after core reset", PACKETS, 32'h8000_0002, 32'h8000_0002);
+    model.reset_registers();
+    for (int i = 0; i < COUNTERS; i++)
+      expect_word("after register reset", counter_e'(i), 32'h0, 32'h0);
+  endtask
+
   initial begin
     errors = 0;
     model = new();
@@ -219,6 +275,7 @@ module xse_model_check;
     check_framing();
     check_first_side();
     check_noslot();
+    check_overflow();
     if (errors == 0)
       $display("MODEL PASS");
     else
diff --git a/tb/sourwood_xse_tb.sv b/tb/sourwood_xse_tb.sv
index 2c40004..69c7513 100644
--- a/tb/sourwood_xse_tb.sv
+++ b/tb/sourwood_xse_tb.sv
@@ -816,32 +816,42 @@ module sourwood_xse_tb;
   // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
+  function automatic string counter_name(counter_e counter);
+    case (counter)
+      FRAME_ERR:   return "FRAME_ERR";
+      NOSLOT_ERR:  return "NOSLOT_ERR";
+      RESET_LOST:  return "RESET_LOST";
+      RESET_CLOSE: return "RESET_CLOSE";
+      default:     return "PACKETS";
+    endcase
+  endfunction
+
+  // Bits 30:16 read 0 and bit 31 must be the model's flag. The count is
+  // judged only where the model follows every clear.
+  function automatic void check_counter_read(string where, counter_e counter, bit [31:0] value,
+                                             bit count_known = 1'b1);
+    bit [31:0] low;
+    bit [31:0] high;
+    low = model.counter_word(counter, 1'b0);
+    high = model.counter_word(counter, 1'b1);
+    if (value[30:16] != 0 || value[31] < low[31] || value[31] > high[31] ||
+        (count_known && (value[15:0] < low[15:0] || value[15:0] > high[15:0])))
+      fail($sformatf("%s: %s reads %08h, expected %08h to %08h%s", where, counter_name(counter),
+                     value, low, high, count_known ? "" : " in bits 31:16"));
+  endfunction
+
   task automatic check_counters(string where);
     bit [31:0] value;
     bit [3:0]  status_low;
     bit [3:0]  status_high;
-    int        low;
-    int        high;
-    string     names[COUNTERS];
-    names = '{"FRAME_ERR", "NOSLOT_ERR", "RESET_LOST", "RESET_CLOSE", "PACKETS"};
     status_low = '0;
     status_high = '0;
     for (int i = 0; i < COUNTERS; i++) begin
       axil_read(ADDR_COUNTERS + 12'(4 * i), value);
-      low = model.count_low[i];
-      high = model.count_high[i];
-      if (i == PACKETS) begin
-        low = low % 65536;
-        high = high % 65536;
-      end else begin
-        if (low > 65535) low = 65535;
-        if (high > 65535) high = 65535;
-      end
-      if (value[31:16] != 0 || int'(value) < low || int'(value) > high)
-        fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, names[i], value, low, high));
+      check_counter_read(where, counter_e'(i), value);
       if (i < 4) begin
-        status_low[i] = low != 0;
-        status_high[i] = high != 0;
+        status_low[i] = model.count_low[i] != 0;
+        status_high[i] = model.count_high[i] != 0;
       end
     end
     axil_read(ADDR_FRAME_SIDE, value);
@@ -993,7 +1003,7 @@ module sourwood_xse_tb;
       "axil_reset":   begin cycle_limit = cycle + 30000;  test_axil_reset();   end
       "reset_edges":  begin cycle_limit = cycle + 20000;  test_reset_edges();  end
       "enable":       begin cycle_limit = cycle + 30000;  test_enable();       end
-      "registers":    begin cycle_limit = cycle + 30000;  test_registers();    end
+      "registers":    begin cycle_limit = cycle + 200000; test_registers();    end
       "framing":      begin cycle_limit = cycle + 30000;  test_framing();      end
       "stale_prediction": begin cycle_limit = cycle + 20000; test_stale_prediction(); end
       default:        fail({"unknown test ", test_name});
diff --git a/tb/xse_tests.svh b/tb/xse_tests.svh
index f7c4485..c2afa2f 100644
--- a/tb/xse_tests.svh
+++ b/tb/xse_tests.svh
@@ -216,8 +216,9 @@
       fail($sformatf("%s: model counts FRAME_ERR %0d to %0d, the case expects %0d", where,
                      model.count_low[FRAME_ERR], model.count_high[FRAME_ERR], count));
     axil_read(ADDR_COUNTERS, value);
-    if (value != 32'(count))
-      fail($sformatf("%s: FRAME_ERR %0d, expected %0d", where, value, count));
+    if (value != model.counter_word(FRAME_ERR, 1'b0))
+      fail($sformatf("%s: FRAME_ERR reads %08h, expected %08h", where, value,
+                     model.counter_word(FRAME_ERR, 1'b0)));
   endtask
 
   // A write of all ones and a read of FRAME_ERR_SIDE, both offered from now
@@ -916,6 +917,7 @@
   task automatic lost_case_begin();
     bit [31:0] value;
     axil_read(ADDR_COUNTERS + 12'(4 * RESET_LOST), value);
+    check_counter_read("lost case start", RESET_LOST, value);
     lost_before = int'(value);
     lost_model_before = model.count_low[RESET_LOST];
   endtask
@@ -929,6 +931,7 @@
     release_core_reset(4, 1'b0);
     drain(name);
     axil_read(ADDR_COUNTERS + 12'(4 * RESET_LOST), value);
+    check_counter_read(name, RESET_LOST, value);
     measured = int'(value) - lost_before;
     counted = model.count_low[RESET_LOST] - lost_model_before;
     $display("LOST case=%s edge=%0d packets=%0d counted=%0d measured=%0d", name,
@@ -1071,6 +1074,7 @@
       link_pause = 1'b0;
       lost_case_begin();
       axil_read(ADDR_COUNTERS + 12'(4 * NOSLOT_ERR), value);
+      check_counter_read(name, NOSLOT_ERR, value);
       noslot_before = int'(value);
       for (int p = 0; p < 4; p++)
         queue_plain(LOST_ENTRY + p, 1, 1'(vpred));
@@ -1086,6 +1090,7 @@
       tready_percent = 100;
       lost_case_end(name, 3);
       axil_read(ADDR_COUNTERS + 12'(4 * NOSLOT_ERR), value);
+      check_counter_read(name, NOSLOT_ERR, value);
       $display("NOSLOT case=%s rose=%0d", name, int'(value) - noslot_before);
     end
 
@@ -1604,8 +1609,10 @@
       bit [31:0] first_value;
       longint    first_at;
       axil_read(ADDR_COUNTERS + 12'h4, first_value);
+      check_counter_read("increment rate", NOSLOT_ERR, first_value, 1'b0);
       first_at = last_ar_cycle;
       axil_read(ADDR_COUNTERS + 12'h4, value);
+      check_counter_read("increment rate", NOSLOT_ERR, value, 1'b0);
       steady = (value - first_value) == 2 * (last_ar_cycle - first_at);
       step($sformatf("NOSLOT_ERR grew by %0d in %0d axil_clk cycles", value - first_value,
                      last_ar_cycle - first_at));
@@ -1619,6 +1626,7 @@
         axil_write(ADDR_COUNTERS + 12'h4, 32'h0);
         axil_read(ADDR_COUNTERS + 12'h4, value);
       join
+      check_counter_read("clear meets increment", NOSLOT_ERR, value, 1'b0);
       trials++;
       step($sformatf("clear meets increment: read %0d, %0d beats accepted so far", value, link_beats));
       if (value == 1) ones++;
@@ -1638,6 +1646,8 @@
     expect_write(ADDR_COUNTERS + 12'h4, 32'h0);
     model.clear_counter(NOSLOT_ERR);
     check_counters("registers");
+
+    counter_overflow();
   endtask
 
   // Second write and read wait for the first response to be taken
@@ -1724,6 +1734,267 @@
     expect_write(ADDR_IRQ_ENABLE, 32'h0);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Counter overflow
+  // --------------------------------------------------------------------------
+  // Every beat here is on entry 44 or 45 (stream 7, component 1), neither of
+  // which has a valid slot entry, so that a band line with vpred counts in
+  // NOSLOT_ERR.
+  localparam bit [31:0] COUNT_TOP  = 32'h0000_FFFF;
+  localparam bit [31:0] OVERFLOWED = 32'h8000_FFFF;
+
+  typedef enum int {NOSLOT_EVENT, LOST_ONE, LOST_TWO} overflow_event_e;
+
+  function automatic bit [11:0] counter_address(counter_e counter);
+    return ADDR_COUNTERS + 12'(4 * int'(counter));
+  endfunction
+
+  function automatic int counted(counter_e counter);
+    return model.count_low[counter];
+  endfunction
+
+  function automatic beat_t overflow_beat(input int band, input bit vpred, input bit first,
+                                          input bit last, input bit line = 1'b0);
+    return beat_t'({make_side(3'd7, 2'd1, line, 5'(band), 4'd0, vpred, 1'b1, 1, last, first),
+                    256'h0});
+  endfunction
+
+  // The model must hold exactly the value that the case was built for
+  task automatic expect_counter(input string where, input counter_e counter,
+                                input bit [31:0] expected);
+    bit [31:0] value;
+    if (model.counter_word(counter, 1'b0) != expected || model.counter_word(counter, 1'b1) != expected)
+      fail($sformatf("%s: model gives %s %08h to %08h, the case expects %08h", where,
+                     counter_name(counter), model.counter_word(counter, 1'b0),
+                     model.counter_word(counter, 1'b1), expected));
+    axil_read(counter_address(counter), value);
+    if (value != expected || last_resp != OKAY)
+      fail($sformatf("%s: %s reads %08h resp %0d, expected %08h", where, counter_name(counter),
+                     value, last_resp, expected));
+  endtask
+
+  // rst_n pulses of three cycles low and three high, with single-beat packets
+  // waiting on the link. After each release two packets take the buffer
+  // halves and a third is taken into the link register at the asserting
+  // edge, so every reset loses three. The first two have vpred set and also
+  // count in NOSLOT_ERR. The third has it clear, because the count of a first
+  // beat taken at the asserting edge is left open. The second is on the
+  // other line, since a first beat of the entry that is leaving the link
+  // register would drop coef_ready for a cycle.
+  task automatic lose_packets(input int packets);
+    int bursts;
+    int whole;
+
+    bursts = (packets + 2) / 3;
+    whole = 3 * (packets / 3);
+    for (int i = 0; i < packets; i++)
+      link_queue.push_back(overflow_beat(0, i < whole && i % 3 != 2, 1'b1, 1'b1, i % 3 == 1));
+    link_pause = 1'b1;
+    @(posedge clk);
+    #(period_ns * 0.3);
+    for (int i = 0; i <= bursts; i++) begin
+      rst_n = 1'b0;
+      repeat (3) @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      link_pause = 1'b0;
+      repeat (3) @(posedge clk);
+      #(period_ns * 0.3);
+    end
+    if (link_queue.size() > 0 || coef_valid)
+      fail($sformatf("%0d packets of the reset bursts not taken", link_queue.size()));
+    wait_cycles(40);
+  endtask
+
+  // Packets of up to 32 band lines of one group, with vpred: a NOSLOT_ERR
+  // count every cycle
+  task automatic noslot_lines(input int lines);
+    for (int i = 0; i < lines; i++)
+      link_queue.push_back(overflow_beat(i % 32, 1'b1, i % 32 == 0, i % 32 == 31 || i == lines - 1));
+    drain("band lines without a slot", 2 * lines + 1000);
+  endtask
+
+  // One event placed against a read or a clear of its counter. A read whose
+  // address is taken at edge r returns the value of edge r + 4 before that
+  // edge's update, and a clear written at edge h lands at h + 5. The event
+  // counts offset edges after that edge. A beat lifted from link_pause after
+  // edge e counts at e + 4, and a reset whose pin falls after edge e adds
+  // its lost packets at e + 3.
+  task automatic event_at_access(input string where, input overflow_event_e kind,
+                                 input bit clear, input int offset, output bit [31:0] value);
+    counter_e counter;
+    int       lead;
+    int       resets;
+    int       added;
+    longint   access_edge;
+    longint   count_edge;
+
+    counter = kind == NOSLOT_EVENT ? NOSLOT_ERR : RESET_LOST;
+    added = kind == LOST_TWO ? 2 : 1;
+    link_pause = 1'b1;
+    for (int i = 0; i < added; i++)
+      link_queue.push_back(overflow_beat(0, kind == NOSLOT_EVENT, 1'b1, 1'b1, 1'(i)));
+    lead = (clear ? 7 : 6) + offset;
+    resets = core_resets;
+    value = '0;
+
+    @(posedge axil_clk);
+    fork
+      if (clear)
+        axil_write(counter_address(counter), 32'h0, 4'h1);
+      else
+        axil_read(counter_address(counter), value);
+      if (kind == NOSLOT_EVENT)
+        release_link(lead - 4);
+      else begin
+        release_link(0);
+        repeat (lead - 3) @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b0;
+        repeat (3) @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+      end
+    join
+    if (kind != NOSLOT_EVENT) begin
+      wait (core_sync_n);
+      if (core_resets != resets + 1)
+        fail({where, ": the core reset was not seen"});
+    end
+    drain(where);
+
+    access_edge = clear ? last_write_edge + 5 : last_ar_edge + 4;
+    count_edge = kind == NOSLOT_EVENT ? link_last_accept + 2 : core_reset_edge + 1;
+    if (count_edge - access_edge != offset)
+      fail($sformatf("%s: counted at edge %0d, %0d edges from the %s, expected %0d", where,
+                     count_edge, count_edge - access_edge, clear ? "clear" : "read", offset));
+
+    // The model counted the event before the clear, which keeps it
+    if (clear) begin
+      model.clear_counter(counter);
+      if (offset >= 0)
+        model.bump(counter, added, added);
+    end
+  endtask
+
+  // rst_n alone with flags set: one packet lost, another offered through the
+  // reset and taken in the first cycle after the release, and a read whose
+  // address is taken in that cycle too
+  task automatic core_reset_with_flags();
+    bit [31:0] value;
+    int        resets;
+    longint    release_edge;
+
+    link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1));
+    while (link_queue.size() > 0 || coef_valid) @(posedge clk);
+    resets = core_resets;
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    wait_core_reset(resets);
+    link_queue.push_back(overflow_beat(0, 1'b1, 1'b1, 1'b1));
+    repeat (3) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    wait (core_sync_n);
+    release_edge = cycle;
+    axil_read(counter_address(NOSLOT_ERR), value);
+    if (value != OVERFLOWED || last_ar_edge > release_edge + 2)
+      fail($sformatf("rst_n with flags set: NOSLOT_ERR read %08h at edge %0d, released at %0d",
+                     value, last_ar_edge, release_edge));
+    if (link_last_accept != release_edge + 1)
+      fail($sformatf("rst_n with flags set: beat taken at edge %0d, released at %0d",
+                     link_last_accept, release_edge));
+    drain("rst_n with flags set");
+  endtask
+
+  // axil_rst_n alone, its pin rising between axil_clk edges, and a read of a
+  // counter whose address arrives in the first cycle after the release
+  task automatic register_reset_with_flags();
+    bit [31:0] value;
+
+    @(posedge axil_clk);
+    #(period_ns * 0.5);
+    axil_rst_n = 1'b0;
+    repeat (6) @(posedge axil_clk);
+    #(period_ns * 1.5);
+    axil_rst_n = 1'b1;
+    repeat (2) @(posedge axil_clk);
+    axil_read(counter_address(NOSLOT_ERR), value);
+    if (value != 32'h0 || last_resp != OKAY)
+      fail($sformatf("first cycle after axil_rst_n: NOSLOT_ERR reads %08h resp %0d", value,
+                     last_resp));
+    for (int i = 0; i < COUNTERS; i++)
+      expect_counter("after axil_rst_n", counter_e'(i), 32'h0);
+  endtask
+
+  task automatic counter_overflow();
+    bit [31:0] value;
+
+    tready_percent = 100;
+    clear_counters();
+
+    // RESET_LOST to 0xFFFE in resets of three lost packets, then each add
+    step("RESET_LOST run up");
+    lose_packets(65534);
+    expect_counter("RESET_LOST run up", RESET_LOST, 32'h0000_FFFE);
+    lose_packets(0);
+    expect_counter("RESET_LOST 0xFFFE, reset losing nothing", RESET_LOST, 32'h0000_FFFE);
+    event_at_access("RESET_LOST 0xFFFE add 1", LOST_ONE, 1'b0, 0, value);
+    if (value != 32'h0000_FFFE)
+      fail($sformatf("RESET_LOST read at its counting edge: %08h, expected 0000fffe", value));
+    expect_counter("RESET_LOST at 0xFFFF", RESET_LOST, COUNT_TOP);
+    event_at_access("RESET_LOST 0xFFFF add 2", LOST_TWO, 1'b0, 0, value);
+    if (value != COUNT_TOP)
+      fail($sformatf("RESET_LOST read at the edge that sets its flag: %08h, expected 0000ffff",
+                     value));
+    expect_counter("RESET_LOST overflow", RESET_LOST, OVERFLOWED);
+    for (int added = 1; added <= 3; added++) begin
+      lose_packets(added);
+      expect_counter($sformatf("RESET_LOST saturated, add %0d", added), RESET_LOST, OVERFLOWED);
+    end
+    check_counters("RESET_LOST overflow");
+
+    // NOSLOT_ERR on from the counts of the bursts to 0xFFFE in band lines,
+    // then set with a read one axil_clk cycle after the setting edge
+    step("NOSLOT_ERR run up");
+    noslot_lines(65534 - counted(NOSLOT_ERR));
+    expect_counter("NOSLOT_ERR run up", NOSLOT_ERR, 32'h0000_FFFE);
+    event_at_access("NOSLOT_ERR 0xFFFE add 1", NOSLOT_EVENT, 1'b0, 0, value);
+    if (value != 32'h0000_FFFE)
+      fail($sformatf("NOSLOT_ERR read at its counting edge: %08h, expected 0000fffe", value));
+    expect_counter("NOSLOT_ERR at 0xFFFF", NOSLOT_ERR, COUNT_TOP);
+    wait_cycles(20);
+    expect_counter("NOSLOT_ERR at 0xFFFF, idle", NOSLOT_ERR, COUNT_TOP);
+    event_at_access("NOSLOT_ERR 0xFFFF add 1", NOSLOT_EVENT, 1'b0, -2, value);
+    if (value != OVERFLOWED)
+      fail($sformatf("NOSLOT_ERR read one cycle after the edge that sets its flag: %08h, expected 8000ffff",
+                     value));
+    expect_counter("NOSLOT_ERR overflow", NOSLOT_ERR, OVERFLOWED);
+    noslot_lines(1);
+    expect_counter("NOSLOT_ERR saturated", NOSLOT_ERR, OVERFLOWED);
+    check_counters("two flags set");
+
+    // rst_n alone and writes without strobes leave the flags
+    step("two flags set");
+    core_reset_with_flags();
+    for (int i = NOSLOT_ERR; i <= RESET_LOST; i++) begin
+      expect_write(counter_address(counter_e'(i)), 32'h0, 4'h0);
+      expect_counter("written with no strobe", counter_e'(i), OVERFLOWED);
+    end
+
+    // A clear of the saturated RESET_LOST at an edge where it counts again:
+    // the clear wins, so the count is the one of that edge and the flag is 0
+    event_at_access("RESET_LOST overflow and clear", LOST_ONE, 1'b1, 0, value);
+    expect_counter("RESET_LOST overflow and clear", RESET_LOST, 32'h1);
+    check_counters("RESET_LOST cleared");
+
+    // axil_rst_n with the NOSLOT_ERR flag set
+    register_reset_with_flags();
+    check_counters("axil_rst_n with a flag set");
+    write_ctrl(1'b1, 1'b1);
+    step("overflow done");
+  endtask
+
   // --------------------------------------------------------------------------
   // framing: every rule broken, the counters, the recovery
   // --------------------------------------------------------------------------
diff --git a/tests/cases/mutants/07_read_bit_30.patch b/tests/cases/mutants/07_read_bit_30.patch
index c521df9..747a4ad 100644
--- a/tests/cases/mutants/07_read_bit_30.patch
+++ b/tests/cases/mutants/07_read_bit_30.patch
@@ -1,7 +1,7 @@
 Hand mutant 7: read word of FRAME_ERR_SIDE with bit 30 set
 --- a/rtl/xse_regs.sv
 +++ b/rtl/xse_regs.sv
-@@ -331,7 +331,7 @@
+@@ -336,7 +336,7 @@
        ADDR_STATUS:     read_value = {29'd0, stream_open, busy, core_reset};
        ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
        ADDR_IRQ_STATUS: read_value = {28'd0, error_nonzero};
@@ -9,4 +9,4 @@ Hand mutant 7: read word of FRAME_ERR_SIDE with bit 30 set
 +      ADDR_FRAME_SIDE: read_value = {frame_side_valid, 7'h40, frame_side};
        default: begin
          for (int i = 0; i < COUNTERS; i++) begin
-           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}} & {16'd0, counter[i]});
+           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
diff --git a/tests/cases/mutants/16_flag_never_set.patch b/tests/cases/mutants/16_flag_never_set.patch
new file mode 100644
index 0000000..3b84a81
--- /dev/null
+++ b/tests/cases/mutants/16_flag_never_set.patch
@@ -0,0 +1,12 @@
+Hand mutant 16: the overflow flags are never set
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= overflow[i] && !pulse[i];
+       end
+     end
+   end
diff --git a/tests/cases/mutants/17_flag_set_at_top.patch b/tests/cases/mutants/17_flag_set_at_top.patch
new file mode 100644
index 0000000..d164eda
--- /dev/null
+++ b/tests/cases/mutants/17_flag_set_at_top.patch
@@ -0,0 +1,12 @@
+Hand mutant 17: a flag is set one count early, when its counter reaches 0xFFFF
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= (overflow[i] && !pulse[i]) || (sum[i] >= 17'h0FFFF);
+       end
+     end
+   end
diff --git a/tests/cases/mutants/18_flag_not_sticky.patch b/tests/cases/mutants/18_flag_not_sticky.patch
new file mode 100644
index 0000000..7416724
--- /dev/null
+++ b/tests/cases/mutants/18_flag_not_sticky.patch
@@ -0,0 +1,12 @@
+Hand mutant 18: a flag follows the overflow of its cycle instead of holding until the clear
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= sum[i][16];
+       end
+     end
+   end
diff --git a/tests/cases/mutants/19_flag_kept_by_clear.patch b/tests/cases/mutants/19_flag_kept_by_clear.patch
new file mode 100644
index 0000000..f8ef509
--- /dev/null
+++ b/tests/cases/mutants/19_flag_kept_by_clear.patch
@@ -0,0 +1,12 @@
+Hand mutant 19: the counter clear leaves the flag set
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= overflow[i] || sum[i][16];
+       end
+     end
+   end
diff --git a/tests/cases/mutants/20_flag_cleared_by_core_reset.patch b/tests/cases/mutants/20_flag_cleared_by_core_reset.patch
new file mode 100644
index 0000000..f002bd1
--- /dev/null
+++ b/tests/cases/mutants/20_flag_cleared_by_core_reset.patch
@@ -0,0 +1,12 @@
+Hand mutant 20: the core reset clears every flag, as axil_rst_n does
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= (overflow[i] && !pulse[i] && !core_reset) || sum[i][16];
+       end
+     end
+   end
diff --git a/tests/cases/mutants/21_flag_reset_removed.patch b/tests/cases/mutants/21_flag_reset_removed.patch
new file mode 100644
index 0000000..e7b78e2
--- /dev/null
+++ b/tests/cases/mutants/21_flag_reset_removed.patch
@@ -0,0 +1,11 @@
+Hand mutant 21: axil_rst_n leaves the flags as they are
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -283,7 +283,6 @@
+     for (int i = 0; i < COUNTERS; i++) begin
+       if (!axil_rst_n) begin
+         counter[i]  <= 16'd0;
+-        overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+         overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
diff --git a/tests/cases/mutants/22_lost_add_two_missed.patch b/tests/cases/mutants/22_lost_add_two_missed.patch
new file mode 100644
index 0000000..40d3bb3
--- /dev/null
+++ b/tests/cases/mutants/22_lost_add_two_missed.patch
@@ -0,0 +1,12 @@
+Hand mutant 22: a RESET_LOST sum past 0xFFFF from an add of 2 does not set the flag
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= (overflow[i] && !pulse[i]) || (sum[i][16] && increment[i] != 2'd2);
+       end
+     end
+   end
diff --git a/tests/cases/mutants/23_packets_flag_missing.patch b/tests/cases/mutants/23_packets_flag_missing.patch
new file mode 100644
index 0000000..bef43b4
--- /dev/null
+++ b/tests/cases/mutants/23_packets_flag_missing.patch
@@ -0,0 +1,12 @@
+Hand mutant 23: PACKETS reads 0 in bit 31 after a wrap
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -340,7 +340,7 @@
+       default: begin
+         for (int i = 0; i < COUNTERS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
+-                                     & {overflow[i], 15'd0, counter[i]});
++                                     & {overflow[i] && (i != COUNTERS - 1), 15'd0, counter[i]});
+         end
+         for (int i = 0; i < SLOTS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
diff --git a/tests/cases/mutants/24_flag_in_bit_30.patch b/tests/cases/mutants/24_flag_in_bit_30.patch
new file mode 100644
index 0000000..68f996c
--- /dev/null
+++ b/tests/cases/mutants/24_flag_in_bit_30.patch
@@ -0,0 +1,12 @@
+Hand mutant 24: the flags read in bit 30 instead of bit 31
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -340,7 +340,7 @@
+       default: begin
+         for (int i = 0; i < COUNTERS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
+-                                     & {overflow[i], 15'd0, counter[i]});
++                                     & {1'b0, overflow[i], 14'd0, counter[i]});
+         end
+         for (int i = 0; i < SLOTS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
diff --git a/tests/cases/mutants/25_flags_swapped.patch b/tests/cases/mutants/25_flags_swapped.patch
new file mode 100644
index 0000000..72988d7
--- /dev/null
+++ b/tests/cases/mutants/25_flags_swapped.patch
@@ -0,0 +1,12 @@
+Hand mutant 25: FRAME_ERR and NOSLOT_ERR read each other's flag
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -340,7 +340,7 @@
+       default: begin
+         for (int i = 0; i < COUNTERS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
+-                                     & {overflow[i], 15'd0, counter[i]});
++                                     & {overflow[i < 2 ? 1 - i : i], 15'd0, counter[i]});
+         end
+         for (int i = 0; i < SLOTS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
diff --git a/tests/cases/mutants/26_clear_cycle_sets_flag.patch b/tests/cases/mutants/26_clear_cycle_sets_flag.patch
new file mode 100644
index 0000000..aa97920
--- /dev/null
+++ b/tests/cases/mutants/26_clear_cycle_sets_flag.patch
@@ -0,0 +1,12 @@
+Hand mutant 26: the flag is taken from the sum before the clear, so an overflow in the clearing cycle sets it
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -286,7 +286,7 @@
+         overflow[i] <= 1'b0;
+       end else begin
+         counter[i]  <= counter_next[i];
+-        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
++        overflow[i] <= (overflow[i] && !pulse[i]) || ({1'b0, counter[i]} + 17'(increment[i]) > 17'h0FFFF);
+       end
+     end
+   end
diff --git a/tests/cases/mutants/27_flag_in_bit_16.patch b/tests/cases/mutants/27_flag_in_bit_16.patch
new file mode 100644
index 0000000..1bf03c2
--- /dev/null
+++ b/tests/cases/mutants/27_flag_in_bit_16.patch
@@ -0,0 +1,12 @@
+Hand mutant 27: the flags also read in bit 16, which must be 0
+--- a/rtl/xse_regs.sv
++++ b/rtl/xse_regs.sv
+@@ -340,7 +340,7 @@
+       default: begin
+         for (int i = 0; i < COUNTERS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
+-                                     & {overflow[i], 15'd0, counter[i]});
++                                     & {overflow[i], 14'd0, overflow[i], counter[i]});
+         end
+         for (int i = 0; i < SLOTS; i++) begin
+           read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
diff --git a/tests/cases/mutants/survivors b/tests/cases/mutants/survivors
new file mode 100644
index 0000000..1412883
--- /dev/null
+++ b/tests/cases/mutants/survivors
@@ -0,0 +1,4 @@
+# ============================================================================
+# survivors : hand mutants that the testbench cannot kill
+# ============================================================================
+23_packets_flag_missing PACKETS sets its flag only after 65,536 whole packets, and a packet takes about 9.5 clk cycles, so a wrap needs some 620,000 cycles, far beyond the time of the bench
