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
      do entry = $urandom_range(ENTRIES - 1); while (used[entry]);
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

    plan_traffic(8, 1'b1);
    expect_write(ADDR_IRQ_ENABLE, 32'hC);
    irq_enable_value = 32'hC;
    tready_percent = 100;

    // Input mid-packet, output idle
    queue_traffic(6);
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
  endtask

  // --------------------------------------------------------------------------
  // Packets lost at the asserting edge of the core reset
  // --------------------------------------------------------------------------
  localparam int LOST_ENTRY    = 8;
  localparam int RESTART_ENTRY = 21;

  int          lost_before       = 0;
  int          lost_model_before = 0;

  // One band line without prediction, four groups a beat
  function automatic void plain_packet(ref beat_t beats[$], input int entry, input int count);
    xse_layout layout;
    layout = new();
    layout.add(2, 1, 1'b0, 4 * count, 3, 1);
    stimulus.packet(beats, entry / 6, (entry % 6) / 2, entry % 2, layout);
  endfunction

  task automatic queue_plain(input int entry, input int count);
    plain_packet(link_queue, entry, count);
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

  // The packet alone on the stream gives up its second-to-last beat at edge
  // X with tready falling after it, and rst_n falls after X, so the reset is
  // asserted at X + 2. With taken set, tready is high again for that edge.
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
    // packets take the halves and the fourth packet's beat is held.
    tready_percent = 0;
    link_pause = 1'b0;
    lost_case_begin();
    for (int p = 0; p < 4; p++)
      queue_plain(LOST_ENTRY + p, 1);
    wait_cycles(200);
    if (model.sent.size() != 4 || coef_ready)
      fail($sformatf("held_half: %0d packets taken, coef_ready %b", model.sent.size(),
                     coef_ready));
    @(posedge clk);
    #(period_ns * 0.4);
    resets = core_resets;
    rst_n = 1'b0;
    wait_core_reset(resets);
    tready_percent = 100;
    lost_case_end("held_half", 3);

    // Last stream beat on offer, and taken, at the asserting edge
    queue_plain(LOST_ENTRY, 8);
    lost_at_stream_end("last_offered", 1'b0, 1);
    queue_plain(LOST_ENTRY, 8);
    lost_at_stream_end("last_taken", 1'b1, 0);

    // Framing violations on the link around the asserting edge
    for (int lead = 0; lead <= 2; lead++) begin
      queue_restart(4, 1'b0);
      lost_at_link_edge($sformatf("restart_e-%0d", lead), 4, lead, 1);
      queue_restart(4, 1'b1);
      lost_at_link_edge($sformatf("bad_first_e-%0d", lead), 4, lead, 0);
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
    repeat (5) @(posedge axil_clk);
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

    // The core leaves reset two clk cycles before the register bank, so the
    // count of the beats discarded in between may be lost.
    model.count_low[FRAME_ERR] = 0;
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
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC,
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
    expect_write(ADDR_COUNTERS, 32'h0, 4'h8);
    model.count_low[FRAME_ERR] = 0;
    model.count_high[FRAME_ERR] = 0;
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq not low two cycles after FRAME_ERR was cleared");
    expect_read(ADDR_COUNTERS, 32'h0);
    check_counters("counter cleared");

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
      first_at = last_ar_cycle;
      axil_read(ADDR_COUNTERS + 12'h4, value);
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
    model.count_low[NOSLOT_ERR] = 0;
    model.count_high[NOSLOT_ERR] = 0;
    check_counters("registers");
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
  // framing: every rule broken, the counters, the recovery
  // --------------------------------------------------------------------------
  task automatic queue_violation(input int rule, input int stream, input int component,
                                 input int line);
    beat_t     beats[$];
    xse_layout layout;
    int        k;

    layout = new();
    layout.add(1, 1, 1'b1, 24, 4, 2);
    layout.add(3, 2, 1'b1, 13, 5, 2);
    layout.add(6, 0, 1'b0, 9, 3, 1);
    stimulus.packet(beats, stream, component, line, layout);
    k = 2 + $urandom_range(1);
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
      end
      11: begin
        // 258 significance runs in 1,840 groups
        beats = {};
        layout = new();
        for (int b = 0; b < 31; b++)
          layout.add(b, 0, 1'b0, 57, 2, 1);
        layout.add(31, 0, 1'b0, 73, 2, 1);
        stimulus.packet(beats, stream, component, line, layout);
      end
      12: begin
        // First beat broken while waiting for one
        beats[0].side[22] = 1'b1;
      end
    endcase
    foreach (beats[i]) link_queue.push_back(beats[i]);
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

    // A run of discarded beats after reset counts once
    pulse_core_reset(4, 1'b0);
    for (int i = 0; i < 3; i++)
      link_queue.push_back(beat_t'({make_side(3'd1, 2'd2, 1'b0, 5'd3, 4'd0, 1'b0, 1'b0, 4,
                                              1'b0, 1'b0), {8{$urandom}}}));
    drain("discard run");
    check_counters("discard run");

    for (int rule = 1; rule <= 12; rule++) begin
      xse_layout layout;
      layout = new();
      layout.add(1, 1, 1'b1, 24, 4, 2);
      layout.add(3, 2, 1'b1, 13, 5, 2);
      layout.add(6, 0, 1'b0, 9, 3, 1);
      queue_line(1, 2, 0, layout);
      queue_line(1, 2, 0, layout);
      queue_violation(rule, 1, 2, 0);
      queue_line(1, 2, 0, layout);
      queue_line(5, 0, 1, layout);
      queue_violation(rule, 7, 1, 1);
      queue_line(5, 0, 1, layout);
      drain($sformatf("rule %0d", rule));
      check_counters($sformatf("rule %0d", rule));
    end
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
                                  input int violate_beat = -1);
    int groups;
    groups = violate_beat < 0 ? 64 : 512;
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
                                 input int code, input bit predicted);
    queue_count_line(entry, first_planes);
    drain(what);
    expect_first_code(what, code, predicted);
  endtask

  task automatic test_stale_prediction();
    int lost;
    int aborted;
    int moved;
    int other;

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
    check_counters("stale_prediction");
  endtask
