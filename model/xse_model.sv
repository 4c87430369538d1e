// ============================================================================
// xse_model.sv : reference model of the entropy encoder
// ============================================================================

package xse_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ENTRIES     = 48;
  localparam int STORE_WORDS = 256;
  localparam int STORE_COUNTS = STORE_WORDS * 64;
  localparam int GROUPS_MAX  = 1920;
  localparam int RUNS_MAX    = 256;
  localparam int HISTORY     = 4;

  typedef enum int {FRAME_ERR, NOSLOT_ERR, RESET_LOST, RESET_CLOSE, PACKETS} counter_e;
  localparam int COUNTERS = 5;

  // --------------------------------------------------------------------------
  // Sideband fields
  // --------------------------------------------------------------------------
  function automatic bit [2:0] side_stream(bit [23:0] side);       return side[2:0];   endfunction
  function automatic bit [1:0] side_component(bit [23:0] side);    return side[4:3];   endfunction
  function automatic bit       side_line(bit [23:0] side);         return side[5];     endfunction
  function automatic bit [4:0] side_band(bit [23:0] side);         return side[10:6];  endfunction
  function automatic bit [3:0] side_trunc(bit [23:0] side);        return side[14:11]; endfunction
  function automatic bit       side_vpred(bit [23:0] side);        return side[15];    endfunction
  function automatic bit       side_band_last(bit [23:0] side);    return side[16];    endfunction
  function automatic int       side_groups(bit [23:0] side);       return int'(side[18:17]) + 1; endfunction
  function automatic bit       side_packet_last(bit [23:0] side);  return side[19];    endfunction
  function automatic bit       side_packet_first(bit [23:0] side); return side[20];    endfunction
  function automatic bit [2:0] side_reserved(bit [23:0] side);     return side[23:21]; endfunction

  function automatic bit [23:0] make_side(bit [2:0] stream, bit [1:0] component, bit line,
                                          bit [4:0] band, bit [3:0] trunc, bit vpred,
                                          bit band_last, int groups, bit packet_last,
                                          bit packet_first);
    bit [23:0] side;
    side = '0;
    side[2:0]   = stream;
    side[4:3]   = component;
    side[5]     = line;
    side[10:6]  = band;
    side[14:11] = trunc;
    side[15]    = vpred;
    side[16]    = band_last;
    side[18:17] = 2'(groups - 1);
    side[19]    = packet_last;
    side[20]    = packet_first;
    return side;
  endfunction

  function automatic int entry_of(bit [2:0] stream, bit [1:0] component, bit line);
    return 6 * int'(stream) + 2 * int'(component) + int'(line);
  endfunction

  function automatic int bit_planes(int value);
    int planes;
    planes = 0;
    while (value != 0) begin
      planes++;
      value = value >> 1;
    end
    return planes;
  endfunction

  // --------------------------------------------------------------------------
  // Bit buffer, first bit in the least significant bit of byte 0
  // --------------------------------------------------------------------------
  class xse_bits;
    byte unsigned bytes[$];
    int           count;

    function new();
      bytes = {};
      count = 0;
    endfunction

    function void put(bit value);
      if (count % 8 == 0)
        bytes.push_back(8'h00);
      if (value)
        bytes[count / 8] |= 8'(1 << (count % 8));
      count++;
    endfunction

    function int byte_count();
      return (count + 7) / 8;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected stream packet
  // --------------------------------------------------------------------------
  class xse_packet;
    int           number;
    int           entry;
    bit [2:0]     stream;
    bit [1:0]     component;
    bit           line;
    int           groups;
    int           band_lines;
    int           coefficients;
    int           significance_bytes;
    int           count_bytes;
    int           data_bytes;
    int           sign_bytes;
    int           coded_bits;
    bit [31:0]    predicted;
    byte unsigned bytes[$];

    // Link edge of the first beat, stream edge of the last
    longint       first_accept;
    longint       last_taken;

    function new();
      number = 0;
      entry = 0;
      stream = '0;
      component = '0;
      line = 0;
      groups = 0;
      band_lines = 0;
      coefficients = 0;
      significance_bytes = 0;
      count_bytes = 0;
      data_bytes = 0;
      sign_bytes = 0;
      coded_bits = 0;
      predicted = '0;
      bytes = {};
      first_accept = 0;
      last_taken = -1;
    endfunction

    function int beats();
      return (bytes.size() + 15) / 16;
    endfunction

    function string describe();
      return $sformatf("packet %0d (stream %0d comp %0d line %0d, %0d groups, %0d band lines, sig %0d count %0d data %0d sign %0d bytes, predicted %08h)",
                       number, stream, component, line, groups, band_lines, significance_bytes,
                       count_bytes, data_bytes, sign_bytes, predicted);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Encoder model
  // --------------------------------------------------------------------------
  class xse_model;

    // Register state
    bit           pred_enable;
    bit [8:0]     slot_table[ENTRIES];

    // Core state
    bit           primed[ENTRIES];
    bit [3:0]     store[STORE_COUNTS];
    bit           store_known[STORE_COUNTS];

    // Expected counts since the last clear, as a range where the
    // specification leaves the outcome open. A total above 0xFFFF means that
    // some edge's sum did not fit in 16 bits, which is the overflow flag.
    int           count_low[COUNTERS];
    int           count_high[COUNTERS];

    // FRAME_ERR_SIDE as {valid, sideband}, and the count of the last beat
    bit [24:0]    first_side;
    bit           last_frame_count;
    bit [23:0]    last_frame_side;

    // Output
    xse_packet    sent[$];
    int           packets_made;
    int           indeterminate;

    // Input framing
    typedef enum int {WAIT_RESET, WAIT_FIRST, IN_PACKET} state_e;
    state_e       state;
    bit           run_counted;

    // Packet being accepted
    bit [255:0]   beat_data[$];
    bit [23:0]    beat_side[$];
    int           packet_groups;
    int           packet_runs;
    int           band_line_groups;
    bit           in_band_line;
    int           last_band;
    int           noslot_pending;
    bit           sampled_pred_enable;
    bit           sampled_valid;
    bit [4:0]     sampled_first_slot;
    bit           sampled_primed;
    bit           table_written;
    int           packet_entry;

    // Recent packets, for the store positions that a reset leaves open
    int           history_first[$];
    int           history_groups[$];

    // Result of the last beat
    bit           last_abort;
    bit           last_start;
    bit           last_start_noslot;
    bit           last_done;
    bit [23:0]    beat_now;

    function new();
      reset_all();
    endfunction

    // Both resets
    function void reset_all();
      pred_enable = 1;
      foreach (slot_table[i]) slot_table[i] = '0;
      foreach (primed[i]) primed[i] = 0;
      foreach (store[i]) store[i] = '0;
      foreach (store_known[i]) store_known[i] = 0;
      foreach (count_low[i]) count_low[i] = 0;
      foreach (count_high[i]) count_high[i] = 0;
      first_side = '0;
      last_frame_count = 0;
      last_frame_side = '0;
      sent = {};
      packets_made = 0;
      indeterminate = 0;
      history_first = {};
      history_groups = {};
      clear_packet();
      state = WAIT_RESET;
      run_counted = 0;
      last_abort = 0;
      last_start = 0;
      last_start_noslot = 0;
      last_done = 0;
    endfunction

    // Core reset alone: the packet being accepted is lost, the flags clear
    function void reset_core();
      if (state == IN_PACKET && sampled_valid)
        forget_positions(sampled_first_slot, packet_groups + 4);
      foreach (history_first[i])
        forget_positions(history_first[i], history_groups[i]);
      history_first = {};
      history_groups = {};
      foreach (primed[i]) primed[i] = 0;
      clear_packet();
      state = WAIT_RESET;
      run_counted = 0;
    endfunction

    // Register reset alone: modes and slot table to defaults
    function void reset_registers();
      pred_enable = 1;
      foreach (slot_table[i]) slot_table[i] = '0;
      foreach (count_low[i]) clear_counter(counter_e'(i));
    endfunction

    // A write with a strobe bit set; FRAME_ERR_SIDE goes with FRAME_ERR
    function void clear_counter(counter_e counter);
      count_low[counter] = 0;
      count_high[counter] = 0;
      if (counter == FRAME_ERR)
        first_side = '0;
    endfunction

    function void write_ctrl(bit [31:0] value);
      pred_enable = value[1];
    endfunction

    // The write also keeps the packet in progress from priming its entry
    function void write_slot(int index, bit [31:0] value);
      slot_table[index] = {value[8], 3'b000, value[4:0]};
      foreach (primed[i]) primed[i] = 0;
      table_written = 1;
    endfunction

    // A packet whose only accepted beat is still held in the input stage
    // samples the modes when it is released.
    function void resample_held();
      if (state == IN_PACKET && beat_side.size() == 1) begin
        sample_modes();
        last_start_noslot = side_vpred(beat_side[0]) && sampled_pred_enable && !sampled_valid;
        noslot_pending = last_start_noslot;
      end
    endfunction

    function bit packet_open();
      return state == IN_PACKET;
    endfunction

    function int open_beats();
      return beat_side.size();
    endfunction

    function void bump(counter_e counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
    endfunction

    // Word that a read of the counter returns, at the low or the high end of
    // the range: bit 31 the overflow flag, bits 15:0 the count. The error
    // counters saturate at 0xFFFF and PACKETS wraps.
    function bit [31:0] counter_word(counter_e counter, bit high);
      int        total;
      bit [15:0] count;
      total = high ? count_high[counter] : count_low[counter];
      if (counter == PACKETS || total <= 65535)
        count = 16'(total);
      else
        count = 16'hFFFF;
      return {total > 65535, 15'd0, count};
    endfunction

    // ------------------------------------------------------------------------
    // FRAME_ERR and its first sideband
    // ------------------------------------------------------------------------
    function void frame_count(bit [23:0] side);
      bump(FRAME_ERR, 1, 1);
      last_frame_count = 1;
      last_frame_side = side;
      if (!first_side[24])
        first_side = {1'b1, side};
    endfunction

    function bit [31:0] frame_err_side();
      return {first_side[24], 7'd0, first_side[23:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Input beats
    // ------------------------------------------------------------------------
    function bit first_beat_ok(bit [23:0] side);
      return side_component(side) != 2'd3 &&
             side_reserved(side) == 3'd0 &&
             !(side_packet_last(side) && !side_band_last(side)) &&
             (side_band_last(side) || side_groups(side) == 4);
    endfunction

    function bit continuation_ok(bit [23:0] side);
      bit [23:0] first;
      bit [23:0] previous;
      int groups;
      int runs;
      first = beat_side[0];
      previous = beat_side[$];
      if (side_packet_first(side)) return 0;
      if (side_stream(side) != side_stream(first) ||
          side_component(side) != side_component(first) ||
          side_line(side) != side_line(first)) return 0;
      if (!first_beat_ok(side)) return 0;
      if (in_band_line) begin
        if (side_band(side) != side_band(previous) ||
            side_trunc(side) != side_trunc(previous) ||
            side_vpred(side) != side_vpred(previous)) return 0;
      end else if (int'(side_band(side)) <= last_band)
        return 0;
      groups = packet_groups + side_groups(side);
      if (in_band_line)
        runs = packet_runs + (band_line_groups + side_groups(side) + 7) / 8 - (band_line_groups + 7) / 8;
      else
        runs = packet_runs + (side_groups(side) + 7) / 8;
      if (groups > GROUPS_MAX || runs > RUNS_MAX) return 0;
      return 1;
    endfunction

    function void push(bit [255:0] data, bit [23:0] side);
      last_abort = 0;
      last_start = 0;
      last_done = 0;
      last_frame_count = 0;
      beat_now = side;
      case (state)
        WAIT_RESET, WAIT_FIRST: begin
          if (side_packet_first(side) && first_beat_ok(side)) begin
            start_packet(data, side);
          end else if (side_packet_first(side)) begin
            // A broken first beat counts on its own, inside a discard run too
            frame_count(side);
            run_counted = 1;
          end else if (state == WAIT_RESET) begin
            if (!run_counted) frame_count(side);
            run_counted = 1;
          end
        end
        IN_PACKET: begin
          if (continuation_ok(side)) begin
            add_beat(data, side);
          end else begin
            abort_packet();
            if (side_packet_first(side) && first_beat_ok(side))
              start_packet(data, side);
            else begin
              state = WAIT_FIRST;
              run_counted = 0;
            end
          end
        end
      endcase
    endfunction

    function void clear_packet();
      beat_data = {};
      beat_side = {};
      packet_groups = 0;
      packet_runs = 0;
      band_line_groups = 0;
      in_band_line = 0;
      last_band = -1;
      noslot_pending = 0;
      sampled_pred_enable = 0;
      sampled_valid = 0;
      sampled_first_slot = '0;
      sampled_primed = 0;
      table_written = 0;
      packet_entry = 0;
    endfunction

    function void sample_modes();
      sampled_pred_enable = pred_enable;
      sampled_valid = slot_table[packet_entry][8];
      sampled_first_slot = slot_table[packet_entry][4:0];
      sampled_primed = primed[packet_entry];
      table_written = 0;
    endfunction

    function void start_packet(bit [255:0] data, bit [23:0] side);
      clear_packet();
      state = IN_PACKET;
      run_counted = 0;
      last_start = 1;
      packet_entry = entry_of(side_stream(side), side_component(side), side_line(side));
      sample_modes();
      last_start_noslot = side_vpred(side) && sampled_pred_enable && !sampled_valid;
      add_beat(data, side);
    endfunction

    function void add_beat(bit [255:0] data, bit [23:0] side);
      int groups;
      groups = side_groups(side);
      if (!in_band_line) begin
        band_line_groups = 0;
        if (side_vpred(side) && sampled_pred_enable && !sampled_valid)
          noslot_pending++;
      end
      packet_runs += (band_line_groups + groups + 7) / 8 - (band_line_groups + 7) / 8;
      band_line_groups += groups;
      packet_groups += groups;
      beat_data.push_back(data);
      beat_side.push_back(side);
      in_band_line = !side_band_last(side);
      last_band = int'(side_band(side));
      if (side_packet_last(side)) begin
        finish_packet();
        last_done = 1;
      end
    endfunction

    // Every band line of the packet has left the link register before the
    // violating beat, so each is counted
    function void abort_packet();
      frame_count(beat_now);
      bump(NOSLOT_ERR, noslot_pending, noslot_pending);
      if (sampled_valid)
        forget_positions(sampled_first_slot, packet_groups + 4);
      primed[packet_entry] = 0;
      last_abort = 1;
      clear_packet();
    endfunction

    // Counts of a packet that did not finish its write-back are unknown
    function void forget_positions(int first, int groups);
      for (int n = 0; n < groups && n < GROUPS_MAX; n++)
        store_known[((8 * first + n / 64) % STORE_WORDS) * 64 + n % 64] = 0;
    endfunction

    function int store_index(int n);
      return ((8 * int'(sampled_first_slot) + n / 64) % STORE_WORDS) * 64 + n % 64;
    endfunction

    // ------------------------------------------------------------------------
    // Coding of a whole packet
    // ------------------------------------------------------------------------
    function void finish_packet();
      xse_packet packet;
      xse_bits   significance;
      xse_bits   counts;
      xse_bits   planes;
      xse_bits   signs;
      int        group_number;
      int        band_line_start;
      bit [3:0]  new_counts[$];
      int        run_length;
      int        run_codes[$];
      bit        run_zero;
      bit        predicted;
      int        trunc;
      int        magnitude[4];
      bit        sign[4];
      int        planes_count;
      int        c;
      int        p;
      int        u;
      int        r;
      int        ma;

      packet = new();
      significance = new();
      counts = new();
      planes = new();
      signs = new();
      packet.number = packets_made++;
      packet.entry = packet_entry;
      packet.stream = side_stream(beat_side[0]);
      packet.component = side_component(beat_side[0]);
      packet.line = side_line(beat_side[0]);
      packet.groups = packet_groups;
      packet.coefficients = 4 * packet_groups;

      group_number = 0;
      run_length = 0;
      run_zero = 1;
      run_codes = {};
      foreach (beat_side[b]) begin
        bit [23:0] side;
        side = beat_side[b];
        if (b == 0 || side_band_last(beat_side[b - 1])) begin
          packet.band_lines++;
          band_line_start = group_number;
          run_length = 0;
          run_zero = 1;
          run_codes = {};
        end
        trunc = int'(side_trunc(side));
        predicted = side_vpred(side) && sampled_pred_enable && sampled_valid && sampled_primed;
        if (predicted)
          packet.predicted[side_band(side)] = 1;

        for (int g = 0; g < side_groups(side); g++) begin
          int all_bits;
          all_bits = 0;
          for (int k = 0; k < 4; k++) begin
            magnitude[k] = int'(beat_data[b][64 * g + 16 * k +: 15]);
            sign[k] = beat_data[b][64 * g + 16 * k + 15];
            all_bits |= magnitude[k];
          end
          planes_count = bit_planes(all_bits);
          new_counts.push_back(4'(planes_count));
          c = planes_count > trunc ? planes_count - trunc : 0;

          p = 0;
          if (predicted) begin
            if (!store_known[store_index(group_number)])
              indeterminate++;
            ma = int'(store[store_index(group_number)]);
            p = ma > trunc ? ma - trunc : 0;
          end
          r = c - p;
          if (!predicted)
            u = c;
          else if (r >= 0)
            u = 2 * r;
          else
            u = -2 * r - 1;

          // Count codes wait for the run's flag
          if (u != 0)
            run_zero = 0;
          run_codes.push_back(u);
          run_length++;

          for (int q = trunc + c - 1; q >= trunc; q--)
            for (int k = 0; k < 4; k++)
              planes.put(magnitude[k][q]);
          for (int k = 0; k < 4; k++)
            if ((magnitude[k] >> trunc) != 0)
              signs.put(sign[k]);

          group_number++;
          if (run_length == 8 || (g == side_groups(side) - 1 && side_band_last(side))) begin
            significance.put(run_zero);
            if (!run_zero)
              foreach (run_codes[i]) begin
                for (int j = 0; j < run_codes[i]; j++)
                  counts.put(1);
                counts.put(0);
              end
            run_length = 0;
            run_zero = 1;
            run_codes = {};
          end
        end
      end

      // Write-back of the packet's own counts
      if (sampled_valid) begin
        foreach (new_counts[n]) begin
          store[store_index(n)] = new_counts[n];
          store_known[store_index(n)] = 1;
        end
        if (!table_written)
          primed[packet_entry] = 1;
        history_first.push_back(int'(sampled_first_slot));
        history_groups.push_back(packet_groups);
        if (history_first.size() > HISTORY) begin
          void'(history_first.pop_front());
          void'(history_groups.pop_front());
        end
      end

      bump(NOSLOT_ERR, noslot_pending, noslot_pending);

      packet.significance_bytes = significance.byte_count();
      packet.count_bytes = counts.byte_count();
      packet.data_bytes = planes.byte_count();
      packet.sign_bytes = signs.byte_count();
      packet.coded_bits = significance.count + counts.count + planes.count + signs.count;

      // Header
      begin
        bit [127:0] header;
        header = '0;
        header[2:0]    = packet.stream;
        header[4:3]    = packet.component;
        header[5]      = packet.line;
        header[18:8]   = 11'(packet.groups);
        header[29:24]  = 6'(packet.band_lines);
        header[47:32]  = 16'(packet.significance_bytes);
        header[63:48]  = 16'(packet.count_bytes);
        header[79:64]  = 16'(packet.data_bytes);
        header[95:80]  = 16'(packet.sign_bytes);
        header[127:96] = packet.predicted;
        for (int j = 0; j < 16; j++)
          packet.bytes.push_back(header[8 * j +: 8]);
      end
      foreach (significance.bytes[i]) packet.bytes.push_back(significance.bytes[i]);
      foreach (counts.bytes[i])       packet.bytes.push_back(counts.bytes[i]);
      foreach (planes.bytes[i])       packet.bytes.push_back(planes.bytes[i]);
      foreach (signs.bytes[i])        packet.bytes.push_back(signs.bytes[i]);

      sent.push_back(packet);
      clear_packet();
      state = WAIT_FIRST;
      run_counted = 0;
    endfunction

  endclass

endpackage
