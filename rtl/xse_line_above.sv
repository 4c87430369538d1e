// ============================================================================
// xse_line_above.sv : previous-line store, prefetch and write-back
// ============================================================================

module xse_line_above
  import xse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Beat bus
  input  logic                     beat_valid,
  input  logic                     beat_abort,
  input  logic                     beat_packet_first,
  input  logic                     beat_packet_last,
  input  logic [3:0]               beat_group_valid,
  input  logic [POS_W-1:0]         beat_position,
  input  logic                     beat_entry_valid,
  input  logic [4:0]               beat_first_slot,

  // First word of the packet in the skid head
  input  logic                     next_entry_valid,
  input  logic [4:0]               next_first_slot,

  // Counts above, one cycle after the bus
  output logic [LANES-1:0][3:0]    above_count,

  // Lane counts, four cycles after the bus
  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES-1:0][3:0]    lane_count,

  output logic                     writeback_done
);

  // Each store word is split over the two macros: counts 0 to 31 of a word
  // (half-word 2w) in u_prev_w0 and counts 32 to 63 (half-word 2w + 1) in
  // u_prev_w1. Each macro is scheduled on its own.

  // --------------------------------------------------------------------------
  // Store macros
  // --------------------------------------------------------------------------

  logic         store_ce    [2];
  logic         store_we    [2];
  logic [7:0]   store_addr  [2];
  logic [127:0] store_wdata [2];
  logic [127:0] store_rdata [2];

  xse_sram_256x128 u_prev_w0 (
    .clk   (clk),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_addr[0]),
    .wdata (store_wdata[0]),
    .rdata (store_rdata[0])
  );

  xse_sram_256x128 u_prev_w1 (
    .clk   (clk),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_addr[1]),
    .wdata (store_wdata[1]),
    .rdata (store_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic              read_active;
  logic [7:0]        read_base;
  logic [127:0]      current_half;
  logic [127:0]      next_half;
  logic              prefetch_pending;
  logic [5:0]        prefetch_index;
  logic              capture_pending;
  logic              capture_macro;
  logic              prefetch_grant;

  logic              bus_data;
  logic              bus_end;
  logic              bus_first_read;
  logic              bus_read;
  logic [2:0]        bus_groups;
  logic [5:0]        bus_offset_sum;
  logic              bus_advance;
  logic [139:0]      read_window;
  logic [139:0]      read_shifted;

  assign bus_data       = beat_valid && !beat_abort;
  assign bus_end        = beat_valid && (beat_abort || beat_packet_last);
  assign bus_first_read = bus_data && beat_packet_first && beat_entry_valid;
  assign bus_read       = bus_data && !beat_packet_first && read_active;

  assign bus_groups = beat_group_valid[3] ? 3'd4 :
                      beat_group_valid[2] ? 3'd3 :
                      beat_group_valid[1] ? 3'd2 : 3'd1;

  assign bus_offset_sum = {1'b0, beat_position[4:0]} + {3'b000, bus_groups};
  assign bus_advance    = bus_read && bus_offset_sum[5];

  assign read_window  = {next_half[11:0], current_half};
  assign read_shifted = read_window >> {beat_position[4:0], 2'b00};

  // The first beat of a packet lies in counts 0 to 3 of the word just read
  always_ff @(posedge clk) begin
    if (bus_first_read) begin
      above_count <= store_rdata[0][15:0];
    end else begin
      above_count <= read_shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active      <= 1'b0;
      prefetch_pending <= 1'b0;
      capture_pending  <= 1'b0;
    end else begin
      capture_pending <= prefetch_grant;
      if (bus_data && beat_packet_first) begin
        read_active      <= beat_entry_valid && !beat_packet_last;
        prefetch_pending <= beat_entry_valid && !beat_packet_last;
      end else if (bus_end) begin
        read_active      <= 1'b0;
        prefetch_pending <= 1'b0;
      end else if (bus_advance) begin
        prefetch_pending <= 1'b1;
      end else if (prefetch_grant) begin
        prefetch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bus_first_read) begin
      read_base      <= {beat_first_slot, 3'b000};
      prefetch_index <= 6'd1;
      current_half   <= store_rdata[0];
    end else if (bus_advance) begin
      prefetch_index <= prefetch_index + 6'd1;
      current_half   <= next_half;
    end
    if (prefetch_grant) begin
      capture_macro <= prefetch_index[0];
    end
    if (capture_pending) begin
      next_half <= store_rdata[capture_macro];
    end
  end

  // --------------------------------------------------------------------------
  // Control delay to the lane outputs
  // --------------------------------------------------------------------------

  logic       delay_valid       [4];
  logic       delay_abort       [4];
  logic       delay_first       [4];
  logic       delay_last        [4];
  logic       delay_entry_valid [4];
  logic [4:0] delay_first_slot  [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= beat_valid;
      for (int stage = 1; stage < 4; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_abort[0]       <= beat_abort;
    delay_first[0]       <= beat_packet_first;
    delay_last[0]        <= beat_packet_last;
    delay_entry_valid[0] <= beat_entry_valid;
    delay_first_slot[0]  <= beat_first_slot;
    for (int stage = 1; stage < 4; stage++) begin
      delay_abort[stage]       <= delay_abort[stage-1];
      delay_first[stage]       <= delay_first[stage-1];
      delay_last[stage]        <= delay_last[stage-1];
      delay_entry_valid[stage] <= delay_entry_valid[stage-1];
      delay_first_slot[stage]  <= delay_first_slot[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Write side: collect counts
  // --------------------------------------------------------------------------

  logic              write_active;
  logic [POS_W-1:0]  write_position;
  logic [7:0]        write_base;
  logic [127:0]      collect         [2];
  logic [1:0]        collect_pending;
  logic [7:0]        collect_address [2];
  logic [1:0]        collect_grant;

  logic              lane_beat;
  logic              lane_abort;
  logic              active_now;
  logic [POS_W-1:0]  position_now;
  logic [7:0]        base_now;
  logic              store_beat;
  logic [2:0]        lane_groups;
  logic [4:0]        write_offset;
  logic              write_parity;
  logic [5:0]        write_offset_sum;
  logic              half_complete;
  logic [139:0]      placed_counts;
  logic [34:0]       placed_mask;
  logic [POS_W-1:0]  end_position;
  logic              packet_done;

  assign lane_beat  = delay_valid[3] && !delay_abort[3];
  assign lane_abort = delay_valid[3] && delay_abort[3];

  assign active_now   = delay_first[3] ? delay_entry_valid[3] : write_active;
  assign position_now = delay_first[3] ? '0 : write_position;
  assign base_now     = delay_first[3] ? {delay_first_slot[3], 3'b000} : write_base;
  assign store_beat   = lane_beat && active_now;

  assign lane_groups = lane_valid[3] ? 3'd4 :
                       lane_valid[2] ? 3'd3 :
                       lane_valid[1] ? 3'd2 : 3'd1;

  assign write_offset     = position_now[4:0];
  assign write_parity     = position_now[5];
  assign write_offset_sum = {1'b0, write_offset} + {3'b000, lane_groups};
  assign half_complete    = store_beat && write_offset_sum[5];

  assign placed_counts = {124'd0, lane_count} << {write_offset, 2'b00};
  assign placed_mask   = {31'd0, lane_valid} << write_offset;

  // Last group of the packet, or of the groups before an abort
  assign end_position = lane_beat ? position_now + {8'd0, lane_groups} - 11'd1
                                  : write_position - 11'd1;
  assign packet_done  = (store_beat && delay_last[3]) || (lane_abort && write_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
    end else if (lane_beat) begin
      write_active <= active_now && !delay_last[3];
    end else if (lane_abort) begin
      write_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_beat) begin
      write_position <= position_now + {8'd0, lane_groups};
      write_base     <= base_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (store_beat && write_parity == 1'(macro) && placed_mask[slot]) begin
          collect[macro][4*slot +: 4] <= placed_counts[4*slot +: 4];
        end
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (store_beat && write_parity != 1'(macro) && placed_mask[32+slot]) begin
          collect[macro][4*slot +: 4] <= placed_counts[128 + 4*slot +: 4];
        end
      end
      if (store_beat && half_complete && write_parity == 1'(macro)) begin
        collect_address[macro] <= base_now + {3'b000, position_now[10:6]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_pending <= 2'b00;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (half_complete && write_parity == 1'(macro)) begin
          collect_pending[macro] <= 1'b1;
        end else if (collect_grant[macro]) begin
          collect_pending[macro] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write side: last half-word, read-modify-write
  // --------------------------------------------------------------------------

  // The last half-word keeps the stored counts beyond the packet's end, so it
  // is read again just before it is written.
  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_READ,
    MERGE_COMBINE,
    MERGE_WRITE
  } merge_state_t;

  logic              final_pending;
  logic              final_macro;
  logic [7:0]        final_address;
  logic [5:0]        final_end;
  merge_state_t      merge_state;
  logic              merge_macro;
  logic [7:0]        merge_address;
  logic [5:0]        merge_end;
  logic [127:0]      merge_word;
  logic              merge_take;
  logic              merge_read_grant;
  logic              merge_write_grant;

  assign merge_take = final_pending && merge_state == MERGE_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_pending <= 1'b0;
    end else if (packet_done) begin
      final_pending <= 1'b1;
    end else if (merge_take) begin
      final_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done) begin
      final_macro   <= end_position[5];
      final_address <= (lane_beat ? base_now : write_base) + {3'b000, end_position[10:6]};
      final_end     <= {1'b0, end_position[4:0]} + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state    <= MERGE_IDLE;
      writeback_done <= 1'b0;
    end else begin
      writeback_done <= merge_write_grant;
      case (merge_state)
        MERGE_IDLE:    if (merge_take) merge_state <= MERGE_READ;
        MERGE_READ:    if (merge_read_grant) merge_state <= MERGE_COMBINE;
        MERGE_COMBINE: merge_state <= MERGE_WRITE;
        default:       if (merge_write_grant) merge_state <= MERGE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take) begin
      merge_word    <= collect[final_macro];
      merge_macro   <= final_macro;
      merge_address <= final_address;
      merge_end     <= final_end;
    end else if (merge_state == MERGE_COMBINE) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (6'(slot) >= merge_end) begin
          merge_word[4*slot +: 4] <= store_rdata[merge_macro][4*slot +: 4];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------

  // Priority per macro: the first word of a packet, which the lanes need in
  // the next cycle, then collected half-words, the read-modify-write, and
  // last the prefetch, which has at least seven cycles of slack.
  logic [1:0] first_request;
  logic [1:0] collect_request;
  logic [1:0] merge_read_request;
  logic [1:0] merge_write_request;
  logic [1:0] prefetch_request;
  logic [1:0] merge_read_win;
  logic [1:0] merge_write_win;
  logic [1:0] prefetch_win;
  logic [7:0] prefetch_address;

  assign prefetch_address = read_base + {3'b000, prefetch_index[5:1]};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      first_request[macro]       = (macro == 0) && next_entry_valid;
      collect_request[macro]     = collect_pending[macro];
      merge_read_request[macro]  = merge_state == MERGE_READ && merge_macro == 1'(macro);
      merge_write_request[macro] = merge_state == MERGE_WRITE && merge_macro == 1'(macro);
      prefetch_request[macro]    = prefetch_pending && !bus_end && prefetch_index[0] == 1'(macro);

      collect_grant[macro]   = collect_request[macro] && !first_request[macro];
      merge_read_win[macro]  = merge_read_request[macro] && !first_request[macro] && !collect_request[macro];
      merge_write_win[macro] = merge_write_request[macro] && !first_request[macro] && !collect_request[macro];
      prefetch_win[macro]    = prefetch_request[macro] && !first_request[macro] && !collect_request[macro]
                            && !merge_read_request[macro] && !merge_write_request[macro];

      store_ce[macro] = first_request[macro] || collect_request[macro] || merge_read_request[macro]
                     || merge_write_request[macro] || prefetch_request[macro];
      store_we[macro] = collect_grant[macro] || merge_write_win[macro];

      if (first_request[macro]) begin
        store_addr[macro] = {next_first_slot, 3'b000};
      end else if (collect_request[macro]) begin
        store_addr[macro] = collect_address[macro];
      end else if (merge_read_request[macro] || merge_write_request[macro]) begin
        store_addr[macro] = merge_address;
      end else begin
        store_addr[macro] = prefetch_address;
      end

      store_wdata[macro] = merge_write_win[macro] ? merge_word : collect[macro];
    end
  end

  assign merge_read_grant  = |merge_read_win;
  assign merge_write_grant = |merge_write_win;
  assign prefetch_grant    = |prefetch_win;

endmodule
