// ============================================================================
// xse_reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module xse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;
  logic functional;

  // Assertion is synchronized as well as release, so that the ready and
  // valid outputs gated by rst_out_n change only just after a clock edge and
  // never inside a receiver's setup window.
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Scan controls the reset straight from the pin. The bypass is built from
  // kit cells so that test_mode = 0 cuts the pin's path in the netlist; a
  // synthesized mux took a consensus term that kept the pin on every flop.
  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
