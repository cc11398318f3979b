// ============================================================================
// clock_mux.sv - glitch-free mux of clk_w and clk_n
// ============================================================================
// Pins named by the constraints:
//   u_clock_mux/u_clk_out/X            clk_core is created here
//   u_clock_mux/u_clk_out/S            scan_mode
//   u_clock_mux/u_gate_w/u_cell/GATE   case analysis, 1 in func_w, 0 in func_n
//   u_clock_mux/u_gate_n/u_cell/GATE   case analysis, 0 in func_w, 1 in func_n
module clock_mux (
  input  logic clk_w,
  input  logic clk_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic select,
  output logic clk_core,
  output logic w_on,
  output logic n_on
);

  // Side N reset
  logic side_n_rst_n;

  reset_sync u_reset_n (
    .clk       (clk_n),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (side_n_rst_n)
  );

  // Side states
  // The select must stay put until a handover has ended, which the ring
  // ensures by answering NOT_READY while the core reports switching. A
  // reset asks for W at once, before the MODE flop has seen it, so clk_core
  // runs on clk_w during the reset. Side W has no reset because turning it
  // on asynchronously could overlap the last pulse of side N.
  logic choose_n;
  logic request_w;
  logic request_n;

  assign choose_n = select & rst_n;
  assign request_w = ~choose_n & ~n_on;
  assign request_n = choose_n & ~w_on;

  sync_2ff u_sync_w (
    .clk   (clk_w),
    .rst_n (1'b1),
    .d     (request_w),
    .q     (w_on)
  );

  sync_2ff u_sync_n (
    .clk   (clk_n),
    .rst_n (side_n_rst_n),
    .d     (request_n),
    .q     (n_on)
  );

  // Gates
  logic gated_w;
  logic gated_n;

  clock_gate u_gate_w (
    .clk       (clk_w),
    .enable    (w_on),
    .gated_clk (gated_w)
  );

  clock_gate u_gate_n (
    .clk       (clk_n),
    .enable    (n_on),
    .gated_clk (gated_n)
  );

  // Combine
  // The large inverters load the gates so that rise and fall delays
  // through the mux stay within 20 ps of each other at every corner,
  // which keeps the 3.571 ns phases of clk_w above the 3.5 ns minimum.
  logic gated_w_b;
  logic gated_n_b;
  logic combined;

  sg13g2_inv_16 u_inv_w (
    .Y (gated_w_b),
    .A (gated_w)
  );

  sg13g2_inv_16 u_inv_n (
    .Y (gated_n_b),
    .A (gated_n)
  );

  sg13g2_nand2_2 u_nand (
    .Y (combined),
    .A (gated_w_b),
    .B (gated_n_b)
  );

  // Test mux
  sg13g2_mux2_2 u_clk_out (
    .X  (clk_core),
    .A0 (combined),
    .A1 (scan_clk),
    .S  (scan_mode)
  );

endmodule
