// ============================================================================
// mac_complex_multiplier.sv - three-multiplier complex product, two stages
// ============================================================================
module mac_complex_multiplier #(
  parameter int FIRST_MULTIPLIER_W   = 17,
  parameter int FIRST_MULTIPLICAND_W = 24,
  parameter int OTHER_MULTIPLIER_W   = 16,
  parameter int OTHER_MULTIPLICAND_W = 25,
  parameter int PRODUCT_W            = 41,
  parameter bit SUBTRACT_SECOND      = 1'b0,
  parameter bit SUBTRACT_THIRD       = 1'b1
) (
  input  logic                            clk,
  input  logic [FIRST_MULTIPLIER_W-1:0]   first_multiplier,
  input  logic [FIRST_MULTIPLICAND_W-1:0] first_multiplicand,
  input  logic [OTHER_MULTIPLIER_W-1:0]   second_multiplier,
  input  logic [OTHER_MULTIPLICAND_W-1:0] second_multiplicand,
  input  logic [OTHER_MULTIPLIER_W-1:0]   third_multiplier,
  input  logic [OTHER_MULTIPLICAND_W-1:0] third_multiplicand,
  output logic [PRODUCT_W-1:0]            real_part,
  output logic [PRODUCT_W-1:0]            imag_part
);

  // real_part = k1 -/+ k3, imag_part = k1 +/- k2

  // ==========================================================================
  // Stage 1: partial product trees
  // ==========================================================================
  logic [PRODUCT_W-1:0] first_sum;
  logic [PRODUCT_W-1:0] first_carry;
  logic [PRODUCT_W-1:0] second_sum;
  logic [PRODUCT_W-1:0] second_carry;
  logic [PRODUCT_W-1:0] third_sum;
  logic [PRODUCT_W-1:0] third_carry;

  mac_booth_multiplier #(
    .MULTIPLIER_W   (FIRST_MULTIPLIER_W),
    .MULTIPLICAND_W (FIRST_MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W)
  ) u_first (
    .clk           (clk),
    .multiplier    (first_multiplier),
    .multiplicand  (first_multiplicand),
    .product_sum   (first_sum),
    .product_carry (first_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (OTHER_MULTIPLIER_W),
    .MULTIPLICAND_W (OTHER_MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W)
  ) u_second (
    .clk           (clk),
    .multiplier    (second_multiplier),
    .multiplicand  (second_multiplicand),
    .product_sum   (second_sum),
    .product_carry (second_carry)
  );

  mac_booth_multiplier #(
    .MULTIPLIER_W   (OTHER_MULTIPLIER_W),
    .MULTIPLICAND_W (OTHER_MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W)
  ) u_third (
    .clk           (clk),
    .multiplier    (third_multiplier),
    .multiplicand  (third_multiplicand),
    .product_sum   (third_sum),
    .product_carry (third_carry)
  );

  // ==========================================================================
  // Stage 2: 4:2 compression and final adders
  // ==========================================================================
  // A subtraction inverts both rows of its product. The two missing ones go
  // into the empty bit 0 of the two carry rows.
  localparam logic [PRODUCT_W-1:0] REAL_ONE = PRODUCT_W'(SUBTRACT_THIRD);
  localparam logic [PRODUCT_W-1:0] IMAG_ONE = PRODUCT_W'(SUBTRACT_SECOND);

  logic [PRODUCT_W-1:0] second_sum_term;
  logic [PRODUCT_W-1:0] second_carry_term;
  logic [PRODUCT_W-1:0] third_sum_term;
  logic [PRODUCT_W-1:0] third_carry_term;
  logic [PRODUCT_W-1:0] real_sum_1;
  logic [PRODUCT_W-1:0] real_carry_1;
  logic [PRODUCT_W-1:0] real_sum_2;
  logic [PRODUCT_W-1:0] real_carry_2;
  logic [PRODUCT_W-1:0] imag_sum_1;
  logic [PRODUCT_W-1:0] imag_carry_1;
  logic [PRODUCT_W-1:0] imag_sum_2;
  logic [PRODUCT_W-1:0] imag_carry_2;

  assign second_sum_term   = SUBTRACT_SECOND ? ~second_sum : second_sum;
  assign second_carry_term = SUBTRACT_SECOND ? ~second_carry : second_carry;
  assign third_sum_term    = SUBTRACT_THIRD ? ~third_sum : third_sum;
  assign third_carry_term  = SUBTRACT_THIRD ? ~third_carry : third_carry;

  // real part
  assign real_sum_1   = first_sum ^ first_carry ^ third_sum_term;
  assign real_carry_1 = (((first_sum & first_carry) | (first_sum & third_sum_term) | (first_carry & third_sum_term)) << 1) | REAL_ONE;
  assign real_sum_2   = real_sum_1 ^ real_carry_1 ^ third_carry_term;
  assign real_carry_2 = (((real_sum_1 & real_carry_1) | (real_sum_1 & third_carry_term) | (real_carry_1 & third_carry_term)) << 1) | REAL_ONE;

  // imaginary part
  assign imag_sum_1   = first_sum ^ first_carry ^ second_sum_term;
  assign imag_carry_1 = (((first_sum & first_carry) | (first_sum & second_sum_term) | (first_carry & second_sum_term)) << 1) | IMAG_ONE;
  assign imag_sum_2   = imag_sum_1 ^ imag_carry_1 ^ second_carry_term;
  assign imag_carry_2 = (((imag_sum_1 & imag_carry_1) | (imag_sum_1 & second_carry_term) | (imag_carry_1 & second_carry_term)) << 1) | IMAG_ONE;

  always_ff @(posedge clk) begin
    real_part <= real_sum_2 + real_carry_2;
    imag_part <= imag_sum_2 + imag_carry_2;
  end

endmodule
