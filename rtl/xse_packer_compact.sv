// ============================================================================
// xse_packer_compact.sv : two-stage compaction of lane items
// ============================================================================

module xse_packer_compact #(
  parameter  int ITEMS   = 4,
  parameter  int ITEM_W  = 60,
  localparam int LEN_W   = $clog2(ITEM_W + 1),
  localparam int TOTAL_W = ITEMS * ITEM_W,
  localparam int SUM_W   = $clog2(TOTAL_W + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [ITEMS-1:0]             in_item_valid,
  input  logic [ITEMS-1:0][ITEM_W-1:0] in_bits,
  input  logic [ITEMS-1:0][LEN_W-1:0]  in_len,

  output logic                         out_valid,
  output logic [TOTAL_W-1:0]           out_vector,
  output logic [SUM_W-1:0]             out_length
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PAIRS      = ITEMS / 2;
  localparam int PAIR_W     = 2 * ITEM_W;
  localparam int PAIR_LEN_W = $clog2(PAIR_W + 1);
  localparam int OFFSET_W   = $clog2(TOTAL_W - PAIR_W + 1);
  localparam int SEGMENT_W  = 64;
  localparam int SEGMENTS   = (TOTAL_W + SEGMENT_W - 1) / SEGMENT_W;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      out_valid  <= pair_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: item masks and pairs
  // --------------------------------------------------------------------------
  // Bits above an item's length are cleared, because the lanes do not
  // promise zeros there and the pair OR would pick them up.
  logic [ITEMS-1:0][LEN_W-1:0]      item_len;
  logic [ITEMS-1:0][ITEM_W-1:0]     item_bits;
  logic [PAIRS-1:0][PAIR_W-1:0]     pair_next;
  logic [PAIRS-1:0][PAIR_LEN_W-1:0] pair_len_next;
  logic [PAIRS-1:0][OFFSET_W-1:0]   offset_next;

  always_comb begin
    for (int item = 0; item < ITEMS; item++) begin
      item_len[item] = in_item_valid[item] ? in_len[item] : '0;
      for (int position = 0; position < ITEM_W; position++) begin
        item_bits[item][position] = in_bits[item][position] & (LEN_W'(position) < item_len[item]);
      end
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_next[pair]     = PAIR_W'(item_bits[2*pair])
                          | (PAIR_W'(item_bits[2*pair+1]) << item_len[2*pair]);
      pair_len_next[pair] = PAIR_LEN_W'(item_len[2*pair]) + PAIR_LEN_W'(item_len[2*pair+1]);
    end

  end

  always_comb begin
    logic [OFFSET_W-1:0] running;
    running = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      offset_next[pair] = running;
      running           = running + OFFSET_W'(pair_len_next[pair]);
    end
  end

  // Offsets are kept once per output segment to split the select fanout
  logic                                        pair_clk;
  logic [PAIRS-1:0][PAIR_W-1:0]                pair_vector;
  logic [PAIRS-1:0][PAIR_LEN_W-1:0]            pair_len;
  logic [PAIRS-1:1][SEGMENTS-1:0][OFFSET_W-1:0] pair_offset;

  xse_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_vector <= pair_next;
    pair_len    <= pair_len_next;
    for (int pair = 1; pair < PAIRS; pair++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        pair_offset[pair][segment] <= offset_next[pair];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: pairs into one vector
  // --------------------------------------------------------------------------
  logic [TOTAL_W-1:0] vector_next;
  logic [SUM_W-1:0]   length_next;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int LOW   = segment * SEGMENT_W;
    localparam int WIDTH = (TOTAL_W - LOW < SEGMENT_W) ? TOTAL_W - LOW : SEGMENT_W;

    logic [TOTAL_W-1:0] merged;

    always_comb begin
      merged = TOTAL_W'(pair_vector[0]);
      for (int pair = 1; pair < PAIRS; pair++) begin
        merged = merged | (TOTAL_W'(pair_vector[pair]) << pair_offset[pair][segment]);
      end
    end

    assign vector_next[LOW +: WIDTH] = merged[LOW +: WIDTH];
  end

  always_comb begin
    length_next = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      length_next = length_next + SUM_W'(pair_len[pair]);
    end
  end

  logic vector_clk;

  xse_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    out_vector <= vector_next;
    out_length <= length_next;
  end

endmodule
