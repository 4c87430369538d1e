// ============================================================================
// xse_sign_fifo.sv : sign prefetch FIFO, 184 words of 32 bits
// ============================================================================

module xse_sign_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Drain start
  input  logic         start,
  input  logic [7:0]   start_words,

  // Sign macro read
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [31:0]  rd_data,

  // Chunk take
  input  logic         take,
  input  logic [2:0]   take_words,
  output logic [7:0]   available,
  output logic [127:0] chunk
);

  localparam int ROWS  = 46;
  localparam int WORDS = ROWS * 4;

  // --------------------------------------------------------------------------
  // Prefetch reads
  // --------------------------------------------------------------------------
  // A drain starts only after the previous one has taken every word, so the
  // counters are already zero at a start and only the read count is loaded.
  // reserved counts words read or in flight and not yet taken, and bounds the
  // reads to the free slots.
  logic [7:0] words_to_read;
  logic [7:0] reserved;
  logic       read_issue;
  logic [2:0] taken;

  assign read_issue = (words_to_read != 8'd0) && (reserved != 8'(WORDS));
  assign taken      = take ? take_words : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_to_read <= 8'd0;
      reserved      <= 8'd0;
      rd_en         <= 1'b0;
    end else begin
      rd_en    <= read_issue;
      reserved <= reserved + 8'(read_issue) - 8'(taken);
      if (start) begin
        words_to_read <= start_words;
      end else begin
        words_to_read <= words_to_read - 8'(read_issue);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= 8'd0;
    end else if (rd_en) begin
      rd_addr <= rd_addr + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Word availability
  // --------------------------------------------------------------------------
  // A word counts as available one cycle after its read is issued. A chunk
  // taken then reads its row two cycles later, after the word has landed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 8'd0;
    end else begin
      available <= available + 8'(rd_en) - 8'(taken);
    end
  end

  // --------------------------------------------------------------------------
  // Word writes
  // --------------------------------------------------------------------------
  logic            read_q1;
  logic            write_valid;
  logic [ROWS-1:0] write_row;
  logic [3:0]      write_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q1     <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_q1     <= rd_en;
      write_valid <= read_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_row  <= ROWS'(1);
      write_word <= 4'b0001;
    end else if (write_valid) begin
      write_word <= {write_word[2:0], write_word[3]};
      if (write_word[3]) begin
        write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
      end
    end
  end

  logic [31:0] storage [ROWS][4];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar k = 0; k < 4; k++) begin : g_word
      logic        word_clk;
      logic [31:0] word_q;

      xse_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (write_valid && write_row[r] && write_word[k]),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= rd_data;
      end

      assign storage[r][k] = word_q;
    end
  end

  // --------------------------------------------------------------------------
  // Row read
  // --------------------------------------------------------------------------
  logic [ROWS-1:0] read_row;
  logic [ROWS-1:0] issue_row;
  logic [ROWS-1:0] select_row;
  logic            take_q1;
  logic            take_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q1 <= 1'b0;
      take_q2 <= 1'b0;
    end else begin
      take_q1 <= take;
      take_q2 <= take_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_row <= ROWS'(1);
    end else if (take) begin
      read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
    end
    if (take) begin
      issue_row <= read_row;
    end
    if (take_q1) begin
      select_row <= issue_row;
    end
  end

  logic [127:0] row_data;

  always_comb begin
    row_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_data = row_data | ({128{select_row[r]}}
               & {storage[r][3], storage[r][2], storage[r][1], storage[r][0]});
    end
  end

  logic chunk_clk;

  xse_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    (take_q2),
    .scan_en   (scan_en),
    .gated_clk (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= row_data;
  end

endmodule
