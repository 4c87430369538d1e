// ============================================================================
// xse_assembler.sv : half close, drain and stream packet assembly
// ============================================================================

module xse_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic         scan_en,

  // Packet header information
  input  logic         packet_info_valid,
  input  logic         packet_info_half,
  input  logic [2:0]   packet_info_stream,
  input  logic [1:0]   packet_info_component,
  input  logic         packet_info_line,
  input  logic [10:0]  packet_info_groups,
  input  logic [5:0]   packet_info_band_lines,
  input  logic [31:0]  packet_info_predicted,

  // Packer done pulses
  input  logic         sig_done,
  input  logic         sig_done_half,
  input  logic [8:0]   sig_done_flags,
  input  logic         count_done,
  input  logic         count_done_half,
  input  logic [16:0]  count_done_bits,
  input  logic         data_done,
  input  logic         data_done_half,
  input  logic [16:0]  data_done_bits,
  input  logic         sign_done,
  input  logic         sign_done_half,
  input  logic [16:0]  sign_done_bits,

  // Packets in the core
  input  logic         packet_start,
  input  logic         packet_abort,
  input  logic         lost_link_first,
  input  logic [1:0]   lost_aborted,

  // Buffer reads
  output logic         count_rd_en,
  output logic         count_rd_half,
  output logic [7:0]   count_rd_addr,
  output logic         data_rd_en,
  output logic         data_rd_half,
  output logic [8:0]   data_rd_addr,
  output logic         sign_rd_en,
  output logic         sign_rd_half,
  output logic [7:0]   sign_rd_addr,
  output logic         flag_rd_en,
  output logic         flag_rd_half,
  input  logic [255:0] count_rd_data,
  input  logic [255:0] data_rd_data,
  input  logic [31:0]  sign_rd_data,
  input  logic [255:0] flag_rd_data,
  output logic [1:0]   half_release,

  // Stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tdest,

  // Counters and status
  output logic         close_inc,
  output logic         packet_inc,
  output logic [2:0]   reset_lost_add,
  output logic         busy,
  output logic         stream_open
);

  localparam int CREDITS = 6;
  localparam int COPIES  = 4;

  // ==========================================================================
  // Half close
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sizes from the done pulses
  // --------------------------------------------------------------------------
  // Byte counts go to the header. The last chunk index and the tail length
  // of each segment come from the bit count less one.
  logic [8:0]  sig_minus_one;
  logic [16:0] count_minus_one;
  logic [16:0] data_minus_one;
  logic [16:0] sign_minus_one;
  logic [16:0] count_plus_seven;
  logic [16:0] data_plus_seven;
  logic [16:0] sign_plus_seven;

  assign sig_minus_one    = sig_done_flags - 9'd1;
  assign count_minus_one  = count_done_bits - 17'd1;
  assign data_minus_one   = data_done_bits - 17'd1;
  assign sign_minus_one   = sign_done_bits - 17'd1;
  assign count_plus_seven = count_done_bits + 17'd7;
  assign data_plus_seven  = data_done_bits + 17'd7;
  assign sign_plus_seven  = sign_done_bits + 17'd7;

  // Per half: header fields, segment bounds and arrivals
  logic [2:0]  info_stream     [2];
  logic [1:0]  info_component  [2];
  logic        info_line       [2];
  logic [10:0] info_groups     [2];
  logic [5:0]  info_band_lines [2];
  logic [31:0] info_predicted  [2];

  logic [5:0]  sig_bytes       [2];
  logic        sig_last        [2];
  logic [4:0]  sig_tail        [2];
  logic [12:0] count_bytes     [2];
  logic [8:0]  count_last      [2];
  logic [4:0]  count_tail      [2];
  logic        count_empty     [2];
  logic [13:0] data_bytes      [2];
  logic [9:0]  data_last       [2];
  logic [4:0]  data_tail       [2];
  logic        data_empty      [2];
  logic [9:0]  sign_bytes      [2];
  logic [5:0]  sign_last       [2];
  logic [4:0]  sign_tail       [2];
  logic [2:0]  sign_tail_words [2];
  logic [7:0]  sign_words      [2];
  logic        sign_empty      [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (packet_info_valid && (packet_info_half == h[0])) begin
        info_stream[h]     <= packet_info_stream;
        info_component[h]  <= packet_info_component;
        info_line[h]       <= packet_info_line;
        info_groups[h]     <= packet_info_groups;
        info_band_lines[h] <= packet_info_band_lines;
        info_predicted[h]  <= packet_info_predicted;
      end

      if (sig_done && (sig_done_half == h[0])) begin
        sig_bytes[h] <= 6'(sig_minus_one[8:3]) + 6'd1;
        sig_last[h]  <= sig_minus_one[7];
        sig_tail[h]  <= 5'(sig_minus_one[6:3]) + 5'd1;
      end

      if (count_done && (count_done_half == h[0])) begin
        count_bytes[h] <= count_plus_seven[15:3];
        count_last[h]  <= count_minus_one[15:7];
        count_tail[h]  <= 5'(count_minus_one[6:3]) + 5'd1;
        count_empty[h] <= (count_done_bits == 17'd0);
      end

      if (data_done && (data_done_half == h[0])) begin
        data_bytes[h] <= data_plus_seven[16:3];
        data_last[h]  <= data_minus_one[16:7];
        data_tail[h]  <= 5'(data_minus_one[6:3]) + 5'd1;
        data_empty[h] <= (data_done_bits == 17'd0);
      end

      if (sign_done && (sign_done_half == h[0])) begin
        sign_bytes[h]      <= sign_plus_seven[12:3];
        sign_last[h]       <= sign_minus_one[12:7];
        sign_tail[h]       <= 5'(sign_minus_one[6:3]) + 5'd1;
        sign_tail_words[h] <= 3'(sign_minus_one[6:5]) + 3'd1;
        sign_words[h]      <= 8'(sign_minus_one[12:5]) + 8'd1;
        sign_empty[h]      <= (sign_done_bits == 17'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arrivals and closed halves
  // --------------------------------------------------------------------------
  // A half closes in the cycle after its last piece arrives. first_half
  // keeps the older of two closed halves when both wait for the output.
  typedef enum logic [2:0] {
    IDLE,
    SIG,
    COUNT,
    DATA,
    SIGN,
    FLUSH
  } segment_t;

  segment_t   segment;
  logic [4:0] arrived      [2];
  logic [4:0] arriving     [2];
  logic [1:0] closed;
  logic [1:0] closing;
  logic [1:0] waiting;
  logic       first_half;
  logic       drain_half;
  logic       release_now;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      arriving[h] = {packet_info_valid && (packet_info_half == h[0]),
                     sig_done && (sig_done_half == h[0]),
                     count_done && (count_done_half == h[0]),
                     data_done && (data_done_half == h[0]),
                     sign_done && (sign_done_half == h[0])};
      closing[h]  = !closed[h] && ((arrived[h] | arriving[h]) == 5'b11111);
      waiting[h]  = closed[h] && !((segment != IDLE) && (drain_half == h[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        arrived[h] <= 5'd0;
      end
      closed     <= 2'b00;
      first_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_now && (drain_half == h[0])) begin
          arrived[h] <= 5'd0;
          closed[h]  <= 1'b0;
        end else begin
          arrived[h] <= arrived[h] | arriving[h];
          closed[h]  <= closed[h] || closing[h];
        end
      end
      if (closing[0]) begin
        first_half <= waiting[1];
      end else if (closing[1]) begin
        first_half <= !waiting[0];
      end
    end
  end

  // ==========================================================================
  // Drain sequence
  // ==========================================================================
  // The header is issued from idle, then the significance, count, data and
  // sign chunks of 16 bytes, and a flush token that lets the aligner send a
  // tail left over from the last chunk. Empty segments are skipped.
  segment_t   segment_after;
  logic [9:0] chunk_index;
  logic [9:0] chunk_last;
  logic [4:0] chunk_tail;
  logic       is_last;

  // Drain copies of the half's bounds
  logic [2:0] drain_dest;
  logic       drain_count_empty;
  logic       drain_data_empty;
  logic       drain_sign_empty;
  logic [8:0] drain_count_last;
  logic [4:0] drain_count_tail;
  logic [9:0] drain_data_last;
  logic [4:0] drain_data_tail;
  logic [5:0] drain_sign_last;
  logic [4:0] drain_sign_tail;
  logic [2:0] drain_sign_tail_words;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // Every chunk may make one beat, and the read path cannot stall, so a chunk
  // is issued only against a free place in the output register and queue.
  // Places come back when a beat leaves or a chunk makes no beat.
  logic [2:0] credits;
  logic [3:0] credits_free;
  logic       beat_taken;
  logic       beat_skipped;
  logic       credit_ok;

  assign credits_free = 4'(credits) + 4'(beat_taken) + 4'(beat_skipped);
  assign credit_ok    = (credits_free != 4'd0);

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------
  // A flush token waits while the previous packet's tail is still in the
  // output path. At most one released packet is then unsent, so the core
  // never holds more than three packets.
  logic       tail_pending;
  logic       start;
  logic       start_half;
  logic       issue;
  logic       sign_ready;
  logic [7:0] sign_available;
  logic [2:0] sign_need;
  logic       next_is_flush;

  assign start_half  = (closed == 2'b11) ? first_half : closed[1];
  assign start       = (segment == IDLE) && (closed != 2'b00) && credit_ok;
  assign is_last     = (chunk_index == chunk_last);
  assign sign_need   = is_last ? drain_sign_tail_words : 3'd4;
  assign sign_ready  = (sign_available >= 8'(sign_need));
  assign issue       = (segment != IDLE) && credit_ok && ((segment != SIGN) || sign_ready)
                    && ((segment != FLUSH) || !tail_pending);
  assign release_now = issue && (segment == FLUSH);

  always_comb begin
    segment_after = FLUSH;
    case (segment)
      SIG: begin
        if (!drain_count_empty) begin
          segment_after = COUNT;
        end else if (!drain_data_empty) begin
          segment_after = DATA;
        end else if (!drain_sign_empty) begin
          segment_after = SIGN;
        end
      end
      COUNT: begin
        if (!drain_data_empty) begin
          segment_after = DATA;
        end else if (!drain_sign_empty) begin
          segment_after = SIGN;
        end
      end
      DATA: begin
        if (!drain_sign_empty) begin
          segment_after = SIGN;
        end
      end
      default: begin
        segment_after = FLUSH;
      end
    endcase
  end

  assign next_is_flush = (segment_after == FLUSH);

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment      <= IDLE;
      half_release <= 2'b00;
      credits      <= (stream_open && axil_rst_n) ? 3'(CREDITS - 1) : 3'(CREDITS);
    end else begin
      credits      <= 3'(credits_free - 4'(start || issue));
      half_release <= 2'b00;
      if (start) begin
        segment <= SIG;
      end else if (release_now) begin
        segment      <= IDLE;
        half_release <= drain_half ? 2'b10 : 2'b01;
      end else if (issue && is_last) begin
        segment <= segment_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chunk_index <= 10'd0;
      chunk_last  <= {9'd0, sig_last[start_half]};
      chunk_tail  <= sig_tail[start_half];
    end else if (issue) begin
      if (is_last) begin
        chunk_index <= 10'd0;
        case (segment_after)
          COUNT: begin
            chunk_last <= {1'b0, drain_count_last};
            chunk_tail <= drain_count_tail;
          end
          DATA: begin
            chunk_last <= drain_data_last;
            chunk_tail <= drain_data_tail;
          end
          SIGN: begin
            chunk_last <= {4'd0, drain_sign_last};
            chunk_tail <= drain_sign_tail;
          end
          default: begin
            chunk_last <= 10'd0;
            chunk_tail <= 5'd0;
          end
        endcase
      end else begin
        chunk_index <= chunk_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_half            <= start_half;
      drain_dest            <= info_stream[start_half];
      drain_count_empty     <= count_empty[start_half];
      drain_data_empty      <= data_empty[start_half];
      drain_sign_empty      <= sign_empty[start_half];
      drain_count_last      <= count_last[start_half];
      drain_count_tail      <= count_tail[start_half];
      drain_data_last       <= data_last[start_half];
      drain_data_tail       <= data_tail[start_half];
      drain_sign_last       <= sign_last[start_half];
      drain_sign_tail       <= sign_tail[start_half];
      drain_sign_tail_words <= sign_tail_words[start_half];
    end
  end

  // ==========================================================================
  // Address register
  // ==========================================================================
  // Count and data words hold two chunks each, so a word is read on its even
  // chunk and the capture register keeps it for the odd one.
  logic       issue_valid;
  logic [4:0] issue_source;
  logic       issue_high;
  logic [4:0] issue_len;
  logic       issue_last;
  logic [2:0] issue_dest;

  localparam int SOURCE_HEADER = 0;
  localparam int SOURCE_SIG    = 1;
  localparam int SOURCE_COUNT  = 2;
  localparam int SOURCE_DATA   = 3;
  localparam int SOURCE_SIGN   = 4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      count_rd_en <= 1'b0;
      data_rd_en  <= 1'b0;
      flag_rd_en  <= 1'b0;
    end else begin
      issue_valid <= start || issue;
      count_rd_en <= issue && (segment == COUNT) && !chunk_index[0];
      data_rd_en  <= issue && (segment == DATA) && !chunk_index[0];
      flag_rd_en  <= issue && (segment == SIG) && (chunk_index == 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    count_rd_half <= drain_half;
    data_rd_half  <= drain_half;
    flag_rd_half  <= drain_half;
    count_rd_addr <= chunk_index[8:1];
    data_rd_addr  <= chunk_index[9:1];
    issue_high    <= chunk_index[0];
    if (start) begin
      issue_source <= 5'b00001;
      issue_len    <= 5'd16;
      issue_last   <= 1'b0;
      issue_dest   <= info_stream[start_half];
    end else begin
      issue_source <= {segment == SIGN, segment == DATA, segment == COUNT, segment == SIG, 1'b0};
      issue_len    <= (segment == FLUSH) ? 5'd0 : (is_last ? chunk_tail : 5'd16);
      issue_last   <= (segment == FLUSH) || (is_last && next_is_flush);
      issue_dest   <= drain_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Sign prefetch
  // --------------------------------------------------------------------------
  logic [127:0] sign_chunk;

  xse_sign_fifo u_sign_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .start_words (sign_empty[start_half] ? 8'd0 : sign_words[start_half]),
    .rd_en       (sign_rd_en),
    .rd_addr     (sign_rd_addr),
    .rd_data     (sign_rd_data),
    .take        (issue && (segment == SIGN)),
    .take_words  (sign_need),
    .available   (sign_available),
    .chunk       (sign_chunk)
  );

  assign sign_rd_half = drain_half;

  // ==========================================================================
  // Read path
  // ==========================================================================
  // Stage M is the macro cycle and stage C the capture cycle. The chunk
  // selects are copied at stage C because each drives 128 bits.
  logic         macro_valid;
  logic [4:0]   macro_source;
  logic         macro_high;
  logic [4:0]   macro_len;
  logic         macro_last;
  logic [2:0]   macro_dest;

  logic         capture_valid;
  logic [4:0]   capture_source [COPIES];
  logic         capture_high   [COPIES];
  logic [4:0]   capture_len;
  logic         capture_last;
  logic [2:0]   capture_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      macro_valid   <= issue_valid;
      capture_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_source <= issue_source;
    macro_high   <= issue_high;
    macro_len    <= issue_len;
    macro_last   <= issue_last;
    macro_dest   <= issue_dest;
    for (int c = 0; c < COPIES; c++) begin
      capture_source[c] <= macro_source;
      capture_high[c]   <= macro_high;
    end
    capture_len  <= macro_len;
    capture_last <= macro_last;
    capture_dest <= macro_dest;
  end

  // --------------------------------------------------------------------------
  // Header capture
  // --------------------------------------------------------------------------
  logic [127:0] header;
  logic         header_clk;

  xse_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (macro_valid && macro_source[SOURCE_HEADER]),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= {info_predicted[drain_half],
               6'd0, sign_bytes[drain_half],
               2'd0, data_bytes[drain_half],
               3'd0, count_bytes[drain_half],
               10'd0, sig_bytes[drain_half],
               2'd0, info_band_lines[drain_half],
               5'd0, info_groups[drain_half],
               2'd0, info_line[drain_half], info_component[drain_half], info_stream[drain_half]};
  end

  // --------------------------------------------------------------------------
  // Chunk select
  // --------------------------------------------------------------------------
  logic [127:0] chunk_data;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      for (int i = 32 * c; i < 32 * (c + 1); i++) begin
        chunk_data[i] = (capture_source[c][SOURCE_HEADER] && header[i])
                     || (capture_source[c][SOURCE_SIGN] && sign_chunk[i])
                     || (capture_source[c][SOURCE_SIG]
                         && (capture_high[c] ? flag_rd_data[128 + i] : flag_rd_data[i]))
                     || (capture_source[c][SOURCE_COUNT]
                         && (capture_high[c] ? count_rd_data[128 + i] : count_rd_data[i]))
                     || (capture_source[c][SOURCE_DATA]
                         && (capture_high[c] ? data_rd_data[128 + i] : data_rd_data[i]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alignment and output
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [2:0]   beat_dest;
  logic         packet_sent;

  xse_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (capture_valid),
    .chunk_data   (chunk_data),
    .chunk_len    (capture_len),
    .chunk_last   (capture_last),
    .chunk_dest   (capture_dest),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .beat_dest    (beat_dest),
    .beat_skipped (beat_skipped)
  );

  xse_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_dest     (beat_dest),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .packet_sent   (packet_sent),
    .beat_taken    (beat_taken),
    .close_inc     (close_inc),
    .packet_inc    (packet_inc),
    .stream_open   (stream_open)
  );

  // ==========================================================================
  // Packets in the core
  // ==========================================================================
  // A packet counts from its start until its last byte is sent or it is
  // aborted. At rst_n the packets held, those starting in this cycle and a
  // good first beat in the link register, less those being aborted, go to
  // RESET_LOST: every packet accepted at the port and neither sent whole nor
  // aborted. A released packet waiting in the output path, one in each half
  // and a first beat in the link register make at most four. A last byte taken inside the stream in this cycle is not sent,
  // since m_axis_tvalid is already low at the port.
  logic [1:0] packets_held;
  logic [3:0] packets_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_held <= 2'd0;
      tail_pending <= 1'b0;
    end else begin
      packets_held <= packets_held + 2'(packet_start) - 2'(packet_abort) - 2'(packet_sent);
      tail_pending <= (tail_pending || release_now) && !packet_sent;
    end
  end

  assign packets_lost   = 4'(packets_held) + 4'(packet_start) + 4'(lost_link_first)
                        - 4'(packet_abort) - 4'(lost_aborted);
  assign reset_lost_add = rst_n ? 3'd0 : packets_lost[2:0];
  assign busy           = (packets_held != 2'd0);

endmodule
