// ============================================================================
// xse_stimulus.sv : coefficient beats for the testbench runs
// ============================================================================

package xse_stimulus_pkg;

  import xse_model_pkg::*;

  typedef struct packed {
    bit [23:0]  side;
    bit [255:0] data;
  } beat_t;

  // --------------------------------------------------------------------------
  // Band layout of one line
  // --------------------------------------------------------------------------
  class xse_layout;
    int band[$];
    int trunc[$];
    bit vpred[$];
    int groups[$];
    int level[$];
    int spread[$];

    function new();
      band = {};
      trunc = {};
      vpred = {};
      groups = {};
      level = {};
      spread = {};
    endfunction

    function void add(int band_number, int trunc_point, bit predict, int group_count,
                      int planes, int noise);
      band.push_back(band_number);
      trunc.push_back(trunc_point);
      vpred.push_back(predict);
      groups.push_back(group_count);
      level.push_back(planes);
      spread.push_back(noise);
    endfunction

    function int total_groups();
      int sum;
      sum = 0;
      foreach (groups[i]) sum += groups[i];
      return sum;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Beat generator
  // --------------------------------------------------------------------------
  class xse_stimulus;

    // Planes of the line before, per entry, so that lines correlate
    int  previous[ENTRIES][GROUPS_MAX];
    bit  has_previous[ENTRIES];
    bit  dense_signs;
    int  negative_percent;

    function new();
      foreach (has_previous[i]) has_previous[i] = 0;
      foreach (previous[i, j]) previous[i][j] = 0;
      dense_signs = 0;
      negative_percent = 50;
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom_range(high - low));
    endfunction

    // Four magnitudes with exactly the given number of planes
    function bit [63:0] group_of(int planes, int trunc);
      bit [63:0] group;
      int        top;
      int        floor;
      group = '0;
      if (planes == 0) return group;
      top = pick(0, 3);
      floor = (dense_signs && planes > trunc) ? (1 << trunc) : 0;
      for (int k = 0; k < 4; k++) begin
        int magnitude;
        magnitude = pick(floor, (1 << planes) - 1);
        if (k == top)
          magnitude |= 1 << (planes - 1);
        group[16 * k +: 15] = 15'(magnitude);
        group[16 * k + 15] = ($urandom_range(99) < negative_percent);
      end
      return group;
    endfunction

    function int clamp_planes(int planes);
      return planes < 0 ? 0 : (planes > 15 ? 15 : planes);
    endfunction

    // One packet of a line, appended to the beat queue
    function void packet(ref beat_t beats[$], input int stream, input int component,
                         input int line, input xse_layout layout);
      int entry;
      int position;
      entry = entry_of(3'(stream), 2'(component), 1'(line));
      position = 0;
      foreach (layout.band[b]) begin
        int left;
        left = layout.groups[b];
        while (left > 0) begin
          beat_t beat;
          int now;
          now = left > 4 ? 4 : left;
          beat.data = '0;
          for (int g = 0; g < 4; g++) begin
            int planes;
            if (g < now) begin
              if (has_previous[entry] && position < GROUPS_MAX && pick(0, 3) != 0)
                planes = previous[entry][position] + pick(-1, 1);
              else
                planes = layout.level[b] + pick(-layout.spread[b], layout.spread[b]);
              planes = clamp_planes(planes);
              if (position < GROUPS_MAX)
                previous[entry][position] = planes;
              position++;
              beat.data[64 * g +: 64] = group_of(planes, layout.trunc[b]);
            end else begin
              beat.data[64 * g +: 64] = {$urandom, $urandom};
            end
          end
          beat.side = make_side(3'(stream), 2'(component), 1'(line), 5'(layout.band[b]),
                                4'(layout.trunc[b]), layout.vpred[b], left == now, now,
                                b == layout.band.size() - 1 && left == now,
                                b == 0 && left == layout.groups[b]);
          beats.push_back(beat);
          left -= now;
        end
      end
      has_previous[entry] = 1;
    endfunction

    // A line of equal groups, for the worst case and for priming
    function void flat_packet(ref beat_t beats[$], input int stream, input int component,
                              input int line, input int band_lines, input int groups_each,
                              input int magnitude, input int sign_mode);
      for (int b = 0; b < band_lines; b++) begin
        int left;
        left = groups_each;
        while (left > 0) begin
          beat_t beat;
          int now;
          now = left > 4 ? 4 : left;
          for (int i = 0; i < 16; i++) begin
            bit sign;
            case (sign_mode)
              0: sign = 0;
              1: sign = 1;
              2: sign = i[0];
              default: sign = $urandom_range(1);
            endcase
            beat.data[16 * i +: 16] = {sign, 15'(magnitude)};
          end
          beat.side = make_side(3'(stream), 2'(component), 1'(line), 5'(b), 4'd0, 1'b1,
                                left == now, now, b == band_lines - 1 && left == now,
                                b == 0 && left == groups_each);
          beats.push_back(beat);
          left -= now;
        end
      end
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Line layouts
  // --------------------------------------------------------------------------

  // 8K line, 1,920 groups in five band lines
  function automatic xse_layout layout_8k(int planes, int noise, bit predict);
    xse_layout layout;
    layout = new();
    layout.add(0, 0, 0,       120, planes + 2, noise);
    layout.add(1, 0, predict, 120, planes + 1, noise);
    layout.add(2, 1, predict, 240, planes + 1, noise);
    layout.add(4, 1, predict, 480, planes + 1, noise);
    layout.add(7, 2, predict, 960, planes + 2, noise);
    return layout;
  endfunction

  // 4K line, 960 groups in five band lines
  function automatic xse_layout layout_4k(int planes, int noise, bit predict);
    xse_layout layout;
    layout = new();
    layout.add(0, 0, 0,       60,  planes + 2, noise);
    layout.add(1, 0, predict, 60,  planes + 1, noise);
    layout.add(2, 1, predict, 120, planes + 1, noise);
    layout.add(4, 1, predict, 240, planes + 1, noise);
    layout.add(7, 2, predict, 480, planes + 2, noise);
    return layout;
  endfunction

  // Random layout of a given length, band lines of any size
  function automatic xse_layout layout_random(int total, int planes);
    xse_layout layout;
    int left;
    int band;
    int lines;
    layout = new();
    left = total;
    band = $urandom_range(3);
    lines = 1 + $urandom_range(total > 40 ? 7 : 2);
    while (left > 0) begin
      int now;
      if (lines <= 1 || band >= 31)
        now = left;
      else
        now = 1 + $urandom_range(left - 1 > 0 ? left - 1 : 0);
      layout.add(band, $urandom_range(4), $urandom_range(2) != 0, now,
                 planes + $urandom_range(3), 1 + $urandom_range(3));
      left -= now;
      band += 1 + $urandom_range(2);
      if (band > 31) band = 31;
      lines--;
    end
    return layout;
  endfunction

endpackage
