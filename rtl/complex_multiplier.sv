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

  logic [29:0] first;
  logic [29:0] second;
  logic [29:0] third;
  logic [29:0] sum_i;
  logic [29:0] sum_q;

  // Products modulo 2^30. Higher bits never reach the rounded result.
  always_ff @(posedge clk) begin
    first  <= 30'(value_sum) * 30'(twiddle_cos);
    second <= 30'(value_i) * 30'(twiddle_diff);
    third  <= 30'(value_q) * 30'(twiddle_sum);
  end

  // Re = c (i + q) - q (c + s), Im = c (i + q) + i (s - c), rounded at bit 14
  assign sum_i = first - third + 30'd8192;
  assign sum_q = first + second + 30'd8192;

  always_ff @(posedge clk) begin
    product_i <= 16'(sum_i >> 14);
    product_q <= 16'(sum_q >> 14);
  end

endmodule
