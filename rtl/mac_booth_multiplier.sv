// ============================================================================
// mac_booth_multiplier.sv - radix-4 Booth multiplier, carry-save output
// ============================================================================
module mac_booth_multiplier #(
  parameter int MULTIPLIER_W   = 16,
  parameter int MULTIPLICAND_W = 24,
  parameter int PRODUCT_W      = MULTIPLIER_W + MULTIPLICAND_W,
  parameter bit REGISTERED     = 1'b1
) (
  input  logic                      clk,
  input  logic [MULTIPLIER_W-1:0]   multiplier,
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  output logic [PRODUCT_W-1:0]      product_sum,
  output logic [PRODUCT_W-1:0]      product_carry
);

  // ==========================================================================
  // Tree geometry
  // ==========================================================================
  localparam int DIGITS    = (MULTIPLIER_W + 1) / 2;
  localparam int PARTIAL_W = MULTIPLICAND_W + 1;
  localparam int ROWS      = DIGITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Each partial product carries its sign as an inverted top bit. The
  // constant row takes back the offset that this adds, so that no row needs
  // sign extension.
  function automatic logic [PRODUCT_W-1:0] offset_row();
    logic [PRODUCT_W-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_W'(1) << (PARTIAL_W - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_W-1:0] OFFSET = offset_row();

  // ==========================================================================
  // Booth recoding and partial products
  // ==========================================================================
  logic [2*DIGITS:0]    recoded;
  logic [DIGITS-1:0]    negative;
  logic [PRODUCT_W-1:0] partial_rows [ROWS];

  assign recoded = {(2 * DIGITS)'(signed'(multiplier)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]           triplet;
    logic                 select_one;
    logic                 select_two;
    logic [PARTIAL_W-1:0] magnitude;
    logic [PARTIAL_W-1:0] partial;
    logic [PRODUCT_W-1:0] row;

    assign triplet    = recoded[2*digit +: 3];
    assign select_one = triplet[0] ^ triplet[1];
    assign select_two = (triplet == 3'b100) | (triplet == 3'b011);
    assign negative[digit] = triplet[2];

    always_comb begin
      magnitude = '0;
      if (select_one) begin
        magnitude = {multiplicand[MULTIPLICAND_W-1], multiplicand};
      end
      if (select_two) begin
        magnitude = {multiplicand, 1'b0};
      end
    end

    assign partial = magnitude ^ {PARTIAL_W{triplet[2]}};
    assign row     = PRODUCT_W'({~partial[PARTIAL_W-1], partial[PARTIAL_W-2:0]}) << (2 * digit);

    // negate bit of the previous digit in the free slot below this row
    if (digit == 0) begin : g_first
      assign partial_rows[digit] = row;
    end else begin : g_next
      assign partial_rows[digit] = row | (PRODUCT_W'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign partial_rows[DIGITS] = OFFSET | (PRODUCT_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level - 1);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(level);

    logic [PRODUCT_W-1:0] source [ROWS];
    logic [PRODUCT_W-1:0] rows   [ROWS];

    if (level == 1) begin : g_from_partials
      assign source = partial_rows;
    end else begin : g_from_level
      assign source = g_level[level-1].rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_W-1:0] first;
      logic [PRODUCT_W-1:0] second;
      logic [PRODUCT_W-1:0] third;

      assign first  = source[3*group];
      assign second = source[3*group+1];
      assign third  = source[3*group+2];
      assign rows[2*group]   = first ^ second ^ third;
      assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign rows[2*GROUPS+rest] = source[3*GROUPS+rest];
    end

    for (genvar spare = NEXT; spare < ROWS; spare++) begin : g_spare
      assign rows[spare] = '0;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  // Without the register the rows go on to a reader that adds more of them
  // in the same stage.
  if (REGISTERED) begin : g_register
    always_ff @(posedge clk) begin
      product_sum   <= g_level[LEVELS].rows[0];
      product_carry <= g_level[LEVELS].rows[1];
    end
  end else begin : g_direct
    logic unused;

    assign product_sum   = g_level[LEVELS].rows[0];
    assign product_carry = g_level[LEVELS].rows[1];
    assign unused        = clk;
  end

endmodule
