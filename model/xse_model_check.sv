// ============================================================================
// xse_model_check.sv : stand-alone checks of the reference model
// ============================================================================

module xse_model_check;

  import xse_model_pkg::*;

  xse_model   model;
  int         errors;
  bit [279:0] kat_beats[0:5];
  bit [8:0]   kat_bytes[0:127];

  task automatic expect_equal(string what, int actual, int expected);
    if (actual != expected) begin
      $display("ERROR %s: %0d, expected %0d", what, actual, expected);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  function automatic bit [255:0] flat_groups(int magnitude, bit sign);
    bit [255:0] data;
    for (int i = 0; i < 16; i++)
      data[16 * i +: 16] = {sign, 15'(magnitude)};
    return data;
  endfunction

  // One band line of the given length, cut into beats
  task automatic push_band_line(int stream, int component, int band, int trunc, bit vpred,
                                int groups, bit first, bit last, int magnitude, bit sign);
    int left;
    int now;
    left = groups;
    while (left > 0) begin
      now = left > 4 ? 4 : left;
      model.push(flat_groups(magnitude, sign),
                 make_side(3'(stream), 2'(component), 1'b0, 5'(band), 4'(trunc), vpred,
                           left == now, now, last && left == now, first && left == groups));
      left -= now;
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic check_known_answer();
    int position;
    xse_packet packet;
    $readmemh("tests/cases/known_answer_beats.hex", kat_beats);
    $readmemh("tests/cases/known_answer_bytes.hex", kat_bytes);
    model.reset_all();
    model.write_slot(34, 32'h11F);
    foreach (kat_beats[i])
      model.push(kat_beats[i][255:0], kat_beats[i][279:256]);
    expect_equal("known-answer packets", model.sent.size(), 3);
    position = 0;
    while (model.sent.size() > 0) begin
      packet = model.sent.pop_front();
      foreach (packet.bytes[j]) begin
        if (kat_bytes[position] != {1'b0, packet.bytes[j]}) begin
          $display("ERROR known answer, packet %0d byte %0d: %02h, expected %03h",
                   packet.number, j, packet.bytes[j], kat_bytes[position]);
          errors++;
        end
        position++;
      end
      expect_equal("known-answer packet end", int'(kat_bytes[position]), 9'h100);
      position++;
    end
    expect_equal("known-answer frame errors", model.count_high[FRAME_ERR], 0);
  endtask

  task automatic check_worst_case();
    xse_packet packet;
    model.reset_all();
    model.write_slot(0, 32'h100);
    push_band_line(0, 0, 0, 0, 1, 1920, 1, 1, 0, 0);
    for (int b = 0; b < 32; b++)
      push_band_line(0, 0, b, 0, 1, 60, b == 0, b == 31, 32767, 1);
    packet = model.sent[1];
    expect_equal("worst significance bits", packet.significance_bytes * 8, 256);
    expect_equal("worst count bits", packet.count_bytes * 8, 59520);
    expect_equal("worst data bits", packet.data_bytes * 8, 115200);
    expect_equal("worst sign bits", packet.sign_bytes * 8, 7680);
    expect_equal("worst predicted bands", int'(packet.predicted == 32'hFFFF_FFFF), 1);
    expect_equal("worst indeterminate", model.indeterminate, 0);
  endtask

  // Each violation aborts once and the next first beat recovers
  task automatic check_framing();
    bit [23:0] good;
    bit [23:0] bad;
    model.reset_all();
    good = make_side(3'd1, 2'd0, 1'b0, 5'd4, 4'd0, 1'b0, 1'b0, 4, 1'b0, 1'b1);
    model.push('0, good);
    expect_equal("discard run after reset", model.count_low[FRAME_ERR], 0);

    for (int rule = 1; rule <= 8; rule++) begin
      int count_before;
      model.clear_counter(FRAME_ERR);
      count_before = model.count_low[FRAME_ERR];
      if (!model.packet_open())
        model.push('0, good);
      bad = good;
      bad[20] = 0;
      case (rule)
        1: bad[20] = 1;
        2: bad[2:0] = 3'd2;
        3: bad[4:3] = 2'd3;
        4: bad[22] = 1;
        5: bad[19] = 1;
        6: begin bad[16] = 0; bad[18:17] = 2'd1; end
        7: bad[14:11] = 4'd3;
        8: ;
      endcase
      if (rule == 8) begin
        for (int i = 0; i < 480; i++)
          model.push('0, bad);
      end else
        model.push('0, bad);
      expect_equal($sformatf("F%0d abort", rule), model.count_low[FRAME_ERR], count_before + 1);
      expect_equal($sformatf("F%0d side", rule), int'(model.frame_err_side()),
                   int'({1'b1, 7'd0, bad}));
      expect_equal($sformatf("F%0d open after", rule), int'(model.packet_open()), int'(rule == 1));
    end

    // Band order within a packet
    model.reset_all();
    model.push('0, make_side(3'd1, 2'd0, 1'b0, 5'd4, 4'd0, 1'b0, 1'b1, 4, 1'b0, 1'b1));
    model.push('0, make_side(3'd1, 2'd0, 1'b0, 5'd4, 4'd0, 1'b0, 1'b1, 4, 1'b1, 1'b0));
    expect_equal("repeated band", model.count_low[FRAME_ERR], 1);

    // Run limit: 31 band lines of 57 groups and one of 73 make 258 runs
    model.reset_all();
    for (int b = 0; b < 31; b++)
      push_band_line(2, 0, b, 0, 0, 57, b == 0, 0, 1, 0);
    push_band_line(2, 0, 31, 0, 0, 73, 0, 1, 1, 0);
    expect_equal("run limit abort", model.count_low[FRAME_ERR], 1);
    expect_equal("run limit packets", model.sent.size(), 0);

    // 32 band lines of 60 groups make exactly 256 runs
    model.reset_all();
    for (int b = 0; b < 32; b++)
      push_band_line(2, 0, b, 0, 0, 60, b == 0, b == 31, 1, 0);
    expect_equal("run limit met", model.sent.size(), 1);
  endtask

  // FRAME_ERR_SIDE keeps the beat of the first count since the clear
  task automatic check_first_side();
    bit [23:0] good;
    bit [23:0] stray;
    bit [23:0] broken;
    bit [23:0] run_first;
    model.reset_all();
    expect_equal("side after reset", int'(model.frame_err_side()), 0);
    good = make_side(3'd2, 2'd1, 1'b1, 5'd6, 4'd2, 1'b0, 1'b0, 4, 1'b0, 1'b1);
    stray = good;
    stray[20] = 0;
    broken = good;
    broken[23] = 1;

    // Discard run after reset: its first beat
    model.push('0, stray);
    run_first = stray;
    stray[10:6] = 5'd8;
    model.push('0, stray);
    expect_equal("discard run side", int'(model.frame_err_side()), int'({1'b1, 7'd0, run_first}));

    // A broken first beat inside the run counts on its own
    model.push('0, broken);
    expect_equal("broken first beat in the run", model.count_low[FRAME_ERR], 2);
    model.clear_counter(FRAME_ERR);
    expect_equal("side cleared", int'(model.frame_err_side()), 0);

    // Violation in a packet, then a second one that leaves the side
    model.push('0, good);
    stray[2:0] = 3'd5;
    model.push('0, stray);
    expect_equal("F2 side", int'(model.frame_err_side()), int'({1'b1, 7'd0, stray}));
    model.push('0, broken);
    expect_equal("second count", model.count_low[FRAME_ERR], 2);
    expect_equal("second count keeps the side", int'(model.frame_err_side()),
                 int'({1'b1, 7'd0, stray}));

    // Broken first beat while no packet is open
    model.clear_counter(FRAME_ERR);
    model.push('0, broken);
    expect_equal("broken first beat side", int'(model.frame_err_side()),
                 int'({1'b1, 7'd0, broken}));

    // Register reset clears it, core reset leaves it
    model.reset_core();
    expect_equal("side after core reset", int'(model.frame_err_side()),
                 int'({1'b1, 7'd0, broken}));
    model.reset_registers();
    expect_equal("side after register reset", int'(model.frame_err_side()), 0);
  endtask

  // No valid entry: vpred band lines count, nothing is predicted
  task automatic check_noslot();
    model.reset_all();
    push_band_line(3, 1, 0, 0, 1, 8, 1, 0, 5, 0);
    push_band_line(3, 1, 1, 0, 0, 8, 0, 0, 5, 0);
    push_band_line(3, 1, 2, 0, 1, 8, 0, 1, 5, 0);
    expect_equal("noslot count", model.count_low[NOSLOT_ERR], 2);
    model.write_ctrl(32'h1);
    push_band_line(3, 1, 0, 0, 1, 8, 1, 1, 5, 0);
    expect_equal("noslot without pred_enable", model.count_low[NOSLOT_ERR], 2);
  endtask

  // Counter words with the overflow flag
  task automatic expect_word(string what, counter_e counter, bit [31:0] low, bit [31:0] high);
    bit [31:0] actual_low;
    bit [31:0] actual_high;
    actual_low = model.counter_word(counter, 1'b0);
    actual_high = model.counter_word(counter, 1'b1);
    if (actual_low != low || actual_high != high) begin
      $display("ERROR %s: %08h to %08h, expected %08h to %08h", what, actual_low, actual_high,
               low, high);
      errors++;
    end
  endtask

  task automatic check_overflow();
    model.reset_all();

    // Saturating counters: 0xFFFF alone leaves the flag clear
    model.bump(FRAME_ERR, 65534, 65534);
    expect_word("FRAME_ERR at 0xFFFE", FRAME_ERR, 32'h0000_FFFE, 32'h0000_FFFE);
    model.bump(FRAME_ERR, 1, 1);
    expect_word("FRAME_ERR at 0xFFFF", FRAME_ERR, 32'h0000_FFFF, 32'h0000_FFFF);
    model.bump(FRAME_ERR, 1, 1);
    expect_word("FRAME_ERR past 0xFFFF", FRAME_ERR, 32'h8000_FFFF, 32'h8000_FFFF);
    model.bump(FRAME_ERR, 7, 7);
    expect_word("FRAME_ERR saturated", FRAME_ERR, 32'h8000_FFFF, 32'h8000_FFFF);

    // RESET_LOST adds up to three at one edge
    model.bump(RESET_LOST, 65534, 65534);
    model.bump(RESET_LOST, 2, 2);
    expect_word("RESET_LOST 0xFFFE add 2", RESET_LOST, 32'h8000_FFFF, 32'h8000_FFFF);
    model.clear_counter(RESET_LOST);
    model.bump(RESET_LOST, 65533, 65533);
    model.bump(RESET_LOST, 3, 3);
    expect_word("RESET_LOST 0xFFFD add 3", RESET_LOST, 32'h8000_FFFF, 32'h8000_FFFF);

    // PACKETS wraps and keeps counting
    model.bump(PACKETS, 65535, 65535);
    expect_word("PACKETS at 0xFFFF", PACKETS, 32'h0000_FFFF, 32'h0000_FFFF);
    model.bump(PACKETS, 3, 3);
    expect_word("PACKETS wrapped", PACKETS, 32'h8000_0002, 32'h8000_0002);

    // An open count at 0xFFFF leaves the flag open too
    model.bump(NOSLOT_ERR, 65535, 65535);
    model.bump(NOSLOT_ERR, 0, 1);
    expect_word("NOSLOT_ERR open at 0xFFFF", NOSLOT_ERR, 32'h0000_FFFF, 32'h8000_FFFF);

    // A clear and the register reset clear the flag, the core reset keeps it
    model.clear_counter(FRAME_ERR);
    expect_word("FRAME_ERR cleared", FRAME_ERR, 32'h0, 32'h0);
    model.reset_core();
    expect_word("PACKETS after core reset", PACKETS, 32'h8000_0002, 32'h8000_0002);
    model.reset_registers();
    for (int i = 0; i < COUNTERS; i++)
      expect_word("after register reset", counter_e'(i), 32'h0, 32'h0);
  endtask

  initial begin
    errors = 0;
    model = new();
    check_known_answer();
    check_worst_case();
    check_framing();
    check_first_side();
    check_noslot();
    check_overflow();
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
