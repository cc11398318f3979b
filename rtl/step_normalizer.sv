// ============================================================================
// step_normalizer.sv - smoothed bin power and step exponent
// ============================================================================
module step_normalizer
  import triangulum_pkg::*;
(
  input  logic        clk,
  input  logic        capture,
  input  logic [31:0] x_word,
  input  logic [31:0] power_word,
  input  logic [3:0]  x_exponent,
  input  logic [4:0]  nmin,
  output logic [4:0]  step_log,
  output logic [31:0] power_new
);

  // ==========================================================================
  // Bin operands
  // ==========================================================================
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [31:0] power;

  always_ff @(posedge clk) begin
    if (capture) begin
      x_i   <= x_word[31:16];
      x_q   <= x_word[15:0];
      power <= power_word;
    end
  end

  // ==========================================================================
  // Step exponent
  // ==========================================================================
  logic [4:0] power_log;

  always_comb begin
    power_log = '0;
    for (int position = 0; position < 32; position++) begin
      if (power[position]) begin
        power_log = 5'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    step_log <= (power_log > nmin) ? power_log : nmin;
  end

  // ==========================================================================
  // Instantaneous power
  // ==========================================================================
  logic [31:0] square_i_sum;
  logic [31:0] square_i_carry;
  logic [31:0] square_q_sum;
  logic [31:0] square_q_carry;

  mac_booth_multiplier #(
    .MULTIPLIER_W   (16),
    .MULTIPLICAND_W (16),
    .PRODUCT_W      (32)
  ) u_square_i (
    .clk           (clk),
    .multiplier    (x_i),
    .multiplicand  (x_i),
    .product_sum   (square_i_sum),
    .product_carry (square_i_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (16),
    .MULTIPLICAND_W (16),
    .PRODUCT_W      (32)
  ) u_square_q (
    .clk           (clk),
    .multiplier    (x_q),
    .multiplicand  (x_q),
    .product_sum   (square_q_sum),
    .product_carry (square_q_carry)
  );

  // pw is below 2^32, so the sum modulo 2^32 is exact
  logic [31:0] save_sum;
  logic [31:0] save_carry;
  logic [31:0] level_sum;
  logic [31:0] level_carry;
  logic [31:0] power_now;

  assign save_sum    = square_i_sum ^ square_i_carry ^ square_q_sum;
  assign save_carry  = ((square_i_sum & square_i_carry) | (square_i_sum & square_q_sum) | (square_i_carry & square_q_sum)) << 1;
  assign level_sum   = save_sum ^ save_carry ^ square_q_carry;
  assign level_carry = ((save_sum & save_carry) | (save_sum & square_q_carry) | (save_carry & square_q_carry)) << 1;

  always_ff @(posedge clk) begin
    power_now <= level_sum + level_carry;
  end

  // ==========================================================================
  // Scaled power
  // ==========================================================================
  // pt = pw * 2^(2 ex - 16) as one right shift of pw * 2^16 by 32 - 2 ex
  logic [5:0]  target_shift;
  logic [47:0] target_wide;
  logic [31:0] target;

  assign target_shift = 6'd32 - {1'b0, x_exponent, 1'b0};
  assign target_wide  = {power_now, 16'd0} >> target_shift;

  always_ff @(posedge clk) begin
    target <= (target_wide[47:32] != '0) ? '1 : target_wide[31:0];
  end

  // ==========================================================================
  // Smoothing
  // ==========================================================================
  logic [31:0] power_held [5:7];
  logic [32:0] smoothed;

  always_ff @(posedge clk) begin
    power_held[5] <= power;
    power_held[6] <= power_held[5];
    power_held[7] <= power_held[6];
  end

  assign smoothed = 33'(power_held[7]) - 33'(power_held[7] >> POWER_SMOOTH) + 33'(target >> POWER_SMOOTH);

  always_ff @(posedge clk) begin
    power_new <= smoothed[32] ? '1 : smoothed[31:0];
  end

endmodule
