// ============================================================================
// xse_delay.sv : fixed delay line for control alignment
// ============================================================================

module xse_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= in;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign out = stage[DEPTH-1];

endmodule
