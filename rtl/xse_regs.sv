// ============================================================================
// xse_regs.sv : AXI4-Lite register bank and event counters
// ============================================================================

module xse_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        clk,
  input  logic        scan_en,

  // AXI4-Lite slave
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // Modes and slot table
  output logic        ctrl_enable,
  output logic        ctrl_pred_enable,
  input  logic [5:0]  slot_index,
  output logic        slot_entry_valid,
  output logic [4:0]  slot_first_slot,
  output logic        slot_table_written,

  // Core events and state, clk domain
  input  logic        frame_err_inc,
  input  logic [23:0] frame_err_side,
  input  logic        noslot_inc,
  input  logic [2:0]  reset_lost_add,
  input  logic        close_inc,
  input  logic        packet_inc,
  input  logic        core_reset,
  input  logic        busy,
  input  logic        stream_open
);

  localparam logic [31:0] BLOCK_ID = 32'h5853_4531;
  localparam int          SLOTS    = 48;
  localparam int          COUNTERS = 5;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_COUNTER     = 10'h008;
  localparam logic [9:0] ADDR_FRAME_SIDE  = 10'h00D;
  localparam logic [9:0] ADDR_SLOT        = 10'h040;

  // ==========================================================================
  // Request holding, axil_clk
  // ==========================================================================
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_addr;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic        write_go;
  logic        read_go;
  logic        write_ready;
  logic        read_ready;

  assign write_ready = aw_full && w_full && !write_go && !s_axil_bvalid;
  assign read_ready  = ar_full && !read_go && !s_axil_rvalid && !write_ready;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_full        <= 1'b0;
      w_full         <= 1'b0;
      ar_full        <= 1'b0;
      s_axil_awready <= 1'b1;
      s_axil_wready  <= 1'b1;
      s_axil_arready <= 1'b1;
      write_go       <= 1'b0;
      read_go        <= 1'b0;
    end else begin
      write_go <= write_ready;
      read_go  <= read_ready;

      if (s_axil_awvalid && s_axil_awready) begin
        aw_full        <= 1'b1;
        s_axil_awready <= 1'b0;
      end else if (write_go) begin
        aw_full        <= 1'b0;
        s_axil_awready <= 1'b1;
      end

      if (s_axil_wvalid && s_axil_wready) begin
        w_full        <= 1'b1;
        s_axil_wready <= 1'b0;
      end else if (write_go) begin
        w_full        <= 1'b0;
        s_axil_wready <= 1'b1;
      end

      if (s_axil_arvalid && s_axil_arready) begin
        ar_full        <= 1'b1;
        s_axil_arready <= 1'b0;
      end else if (read_go) begin
        ar_full        <= 1'b0;
        s_axil_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_addr <= s_axil_araddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  function automatic logic is_mapped(input logic [9:0] address);
    return (address <= ADDR_IRQ_STATUS)
        || ((address >= ADDR_COUNTER) && (address < ADDR_COUNTER + 10'(COUNTERS)))
        || (address == ADDR_FRAME_SIDE)
        || ((address >= ADDR_SLOT) && (address < ADDR_SLOT + 10'(SLOTS)));
  endfunction

  logic                write_any;
  logic                write_ctrl;
  logic                write_irq_enable;
  logic [SLOTS-1:0]    write_slot;
  logic [COUNTERS-1:0] write_counter;

  assign write_any        = write_go && (write_strobe != 4'd0);
  assign write_ctrl       = write_go && (write_addr == ADDR_CTRL) && write_strobe[0];
  assign write_irq_enable = write_go && (write_addr == ADDR_IRQ_ENABLE) && write_strobe[0];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      write_slot[i] = write_any && (write_addr == ADDR_SLOT + 10'(i));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      write_counter[i] = write_any && (write_addr == ADDR_COUNTER + 10'(i));
    end
  end

  // ==========================================================================
  // Read-write registers, axil_clk
  // ==========================================================================
  // One clock gate opens for each performed write, and during reset so that
  // the defaults load.
  logic             register_clk;
  logic [3:0]       irq_enable;
  logic [SLOTS-1:0] slot_valid;
  logic [4:0]       slot_first [SLOTS];

  xse_clock_gate u_register_gate (
    .clk       (axil_clk),
    .enable    (write_go || !axil_rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!axil_rst_n) begin
      ctrl_enable      <= 1'b0;
      ctrl_pred_enable <= 1'b1;
      irq_enable       <= 4'd0;
      slot_valid       <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_first[i] <= 5'd0;
      end
    end else begin
      if (write_ctrl) begin
        ctrl_enable      <= write_data[0];
        ctrl_pred_enable <= write_data[1];
      end
      if (write_irq_enable) begin
        irq_enable <= write_data[3:0];
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (write_slot[i] && write_strobe[0]) begin
          slot_first[i] <= write_data[4:0];
        end
        if (write_slot[i] && write_strobe[1]) begin
          slot_valid[i] <= write_data[8];
        end
      end
    end
  end

  // Slot lookup for the core, padded to the index range so that no index
  // falls outside the table
  logic [63:0] lookup_valid;
  logic [4:0]  lookup_first [64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      lookup_valid[i] = (i < SLOTS) && slot_valid[i % SLOTS];
      lookup_first[i] = (i < SLOTS) ? slot_first[i % SLOTS] : 5'd0;
    end
  end

  assign slot_entry_valid = lookup_valid[slot_index];
  assign slot_first_slot  = lookup_first[slot_index];

  // ==========================================================================
  // Pulses into the core clock
  // ==========================================================================
  // A write flips a toggle on axil_clk, and clk turns each flip into a single
  // cycle pulse. The two clocks are related, so no synchronizer is needed.
  logic [COUNTERS:0] toggle;
  logic [COUNTERS:0] toggle_seen;
  logic [COUNTERS:0] pulse;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ {|write_slot, write_counter};
    end
  end

  always_ff @(posedge clk) begin
    if (!axil_rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle;
    end
  end

  assign pulse              = toggle ^ toggle_seen;
  assign slot_table_written = pulse[COUNTERS];

  // ==========================================================================
  // Counters, clk
  // ==========================================================================
  // A clear and an increment in one cycle leave the increment counted. The
  // error counters saturate and PACKETS wraps. Each counter's overflow flag
  // is set when its sum does not fit in 16 bits and kept until the counter
  // is cleared; a clearing cycle's sum starts from 0, so it always fits.
  logic [15:0] counter      [COUNTERS];
  logic [15:0] counter_next [COUNTERS];
  logic [2:0]  increment    [COUNTERS];
  logic [16:0] sum          [COUNTERS];
  logic [COUNTERS-1:0] overflow;

  assign increment[0] = {2'b00, frame_err_inc};
  assign increment[1] = {2'b00, noslot_inc};
  assign increment[2] = reset_lost_add;
  assign increment[3] = {2'b00, close_inc};
  assign increment[4] = {2'b00, packet_inc};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      sum[i]          = {1'b0, counter[i] & {16{!pulse[i]}}} + 17'(increment[i]);
      counter_next[i] = sum[i][15:0] | {16{sum[i][16] && (i != COUNTERS - 1)}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!axil_rst_n) begin
        counter[i]  <= 16'd0;
        overflow[i] <= 1'b0;
      end else begin
        counter[i]  <= counter_next[i];
        overflow[i] <= (overflow[i] && !pulse[i]) || sum[i][16];
      end
    end
  end

  // ==========================================================================
  // First framing error, clk
  // ==========================================================================
  // Loaded with the count that FRAME_ERR takes while empty, and cleared with
  // FRAME_ERR; a count in the clearing cycle is kept, as the counter keeps it.
  logic        frame_side_valid;
  logic [23:0] frame_side;
  logic        frame_side_load;

  assign frame_side_load = frame_err_inc && (pulse[0] || !frame_side_valid);

  always_ff @(posedge clk) begin
    if (!axil_rst_n) begin
      frame_side_valid <= 1'b0;
      frame_side       <= 24'd0;
    end else if (frame_side_load) begin
      frame_side_valid <= 1'b1;
      frame_side       <= frame_err_side;
    end else if (pulse[0]) begin
      frame_side_valid <= 1'b0;
      frame_side       <= 24'd0;
    end
  end

  logic [3:0] error_nonzero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error_nonzero[i] = (counter[i] != 16'd0);
    end
  end

  // ==========================================================================
  // Responses, axil_clk
  // ==========================================================================
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (read_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_CTRL:       read_value = {30'd0, ctrl_pred_enable, ctrl_enable};
      ADDR_STATUS:     read_value = {29'd0, stream_open, busy, core_reset};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {28'd0, error_nonzero};
      ADDR_FRAME_SIDE: read_value = {frame_side_valid, 7'd0, frame_side};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          read_value = read_value | ({32{read_addr == ADDR_COUNTER + 10'(i)}}
                                     & {overflow[i], 15'd0, counter[i]});
        end
        for (int i = 0; i < SLOTS; i++) begin
          read_value = read_value | ({32{read_addr == ADDR_SLOT + 10'(i)}}
                                     & {23'd0, slot_valid[i], 3'd0, slot_first[i]});
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= OKAY;
      s_axil_rdata  <= 32'd0;
      irq           <= 1'b0;
    end else begin
      if (write_go) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= is_mapped(write_addr) ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_go) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= is_mapped(read_addr) ? OKAY : SLVERR;
        s_axil_rdata  <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end

      irq <= |(irq_enable & error_nonzero);
    end
  end

endmodule
