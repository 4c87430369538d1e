// ============================================================================
// read_path_tb.sv : buffer read to stream handshake, per source
// ============================================================================

`timescale 1ns/1ps

module read_path_tb;

  localparam int SPECIFIED = 4;
  localparam int HELD      = SPECIFIED + 1;
  localparam int WATCHDOG  = 20000;

  // A sign word is read at the macro's edge, captured at the next one and
  // written into the FIFO at the edge after that, two edges from the read.
  localparam int SIGN_TO_FIFO = 2;

  // Sources of a read, in stream order
  localparam int HEADER       = 0;
  localparam int SIGNIFICANCE = 1;
  localparam int COUNT        = 2;
  localparam int DATA         = 3;
  localparam int SIGN         = 4;
  localparam int SIGN_FIFO    = 5;
  localparam int SOURCES      = 6;

  // Figures beyond the sources
  localparam int SIGN_WRITE   = 6;
  localparam int SECOND_CHUNK = 7;
  localparam int SHORT_CHUNK  = 8;
  localparam int FIGURES      = 9;

  // --------------------------------------------------------------------------
  // Clock and resets
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;
  int   cycle      = 0;

  always #0.5555 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Packer side, driven by the bench
  // --------------------------------------------------------------------------
  logic         count_wr_en   = 1'b0;
  logic         count_wr_half = 1'b0;
  logic [7:0]   count_wr_addr = '0;
  logic [255:0] count_wr_data = '0;
  logic         data_wr_en    = 1'b0;
  logic         data_wr_half  = 1'b0;
  logic [8:0]   data_wr_addr  = '0;
  logic [255:0] data_wr_data  = '0;
  logic         sign_wr_en    = 1'b0;
  logic         sign_wr_half  = 1'b0;
  logic [7:0]   sign_wr_addr  = '0;
  logic [31:0]  sign_wr_data  = '0;
  logic         flag_valid    = 1'b0;
  logic         flag_value    = 1'b0;
  logic [7:0]   flag_index    = '0;
  logic         flag_half     = 1'b0;

  logic         info_valid      = 1'b0;
  logic         info_half       = 1'b0;
  logic [2:0]   info_stream     = '0;
  logic [1:0]   info_component  = '0;
  logic         info_line       = 1'b0;
  logic [10:0]  info_groups     = '0;
  logic [5:0]   info_band_lines = '0;
  logic [31:0]  info_predicted  = '0;
  logic         done_valid      = 1'b0;
  logic         done_half       = 1'b0;
  logic [8:0]   sig_done_flags  = '0;
  logic [16:0]  count_done_bits = '0;
  logic [16:0]  data_done_bits  = '0;
  logic [16:0]  sign_done_bits  = '0;

  // --------------------------------------------------------------------------
  // Buffers and assembler
  // --------------------------------------------------------------------------
  logic         count_rd_en;
  logic         count_rd_half;
  logic [7:0]   count_rd_addr;
  logic         data_rd_en;
  logic         data_rd_half;
  logic [8:0]   data_rd_addr;
  logic         sign_rd_en;
  logic         sign_rd_half;
  logic [7:0]   sign_rd_addr;
  logic         flag_rd_en;
  logic         flag_rd_half;
  logic [255:0] count_rd_data;
  logic [255:0] data_rd_data;
  logic [31:0]  sign_rd_data;
  logic [255:0] flag_rd_data;
  logic [1:0]   half_release;

  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [2:0]   m_axis_tdest;
  logic         close_inc;
  logic         packet_inc;
  logic [2:0]   reset_lost_add;
  logic         busy;
  logic         stream_open;

  xse_buffers u_buffers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .count_wr_en   (count_wr_en),
    .count_wr_half (count_wr_half),
    .count_wr_addr (count_wr_addr),
    .count_wr_data (count_wr_data),
    .data_wr_en    (data_wr_en),
    .data_wr_half  (data_wr_half),
    .data_wr_addr  (data_wr_addr),
    .data_wr_data  (data_wr_data),
    .sign_wr_en    (sign_wr_en),
    .sign_wr_half  (sign_wr_half),
    .sign_wr_addr  (sign_wr_addr),
    .sign_wr_data  (sign_wr_data),
    .flag_valid    (flag_valid),
    .flag_value    (flag_value),
    .flag_index    (flag_index),
    .flag_half     (flag_half),
    .count_rd_en   (count_rd_en),
    .count_rd_half (count_rd_half),
    .count_rd_addr (count_rd_addr),
    .data_rd_en    (data_rd_en),
    .data_rd_half  (data_rd_half),
    .data_rd_addr  (data_rd_addr),
    .sign_rd_en    (sign_rd_en),
    .sign_rd_half  (sign_rd_half),
    .sign_rd_addr  (sign_rd_addr),
    .flag_rd_en    (flag_rd_en),
    .flag_rd_half  (flag_rd_half),
    .count_rd_data (count_rd_data),
    .data_rd_data  (data_rd_data),
    .sign_rd_data  (sign_rd_data),
    .flag_rd_data  (flag_rd_data)
  );

  xse_assembler u_assembler (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .axil_rst_n             (axil_rst_n),
    .scan_en                (1'b0),
    .packet_info_valid      (info_valid),
    .packet_info_half       (info_half),
    .packet_info_stream     (info_stream),
    .packet_info_component  (info_component),
    .packet_info_line       (info_line),
    .packet_info_groups     (info_groups),
    .packet_info_band_lines (info_band_lines),
    .packet_info_predicted  (info_predicted),
    .sig_done               (done_valid),
    .sig_done_half          (done_half),
    .sig_done_flags         (sig_done_flags),
    .count_done             (done_valid),
    .count_done_half        (done_half),
    .count_done_bits        (count_done_bits),
    .data_done              (done_valid),
    .data_done_half         (done_half),
    .data_done_bits         (data_done_bits),
    .sign_done              (done_valid),
    .sign_done_half         (done_half),
    .sign_done_bits         (sign_done_bits),
    .packet_start           (info_valid),
    .packet_abort           (1'b0),
    .lost_link_first        (1'b0),
    .lost_aborted           (2'd0),
    .count_rd_en            (count_rd_en),
    .count_rd_half          (count_rd_half),
    .count_rd_addr          (count_rd_addr),
    .data_rd_en             (data_rd_en),
    .data_rd_half           (data_rd_half),
    .data_rd_addr           (data_rd_addr),
    .sign_rd_en             (sign_rd_en),
    .sign_rd_half           (sign_rd_half),
    .sign_rd_addr           (sign_rd_addr),
    .flag_rd_en             (flag_rd_en),
    .flag_rd_half           (flag_rd_half),
    .count_rd_data          (count_rd_data),
    .data_rd_data           (data_rd_data),
    .sign_rd_data           (sign_rd_data),
    .flag_rd_data           (flag_rd_data),
    .half_release           (half_release),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tdest           (m_axis_tdest),
    .close_inc              (close_inc),
    .packet_inc             (packet_inc),
    .reset_lost_add         (reset_lost_add),
    .busy                   (busy),
    .stream_open            (stream_open)
  );

  // ==========================================================================
  // Packets
  // ==========================================================================
  // Each packet is written into its half through the write ports, with random
  // words, and its expected bytes are kept in stream order. Segment bases are
  // byte offsets within the packet.
  typedef struct {
    int half;
    int first_byte;
    int length;
    int base [SOURCES];
    int size [SOURCES];
  } packet_t;

  packet_t     packets [$];
  logic [7:0]  expected [$];
  logic [31:0] sign_memory [2][256];

  function automatic int bytes_of(input int bits);
    return (bits + 7) / 8;
  endfunction

  task automatic load_packet(input int half, input int flags, input int count_bits,
                             input int data_bits, input int sign_bits);
    packet_t      packet;
    logic [255:0] flag_word;
    logic [255:0] word;
    logic [127:0] header;
    logic [2:0]   stream;
    logic [10:0]  groups;
    logic [31:0]  predicted;

    packet.half       = half;
    packet.first_byte = expected.size();
    stream            = 3'(half + 5);
    groups            = 11'(flags * 8 > 1920 ? 1920 : flags * 8);
    predicted         = 32'h8000_0001 | 32'(half << 4);

    packet.size[HEADER]       = 16;
    packet.size[SIGNIFICANCE] = bytes_of(flags);
    packet.size[COUNT]        = bytes_of(count_bits);
    packet.size[DATA]         = bytes_of(data_bits);
    packet.size[SIGN]         = bytes_of(sign_bits);
    packet.size[SIGN_FIFO]    = packet.size[SIGN];
    packet.base[HEADER]       = 0;
    for (int source = SIGNIFICANCE; source <= SIGN; source++)
      packet.base[source] = packet.base[source - 1] + packet.size[source - 1];
    packet.base[SIGN_FIFO]    = packet.base[SIGN];
    packet.length             = packet.base[SIGN] + packet.size[SIGN];

    // Header fields
    header = {predicted,
              6'd0, 10'(packet.size[SIGN]),
              2'd0, 14'(packet.size[DATA]),
              3'd0, 13'(packet.size[COUNT]),
              10'd0, 6'(packet.size[SIGNIFICANCE]),
              2'd0, 6'd1,
              5'd0, groups,
              2'd0, 1'(half), 2'd2, stream};
    for (int j = 0; j < 16; j++)
      expected.push_back(header[8*j +: 8]);

    // Significance flags, index 0 first since it clears the rest
    flag_word = '0;
    for (int i = 0; i < flags; i++) begin
      flag_word[i] = 1'($urandom);
      @(posedge clk);
      flag_valid <= 1'b1;
      flag_half  <= 1'(half);
      flag_index <= 8'(i);
      flag_value <= flag_word[i];
    end
    @(posedge clk);
    flag_valid <= 1'b0;
    for (int j = 0; j < packet.size[SIGNIFICANCE]; j++)
      expected.push_back(flag_word[8*j +: 8]);

    // Count words
    for (int w = 0; w * 256 < count_bits; w++) begin
      for (int k = 0; k < 8; k++) word[32*k +: 32] = $urandom;
      @(posedge clk);
      count_wr_en   <= 1'b1;
      count_wr_half <= 1'(half);
      count_wr_addr <= 8'(w);
      count_wr_data <= word;
      for (int j = 0; j < 32 && 32 * w + j < packet.size[COUNT]; j++)
        expected.push_back(word[8*j +: 8]);
    end
    @(posedge clk);
    count_wr_en <= 1'b0;

    // Data words, both depth banks
    for (int w = 0; w * 256 < data_bits; w++) begin
      for (int k = 0; k < 8; k++) word[32*k +: 32] = $urandom;
      @(posedge clk);
      data_wr_en   <= 1'b1;
      data_wr_half <= 1'(half);
      data_wr_addr <= 9'(w);
      data_wr_data <= word;
      for (int j = 0; j < 32 && 32 * w + j < packet.size[DATA]; j++)
        expected.push_back(word[8*j +: 8]);
    end
    @(posedge clk);
    data_wr_en <= 1'b0;

    // Sign words
    for (int w = 0; w * 32 < sign_bits; w++) begin
      word[31:0] = $urandom;
      @(posedge clk);
      sign_wr_en   <= 1'b1;
      sign_wr_half <= 1'(half);
      sign_wr_addr <= 8'(w);
      sign_wr_data <= word[31:0];
      sign_memory[half][w] = word[31:0];
      for (int j = 0; j < 4 && 4 * w + j < packet.size[SIGN]; j++)
        expected.push_back(word[8*j +: 8]);
    end
    @(posedge clk);
    sign_wr_en <= 1'b0;

    // Every piece of the half arrives in one cycle
    @(posedge clk);
    info_valid      <= 1'b1;
    info_half       <= 1'(half);
    info_stream     <= stream;
    info_component  <= 2'd2;
    info_line       <= 1'(half);
    info_groups     <= groups;
    info_band_lines <= 6'd1;
    info_predicted  <= predicted;
    done_valid      <= 1'b1;
    done_half       <= 1'(half);
    sig_done_flags  <= 9'(flags);
    count_done_bits <= 17'(count_bits);
    data_done_bits  <= 17'(data_bits);
    sign_done_bits  <= 17'(sign_bits);
    @(posedge clk);
    info_valid <= 1'b0;
    done_valid <= 1'b0;

    packets.push_back(packet);
  endtask

  // ==========================================================================
  // Read issue, at the SRAM wrappers and at the address register
  // ==========================================================================
  // A read is noted with the byte offset, within its packet, of the first
  // byte of the word or chunk it fetches. The header and the significance
  // flags have no macro, so their reads are taken where the address register
  // issues them. The sign macro feeds the prefetch FIFO, whose row reads are
  // noted as a source of their own. A sign word's wait in the FIFO depends on
  // the packet, so its time to the port is printed but not checked.
  typedef struct {
    int source;
    int half;
    int offset;
    int cycle;
  } read_t;

  read_t reads [$];
  int    sign_chunks [2];

  function automatic void note_read(input int source, input int half, input int offset);
    read_t read;
    read.source = source;
    read.half   = half;
    read.offset = offset;
    read.cycle  = cycle;
    reads.push_back(read);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_assembler.issue_valid && u_assembler.issue_source[0]) begin
        note_read(HEADER, u_assembler.drain_half, 0);
        sign_chunks[u_assembler.drain_half] = 0;
      end
      if (u_assembler.issue_valid && u_assembler.issue_source[4]) begin
        note_read(SIGN_FIFO, u_assembler.drain_half, 16 * sign_chunks[u_assembler.drain_half]);
        sign_chunks[u_assembler.drain_half]++;
      end
      if (u_buffers.flag_rd_en)
        note_read(SIGNIFICANCE, u_buffers.flag_rd_half, 0);

      if (u_buffers.u_count_h0_w0.ce && !u_buffers.u_count_h0_w0.we)
        note_read(COUNT, 0, 32 * int'(u_buffers.u_count_h0_w0.addr));
      if (u_buffers.u_count_h1_w0.ce && !u_buffers.u_count_h1_w0.we)
        note_read(COUNT, 1, 32 * int'(u_buffers.u_count_h1_w0.addr));

      if (u_buffers.u_data_h0_b0_w0.ce && !u_buffers.u_data_h0_b0_w0.we)
        note_read(DATA, 0, 32 * int'(u_buffers.u_data_h0_b0_w0.addr));
      if (u_buffers.u_data_h0_b1_w0.ce && !u_buffers.u_data_h0_b1_w0.we)
        note_read(DATA, 0, 32 * (256 + int'(u_buffers.u_data_h0_b1_w0.addr)));
      if (u_buffers.u_data_h1_b0_w0.ce && !u_buffers.u_data_h1_b0_w0.we)
        note_read(DATA, 1, 32 * int'(u_buffers.u_data_h1_b0_w0.addr));
      if (u_buffers.u_data_h1_b1_w0.ce && !u_buffers.u_data_h1_b1_w0.we)
        note_read(DATA, 1, 32 * (256 + int'(u_buffers.u_data_h1_b1_w0.addr)));

      if (u_buffers.u_sign_h0.ce && !u_buffers.u_sign_h0.we)
        note_read(SIGN, 0, 4 * int'(u_buffers.u_sign_h0.addr));
      if (u_buffers.u_sign_h1.ce && !u_buffers.u_sign_h1.we)
        note_read(SIGN, 1, 4 * int'(u_buffers.u_sign_h1.addr));
    end
  end

  // ==========================================================================
  // Stream port
  // ==========================================================================
  // The fault run puts one register between the port and the monitor.
  logic         view_valid;
  logic         view_ready;
  logic [127:0] view_data;
  logic [15:0]  view_keep;
  logic         view_last;

`ifdef XSE_UNIT_EXTRA_STAGE
  always @(posedge clk) begin
    view_valid <= m_axis_tvalid;
    view_ready <= m_axis_tready;
    view_data  <= m_axis_tdata;
    view_keep  <= m_axis_tkeep;
    view_last  <= m_axis_tlast;
  end
