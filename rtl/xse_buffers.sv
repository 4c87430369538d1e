// ============================================================================
// xse_buffers.sv : ping-pong buffer macros, flags and capture
// ============================================================================

module xse_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Count packer write
  input  logic         count_wr_en,
  input  logic         count_wr_half,
  input  logic [7:0]   count_wr_addr,
  input  logic [255:0] count_wr_data,

  // Data packer write
  input  logic         data_wr_en,
  input  logic         data_wr_half,
  input  logic [8:0]   data_wr_addr,
  input  logic [255:0] data_wr_data,

  // Sign packer write
  input  logic         sign_wr_en,
  input  logic         sign_wr_half,
  input  logic [7:0]   sign_wr_addr,
  input  logic [31:0]  sign_wr_data,

  // Significance flags
  input  logic         flag_valid,
  input  logic         flag_value,
  input  logic [7:0]   flag_index,
  input  logic         flag_half,

  // Assembler reads
  input  logic         count_rd_en,
  input  logic         count_rd_half,
  input  logic [7:0]   count_rd_addr,
  input  logic         data_rd_en,
  input  logic         data_rd_half,
  input  logic [8:0]   data_rd_addr,
  input  logic         sign_rd_en,
  input  logic         sign_rd_half,
  input  logic [7:0]   sign_rd_addr,
  input  logic         flag_rd_en,
  input  logic         flag_rd_half,

  output logic [255:0] count_rd_data,
  output logic [255:0] data_rd_data,
  output logic [31:0]  sign_rd_data,
  output logic [255:0] flag_rd_data
);

  // --------------------------------------------------------------------------
  // Macro pin decode
  // --------------------------------------------------------------------------
  // Writes go only to the filling half and reads only to the draining half,
  // so a macro never sees both in one cycle.
  logic       count_ce   [2];
  logic       count_we   [2];
  logic [7:0] count_addr [2];
  logic       data_ce    [2][2];
  logic       data_we    [2][2];
  logic [7:0] data_addr  [2][2];
  logic       sign_ce    [2];
  logic       sign_we    [2];
  logic [7:0] sign_addr  [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      count_we[h]   = count_wr_en && (count_wr_half == h[0]);
      count_ce[h]   = count_we[h] || (count_rd_en && (count_rd_half == h[0]));
      count_addr[h] = count_we[h] ? count_wr_addr : count_rd_addr;

      sign_we[h]    = sign_wr_en && (sign_wr_half == h[0]);
      sign_ce[h]    = sign_we[h] || (sign_rd_en && (sign_rd_half == h[0]));
      sign_addr[h]  = sign_we[h] ? sign_wr_addr : sign_rd_addr;

      for (int b = 0; b < 2; b++) begin
        data_we[h][b]   = data_wr_en && (data_wr_half == h[0]) && (data_wr_addr[8] == b[0]);
        data_ce[h][b]   = data_we[h][b]
                       || (data_rd_en && (data_rd_half == h[0]) && (data_rd_addr[8] == b[0]));
        data_addr[h][b] = data_we[h][b] ? data_wr_addr[7:0] : data_rd_addr[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data macros
  // --------------------------------------------------------------------------
  logic [255:0] data_macro_out [2][2];

  xse_sram_256x128 u_data_h0_b0_w0 (
    .clk   (clk),
    .ce    (data_ce[0][0]),
    .we    (data_we[0][0]),
    .addr  (data_addr[0][0]),
    .wdata (data_wr_data[127:0]),
    .rdata (data_macro_out[0][0][127:0])
  );

  xse_sram_256x128 u_data_h0_b0_w1 (
    .clk   (clk),
    .ce    (data_ce[0][0]),
    .we    (data_we[0][0]),
    .addr  (data_addr[0][0]),
    .wdata (data_wr_data[255:128]),
    .rdata (data_macro_out[0][0][255:128])
  );

  xse_sram_256x128 u_data_h0_b1_w0 (
    .clk   (clk),
    .ce    (data_ce[0][1]),
    .we    (data_we[0][1]),
    .addr  (data_addr[0][1]),
    .wdata (data_wr_data[127:0]),
    .rdata (data_macro_out[0][1][127:0])
  );

  xse_sram_256x128 u_data_h0_b1_w1 (
    .clk   (clk),
    .ce    (data_ce[0][1]),
    .we    (data_we[0][1]),
    .addr  (data_addr[0][1]),
    .wdata (data_wr_data[255:128]),
    .rdata (data_macro_out[0][1][255:128])
  );

  xse_sram_256x128 u_data_h1_b0_w0 (
    .clk   (clk),
    .ce    (data_ce[1][0]),
    .we    (data_we[1][0]),
    .addr  (data_addr[1][0]),
    .wdata (data_wr_data[127:0]),
    .rdata (data_macro_out[1][0][127:0])
  );

  xse_sram_256x128 u_data_h1_b0_w1 (
    .clk   (clk),
    .ce    (data_ce[1][0]),
    .we    (data_we[1][0]),
    .addr  (data_addr[1][0]),
    .wdata (data_wr_data[255:128]),
    .rdata (data_macro_out[1][0][255:128])
  );

  xse_sram_256x128 u_data_h1_b1_w0 (
    .clk   (clk),
    .ce    (data_ce[1][1]),
    .we    (data_we[1][1]),
    .addr  (data_addr[1][1]),
    .wdata (data_wr_data[127:0]),
    .rdata (data_macro_out[1][1][127:0])
  );

  xse_sram_256x128 u_data_h1_b1_w1 (
    .clk   (clk),
    .ce    (data_ce[1][1]),
    .we    (data_we[1][1]),
    .addr  (data_addr[1][1]),
    .wdata (data_wr_data[255:128]),
    .rdata (data_macro_out[1][1][255:128])
  );

  // --------------------------------------------------------------------------
  // Count macros
  // --------------------------------------------------------------------------
  logic [255:0] count_macro_out [2];

  xse_sram_256x128 u_count_h0_w0 (
    .clk   (clk),
    .ce    (count_ce[0]),
    .we    (count_we[0]),
    .addr  (count_addr[0]),
    .wdata (count_wr_data[127:0]),
    .rdata (count_macro_out[0][127:0])
  );

  xse_sram_256x128 u_count_h0_w1 (
    .clk   (clk),
    .ce    (count_ce[0]),
    .we    (count_we[0]),
    .addr  (count_addr[0]),
    .wdata (count_wr_data[255:128]),
    .rdata (count_macro_out[0][255:128])
  );

  xse_sram_256x128 u_count_h1_w0 (
    .clk   (clk),
    .ce    (count_ce[1]),
    .we    (count_we[1]),
    .addr  (count_addr[1]),
    .wdata (count_wr_data[127:0]),
    .rdata (count_macro_out[1][127:0])
  );

  xse_sram_256x128 u_count_h1_w1 (
    .clk   (clk),
    .ce    (count_ce[1]),
    .we    (count_we[1]),
    .addr  (count_addr[1]),
    .wdata (count_wr_data[255:128]),
    .rdata (count_macro_out[1][255:128])
  );

  // --------------------------------------------------------------------------
  // Sign macros
  // --------------------------------------------------------------------------
  logic [31:0] sign_macro_out [2];

  xse_sram_256x32 u_sign_h0 (
    .clk   (clk),
    .ce    (sign_ce[0]),
    .we    (sign_we[0]),
    .addr  (sign_addr[0]),
    .wdata (sign_wr_data),
    .rdata (sign_macro_out[0])
  );

  xse_sram_256x32 u_sign_h1 (
    .clk   (clk),
    .ce    (sign_ce[1]),
    .we    (sign_we[1]),
    .addr  (sign_addr[1]),
    .wdata (sign_wr_data),
    .rdata (sign_macro_out[1])
  );

  // --------------------------------------------------------------------------
  // Read strobes, one cycle behind the pins
  // --------------------------------------------------------------------------
  logic count_read_q [2];
  logic data_read_q  [2][2];
  logic sign_read_q  [2];
  logic flag_read_q;
  logic flag_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        count_read_q[h] <= 1'b0;
        sign_read_q[h]  <= 1'b0;
        for (int b = 0; b < 2; b++) begin
          data_read_q[h][b] <= 1'b0;
        end
      end
      flag_read_q <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        count_read_q[h] <= count_ce[h] && !count_we[h];
        sign_read_q[h]  <= sign_ce[h] && !sign_we[h];
        for (int b = 0; b < 2; b++) begin
          data_read_q[h][b] <= data_ce[h][b] && !data_we[h][b];
        end
      end
      flag_read_q <= flag_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_rd_en) begin
      flag_half_q <= flag_rd_half;
    end
  end

  // --------------------------------------------------------------------------
  // Capture registers at the macro outputs
  // --------------------------------------------------------------------------
  // Each pair has its own gated capture register. A word stays in it until
  // the next read of the pair, which the assembler uses for odd chunks.
  logic [255:0] count_capture [2];
  logic [255:0] data_capture  [2][2];
  logic [31:0]  sign_capture  [2];
  logic         count_capture_clk [2];
  logic         data_capture_clk  [2][2];
  logic         sign_capture_clk  [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [255:0] count_q;
    logic [31:0]  sign_q;

    xse_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_read_q[h]),
      .scan_en   (scan_en),
      .gated_clk (count_capture_clk[h])
    );

    always_ff @(posedge count_capture_clk[h]) begin
      count_q <= count_macro_out[h];
    end

    assign count_capture[h] = count_q;

    xse_clock_gate u_sign_gate (
      .clk       (clk),
      .enable    (sign_read_q[h]),
      .scan_en   (scan_en),
      .gated_clk (sign_capture_clk[h])
    );

    always_ff @(posedge sign_capture_clk[h]) begin
      sign_q <= sign_macro_out[h];
    end

    assign sign_capture[h] = sign_q;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [255:0] data_q;

      xse_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_read_q[h][b]),
        .scan_en   (scan_en),
        .gated_clk (data_capture_clk[h][b])
      );

      always_ff @(posedge data_capture_clk[h][b]) begin
        data_q <= data_macro_out[h][b];
      end

      assign data_capture[h][b] = data_q;
    end
  end

  // Output selects follow the last pair read
  logic       count_select;
  logic [1:0] data_select;
  logic       sign_select;

  always_ff @(posedge clk) begin
    if (count_read_q[0] || count_read_q[1]) begin
      count_select <= count_read_q[1];
    end
    if (data_read_q[0][0] || data_read_q[0][1] || data_read_q[1][0] || data_read_q[1][1]) begin
      data_select <= {data_read_q[1][0] || data_read_q[1][1], data_read_q[0][1] || data_read_q[1][1]};
    end
    if (sign_read_q[0] || sign_read_q[1]) begin
      sign_select <= sign_read_q[1];
    end
  end

  assign count_rd_data = count_capture[count_select];
  assign data_rd_data  = data_capture[data_select[1]][data_select[0]];
  assign sign_rd_data  = sign_capture[sign_select];

  // --------------------------------------------------------------------------
  // Significance flags
  // --------------------------------------------------------------------------
  // Flag 0 opens a packet, so its write also clears the rest of the half.
  // Flags past the packet's run count then read as zero padding.
  logic [255:0] flags [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 256; i++) begin
        if (flag_valid && (flag_half == h[0])) begin
          if (flag_index == i[7:0]) begin
            flags[h][i] <= flag_value;
          end else if (flag_index == 8'd0) begin
            flags[h][i] <= 1'b0;
          end
        end
      end
    end
  end

  logic flag_capture_clk;

  xse_clock_gate u_flag_gate (
    .clk       (clk),
    .enable    (flag_read_q),
    .scan_en   (scan_en),
    .gated_clk (flag_capture_clk)
  );

  always_ff @(posedge flag_capture_clk) begin
    flag_rd_data <= flags[flag_half_q];
  end

endmodule
