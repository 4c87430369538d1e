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

  initial begin
    errors = 0;
    model = new();
    check_known_answer();
    check_worst_case();
    check_framing();
    check_noslot();
    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
