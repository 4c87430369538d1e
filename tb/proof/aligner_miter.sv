// ============================================================================
// aligner_miter.sv : original and mutated aligner on the same inputs
// ============================================================================

module aligner_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_len,
  input  logic         chunk_last,
  input  logic [2:0]   chunk_dest
);

  localparam int COPIES = 8;

  // --------------------------------------------------------------------------
  // Both designs
  // --------------------------------------------------------------------------
  logic         original_valid,   mutant_valid;
  logic [127:0] original_data,    mutant_data;
  logic [15:0]  original_keep,    mutant_keep;
  logic         original_last,    mutant_last;
  logic [2:0]   original_dest,    mutant_dest;
  logic         original_skipped, mutant_skipped;

  xse_aligner original (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_len    (chunk_len),
    .chunk_last   (chunk_last),
    .chunk_dest   (chunk_dest),
    .beat_valid   (original_valid),
    .beat_data    (original_data),
    .beat_keep    (original_keep),
    .beat_last    (original_last),
    .beat_dest    (original_dest),
    .beat_skipped (original_skipped)
  );

  xse_aligner_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_len    (chunk_len),
    .chunk_last   (chunk_last),
    .chunk_dest   (chunk_dest),
    .beat_valid   (mutant_valid),
    .beat_data    (mutant_data),
    .beat_keep    (mutant_keep),
    .beat_last    (mutant_last),
    .beat_dest    (mutant_dest),
    .beat_skipped (mutant_skipped)
  );

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------
  // Both designs power up in any state, each its own. The window has no
  // reset, so the two agree only after two reset edges. The first clears the
  // offset, and the second drops the old window through the cleared mask.
  logic [1:0] reset_edges = 2'd0;
  logic       after_reset;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!settled) begin
      reset_edges <= reset_edges + 2'd1;
    end
    after_reset <= !rst_n;
  end

  assign settled = reset_edges[1];

  // --------------------------------------------------------------------------
  // Assumptions from the assembler
  // --------------------------------------------------------------------------
  // The synchronized reset stays asserted for at least three cycles after
  // power-up (the specification, section 6.2). Two are assumed here.
  always_comb begin
    if (!settled) begin
      reset_held: assume (!rst_n);
    end
  end

  // The assembler issues 16 bytes for the header and every whole chunk, a
  // tail of 1 to 16 bytes (the bit count less one, bits 6:3, plus one) and
  // 0 for the flush token. A longer chunk would wrap the level past 31.
  always_comb begin
    if (chunk_valid) begin
      chunk_length: assume (chunk_len <= 5'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Every output counts in every cycle, valid or not.
  always_comb begin
    if (settled) begin
      outputs_equal: assert (original_valid   == mutant_valid
                          && original_data    == mutant_data
                          && original_keep    == mutant_keep
                          && original_last    == mutant_last
                          && original_dest    == mutant_dest
                          && original_skipped == mutant_skipped);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------
  // Register copies agree within each design
  logic copies_agree;

  always_comb begin
    copies_agree = 1'b1;
    for (int c = 1; c < COPIES; c++) begin
      copies_agree &= (original.offset[c]     == original.offset[0])
                   && (original.shift_down[c] == original.shift_down[0])
                   && (mutant.offset[c]       == mutant.offset[0])
                   && (mutant.shift_down[c]   == mutant.shift_down[0]);
    end
  end

  // Same state in both designs
  logic states_agree;

  assign states_agree = (original.window        == mutant.window)
                     && (original.offset[0]     == mutant.offset[0])
                     && (original.shift_down[0] == mutant.shift_down[0])
                     && (original.beat_valid    == mutant.beat_valid)
                     && (original.beat_skipped  == mutant.beat_skipped)
                     && (original.beat_keep     == mutant.beat_keep)
                     && (original.beat_last     == mutant.beat_last)
                     && (original.beat_dest     == mutant.beat_dest);

  // Offsets cleared by a reset edge, in both designs
  logic offsets_clear;

  always_comb begin
    offsets_clear = 1'b1;
    for (int c = 0; c < COPIES; c++) begin
      offsets_clear &= (original.offset[c] == 4'd0) && !original.shift_down[c]
                    && (mutant.offset[c] == 4'd0)   && !mutant.shift_down[c];
    end
  end

  // Bytes from the fill offset up are zero, counted from byte 16 when the
  // window moves down. A reset edge clears the offset but not the window,
  // so the rule holds again only one edge later.
  logic [4:0]  fill;
  logic [31:0] stray;

  assign fill = {original.shift_down[0], original.offset[0]};

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      stray[b] = (5'(b) >= fill) && (original.window[8*b +: 8] != 8'd0);
    end
  end

  always_comb begin
    if (reset_edges != 2'd0) begin
      reset_first:   assert (settled || after_reset);
      reset_offset:  assert (!after_reset || offsets_clear);
    end
    if (settled) begin
      copies_equal:  assert (copies_agree);
      states_equal:  assert (states_agree);
      window_clean:  assert (after_reset || (stray == 32'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  // The two masks must differ in some reachable state, or the proof above
  // would say nothing about the mutant.
  always_comb begin
    if (settled) begin
      mask_differs: cover (original.base_mask != mutant.base_mask);
    end
  end

endmodule