`else
  assign view_valid = m_axis_tvalid;
  assign view_ready = m_axis_tready;
  assign view_data  = m_axis_tdata;
  assign view_keep  = m_axis_tkeep;
  assign view_last  = m_axis_tlast;
`endif

  logic [7:0] sent       [$];
  int         sent_cycle [$];
  int         packets_sent = 0;

  always @(posedge clk) begin
    if (rst_n && view_valid === 1'b1 && view_ready) begin
      for (int j = 0; j < 16; j++)
        if (view_keep[j]) begin
          sent.push_back(view_data[8*j +: 8]);
          sent_cycle.push_back(cycle);
        end
      if (view_last) packets_sent++;
    end
  end

  // ==========================================================================
  // Sign FIFO writes
  // ==========================================================================
  // Every sign macro read waits here for its FIFO write, which must carry the
  // word at the address read. The fault run delays the writes by a register.
  logic        fifo_write;
  logic [31:0] fifo_word;

`ifdef XSE_UNIT_EXTRA_STAGE
  always @(posedge clk) begin
    fifo_write <= u_assembler.u_sign_fifo.write_valid;
    fifo_word  <= u_assembler.u_sign_fifo.rd_data;
  end
`else
  assign fifo_write = u_assembler.u_sign_fifo.write_valid;
  assign fifo_word  = u_assembler.u_sign_fifo.rd_data;
`endif

  typedef struct {
    int          cycle;
    int          half;
    int          address;
    logic [31:0] word;
  } sign_read_t;

  sign_read_t sign_pending [$];
  int         sign_write_latency [$];

  function automatic void note_sign_read(input int half, input int address);
    sign_read_t read;
    read.cycle   = cycle;
    read.half    = half;
    read.address = address;
    read.word    = sign_memory[half][address];
    sign_pending.push_back(read);
  endfunction

  // Writes are taken before reads, so that a read never pairs with a write
  // of the same edge.
  always @(posedge clk) begin
    sign_read_t read;
    if (rst_n) begin
      if (fifo_write === 1'b1) begin
        if (sign_pending.size() == 0) begin
          fail($sformatf("sign FIFO written at cycle %0d with no sign read pending", cycle));
        end else begin
          read = sign_pending.pop_front();
          sign_write_latency.push_back(cycle - read.cycle);
          if (fifo_word !== read.word)
            fail($sformatf("sign FIFO took %h at cycle %0d for half %0d address %0d, %h expected",
                           fifo_word, cycle, read.half, read.address, read.word));
        end
      end

      if (u_buffers.u_sign_h0.ce && !u_buffers.u_sign_h0.we)
        note_sign_read(0, int'(u_buffers.u_sign_h0.addr));
      if (u_buffers.u_sign_h1.ce && !u_buffers.u_sign_h1.we)
        note_sign_read(1, int'(u_buffers.u_sign_h1.addr));
    end
  end

  // ==========================================================================
  // Latency per source
  // ==========================================================================
  // A chunk that ends before its beat is complete waits one cycle in the
  // alignment register for the next chunk, and the second chunk of a 256-bit
  // word leaves a cycle after the first. Both are figures of their own.
  const string NAMES [FIGURES] = '{"header", "significance", "count", "data", "sign", "sign_fifo",
                                   "sign_to_fifo", "second_chunk", "short_chunk"};
  const int    LIMITS [FIGURES] = '{SPECIFIED, SPECIFIED, SPECIFIED, SPECIFIED, -1, SPECIFIED,
                                    SIGN_TO_FIFO, HELD, HELD};

  // Failures are raised after every figure is printed, since a simulator
  // may stop at the first $error.
  string failures [$];

  function automatic void fail(input string message);
    failures.push_back(message);
  endfunction

  int fastest  [FIGURES];
  int slowest  [FIGURES];
  int measured [FIGURES];

  function automatic void tally(input int figure, input int latency);
    measured[figure]++;
    if (latency < fastest[figure]) fastest[figure] = latency;
    if (latency > slowest[figure]) slowest[figure] = latency;
  endfunction

  function automatic int packet_of(input int half, input int number);
    int seen = 0;
    foreach (packets[p])
      if (packets[p].half == half) begin
        if (seen == number) return p;
        seen++;
      end
    return -1;
  endfunction

  function automatic bit held(input packet_t packet, input int source, input int offset);
    int chunk_end;
    int beat_end;
    chunk_end = packet.base[source] + 16 * ((offset - packet.base[source]) / 16 + 1);
    if (chunk_end > packet.base[source] + packet.size[source])
      chunk_end = packet.base[source] + packet.size[source];
    beat_end = 16 * (offset / 16 + 1);
    return (chunk_end < beat_end) && (chunk_end < packet.length);
  endfunction

  task automatic judge();
    int    drains [2];
    int    packet;
    int    offset;
    int    chunks;
    int    latency;
    int    sign_words;
    read_t read;

    // Sent bytes against the written ones
    if (sent.size() != expected.size())
      fail($sformatf("stream carried %0d bytes, %0d expected", sent.size(), expected.size()));
    foreach (expected[i])
      if (i < sent.size() && sent[i] !== expected[i]) begin
        fail($sformatf("stream byte %0d is %h, %h expected", i, sent[i], expected[i]));
        break;
      end

    for (int figure = 0; figure < FIGURES; figure++) begin
      fastest[figure]  = WATCHDOG;
      slowest[figure]  = -1;
      measured[figure] = 0;
    end

    // Reads of a half belong to its packets in turn, each opened by a header
    drains = '{-1, -1};
    foreach (reads[r]) begin
      read = reads[r];
      if (read.source == HEADER) drains[read.half]++;
      packet = packet_of(read.half, drains[read.half]);
      if (packet < 0) begin
        fail($sformatf("%s read at cycle %0d belongs to no packet", NAMES[read.source], read.cycle));
        continue;
      end

      // Words of 256 bits leave in two chunks
      chunks = 1;
      if ((read.source == SIGNIFICANCE || read.source == COUNT || read.source == DATA)
          && read.offset + 16 < packets[packet].size[read.source])
        chunks = 2;

      for (int chunk = 0; chunk < chunks; chunk++) begin
        offset = packets[packet].base[read.source] + read.offset + 16 * chunk;
        if (packets[packet].first_byte + offset >= sent_cycle.size()) begin
          fail($sformatf("%s read at cycle %0d: packet byte %0d never left", NAMES[read.source],
                         read.cycle, offset));
          continue;
        end

        // A sign word is no chunk of its own, so every word counts in its
        // wait. A second chunk that also ends short counts with the short
        // chunks, from the cycle after its word's read.
        latency = sent_cycle[packets[packet].first_byte + offset] - read.cycle;
        if (read.source == SIGN)
          tally(SIGN, latency);
        else if (held(packets[packet], read.source, offset))
          tally(SHORT_CHUNK, latency - chunk);
        else if (chunk == 1)
          tally(SECOND_CHUNK, latency);
        else
          tally(read.source, latency);
      end
    end

    // Sign macro reads against FIFO writes
    sign_words = 0;
    foreach (packets[p])
      sign_words += (packets[p].size[SIGN] + 3) / 4;
    if (sign_write_latency.size() != sign_words)
      fail($sformatf("sign FIFO took %0d words, %0d expected", sign_write_latency.size(), sign_words));
    if (sign_pending.size() != 0)
      fail($sformatf("%0d sign reads never reached the FIFO", sign_pending.size()));
    foreach (sign_write_latency[w])
      tally(SIGN_WRITE, sign_write_latency[w]);

    // Figures
    for (int figure = 0; figure < FIGURES; figure++) begin
      if (measured[figure] == 0) begin
        fail($sformatf("read_%s_cycles: nothing measured", NAMES[figure]));
        continue;
      end
      if (figure == SIGN) begin
        $display("sign_prefetch_wait: fastest %0d, slowest %0d cycles over %0d words",
                 fastest[figure], slowest[figure], measured[figure]);
        continue;
      end
      $display("read_%s: %0d measured, fastest %0d, slowest %0d cycles", NAMES[figure],
               measured[figure], fastest[figure], slowest[figure]);
      $display("MEASURE read_%s_cycles %0d", NAMES[figure], slowest[figure]);
      if (slowest[figure] != LIMITS[figure])
        fail($sformatf("read_%s_cycles measured %0d cycles, specified %0d", NAMES[figure],
                       slowest[figure], LIMITS[figure]));
      else if (fastest[figure] != LIMITS[figure])
        fail($sformatf("read_%s_cycles measured %0d cycles at the fastest, specified %0d",
                       NAMES[figure], fastest[figure], LIMITS[figure]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The second and third packets are written while the one before drains.
  // The first reaches the upper data bank and ends its significance
  // subpacket short of a beat, the second overruns the sign FIFO and ends
  // its count subpacket short of a beat, and the third is the largest packet.
  localparam int PACKETS = 3;

  initial begin
    repeat (4) @(posedge clk);
    rst_n      <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    load_packet(0, 100, 1500, 70000, 3000);
    load_packet(1, 256, 7000, 2000, 7680);
    do @(posedge clk); while (!half_release[0]);
    load_packet(0, 256, 59520, 115200, 7680);

    fork
      wait (packets_sent == PACKETS);
      begin
        repeat (WATCHDOG) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d packets sent after %0d cycles", packets_sent,
                       PACKETS, WATCHDOG));
      end
    join_any
    disable fork;
    repeat (8) @(posedge clk);

    judge();
    if (failures.size() == 0)
      $display("read_path: every figure as specified");
    else
      $display("read_path: %0d checks failed", failures.size());
    foreach (failures[i])
      $error("%s", failures[i]);
    $finish;
  end

endmodule
