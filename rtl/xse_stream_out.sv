// ============================================================================
// xse_stream_out.sv : output register, skid queue and stream open flag
// ============================================================================

module xse_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // Beat in
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [2:0]   beat_dest,

  // Stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,

  // Events
  output logic         packet_sent,
  output logic         beat_taken,
  output logic         close_inc,
  output logic         packet_inc,
  output logic         stream_open
);

  localparam int DEPTH = 5;

  // --------------------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------------------
  // The port valid is gated by rst_n in the top, so a transfer also needs it.
  logic transfer;
  logic take;
  logic closing;

  assign transfer    = m_axis_tvalid && m_axis_tready && rst_n;
  assign take        = !m_axis_tvalid || m_axis_tready;
  assign packet_sent = transfer && m_axis_tlast && !closing;

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------
  // The assembler issues a chunk only against a free place, so a beat always
  // finds room. The beat is written at the tail whether or not it goes
  // straight to the output register, to keep m_axis_tready off the queue's
  // data enables.
  logic [127:0]     queue_data [DEPTH];
  logic [15:0]      queue_keep [DEPTH];
  logic             queue_last [DEPTH];
  logic [2:0]       queue_dest [DEPTH];
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] tail;
  logic [2:0]       count;
  logic             queue_empty;
  logic             push;
  logic             pop;

  assign queue_empty = (count == 3'd0);
  assign pop         = take && !queue_empty;
  assign push        = beat_valid && !(take && queue_empty);

  // m_axis_tready comes late in the cycle, so the next count is formed for
  // each value of take and take only selects it. With take and an empty
  // queue the beat goes straight to the output register.
  logic [2:0] count_held;
  logic [2:0] count_taken;

  assign count_held  = count + 3'(beat_valid);
  assign count_taken = queue_empty ? count : count + 3'(beat_valid) - 3'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_valid && tail[i]) begin
        queue_data[i] <= beat_data;
        queue_keep[i] <= beat_keep;
        queue_last[i] <= beat_last;
        queue_dest[i] <= beat_dest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= DEPTH'(1);
      tail  <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= take ? count_taken : count_held;
    end
  end

  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic [2:0]   head_dest;

  always_comb begin
    head_data = '0;
    head_keep = '0;
    head_last = 1'b0;
    head_dest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({128{head[i]}} & queue_data[i]);
      head_keep = head_keep | ({16{head[i]}} & queue_keep[i]);
      head_last = head_last | (head[i] & queue_last[i]);
      head_dest = head_dest | ({3{head[i]}} & queue_dest[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // While rst_n is asserted the register holds the closing beat of an open
  // packet, so that it is offered in the first cycle after release.
  logic [2:0] open_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= stream_open && axil_rst_n;
      m_axis_tdata  <= 128'd0;
      m_axis_tkeep  <= 16'd0;
      m_axis_tlast  <= 1'b1;
      m_axis_tdest  <= open_dest;
      closing       <= 1'b1;
    end else if (take) begin
      closing <= 1'b0;
      if (!queue_empty) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= head_data;
        m_axis_tkeep  <= head_keep;
        m_axis_tlast  <= head_last;
        m_axis_tdest  <= head_dest;
      end else begin
        m_axis_tvalid <= beat_valid;
        m_axis_tdata  <= beat_data;
        m_axis_tkeep  <= beat_keep;
        m_axis_tlast  <= beat_last;
        m_axis_tdest  <= beat_dest;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream open flag
  // --------------------------------------------------------------------------
  // Kept through rst_n alone so that the closing beat can be sent, and
  // cleared only when both resets are asserted.
  always_ff @(posedge clk) begin
    if (!rst_n && !axil_rst_n) begin
      stream_open <= 1'b0;
      open_dest   <= 3'd0;
    end else if (transfer) begin
      stream_open <= !m_axis_tlast;
      open_dest   <= m_axis_tdest;
    end
  end

  // --------------------------------------------------------------------------
  // Event pulses
  // --------------------------------------------------------------------------
  // A transfer cannot happen in reset, so these need no reset of their own.
  always_ff @(posedge clk) begin
    beat_taken <= transfer;
    close_inc  <= transfer && closing;
    packet_inc <= packet_sent;
  end

endmodule
