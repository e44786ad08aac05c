// ============================================================================
// clock_divider.sv : AXI4-Lite clock from the core clock
// ============================================================================

module clock_divider (
  input  logic clk,
  input  logic axi_clk_en,
  input  logic test_mode,
  output logic axi_clk
);

  // The enable comes from the chip clock controller, so no state is kept here
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (axi_clk_en),
    .test_mode (test_mode),
    .gated_clk (axi_clk)
  );

endmodule
