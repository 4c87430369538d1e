// ============================================================================
// scan_shift_tb.sv : shift check of every scan chain in the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int  MARGIN     = 128;
  localparam real PERIOD     = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // Every chain gets at least its length plus the margin of pattern back.
  localparam int  CYCLES     = 2 * longest_chain() + MARGIN;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk      = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk      = ~clk;
      axil_clk = ~axil_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [7:0]             scan_out;

  wire          coef_ready;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tdest;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          irq;

  sourwood_xse dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_clk       (axil_clk),
    .axil_rst_n     (1'b1),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (256'h0),
    .coef_side      (24'h0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tdest   (m_axis_tdest),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  logic sent     [CHAIN_COUNT][CYCLES];
  logic received [CHAIN_COUNT][CYCLES];

  // A 32-bit Galois LFSR for each chain, seeded apart so that no two chains
  // carry the same stream and a swap between chains shows.
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    logic [31:0] state [CHAIN_COUNT];

    foreach (state[chain])
      state[chain] = 32'h1bad_5eed ^ (32'h9e37_79b9 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (state[chain]) begin
        state[chain]       = lfsr_step(state[chain]);
        sent[chain][cycle] = state[chain][0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // scan_out is read and scan_in changed on the falling edge, so a bit driven
  // in cycle c is taken at the next rising edge and, through a chain of L
  // stages, read in cycle c + L.
  initial begin
    if (CHAIN_COUNT != $bits(scan_out))
      $fatal(1, "scan shift: %0d chains listed, the design has %0d scan outputs", CHAIN_COUNT, $bits(scan_out));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain]         = sent[chain][cycle];
      end
    end

    check_chains();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Counts the bits of chain that do not follow source after delay cycles.
  function automatic int misses(int chain, int source, int delay, bit invert, int limit);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES && count < limit; cycle++)
      if (received[chain][cycle] !== (sent[source][cycle - delay] ^ invert))
        count++;
    return count;
  endfunction

  // Names what a failing chain does instead, for the message.
  function automatic string diagnose(int chain);
    int ones = 0, zeros = 0, unknown = 0, checked = 0;

    for (int source = 0; source < CHAIN_COUNT; source++)
      for (int delay = 1; delay <= CYCLES - MARGIN; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (misses(chain, source, delay, invert[0], 1) == 0) begin
            if (source == chain && delay == CHAIN_LENGTH[chain])
              return $sformatf("returns the pattern %s after %0d cycles, so the polarity is wrong",
                               invert ? "inverted" : "as sent", delay);
            return $sformatf("returns the pattern of scan_in[%0d] %s after %0d cycles",
                             source, invert ? "inverted" : "as sent", delay);
          end

    for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
      checked++;
      case (received[chain][cycle])
        1'b0:    zeros++;
        1'b1:    ones++;
        default: unknown++;
      endcase
    end
    if (unknown == checked) return "is stuck at an unknown value";
    if (zeros == checked)   return "is stuck at 0";
    if (ones == checked)    return "is stuck at 1";
    return $sformatf("follows no scan input (%0d unknown, %0d zero, %0d one of %0d bits)",
                     unknown, zeros, ones, checked);
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic check_chains();
    int failed = 0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int    length  = CHAIN_LENGTH[chain];
      int    checked = CYCLES - length;
      int    missed  = misses(chain, chain, length, CHAIN_INVERTS[chain], CYCLES);
      string result  = missed == 0 ? "passed" : "FAILED";

      $display("scan shift: chain %0d  %s  length %4d  %s  %4d of %4d bits returned  %s", chain,
               padded(CHAIN_CLOCK[chain], 8), length, padded(CHAIN_INVERTS[chain] ? "inverted" : "direct", 8),
               checked - missed, checked, result);
      if (missed != 0) begin
        failed++;
        $error("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d], %0d stages) %s", chain, chain, chain,
               length, diagnose(chain));
      end
    end

    if (failed == 0)
      $display("scan shift: all %0d chains passed over %0d cycles", CHAIN_COUNT, CYCLES);
    else
      $display("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
  endtask

endmodule
