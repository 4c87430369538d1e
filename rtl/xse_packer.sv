// ============================================================================
// xse_packer.sv : packs lane items into buffer words
// ============================================================================

module xse_packer #(
  parameter  int ITEMS  = 4,
  parameter  int ITEM_W = 60,
  parameter  int WORD_W = 256,
  parameter  int ADDR_W = 9,
  localparam int LEN_W  = $clog2(ITEM_W + 1),
  localparam int BITS_W = 17
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Items of one beat
  input  logic                         in_valid,
  input  logic [ITEMS-1:0]             in_item_valid,
  input  logic [ITEMS-1:0][ITEM_W-1:0] in_bits,
  input  logic [ITEMS-1:0][LEN_W-1:0]  in_len,
  input  logic                         in_last,
  input  logic                         in_abort,
  input  logic                         in_half,

  // Buffer write port
  output logic                         wr_en,
  output logic                         wr_half,
  output logic [ADDR_W-1:0]            wr_addr,
  output logic [WORD_W-1:0]            wr_data,

  // Packet end
  output logic                         done_valid,
  output logic                         done_half,
  output logic [BITS_W-1:0]            done_bits
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int TOTAL_W         = ITEMS * ITEM_W;
  localparam int SUM_W           = $clog2(TOTAL_W + 1);
  localparam int POINTER_W       = $clog2(WORD_W);
  localparam int COARSE_W        = POINTER_W - 4;
  localparam int FINE_W          = TOTAL_W + 15;
  localparam int WINDOW_W        = TOTAL_W + WORD_W - 1;
  localparam int SEGMENT_W       = 64;
  localparam int FINE_SEGMENTS   = (FINE_W + SEGMENT_W - 1) / SEGMENT_W;
  localparam int WINDOW_SEGMENTS = (WINDOW_W + SEGMENT_W - 1) / SEGMENT_W;

  // --------------------------------------------------------------------------
  // Compaction
  // --------------------------------------------------------------------------
  logic               compact_valid;
  logic [TOTAL_W-1:0] compact_vector;
  logic [SUM_W-1:0]   compact_length;
  logic               compact_last;
  logic               compact_abort;
  logic               compact_half;

  xse_packer_compact #(
    .ITEMS  (ITEMS),
    .ITEM_W (ITEM_W)
  ) u_compact (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_item_valid (in_item_valid),
    .in_bits       (in_bits),
    .in_len        (in_len),
    .out_valid     (compact_valid),
    .out_vector    (compact_vector),
    .out_length    (compact_length)
  );

  xse_delay #(
    .WIDTH (3),
    .DEPTH (2)
  ) u_compact_control (
    .clk (clk),
    .in  ({in_last, in_abort, in_half}),
    .out ({compact_last, compact_abort, compact_half})
  );

  // --------------------------------------------------------------------------
  // Fill pointer
  // --------------------------------------------------------------------------
  logic [POINTER_W-1:0] fill_pointer;
  logic [ADDR_W-1:0]    word_address;
  logic [ADDR_W-1:0]    following_address;
  logic [POINTER_W:0]   fill_sum;
  logic                 fill_full;
  logic [ADDR_W-1:0]    end_address;

  assign fill_sum          = {1'b0, fill_pointer} + (POINTER_W+1)'(compact_length);
  assign fill_full         = fill_sum[POINTER_W];
  assign following_address = word_address + 1'b1;
  assign end_address       = fill_full ? following_address : word_address;

  // Pointer and address restart at zero after every packet end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pointer <= '0;
      word_address <= '0;
    end else if (compact_valid) begin
      if (compact_last || compact_abort) begin
        fill_pointer <= '0;
        word_address <= '0;
      end else begin
        fill_pointer <= fill_sum[POINTER_W-1:0];
        word_address <= end_address;
      end
    end
  end

  // Start position, with select copies for the fine shift
  logic                          point_valid;
  logic                          point_clk;
  logic [TOTAL_W-1:0]            point_vector;
  logic [FINE_SEGMENTS-1:0][3:0] point_fine;
  logic [COARSE_W-1:0]           point_coarse;
  logic [ADDR_W-1:0]             point_address;
  logic [BITS_W-1:0]             point_bits;
  logic                          point_full;
  logic                          point_tail;
  logic                          point_last;
  logic                          point_abort;
  logic                          point_half;

  xse_clock_gate u_point_gate (
    .clk       (clk),
    .enable    (compact_valid),
    .scan_en   (scan_en),
    .gated_clk (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_vector  <= compact_vector;
    for (int segment = 0; segment < FINE_SEGMENTS; segment++) begin
      point_fine[segment] <= fill_pointer[3:0];
    end
    point_coarse  <= fill_pointer[POINTER_W-1:4];
    point_address <= word_address;
    point_bits    <= BITS_W'({end_address, fill_sum[POINTER_W-1:0]});
    point_full    <= fill_full;
    point_tail    <= |fill_sum[POINTER_W-1:0];
    point_last    <= compact_last;
    point_abort   <= compact_abort;
    point_half    <= compact_half;
  end

  // --------------------------------------------------------------------------
  // Merge shift, fine steps of one bit
  // --------------------------------------------------------------------------
  logic [FINE_W-1:0] fine_next;

  for (genvar segment = 0; segment < FINE_SEGMENTS; segment++) begin : g_fine
    localparam int LOW   = segment * SEGMENT_W;
    localparam int WIDTH = (FINE_W - LOW < SEGMENT_W) ? FINE_W - LOW : SEGMENT_W;

    logic [FINE_W-1:0] shifted;

    assign shifted                 = FINE_W'(point_vector) << point_fine[segment];
    assign fine_next[LOW +: WIDTH] = shifted[LOW +: WIDTH];
  end

  logic                                     step_valid;
  logic                                     step_clk;
  logic [FINE_W-1:0]                        step_vector;
  logic [WINDOW_SEGMENTS-1:0][COARSE_W-1:0] step_coarse;
  logic [ADDR_W-1:0]                        step_address;
  logic [BITS_W-1:0]                        step_bits;
  logic                                     step_full;
  logic                                     step_tail;
  logic                                     step_last;
  logic                                     step_abort;
  logic                                     step_half;

  xse_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (point_valid),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_vector  <= fine_next;
    for (int segment = 0; segment < WINDOW_SEGMENTS; segment++) begin
      step_coarse[segment] <= point_coarse;
    end
    step_address <= point_address;
    step_bits    <= point_bits;
    step_full    <= point_full;
    step_tail    <= point_tail;
    step_last    <= point_last;
    step_abort   <= point_abort;
    step_half    <= point_half;
  end

  // --------------------------------------------------------------------------
  // Merge shift, coarse steps of 16 bits
  // --------------------------------------------------------------------------
  logic [WINDOW_W-1:0] window_next;

  for (genvar segment = 0; segment < WINDOW_SEGMENTS; segment++) begin : g_window
    localparam int LOW   = segment * SEGMENT_W;
    localparam int WIDTH = (WINDOW_W - LOW < SEGMENT_W) ? WINDOW_W - LOW : SEGMENT_W;

    logic [WINDOW_W-1:0] shifted;

    assign shifted                   = WINDOW_W'(step_vector) << {step_coarse[segment], 4'b0000};
    assign window_next[LOW +: WIDTH] = shifted[LOW +: WIDTH];
  end

  logic                merge_valid;
  logic                merge_clk;
  logic [WINDOW_W-1:0] merge_window;
  logic [ADDR_W-1:0]   merge_address;
  logic [BITS_W-1:0]   merge_bits;
  logic                merge_full;
  logic                merge_tail;
  logic                merge_last;
  logic                merge_abort;
  logic                merge_half;

  xse_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (step_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_window  <= window_next;
    merge_address <= step_address;
    merge_bits    <= step_bits;
    merge_full    <= step_full;
    merge_tail    <= step_tail;
    merge_last    <= step_last;
    merge_abort   <= step_abort;
    merge_half    <= step_half;
  end

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      step_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      point_valid <= compact_valid;
      step_valid  <= point_valid;
      merge_valid <= step_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Word merge
  // --------------------------------------------------------------------------
  logic              packet_fresh;
  logic              partial_clk;
  logic [WORD_W-1:0] partial_word;
  logic [WORD_W-1:0] low_word;
  logic [WORD_W-1:0] high_word;
  logic              beat_taken;
  logic              primary_write;
  logic              secondary_write;

  // The partial word is ignored, not cleared, at the first beat of a packet
  assign low_word        = (packet_fresh ? '0 : partial_word) | merge_window[WORD_W-1:0];
  assign high_word       = WORD_W'(merge_window[WINDOW_W-1:WORD_W]);
  assign beat_taken      = merge_valid && !merge_abort;
  assign primary_write   = beat_taken && (merge_full || (merge_last && merge_tail));
  assign secondary_write = beat_taken && merge_last && merge_full && merge_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_fresh <= 1'b1;
    end else if (merge_valid) begin
      packet_fresh <= merge_last || merge_abort;
    end
  end

  xse_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (merge_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_word <= merge_full ? high_word : low_word;
  end

  // --------------------------------------------------------------------------
  // Write port and spill word
  // --------------------------------------------------------------------------
  // A last beat that fills a word and leaves a tail needs two writes, so the
  // tail is written a cycle late, and a single-beat packet right behind it is
  // late by a cycle too. Each late word is what the partial word register took
  // at the same edge, so it is written from there. The spill drains at the
  // first beat of any longer packet, which never writes.
  logic              spill_valid;
  logic              spill_load;
  logic              write_load;
  logic              write_clk;
  logic [ADDR_W-1:0] spill_address;
  logic              spill_half;

  assign write_load = spill_valid || primary_write;
  assign spill_load = spill_valid ? primary_write : secondary_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en       <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      wr_en       <= write_load;
      spill_valid <= spill_load;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_load) begin
      spill_address <= spill_valid ? merge_address : merge_address + 1'b1;
      spill_half    <= merge_half;
    end
  end

  xse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= spill_valid ? partial_word  : low_word;
    wr_addr <= spill_valid ? spill_address : merge_address;
    wr_half <= spill_valid ? spill_half    : merge_half;
  end

  // --------------------------------------------------------------------------
  // Packet end
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= beat_taken && merge_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && merge_last) begin
      done_half <= merge_half;
      done_bits <= merge_bits;
    end
  end

endmodule
