// ============================================================================
// sourwood_xse.sv : JPEG XS entropy encoder slice, top level
// ============================================================================

module sourwood_xse
  import xse_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // Coefficient link
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [255:0] coef_data,
  input  logic [23:0]  coef_side,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,

  // Register bank
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANE_DELAY = 4;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_core_n;
  logic rst_axil_n;

  xse_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  xse_reset_sync u_rst_axil (
    .clk       (axil_clk),
    .rst_in_n  (axil_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_axil_n)
  );

  // ==========================================================================
  // Register bank
  // ==========================================================================
  logic       ctrl_enable;
  logic       ctrl_pred_enable;
  logic [5:0] slot_index;
  logic       slot_entry_valid;
  logic [4:0] slot_first_slot;
  logic       slot_table_written;
  logic       frame_err_inc;
  logic [23:0] frame_err_side;
  logic       noslot_inc;
  logic [2:0] reset_lost_add;
  logic       close_inc;
  logic       packet_inc;
  logic       core_busy;
  logic       stream_open;
  logic       awready_q;
  logic       wready_q;
  logic       bvalid_q;
  logic       arready_q;
  logic       rvalid_q;

  xse_regs u_regs (
    .axil_clk           (axil_clk),
    .axil_rst_n         (rst_axil_n),
    .clk                (clk),
    .scan_en            (scan_en),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (awready_q),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (wready_q),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (bvalid_q),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (arready_q),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (rvalid_q),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .irq                (irq),
    .ctrl_enable        (ctrl_enable),
    .ctrl_pred_enable   (ctrl_pred_enable),
    .slot_index         (slot_index),
    .slot_entry_valid   (slot_entry_valid),
    .slot_first_slot    (slot_first_slot),
    .slot_table_written (slot_table_written),
    .frame_err_inc      (frame_err_inc),
    .frame_err_side     (frame_err_side),
    .noslot_inc         (noslot_inc),
    .reset_lost_add     (reset_lost_add),
    .close_inc          (close_inc),
    .packet_inc         (packet_inc),
    .core_reset         (!rst_core_n),
    .busy               (core_busy),
    .stream_open        (stream_open)
  );

  assign s_axil_awready = awready_q && rst_axil_n;
  assign s_axil_wready  = wready_q && rst_axil_n;
  assign s_axil_bvalid  = bvalid_q && rst_axil_n;
  assign s_axil_arready = arready_q && rst_axil_n;
  assign s_axil_rvalid  = rvalid_q && rst_axil_n;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic               coef_ready_q;
  logic               writeback_done;
  logic               input_busy;
  logic [1:0]         half_release;

  logic               beat_valid;
  logic               beat_abort;
  logic               beat_half;
  logic [255:0]       beat_coef;
  logic [LANES-1:0]   beat_group_valid;
  logic               beat_band_first;
  logic               beat_band_last;
  logic               beat_packet_first;
  logic               beat_packet_last;
  logic [3:0]         beat_trunc;
  logic [4:0]         beat_band;
  logic               beat_predicted;
  logic [POS_W-1:0]   beat_position;
  logic               beat_entry_valid;
  logic [4:0]         beat_first_slot;
  logic               next_packet_first;
  logic               lost_link_first;
  logic [1:0]         lost_aborted;
  logic               next_entry_valid;
  logic [4:0]         next_first_slot;

  logic               packet_info_valid;
  logic               packet_info_half;
  logic [2:0]         packet_info_stream;
  logic [1:0]         packet_info_component;
  logic               packet_info_line;
  logic [POS_W-1:0]   packet_info_groups;
  logic [5:0]         packet_info_band_lines;
  logic [31:0]        packet_info_predicted;

  xse_input u_input (
    .clk                        (clk),
    .rst_n                      (rst_core_n),
    .coef_valid                 (coef_valid),
    .coef_ready                 (coef_ready_q),
    .coef_data                  (coef_data),
    .coef_side                  (coef_side),
    .ctrl_enable                (ctrl_enable),
    .ctrl_pred_enable           (ctrl_pred_enable),
    .slot_index                 (slot_index),
    .slot_entry_valid           (slot_entry_valid),
    .slot_first_slot            (slot_first_slot),
    .slot_table_written         (slot_table_written),
    .half_release               (half_release),
    .writeback_done             (writeback_done),
    .beat_valid                 (beat_valid),
    .beat_abort                 (beat_abort),
    .beat_half                  (beat_half),
    .beat_coef                  (beat_coef),
    .beat_group_valid           (beat_group_valid),
    .beat_band_first            (beat_band_first),
    .beat_band_last             (beat_band_last),
    .beat_packet_first          (beat_packet_first),
    .beat_packet_last           (beat_packet_last),
    .beat_trunc                 (beat_trunc),
    .beat_band                  (beat_band),
    .beat_predicted             (beat_predicted),
    .beat_position              (beat_position),
    .beat_entry_valid           (beat_entry_valid),
    .beat_first_slot            (beat_first_slot),
    .next_packet_first          (next_packet_first),
    .next_entry_valid           (next_entry_valid),
    .next_first_slot            (next_first_slot),
    .packet_info_valid          (packet_info_valid),
    .packet_info_half           (packet_info_half),
    .packet_info_stream         (packet_info_stream),
    .packet_info_component      (packet_info_component),
    .packet_info_line           (packet_info_line),
    .packet_info_groups         (packet_info_groups),
    .packet_info_band_lines     (packet_info_band_lines),
    .packet_info_predicted_mask (packet_info_predicted),
    .frame_err_inc              (frame_err_inc),
    .frame_err_side             (frame_err_side),
    .noslot_inc                 (noslot_inc),
    .input_busy                 (input_busy),
    .lost_link_first            (lost_link_first),
    .lost_aborted               (lost_aborted)
  );

  assign coef_ready = coef_ready_q && rst_core_n;

  // ==========================================================================
  // Coding lanes
  // ==========================================================================
  logic [LANES-1:0][3:0]              above_count;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][4:0]              lane_code_len;
  logic [LANES-1:0]                   lane_code_zero;
  logic [LANES-1:0][COUNT_ITEM_W-1:0] lane_code_bits;
  logic [LANES-1:0][DATA_ITEM_W-1:0]  lane_mag_bits;
  logic [LANES-1:0][5:0]              lane_mag_len;
  logic [LANES-1:0][SIGN_ITEM_W-1:0]  lane_sign_bits;
  logic [LANES-1:0][2:0]              lane_sign_len;
  logic [LANES-1:0][3:0]              lane_count;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    xse_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .valid          (beat_valid),
      .group_valid    (beat_group_valid[i]),
      .coef           (beat_coef[64*i +: 64]),
      .trunc          (beat_trunc),
      .predicted      (beat_predicted),
      .above_count    (above_count[i]),
      .lane_valid     (lane_valid[i]),
      .lane_code_len  (lane_code_len[i]),
      .lane_code_zero (lane_code_zero[i]),
      .lane_code_bits (lane_code_bits[i]),
      .lane_mag_bits  (lane_mag_bits[i]),
      .lane_mag_len   (lane_mag_len[i]),
      .lane_sign_bits (lane_sign_bits[i]),
      .lane_sign_len  (lane_sign_len[i]),
      .lane_count     (lane_count[i])
    );
  end

  // --------------------------------------------------------------------------
  // Control beside the lanes
  // --------------------------------------------------------------------------
  // The valid takes a reset so that a short rst_n leaves nothing in flight.
  // The other fields only matter with it and use the plain delay line.
  logic [LANE_DELAY-1:0] valid_line;
  logic                  lane_beat_valid;
  logic                  lane_beat_abort;
  logic                  lane_beat_half;
  logic                  lane_band_last;
  logic                  lane_packet_last;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LANE_DELAY-2:0], beat_valid};
    end
  end

  assign lane_beat_valid = valid_line[LANE_DELAY-1];

  xse_delay #(
    .WIDTH (4),
    .DEPTH (LANE_DELAY)
  ) u_lane_control (
    .clk (clk),
    .in  ({beat_abort, beat_half, beat_band_last, beat_packet_last}),
    .out ({lane_beat_abort, lane_beat_half, lane_band_last, lane_packet_last})
  );

  // ==========================================================================
  // Line-above control
  // ==========================================================================
  xse_line_above u_line_above (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .beat_valid        (beat_valid),
    .beat_abort        (beat_abort),
    .beat_packet_first (beat_packet_first),
    .beat_packet_last  (beat_packet_last),
    .beat_group_valid  (beat_group_valid),
    .beat_position     (beat_position),
    .beat_entry_valid  (beat_entry_valid),
    .beat_first_slot   (beat_first_slot),
    .next_entry_valid  (next_entry_valid),
    .next_first_slot   (next_first_slot),
    .above_count       (above_count),
    .lane_valid        (lane_valid),
    .lane_count        (lane_count),
    .writeback_done    (writeback_done)
  );

  // ==========================================================================
  // Significance packer
  // ==========================================================================
  logic                               count_in_valid;
  logic [LANES-1:0][COUNT_ITEM_W-1:0] count_in_bits;
  logic [LANES-1:0][4:0]              count_in_len;
  logic                               count_in_last;
  logic                               count_in_abort;
  logic                               count_in_half;
  logic                               flag_valid;
  logic                               flag_value;
  logic [7:0]                         flag_index;
  logic                               flag_half;
  logic                               sig_done;
  logic                               sig_done_half;
  logic [8:0]                         sig_done_flags;

  xse_sig_packer u_sig_packer (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .in_valid       (lane_beat_valid),
    .in_abort       (lane_beat_abort),
    .in_half        (lane_beat_half),
    .in_band_last   (lane_band_last),
    .in_packet_last (lane_packet_last),
    .in_group_valid (lane_valid),
    .in_code_zero   (lane_code_zero),
    .in_code_bits   (lane_code_bits),
    .in_code_len    (lane_code_len),
    .out_valid      (count_in_valid),
    .out_abort      (count_in_abort),
    .out_half       (count_in_half),
    .out_last       (count_in_last),
    .out_bits       (count_in_bits),
    .out_len        (count_in_len),
    .flag_valid     (flag_valid),
    .flag_value     (flag_value),
    .flag_index     (flag_index),
    .flag_half      (flag_half),
    .done_valid     (sig_done),
    .done_half      (sig_done_half),
    .done_runs      (sig_done_flags)
  );

  // ==========================================================================
  // Packers
  // ==========================================================================
  // Abort tokens travel with a valid and no groups.
  logic         count_wr_en;
  logic         count_wr_half;
  logic [7:0]   count_wr_addr;
  logic [255:0] count_wr_data;
  logic         count_done;
  logic         count_done_half;
  logic [16:0]  count_done_bits;

  xse_packer #(
    .ITEMS  (LANES),
    .ITEM_W (COUNT_ITEM_W),
    .WORD_W (256),
    .ADDR_W (8)
  ) u_count_packer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (count_in_valid),
    .in_item_valid ({LANES{1'b1}}),
    .in_bits       (count_in_bits),
    .in_len        (count_in_len),
    .in_last       (count_in_last),
    .in_abort      (count_in_abort),
    .in_half       (count_in_half),
    .wr_en         (count_wr_en),
    .wr_half       (count_wr_half),
    .wr_addr       (count_wr_addr),
    .wr_data       (count_wr_data),
    .done_valid    (count_done),
    .done_half     (count_done_half),
    .done_bits     (count_done_bits)
  );

  logic         data_wr_en;
  logic         data_wr_half;
  logic [8:0]   data_wr_addr;
  logic [255:0] data_wr_data;
  logic         data_done;
  logic         data_done_half;
  logic [16:0]  data_done_bits;

  xse_packer #(
    .ITEMS  (LANES),
    .ITEM_W (DATA_ITEM_W),
    .WORD_W (256),
    .ADDR_W (9)
  ) u_data_packer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (lane_beat_valid),
    .in_item_valid (lane_valid),
    .in_bits       (lane_mag_bits),
    .in_len        (lane_mag_len),
    .in_last       (lane_packet_last),
    .in_abort      (lane_beat_abort),
    .in_half       (lane_beat_half),
    .wr_en         (data_wr_en),
    .wr_half       (data_wr_half),
    .wr_addr       (data_wr_addr),
    .wr_data       (data_wr_data),
    .done_valid    (data_done),
    .done_half     (data_done_half),
    .done_bits     (data_done_bits)
  );

  logic         sign_wr_en;
  logic         sign_wr_half;
  logic [7:0]   sign_wr_addr;
  logic [31:0]  sign_wr_data;
  logic         sign_done;
  logic         sign_done_half;
  logic [16:0]  sign_done_bits;

  xse_packer #(
    .ITEMS  (LANES),
    .ITEM_W (SIGN_ITEM_W),
    .WORD_W (32),
    .ADDR_W (8)
  ) u_sign_packer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (lane_beat_valid),
    .in_item_valid (lane_valid),
    .in_bits       (lane_sign_bits),
    .in_len        (lane_sign_len),
    .in_last       (lane_packet_last),
    .in_abort      (lane_beat_abort),
    .in_half       (lane_beat_half),
    .wr_en         (sign_wr_en),
    .wr_half       (sign_wr_half),
    .wr_addr       (sign_wr_addr),
    .wr_data       (sign_wr_data),
    .done_valid    (sign_done),
    .done_half     (sign_done_half),
    .done_bits     (sign_done_bits)
  );

  // ==========================================================================
  // Buffers
  // ==========================================================================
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

  xse_buffers u_buffers (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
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

  // ==========================================================================
  // Assembler
  // ==========================================================================
  logic m_axis_tvalid_q;
  logic output_busy;

  xse_assembler u_assembler (
    .clk                    (clk),
    .rst_n                  (rst_core_n),
    .axil_rst_n             (rst_axil_n),
    .scan_en                (scan_en),
    .packet_info_valid      (packet_info_valid),
    .packet_info_half       (packet_info_half),
    .packet_info_stream     (packet_info_stream),
    .packet_info_component  (packet_info_component),
    .packet_info_line       (packet_info_line),
    .packet_info_groups     (packet_info_groups),
    .packet_info_band_lines (packet_info_band_lines),
    .packet_info_predicted  (packet_info_predicted),
    .sig_done               (sig_done),
    .sig_done_half          (sig_done_half),
    .sig_done_flags         (sig_done_flags),
    .count_done             (count_done),
    .count_done_half        (count_done_half),
    .count_done_bits        (count_done_bits),
    .data_done              (data_done),
    .data_done_half         (data_done_half),
    .data_done_bits         (data_done_bits),
    .sign_done              (sign_done),
    .sign_done_half         (sign_done_half),
    .sign_done_bits         (sign_done_bits),
    .packet_start           (next_packet_first),
    .packet_abort           (beat_valid && beat_abort),
    .lost_link_first        (lost_link_first),
    .lost_aborted           (lost_aborted),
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
    .m_axis_tvalid          (m_axis_tvalid_q),
    .m_axis_tready          (m_axis_tready),
    .m_axis_tdata           (m_axis_tdata),
    .m_axis_tkeep           (m_axis_tkeep),
    .m_axis_tlast           (m_axis_tlast),
    .m_axis_tdest           (m_axis_tdest),
    .close_inc              (close_inc),
    .packet_inc             (packet_inc),
    .reset_lost_add         (reset_lost_add),
    .busy                   (output_busy),
    .stream_open            (stream_open)
  );

  assign m_axis_tvalid = m_axis_tvalid_q && rst_core_n;
  assign core_busy     = input_busy || output_busy;

endmodule
