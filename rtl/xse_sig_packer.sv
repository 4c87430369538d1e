// ============================================================================
// xse_sig_packer.sv : significance flags and count code hold
// ============================================================================

module xse_sig_packer
  import xse_pkg::*;
#(
  localparam int CODE_LEN_W = $clog2(COUNT_ITEM_W + 1),
  localparam int INDEX_W    = $clog2(MAX_RUNS),
  localparam int RUN_W      = INDEX_W + 1
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Lane outputs with their beat control
  input  logic                               in_valid,
  input  logic                               in_abort,
  input  logic                               in_half,
  input  logic                               in_band_last,
  input  logic                               in_packet_last,
  input  logic [LANES-1:0]                   in_group_valid,
  input  logic [LANES-1:0]                   in_code_zero,
  input  logic [LANES-1:0][COUNT_ITEM_W-1:0] in_code_bits,
  input  logic [LANES-1:0][CODE_LEN_W-1:0]   in_code_len,

  // Count codes to the count packer
  output logic                               out_valid,
  output logic                               out_abort,
  output logic                               out_half,
  output logic                               out_last,
  output logic [LANES-1:0][COUNT_ITEM_W-1:0] out_bits,
  output logic [LANES-1:0][CODE_LEN_W-1:0]   out_len,

  // Run flags to the buffers
  output logic                               flag_valid,
  output logic                               flag_value,
  output logic [INDEX_W-1:0]                 flag_index,
  output logic                               flag_half,

  // Packet end
  output logic                               done_valid,
  output logic                               done_half,
  output logic [RUN_W-1:0]                   done_runs
);

  // --------------------------------------------------------------------------
  // Beat summary
  // --------------------------------------------------------------------------
  logic                             beat_zero;
  logic [LANES-1:0][CODE_LEN_W-1:0] beat_len;

  assign beat_zero = &(in_code_zero | ~in_group_valid);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_len[lane] = in_group_valid[lane] ? in_code_len[lane] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Run tracking
  // --------------------------------------------------------------------------
  // A run is two beats of a band line, or one beat when the line ends on the
  // first. An open beat is a run's first beat still waiting for its partner,
  // and the next beat of the packet is always that partner.
  logic             hold_valid;
  logic             hold_open;
  logic             hold_zero;
  logic             hold_flag;
  logic             run_closes;
  logic             run_flag;
  logic             hold_leaves;
  logic [RUN_W-1:0] run_count;
  logic [RUN_W-1:0] run_count_next;

  assign run_closes     = in_valid && !in_abort && (hold_open || in_band_last);
  assign run_flag       = in_abort || (beat_zero && (hold_zero || !hold_open));
  assign hold_leaves    = hold_valid && (!hold_open || in_valid);
  assign run_count_next = run_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_open  <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
      hold_open  <= !in_abort && !hold_open && !in_band_last;
    end else if (hold_leaves) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= '0;
    end else if ((in_valid && in_abort) || (run_closes && in_packet_last)) begin
      run_count <= '0;
    end else if (run_closes) begin
      run_count <= run_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------
  logic                               hold_clk;
  logic [LANES-1:0][COUNT_ITEM_W-1:0] hold_bits;
  logic [LANES-1:0][CODE_LEN_W-1:0]   hold_len;
  logic                               hold_last;
  logic                               hold_abort;
  logic                               hold_half;

  xse_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_bits  <= in_code_bits;
    hold_len   <= beat_len;
    hold_zero  <= beat_zero;
    hold_flag  <= run_flag;
    hold_last  <= in_packet_last;
    hold_abort <= in_abort;
    hold_half  <= in_half;
  end

  // --------------------------------------------------------------------------
  // Count codes out
  // --------------------------------------------------------------------------
  // An open beat leaves with the flag that its partner completes in this
  // cycle, every other beat with the flag it brought into the hold register.
  // An abort empties the open beat's codes so that nothing of the aborted
  // packet follows the abort into the count packer.
  logic out_clk;
  logic leave_flag;

  assign leave_flag = hold_open ? run_flag : hold_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= hold_leaves;
    end
  end

  xse_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (hold_leaves),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_bits  <= hold_bits;
    out_len   <= leave_flag ? '0 : hold_len;
    out_last  <= hold_last;
    out_abort <= hold_abort;
    out_half  <= hold_half;
  end

  // --------------------------------------------------------------------------
  // Flags and packet end
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      flag_valid <= run_closes;
      done_valid <= run_closes && in_packet_last;
    end
  end

  always_ff @(posedge clk) begin
    if (run_closes) begin
      flag_value <= run_flag;
      flag_index <= run_count[INDEX_W-1:0];
      flag_half  <= in_half;
      done_half  <= in_half;
      done_runs  <= run_count_next;
    end
  end

endmodule
