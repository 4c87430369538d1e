// ============================================================================
// reset_x_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  initial begin
    forever begin
      #0.5555;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.5555;
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Inputs held at known values
  // --------------------------------------------------------------------------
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
  wire  [7:0]   scan_out;

  sourwood_xse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (256'h0),
    .coef_side      (24'h0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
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
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  wire [8:0] control = {coef_ready, m_axis_tvalid, m_axis_tlast, s_axil_awready,
                        s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq};
  int        errors  = 0;
  int        beats   = 0;

  task automatic check_known(input string when);
    if ($isunknown(control)) begin
      $error("%s: control outputs %b (coef_ready, tvalid, tlast, awready, wready, arready, bvalid, rvalid, irq)",
             when, control);
      errors++;
    end
  endtask

  // With enable 0 and no input nothing may leave, and a closing beat would
  // come from an open flag that power-up did not clear.
  task automatic check_quiet(input string when);
    if (m_axis_tvalid !== 1'b0) begin
      $error("%s: m_axis_tvalid %b tlast %b tkeep %h, no beat may leave after power-up",
             when, m_axis_tvalid, m_axis_tlast, m_axis_tkeep);
      beats++;
    end
  endtask

  initial begin
    // Planted faults for the checks themselves: no reset at all, or rst_n
    // alone, which leaves the stream's open flag as it powered up
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    if ($test$plusargs("core_only"))
      axil_rst_n = 1'b1;

    repeat (8) @(posedge axil_clk);
    #0.2;
    check_known("in reset");

    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    for (int i = 0; i < 44; i++) begin
      @(negedge clk);
      check_known($sformatf("%0d clk cycles after release", i));
      check_quiet($sformatf("%0d clk cycles after release", i));
    end

    if (errors == 0 && beats == 0)
      $display("reset_x: outputs known after reset");
    if (errors != 0)
      $display("reset_x: %0d checks found unknown outputs", errors);
    if (beats != 0)
      $display("reset_x: %0d checks found a beat on the stream", beats);
    $finish;
  end

endmodule
