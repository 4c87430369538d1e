// ============================================================================
// xse_lane.sv : coding lane for one code group
// ============================================================================

module xse_lane
  import xse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Stage 1, from the beat bus
  input  logic                      valid,
  input  logic                      group_valid,
  input  logic [GROUP_COEFS*16-1:0] coef,
  input  logic [3:0]                trunc,
  input  logic                      predicted,

  // Stage 2, from the line-above control
  input  logic [3:0]                above_count,

  // Stage 4 outputs
  output logic                      lane_valid,
  output logic [4:0]                lane_code_len,
  output logic                      lane_code_zero,
  output logic [COUNT_ITEM_W-1:0]   lane_code_bits,
  output logic [DATA_ITEM_W-1:0]    lane_mag_bits,
  output logic [5:0]                lane_mag_len,
  output logic [SIGN_ITEM_W-1:0]    lane_sign_bits,
  output logic [2:0]                lane_sign_len,
  output logic [3:0]                lane_count
);

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic in_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  assign in_valid = valid && group_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      lane_valid   <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      lane_valid   <= stage3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  xse_clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  xse_clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  xse_clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  xse_clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: bit-plane count and sign mask
  // --------------------------------------------------------------------------

  logic [MAG_W-1:0] magnitude [GROUP_COEFS];
  logic [GROUP_COEFS-1:0] sign;
  logic [MAG_W-1:0] magnitude_or;
  logic [MAG_W-1:0] trunc_mask;
  logic [GROUP_COEFS-1:0] above_trunc;
  logic [3:0] plane_count;

  always_comb begin
    magnitude_or = '0;
    for (int k = 0; k < GROUP_COEFS; k++) begin
      magnitude[k] = coef[16*k +: MAG_W];
      sign[k]      = coef[16*k + 15];
      magnitude_or = magnitude_or | magnitude[k];
    end
  end

  always_comb begin
    plane_count = 4'd0;
    for (int bit_index = 0; bit_index < MAG_W; bit_index++) begin
      if (magnitude_or[bit_index]) begin
        plane_count = 4'(bit_index + 1);
      end
    end
  end

  // Planes at or above T
  assign trunc_mask = {MAG_W{1'b1}} << trunc;

  always_comb begin
    for (int k = 0; k < GROUP_COEFS; k++) begin
      above_trunc[k] = |(magnitude[k] & trunc_mask);
    end
  end

  logic [MAG_W-1:0]       stage1_magnitude [GROUP_COEFS];
  logic [GROUP_COEFS-1:0] stage1_sign;
  logic [GROUP_COEFS-1:0] stage1_above;
  logic [3:0]             stage1_count;
  logic [3:0]             stage1_trunc;
  logic                   stage1_predicted;

  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < GROUP_COEFS; k++) begin
      stage1_magnitude[k] <= magnitude[k];
    end
    stage1_sign      <= sign;
    stage1_above     <= above_trunc;
    stage1_count     <= plane_count;
    stage1_trunc     <= trunc;
    stage1_predicted <= predicted;
  end

  // --------------------------------------------------------------------------
  // Stage 2: coded count, prediction, code value, plane alignment
  // --------------------------------------------------------------------------

  logic [3:0] coded_count;
  logic [3:0] predictor;
  logic [4:0] residual;
  logic [4:0] code_value;
  logic [MAG_W-1:0] aligned [GROUP_COEFS];
  logic [MAG_W-1:0] reversed [GROUP_COEFS];

  assign coded_count = (stage1_count > stage1_trunc) ? stage1_count - stage1_trunc : 4'd0;
  assign predictor   = (above_count > stage1_trunc) ? above_count - stage1_trunc : 4'd0;
  assign residual    = {1'b0, coded_count} - {1'b0, predictor};

  // 2r for r >= 0, and -2r - 1 (the complement of 2r) for r < 0
  assign code_value = stage1_predicted ? ({residual[3:0], 1'b0} ^ {5{residual[4]}})
                                       : {1'b0, coded_count};

  // Plane M-1 of each magnitude is brought to bit 0, descending planes above it
  always_comb begin
    for (int k = 0; k < GROUP_COEFS; k++) begin
      for (int bit_index = 0; bit_index < MAG_W; bit_index++) begin
        reversed[k][bit_index] = stage1_magnitude[k][MAG_W-1-bit_index];
      end
      aligned[k] = reversed[k] >> (~stage1_count);
    end
  end

  logic [MAG_W-1:0]       stage2_aligned [GROUP_COEFS];
  logic [GROUP_COEFS-1:0] stage2_sign;
  logic [GROUP_COEFS-1:0] stage2_above;
  logic [3:0]             stage2_count;
  logic [3:0]             stage2_coded;
  logic [4:0]             stage2_code_value;

  always_ff @(posedge stage2_clk) begin
    for (int k = 0; k < GROUP_COEFS; k++) begin
      stage2_aligned[k] <= aligned[k];
    end
    stage2_sign       <= stage1_sign;
    stage2_above      <= stage1_above;
    stage2_count      <= stage1_count;
    stage2_coded      <= coded_count;
    stage2_code_value <= code_value;
  end

  // --------------------------------------------------------------------------
  // Stage 3: magnitude planes above T
  // --------------------------------------------------------------------------

  logic [DATA_ITEM_W-1:0] plane_bits;

  always_comb begin
    for (int plane = 0; plane < MAG_W; plane++) begin
      for (int k = 0; k < GROUP_COEFS; k++) begin
        plane_bits[GROUP_COEFS*plane + k] = stage2_aligned[k][plane] && (4'(plane) < stage2_coded);
      end
    end
  end

  logic [DATA_ITEM_W-1:0] stage3_plane_bits;
  logic [GROUP_COEFS-1:0] stage3_sign;
  logic [GROUP_COEFS-1:0] stage3_above;
  logic [3:0]             stage3_count;
  logic [3:0]             stage3_coded;
  logic [4:0]             stage3_code_value;

  always_ff @(posedge stage3_clk) begin
    stage3_plane_bits <= plane_bits;
    stage3_sign       <= stage2_sign;
    stage3_above      <= stage2_above;
    stage3_count      <= stage2_count;
    stage3_coded      <= stage2_coded;
    stage3_code_value <= stage2_code_value;
  end

  // --------------------------------------------------------------------------
  // Stage 4: count code and sign compaction
  // --------------------------------------------------------------------------

  logic [COUNT_ITEM_W-1:0] code_bits;
  logic [SIGN_ITEM_W-1:0]  sign_bits;
  logic [2:0]              sign_len;

  always_comb begin
    for (int bit_index = 0; bit_index < COUNT_ITEM_W; bit_index++) begin
      code_bits[bit_index] = 5'(bit_index) < stage3_code_value;
    end
  end

  always_comb begin
    sign_bits = '0;
    sign_len  = 3'd0;
    for (int k = 0; k < GROUP_COEFS; k++) begin
      if (stage3_above[k]) begin
        sign_bits[sign_len[1:0]] = stage3_sign[k];
        sign_len = sign_len + 3'd1;
      end
    end
  end

  always_ff @(posedge stage4_clk) begin
    lane_code_bits <= code_bits;
    lane_mag_bits  <= stage3_plane_bits;
    lane_sign_bits <= sign_bits;
    lane_count     <= stage3_count;
  end

  // Lengths are zero for an invalid group, so a consumer may pack without masking
  always_ff @(posedge clk) begin
    lane_code_len  <= stage3_valid ? stage3_code_value + 5'd1 : 5'd0;
    lane_code_zero <= !stage3_valid || (stage3_code_value == 5'd0);
    lane_mag_len   <= stage3_valid ? {stage3_coded, 2'b00} : 6'd0;
    lane_sign_len  <= stage3_valid ? sign_len : 3'd0;
  end

endmodule
