// ============================================================================
// sourwood_xse_tb.sv : self-checking testbench of the encoder slice
// ============================================================================

`timescale 1ns/1ps

module sourwood_xse_tb;

  import xse_model_pkg::*;
  import xse_stimulus_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CTRL        = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_IRQ_ENABLE  = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_STATUS  = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS    = 12'h020;
  localparam bit [11:0] ADDR_FRAME_SIDE  = 12'h034;
  localparam bit [11:0] ADDR_SLOT        = 12'h100;
  localparam bit [31:0] ID_VALUE         = 32'h5853_4531;
  localparam bit [1:0]  OKAY             = 2'b00;
  localparam bit [1:0]  SLVERR           = 2'b10;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real         period_ns  = 1.111;
  logic        clk        = 1'b0;
  logic        axil_clk   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;
  longint      cycle      = 0;
  longint      axil_cycle = 0;

  // axil_clk toggles on every rising edge of clk, in the same process so that
  // both rising edges fall in one time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axil_clk) axil_cycle <= axil_cycle + 1;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         coef_valid     = 1'b0;
  wire          coef_ready;
  logic [255:0] coef_data      = '0;
  logic [23:0]  coef_side      = '0;
  wire          m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tdest;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  wire  [7:0]   scan_out;

  sourwood_xse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .coef_side      (coef_side),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  string       test_name  = "workload";
  int          seed       = 1;
  int          errors     = 0;
  longint      cycle_limit = 200000;
  bit          checks_on  = 1'b0;
  bit          finished   = 1'b0;

  // Totals of the closing line, declared ahead of finish_run for strict
  // declare-before-use elaboration
  longint      link_beats  = 0;
  longint      packets_out = 0;
  longint      closes_out  = 0;

  xse_model    model      = new();
  xse_stimulus stimulus   = new();
  bit [31:0]   ctrl_value = 32'h2;
  bit [31:0]   irq_enable_value = '0;

  bit          verbose    = 1'b0;

  function automatic void step(string what);
    if (verbose)
      $display("%s cycle %0d: %s", test_name, cycle, what);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%s: %0d cycles, %0d beats in, %0d packets and %0d closing beats out",
             test_name, cycle, link_beats, packets_out, closes_out);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
    if (errors >= 25) finish_run();
  endfunction

  // Watchdog
  initial begin
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog at %0d cycles", cycle_limit));
    finish_run();
  end

  // Stream state
  int          tready_percent  = 100;
  bit          stream_open     = 1'b0;
  bit [2:0]    open_dest       = '0;
  bit          expect_close    = 1'b0;
  int          out_offset      = 0;
  bit          stream_waiting  = 1'b0;
  bit [147:0]  stream_held     = '0;
  longint      stream_beats    = 0;
  longint      stream_last_edge = -1;
  longint      close_edge       = -1;
  bit          packets_ambiguous = 1'b0;

  // Packets as received, for decoding their fields
  bit          capture_on      = 1'b0;
  xse_packet   captured[$];
  xse_packet   capturing       = null;

  // Sign subpacket pace
  longint      header_cycle    = 0;
  longint      sign_first_cycle = 0;
  bit          sign_stalled    = 1'b0;
  int          sign_paced      = 0;

  // Synchronized resets as the specification times them
  bit          core_stage1_n   = 1'b0;
  bit          core_sync_n     = 1'b0;
  bit          axil_stage1_n   = 1'b0;
  bit          axil_sync_n     = 1'b0;
  int          core_resets     = 0;
  int          register_resets = 0;
  longint      core_reset_edge = 0;
  int          lost_at_reset   = 0;

  // A packet's first beat that may still wait in the link register
  bit          first_waiting   = 1'b0;

  // --------------------------------------------------------------------------
  // Coefficient link driver and monitor
  // --------------------------------------------------------------------------
  beat_t       link_queue[$];
  int          link_gap_percent  = 0;
  bit          link_pause        = 1'b0;
  longint      link_last_accept  = 0;
  bit          log_accepts       = 1'b0;
  longint      accept_edges[$];
  longint      start_cycle[$];
  xse_packet   made_packets[$];
  int          done_coefficients[$];
  longint      done_cycle[$];
  bit          measure_fill      = 1'b0;
  longint      fill_latency[$];
  longint      packet_first_accept = 0;
  int          packet_beats      = 0;
  longint      beat_span[$];
  int          beat_count[$];
  longint      frame_count_edge  = -1;
  bit [23:0]   frame_count_side  = '0;

  function automatic void accept_beat(bit [255:0] data, bit [23:0] side);
    xse_packet packet;
    link_beats++;
    link_last_accept = cycle;
    if (log_accepts)
      accept_edges.push_back(cycle);
    model.push(data, side);
    if (model.last_frame_count) begin
      frame_count_edge = cycle;
      frame_count_side = model.last_frame_side;
    end
    if (model.last_start) begin
      first_waiting = 1'b1;
      start_cycle.push_back(cycle);
      packet_first_accept = cycle;
      packet_beats = 0;
    end
    packet_beats++;
    if (model.last_done) begin
      packet = model.sent[$];
      packet.first_accept = packet_first_accept;
      made_packets.push_back(packet);
      done_coefficients.push_back(packet.coefficients);
      beat_span.push_back(cycle - packet_first_accept);
      beat_count.push_back(packet_beats);
      // Fill latency counts only where the output is idle
      if (measure_fill && model.sent.size() == 1 && !stream_open && m_axis_tready)
        done_cycle.push_back(cycle);
      else
        done_cycle.push_back(-1);
      if (model.indeterminate != 0) begin
        fail("stimulus predicts from store positions that no whole packet wrote");
        model.indeterminate = 0;
      end
    end
  endfunction

  task automatic link_edge();
    // coef_ready high in the cycle before this edge: a waiting first beat has
    // left the link register by then
    if (coef_ready === 1'b1)
      first_waiting = 1'b0;
    if (checks_on && coef_valid && coef_ready) begin
      accept_beat(coef_data, coef_side);
      void'(link_queue.pop_front());
    end

    // A beat on offer stays until it is taken, even through reset
    if (!(coef_valid && !coef_ready)) begin
      if (link_queue.size() > 0 && !link_pause && $urandom_range(99) >= link_gap_percent) begin
        coef_valid <= 1'b1;
        coef_data  <= link_queue[0].data;
        coef_side  <= link_queue[0].side;
      end else begin
        coef_valid <= 1'b0;
        coef_data  <= {8{$urandom}};
        coef_side  <= 24'($urandom);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream monitor
  // --------------------------------------------------------------------------
  always @(posedge clk)
    m_axis_tready <= ($urandom_range(99) < tready_percent);

  function automatic int stream_beats_left();
    if (model.sent.size() == 0) return 0;
    return (model.sent[0].bytes.size() - out_offset + 15) / 16;
  endfunction

  // A dense 8K packet's sign subpacket has 240 words. Once the FIFO has had
  // its 180 cycles to fill, the subpacket must leave at one beat a cycle.
  function automatic void check_sign_pace(xse_packet packet);
    int first;
    int last;
    first = 16 + packet.significance_bytes + packet.count_bytes + packet.data_bytes;
    last = first + packet.sign_bytes - 1;
    if (packet.sign_bytes != 960) return;
    if (first >= out_offset && first < out_offset + 16) begin
      sign_first_cycle = cycle;
      sign_stalled = 1'b0;
    end
    if (last >= out_offset && last < out_offset + 16 && !sign_stalled &&
        sign_first_cycle - header_cycle >= 190) begin
      sign_paced++;
      if (cycle - sign_first_cycle != last / 16 - first / 16)
        fail($sformatf("%s: sign subpacket of %0d beats took %0d cycles with tready high",
                       packet.describe(), last / 16 - first / 16 + 1,
                       cycle - sign_first_cycle + 1));
    end
  endfunction

  function automatic void check_stream_beat();
    xse_packet  packet;
    int         remaining;
    bit [15:0]  keep;
    bit         last;
    int         bad_byte;

    stream_beats++;
    if (!(m_axis_tlast && m_axis_tkeep == 16'h0000) &&
        (m_axis_tkeep == 16'h0000 || (m_axis_tkeep & (m_axis_tkeep + 16'h1)) != 16'h0000))
      fail($sformatf("tkeep %04h is not contiguous from byte 0", m_axis_tkeep));
    if (stream_open && m_axis_tdest != open_dest)
      fail($sformatf("tdest changed in a packet, %0d to %0d", open_dest, m_axis_tdest));

    if (expect_close) begin
      if (!m_axis_tlast || m_axis_tkeep != 16'h0000 || m_axis_tdata != '0 ||
          m_axis_tdest != open_dest)
        fail($sformatf("closing beat expected on tdest %0d, got tlast %0b tkeep %04h tdest %0d",
                       open_dest, m_axis_tlast, m_axis_tkeep, m_axis_tdest));
      model.bump(RESET_CLOSE, 1, 1);
      closes_out++;
      close_edge = cycle;
      expect_close = 1'b0;
      stream_open = 1'b0;
      return;
    end

    if (model.sent.size() == 0) begin
      fail($sformatf("stream beat with no packet expected (tdest %0d tlast %0b tkeep %04h)",
                     m_axis_tdest, m_axis_tlast, m_axis_tkeep));
      stream_open = !m_axis_tlast;
      open_dest = m_axis_tdest;
      return;
    end

    packet = model.sent[0];
    remaining = packet.bytes.size() - out_offset;
    last = remaining <= 16;
    keep = last ? 16'((32'h1 << remaining) - 1) : 16'hFFFF;
    if (m_axis_tdest != packet.stream)
      fail($sformatf("%s: tdest %0d", packet.describe(), m_axis_tdest));
    if (m_axis_tkeep != keep || m_axis_tlast != last)
      fail($sformatf("%s, byte %0d: tkeep %04h tlast %0b, expected %04h %0b",
                     packet.describe(), out_offset, m_axis_tkeep, m_axis_tlast, keep, last));
    bad_byte = -1;
    for (int j = 0; j < 16 && j < remaining; j++)
      if (bad_byte < 0 && m_axis_tdata[8 * j +: 8] != packet.bytes[out_offset + j])
        bad_byte = j;
    if (bad_byte >= 0)
      fail($sformatf("%s, byte %0d: %02h, expected %02h", packet.describe(),
                     out_offset + bad_byte, m_axis_tdata[8 * bad_byte +: 8],
                     packet.bytes[out_offset + bad_byte]));

    if (out_offset == 0) begin
      header_cycle = cycle;
      if (done_cycle.size() > 0 && done_cycle[0] >= 0)
        fill_latency.push_back(cycle - done_cycle[0] - 1);
    end
    check_sign_pace(packet);
    if (capture_on) begin
      if (out_offset == 0) begin
        capturing = new();
        captured.push_back(capturing);
      end
      for (int j = 0; j < 16; j++)
        if (m_axis_tkeep[j] && capturing != null)
          capturing.bytes.push_back(m_axis_tdata[8 * j +: 8]);
    end
    out_offset += 16;
    if (last || m_axis_tlast) begin
      packet.last_taken = cycle;
      stream_last_edge = cycle;
      if (capture_on && capturing != null)
        capturing.last_taken = cycle;
      void'(model.sent.pop_front());
      if (done_cycle.size() > 0) void'(done_cycle.pop_front());
      out_offset = 0;
      packets_out++;
      model.bump(PACKETS, packets_ambiguous ? 0 : 1, 1);
      stream_open = 1'b0;
    end else begin
      stream_open = 1'b1;
      open_dest = m_axis_tdest;
    end
  endfunction

  // A beat offered stays until its handshake, unless the synchronized reset
  // takes it away.
  function automatic void stream_edge();
    if (!m_axis_tready)
      sign_stalled = 1'b1;
    if (checks_on) begin
      if (stream_waiting && core_sync_n) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its handshake");
        else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest} != stream_held)
          fail("stream beat changed before its handshake");
      end
      if (m_axis_tvalid && m_axis_tready)
        check_stream_beat();
      stream_waiting = m_axis_tvalid && !m_axis_tready;
      stream_held = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tdest};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset accounting
  // --------------------------------------------------------------------------
  // Runs at the edge where the synchronized rst_n is asserted, after that
  // edge's handshakes. A beat taken on the link at this edge belongs to a
  // lost packet, and a last stream beat taken here ends its packet whole.
  // Every packet with a beat taken that has neither left whole nor been
  // aborted is lost.
  function automatic void core_reset_asserted();
    int lost;
    int noslot;
    core_reset_edge = cycle;
    lost = model.sent.size() + (model.packet_open() ? 1 : 0);
    lost_at_reset = lost;
    model.bump(RESET_LOST, lost, lost);

    // Band lines of the lost packets are counted, but for one begun by a
    // first beat still waiting, which may leave at this edge or the next
    noslot = model.noslot_pending;
    model.bump(NOSLOT_ERR, noslot, noslot);
    if (first_waiting && model.last_start_noslot)
      model.bump(NOSLOT_ERR, -1, 0);
    first_waiting = 1'b0;

    expect_close = stream_open || expect_close;
    model.sent = {};
    done_cycle = {};
    out_offset = 0;
    stream_waiting = 1'b0;
    model.reset_core();
    core_resets++;
    step($sformatf("core reset asserted, %0d packets lost, close %0b", lost_at_reset,
                   expect_close));
  endfunction

  // AXI4-Lite monitor state, cleared by the register reset
  int          aw_taken = 0;
  int          w_taken  = 0;
  int          b_taken  = 0;
  int          ar_taken = 0;
  int          r_taken  = 0;
  bit          b_waiting = 1'b0;
  bit          r_waiting = 1'b0;
  bit [1:0]    b_held   = '0;
  bit [33:0]   r_held   = '0;
  int          ar_handshakes = 0;
  int          r_handshakes  = 0;
  bit [31:0]   r_last_data   = '0;
  bit          axil_flood    = 1'b0;
  bit          flood_stopping = 1'b0;
  int          flood_reads   = 0;
  int          flood_aw      = 0;
  int          flood_w       = 0;

  function automatic void register_reset_asserted();
    model.reset_registers();
    ctrl_value = 32'h2;
    irq_enable_value = '0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    ar_taken = 0;
    r_taken = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    flood_aw = 0;
    flood_w = 0;
    register_resets++;
    step("register reset asserted");
  endfunction

  // Both synchronized resets low at a clk edge clear the stream's open flag
  function automatic void synchronizer_edge();
    bit core_was_n;
    bit axil_was_n;
    if (!core_sync_n && !axil_sync_n) begin
      stream_open = 1'b0;
      expect_close = 1'b0;
    end
    core_was_n = core_sync_n;
    axil_was_n = axil_sync_n;
    if (!test_mode) begin
      core_sync_n = core_stage1_n;
      core_stage1_n = rst_n;
      if (axil_clk) begin
        axil_sync_n = axil_stage1_n;
        axil_stage1_n = axil_rst_n;
      end
    end
    if (core_was_n && !core_sync_n) core_reset_asserted();
    if (axil_was_n && !axil_sync_n) register_reset_asserted();
  endfunction

  // Test mode takes each reset straight from its pin
  always @(negedge rst_n)
    if (test_mode) begin
      core_stage1_n = 1'b0;
      if (core_sync_n) begin
        core_sync_n = 1'b0;
        core_reset_asserted();
      end
    end

  always @(posedge rst_n)
    if (test_mode) begin
      core_stage1_n = 1'b1;
      core_sync_n = 1'b1;
    end

  always @(negedge axil_rst_n)
    if (test_mode) begin
      axil_stage1_n = 1'b0;
      if (axil_sync_n) begin
        axil_sync_n = 1'b0;
        register_reset_asserted();
      end
    end

  always @(posedge axil_rst_n)
    if (test_mode) begin
      axil_stage1_n = 1'b1;
      axil_sync_n = 1'b1;
    end

  // --------------------------------------------------------------------------
  // Ready and valid outputs between edges
  // --------------------------------------------------------------------------
  // Each is sampled 1 ps after every edge of its clock and must hold that
  // value up to the next edge. A sample taken in test mode is not compared.
  localparam realtime EDGE_SETTLE = 0.001;

  bit [1:0]    core_outputs_after = '0;
  bit          core_after_valid   = 1'b0;
  bit [4:0]    axil_outputs_after = '0;
  bit          axil_after_valid   = 1'b0;

  always @(posedge clk) begin
    if (checks_on && core_after_valid && !test_mode &&
        {coef_ready, m_axis_tvalid} !== core_outputs_after)
      fail($sformatf("coef_ready, m_axis_tvalid went from %b to %b between clk edges",
                     core_outputs_after, {coef_ready, m_axis_tvalid}));
    #(EDGE_SETTLE);
    core_outputs_after = {coef_ready, m_axis_tvalid};
    core_after_valid = !test_mode;
  end

  always @(posedge axil_clk) begin
    if (checks_on && axil_after_valid && !test_mode &&
        {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !==
        axil_outputs_after)
      fail($sformatf("awready, wready, arready, bvalid, rvalid went from %b to %b between axil_clk edges",
                     axil_outputs_after,
                     {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
    #(EDGE_SETTLE);
    axil_outputs_after = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                          s_axil_rvalid};
    axil_after_valid = !test_mode;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite monitor
  // --------------------------------------------------------------------------
  function automatic void axil_edge();
    if (!checks_on) return;
    if (!axil_sync_n) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite ready or valid high in register reset");
      return;
    end
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp != b_held))
      fail("bvalid or bresp changed before the handshake");
    if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held))
      fail("rvalid, rresp or rdata changed before the handshake");
    if (s_axil_awready && aw_taken > w_taken)
      fail("awready high while a write address waits for its data");
    if (s_axil_wready && w_taken > aw_taken)
      fail("wready high while write data waits for its address");
    if (s_axil_awvalid && s_axil_awready) aw_taken++;
    if (s_axil_wvalid && s_axil_wready) w_taken++;
    if (s_axil_arvalid && s_axil_arready) begin
      ar_taken++;
      ar_handshakes++;
    end
    if (s_axil_bvalid && s_axil_bready) b_taken++;
    if (s_axil_rvalid && s_axil_rready) begin
      r_taken++;
      r_handshakes++;
      r_last_data = s_axil_rdata;
    end
    if (b_taken > aw_taken || b_taken > w_taken)
      fail("write response without a write");
    if (r_taken > ar_taken)
      fail("read response without a read");
    if (aw_taken - b_taken > 2 || w_taken - b_taken > 2 || ar_taken - r_taken > 2)
      fail("AXI4-Lite slave took more requests than it can hold");
    b_waiting = s_axil_bvalid && !s_axil_bready;
    r_waiting = s_axil_rvalid && !s_axil_rready;
    b_held = s_axil_bresp;
    r_held = {s_axil_rresp, s_axil_rdata};
  endfunction

  // --------------------------------------------------------------------------
  // Edge sequence
  // --------------------------------------------------------------------------
  // One process takes every handshake of an edge before the synchronized
  // resets move, so that a transfer at the asserting edge still counts.
  always @(posedge clk) begin
    if (checks_on && !core_sync_n && (coef_ready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("coef_ready %b m_axis_tvalid %b in core reset", coef_ready, m_axis_tvalid));
    link_edge();
    stream_edge();
    if (axil_clk) begin
      axil_edge();

      // Every AXI4-Lite valid and ready high: writes of IRQ_ENABLE to zero
      // and reads of ID, back to back. On the way out each valid stays until
      // its handshake, and addresses and data are evened up.
      if (axil_flood || flood_stopping) begin
        if (axil_sync_n) begin
          if (s_axil_awvalid && s_axil_awready) flood_aw++;
          if (s_axil_wvalid && s_axil_wready) flood_w++;
          if (s_axil_rvalid && s_axil_rready) begin
            flood_reads++;
            if (s_axil_rdata != ID_VALUE || s_axil_rresp != OKAY)
              fail($sformatf("read of ID gave %08h resp %0d", s_axil_rdata, s_axil_rresp));
          end
          if (s_axil_bvalid && s_axil_bready && s_axil_bresp != OKAY)
            fail("write of IRQ_ENABLE not OKAY");
        end
        s_axil_awaddr  <= ADDR_IRQ_ENABLE;
        s_axil_wdata   <= 32'h0;
        s_axil_wstrb   <= 4'hF;
        s_axil_araddr  <= ADDR_ID;
        s_axil_bready  <= 1'b1;
        s_axil_rready  <= 1'b1;
        if (axil_flood) begin
          s_axil_awvalid <= 1'b1;
          s_axil_wvalid  <= 1'b1;
          s_axil_arvalid <= 1'b1;
        end else begin
          s_axil_awvalid <= (s_axil_awvalid && !s_axil_awready) || flood_aw < flood_w;
          s_axil_wvalid  <= (s_axil_wvalid && !s_axil_wready) || flood_w < flood_aw;
          s_axil_arvalid <= s_axil_arvalid && !s_axil_arready;
        end
      end
    end
    synchronizer_edge();
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  bit [1:0]    last_resp  = '0;
  longint      last_b_latency = 0;
  longint      last_ar_cycle = 0;
  longint      last_ar_edge = 0;
  longint      last_write_edge = 0;

  // Sequences drive the ports a little after the edge. The simulator lets a
  // non-blocking assignment made by a process resumed at an edge reach logic
  // clocked by that same edge.
  localparam realtime DRIVE_SKEW = 0.02;

  // order 0 sends address and data together, 1 the address first, 2 the data
  // first; delay is the extra wait of the later one in cycles.
  task automatic axil_write(input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobes = 4'hF, input int order = 0,
                            input int delay = 0, input int b_delay = 0);
    bit     aw_done;
    bit     w_done;
    longint held_at;
    aw_done = 1'b0;
    w_done = 1'b0;
    held_at = 0;
    last_write_edge = 0;
    fork
      begin
        if (order == 2) begin
          while (!w_done) @(posedge axil_clk);
          repeat (delay) @(posedge axil_clk);
        end
        s_axil_awaddr <= #(DRIVE_SKEW) address;
        s_axil_awvalid <= #(DRIVE_SKEW) 1'b1;
        @(posedge axil_clk);
        while (!s_axil_awready) @(posedge axil_clk);
        if (held_at < axil_cycle) held_at = axil_cycle;
        if (last_write_edge < cycle) last_write_edge = cycle;
        aw_done = 1'b1;
        s_axil_awvalid <= #(DRIVE_SKEW) 1'b0;
        s_axil_awaddr <= #(DRIVE_SKEW) 12'($urandom);
      end
      begin
        if (order == 1) begin
          while (!aw_done) @(posedge axil_clk);
          repeat (delay) @(posedge axil_clk);
        end
        s_axil_wdata <= #(DRIVE_SKEW) data;
        s_axil_wstrb <= #(DRIVE_SKEW) strobes;
        s_axil_wvalid <= #(DRIVE_SKEW) 1'b1;
        @(posedge axil_clk);
        while (!s_axil_wready) @(posedge axil_clk);
        if (held_at < axil_cycle) held_at = axil_cycle;
        if (last_write_edge < cycle) last_write_edge = cycle;
        w_done = 1'b1;
        s_axil_wvalid <= #(DRIVE_SKEW) 1'b0;
        s_axil_wdata <= #(DRIVE_SKEW) $urandom;
        s_axil_wstrb <= #(DRIVE_SKEW) 4'($urandom);
      end
    join
    repeat (b_delay) @(posedge axil_clk);
    s_axil_bready <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_bvalid) @(posedge axil_clk);
    last_resp = s_axil_bresp;
    last_b_latency = axil_cycle - held_at;
    s_axil_bready <= #(DRIVE_SKEW) 1'b0;
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data,
                           input int r_delay = 0);
    s_axil_araddr <= #(DRIVE_SKEW) address;
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_arready) @(posedge axil_clk);
    last_ar_cycle = axil_cycle;
    last_ar_edge = cycle;
    s_axil_arvalid <= #(DRIVE_SKEW) 1'b0;
    s_axil_araddr <= #(DRIVE_SKEW) 12'($urandom);
    repeat (r_delay) @(posedge axil_clk);
    s_axil_rready <= #(DRIVE_SKEW) 1'b1;
    @(posedge axil_clk);
    while (!s_axil_rvalid) @(posedge axil_clk);
    data = s_axil_rdata;
    last_resp = s_axil_rresp;
    s_axil_rready <= #(DRIVE_SKEW) 1'b0;
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected,
                             input bit [1:0] response = OKAY, input bit [31:0] mask = '1);
    bit [31:0] value;
    axil_read(address, value);
    if ((value & mask) != (expected & mask) || last_resp != response)
      fail($sformatf("read %03h: %08h resp %0d, expected %08h resp %0d",
                     address, value, last_resp, expected, response));
  endtask

  task automatic expect_write(input bit [11:0] address, input bit [31:0] data,
                              input bit [3:0] strobes = 4'hF, input bit [1:0] response = OKAY,
                              input int order = 0, input int delay = 0);
    axil_write(address, data, strobes, order, delay);
    if (last_resp != response)
      fail($sformatf("write %03h: resp %0d, expected %0d", address, last_resp, response));
  endtask

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------
  task automatic write_ctrl(input bit enable, input bit pred_enable);
    ctrl_value = {30'b0, pred_enable, enable};
    expect_write(ADDR_CTRL, ctrl_value);
    model.write_ctrl(ctrl_value);
  endtask

  task automatic write_slot(input int entry, input bit valid, input int first_slot);
    bit [31:0] value;
    value = {23'b0, valid, 3'b0, 5'(first_slot)};
    expect_write(ADDR_SLOT + 12'(4 * entry), value);
    model.write_slot(entry, value);
  endtask

  task automatic clear_slots();
    for (int i = 0; i < ENTRIES; i++)
      if (model.slot_table[i] != '0) write_slot(i, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  function automatic string counter_name(counter_e counter);
    case (counter)
      FRAME_ERR:   return "FRAME_ERR";
      NOSLOT_ERR:  return "NOSLOT_ERR";
      RESET_LOST:  return "RESET_LOST";
      RESET_CLOSE: return "RESET_CLOSE";
      default:     return "PACKETS";
    endcase
  endfunction

  // Bits 30:16 read 0 and bit 31 must be the model's flag. The count is
  // judged only where the model follows every clear.
  function automatic void check_counter_read(string where, counter_e counter, bit [31:0] value,
                                             bit count_known = 1'b1);
    bit [31:0] low;
    bit [31:0] high;
    low = model.counter_word(counter, 1'b0);
    high = model.counter_word(counter, 1'b1);
    if (value[30:16] != 0 || value[31] < low[31] || value[31] > high[31] ||
        (count_known && (value[15:0] < low[15:0] || value[15:0] > high[15:0])))
      fail($sformatf("%s: %s reads %08h, expected %08h to %08h%s", where, counter_name(counter),
                     value, low, high, count_known ? "" : " in bits 31:16"));
  endfunction

  task automatic check_counters(string where);
    bit [31:0] value;
    bit [3:0]  status_low;
    bit [3:0]  status_high;
    status_low = '0;
    status_high = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      axil_read(ADDR_COUNTERS + 12'(4 * i), value);
      check_counter_read(where, counter_e'(i), value);
      if (i < 4) begin
        status_low[i] = model.count_low[i] != 0;
        status_high[i] = model.count_high[i] != 0;
      end
    end
    axil_read(ADDR_FRAME_SIDE, value);
    if (value != model.frame_err_side() || last_resp != OKAY)
      fail($sformatf("%s: FRAME_ERR_SIDE %08h resp %0d, expected %08h", where, value, last_resp,
                     model.frame_err_side()));
    axil_read(ADDR_IRQ_STATUS, value);
    if (value[31:4] != 0 || (value[3:0] & status_low) != status_low ||
        (value[3:0] & ~status_high) != 0)
      fail($sformatf("%s: IRQ_STATUS %08h", where, value));
    repeat (3) @(posedge axil_clk);
    if (irq !== |(irq_enable_value[3:0] & value[3:0]))
      fail($sformatf("%s: irq %b with IRQ_ENABLE %0h and IRQ_STATUS %0h", where, irq,
                     irq_enable_value[3:0], value[3:0]));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_write(ADDR_COUNTERS + 12'(4 * i), 32'h0, 4'h1);
      model.clear_counter(counter_e'(i));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets together, released between clock edges
  task automatic reset_both(input int cycles = 8);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    model.reset_all();
    model.write_ctrl(32'h2);
    ctrl_value = 32'h2;
    irq_enable_value = '0;
    link_queue = {};
    stream_open = 1'b0;
    expect_close = 1'b0;
    out_offset = 0;
    done_cycle = {};
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(posedge axil_clk);
  endtask

  // The link and the stream have nothing left to do
  task automatic drain(input string where, input int limit = 20000);
    longint start;
    step({"drain ", where});
    start = cycle;
    while ((link_queue.size() > 0 || coef_valid || model.sent.size() > 0) &&
           cycle - start < limit)
      @(posedge clk);
    if (link_queue.size() > 0 || coef_valid)
      fail($sformatf("%s: link stalled with %0d beats left (model open %0b, %0d beats)",
                     where, link_queue.size(), model.packet_open(), model.open_beats()));
    if (model.sent.size() > 0)
      fail($sformatf("%s: %0d packets not sent, first %s", where, model.sent.size(),
                     model.sent[0].describe()));
    model.sent = {};
    done_cycle = {};
    out_offset = 0;
    wait_cycles(40);
  endtask

  task automatic standard_setup();
    reset_both();
    checks_on = 1'b1;
    write_ctrl(1'b1, 1'b1);
  endtask

  // Throughput over the packets from first to last, by first-beat acceptance
  function automatic int coefficients_per_kcycle(int first, int last);
    longint coefficients;
    longint span;
    coefficients = 0;
    if (last >= start_cycle.size() || last >= done_coefficients.size() || first >= last)
      return 0;
    for (int i = first; i < last; i++)
      coefficients += done_coefficients[i];
    span = start_cycle[last] - start_cycle[first];
    return int'((coefficients * 1000 + span / 2) / span);
  endfunction

  function automatic real bits_per_coefficient(int first, int last);
    longint bits;
    longint coefficients;
    bits = 0;
    coefficients = 0;
    for (int i = first; i < last && i < made_packets.size(); i++) begin
      bits += made_packets[i].coded_bits;
      coefficients += made_packets[i].coefficients;
    end
    return coefficients == 0 ? 0.0 : real'(bits) / real'(coefficients);
  endfunction

  `include "xse_tests.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------
  // State that one pass of a seed list leaves for the next. The model and the
  // DUT are reset by the test's own setup.
  task automatic prepare_pass();
    checks_on = 1'b0;
    tready_percent = 100;
    link_gap_percent = 0;
    link_pause = 1'b0;
    log_accepts = 1'b0;
    measure_fill = 1'b0;
    capture_on = 1'b0;
    capturing = null;
    axil_flood = 1'b0;
    flood_stopping = 1'b0;
    test_mode = 1'b0;
    first_waiting = 1'b0;
    foreach (reserved_entry[i]) reserved_entry[i] = 1'b0;
    traffic_entry = {};
    traffic_groups = {};
    traffic_layout = {};
    accept_edges = {};
    start_cycle = {};
    made_packets = {};
    done_coefficients = {};
    done_cycle = {};
    fill_latency = {};
    beat_span = {};
    beat_count = {};
    captured = {};
    model = new();
    stimulus = new();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     begin cycle_limit = cycle + 30000;  test_workload();     end
      "four_k":       begin cycle_limit = cycle + 40000;  test_four_k();       end
      "luma_heavy":   begin cycle_limit = cycle + 30000;  test_luma_heavy();   end
      "worst_case":   begin cycle_limit = cycle + 50000;  test_worst_case();   end
      "backpressure": begin cycle_limit = cycle + 60000;  test_backpressure(); end
      "core_reset":   begin cycle_limit = cycle + 40000;  test_core_reset();   end
      "axil_reset":   begin cycle_limit = cycle + 30000;  test_axil_reset();   end
      "reset_edges":  begin cycle_limit = cycle + 20000;  test_reset_edges();  end
      "enable":       begin cycle_limit = cycle + 30000;  test_enable();       end
      "registers":    begin cycle_limit = cycle + 200000; test_registers();    end
      "framing":      begin cycle_limit = cycle + 30000;  test_framing();      end
      "stale_prediction": begin cycle_limit = cycle + 20000; test_stale_prediction(); end

      // Long overflow runs, outside the sign-off set
      "overflow_frame_err":   begin cycle_limit = cycle + 240000;  test_overflow_frame_err();   end
      "overflow_reset_lost":  begin cycle_limit = cycle + 480000;  test_overflow_reset_lost();  end
      "overflow_packets":     begin cycle_limit = cycle + 1600000; test_overflow_packets();     end
      "overflow_reset_close": begin cycle_limit = cycle + 3600000; test_overflow_reset_close(); end
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

  // +seeds=A,B,C runs the test once for each seed, back to back
  initial begin
    string list;
    int    seeds[$];
    int    value;
    int    errors_before;

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seeds=%s", list)) begin
      value = -1;
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] >= "0" && list[i] <= "9")
          value = (value < 0 ? 0 : 10 * value) + int'(list[i] - "0");
        else if (i == list.len() || list[i] == ",") begin
          if (value >= 0) seeds.push_back(value);
          value = -1;
        end else
          fail({"seed list ", list, " is not numbers separated by commas"});
      end
      if (seeds.size() == 0)
        fail({"seed list ", list, " is empty"});
    end else begin
      void'($value$plusargs("seed=%d", seed));
      seeds.push_back(seed);
    end

    foreach (seeds[i]) begin
      seed = seeds[i];
      if (i > 0)
        prepare_pass();
      void'($urandom(seed));
      errors_before = errors;
      $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
      run_test();
      if (seeds.size() > 1)
        $display("seed %0d: %0d errors", seed, errors - errors_before);
    end
    finish_run();
  end

endmodule
