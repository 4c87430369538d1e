// ============================================================================
// xse_aligner.sv : byte alignment of chunks into stream beats
// ============================================================================

module xse_aligner (
  input  logic         clk,
  input  logic         rst_n,

  // Chunk in
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_len,
  input  logic         chunk_last,
  input  logic [2:0]   chunk_dest,

  // Beat out, registered
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [2:0]   beat_dest,
  output logic         beat_skipped
);

  localparam int COPIES = 8;

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------
  // The window holds up to 31 bytes. Its low 16 leave as a beat in the cycle
  // after they are complete, and the rest moves down. The fill offset is
  // registered in several copies because it steers every byte of the shifter.
  logic [255:0] window;
  logic         shift_down [COPIES];
  logic [3:0]   offset     [COPIES];

  // --------------------------------------------------------------------------
  // Byte masks
  // --------------------------------------------------------------------------
  logic [4:0]  length;
  logic        last;
  logic [15:0] chunk_mask;
  logic [15:0] base_mask;

  assign length = chunk_valid ? chunk_len : 5'd0;
  assign last   = chunk_valid && chunk_last;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      chunk_mask[j] = (5'(j) < length);
      base_mask[j]  = (4'(j) < offset[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic [127:0] base;
  logic [127:0] masked;
  logic [255:0] shifted;
  logic [255:0] window_next;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      base[8*j +: 8]   = (shift_down[j / 2] ? window[128 + 8*j +: 8] : window[8*j +: 8])
                       & {8{base_mask[j]}};
      masked[8*j +: 8] = chunk_data[8*j +: 8] & {8{chunk_mask[j]}};
    end
  end

  // Byte shifter, one stage per offset bit
  logic [255:0] shift_stage [5];
  logic [255:0] moved;

  always_comb begin
    shift_stage[0] = {128'd0, masked};
    for (int s = 0; s < 4; s++) begin
      moved = shift_stage[s] << (8 << s);
      for (int c = 0; c < COPIES; c++) begin
        shift_stage[s+1][32*c +: 32] = offset[c][s] ? moved[32*c +: 32] : shift_stage[s][32*c +: 32];
      end
    end
    shifted     = shift_stage[4];
    window_next = shifted | {128'd0, base};
  end

  // --------------------------------------------------------------------------
  // Level and beat
  // --------------------------------------------------------------------------
  logic [4:0]  level;
  logic        emit;
  logic [15:0] keep;

  assign level = {1'b0, offset[1]} + length;
  assign emit  = level[4] || (last && (level != 5'd0));

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      keep[j] = level[4] || (4'(j) < level[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        shift_down[c] <= 1'b0;
        offset[c]     <= 4'd0;
      end
      beat_valid   <= 1'b0;
      beat_skipped <= 1'b0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        shift_down[c] <= emit;
        offset[c]     <= (emit && !level[4]) ? 4'd0 : level[3:0];
      end
      beat_valid   <= emit;
      beat_skipped <= chunk_valid && !emit;
    end
  end

  always_ff @(posedge clk) begin
    beat_keep <= keep;
    beat_last <= last && (!level[4] || (level[3:0] == 4'd0));
    beat_dest <= chunk_dest;
  end

  assign beat_data = window[127:0];

endmodule
