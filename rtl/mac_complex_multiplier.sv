// ============================================================================
// mac_complex_multiplier.sv - four-multiplier complex product, two stages
// ============================================================================
module mac_complex_multiplier #(
  parameter int MULTIPLIER_W   = 16,
  parameter int MULTIPLICAND_W = 24,
  parameter int PRODUCT_W      = 41,
  parameter int LOW_W          = PRODUCT_W,
  parameter bit SUBTRACT_REAL  = 1'b1,
  parameter bit SUBTRACT_IMAG  = 1'b0
) (
  input  logic                      clk,
  input  logic [MULTIPLIER_W-1:0]   multiplier_i,
  input  logic [MULTIPLIER_W-1:0]   multiplier_q,
  input  logic [MULTIPLICAND_W-1:0] multiplicand_i,
  input  logic [MULTIPLICAND_W-1:0] multiplicand_q,
  output logic [PRODUCT_W-1:0]      real_part,
  output logic [PRODUCT_W-1:0]      imag_part
);

  // real_part = a.I b.I -/+ a.Q b.Q, imag_part = a.I b.Q +/- a.Q b.I, with a
  // the multiplier and b the multiplicand. No operand needs a pre-adder, so
  // the operands can come straight from the registers that select them.

  // ==========================================================================
  // Stage 1: partial product trees and the first carry-save row
  // ==========================================================================
  logic [PRODUCT_W-1:0] real_first_sum;
  logic [PRODUCT_W-1:0] real_first_carry;
  logic [PRODUCT_W-1:0] real_second_sum;
  logic [PRODUCT_W-1:0] real_second_carry;
  logic [PRODUCT_W-1:0] imag_first_sum;
  logic [PRODUCT_W-1:0] imag_first_carry;
  logic [PRODUCT_W-1:0] imag_second_sum;
  logic [PRODUCT_W-1:0] imag_second_carry;

  mac_booth_multiplier #(
    .MULTIPLIER_W   (MULTIPLIER_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W),
    .REGISTERED     (1'b0)
  ) u_real_first (
    .clk           (clk),
    .multiplier    (multiplier_i),
    .multiplicand  (multiplicand_i),
    .product_sum   (real_first_sum),
    .product_carry (real_first_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (MULTIPLIER_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W),
    .REGISTERED     (1'b0)
  ) u_real_second (
    .clk           (clk),
    .multiplier    (multiplier_q),
    .multiplicand  (multiplicand_q),
    .product_sum   (real_second_sum),
    .product_carry (real_second_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (MULTIPLIER_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W),
    .REGISTERED     (1'b0)
  ) u_imag_first (
    .clk           (clk),
    .multiplier    (multiplier_i),
    .multiplicand  (multiplicand_q),
    .product_sum   (imag_first_sum),
    .product_carry (imag_first_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (MULTIPLIER_W),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W),
    .REGISTERED     (1'b0)
  ) u_imag_second (
    .clk           (clk),
    .multiplier    (multiplier_q),
    .multiplicand  (multiplicand_i),
    .product_sum   (imag_second_sum),
    .product_carry (imag_second_carry)
  );

  // A subtraction inverts both rows of its product. The two missing ones go
  // into the empty bit 0 of the two carry rows.
  localparam logic [PRODUCT_W-1:0] REAL_ONE = PRODUCT_W'(SUBTRACT_REAL);
  localparam logic [PRODUCT_W-1:0] IMAG_ONE = PRODUCT_W'(SUBTRACT_IMAG);

  logic [PRODUCT_W-1:0] real_second_sum_term;
  logic [PRODUCT_W-1:0] real_second_carry_term;
  logic [PRODUCT_W-1:0] imag_second_sum_term;
  logic [PRODUCT_W-1:0] imag_second_carry_term;

  assign real_second_sum_term   = SUBTRACT_REAL ? ~real_second_sum : real_second_sum;
  assign real_second_carry_term = SUBTRACT_REAL ? ~real_second_carry : real_second_carry;
  assign imag_second_sum_term   = SUBTRACT_IMAG ? ~imag_second_sum : imag_second_sum;
  assign imag_second_carry_term = SUBTRACT_IMAG ? ~imag_second_carry : imag_second_carry;

  // Six rows are registered, fewer than the eight the products leave
  logic [PRODUCT_W-1:0] real_sum_1;
  logic [PRODUCT_W-1:0] real_carry_1;
  logic [PRODUCT_W-1:0] real_rest;
  logic [PRODUCT_W-1:0] imag_sum_1;
  logic [PRODUCT_W-1:0] imag_carry_1;
  logic [PRODUCT_W-1:0] imag_rest;

  always_ff @(posedge clk) begin
    real_sum_1   <= real_first_sum ^ real_first_carry ^ real_second_sum_term;
    real_carry_1 <= (((real_first_sum & real_first_carry) | (real_first_sum & real_second_sum_term) | (real_first_carry & real_second_sum_term)) << 1) | REAL_ONE;
    real_rest    <= real_second_carry_term;
    imag_sum_1   <= imag_first_sum ^ imag_first_carry ^ imag_second_sum_term;
    imag_carry_1 <= (((imag_first_sum & imag_first_carry) | (imag_first_sum & imag_second_sum_term) | (imag_first_carry & imag_second_sum_term)) << 1) | IMAG_ONE;
    imag_rest    <= imag_second_carry_term;
  end

  // ==========================================================================
  // Stage 2: second carry-save row and final adders
  // ==========================================================================
  logic [PRODUCT_W-1:0] real_sum_2;
  logic [PRODUCT_W-1:0] real_carry_2;
  logic [PRODUCT_W-1:0] imag_sum_2;
  logic [PRODUCT_W-1:0] imag_carry_2;

  assign real_sum_2   = real_sum_1 ^ real_carry_1 ^ real_rest;
  assign real_carry_2 = (((real_sum_1 & real_carry_1) | (real_sum_1 & real_rest) | (real_carry_1 & real_rest)) << 1) | REAL_ONE;
  assign imag_sum_2   = imag_sum_1 ^ imag_carry_1 ^ imag_rest;
  assign imag_carry_2 = (((imag_sum_1 & imag_carry_1) | (imag_sum_1 & imag_rest) | (imag_carry_1 & imag_rest)) << 1) | IMAG_ONE;

  // With LOW_W below PRODUCT_W the upper bits leave the register in
  // carry-save form with the carry of the lower ones, and are added at the
  // output, in the reader's stage.
  if (LOW_W < PRODUCT_W) begin : g_split
    localparam int HIGH_W = PRODUCT_W - LOW_W;

    logic [LOW_W:0]    real_low;
    logic [LOW_W:0]    imag_low;
    logic [HIGH_W-1:0] real_high_sum;
    logic [HIGH_W-1:0] real_high_carry;
    logic [HIGH_W-1:0] imag_high_sum;
    logic [HIGH_W-1:0] imag_high_carry;

    always_ff @(posedge clk) begin
      real_low        <= (LOW_W + 1)'(real_sum_2[LOW_W-1:0]) + (LOW_W + 1)'(real_carry_2[LOW_W-1:0]);
      imag_low        <= (LOW_W + 1)'(imag_sum_2[LOW_W-1:0]) + (LOW_W + 1)'(imag_carry_2[LOW_W-1:0]);
      real_high_sum   <= real_sum_2[PRODUCT_W-1:LOW_W];
      real_high_carry <= real_carry_2[PRODUCT_W-1:LOW_W];
      imag_high_sum   <= imag_sum_2[PRODUCT_W-1:LOW_W];
      imag_high_carry <= imag_carry_2[PRODUCT_W-1:LOW_W];
    end

    assign real_part = {real_high_sum + real_high_carry + HIGH_W'(real_low[LOW_W]), real_low[LOW_W-1:0]};
    assign imag_part = {imag_high_sum + imag_high_carry + HIGH_W'(imag_low[LOW_W]), imag_low[LOW_W-1:0]};
  end else begin : g_whole
    always_ff @(posedge clk) begin
      real_part <= real_sum_2 + real_carry_2;
      imag_part <= imag_sum_2 + imag_carry_2;
    end
  end

endmodule
