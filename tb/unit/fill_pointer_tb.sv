// ============================================================================
// fill_pointer_tb.sv : fill-pointer update of the four packers
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Latency from an input event to a registered result
// ----------------------------------------------------------------------------
// Each event brings the value that the registers must show once it has been
// taken. The figure is the number of clock edges from the edge that samples
// the event to the first edge that samples that value.
module fill_pointer_probe #(
  parameter int WIDTH = 1,
  parameter int LIMIT = 6
) (
  input  logic             clk,
  input  logic             start,
  input  logic [WIDTH-1:0] expected,
  input  logic [WIDTH-1:0] observed,
  output int               fastest,
  output int               slowest,
  output int               events,
  output int               lost
);

  // The fault run puts one register between the unit and the probe
  logic [WIDTH-1:0] seen;

`ifdef XSE_UNIT_EXTRA_STAGE
  always @(posedge clk) seen <= observed;
`else
  assign seen = observed;
`endif

  int               cycle   = 0;
  int               first   = LIMIT + 1;
  int               last    = -1;
  int               matched = 0;
  int               missed  = 0;
  int               start_cycle [$];
  logic [WIDTH-1:0] start_value [$];

  assign fastest = first;
  assign slowest = last;
  assign events  = matched;
  assign lost    = missed;

  always @(posedge clk) begin
    if (start) begin
      start_cycle.push_back(cycle);
      start_value.push_back(expected);
    end

    for (int i = 0; i < start_cycle.size(); ) begin
      if (seen === start_value[i]) begin
        if (cycle - start_cycle[i] < first) first = cycle - start_cycle[i];
        if (cycle - start_cycle[i] > last) last = cycle - start_cycle[i];
        matched++;
        start_cycle.delete(i);
        start_value.delete(i);
      end else if (cycle - start_cycle[i] >= LIMIT) begin
        missed++;
        start_cycle.delete(i);
        start_value.delete(i);
      end else begin
        i++;
      end
    end

    cycle++;
  end

endmodule

// ----------------------------------------------------------------------------
// One xse_packer with random beats and a model of its pointer
// ----------------------------------------------------------------------------
module fill_pointer_packer #(
  parameter int ITEM_W = 60,
  parameter int WORD_W = 256,
  parameter int ADDR_W = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output int   fastest,
  output int   slowest,
  output int   events,
  output int   lost,
  output int   full_events
);

  localparam int LEN_W     = $clog2(ITEM_W + 1);
  localparam int POINTER_W = $clog2(WORD_W);
  localparam int WIDTH     = ADDR_W + POINTER_W + 1;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic                   in_valid;
  logic [3:0]             in_item_valid;
  logic [3:0][ITEM_W-1:0] in_bits;
  logic [3:0][LEN_W-1:0]  in_len;
  logic                   in_last;
  logic                   wr_en;
  logic                   wr_half;
  logic [ADDR_W-1:0]      wr_addr;
  logic [WORD_W-1:0]      wr_data;
  logic                   done_valid;
  logic                   done_half;
  logic [16:0]            done_bits;

  xse_packer #(
    .ITEMS  (4),
    .ITEM_W (ITEM_W),
    .WORD_W (WORD_W),
    .ADDR_W (ADDR_W)
  ) u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_item_valid (in_item_valid),
    .in_bits       (in_bits),
    .in_len        (in_len),
    .in_last       (in_last),
    .in_abort      (1'b0),
    .in_half       (1'b0),
    .wr_en         (wr_en),
    .wr_half       (wr_half),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .done_valid    (done_valid),
    .done_half     (done_half),
    .done_bits     (done_bits)
  );

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // Packets of 12 to 20 beats, with about one idle cycle in five, so that
  // updates come both back to back and alone.
  int beats_left = 15;

  always @(posedge clk) begin
    if (!rst_n || !run) begin
      in_valid      <= 1'b0;
      in_item_valid <= '0;
      in_bits       <= '0;
      in_len        <= '0;
      in_last       <= 1'b0;
    end else if ($urandom_range(4) == 0) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= 1'b1;
      in_last  <= (beats_left == 0);
      for (int item = 0; item < 4; item++) begin
        in_item_valid[item] <= ($urandom_range(7) != 0);
        in_bits[item]       <= ITEM_W'({$urandom, $urandom});
        in_len[item]        <= LEN_W'($urandom_range(ITEM_W));
      end
      beats_left = (beats_left == 0) ? 12 + $urandom_range(8) : beats_left - 1;
    end
  end

  // --------------------------------------------------------------------------
  // Pointer model
  // --------------------------------------------------------------------------
  // The bit count is the compaction's output, where the pointer stage takes
  // it. The registered result is the word address, the pointer and the
  // full decision. The address is included so that no two results of one
  // packet look alike.
  int               position = 0;
  int               position_next;
  int               filled   = 0;
  logic             full_next;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] observed;
  logic             start;

  always_comb begin
    full_next     = ((position % WORD_W) + int'(u_packer.compact_length)) >= WORD_W;
    position_next = (u_packer.compact_last || u_packer.compact_abort) ? 0
                  : position + int'(u_packer.compact_length);
    expected      = {ADDR_W'(position_next / WORD_W), POINTER_W'(position_next % WORD_W), full_next};
    start         = rst_n && u_packer.compact_valid && (position_next != position);
  end

  assign observed = {u_packer.word_address, u_packer.fill_pointer, u_packer.point_full};

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 0;
    end else if (u_packer.compact_valid) begin
      if (start && full_next) filled <= filled + 1;
      position <= position_next;
    end
  end

  assign full_events = filled;

  fill_pointer_probe #(
    .WIDTH (WIDTH)
  ) u_probe (
    .clk      (clk),
    .start    (start),
    .expected (expected),
    .observed (observed),
    .fastest  (fastest),
    .slowest  (slowest),
    .events   (events),
    .lost     (lost)
  );

endmodule

// ----------------------------------------------------------------------------
// The significance packer with random beats and a model of its run count
// ----------------------------------------------------------------------------
module fill_pointer_significance (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output int   fastest,
  output int   slowest,
  output int   events,
  output int   lost
);

  import xse_pkg::*;

  localparam int CODE_LEN_W = $clog2(COUNT_ITEM_W + 1);
  localparam int WIDTH      = 9 + 1 + 8;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic                               in_valid;
  logic                               in_band_last;
  logic                               in_packet_last;
  logic [LANES-1:0]                   in_group_valid;
  logic [LANES-1:0]                   in_code_zero;
  logic [LANES-1:0][COUNT_ITEM_W-1:0] in_code_bits;
  logic [LANES-1:0][CODE_LEN_W-1:0]   in_code_len;
  logic                               out_valid;
  logic                               out_abort;
  logic                               out_half;
  logic                               out_last;
  logic [LANES-1:0][COUNT_ITEM_W-1:0] out_bits;
  logic [LANES-1:0][CODE_LEN_W-1:0]   out_len;
  logic                               flag_valid;
  logic                               flag_value;
  logic [7:0]                         flag_index;
  logic                               flag_half;
  logic                               done_valid;
  logic                               done_half;
  logic [8:0]                         done_runs;

  xse_sig_packer u_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_abort       (1'b0),
    .in_half        (1'b0),
    .in_band_last   (in_band_last),
    .in_packet_last (in_packet_last),
    .in_group_valid (in_group_valid),
    .in_code_zero   (in_code_zero),
    .in_code_bits   (in_code_bits),
    .in_code_len    (in_code_len),
    .out_valid      (out_valid),
    .out_abort      (out_abort),
    .out_half       (out_half),
    .out_last       (out_last),
    .out_bits       (out_bits),
    .out_len        (out_len),
    .flag_valid     (flag_valid),
    .flag_value     (flag_value),
    .flag_index     (flag_index),
    .flag_half      (flag_half),
    .done_valid     (done_valid),
    .done_half      (done_half),
    .done_runs      (done_runs)
  );

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------
  // A packet's last beat always ends a band line, as the input stage makes it.
  int beats_left = 15;

  always @(posedge clk) begin
    if (!rst_n || !run) begin
      in_valid       <= 1'b0;
      in_band_last   <= 1'b0;
      in_packet_last <= 1'b0;
      in_group_valid <= '0;
      in_code_zero   <= '0;
      in_code_bits   <= '0;
      in_code_len    <= '0;
    end else if ($urandom_range(4) == 0) begin
      in_valid <= 1'b0;
    end else begin
      in_valid       <= 1'b1;
      in_packet_last <= (beats_left == 0);
      in_band_last   <= (beats_left == 0) || ($urandom_range(3) == 0);
      for (int lane = 0; lane < LANES; lane++) begin
        in_group_valid[lane] <= ($urandom_range(7) != 0);
        in_code_zero[lane]   <= ($urandom_range(1) == 0);
        in_code_bits[lane]   <= COUNT_ITEM_W'($urandom);
        in_code_len[lane]    <= CODE_LEN_W'($urandom_range(COUNT_ITEM_W));
      end
      beats_left = (beats_left == 0) ? 12 + $urandom_range(8) : beats_left - 1;
    end
  end

  // --------------------------------------------------------------------------
  // Run count model
  // --------------------------------------------------------------------------
  // A run closes on the second beat of a pair or on a band line's last beat,
  // and writes one flag. The registered result is the run count with the
  // flag write it decides (valid and index).
  int               runs = 0;
  bit               open = 0;
  logic             closes;
  int               runs_next;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] observed;
  logic             start;

  always_comb begin
    closes    = in_valid && (open || in_band_last);
    runs_next = in_packet_last ? 0 : runs + 1;
    expected  = {9'(runs_next), 1'b1, 8'(runs)};
    start     = rst_n && closes && (runs_next != runs);
  end

  assign observed = {u_packer.run_count, flag_valid, flag_index};

  always @(posedge clk) begin
    if (!rst_n) begin
      runs <= 0;
      open <= 0;
    end else if (in_valid) begin
      if (closes) runs <= runs_next;
      open <= !open && !in_band_last;
    end
  end

  fill_pointer_probe #(
    .WIDTH (WIDTH)
  ) u_probe (
    .clk      (clk),
    .start    (start),
    .expected (expected),
    .observed (observed),
    .fastest  (fastest),
    .slowest  (slowest),
    .events   (events),
    .lost     (lost)
  );

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
module fill_pointer_tb;

  import xse_pkg::*;

  localparam int SPECIFIED   = 1;
  localparam int RUN_CYCLES  = 2000;
  localparam int MIN_UPDATES = 200;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic run   = 1'b0;

  always #0.5555 clk = ~clk;

  // --------------------------------------------------------------------------
  // Packers
  // --------------------------------------------------------------------------
  int fastest     [4];
  int slowest     [4];
  int events      [4];
  int lost        [4];
  int full_events [3];

  fill_pointer_packer #(
    .ITEM_W (COUNT_ITEM_W),
    .WORD_W (256),
    .ADDR_W (8)
  ) u_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .fastest     (fastest[0]),
    .slowest     (slowest[0]),
    .events      (events[0]),
    .lost        (lost[0]),
    .full_events (full_events[0])
  );

  fill_pointer_packer #(
    .ITEM_W (DATA_ITEM_W),
    .WORD_W (256),
    .ADDR_W (9)
  ) u_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .fastest     (fastest[1]),
    .slowest     (slowest[1]),
    .events      (events[1]),
    .lost        (lost[1]),
    .full_events (full_events[1])
  );

  fill_pointer_packer #(
    .ITEM_W (SIGN_ITEM_W),
    .WORD_W (32),
    .ADDR_W (8)
  ) u_sign (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .fastest     (fastest[2]),
    .slowest     (slowest[2]),
    .events      (events[2]),
    .lost        (lost[2]),
    .full_events (full_events[2])
  );

  fill_pointer_significance u_significance (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .fastest     (fastest[3]),
    .slowest     (slowest[3]),
    .events      (events[3]),
    .lost        (lost[3])
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // Failures are raised after every figure is printed, since a simulator
  // may stop at the first $error.
  string failures [$];

  task automatic judge(input string name, input int index, input bit needs_full);
    if (needs_full)
      $display("%s: %0d updates, %0d of them filling a word, fastest %0d, slowest %0d cycles",
               name, events[index], full_events[index], fastest[index], slowest[index]);
    else
      $display("%s: %0d updates, fastest %0d, slowest %0d cycles",
               name, events[index], fastest[index], slowest[index]);
    if (events[index] > 0)
      $display("MEASURE %s %0d", name, slowest[index]);

    if (events[index] < MIN_UPDATES)
      failures.push_back($sformatf("%s measured on %0d updates only", name, events[index]));
    if (needs_full && full_events[index] == 0)
      failures.push_back($sformatf("%s saw no word-full update", name));
    if (lost[index] != 0)
      failures.push_back($sformatf("%s: %0d updates never showed in the registers", name, lost[index]));
    if (events[index] > 0 && slowest[index] != SPECIFIED)
      failures.push_back($sformatf("%s measured %0d cycles, specified %0d", name, slowest[index],
                                   SPECIFIED));
    else if (events[index] > 0 && fastest[index] != SPECIFIED)
      failures.push_back($sformatf("%s measured %0d cycles at the fastest, specified %0d", name,
                                   fastest[index], SPECIFIED));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    run <= 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    run <= 1'b0;
    repeat (10) @(posedge clk);

    judge("fill_pointer_count_cycles", 0, 1'b1);
    judge("fill_pointer_data_cycles", 1, 1'b1);
    judge("fill_pointer_sign_cycles", 2, 1'b1);
    judge("fill_pointer_significance_cycles", 3, 1'b0);
    if (failures.size() == 0)
      $display("fill_pointer: every packer updates its pointer in %0d cycle", SPECIFIED);
    else
      $display("fill_pointer: %0d checks failed", failures.size());
    foreach (failures[i])
      $error("%s", failures[i]);
    $finish;
  end

endmodule
