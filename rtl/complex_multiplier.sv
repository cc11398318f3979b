// ============================================================================
// complex_multiplier.sv - twiddle product with three multipliers
// ============================================================================
module complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] value_i,
  input  logic signed [15:0] value_q,
  input  logic signed [16:0] value_sum,
  input  logic signed [15:0] twiddle_cos,
  input  logic signed [15:0] twiddle_diff,
  input  logic signed [15:0] twiddle_sum,
  output logic signed [15:0] product_i,
  output logic signed [15:0] product_q
);

  // Each product is split at bit 8 of the twiddle, so that the multiplier
  // spans this register and the output logic.
  logic signed [24:0] first_high;
  logic signed [24:0] first_low;
  logic signed [23:0] second_high;
  logic signed [23:0] second_low;
  logic signed [23:0] third_high;
  logic signed [23:0] third_low;

  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  // Partial products
  always_ff @(posedge clk) begin
    first_high  <= value_sum * $signed(twiddle_cos[15:8]);
    first_low   <= value_sum * $signed({1'b0, twiddle_cos[7:0]});
    second_high <= value_i * $signed(twiddle_diff[15:8]);
    second_low  <= value_i * $signed({1'b0, twiddle_diff[7:0]});
    third_high  <= value_q * $signed(twiddle_sum[15:8]);
    third_low   <= value_q * $signed({1'b0, twiddle_sum[7:0]});
  end

  // Re = c (i + q) - q (c + s), Im = c (i + q) + i (s - c), rounded at bit 14
  assign sum_i = (32'(first_high) <<< 8) + 32'(first_low) - (32'(third_high) <<< 8) - 32'(third_low) + 32'sd8192;
  assign sum_q = (32'(first_high) <<< 8) + 32'(first_low) + (32'(second_high) <<< 8) + 32'(second_low) + 32'sd8192;

  assign product_i = sum_i[29:14];
  assign product_q = sum_q[29:14];

endmodule
