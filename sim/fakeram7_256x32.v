// ============================================================================
// fakeram7_256x32.v : simulation model of the 256x32 SRAM macro
// ============================================================================

// The kit's model ORs new data into the old word, so writes are modelled here
// as plain overwrites. Read data is the old word, and unknown after a cycle
// without a read.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
