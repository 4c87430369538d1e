// ============================================================================
// xse_input.sv : link registers, framing check and beat bus
// ============================================================================

module xse_input
  import xse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Coefficient link
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [255:0] coef_data,
  input  logic [23:0]  coef_side,

  // Modes and slot table
  input  logic         ctrl_enable,
  input  logic         ctrl_pred_enable,
  output logic [5:0]   slot_index,
  input  logic         slot_entry_valid,
  input  logic [4:0]   slot_first_slot,
  input  logic         slot_table_written,

  // Buffer halves and previous-line store
  input  logic [1:0]   half_release,
  input  logic         writeback_done,

  // Beat bus
  output logic         beat_valid,
  output logic         beat_abort,
  output logic         beat_half,
  output logic [255:0] beat_coef,
  output logic [3:0]   beat_group_valid,
  output logic         beat_band_first,
  output logic         beat_band_last,
  output logic         beat_packet_first,
  output logic         beat_packet_last,
  output logic [3:0]   beat_trunc,
  output logic [4:0]   beat_band,
  output logic         beat_predicted,
  output logic [POS_W-1:0] beat_position,
  output logic         beat_entry_valid,
  output logic [4:0]   beat_first_slot,

  // Store entry, one cycle ahead of the bus
  output logic         next_packet_first,
  output logic         next_entry_valid,
  output logic [4:0]   next_first_slot,

  // Header information
  output logic         packet_info_valid,
  output logic         packet_info_half,
  output logic [2:0]   packet_info_stream,
  output logic [1:0]   packet_info_component,
  output logic         packet_info_line,
  output logic [POS_W-1:0] packet_info_groups,
  output logic [5:0]   packet_info_band_lines,
  output logic [31:0]  packet_info_predicted_mask,

  // Counter pulses and status
  output logic         frame_err_inc,
  output logic [23:0]  frame_err_side,
  output logic         noslot_inc,
  output logic         input_busy,

  // Packets ahead of the assembler's count, for RESET_LOST
  output logic         lost_link_first,
  output logic [1:0]   lost_aborted
);

  // --------------------------------------------------------------------------
  // Sideband fields
  // --------------------------------------------------------------------------

  localparam int SIDE_BAND_LAST    = 16;
  localparam int SIDE_PACKET_LAST  = 19;
  localparam int SIDE_PACKET_FIRST = 20;

  // --------------------------------------------------------------------------
  // Link register
  // --------------------------------------------------------------------------

  logic         link_valid;
  logic         link_commit;
  logic [255:0] link_data;
  logic [23:0]  link_side;

  logic [5:0]   link_entry;
  logic [2:0]   link_stream;
  logic [1:0]   link_component;
  logic         link_line;
  logic [4:0]   link_band;
  logic [3:0]   link_trunc;
  logic         link_vpred;
  logic         link_band_last;
  logic [1:0]   link_groups;
  logic         link_packet_last;
  logic         link_packet_first;
  logic [2:0]   link_reserved;
  logic [2:0]   link_group_count;

  assign link_stream       = link_side[2:0];
  assign link_component    = link_side[4:3];
  assign link_line         = link_side[5];
  assign link_entry        = link_side[5:0];
  assign link_band         = link_side[10:6];
  assign link_trunc        = link_side[14:11];
  assign link_vpred        = link_side[15];
  assign link_band_last    = link_side[SIDE_BAND_LAST];
  assign link_groups       = link_side[18:17];
  assign link_packet_last  = link_side[SIDE_PACKET_LAST];
  assign link_packet_first = link_side[SIDE_PACKET_FIRST];
  assign link_reserved     = link_side[23:21];
  assign link_group_count  = {1'b0, link_groups} + 3'd1;

  // Slot table index, 6 x stream + 2 x component + line
  assign slot_index = {1'b0, link_stream, 2'b00} + {2'b00, link_stream, 1'b0}
                    + {3'b000, link_component, 1'b0} + {5'b00000, link_line};

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  logic              packet_open;
  logic              reset_wait;
  logic [5:0]        packet_entry;
  logic [5:0]        packet_slot;
  logic              packet_half;
  logic              packet_entry_valid;
  logic [4:0]        packet_first_slot;
  logic              packet_pred_allowed;
  logic              packet_noslot;
  logic              packet_stale;
  logic              band_open;
  logic [4:0]        band_number;
  logic [3:0]        band_trunc;
  logic              band_vpred;
  logic              run_second;
  logic [8:0]        run_count;
  logic [POS_W-1:0]  group_count;
  logic [5:0]        band_line_count;
  logic [31:0]       predicted_mask;

  logic [1:0]        half_busy;
  logic              half_next;
  logic [47:0]       primed;

  // Packets whose store write-back is still running, oldest first. A third
  // packet with a store entry waits, so the line-above control never holds
  // more than one last half-word waiting for its read-modify-write.
  logic [1:0]        record_valid;
  logic [5:0]        record_entry [2];

  // --------------------------------------------------------------------------
  // Framing check
  // --------------------------------------------------------------------------

  logic basic_ok;
  logic same_packet;
  logic band_ok;
  logic run_new;
  logic runs_ok;
  logic groups_ok;
  logic continue_ok;

  // F3 to F6
  assign basic_ok = (link_component != 2'd3) && (link_reserved == 3'd0)
                 && (!link_packet_last || link_band_last)
                 && (link_band_last || link_groups == 2'd3);

  // F2
  assign same_packet = link_entry == packet_entry;

  // F7
  assign band_ok = band_open ? (link_band == band_number && link_trunc == band_trunc && link_vpred == band_vpred)
                             : (link_band > band_number);

  // F8
  assign run_new   = !band_open || !run_second;
  assign runs_ok   = !(run_new && run_count == 9'd256);
  assign groups_ok = group_count <= 11'(MAX_GROUPS - 1) - {9'd0, link_groups};

  assign continue_ok = basic_ok && same_packet && band_ok && runs_ok && groups_ok;

  // --------------------------------------------------------------------------
  // Beat classification
  // --------------------------------------------------------------------------

  logic link_mid;
  logic link_restart;
  logic link_idle_first;
  logic link_stray;
  logic interlock_link;
  logic start_allowed;
  logic link_start;
  logic link_pass;
  logic link_abort;
  logic link_hold;
  logic link_moves;
  logic frame_error;

  assign link_mid        = link_valid && packet_open && !link_packet_first;
  assign link_restart    = link_valid && packet_open && link_packet_first;
  assign link_idle_first = link_valid && !packet_open && link_packet_first;
  assign link_stray      = link_valid && !packet_open && !link_packet_first;

  assign interlock_link = record_valid[1] || (record_valid[0] && record_entry[0] == link_entry);

  // A committed beat was checked when it was taken from the port
  assign start_allowed = link_commit || (!half_busy[half_next] && ctrl_enable && !interlock_link);

  assign link_start = link_idle_first && basic_ok && start_allowed;
  assign link_pass  = link_mid && continue_ok;
  assign link_abort = (link_mid && !continue_ok) || link_restart;

  // A restarting first beat stays one more cycle while its abort token goes out
  assign link_hold  = (link_restart && basic_ok) || (link_idle_first && basic_ok && !start_allowed);
  assign link_moves = link_start || link_pass;

  assign frame_error = link_abort || (link_idle_first && !basic_ok) || (link_stray && reset_wait);

  // --------------------------------------------------------------------------
  // Link acceptance
  // --------------------------------------------------------------------------

  // The beat taken at this edge is checked straight from the port, the only
  // port logic ahead of a flip-flop (coef_side, coef_valid to coef_ready and
  // link_commit). A first beat that cannot start at once then drops
  // coef_ready in the very next cycle, so at most one beat of a held packet
  // is accepted.
  logic       accept;
  logic       side_first;
  logic [5:0] side_entry;
  logic       link_leaves_first;
  logic       open_after;
  logic       half_after;
  logic       half_free_after;
  logic       pop_record;
  logic       kept0_valid;
  logic       kept1_valid;
  logic [5:0] kept0_entry;
  logic       records_full_after;
  logic       interlock_side;
  logic       commit_fast;

  assign accept     = coef_valid && coef_ready;
  assign side_first = coef_side[SIDE_PACKET_FIRST];
  assign side_entry = coef_side[5:0];

  assign link_leaves_first = link_valid && link_commit;
  assign open_after        = link_valid ? ((link_commit || packet_open) && !link_packet_last) : packet_open;
  assign half_after        = half_next ^ link_leaves_first;
  assign half_free_after   = !half_busy[half_after] || half_release[half_after];

  assign pop_record  = writeback_done && record_valid[0];
  assign kept0_valid = pop_record ? record_valid[1] : record_valid[0];
  assign kept1_valid = pop_record ? 1'b0 : record_valid[1];
  assign kept0_entry = pop_record ? record_entry[1] : record_entry[0];

  assign records_full_after = kept1_valid || (kept0_valid && link_leaves_first);

  assign interlock_side = records_full_after
                       || (kept0_valid && kept0_entry == side_entry)
                       || (link_leaves_first && link_entry == side_entry);

  assign commit_fast = side_first && !open_after && half_free_after && ctrl_enable && !interlock_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready  <= 1'b1;
      link_valid  <= 1'b0;
      link_commit <= 1'b0;
    end else if (accept) begin
      coef_ready  <= !side_first || commit_fast;
      link_valid  <= 1'b1;
      link_commit <= commit_fast;
    end else begin
      coef_ready  <= !link_hold;
      link_valid  <= link_hold;
      link_commit <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      link_data <= coef_data;
      link_side <= coef_side;
    end
  end

  // --------------------------------------------------------------------------
  // Mode and slot sampling
  // --------------------------------------------------------------------------

  logic        band_first;
  logic        primed_link;
  logic        start_pred_allowed;
  logic        beat_pred;
  logic        beat_noslot;
  logic [5:0]  end_slot;
  logic        end_entry_valid;
  logic        packet_end;
  logic        end_primes;

  assign band_first         = link_start || !band_open;
  // The slot index of a beat with component 3 lies past the flags
  always_comb begin
    primed_link = 1'b0;
    for (int slot = 0; slot < 48; slot++) begin
      if (slot_index == 6'(slot)) begin
        primed_link = primed[slot];
      end
    end
  end

  assign start_pred_allowed = ctrl_pred_enable && slot_entry_valid && primed_link && !slot_table_written;
  assign beat_pred          = link_vpred && (link_start ? start_pred_allowed : packet_pred_allowed);
  assign beat_noslot        = link_vpred && (link_start ? (ctrl_pred_enable && !slot_entry_valid) : packet_noslot);

  assign packet_end      = link_moves && link_packet_last;
  assign end_slot        = link_start ? slot_index : packet_slot;
  assign end_entry_valid = link_start ? slot_entry_valid : packet_entry_valid;

  // A packet primes its entry only if no slot-table write took effect after it
  // sampled the entry. slot_table_written is high in the clk cycle after the
  // write took effect, so a start in that cycle has seen the new table.
  assign end_primes = packet_end && end_entry_valid
                   && (link_start || !(packet_stale || slot_table_written));

  // --------------------------------------------------------------------------
  // Packet state update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      reset_wait  <= 1'b1;
      band_open   <= 1'b0;
    end else begin
      if (link_start) begin
        packet_open <= !link_packet_last;
        band_open   <= !link_band_last;
      end else if (link_pass) begin
        packet_open <= !link_packet_last;
        band_open   <= !link_band_last;
      end else if (link_abort) begin
        packet_open <= 1'b0;
        band_open   <= 1'b0;
      end

      if ((link_valid && link_packet_first) || (link_stray && reset_wait)) begin
        reset_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_start) begin
      packet_entry        <= link_entry;
      packet_slot         <= slot_index;
      packet_half         <= half_next;
      packet_entry_valid  <= slot_entry_valid;
      packet_first_slot   <= slot_first_slot;
      packet_pred_allowed <= start_pred_allowed;
      packet_noslot       <= ctrl_pred_enable && !slot_entry_valid;
      group_count         <= {8'd0, link_group_count};
      run_count           <= 9'd1;
      band_line_count     <= 6'd1;
      predicted_mask      <= beat_pred ? (32'd1 << link_band) : 32'd0;
    end else if (link_pass) begin
      group_count     <= group_count + {8'd0, link_group_count};
      run_count       <= run_count + {8'd0, run_new};
      band_line_count <= band_line_count + {5'd0, band_first};
      if (band_first && beat_pred) begin
        predicted_mask <= predicted_mask | (32'd1 << link_band);
      end
    end

    if (link_moves) begin
      run_second <= run_new;
      if (band_first) begin
        band_number <= link_band;
        band_trunc  <= link_trunc;
        band_vpred  <= link_vpred;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer halves
  // --------------------------------------------------------------------------

  // Halves are taken in turn. An aborted packet gives its half back and the
  // pointer returns to it, so whole packets always alternate halves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      half_next <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (link_start && half_next == 1'(half)) begin
          half_busy[half] <= 1'b1;
        end else if (half_release[half] || (link_abort && packet_half == 1'(half))) begin
          half_busy[half] <= 1'b0;
        end
      end
      if (link_start) begin
        half_next <= !half_next;
      end else if (link_abort) begin
        half_next <= packet_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Primed flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || link_start) begin
      packet_stale <= 1'b0;
    end else if (slot_table_written) begin
      packet_stale <= 1'b1;
    end
  end

  // A write clears every flag, and a packet that saw the new table may still
  // set its own in the same cycle.
  logic [47:0] primed_next;

  always_comb begin
    primed_next = slot_table_written ? '0 : primed;
    if (end_primes) begin
      primed_next[end_slot] = 1'b1;
    end else if (link_abort) begin
      primed_next[packet_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= '0;
    end else begin
      primed <= primed_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back records
  // --------------------------------------------------------------------------

  logic push_record;

  assign push_record = link_start && slot_entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 2'b00;
    end else begin
      case ({push_record, pop_record})
        2'b01:   record_valid <= {1'b0, record_valid[1]};
        2'b10:   record_valid <= {record_valid[0], 1'b1};
        2'b11:   record_valid <= {record_valid[1], 1'b1};
        default: record_valid <= record_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop_record) begin
      record_entry[0] <= record_entry[1];
    end
    if (push_record) begin
      if (record_valid[0] && !pop_record) begin
        record_entry[1] <= link_entry;
      end else if (record_valid[1]) begin
        record_entry[1] <= link_entry;
      end else begin
        record_entry[0] <= link_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid head
  // --------------------------------------------------------------------------

  logic              head_valid;
  logic              head_abort;
  logic              head_half;
  logic [255:0]      head_coef;
  logic [1:0]        head_groups;
  logic              head_band_first;
  logic              head_band_last;
  logic              head_packet_first;
  logic              head_packet_last;
  logic [3:0]        head_trunc;
  logic [4:0]        head_band;
  logic              head_predicted;
  logic [POS_W-1:0]  head_position;
  logic              head_entry_valid;
  logic [4:0]        head_first_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= link_moves || link_abort;
    end
  end

  always_ff @(posedge clk) begin
    head_abort        <= link_abort;
    head_half         <= link_start ? half_next : packet_half;
    head_packet_first <= link_start;
    head_packet_last  <= link_packet_last && !link_abort;
    head_entry_valid  <= link_start ? slot_entry_valid : packet_entry_valid;
    head_first_slot   <= link_start ? slot_first_slot : packet_first_slot;
    if (link_moves) begin
      head_coef       <= link_data;
      head_groups     <= link_groups;
      head_band_first <= band_first;
      head_band_last  <= link_band_last;
      head_trunc      <= link_trunc;
      head_band       <= link_band;
      head_predicted  <= beat_pred;
      head_position   <= link_start ? '0 : group_count;
    end
  end

  assign next_packet_first = head_valid && head_packet_first;
  assign next_entry_valid  = head_valid && head_packet_first && head_entry_valid;
  assign next_first_slot   = head_first_slot;

  // --------------------------------------------------------------------------
  // Beat bus
  // --------------------------------------------------------------------------

  logic head_data;

  assign head_data = head_valid && !head_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid        <= 1'b0;
      beat_abort        <= 1'b0;
      beat_group_valid  <= 4'b0000;
      beat_band_first   <= 1'b0;
      beat_band_last    <= 1'b0;
      beat_packet_first <= 1'b0;
      beat_packet_last  <= 1'b0;
    end else begin
      beat_valid        <= head_valid;
      beat_abort        <= head_valid && head_abort;
      beat_group_valid  <= head_data ? {head_groups == 2'd3, head_groups >= 2'd2, head_groups != 2'd0, 1'b1}
                                     : 4'b0000;
      beat_band_first   <= head_data && head_band_first;
      beat_band_last    <= head_data && head_band_last;
      beat_packet_first <= head_data && head_packet_first;
      beat_packet_last  <= head_data && head_packet_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_half        <= head_half;
    beat_coef        <= head_coef;
    beat_trunc       <= head_trunc;
    beat_band        <= head_band;
    beat_predicted   <= head_predicted;
    beat_position    <= head_position;
    beat_entry_valid <= head_entry_valid;
    beat_first_slot  <= head_first_slot;
  end

  // --------------------------------------------------------------------------
  // Header information
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_info_valid <= 1'b0;
    end else begin
      packet_info_valid <= packet_end;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      if (link_start) begin
        packet_info_half           <= half_next;
        packet_info_groups         <= {8'd0, link_group_count};
        packet_info_band_lines     <= 6'd1;
        packet_info_predicted_mask <= beat_pred ? (32'd1 << link_band) : 32'd0;
      end else begin
        packet_info_half           <= packet_half;
        packet_info_groups         <= group_count + {8'd0, link_group_count};
        packet_info_band_lines     <= band_line_count + {5'd0, band_first};
        packet_info_predicted_mask <= predicted_mask | ((band_first && beat_pred) ? (32'd1 << link_band) : 32'd0);
      end
      packet_info_stream    <= link_stream;
      packet_info_component <= link_component;
      packet_info_line      <= link_line;
    end
  end

  // --------------------------------------------------------------------------
  // Counter pulses and status
  // --------------------------------------------------------------------------

  // The pulses and the violating beat's sideband are not reset, so that a
  // violation or band line in the link register when rst_n is asserted still
  // counts; the counters survive rst_n.
  // From the next edge the link register is empty and both pulses are 0.
  always_ff @(posedge clk) begin
    frame_err_inc  <= frame_error;
    frame_err_side <= link_side;
    noslot_inc     <= link_moves && band_first && beat_noslot;
  end

  assign input_busy = packet_open || (link_valid && link_packet_first) || (|half_busy);

  // --------------------------------------------------------------------------
  // Packets not yet counted by the assembler
  // --------------------------------------------------------------------------
  // The assembler counts a packet once its first beat leaves the skid head.
  // A good first beat in the link register is a packet accepted at the port
  // that is not counted yet; an abort in the link register or the skid head
  // ends a counted packet that FRAME_ERR has already taken.
  assign lost_link_first = link_valid && link_packet_first && basic_ok;
  assign lost_aborted    = 2'(link_abort) + 2'(head_valid && head_abort);

endmodule
