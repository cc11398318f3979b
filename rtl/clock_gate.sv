// ============================================================================
// clock_gate.sv - integrated clock gate of the kit
// ============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_cell (
    .GCLK (gated_clk),
    .CLK  (clk),
    .GATE (enable)
  );

endmodule
