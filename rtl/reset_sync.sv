// ============================================================================
// reset_sync.sv - reset release synchronizer with scan bypass
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift drives the resets straight from the pin
  assign reset_n = scan_mode ? rst_n : released;

endmodule
