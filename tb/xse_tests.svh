// ============================================================================
// xse_tests.svh : runs of the testbench, included in its module
// ============================================================================

  // --------------------------------------------------------------------------
  // Common tasks
  // --------------------------------------------------------------------------
  task automatic queue_line(input int stream, input int component, input int line,
                            input xse_layout layout);
    stimulus.packet(link_queue, stream, component, line, layout);
  endtask

  task automatic wait_open_beats(input int beats, input int limit = 20000);
    longint start;
    start = cycle;
    while (!(model.packet_open() && model.open_beats() >= beats) && cycle - start < limit)
      @(posedge clk);
    if (cycle - start >= limit)
      fail($sformatf("no packet reached %0d accepted beats", beats));
  endtask

  // Sampled at the third rising edge after a release between edges
  task automatic expect_core_ready_after_release(input bit close);
    repeat (2) @(posedge clk);
    @(posedge clk);
    if (coef_ready !== 1'b1)
      fail("coef_ready not high in the first cycle after the core reset was released");
    if (close && m_axis_tvalid !== 1'b1)
      fail("closing beat not offered in the first cycle after the core reset was released");
  endtask

  // The model takes the reset when the synchronizer asserts it
  task automatic wait_core_reset(input int resets);
    wait (core_resets != resets);
  endtask

  task automatic wait_register_reset(input int resets);
    wait (register_resets != resets);
  endtask

  // rst_n alone, asserted and released between clock edges
  task automatic pulse_core_reset(input int cycles, input bit read_status = 1'b1);
    int resets;

    @(posedge clk);
    #(period_ns * 0.4);
    resets = core_resets;
    rst_n = 1'b0;
    wait_core_reset(resets);
    release_core_reset(cycles, read_status);
  endtask

  task automatic release_core_reset(input int cycles, input bit read_status = 1'b1);
    bit        close;
    bit [31:0] status;

    close = expect_close;
    if (read_status) begin
      axil_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1 || status[1] !== 1'b0)
        fail($sformatf("STATUS %08h in core reset", status));
    end
    wait_cycles(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    expect_core_ready_after_release(close);
  endtask

  // rst_n falls a few picoseconds before the edge that takes a stream beat,
  // with beats_left beats of its packet still to go including this one.
  localparam realtime EDGE_LEAD = 0.003;

  task automatic core_reset_at_stream_beat(input int beats_left);
    int resets;
    int tries;

    tready_percent = 100;
    tries = 0;
    do begin
      @(negedge clk);
      tries++;
    end while (!(m_axis_tvalid && m_axis_tready && !expect_close &&
                 stream_beats_left() == beats_left) && tries < 20000);
    if (tries >= 20000) begin
      fail($sformatf("no stream beat with %0d beats left", beats_left));
      return;
    end
    #(period_ns / 2.0 - EDGE_LEAD);
    resets = core_resets;
    rst_n = 1'b0;
    @(posedge clk);
    if (m_axis_tvalid !== 1'b1)
      fail("stream beat withdrawn before the first edge after rst_n fell");
    wait_core_reset(resets);
    step($sformatf("stream reset with %0d beats left, closing beat %0b", beats_left, expect_close));
    release_core_reset(4, 1'b0);
  endtask

  // The same on the link, with the beat on offer the last of its packet or
  // one in the middle
  task automatic core_reset_at_link_beat(input bit last_beat);
    int resets;
    int tries;

    tries = 0;
    do begin
      @(negedge clk);
      tries++;
    end while (!(coef_valid && coef_ready && link_queue.size() > 0 && model.packet_open() &&
                 side_packet_last(link_queue[0].side) == last_beat) && tries < 20000);
    if (tries >= 20000) begin
      fail("no link beat on offer with coef_ready high");
      return;
    end
    #(period_ns / 2.0 - EDGE_LEAD);
    resets = core_resets;
    rst_n = 1'b0;
    @(posedge clk);
    if (coef_ready !== 1'b1)
      fail("coef_ready fell before the first edge after rst_n fell");
    wait_core_reset(resets);
    step($sformatf("link reset at a beat with packet_last %0b, edge %0d", last_beat,
                   core_reset_edge));
    release_core_reset(4, 1'b0);
  endtask

  // axil_rst_n falls a few picoseconds before the axil_clk edge offset edges
  // after a read address handshake. The read is answered when its rvalid
  // rises before the synchronized reset, at offset 2 and later. At offsets
  // -1 to 1 the handshake still happens and the reset cuts the read, and at
  // -2 the address waits for the release.
  task automatic register_reset_at_read(input int offset);
    int ar_before;
    int r_before;
    int ar_at_reset;
    int r_at_reset;
    int resets;

    ar_before = ar_handshakes;
    r_before = r_handshakes;
    s_axil_rready <= #(DRIVE_SKEW) 1'b1;
    resets = register_resets;
    @(posedge axil_clk);
    fork
      begin
        repeat (3) @(posedge axil_clk);
        s_axil_araddr <= #(DRIVE_SKEW) ADDR_ID;
        s_axil_arvalid <= #(DRIVE_SKEW) 1'b1;
        @(posedge axil_clk);
        while (!s_axil_arready) @(posedge axil_clk);
        s_axil_arvalid <= #(DRIVE_SKEW) 1'b0;
        s_axil_araddr <= #(DRIVE_SKEW) 12'($urandom);
      end
      begin
        repeat (3 + offset) @(posedge axil_clk);
        @(negedge axil_clk);
        @(negedge clk);
        #(period_ns / 2.0 - EDGE_LEAD);
        axil_rst_n = 1'b0;
        wait_register_reset(resets);
        ar_at_reset = ar_handshakes - ar_before;
        r_at_reset = r_handshakes - r_before;
        repeat (4) @(posedge axil_clk);
        #(period_ns * 0.5);
        axil_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge axil_clk);
    s_axil_rready <= #(DRIVE_SKEW) 1'b0;

    if (offset >= 2) begin
      if (ar_at_reset != 1 || r_at_reset != 1 || r_last_data != ID_VALUE)
        fail($sformatf("reset %0d edges after a read address: %0d reads and %0d responses before it, expected one of each",
                       offset, ar_at_reset, r_at_reset));
    end else if (offset >= -1) begin
      if (ar_at_reset != 1)
        fail($sformatf("reset %0d edges after a read address: the address handshake was not taken",
                       offset));
      if (r_handshakes != r_before)
        fail($sformatf("reset %0d edges after a read address: a read cut by the reset was answered",
                       offset));
    end else begin
      if (ar_at_reset != 0 || ar_handshakes - ar_before != 1 || r_handshakes - r_before != 1)
        fail($sformatf("read address held through the reset: %0d reads before it, %0d reads and %0d responses in all",
                       ar_at_reset, ar_handshakes - ar_before, r_handshakes - r_before));
    end
  endtask

  // --------------------------------------------------------------------------
  // FRAME_ERR_SIDE
  // --------------------------------------------------------------------------
  function automatic bit [31:0] side_word(input bit [23:0] side);
    return {1'b1, 7'd0, side};
  endfunction

  task automatic clear_frame_err();
    expect_write(ADDR_COUNTERS, 32'h0, 4'h1);
    model.clear_counter(FRAME_ERR);
  endtask

  // The value that the case was built for, which the model must give too
  task automatic expect_frame_side(input string where, input bit [31:0] expected);
    bit [31:0] value;
    if (model.frame_err_side() != expected)
      fail($sformatf("%s: model gives FRAME_ERR_SIDE %08h, the case expects %08h", where,
                     model.frame_err_side(), expected));
    axil_read(ADDR_FRAME_SIDE, value);
    if (value != expected || last_resp != OKAY)
      fail($sformatf("%s: FRAME_ERR_SIDE %08h resp %0d, expected %08h resp 0", where, value,
                     last_resp, expected));
  endtask

  task automatic expect_frame_err(input string where, input int count);
    bit [31:0] value;
    if (model.count_low[FRAME_ERR] != count || model.count_high[FRAME_ERR] != count)
      fail($sformatf("%s: model counts FRAME_ERR %0d to %0d, the case expects %0d", where,
                     model.count_low[FRAME_ERR], model.count_high[FRAME_ERR], count));
    axil_read(ADDR_COUNTERS, value);
    if (value != model.counter_word(FRAME_ERR, 1'b0))
      fail($sformatf("%s: FRAME_ERR reads %08h, expected %08h", where, value,
                     model.counter_word(FRAME_ERR, 1'b0)));
  endtask

  // A write of all ones and a read of FRAME_ERR_SIDE, both offered from now
  // and taken at the next axil_clk edge. The write is performed first and
  // ignored, and the read gives expected.
  task automatic access_frame_side(input string where, input bit [31:0] expected);
    bit [31:0] value;
    bit [1:0]  write_resp;
    bit [1:0]  read_resp;
    longint    edge_due;

    edge_due = cycle + (axil_clk ? 2 : 1);
    fork
      begin
        axil_write(ADDR_FRAME_SIDE, 32'hFFFF_FFFF);
        write_resp = last_resp;
      end
      begin
        axil_read(ADDR_FRAME_SIDE, value);
        read_resp = last_resp;
      end
    join
    if (last_write_edge != edge_due || last_ar_edge != edge_due)
      fail($sformatf("%s: write taken at edge %0d and read at %0d, expected both at %0d", where,
                     last_write_edge, last_ar_edge, edge_due));
    if (write_resp != OKAY || read_resp != OKAY || value != expected)
      fail($sformatf("%s: FRAME_ERR_SIDE write resp %0d, read %08h resp %0d, expected OKAY and %08h",
                     where, write_resp, value, read_resp, expected));
    expect_frame_side({where, ", after the write"}, expected);
  endtask

  // A packet of one entry whose beat index breaks F2, by its stream
  function automatic bit [23:0] queue_stream_change(input int entry, input int index);
    beat_t beats[$];
    xse_layout layout;
    layout = new();
    layout.add(2, 1, 1'b0, 4 * (index + 3), 3, 1);
    stimulus.packet(beats, entry / 6, (entry % 6) / 2, entry % 2, layout);
    beats[index].side[2:0] = beats[index].side[2:0] + 3'd1;
    foreach (beats[i]) link_queue.push_back(beats[i]);
    return beats[index].side;
  endfunction

  // --------------------------------------------------------------------------
  // workload: two 8K streams, three components, one-line precincts
  // --------------------------------------------------------------------------
  localparam int UNEVEN_LUMA   = 10;
  localparam int UNEVEN_CHROMA = 4;

  task automatic test_workload();
    int        rate;
    int        slot;
    int        first;

    standard_setup();
    stimulus.dense_signs = 1;
    tready_percent = 100;
    link_gap_percent = 0;
    slot = 0;
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++) begin
        write_slot(entry_of(3'(s), 2'(c), 1'b0), 1'b1, slot);
        slot += 4;
      end
    expect_write(ADDR_IRQ_ENABLE, 32'hF);
    irq_enable_value = 32'hF;

    // The first round has nothing to predict from and runs above the load,
    // so the window opens two packets into the second round.
    for (int p = 0; p < 14; p++)
      queue_line((p / 3) % 2, p % 3, 0, layout_8k(6, 1, 1'b1));

    drain("workload", 30000);
    rate = coefficients_per_kcycle(8, 13);
    $display("workload: %0.2f coded bits a coefficient over packets 8 to 12",
             bits_per_coefficient(8, 13));
    for (int i = 8; i < 13; i++)
      $display("workload: packet %0d, %0.2f bits a coefficient, accepted from cycle %0d", i,
               bits_per_coefficient(i, i + 1), start_cycle[i]);
    $display("FIGURE coef_per_kcycle %0d", rate);
    if (rate < 13271)
      $display("note: below the 13,271 coefficients a kilocycle that two 8K streams need");
    check_counters("workload");

    // Uneven load: luma well above the average and chroma well below it
    // The lines restart from the new levels, so the window opens once both
    // streams have sent a line at them. Each round is a luma drain and two
    // chroma fills, and must keep the load of two 8K streams.
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < 3; c++)
        stimulus.has_previous[entry_of(3'(s), 2'(c), 1'b0)] = 0;
    first = made_packets.size();
    for (int p = 0; p < 15; p++)
      queue_line((p / 3) % 2, p % 3, 0, p % 3 == 0 ? layout_8k(UNEVEN_LUMA, 1, 1'b1)
                                                  : layout_8k(UNEVEN_CHROMA, 1, 1'b1));
    drain("uneven", 30000);
    rate = coefficients_per_kcycle(first + 6, first + 12);
    for (int i = first + 6; i < first + 12; i++)
      $display("uneven: packet %0d component %0d, %0.2f bits a coefficient", i,
               made_packets[i].component, bits_per_coefficient(i, i + 1));
    $display("uneven: %0.2f coded bits a coefficient over packets %0d to %0d",
             bits_per_coefficient(first + 6, first + 12), first + 6, first + 11);
    $display("FIGURE uneven_coef_per_kcycle %0d", rate);
    if (rate < 13271)
      fail($sformatf("uneven load at %0d coefficients a kilocycle, below the 13,271 of two 8K streams",
                     rate));
    $display("uneven: sign subpacket pace judged on %0d dense packets", sign_paced);
    if (sign_paced < 12)
      fail($sformatf("sign subpacket pace judged on %0d dense packets only", sign_paced));
    check_counters("uneven");
  endtask

  // --------------------------------------------------------------------------
  // four_k: eight 4K streams, slots for 16 lines
  // --------------------------------------------------------------------------
  task automatic test_four_k();
    int line_number;

    standard_setup();
    stimulus.dense_signs = 1;
    line_number = 0;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 3; c++) begin
        if (line_number < 16)
          write_slot(entry_of(3'(s), 2'(c), 1'b0), 1'b1, 2 * line_number);
        line_number++;
      end
    expect_write(ADDR_IRQ_ENABLE, 32'h2);
    irq_enable_value = 32'h2;

    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 3; c++)
          queue_line(s, c, 0, layout_4k(c == 0 ? 4 : 3, 1, 1'b1));

    drain("four_k", 30000);
    $display("four_k: %0d coefficients a kilocycle over rounds", coefficients_per_kcycle(2, 46));
    if (model.count_low[NOSLOT_ERR] != 2 * 8 * 4)
      fail($sformatf("four_k expects 64 band lines without slot, model counted %0d",
                     model.count_low[NOSLOT_ERR]));
    check_counters("four_k");
  endtask

  // --------------------------------------------------------------------------
  // luma_heavy: luma far above the load, chroma far below
  // --------------------------------------------------------------------------
  task automatic test_luma_heavy();
    int        rate;

    standard_setup();
    stimulus.dense_signs = 1;
    for (int p = 0; p < 15; p++)
      queue_line((p / 3) % 2, p % 3, 0, layout_8k(p % 3 == 0 ? 10 - (p / 3) % 2 : 2 + (p / 3) % 2, 1, 1'b0));

    drain("luma_heavy", 30000);
    rate = coefficients_per_kcycle(3, 9);
    $display("luma_heavy: %0.2f coded bits a coefficient over packets 3 to 8",
             bits_per_coefficient(3, 9));
    for (int i = 3; i < 9; i++)
      $display("luma_heavy: packet %0d component %0d, %0.2f bits a coefficient", i,
               made_packets[i].component, bits_per_coefficient(i, i + 1));
    $display("FIGURE luma_heavy_coef_per_kcycle %0d", rate);
    check_counters("luma_heavy");
  endtask

  // --------------------------------------------------------------------------
  // worst_case: known answers, then full buffers and the fixed latencies
  // --------------------------------------------------------------------------
  task automatic test_worst_case();
    bit [279:0] kat_beats[0:5];
    bit [8:0]   kat_bytes[0:127];
    xse_model   kat_model;
    int         position;
    int         interval;

    standard_setup();
    measure_fill = 1'b1;

    // Known answers worked out by hand
    $readmemh("tests/cases/known_answer_beats.hex", kat_beats);
    $readmemh("tests/cases/known_answer_bytes.hex", kat_bytes);
    kat_model = new();
    kat_model.write_slot(34, 32'h11F);
    foreach (kat_beats[i])
      kat_model.push(kat_beats[i][255:0], kat_beats[i][279:256]);
    position = 0;
    if (kat_model.sent.size() != 3)
      fail("model makes no three known-answer packets");
    foreach (kat_model.sent[p]) begin
      foreach (kat_model.sent[p].bytes[j]) begin
        if (kat_bytes[position] != {1'b0, kat_model.sent[p].bytes[j]})
          fail($sformatf("model differs from known answer %0d at byte %0d", p, j));
        position++;
      end
      if (kat_bytes[position] != 9'h100)
        fail($sformatf("known answer %0d is longer than the model's packet", p));
      position++;
    end

    write_slot(34, 1'b1, 31);
    foreach (kat_beats[i]) begin
      link_queue.push_back(beat_t'({kat_beats[i][279:256], kat_beats[i][255:0]}));
      if (kat_beats[i][256 + 19])
        drain("known answer");
    end

    // Entries 0 and 1 primed with zero counts; entry 0 wraps round the store
    write_slot(0, 1'b1, 29);
    write_slot(1, 1'b1, 4);
    stimulus.flat_packet(link_queue, 0, 0, 0, 32, 60, 0, 0);
    stimulus.flat_packet(link_queue, 0, 0, 1, 32, 60, 0, 3);
    drain("priming");

    // Two worst-case packets back to back fill both halves
    captured = {};
    capture_on = 1'b1;
    stimulus.flat_packet(link_queue, 0, 0, 0, 32, 60, 32767, 1);
    stimulus.flat_packet(link_queue, 0, 0, 1, 32, 60, 32767, 2);
    drain("worst case", 8000);
    capture_on = 1'b0;
    for (int i = 5; i < 7; i++)
      if (made_packets.size() != 7 || made_packets[i].count_bytes != 7440 ||
          made_packets[i].data_bytes != 14400 || made_packets[i].sign_bytes != 960 ||
          made_packets[i].significance_bytes != 32)
        fail("stimulus is not the worst case");
    if (made_packets.size() == 7)
      report_worst_case(made_packets[5], made_packets[6], beat_span[6]);
    captured = {};

    foreach (fill_latency[i])
      if (fill_latency[i] != 20)
        fail($sformatf("fill latency %0d cycles at packet %0d, specified 20", fill_latency[i], i));
    if (fill_latency.size() < 5)
      fail($sformatf("fill latency measured on %0d packets only", fill_latency.size()));
    else
      $display("FIGURE fill_latency_cycles %0d", fill_latency[fill_latency.size() - 1]);

    interval = 0;
    for (int i = 5; i < 7; i++) begin
      if (beat_count[i] != 480 || beat_span[i] != 479)
        fail($sformatf("worst-case packet took %0d cycles for %0d beats", beat_span[i] + 1,
                       beat_count[i]));
      interval = int'((beat_span[i] + (beat_count[i] - 1) / 2) / (beat_count[i] - 1));
    end
    $display("FIGURE beat_interval_cycles %0d", interval);

    // Large packets with varied words in both halves
    // Each fills the upper data bank while the other half drains its own, so
    // a write into the wrong half or a lost read shows in the stream.
    stimulus.dense_signs = 1;
    for (int p = 0; p < 3; p++)
      queue_line(3, 1, 0, layout_8k(12, 2, 1'b0));
    drain("large packets", 12000);
    for (int i = 7; i < 10; i++)
      if (made_packets.size() != 10 || made_packets[i].data_bytes <= 8192)
        fail("large packets do not reach the upper data bank");

    // A blank line predicted from the worst case has count codes only
    measure_fill = 1'b0;
    stimulus.flat_packet(link_queue, 0, 0, 0, 32, 60, 0, 0);
    drain("blank line");
    if (made_packets.size() != 11 || made_packets[10].count_bytes != 7200 ||
        made_packets[10].data_bytes != 0 || made_packets[10].sign_bytes != 0)
      fail("blank line is not coded as count codes alone");

    // Significance flags in every position
    // Every flag is set in both halves, then each half takes packets of 8m + 1
    // runs for m from 31 down to 0, so that every flag past the first of its
    // byte is padding once and must read as zero. Two patterns follow whose
    // flags differ from the packet's last one, at even runs in the first and
    // at odd runs in the second.
    for (int copy = 0; copy < 2; copy++)
      stimulus.flat_packet(link_queue, 3, 0, 0, 32, 60, 0, 0);
    for (int m = 31; m >= 0; m--)
      for (int copy = 0; copy < 2; copy++)
        queue_runs(m, 0);
    for (int pattern = 1; pattern <= 2; pattern++)
      for (int copy = 0; copy < 2; copy++)
        queue_runs(32, pattern);
    drain("significance flags", 30000);
    check_counters("worst_case");
  endtask

  // --------------------------------------------------------------------------
  // Worst-case sizes as received on the stream
  // --------------------------------------------------------------------------
  // Subpackets in stream order. A significance word is one flag.
  localparam int WORST_BITS [4] = '{256, 59520, 115200, 7680};
  localparam int WORD_BITS  [4] = '{1, 256, 256, 32};
  localparam int HALF_WORDS [4] = '{256, 256, 512, 256};

  // The lengths come from each captured header and must add up to the bytes
  // received. The second packet must be taken whole on the link before the
  // first one's last stream beat, so both halves are in use at once.
  task automatic report_worst_case(input xse_packet first, input xse_packet second,
                                   input longint second_span);
    string names[4];
    names = '{"significance", "count", "data", "sign"};

    if (captured.size() != 2) begin
      fail($sformatf("worst case: %0d packets captured, expected 2", captured.size()));
      return;
    end
    foreach (captured[p]) begin
      xse_packet packet;
      int        lengths[4];
      int        total;
      int        groups;
      int        band_lines;
      packet = captured[p];
      if (packet.bytes.size() < 16) begin
        fail($sformatf("worst case: packet %0d of %0d bytes", p, packet.bytes.size()));
        continue;
      end
      groups = {packet.bytes[2][2:0], packet.bytes[1]};
      band_lines = packet.bytes[3][5:0];
      total = 16;
      for (int s = 0; s < 4; s++) begin
        lengths[s] = {packet.bytes[5 + 2 * s], packet.bytes[4 + 2 * s]};
        total += lengths[s];
      end
      $display("WORST packet=%0d groups=%0d band_lines=%0d bytes=%0d", p, groups, band_lines,
               packet.bytes.size());
      if (total != packet.bytes.size())
        fail($sformatf("worst case: packet %0d has %0d bytes, its header gives %0d", p,
                       packet.bytes.size(), total));
      for (int s = 0; s < 4; s++) begin
        int bits;
        int words;
        bits = 8 * lengths[s];
        words = (bits + WORD_BITS[s] - 1) / WORD_BITS[s];
        $display("WORST packet=%0d subpacket=%s bytes=%0d bits=%0d words=%0d capacity=%0d specified_bits=%0d",
                 p, names[s], lengths[s], bits, words, HALF_WORDS[s], WORST_BITS[s]);
        if (bits != WORST_BITS[s])
          fail($sformatf("worst case: packet %0d %s subpacket of %0d bits, specified %0d", p,
                         names[s], bits, WORST_BITS[s]));
        if (words > HALF_WORDS[s])
          fail($sformatf("worst case: packet %0d %s subpacket of %0d words, half holds %0d", p,
                         names[s], words, HALF_WORDS[s]));
      end
    end

    $display("WORST halves second_taken=%0d..%0d first_sent=%0d", second.first_accept,
             second.first_accept + second_span, first.last_taken);
    if (first.last_taken < 0 || second.first_accept + second_span >= first.last_taken)
      fail($sformatf("worst case: second packet taken by link edge %0d, first packet sent at stream edge %0d",
                     second.first_accept + second_span, first.last_taken));
  endtask

  // Band lines of 60 groups, eight runs each, and a line of one group when
  // lines is below 32. Pattern 0 leaves every group zero, so every flag is
  // set. Pattern 1 sets the flags of odd runs, pattern 2 those of even runs
  // and of the last run.
  task automatic queue_runs(input int lines, input int pattern);
    int sizes[$];
    int runs;
    int run;

    sizes = {};
    for (int b = 0; b < lines; b++) sizes.push_back(60);
    if (lines < 32) sizes.push_back(1);
    runs = 8 * lines + (lines < 32 ? 1 : 0);

    run = 0;
    foreach (sizes[b]) begin
      for (int first = 0; first < sizes[b]; first += 4) begin
        beat_t beat;
        int    now;
        int    index;
        bit    flag;
        now = sizes[b] - first < 4 ? sizes[b] - first : 4;
        index = run + first / 8;
        case (pattern)
          1:       flag = index % 2 == 1;
          2:       flag = index % 2 == 0 || index == runs - 1;
          default: flag = 1'b1;
        endcase
        beat.data = '0;
        if (!flag)
          for (int i = 0; i < 4 * now; i++)
            beat.data[16 * i +: 16] = {i[0], 15'd1};
        beat.side = make_side(3'd3, 2'd0, 1'b0, 5'(b), 4'd0, 1'b0, first + now == sizes[b], now,
                              b == sizes.size() - 1 && first + now == sizes[b],
                              b == 0 && first == 0);
        link_queue.push_back(beat);
      end
      run += (sizes[b] + 7) / 8;
    end
  endtask

  // --------------------------------------------------------------------------
  // backpressure: gaps on the link, random tready, short and long packets
  // --------------------------------------------------------------------------
  int          traffic_entry[$];
  int          traffic_groups[$];
  xse_layout   traffic_layout[$];

  // Entries with fixed line lengths, slots packed from 0 while they last
  // Entries of a test's own packets, kept out of the planned traffic
  bit          reserved_entry[ENTRIES];

  task automatic plan_traffic(input int count, input bit with_long);
    int slot;
    int lengths[$];
    bit used[ENTRIES];
    traffic_entry = {};
    traffic_groups = {};
    traffic_layout = {};
    foreach (used[i]) used[i] = 0;
    lengths = '{1, 3, 4, 9, 17, 64, 100, 250, 512, 700};
    if (with_long) lengths.push_back(1920);
    slot = 0;
    for (int i = 0; i < count; i++) begin
      int entry;
      int groups;
      int slots;
      do entry = $urandom_range(ENTRIES - 1); while (used[entry] || reserved_entry[entry]);
      used[entry] = 1;
      groups = lengths[$urandom_range(lengths.size() - 1)];
      slots = (groups + 511) / 512;
      if (slot + slots <= 32 && $urandom_range(4) != 0) begin
        write_slot(entry, 1'b1, slot);
        slot += slots;
      end
      traffic_entry.push_back(entry);
      traffic_groups.push_back(groups);
      traffic_layout.push_back(layout_random(groups, 1 + $urandom_range(6)));
    end
  endtask

  task automatic queue_traffic(input int packets);
    for (int p = 0; p < packets; p++) begin
      int i;
      int entry;
      i = $urandom_range(traffic_entry.size() - 1);
      entry = traffic_entry[i];
      queue_line(entry / 6, (entry % 6) / 2, entry % 2, traffic_layout[i]);
    end
  endtask

  task automatic test_backpressure();
    standard_setup();
    stimulus.dense_signs = 0;
    plan_traffic(12, 1'b1);
    irq_enable_value = 32'($urandom_range(15));
    expect_write(ADDR_IRQ_ENABLE, irq_enable_value);

    for (int phase = 0; phase < 6; phase++) begin
      link_gap_percent = $urandom_range(60);
      tready_percent = 20 + $urandom_range(80);
      stimulus.negative_percent = $urandom_range(100);
      queue_traffic(12);
      while (link_queue.size() > 0) begin
        wait_cycles(200);
        if ($urandom_range(3) == 0)
          tready_percent = $urandom_range(100);
      end
    end
    tready_percent = 100;
    drain("backpressure", 30000);
    check_counters("backpressure");

    // Gaps swept around the write-back of a short packet
    // The read-modify-write of the short packet's last half-word competes
    // with the first-word read of the next packet, whose start moves through
    // it, so both halves must be free when the short packet starts. The long
    // packet that follows predicts from the counts that the merge had to
    // keep, which the collect registers no longer hold because a packet of
    // the other entry passed through them first.
    clear_slots();
    write_slot(entry_of(3'd7, 2'd2, 1'b1), 1'b1, 30);
    write_slot(entry_of(3'd6, 2'd1, 1'b0), 1'b1, 31);
    link_gap_percent = 0;
    tready_percent = 100;
    begin
      xse_layout short_layout;
      xse_layout long_layout;
      xse_layout other_layout;
      short_layout = new();
      short_layout.add(0, 0, 1'b1, 20, 4, 2);
      long_layout = new();
      long_layout.add(0, 0, 1'b1, 32, 4, 2);
      other_layout = new();
      other_layout.add(1, 1, 1'b1, 12, 5, 2);
      queue_line(7, 2, 1, long_layout);
      stimulus.flat_packet(link_queue, 6, 1, 0, 1, 28, 1023, 3);
      queue_line(6, 1, 0, other_layout);
      drain("write-back priming");
      for (int gap = -1; gap < 14; gap++) begin
        stimulus.flat_packet(link_queue, 6, 1, 0, 1, 28, 1023, 3);
        drain($sformatf("collect before gap %0d", gap));
        queue_line(7, 2, 1, short_layout);
        while (gap >= 0 && link_queue.size() > 0) @(posedge clk);
        repeat (gap > 0 ? gap : 0) @(posedge clk);
        queue_line(6, 1, 0, other_layout);
        queue_line(7, 2, 1, long_layout);
        drain($sformatf("gap %0d", gap));
      end
    end
    check_counters("write-back gaps");
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic, link held through it
  // --------------------------------------------------------------------------
  int          stream_cases[] = '{1, 2, 5};

  // rst_n alone while a packet is open, with a framing error already taken.
  // FRAME_ERR_SIDE keeps it, and an access in the first cycle after the
  // release reads it.
  task automatic core_reset_keeps_side();
    bit [23:0] side;
    int        resets;

    clear_frame_err();
    side = queue_stream_change(entry_of(3'd6, 2'd0, 1'b1), 2);
    queue_plain(entry_of(3'd0, 2'd1, 1'b0), 40);
    wait_open_beats(10);
    expect_frame_side("before rst_n", side_word(side));

    @(posedge clk);
    #(period_ns * 0.4);
    resets = core_resets;
    rst_n = 1'b0;
    wait_core_reset(resets);
    wait_cycles(6);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    access_frame_side("first cycle after rst_n", side_word(side));
    drain("rst_n with FRAME_ERR_SIDE valid");
    expect_frame_side("after rst_n", side_word(side));
    check_counters("rst_n with FRAME_ERR_SIDE valid");
  endtask

  task automatic test_core_reset();
    standard_setup();

    // Stale alignment window
    // Fifteen groups at full magnitude put the data subpacket, all ones, at
    // fill offset 15, so the aligner holds 15 bytes of ones behind the six
    // beats that the stalled output takes. The reset must clear them before
    // the next header, whose first bytes are zero.
    tready_percent = 0;
    stimulus.flat_packet(link_queue, 5, 1, 0, 1, 15, 32767, 1);
    while (model.sent.size() == 0) @(posedge clk);
    wait_cycles(60);
    pulse_core_reset(6);
    tready_percent = 100;
    stimulus.flat_packet(link_queue, 0, 0, 0, 1, 256, 1, 0);
    drain("stale window");
    check_counters("stale window");

    // Traffic on the entries of the flat packets below could prime them
    // with a shorter packet, whose store positions a longer flat packet
    // would then predict from unwritten
    reserved_entry[entry_of(3'd2, 2'd1, 1'b0)] = 1'b1;
    reserved_entry[entry_of(3'd1, 2'd0, 1'b0)] = 1'b1;
    reserved_entry[entry_of(3'd4, 2'd2, 1'b1)] = 1'b1;
    reserved_entry[entry_of(3'd3, 2'd0, 1'b1)] = 1'b1;
    reserved_entry[entry_of(3'd2, 2'd2, 1'b1)] = 1'b1;
    plan_traffic(8, 1'b1);
    expect_write(ADDR_IRQ_ENABLE, 32'hC);
    irq_enable_value = 32'hC;
    tready_percent = 100;

    // Input mid-packet, output idle
    // Six traffic packets can all be shorter than five beats, so a packet of
    // sixteen beats follows them.
    queue_traffic(6);
    stimulus.flat_packet(link_queue, 2, 1, 0, 1, 64, 100, 3);
    wait_open_beats(5);
    pulse_core_reset(20);
    drain("reset in input");
    check_counters("reset in input");

    // Output mid-packet: the closing beat is due
    tready_percent = 100;
    stimulus.flat_packet(link_queue, 2, 1, 0, 4, 200, 100, 3);
    queue_traffic(4);
    while (!stream_open) @(posedge clk);
    tready_percent = 30;
    wait_cycles(30);
    pulse_core_reset(12);
    tready_percent = 100;
    drain("reset in output");
    check_counters("reset in output");

    // Resets a few picoseconds before an edge that takes a beat
    // The beat is an ordinary transfer, so the closing beat follows from the
    // beats seen at the port up to the synchronized reset.
    foreach (stream_cases[i]) begin
      stimulus.flat_packet(link_queue, 1, 0, 0, 2, 40, 100, 3);
      queue_traffic(2);
      core_reset_at_stream_beat(stream_cases[i]);
      drain($sformatf("reset at a stream beat, %0d left", stream_cases[i]));
      check_counters($sformatf("reset at a stream beat, %0d left", stream_cases[i]));
    end
    for (int last = 1; last >= 0; last--) begin
      stimulus.flat_packet(link_queue, 4, 2, 1, 3, 60, 9, 3);
      queue_traffic(2);
      core_reset_at_link_beat(last);
      drain($sformatf("reset at a link beat, last %0d", last));
      check_counters($sformatf("reset at a link beat, last %0d", last));
    end

    // Every beat of this packet begins a band line, with vpred set and no
    // valid entry. The beat taken at the asserting edge leaves the link
    // register at the next edge, so NOSLOT_ERR counts its band line.
    stimulus.flat_packet(link_queue, 4, 2, 1, 8, 4, 9, 3);
    core_reset_at_link_beat(0);
    drain("reset at a band line's first beat");
    check_counters("reset at a band line's first beat");

    // Stream held open by tready low, input busy as well
    stimulus.flat_packet(link_queue, 3, 0, 1, 8, 240, 7, 3);
    queue_traffic(6);
    while (!stream_open) @(posedge clk);
    tready_percent = 0;
    wait_cycles(60);
    pulse_core_reset(30);
    wait_cycles(20);
    tready_percent = 60;
    wait_cycles(200);
    pulse_core_reset(8, 1'b0);
    tready_percent = 100;
    queue_traffic(6);
    drain("reset with the stream held");

    // Busy and stream_open seen in STATUS
    tready_percent = 0;
    queue_traffic(2);
    wait_cycles(80);
    begin
      bit [31:0] status;
      axil_read(ADDR_STATUS, status);
      if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[2] !== stream_open)
        fail($sformatf("STATUS %08h with a packet held", status));
    end
    tready_percent = 100;
    drain("status");
    expect_read(ADDR_STATUS, 32'h0);

    // Busy while only the output holds the packet
    // Two beats of a short packet fit in the output queue, so its half is
    // released before any beat leaves.
    tready_percent = 0;
    stimulus.flat_packet(link_queue, 2, 2, 1, 1, 8, 3, 3);
    wait_cycles(80);
    expect_read(ADDR_STATUS, 32'h2);
    tready_percent = 100;
    drain("output hold");
    expect_read(ADDR_STATUS, 32'h0);
    check_counters("core_reset");

    test_lost_edges();
    core_reset_keeps_side();
  endtask

  // --------------------------------------------------------------------------
  // Packets lost at the asserting edge of the core reset
  // --------------------------------------------------------------------------
  localparam int LOST_ENTRY    = 8;
  localparam int RESTART_ENTRY = 21;

  int          lost_before       = 0;
  int          lost_model_before = 0;

  // One band line, four groups a beat
  function automatic void plain_packet(ref beat_t beats[$], input int entry, input int count,
                                       input bit vpred = 1'b0);
    xse_layout layout;
    layout = new();
    layout.add(2, 1, vpred, 4 * count, 3, 1);
    stimulus.packet(beats, entry / 6, (entry % 6) / 2, entry % 2, layout);
  endfunction

  task automatic queue_plain(input int entry, input int count, input bit vpred = 1'b0);
    plain_packet(link_queue, entry, count, vpred);
  endtask

  // The first beats of a packet, then a packet_first beat on another entry,
  // which is a single-beat packet or breaks F4
  task automatic queue_restart(input int count, input bit broken);
    beat_t beats[$];
    beat_t restart[$];
    plain_packet(beats, LOST_ENTRY, count + 4);
    for (int i = 0; i < count; i++)
      link_queue.push_back(beats[i]);
    plain_packet(restart, RESTART_ENTRY, 1);
    if (broken)
      restart[0].side[22] = 1'b1;
    link_queue.push_back(restart[0]);
  endtask

  task automatic lost_case_begin();
    bit [31:0] value;
    axil_read(ADDR_COUNTERS + 12'(4 * RESET_LOST), value);
    check_counter_read("lost case start", RESET_LOST, value);
    lost_before = int'(value);
    lost_model_before = model.count_low[RESET_LOST];
  endtask

  // The model counts by the reset rule, and expected is what the case was
  // built to reach. A case that misses its timing therefore fails as well.
  task automatic lost_case_end(input string name, input int expected);
    bit [31:0] value;
    int        counted;
    int        measured;
    release_core_reset(4, 1'b0);
    drain(name);
    axil_read(ADDR_COUNTERS + 12'(4 * RESET_LOST), value);
    check_counter_read(name, RESET_LOST, value);
    measured = int'(value) - lost_before;
    counted = model.count_low[RESET_LOST] - lost_model_before;
    $display("LOST case=%s edge=%0d packets=%0d counted=%0d measured=%0d", name,
             core_reset_edge, lost_at_reset, counted, measured);
    if (counted != expected)
      fail($sformatf("%s: the rule gives %0d lost packets, the case expects %0d", name, counted,
                     expected));
    if (measured != counted)
      fail($sformatf("%s: RESET_LOST rose by %0d at the reset of edge %0d, expected %0d", name,
                     measured, core_reset_edge, counted));
    check_counters(name);
    link_pause = 1'b1;
  endtask

  // The queued beats wait behind link_pause. Lifting it between edges R and
  // R + 1 offers the first beat from R + 1, so beat index is taken at edge
  // R + 2 + index while coef_ready stays high. rst_n falls between two edges
  // so that the synchronized reset is asserted lead edges after that beat is
  // taken. A negative lead offers the beat only after the asserting edge.
  task automatic lost_at_link_edge(input string name, input int index, input int lead,
                                   input int expected);
    int     resets;
    int     fall;
    longint taken;

    lost_case_begin();
    resets = core_resets;
    fall = index + lead;
    accept_edges = {};
    log_accepts = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    if (fall >= 0)
      link_pause = 1'b0;
    else
      rst_n = 1'b0;
    repeat (fall >= 0 ? fall : -fall) @(posedge clk);
    #(period_ns * 0.3);
    if (fall >= 0)
      rst_n = 1'b0;
    else
      link_pause = 1'b0;
    wait_core_reset(resets);
    log_accepts = 1'b0;

    taken = accept_edges.size() > index ? accept_edges[index] : -1;
    if (lead >= 0 ? taken != core_reset_edge - lead : taken >= 0)
      fail($sformatf("%s: beat %0d taken at edge %0d with the reset asserted at %0d, lead %0d",
                     name, index, taken, core_reset_edge, lead));
    lost_case_end(name, expected);
  endtask

  // The packet alone on the stream gives up its second-to-last beat with
  // tready falling after it. rst_n falls after the edge X that brings the
  // last beat, so the reset is asserted at X + 2. With taken set, tready is
  // high again for that edge.
  task automatic lost_at_stream_end(input string name, input bit taken, input int expected);
    int resets;
    int tries;

    lost_case_begin();
    tready_percent = 100;
    link_pause = 1'b0;
    tries = 0;
    do begin
      @(negedge clk);
      tries++;
    end while (!(m_axis_tvalid && m_axis_tready && !model.packet_open() &&
                 model.sent.size() == 1 && stream_beats_left() == 2) && tries < 2000);
    if (tries >= 2000) begin
      fail($sformatf("%s: no stream beat with two beats left", name));
      return;
    end
    tready_percent = 0;
    @(posedge clk);
    #(period_ns * 0.3);

    // A subpacket changeover can leave the last beat a few cycles behind
    tries = 0;
    while (!(m_axis_tvalid && m_axis_tlast) && tries < 20) begin
      @(posedge clk);
      #(period_ns * 0.3);
      tries++;
    end
    if (!(m_axis_tvalid && m_axis_tlast))
      fail($sformatf("%s: last stream beat not on offer after edge %0d", name, cycle));
    resets = core_resets;
    rst_n = 1'b0;
    if (taken)
      tready_percent = 100;
    wait_core_reset(resets);
    tready_percent = 100;

    if (taken ? stream_last_edge != core_reset_edge : !expect_close)
      fail($sformatf("%s: last stream beat taken at edge %0d, reset asserted at %0d, closing beat %0b",
                     name, stream_last_edge, core_reset_edge, expect_close));
    lost_case_end(name, expected);
  endtask

  task automatic test_lost_edges();
    int resets;

    clear_slots();
    tready_percent = 100;
    link_pause = 1'b1;

    // First beat of an eight-beat packet around the asserting edge
    for (int lead = -1; lead <= 3; lead++) begin
      queue_plain(LOST_ENTRY, 8);
      lost_at_link_edge(lead >= 0 ? $sformatf("first_e-%0d", lead) : "first_e+1", 0, lead,
                        lead >= 0 ? 1 : 0);
    end

    // Single-beat packet in the link register, the skid head, and sent whole
    queue_plain(LOST_ENTRY, 1);
    lost_at_link_edge("single_link", 0, 0, 1);
    queue_plain(LOST_ENTRY, 1);
    lost_at_link_edge("single_head", 0, 1, 1);
    queue_plain(LOST_ENTRY, 1);
    lost_at_link_edge("single_sent", 0, 40, 0);

    // First beat held with enable 0
    write_ctrl(1'b0, 1'b1);
    queue_plain(LOST_ENTRY, 8);
    lost_at_link_edge("held_enable", 0, 12, 1);
    write_ctrl(1'b1, 1'b1);

    // First beat held with no half free
    // Nothing leaves with tready low. The first packet's two stream beats
    // fit in the output queue, which frees its half, so the second and third
    // packets take the halves and the fourth packet's beat is held. All four
    // are lost and counted. With vpred set and no valid entry, the three
    // packets that started count in NOSLOT_ERR and the held one may or may
    // not.
    for (int vpred = 0; vpred < 2; vpred++) begin
      string name;
      int    noslot_before;
      bit [31:0] value;
      name = vpred ? "held_noslot" : "held_half";
      tready_percent = 0;
      link_pause = 1'b0;
      lost_case_begin();
      axil_read(ADDR_COUNTERS + 12'(4 * NOSLOT_ERR), value);
      check_counter_read(name, NOSLOT_ERR, value);
      noslot_before = int'(value);
      for (int p = 0; p < 4; p++)
        queue_plain(LOST_ENTRY + p, 1, 1'(vpred));
      wait_cycles(200);
      if (model.sent.size() != 4 || coef_ready || !first_waiting)
        fail($sformatf("%s: %0d packets taken, coef_ready %b, first beat waiting %b", name,
                       model.sent.size(), coef_ready, first_waiting));
      @(posedge clk);
      #(period_ns * 0.4);
      resets = core_resets;
      rst_n = 1'b0;
      wait_core_reset(resets);
      tready_percent = 100;
      lost_case_end(name, 4);
      axil_read(ADDR_COUNTERS + 12'(4 * NOSLOT_ERR), value);
      check_counter_read(name, NOSLOT_ERR, value);
      $display("NOSLOT case=%s rose=%0d", name, int'(value) - noslot_before);
    end

    // Last stream beat on offer, and taken, at the asserting edge
    queue_plain(LOST_ENTRY, 8);
    lost_at_stream_end("last_offered", 1'b0, 1);
    queue_plain(LOST_ENTRY, 8);
    lost_at_stream_end("last_taken", 1'b1, 0);

    // Framing violations on the link around the asserting edge
    // The restarting beat is counted and taken even when it is still in the
    // link register as the reset asserts.
    for (int lead = 0; lead <= 2; lead++)
      for (int broken = 0; broken < 2; broken++) begin
        bit [23:0] side;
        string     name;
        name = $sformatf("%s_e-%0d", broken ? "bad_first" : "restart", lead);
        clear_frame_err();
        queue_restart(4, 1'(broken));
        side = link_queue[$].side;
        lost_at_link_edge(name, 4, lead, broken ? 0 : 1);
        expect_frame_err(name, 1);
        expect_frame_side(name, side_word(side));
      end
    link_pause = 1'b0;
    check_counters("lost edges");
  endtask

  // --------------------------------------------------------------------------
  // axil_reset: register reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_axil_reset();
    longint beats_before;
    bit [31:0] value;
    bit [23:0] side;

    standard_setup();
    write_slot(entry_of(3'd1, 2'd0, 1'b0), 1'b1, 0);
    write_slot(entry_of(3'd1, 2'd1, 1'b0), 1'b1, 4);
    expect_write(ADDR_IRQ_ENABLE, 32'hF);
    irq_enable_value = 32'hF;
    stimulus.dense_signs = 1;

    // Prime, then reset in the middle of the next long packet
    queue_line(1, 0, 0, layout_8k(4, 1, 1'b1));
    queue_line(1, 1, 0, layout_8k(3, 1, 1'b1));
    drain("priming");
    clear_counters();

    // A framing error taken ahead of the traffic that the reset cuts
    // The reset also returns the write toggles to zero, so after an odd
    // number of FRAME_ERR writes it clears the register through the clear
    // pulse as well. A second write makes the number even, so that the reset
    // alone clears it.
    clear_frame_err();
    side = queue_stream_change(entry_of(3'd5, 2'd2, 1'b0), 3);
    drain("framing error before the register reset");
    expect_frame_side("before the register reset", side_word(side));
    queue_line(1, 0, 0, layout_8k(4, 1, 1'b1));
    queue_line(1, 1, 0, layout_8k(3, 1, 1'b1));
    queue_line(1, 0, 0, layout_8k(4, 1, 1'b1));
    wait_open_beats(100);

    @(posedge axil_clk);
    #(period_ns * 0.5);
    packets_ambiguous = 1'b1;
    axil_rst_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    #(period_ns * 1.5);
    axil_rst_n = 1'b1;
    repeat (2) @(posedge axil_clk);
    access_frame_side("first cycle after axil_rst_n", 32'h0);
    repeat (2) @(posedge axil_clk);
    packets_ambiguous = 1'b0;

    // Registers are back to their defaults while the packet finishes
    expect_read(ADDR_CTRL, 32'h2);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_SLOT + 12'(4 * entry_of(3'd1, 2'd0, 1'b0)), 32'h0);
    while (model.packet_open() && model.open_beats() > 1) @(posedge clk);
    beats_before = link_beats;
    wait_cycles(300);
    if (link_beats - beats_before > 1)
      fail($sformatf("%0d beats accepted after the packet in progress with enable 0",
                     link_beats - beats_before));
    if (model.packet_open() && model.open_beats() > 1)
      fail("a packet started with enable 0");
    for (int i = 0; i < 4000 && model.sent.size() != 0; i++)
      @(posedge clk);
    if (model.sent.size() != 0)
      fail("the packet in progress did not finish after the register reset");
    check_counters("register reset");

    // Held packet takes the modes written now
    write_slot(entry_of(3'd1, 2'd1, 1'b0), 1'b1, 8);
    model.resample_held();
    write_ctrl(1'b1, 1'b1);
    drain("after register reset");
    check_counters("axil_reset");

    // Taken again once the bank is out of reset
    side = queue_stream_change(entry_of(3'd1, 2'd1, 1'b0), 1);
    drain("framing error after the register reset");
    expect_frame_err("after the register reset", 1);
    expect_frame_side("after the register reset", side_word(side));
    check_counters("axil_reset");
    axil_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b000)
      fail($sformatf("STATUS %08h when idle", value));
  endtask

  // --------------------------------------------------------------------------
  // reset_edges: resets between edges with every valid high
  // --------------------------------------------------------------------------
  task automatic stop_flood();
    axil_flood = 1'b0;
    flood_stopping = 1'b1;
    for (int i = 0; i < 40 && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid); i++)
      @(posedge axil_clk);
    repeat (8) @(posedge axil_clk);
    flood_stopping = 1'b0;
    s_axil_bready <= #(DRIVE_SKEW) 1'b0;
    s_axil_rready <= #(DRIVE_SKEW) 1'b0;
    repeat (2) @(posedge axil_clk);
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
      fail("AXI4-Lite requests left over after the flood");
  endtask

  task automatic expect_axil_handshakes_after_release();
    repeat (2) @(posedge axil_clk);
    @(posedge axil_clk);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
      fail($sformatf("awready %b wready %b arready %b in the first cycle after the register reset",
                     s_axil_awready, s_axil_wready, s_axil_arready));
  endtask

  task automatic test_reset_edges();
    int reads_before;

    standard_setup();
    write_slot(entry_of(3'd4, 2'd2, 1'b1), 1'b1, 10);
    tready_percent = 100;
    stimulus.dense_signs = 1;

    // Core reset during traffic
    queue_line(4, 2, 1, layout_4k(4, 1, 1'b1));
    queue_line(4, 2, 1, layout_4k(4, 1, 1'b1));
    wait_open_beats(20);
    pulse_core_reset(6, 1'b0);
    drain("core reset between edges");

    // Register reset with every AXI4-Lite channel busy
    step("flood");
    axil_flood = 1'b1;
    repeat (20) @(posedge axil_clk);
    if (flood_reads == 0)
      fail("no reads completed before the register reset");
    #(period_ns * 0.7);
    axil_rst_n = 1'b0;
    repeat (5) @(posedge axil_clk);
    #(period_ns * 0.6);
    axil_rst_n = 1'b1;
    reads_before = flood_reads;
    expect_axil_handshakes_after_release();
    repeat (12) @(posedge axil_clk);
    if (flood_reads <= reads_before)
      fail("no read completed after the register reset");
    stop_flood();

    // Register reset around a read address handshake
    for (int offset = -2; offset <= 3; offset++)
      register_reset_at_read(offset);

    // Both resets together, the link held and the stream ready
    step("both resets");
    write_ctrl(1'b1, 1'b1);
    write_slot(entry_of(3'd4, 2'd2, 1'b1), 1'b1, 10);
    queue_line(4, 2, 1, layout_4k(4, 1, 1'b1));
    queue_line(4, 2, 1, layout_4k(4, 1, 1'b1));
    wait_open_beats(30);
    step("flood before both resets");
    axil_flood = 1'b1;
    repeat (4) @(posedge axil_clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    fork
      expect_core_ready_after_release(1'b0);
      expect_axil_handshakes_after_release();
    join
    step("released");
    repeat (8) @(posedge axil_clk);
    stop_flood();

    // At most one beat taken with enable 0, then the rest flows
    step("held after both resets");
    wait_cycles(50);
    if (model.open_beats() > 1)
      fail("more than one beat accepted after both resets with enable 0");
    write_ctrl(1'b1, 1'b1);
    drain("after both resets");

    check_counters("reset_edges");

    // Test mode takes each reset straight from its pin
    step("test mode");
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    wait_cycles(3);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.1);
    if (coef_ready !== 1'b1)
      fail("coef_ready not high at the first edge after rst_n was released in test mode");

    @(posedge axil_clk);
    #(period_ns * 0.5);
    axil_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    #(period_ns * 0.6);
    axil_rst_n = 1'b1;
    @(posedge axil_clk);
    #(period_ns * 0.1);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
      fail("AXI4-Lite ready not high at the first edge after axil_rst_n was released in test mode");
    repeat (3) @(posedge axil_clk);
    test_mode = 1'b0;

    write_ctrl(1'b1, 1'b1);
    queue_line(4, 2, 1, layout_4k(4, 1, 1'b1));
    drain("after test mode");
    check_counters("test mode");
  endtask

  // --------------------------------------------------------------------------
  // enable: mode changes around packet boundaries
  // --------------------------------------------------------------------------
  task automatic expect_held(input string where, input int cycles = 150);
    longint starts;
    starts = start_cycle.size();
    wait_cycles(cycles);
    if (model.packet_open() && model.open_beats() > 1)
      fail($sformatf("%s: %0d beats of a packet accepted with enable 0", where,
                     model.open_beats()));
    if (start_cycle.size() - starts > 1)
      fail($sformatf("%s: %0d packets started with enable 0", where, start_cycle.size() - starts));
  endtask

  task automatic test_enable();
    int a;
    int b;

    standard_setup();
    stimulus.dense_signs = 0;
    a = entry_of(3'd2, 2'd0, 1'b1);
    b = entry_of(3'd6, 2'd2, 1'b0);
    write_slot(a, 1'b1, 3);
    write_slot(b, 1'b1, 12);
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    queue_line(6, 2, 0, layout_4k(3, 2, 1'b1));
    drain("priming");

    // Disabled with the link idle; prediction off for the held packet
    write_ctrl(1'b0, 1'b1);
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    expect_held("idle link");
    write_ctrl(1'b0, 1'b0);
    model.resample_held();
    write_ctrl(1'b1, 1'b0);
    drain("prediction off");

    // Cleared in the middle of a packet: it finishes, the next one waits
    write_ctrl(1'b1, 1'b1);
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    queue_line(6, 2, 0, layout_4k(3, 2, 1'b1));
    wait_open_beats(40);
    write_ctrl(1'b0, 1'b1);
    while (model.packet_open() && model.open_beats() > 1) @(posedge clk);
    expect_held("cleared mid-packet");
    write_slot(a, 1'b1, 20);
    model.resample_held();
    write_ctrl(1'b1, 1'b1);
    drain("slot moved");

    // Prediction switched during a packet, enable kept
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    queue_line(6, 2, 0, layout_4k(3, 2, 1'b1));
    queue_line(2, 0, 1, layout_4k(3, 2, 1'b1));
    wait_open_beats(40);
    write_ctrl(1'b1, 1'b0);
    drain("prediction switched");
    write_ctrl(1'b1, 1'b1);

    // Cleared as packet_last is accepted, only the enable changes
    for (int lead = 0; lead < 6; lead++) begin
      int next_beats;
      queue_line(6, 2, 0, layout_random(40, 3));
      next_beats = link_queue.size();
      queue_line(6, 2, 0, layout_random(40, 3));
      next_beats = link_queue.size() - next_beats;
      while (link_queue.size() > next_beats + lead) @(posedge clk);
      write_ctrl(1'b0, 1'b1);
      expect_held($sformatf("cleared at packet_last, lead %0d", lead), 100);
      write_ctrl(1'b1, 1'b1);
      drain("enable toggled");
    end
    check_counters("enable");
  endtask

  // --------------------------------------------------------------------------
  // registers: map, access types, strobes, concurrency, irq
  // --------------------------------------------------------------------------
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped[$];
    int        ones;
    int        trials;
    int        bursts;
    bit        steady;

    reset_both();
    checks_on = 1'b1;

    // Reset values
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_CTRL, 32'h2);
    expect_read(ADDR_STATUS, 32'h0);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    for (int i = 0; i < COUNTERS; i++)
      expect_read(ADDR_COUNTERS + 12'(4 * i), 32'h0);
    expect_read(ADDR_FRAME_SIDE, 32'h0);
    for (int i = 0; i < ENTRIES; i++)
      expect_read(ADDR_SLOT + 12'(4 * i), 32'h0);
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Access types and unused bits
    expect_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h3);
    expect_write(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0);
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0);
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_ENABLE, 32'hF);
    expect_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_write(ADDR_FRAME_SIDE, 32'hFFFF_FFFF);
    expect_read(ADDR_FRAME_SIDE, 32'h0);
    for (int i = 0; i < ENTRIES; i++)
      expect_write(ADDR_SLOT + 12'(4 * i), ($urandom & ~32'h11F) | ((i % 2) ? 32'h100 : 32'h0) | 32'(i % 32),
                   4'hF, OKAY, i % 3, i % 4);
    for (int i = 0; i < ENTRIES; i++)
      expect_read(ADDR_SLOT + 12'(4 * i), ((i % 2) ? 32'h100 : 32'h0) | 32'(i % 32), OKAY, 32'h1FF);
    for (int i = 0; i < ENTRIES; i++) begin
      axil_read(ADDR_SLOT + 12'(4 * i), value);
      if ((value & ~32'h11F) != 0)
        fail($sformatf("SLOT[%0d] reads unused bits %08h", i, value));
    end

    // Valid bits hold through writes elsewhere with bit 8 set and clear
    for (int i = 0; i < ENTRIES; i++)
      expect_write(ADDR_SLOT + 12'(4 * i), (i % 2) ? 32'h0 : 32'h100);
    for (int round = 0; round < 2; round++) begin
      expect_write(ADDR_IRQ_ENABLE, round ? 32'h0 : 32'h100);
      for (int i = 0; i < ENTRIES; i++)
        expect_read(ADDR_SLOT + 12'(4 * i), (i % 2) ? 32'h0 : 32'h100);
    end

    // Strobes
    expect_write(ADDR_CTRL, 32'h3, 4'h0);
    expect_read(ADDR_CTRL, 32'h0);
    expect_write(ADDR_CTRL, 32'h3, 4'hE);
    expect_read(ADDR_CTRL, 32'h0);
    expect_write(ADDR_CTRL, 32'h2, 4'h1);
    expect_read(ADDR_CTRL, 32'h2);
    expect_write(ADDR_SLOT + 12'h14, 32'h0000_001F, 4'h1);
    expect_write(ADDR_SLOT + 12'h14, 32'h0000_0000, 4'h2);
    expect_read(ADDR_SLOT + 12'h14, 32'h0000_001F);
    expect_write(ADDR_SLOT + 12'h14, 32'h0000_0100, 4'h2);
    expect_read(ADDR_SLOT + 12'h14, 32'h0000_011F);
    expect_write(ADDR_SLOT + 12'h14, 32'h0000_0003, 4'h1);
    expect_read(ADDR_SLOT + 12'h14, 32'h0000_0103);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0005, 4'h2);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_write(ADDR_IRQ_ENABLE, 32'h0000_0005, 4'h1);
    expect_read(ADDR_IRQ_ENABLE, 32'h5);
    expect_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < ENTRIES; i++)
      expect_write(ADDR_SLOT + 12'(4 * i), 32'h0);
    for (int i = 0; i < ENTRIES; i++)
      model.write_slot(i, 32'h0);

    // Address bits 1:0 are ignored
    expect_read(12'h001, ID_VALUE);
    expect_read(12'h003, ID_VALUE);
    expect_write(ADDR_SLOT + 12'h6, 32'h0000_0107);
    expect_read(ADDR_SLOT + 12'h4, 32'h0000_0107);
    expect_write(ADDR_SLOT + 12'h4, 32'h0);

    // Unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h040, 12'h0FC,
                 12'h1C0, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, SLVERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    expect_read(ADDR_CTRL, 32'h2);
    expect_read(ADDR_IRQ_ENABLE, 32'h0);
    expect_read(ADDR_SLOT, 32'h0);
    expect_read(ADDR_SLOT + 12'(4 * 47), 32'h0);

    // Address and data in either order
    for (int order = 0; order < 3; order++)
      for (int delay = 0; delay < 4; delay++) begin
        value = 32'(order * 4 + delay) & 32'hF;
        expect_write(ADDR_IRQ_ENABLE, value, 4'hF, OKAY, order, delay);
        expect_read(ADDR_IRQ_ENABLE, value);
        if (order == 0 && delay == 0 && last_b_latency != 3)
          fail($sformatf("bvalid seen %0d cycles after the write was held, expected 3",
                         last_b_latency));
      end

    // Write and read of one register meet: the read sees the write
    for (int trial = 0; trial < 4; trial++) begin
      bit [31:0] written;
      written = 32'($urandom_range(15));
      fork
        axil_write(ADDR_IRQ_ENABLE, written);
        begin
          axil_read(ADDR_IRQ_ENABLE, value);
          if (value != written)
            fail($sformatf("read meeting a write gave %08h, expected %08h", value, written));
        end
      join
    end
    expect_write(ADDR_IRQ_ENABLE, 32'h0);

    // Write response not taken: the next write waits
    check_response_hold();

    // Frame errors drive the counter, strobes and irq
    write_ctrl(1'b1, 1'b1);
    pulse_core_reset(4, 1'b0);
    link_queue.push_back(beat_t'({make_side(3'd0, 2'd0, 1'b0, 5'd0, 4'd0, 1'b0, 1'b0, 4, 1'b0, 1'b0), 256'h0}));
    stimulus.packet(link_queue, 0, 0, 0, layout_random(8, 2));
    drain("frame error");
    check_counters("frame error");
    expect_frame_side("discard run", 32'h8006_0000);

    // Writes elsewhere leave FRAME_ERR_SIDE as it is
    expect_write(ADDR_FRAME_SIDE, 32'h0);
    expect_frame_side("write to FRAME_ERR_SIDE", 32'h8006_0000);
    expect_write(ADDR_COUNTERS + 12'h4, 32'h0);
    model.clear_counter(NOSLOT_ERR);
    expect_frame_side("NOSLOT_ERR cleared", 32'h8006_0000);
    expect_write(ADDR_IRQ_ENABLE, 32'h0);
    irq_enable_value = 32'h0;
    repeat (3) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high with every counter masked");
    expect_write(ADDR_IRQ_ENABLE, 32'h1);
    irq_enable_value = 32'h1;
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b1) fail("irq not high two cycles after FRAME_ERR was unmasked");
    expect_write(ADDR_COUNTERS, 32'h0, 4'h0);
    expect_read(ADDR_COUNTERS, 32'h1);
    expect_frame_side("FRAME_ERR written with no strobe", 32'h8006_0000);
    expect_write(ADDR_COUNTERS, 32'h0, 4'h8);
    model.clear_counter(FRAME_ERR);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq not low two cycles after FRAME_ERR was cleared");
    expect_read(ADDR_COUNTERS, 32'h0);
    expect_frame_side("FRAME_ERR cleared", 32'h0);
    check_counters("counter cleared");

    // Every bit of FRAME_ERR_SIDE, first all sideband bits set, then an F5
    // beat whose word has 0x800E in bits 31:16
    link_queue.push_back(beat_t'({24'hFF_FFFF, 256'h0}));
    drain("all sideband bits");
    expect_frame_err("all sideband bits", 1);
    expect_frame_side("all sideband bits", 32'h80FF_FFFF);
    clear_frame_err();
    expect_frame_side("cleared after all bits", 32'h0);
    link_queue.push_back(beat_t'({make_side(3'd6, 2'd2, 1'b1, 5'd5, 4'd9, 1'b0, 1'b0, 4, 1'b0, 1'b1),
                                  256'h0}));
    link_queue.push_back(beat_t'({make_side(3'd6, 2'd2, 1'b1, 5'd5, 4'd9, 1'b0, 1'b0, 4, 1'b1, 1'b0),
                                  256'h0}));
    drain("F5 beat");
    expect_frame_err("F5 beat", 1);
    expect_frame_side("F5 beat", 32'h800E_4976);
    check_counters("FRAME_ERR_SIDE bits");
    clear_frame_err();

    // Counter clear meets increments: one band line without slot a cycle
    tready_percent = 100;
    for (int p = 0; p < 40; p++)
      for (int band = 0; band < 32; band++)
        link_queue.push_back(beat_t'({make_side(3'd7, 2'd1, 1'b0, 5'(band), 4'd0, 1'b1, 1'b1, 4,
                                                band == 31, band == 0), 256'h0}));
    wait_cycles(100);

    // Rate of increments between two reads
    begin
      bit [31:0] first_value;
      longint    first_at;
      axil_read(ADDR_COUNTERS + 12'h4, first_value);
      check_counter_read("increment rate", NOSLOT_ERR, first_value, 1'b0);
      first_at = last_ar_cycle;
      axil_read(ADDR_COUNTERS + 12'h4, value);
      check_counter_read("increment rate", NOSLOT_ERR, value, 1'b0);
      steady = (value - first_value) == 2 * (last_ar_cycle - first_at);
      step($sformatf("NOSLOT_ERR grew by %0d in %0d axil_clk cycles", value - first_value,
                     last_ar_cycle - first_at));
    end

    ones = 0;
    trials = 0;
    bursts = 0;
    while (link_queue.size() > 200) begin
      fork
        axil_write(ADDR_COUNTERS + 12'h4, 32'h0);
        axil_read(ADDR_COUNTERS + 12'h4, value);
      join
      check_counter_read("clear meets increment", NOSLOT_ERR, value, 1'b0);
      trials++;
      step($sformatf("clear meets increment: read %0d, %0d beats accepted so far", value, link_beats));
      if (value == 1) ones++;
      if (value > 2) bursts++;
      wait_cycles(20 + $urandom_range(20));
    end

    // The clear lands one clk edge after the write, keeping that cycle's
    // increment, and the read one axil_clk cycle later sees the counter before
    // its own edge. With one increment a clk cycle it reads one; zero means the
    // increment of the clearing cycle was lost. Bursts leave this unjudged.
    if (bursts > 0 || !steady)
      $display("note: NOSLOT_ERR does not grow by one a clk cycle, clear against increment not judged");
    else if (ones != trials)
      fail($sformatf("clear meeting an increment read other than one in %0d of %0d trials", trials - ones, trials));
    drain("noslot burst");
    expect_write(ADDR_COUNTERS + 12'h4, 32'h0);
    model.clear_counter(NOSLOT_ERR);
    check_counters("registers");

    counter_overflow();
  endtask

  // Second write and read wait for the first response to be taken
  task automatic check_response_hold();
    bit [31:0] value;

    @(posedge axil_clk);
    s_axil_awaddr <= #(DRIVE_SKEW) ADDR_IRQ_ENABLE;
    s_axil_awvalid <= #(DRIVE_SKEW) 1'b1;
    s_axil_wdata <= #(DRIVE_SKEW) 32'h5;
    s_axil_wstrb <= #(DRIVE_SKEW) 4'hF;
    s_axil_wvalid <= #(DRIVE_SKEW) 1'b1;
    fork
      begin
        @(posedge axil_clk);
        while (!s_axil_awready) @(posedge axil_clk);
        s_axil_awvalid <= #(DRIVE_SKEW) 1'b0;
      end
      begin
        @(posedge axil_clk);
        while (!s_axil_wready) @(posedge axil_clk);
        s_axil_wvalid <= #(DRIVE_SKEW) 1'b0;
      end
    join
    while (!s_axil_bvalid) @(posedge axil_clk);

    // Second write offered while the first response waits
    s_axil_awaddr <= #(DRIVE_SKEW) ADDR_IRQ_ENABLE;
    s_axil_awvalid <= #(DRIVE_SKEW) 1'b1;
    s_axil_wdata <= #(DRIVE_SKEW) 32'hA;
    s_axil_wvalid <= #(DRIVE_SKEW) 1'b1;
    fork
      begin
        @(posedge axil_clk);
        while (!s_axil_awready) @(posedge axil_clk);
        s_axil_awvalid <= #(DRIVE_SKEW) 1'b0;
      end
      begin
        @(posedge axil_clk);
        while (!s_axil_wready) @(posedge axil_clk);
        s_axil_wvalid <= #(DRIVE_SKEW) 1'b0;
      end
      begin
        repeat (8) @(posedge axil_clk);
        axil_read(ADDR_IRQ_ENABLE, value);
        if (value != 32'h5)
          fail($sformatf("second write performed before the first response was taken (%08h)",
                         value));
        s_axil_bready <= #(DRIVE_SKEW) 1'b1;
        @(posedge axil_clk);
        while (!s_axil_bvalid) @(posedge axil_clk);
        @(posedge axil_clk);
        while (!s_axil_bvalid) @(posedge axil_clk);
        s_axil_bready <= #(DRIVE_SKEW) 1'b0;
      end
    join
    expect_read(ADDR_IRQ_ENABLE, 32'hA);

    // Second read offered while the first read response waits
    s_axil_araddr <= #(DRIVE_SKEW) ADDR_IRQ_ENABLE;
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_arready) @(posedge axil_clk);
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b0;
    while (!s_axil_rvalid) @(posedge axil_clk);
    s_axil_araddr <= #(DRIVE_SKEW) ADDR_IRQ_ENABLE;
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_arready) @(posedge axil_clk);
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b0;
    repeat (4) @(posedge axil_clk);
    axil_write(ADDR_IRQ_ENABLE, 32'h3);
    s_axil_rready <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_rvalid) @(posedge axil_clk);
    if (s_axil_rdata != 32'hA)
      fail($sformatf("first read gave %08h, expected 0000000a", s_axil_rdata));
    @(posedge axil_clk);
    while (!s_axil_rvalid) @(posedge axil_clk);
    if (s_axil_rdata != 32'h3)
      fail($sformatf("second read performed before the first response was taken (%08h)",
                     s_axil_rdata));
    s_axil_rready <= #(DRIVE_SKEW) 1'b0;
    expect_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Counter overflow
  // --------------------------------------------------------------------------
  // Every beat here is on entry 44 or 45 (stream 7, component 1), neither of
  // which has a valid slot entry, so that a band line with vpred counts in
  // NOSLOT_ERR.
  localparam bit [31:0] COUNT_TOP  = 32'h0000_FFFF;
  localparam bit [31:0] OVERFLOWED = 32'h8000_FFFF;

  typedef enum int {NOSLOT_EVENT, LOST_ONE, LOST_TWO, LOST_THREE, FRAME_EVENT, PACKET_EVENT,
                    CLOSE_EVENT} overflow_event_e;

  function automatic bit [11:0] counter_address(counter_e counter);
    return ADDR_COUNTERS + 12'(4 * int'(counter));
  endfunction

  function automatic int counted(counter_e counter);
    return model.count_low[counter];
  endfunction

  function automatic beat_t overflow_beat(input int band, input bit vpred, input bit first,
                                          input bit last, input bit line = 1'b0);
    return beat_t'({make_side(3'd7, 2'd1, line, 5'(band), 4'd0, vpred, 1'b1, 1, last, first),
                    256'h0});
  endfunction

  // Component 3 breaks F3
  function automatic beat_t broken_first_beat(input bit line);
    return beat_t'({make_side(3'd7, 2'd3, line, 5'd0, 4'd0, 1'b0, 1'b1, 1, 1'b1, 1'b1), 256'h0});
  endfunction

  // The model must hold exactly the value that the case was built for
  task automatic expect_counter(input string where, input counter_e counter,
                                input bit [31:0] expected);
    bit [31:0] value;
    if (model.counter_word(counter, 1'b0) != expected || model.counter_word(counter, 1'b1) != expected)
      fail($sformatf("%s: model gives %s %08h to %08h, the case expects %08h", where,
                     counter_name(counter), model.counter_word(counter, 1'b0),
                     model.counter_word(counter, 1'b1), expected));
    axil_read(counter_address(counter), value);
    if (value != expected || last_resp != OKAY)
      fail($sformatf("%s: %s reads %08h resp %0d, expected %08h", where, counter_name(counter),
                     value, last_resp, expected));
  endtask

  // rst_n pulses of three cycles low and three high, with single-beat packets
  // waiting on the link. After each release two packets take the buffer
  // halves and a third is taken into the link register at the asserting
  // edge, so every reset loses three. The first two have vpred set and also
  // count in NOSLOT_ERR. The third has it clear, because the count of a first
  // beat taken at the asserting edge is left open. The second is on the
  // other line, since a first beat of the entry that is leaving the link
  // register would drop coef_ready for a cycle.
  task automatic lose_packets(input int packets);
    int bursts;
    int whole;

    bursts = (packets + 2) / 3;
    whole = 3 * (packets / 3);
    for (int i = 0; i < packets; i++)
      link_queue.push_back(overflow_beat(0, i < whole && i % 3 != 2, 1'b1, 1'b1, i % 3 == 1));
    link_pause = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    for (int i = 0; i <= bursts; i++) begin
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      link_pause = 1'b0;
      repeat (3) @(posedge clk);
      #(period_ns * 0.3);
    end
    if (link_queue.size() > 0 || coef_valid)
      fail($sformatf("%0d packets of the reset bursts not taken", link_queue.size()));
    wait_cycles(40);
  endtask

  // Packets of up to 32 band lines of one group, with vpred: a NOSLOT_ERR
  // count every cycle
  task automatic noslot_lines(input int lines);
    for (int i = 0; i < lines; i++)
      link_queue.push_back(overflow_beat(i % 32, 1'b1, i % 32 == 0, i % 32 == 31 || i == lines - 1));
    drain("band lines without a slot", 2 * lines + 1000);
  endtask

  // One event placed against a read or a clear of its counter. A read whose
  // address is taken at edge r returns the value of edge r + 4 before that
  // edge's update, and a clear written at edge h lands at h + 5. The event
  // counts offset edges after that edge. A beat lifted from link_pause after
  // edge e counts at e + 4, and a reset whose pin falls after edge e adds
  // its lost packets at e + 3. A packet or closing beat waiting with tready
  // low, lifted after edge e, counts at e + 2 + its stream beats. delay
  // holds the access back by whole axil_clk cycles.
  function automatic counter_e event_counter(overflow_event_e kind);
    case (kind)
      NOSLOT_EVENT: return NOSLOT_ERR;
      FRAME_EVENT:  return FRAME_ERR;
      PACKET_EVENT: return PACKETS;
      CLOSE_EVENT:  return RESET_CLOSE;
      default:      return RESET_LOST;
    endcase
  endfunction

  task automatic release_stream(input int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    tready_percent = 100;
  endtask

  task automatic event_at_access(input string where, input overflow_event_e kind,
                                 input bit clear, input int offset, output bit [31:0] value,
                                 input int delay = 0);
    counter_e counter;
    int       lead;
    int       resets;
    int       added;
    int       waiting;
    longint   access_edge;
    longint   count_edge;

    counter = event_counter(kind);
    added = kind == LOST_THREE ? 3 : kind == LOST_TWO ? 2 : 1;
    lead = (clear ? 7 : 6) + 2 * delay + offset;
    resets = core_resets;
    value = '0;

    // Packets and closing beats are armed by the caller
    waiting = 0;
    if (kind == PACKET_EVENT || kind == CLOSE_EVENT) begin
      waiting = expect_close ? 1 : stream_beats_left();
      if (tready_percent != 0 || !m_axis_tvalid || waiting == 0 || lead - 2 - waiting < 0) begin
        fail($sformatf("%s: no beat held on the stream for a lift %0d edges ahead", where,
                       lead - 2 - waiting));
        return;
      end
    end else begin
      link_pause = 1'b1;
      for (int i = 0; i < added; i++)
        link_queue.push_back(kind == FRAME_EVENT ? broken_first_beat(1'(i)) :
                             overflow_beat(0, kind == NOSLOT_EVENT, 1'b1, 1'b1, 1'(i)));
    end

    @(posedge axil_clk);
    fork
      begin
        repeat (delay) @(posedge axil_clk);
        if (clear)
          axil_write(counter_address(counter), 32'h0, 4'h1);
        else
          axil_read(counter_address(counter), value);
      end
      case (kind)
        NOSLOT_EVENT, FRAME_EVENT: release_link(lead - 4);
        PACKET_EVENT, CLOSE_EVENT: release_stream(lead - 2 - waiting);
        default: begin
          release_link(0);
          repeat (lead - 3) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b1;
        end
      endcase
    join
    if (counter == RESET_LOST) begin
      wait (core_sync_n);
      if (core_resets != resets + 1)
        fail({where, ": the core reset was not seen"});
    end
    drain(where);

    access_edge = clear ? last_write_edge + 5 : last_ar_edge + 4;
    case (kind)
      NOSLOT_EVENT: count_edge = link_last_accept + 2;
      FRAME_EVENT:  count_edge = frame_count_edge + 2;
      PACKET_EVENT: count_edge = stream_last_edge + 1;
      CLOSE_EVENT:  count_edge = close_edge + 1;
      default:      count_edge = core_reset_edge + 1;
    endcase
    if (count_edge - access_edge != offset)
      fail($sformatf("%s: counted at edge %0d, %0d edges from the %s, expected %0d", where,
                     count_edge, count_edge - access_edge, clear ? "clear" : "read", offset));

    // The model counted the event before the clear, which keeps it
    if (clear) begin
      model.clear_counter(counter);
      if (offset >= 0 && kind == FRAME_EVENT)
        model.frame_count(frame_count_side);
      else if (offset >= 0)
        model.bump(counter, added, added);
    end
  endtask

  // rst_n alone with flags set: one packet lost, another offered through the
  // reset and taken in the first cycle after the release, and a read whose
  // address is taken in that cycle too
  task automatic core_reset_with_flags();
    bit [31:0] value;
    int        resets;
    longint    release_edge;

    link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1));
    while (link_queue.size() > 0 || coef_valid) @(posedge clk);
    resets = core_resets;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_core_reset(resets);
    link_queue.push_back(overflow_beat(0, 1'b1, 1'b1, 1'b1));
    repeat (3) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait (core_sync_n);
    release_edge = cycle;
    axil_read(counter_address(NOSLOT_ERR), value);
    if (value != OVERFLOWED || last_ar_edge > release_edge + 2)
      fail($sformatf("rst_n with flags set: NOSLOT_ERR read %08h at edge %0d, released at %0d",
                     value, last_ar_edge, release_edge));
    if (link_last_accept != release_edge + 1)
      fail($sformatf("rst_n with flags set: beat taken at edge %0d, released at %0d",
                     link_last_accept, release_edge));
    drain("rst_n with flags set");
  endtask

  // axil_rst_n alone, its pin rising between axil_clk edges, and a read of a
  // counter whose address arrives in the first cycle after the release
  task automatic register_reset_with_flags(input counter_e counter = NOSLOT_ERR);
    bit [31:0] value;

    @(posedge axil_clk);
    #(period_ns * 0.5);
    axil_rst_n = 1'b0;
    repeat (6) @(posedge axil_clk);
    #(period_ns * 1.5);
    axil_rst_n = 1'b1;
    repeat (2) @(posedge axil_clk);
    axil_read(counter_address(counter), value);
    if (value != 32'h0 || last_resp != OKAY)
      fail($sformatf("first cycle after axil_rst_n: %s reads %08h resp %0d", counter_name(counter),
                     value, last_resp));
    for (int i = 0; i < COUNTERS; i++)
      expect_counter("after axil_rst_n", counter_e'(i), 32'h0);
  endtask

  task automatic counter_overflow();
    bit [31:0] value;

    tready_percent = 100;
    clear_counters();

    // RESET_LOST to 0xFFFE in resets of three lost packets, then each add
    step("RESET_LOST run up");
    lose_packets(65534);
    expect_counter("RESET_LOST run up", RESET_LOST, 32'h0000_FFFE);
    lose_packets(0);
    expect_counter("RESET_LOST 0xFFFE, reset losing nothing", RESET_LOST, 32'h0000_FFFE);
    event_at_access("RESET_LOST 0xFFFE add 1", LOST_ONE, 1'b0, 0, value);
    if (value != 32'h0000_FFFE)
      fail($sformatf("RESET_LOST read at its counting edge: %08h, expected 0000fffe", value));
    expect_counter("RESET_LOST at 0xFFFF", RESET_LOST, COUNT_TOP);
    event_at_access("RESET_LOST 0xFFFF add 2", LOST_TWO, 1'b0, 0, value);
    if (value != COUNT_TOP)
      fail($sformatf("RESET_LOST read at the edge that sets its flag: %08h, expected 0000ffff",
                     value));
    expect_counter("RESET_LOST overflow", RESET_LOST, OVERFLOWED);
    for (int added = 1; added <= 3; added++) begin
      lose_packets(added);
      expect_counter($sformatf("RESET_LOST saturated, add %0d", added), RESET_LOST, OVERFLOWED);
    end
    check_counters("RESET_LOST overflow");

    // NOSLOT_ERR on from the counts of the bursts to 0xFFFE in band lines,
    // then set with a read one axil_clk cycle after the setting edge
    step("NOSLOT_ERR run up");
    noslot_lines(65534 - counted(NOSLOT_ERR));
    expect_counter("NOSLOT_ERR run up", NOSLOT_ERR, 32'h0000_FFFE);
    event_at_access("NOSLOT_ERR 0xFFFE add 1", NOSLOT_EVENT, 1'b0, 0, value);
    if (value != 32'h0000_FFFE)
      fail($sformatf("NOSLOT_ERR read at its counting edge: %08h, expected 0000fffe", value));
    expect_counter("NOSLOT_ERR at 0xFFFF", NOSLOT_ERR, COUNT_TOP);
    wait_cycles(20);
    expect_counter("NOSLOT_ERR at 0xFFFF, idle", NOSLOT_ERR, COUNT_TOP);
    event_at_access("NOSLOT_ERR 0xFFFF add 1", NOSLOT_EVENT, 1'b0, -2, value);
    if (value != OVERFLOWED)
      fail($sformatf("NOSLOT_ERR read one cycle after the edge that sets its flag: %08h, expected 8000ffff",
                     value));
    expect_counter("NOSLOT_ERR overflow", NOSLOT_ERR, OVERFLOWED);
    noslot_lines(1);
    expect_counter("NOSLOT_ERR saturated", NOSLOT_ERR, OVERFLOWED);
    check_counters("two flags set");

    // rst_n alone and writes without strobes leave the flags
    step("two flags set");
    core_reset_with_flags();
    for (int i = NOSLOT_ERR; i <= RESET_LOST; i++) begin
      expect_write(counter_address(counter_e'(i)), 32'h0, 4'h0);
      expect_counter("written with no strobe", counter_e'(i), OVERFLOWED);
    end

    // A clear of the saturated RESET_LOST at an edge where it counts again:
    // the clear wins, so the count is the one of that edge and the flag is 0
    event_at_access("RESET_LOST overflow and clear", LOST_ONE, 1'b1, 0, value);
    expect_counter("RESET_LOST overflow and clear", RESET_LOST, 32'h1);
    check_counters("RESET_LOST cleared");

    // axil_rst_n with the NOSLOT_ERR flag set
    register_reset_with_flags();
    check_counters("axil_rst_n with a flag set");
    write_ctrl(1'b1, 1'b1);
    step("overflow done");
  endtask

  // --------------------------------------------------------------------------
  // framing: every rule broken, the counters, the recovery
  // --------------------------------------------------------------------------
  // taken is the sideband that FRAME_ERR_SIDE takes for the violation
  task automatic queue_violation(input int rule, input int stream, input int component,
                                 input int line, output bit [23:0] taken);
    beat_t     beats[$];
    xse_layout layout;
    int        k;
    int        index;

    layout = new();
    layout.add(1, 1, 1'b1, 24, 4, 2);
    layout.add(3, 2, 1'b1, 13, 5, 2);
    layout.add(6, 0, 1'b0, 9, 3, 1);
    stimulus.packet(beats, stream, component, line, layout);
    k = 2 + $urandom_range(1);
    index = k;
    case (rule)
      1: beats[k].side[20] = 1'b1;
      2: beats[k].side[2:0] = beats[k].side[2:0] + 3'd1;
      3: beats[k].side[4:3] = 2'd3;
      4: beats[k].side[21 + $urandom_range(2)] = 1'b1;
      5: beats[k].side[19] = 1'b1;
      6: beats[k].side[18:17] = 2'($urandom_range(2));
      7: beats[k].side[14:11] = beats[k].side[14:11] + 4'd1;
      8: beats[k].side[15] = ~beats[k].side[15];
      9: begin
        // Second band line with the first one's band number
        for (int i = 6; i < 10; i++)
          beats[i].side[10:6] = 5'd1;
        index = 6;
      end
      10: begin
        // Line one beat too long
        beats = {};
        layout = new();
        layout.add(0, 0, 1'b0, 1920, 3, 2);
        stimulus.packet(beats, stream, component, line, layout);
        beats[479].side[16] = 1'b0;
        beats[479].side[19] = 1'b0;
        beats.push_back(beat_t'({make_side(3'(stream), 2'(component), 1'(line), 5'd0, 4'd0,
                                           1'b0, 1'b1, 4, 1'b1, 1'b0), 256'h0}));
        index = 480;
      end
      11: begin
        // 258 significance runs in 1,840 groups
        // Run 257 starts at group 64 of the last band line, in its 17th beat
        beats = {};
        layout = new();
        for (int b = 0; b < 31; b++)
          layout.add(b, 0, 1'b0, 57, 2, 1);
        layout.add(31, 0, 1'b0, 73, 2, 1);
        stimulus.packet(beats, stream, component, line, layout);
        index = 31 * 15 + 16;
      end
      12: begin
        // First beat broken while waiting for one
        beats[0].side[22] = 1'b1;
        index = 0;
      end
    endcase
    taken = beats[index].side;
    foreach (beats[i]) link_queue.push_back(beats[i]);
  endtask

  // Both resets released together with discarded beats waiting on the link.
  // The first beat is taken at the first edge that the core allows, and its
  // count comes after the register bank has left reset.
  task automatic both_resets_with_strays(input int phase);
    bit [23:0] first;
    longint    pins_edge;
    string     name;

    name = $sformatf("both resets, phase %0d", phase);
    @(posedge axil_clk);
    repeat (phase) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    model.reset_all();
    model.write_ctrl(32'h2);
    ctrl_value = 32'h2;
    irq_enable_value = '0;

    // Offered only once both synchronized resets are asserted
    repeat (4) @(posedge clk);
    for (int i = 0; i < 3; i++)
      link_queue.push_back(beat_t'({make_side(3'd2, 2'd1, 1'b0, 5'(9 + i), 4'd3, 1'b0, 1'b0, 4,
                                              1'b0, 1'b0), {8{$urandom}}}));
    first = link_queue[0].side;
    repeat (6) @(posedge clk);
    pins_edge = cycle;
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    // Access in the first axil_clk cycle after the release
    repeat (2) @(posedge axil_clk);
    access_frame_side(name, side_word(first));
    if (frame_count_edge != pins_edge + 3 || frame_count_side != first)
      fail($sformatf("%s: first discarded beat taken at edge %0d, expected %0d", name,
                     frame_count_edge, pins_edge + 3));
    drain(name);
    expect_frame_err(name, 1);
    check_counters(name);
    write_ctrl(1'b1, 1'b1);
  endtask

  // A violating beat held back behind link_pause, after a good first beat
  task automatic queue_held_violation(input bit [23:0] side);
    link_pause = 1'b1;
    link_queue.push_back(beat_t'({make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0,
                                            1'b1), 256'h0}));
    link_queue.push_back(beat_t'({side, 256'h0}));
  endtask

  task automatic release_link(input int edges);
    repeat (edges) @(posedge clk);
    #(period_ns * 0.3);
    link_pause = 1'b0;
  endtask

  // FRAME_ERR cleared as a violating beat is counted
  // The write is held at edge h and clears at h + 5. The violating beat is
  // taken at edge a and counted at a + 2. Each lift moves the count by one
  // edge, from two edges before the clear to two after it. FRAME_ERR_SIDE is
  // valid before each clear, so a count at the clearing edge must load it.
  task automatic clear_meets_frame_error();
    bit seen[int];

    for (int lift = 0; lift <= 4; lift++) begin
      bit [23:0] side;
      bit [23:0] prior;
      longint    clear_edge;
      int        offset;
      string     name;

      name = $sformatf("clear meets count, lift %0d", lift);
      prior = queue_stream_change(entry_of(3'd3, 2'd0, 1'b0), 1 + lift % 2);
      drain({name, ", prior error"});
      if (model.first_side[24] != 1'b1)
        fail({name, ": FRAME_ERR_SIDE not valid before the clear"});

      side = make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0, 1'b0);
      side[21 + lift % 3] = 1'b1;
      queue_held_violation(side);
      @(posedge axil_clk);
      fork
        expect_write(ADDR_COUNTERS, 32'h0, 4'h1);
        release_link(lift);
      join
      drain(name);
      if (frame_count_side != side)
        fail($sformatf("%s: last count on sideband %06h, expected %06h", name, frame_count_side,
                       side));

      // The model counted at the beat; the clear goes before or after it
      clear_edge = last_write_edge + 5;
      offset = int'(frame_count_edge + 2 - clear_edge);
      seen[offset] = 1'b1;
      model.clear_counter(FRAME_ERR);
      if (offset >= 0)
        model.frame_count(side);
      name = $sformatf("%s, count %0d edges from the clear", name, offset);
      expect_frame_err(name, offset >= 0 ? 1 : 0);
      expect_frame_side(name, offset >= 0 ? side_word(side) : 32'h0);
      check_counters(name);
    end
    for (int offset = -2; offset <= 1; offset++)
      if (!seen.exists(offset))
        fail($sformatf("clear meets count: no case with the count %0d edges from the clear", offset));
  endtask

  // A read of FRAME_ERR_SIDE performed as it loads
  // The read held at edge r returns the value of edge r + 4, before that
  // edge's loading.
  task automatic read_meets_frame_error();
    bit seen[int];

    for (int lift = 0; lift <= 3; lift++) begin
      bit [23:0] side;
      bit [31:0] value;
      bit [31:0] expected;
      int        offset;
      string     name;

      clear_frame_err();
      side = make_side(3'd4, 2'd1, 1'b0, 5'd2, 4'd1, 1'b0, 1'b0, 4, 1'b0, 1'b0);
      side[2:0] = 3'(lift);
      side[23] = 1'b1;
      queue_held_violation(side);
      @(posedge axil_clk);
      fork
        axil_read(ADDR_FRAME_SIDE, value);
        release_link(lift);
      join
      drain("read meets count");
      offset = int'(frame_count_edge + 2 - (last_ar_edge + 4));
      seen[offset] = 1'b1;
      expected = offset < 0 ? side_word(side) : 32'h0;
      name = $sformatf("read meets count, lift %0d, count %0d edges from the read", lift, offset);
      if (frame_count_side != side || value != expected || last_resp != OKAY)
        fail($sformatf("%s: read %08h resp %0d, expected %08h", name, value, last_resp, expected));
      expect_frame_side(name, side_word(side));
    end
    for (int offset = -1; offset <= 0; offset++)
      if (!seen.exists(offset))
        fail($sformatf("read meets count: no case with the count %0d edges from the read", offset));
    check_counters("read meets count");
  endtask

  // A packet_first beat that breaks F4 in the wait after rst_n counts on its
  // own and ends the run, so the strays after it are not counted
  task automatic broken_first_in_discard_run(input bit head);
    string     name;
    bit [23:0] stray;
    bit [23:0] broken;

    name = head ? "broken first beat heads the discard run" : "broken first beat inside the discard run";
    stray = make_side(3'd1, 2'd2, 1'b0, 5'd6, 4'd0, 1'b0, 1'b0, 4, 1'b0, 1'b0);
    broken = make_side(3'd1, 2'd2, 1'b0, 5'd2, 4'd0, 1'b0, 1'b1, 1, 1'b1, 1'b1);
    broken[22] = 1'b1;

    clear_frame_err();
    pulse_core_reset(4, 1'b0);
    if (!head)
      link_queue.push_back(beat_t'({stray, {8{$urandom}}}));
    link_queue.push_back(beat_t'({broken, {8{$urandom}}}));
    for (int i = 0; i < 2; i++)
      link_queue.push_back(beat_t'({stray, {8{$urandom}}}));
    drain(name);
    check_counters(name);
    expect_frame_err(name, head ? 1 : 2);
    expect_frame_side(name, side_word(head ? broken : stray));
  endtask

  task automatic test_framing();
    int a;
    int b;

    reset_both();
    checks_on = 1'b1;
    write_ctrl(1'b1, 1'b1);
    a = entry_of(3'd1, 2'd2, 1'b0);
    b = entry_of(3'd5, 2'd0, 1'b1);
    write_slot(a, 1'b1, 7);
    write_slot(b, 1'b1, 20);
    expect_write(ADDR_IRQ_ENABLE, 32'h3);
    irq_enable_value = 32'h3;

    // A run of discarded beats after reset counts once, on its first beat
    pulse_core_reset(4, 1'b0);
    for (int i = 0; i < 3; i++)
      link_queue.push_back(beat_t'({make_side(3'd1, 2'd2, 1'b0, 5'(3 + i), 4'd0, 1'b0, 1'b0, 4,
                                              1'b0, 1'b0), {8{$urandom}}}));
    drain("discard run");
    check_counters("discard run");
    expect_frame_side("discard run",
                      side_word(make_side(3'd1, 2'd2, 1'b0, 5'd3, 4'd0, 1'b0, 1'b0, 4, 1'b0, 1'b0)));

    // Broken first beat inside and at the head of a discard run
    for (int head = 0; head < 2; head++)
      broken_first_in_discard_run(head);

    // Each rule broken in traffic, twice: the first violation is kept
    for (int rule = 1; rule <= 12; rule++) begin
      xse_layout layout;
      bit [23:0] first;
      bit [23:0] second;
      layout = new();
      layout.add(1, 1, 1'b1, 24, 4, 2);
      layout.add(3, 2, 1'b1, 13, 5, 2);
      layout.add(6, 0, 1'b0, 9, 3, 1);
      clear_frame_err();
      queue_line(1, 2, 0, layout);
      queue_line(1, 2, 0, layout);
      queue_violation(rule, 1, 2, 0, first);
      queue_line(1, 2, 0, layout);
      queue_line(5, 0, 1, layout);
      queue_violation(rule, 7, 1, 1, second);
      queue_line(5, 0, 1, layout);
      drain($sformatf("rule %0d", rule));
      check_counters($sformatf("rule %0d", rule));
      expect_frame_err($sformatf("rule %0d", rule), 2);
      expect_frame_side($sformatf("rule %0d", rule), side_word(first));
      if (frame_count_side != second)
        fail($sformatf("rule %0d: second count on sideband %06h, expected %06h", rule,
                       frame_count_side, second));
    end
    check_counters("framing");

    // Clear and read against the count edge
    clear_meets_frame_error();
    read_meets_frame_error();

    // Both resets, then discarded beats at once
    for (int phase = 0; phase < 2; phase++)
      both_resets_with_strays(phase);
    check_counters("framing");
  endtask

  // --------------------------------------------------------------------------
  // stale_prediction: no prediction from counts that were never sent
  // --------------------------------------------------------------------------
  localparam int STALE_BAND = 3;

  // One band line of 64 groups in band 3 with T = 0 and vpred set. Group 0
  // has first_planes bit planes and every other group three. With a store
  // entry, violate_beat puts a reserved bit on that beat and ends the packet
  // there; the line is then 512 groups long.
  task automatic queue_count_line(input int entry, input int first_planes,
                                  input int violate_beat = -1, input int line_groups = 64);
    int groups;
    groups = violate_beat < 0 ? line_groups : 512;
    for (int first = 0; first < groups; first += 4) begin
      beat_t beat;
      for (int g = 0; g < 4; g++) begin
        int planes;
        planes = (first + g == 0) ? first_planes : 3;
        for (int k = 0; k < 4; k++)
          beat.data[64 * g + 16 * k +: 16] = {1'($urandom), 15'($urandom_range((1 << planes) - 1))};
        beat.data[64 * g +: 16] = {1'b0, 15'(1 << (planes - 1))};
      end
      beat.side = make_side(3'(entry / 6), 2'((entry % 6) / 2), 1'(entry % 2), 5'(STALE_BAND),
                            4'd0, 1'b1, first + 4 == groups, 4, first + 4 == groups, first == 0);
      if (first / 4 == violate_beat) begin
        beat.side[22] = 1'b1;
        link_queue.push_back(beat);
        break;
      end
      link_queue.push_back(beat);
    end
  endtask

  // Decodes the last packet received: the predicted field of the header and
  // the count code of group 0, which is 0 when its run's flag left it out
  task automatic expect_first_code(input string what, input int code, input bit predicted);
    xse_packet packet;
    bit [31:0] predicted_field;
    int        significance_bytes;
    int        position;
    int        ones;

    if (captured.size() == 0) begin
      fail({what, ": no packet received"});
      return;
    end
    packet = captured.pop_back();
    captured = {};
    if (packet.bytes.size() < 18) begin
      fail($sformatf("%s: packet of %0d bytes", what, packet.bytes.size()));
      return;
    end
    predicted_field = {packet.bytes[15], packet.bytes[14], packet.bytes[13], packet.bytes[12]};
    significance_bytes = {packet.bytes[5], packet.bytes[4]};
    ones = 0;
    if (!packet.bytes[16][0]) begin
      position = 8 * (16 + significance_bytes);
      while (position < 8 * packet.bytes.size() && packet.bytes[position / 8][position % 8]) begin
        ones++;
        position++;
      end
    end
    if (predicted_field != (predicted ? 32'(1) << STALE_BAND : 32'd0) || ones != code)
      fail($sformatf("%s: predicted field %08h and first count code %0d, expected %08h and %0d",
                     what, predicted_field, ones, predicted ? 32'(1) << STALE_BAND : 32'd0, code));
    step($sformatf("%s: predicted %08h, first code %0d", what, predicted_field, ones));
  endtask

  task automatic send_count_line(input string what, input int entry, input int first_planes,
                                 input int code, input bit predicted, input int line_groups = 64);
    queue_count_line(entry, first_planes, -1, line_groups);
    drain(what);
    expect_first_code(what, code, predicted);
  endtask

  task automatic test_stale_prediction();
    int lost;
    int aborted;
    int moved;
    int other;
    int moving;
    int source;

    standard_setup();
    capture_on = 1'b1;
    tready_percent = 100;
    lost = entry_of(3'd2, 2'd1, 1'b0);
    aborted = entry_of(3'd5, 2'd2, 1'b1);
    moved = entry_of(3'd0, 2'd0, 1'b1);
    other = entry_of(3'd7, 2'd0, 1'b0);
    write_slot(lost, 1'b1, 6);
    write_slot(aborted, 1'b1, 12);
    write_slot(moved, 1'b1, 20);

    // A line coded and held in a half, then lost to rst_n
    // Line N primes the entry with 2 at group 0. Line N+1 writes 5 over it
    // and waits behind a stalled stream until the reset. Line N+2 has 5 as
    // well and must be coded from nothing, u = 5.
    send_count_line("lost: first line", lost, 4, 4, 1'b0);
    send_count_line("lost: line N", lost, 2, 3, 1'b1);
    tready_percent = 0;
    queue_count_line(lost, 5);
    while (model.sent.size() == 0) @(posedge clk);
    wait_cycles(120);
    if (model.sent.size() != 1 || out_offset != 0)
      fail("line N+1 is not held whole in the core before the reset");
    pulse_core_reset(6);
    tready_percent = 100;
    send_count_line("lost: line N+2", lost, 5, 5, 1'b0);
    send_count_line("lost: line N+3", lost, 7, 4, 1'b1);
    check_counters("lost");

    // A packet aborted after part of its write-back
    send_count_line("aborted: first line", aborted, 4, 4, 1'b0);
    send_count_line("aborted: line N", aborted, 2, 3, 1'b1);
    queue_count_line(aborted, 5, 100);
    drain("aborted: line N+1");
    send_count_line("aborted: line N+2", aborted, 5, 5, 1'b0);
    send_count_line("aborted: line N+3", aborted, 6, 2, 1'b1);
    check_counters("aborted");

    // The entry's slot given to another line between two of its packets
    send_count_line("moved: line N", moved, 2, 2, 1'b0);
    write_slot(other, 1'b1, 20);
    send_count_line("moved: other line", other, 5, 5, 1'b0);
    send_count_line("moved: line N+1", moved, 5, 5, 1'b0);
    send_count_line("moved: line N+2", moved, 5, 0, 1'b1);
    check_counters("moved");

    // The entry's slot moved while one of its packets is taken
    // Line N+1 keeps the slot that it sampled and is predicted from line N,
    // u = 4. It must not prime the entry, so line N+2 is coded from nothing,
    // u = 4, and not against the other line's 5 at the new slot.
    moving = entry_of(3'd1, 2'd2, 1'b0);
    source = entry_of(3'd6, 2'd1, 1'b1);
    write_slot(moving, 1'b1, 24);
    write_slot(source, 1'b1, 28);
    send_count_line("moving: line N", moving, 2, 2, 1'b0, 512);
    send_count_line("moving: other line", source, 5, 5, 1'b0, 512);
    queue_count_line(moving, 4, -1, 512);
    wait_open_beats(2);
    write_slot(moving, 1'b1, 28);
    if (!model.packet_open())
      fail("moving: line N+1 was taken whole before the slot-table write");
    drain("moving: line N+1");
    expect_first_code("moving: line N+1", 4, 1'b1);
    send_count_line("moving: line N+2", moving, 4, 4, 1'b0, 512);
    send_count_line("moving: line N+3", moving, 6, 4, 1'b1, 512);
    check_counters("stale_prediction");
  endtask

  // --------------------------------------------------------------------------
  // Long overflow runs
  // --------------------------------------------------------------------------
  // These run-ups take from 130,000 to 1.5 million cycles each, so the runs
  // are left out of design.json and run by make flags-long.
  localparam bit [31:0] WRAPPED = 32'h8000_0000;

  task automatic expect_value(input string where, input counter_e counter, input bit [31:0] value,
                              input bit [31:0] expected);
    if (value != expected)
      fail($sformatf("%s: %s read %08h, expected %08h", where, counter_name(counter), value,
                     expected));
  endtask

  // A clear written while the counter has no event
  task automatic clear_idle_counter(input string where, input counter_e counter);
    longint counted_before;
    counted_before = model.count_high[counter];
    expect_write(counter_address(counter), 32'h0, 4'h1);
    wait_cycles(10);
    if (model.count_high[counter] != counted_before)
      fail({where, ": the counter counted around its clear"});
    model.clear_counter(counter);
    expect_counter(where, counter, 32'h0);
  endtask

  // rst_n alone and a write with no strobe leave count and flag
  task automatic flag_kept(input string where, input counter_e counter, input bit [31:0] expected);
    pulse_core_reset(4);
    drain({where, ", rst_n"});
    expect_counter({where, ", rst_n alone"}, counter, expected);
    expect_write(counter_address(counter), 32'h0, 4'h0);
    expect_counter({where, ", written with no strobe"}, counter, expected);
  endtask

  // Broken first beats, one a cycle. They alternate between the lines,
  // because a first beat of the entry leaving the link register drops
  // coef_ready for a cycle.
  task automatic frame_errors(input int count);
    for (int i = 0; i < count; i++)
      link_queue.push_back(broken_first_beat(1'(i)));
    drain("broken first beats", 2 * count + 1000);
  endtask

  // Single-beat packets. Each holds a buffer half until its stream beats are
  // queued, which limits the rate to about one packet in ten cycles. The
  // bench's packet records are dropped after each block to keep the run small.
  task automatic send_packets(input int count);
    int block;
    while (count > 0) begin
      block = count > 4096 ? 4096 : count;
      for (int i = 0; i < block; i++)
        link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1, 1'(i)));
      drain("single-beat packets", 20 * block + 1000);
      count -= block;
      made_packets = {};
      done_coefficients = {};
      start_cycle = {};
      beat_span = {};
      beat_count = {};
    end
  endtask

  // One packet held whole at the stream with tready low
  task automatic hold_packet();
    tready_percent = 0;
    link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1));
    while (!(model.sent.size() > 0 && m_axis_tvalid === 1'b1))
      @(posedge clk);
    wait_cycles(20);
  endtask

  // Rounds of one packet each. Its header leaves on the stream 21 edges after
  // its beat is taken, at the edge where a short rst_n is asserted, so the
  // packet is lost open. The closing beat and the next packet's beat are
  // then taken together in the first cycle after the release, 23 edges after
  // the last beat. With hold set, the last closing beat waits with tready low.
  task automatic close_rounds(input int rounds, input bit hold = 1'b0);
    longint taken;
    longint closes;
    int     resets;

    tready_percent = 100;
    closes = closes_out;
    resets = core_resets;
    link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1));
    for (int i = 0; i < rounds; i++) begin
      // Sampled between edges, away from the edge's own processes
      taken = link_beats;
      do @(negedge clk); while (link_beats == taken);
      repeat (19) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      if (hold && i == rounds - 1)
        tready_percent = 0;
      @(posedge clk);
      #(period_ns * 0.3);
      if (i < rounds - 1)
        link_queue.push_back(overflow_beat(0, 1'b0, 1'b1, 1'b1));
    end
    wait (core_sync_n);
    if (!hold)
      drain("closing rounds");
    else
      wait_cycles(4);
    if (core_resets - resets != rounds || closes_out - closes != rounds - (hold ? 1 : 0) ||
        (hold && !(expect_close && m_axis_tvalid === 1'b1)))
      fail($sformatf("%0d closing rounds gave %0d resets and %0d closing beats", rounds,
                     core_resets - resets, closes_out - closes));
  endtask

  // --------------------------------------------------------------------------
  // overflow_frame_err: three run-ups of FRAME_ERR
  // --------------------------------------------------------------------------
  task automatic test_overflow_frame_err();
    bit [31:0] value;
    bit [31:0] first_side;

    standard_setup();
    tready_percent = 100;

    // First overflow, read at the setting edge
    step("FRAME_ERR first run up");
    frame_errors(65534);
    expect_counter("FRAME_ERR run up", FRAME_ERR, 32'h0000_FFFE);
    first_side = side_word(broken_first_beat(1'b0).side);
    expect_frame_side("FRAME_ERR run up", first_side);
    event_at_access("FRAME_ERR 0xFFFE add 1", FRAME_EVENT, 1'b0, 0, value);
    expect_value("FRAME_ERR read at its counting edge", FRAME_ERR, value, 32'h0000_FFFE);
    expect_counter("FRAME_ERR at 0xFFFF", FRAME_ERR, COUNT_TOP);
    wait_cycles(20);
    expect_counter("FRAME_ERR at 0xFFFF, idle", FRAME_ERR, COUNT_TOP);
    event_at_access("FRAME_ERR first overflow", FRAME_EVENT, 1'b0, 0, value);
    expect_value("FRAME_ERR read at the edge that sets its flag", FRAME_ERR, value, COUNT_TOP);
    expect_counter("FRAME_ERR first overflow", FRAME_ERR, OVERFLOWED);

    // Flag kept while the counter saturates, over rst_n and a stray beat
    // that the reset makes count, and over a write with no strobe
    frame_errors(3);
    expect_counter("FRAME_ERR saturated", FRAME_ERR, OVERFLOWED);
    expect_frame_side("FRAME_ERR saturated", first_side);
    pulse_core_reset(4);
    link_queue.push_back(overflow_beat(1, 1'b0, 1'b0, 1'b1));
    drain("stray beat after rst_n");
    if (model.count_low[FRAME_ERR] != 65540)
      fail($sformatf("stray beat after rst_n: model counts FRAME_ERR %0d, expected 65540",
                     model.count_low[FRAME_ERR]));
    flag_kept("FRAME_ERR overflow", FRAME_ERR, OVERFLOWED);
    expect_frame_side("FRAME_ERR overflow, rst_n", first_side);
    check_counters("FRAME_ERR first overflow");

    // Clear at a saturated count, then the second overflow, read one
    // axil_clk cycle after the setting edge
    clear_idle_counter("FRAME_ERR cleared", FRAME_ERR);
    expect_frame_side("FRAME_ERR cleared", 32'h0);
    step("FRAME_ERR second run up");
    frame_errors(65535);
    expect_counter("FRAME_ERR second run up", FRAME_ERR, COUNT_TOP);
    event_at_access("FRAME_ERR second overflow", FRAME_EVENT, 1'b0, -2, value);
    expect_value("FRAME_ERR read one cycle after the setting edge", FRAME_ERR, value, OVERFLOWED);
    expect_counter("FRAME_ERR second overflow", FRAME_ERR, OVERFLOWED);
    check_counters("FRAME_ERR second overflow");

    // axil_rst_n alone with the flag set
    register_reset_with_flags(FRAME_ERR);
    expect_frame_side("FRAME_ERR after axil_rst_n", 32'h0);
    check_counters("FRAME_ERR after axil_rst_n");
    write_ctrl(1'b1, 1'b1);

    // Clear in the cycle of the first overflow: the count of that edge is
    // kept, the flag stays 0 and FRAME_ERR_SIDE takes the counted beat
    step("FRAME_ERR third run up");
    frame_errors(65535);
    expect_counter("FRAME_ERR third run up", FRAME_ERR, COUNT_TOP);
    event_at_access("FRAME_ERR overflow and clear", FRAME_EVENT, 1'b1, 0, value);
    expect_counter("FRAME_ERR overflow and clear", FRAME_ERR, 32'h1);
    expect_frame_side("FRAME_ERR overflow and clear", side_word(frame_count_side));
    frame_errors(1);
    expect_counter("FRAME_ERR after the clear", FRAME_ERR, 32'h2);
    check_counters("overflow_frame_err");
  endtask

  // --------------------------------------------------------------------------
  // overflow_reset_lost: each add that sets the flag from 0xFFFD up
  // --------------------------------------------------------------------------
  task automatic test_overflow_reset_lost();
    bit [31:0] value;

    standard_setup();
    tready_percent = 100;

    // 0xFFFD adding 3, read at the setting edge
    step("RESET_LOST run up to 0xFFFD");
    lose_packets(65533);
    expect_counter("RESET_LOST run up", RESET_LOST, 32'h0000_FFFD);
    event_at_access("RESET_LOST 0xFFFD add 3", LOST_THREE, 1'b0, 0, value);
    expect_value("RESET_LOST read at the edge that sets its flag", RESET_LOST, value,
                 32'h0000_FFFD);
    expect_counter("RESET_LOST 0xFFFD add 3", RESET_LOST, OVERFLOWED);
    flag_kept("RESET_LOST 0xFFFD add 3", RESET_LOST, OVERFLOWED);
    clear_idle_counter("RESET_LOST cleared", RESET_LOST);

    // 0xFFFE adding 2 after the clear, read one axil_clk cycle later
    step("RESET_LOST run up to 0xFFFE");
    lose_packets(65534);
    expect_counter("RESET_LOST run up", RESET_LOST, 32'h0000_FFFE);
    event_at_access("RESET_LOST 0xFFFE add 2", LOST_TWO, 1'b0, -2, value);
    expect_value("RESET_LOST read one cycle after the setting edge", RESET_LOST, value,
                 OVERFLOWED);
    expect_counter("RESET_LOST 0xFFFE add 2", RESET_LOST, OVERFLOWED);
    register_reset_with_flags(RESET_LOST);
    check_counters("RESET_LOST after axil_rst_n");
    write_ctrl(1'b1, 1'b1);

    // 0xFFFF adding 1, read at the setting edge
    step("RESET_LOST run up to 0xFFFF");
    lose_packets(65535);
    expect_counter("RESET_LOST run up", RESET_LOST, COUNT_TOP);
    event_at_access("RESET_LOST 0xFFFF add 1", LOST_ONE, 1'b0, 0, value);
    expect_value("RESET_LOST read at the edge that sets its flag", RESET_LOST, value, COUNT_TOP);
    expect_counter("RESET_LOST 0xFFFF add 1", RESET_LOST, OVERFLOWED);
    clear_idle_counter("RESET_LOST cleared again", RESET_LOST);
    check_counters("overflow_reset_lost");
  endtask

  // --------------------------------------------------------------------------
  // overflow_packets: two run-ups of PACKETS and its wrap
  // --------------------------------------------------------------------------
  task automatic test_overflow_packets();
    bit [31:0] value;

    standard_setup();
    tready_percent = 100;

    // Wrap with the read at the setting edge. A held packet is lifted two
    // axil_clk cycles into the access, since its beats leave over 2 or more
    // edges.
    step("PACKETS first run up");
    send_packets(65534);
    expect_counter("PACKETS run up", PACKETS, 32'h0000_FFFE);
    hold_packet();
    event_at_access("PACKETS 0xFFFE add 1", PACKET_EVENT, 1'b0, 0, value, 2);
    expect_value("PACKETS read at its counting edge", PACKETS, value, 32'h0000_FFFE);
    expect_counter("PACKETS at 0xFFFF", PACKETS, COUNT_TOP);
    wait_cycles(20);
    expect_counter("PACKETS at 0xFFFF, idle", PACKETS, COUNT_TOP);
    hold_packet();
    event_at_access("PACKETS wrap", PACKET_EVENT, 1'b0, 0, value, 2);
    expect_value("PACKETS read at the edge that sets its flag", PACKETS, value, COUNT_TOP);
    expect_counter("PACKETS wrap", PACKETS, WRAPPED);

    // Counting on from 0 with the flag kept
    send_packets(2);
    expect_counter("PACKETS after the wrap", PACKETS, WRAPPED | 32'h2);
    flag_kept("PACKETS after the wrap", PACKETS, WRAPPED | 32'h2);
    check_counters("PACKETS wrap");
    clear_idle_counter("PACKETS cleared", PACKETS);

    // Second wrap after the clear, read one axil_clk cycle later
    step("PACKETS second run up");
    send_packets(65535);
    expect_counter("PACKETS second run up", PACKETS, COUNT_TOP);
    hold_packet();
    event_at_access("PACKETS second wrap", PACKET_EVENT, 1'b0, -2, value, 2);
    expect_value("PACKETS read one cycle after the setting edge", PACKETS, value, WRAPPED);
    expect_counter("PACKETS second wrap", PACKETS, WRAPPED);
    register_reset_with_flags(PACKETS);
    check_counters("overflow_packets");
  endtask

  // --------------------------------------------------------------------------
  // overflow_reset_close: two run-ups of RESET_CLOSE
  // --------------------------------------------------------------------------
  // Every round also loses its packet, so RESET_LOST overflows on the way.
  task automatic test_overflow_reset_close();
    bit [31:0] value;

    standard_setup();

    // First overflow, read at the setting edge
    step("RESET_CLOSE first run up");
    close_rounds(65534);
    expect_counter("RESET_CLOSE run up", RESET_CLOSE, 32'h0000_FFFE);
    close_rounds(1, 1'b1);
    event_at_access("RESET_CLOSE 0xFFFE add 1", CLOSE_EVENT, 1'b0, 0, value);
    expect_value("RESET_CLOSE read at its counting edge", RESET_CLOSE, value, 32'h0000_FFFE);
    expect_counter("RESET_CLOSE at 0xFFFF", RESET_CLOSE, COUNT_TOP);
    wait_cycles(20);
    expect_counter("RESET_CLOSE at 0xFFFF, idle", RESET_CLOSE, COUNT_TOP);
    close_rounds(1, 1'b1);
    event_at_access("RESET_CLOSE first overflow", CLOSE_EVENT, 1'b0, 0, value);
    expect_value("RESET_CLOSE read at the edge that sets its flag", RESET_CLOSE, value, COUNT_TOP);
    expect_counter("RESET_CLOSE first overflow", RESET_CLOSE, OVERFLOWED);

    // Saturated by more closing beats, each caused by an rst_n, then rst_n
    // with no packet open and a write with no strobe
    close_rounds(2);
    expect_counter("RESET_CLOSE saturated", RESET_CLOSE, OVERFLOWED);
    flag_kept("RESET_CLOSE overflow", RESET_CLOSE, OVERFLOWED);
    check_counters("RESET_CLOSE first overflow");
    clear_idle_counter("RESET_CLOSE cleared", RESET_CLOSE);

    // Second overflow after the clear, read one axil_clk cycle later
    step("RESET_CLOSE second run up");
    close_rounds(65535);
    expect_counter("RESET_CLOSE second run up", RESET_CLOSE, COUNT_TOP);
    close_rounds(1, 1'b1);
    event_at_access("RESET_CLOSE second overflow", CLOSE_EVENT, 1'b0, -2, value);
    expect_value("RESET_CLOSE read one cycle after the setting edge", RESET_CLOSE, value,
                 OVERFLOWED);
    expect_counter("RESET_CLOSE second overflow", RESET_CLOSE, OVERFLOWED);
    register_reset_with_flags(RESET_CLOSE);
    check_counters("overflow_reset_close");
  endtask
