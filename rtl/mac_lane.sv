// ============================================================================
// mac_lane.sv - filter and update lane of the MAC pass
// ============================================================================
module mac_lane
  import triangulum_pkg::*;
#(
  parameter bit PAIRED_FILTER = 1'b0
) (
  input  logic        clk,

  // Operand registers
  input  logic [31:0] x_word,
  input  logic [31:0] xg_word,
  input  logic [47:0] w_word,
  input  logic [47:0] pair_w_word,
  input  logic [3:0]  x_exponent,
  input  logic [3:0]  xg_exponent,

  // Shared bin operands
  input  logic [15:0] error_i,
  input  logic [15:0] error_q,
  input  logic [4:0]  step_log,
  input  logic [24:0] correction_i,
  input  logic [24:0] correction_q,

  // Pass settings
  input  logic [3:0]  error_exponent,
  input  logic [3:0]  mu,
  input  logic        update_enable,

  // The correction applies to the tap in the scaling stage
  input  logic        correction_apply,

  // Filter terms
  output logic [33:0] term_i,
  output logic [33:0] term_q,
  output logic [33:0] pair_term_i,
  output logic [33:0] pair_term_q,

  // Updated coefficient and the paired coefficient as read
  output logic [47:0] update_word,
  output logic [47:0] pair_word,

  // Write-back word
  output logic [47:0] write_word
);

  localparam logic signed [7:0] MAX_LEFT  = 8'sd8;
  localparam logic signed [7:0] MAX_RIGHT = 8'sd34;

  // ==========================================================================
  // Exponents
  // ==========================================================================
  localparam int FIRST_STAGE = 4;

  logic [3:0] x_exponent_held  [FIRST_STAGE:5];
  logic [3:0] xg_exponent_held [FIRST_STAGE:5];

  always_ff @(posedge clk) begin
    x_exponent_held[FIRST_STAGE]  <= x_exponent;
    x_exponent_held[5]            <= x_exponent_held[FIRST_STAGE];
    xg_exponent_held[FIRST_STAGE] <= xg_exponent;
    xg_exponent_held[5]           <= xg_exponent_held[FIRST_STAGE];
  end

  // ==========================================================================
  // Complex products
  // ==========================================================================
  // The operand words are registers of the pass, selected in the cycle
  // before, and go to the partial products as they are.
  logic [40:0] filter_real;
  logic [40:0] filter_imag;

  // Only the filter term reads bits 40:33, a stage later
  mac_complex_multiplier #(
    .MULTIPLIER_W   (16),
    .MULTIPLICAND_W (24),
    .PRODUCT_W      (41),
    .LOW_W          (33),
    .SUBTRACT_REAL  (1'b1),
    .SUBTRACT_IMAG  (1'b0)
  ) u_filter_product (
    .clk            (clk),
    .multiplier_i   (x_word[31:16]),
    .multiplier_q   (x_word[15:0]),
    .multiplicand_i (w_word[47:24]),
    .multiplicand_q (w_word[23:0]),
    .real_part      (filter_real),
    .imag_part      (filter_imag)
  );

  // gradient: conj(xg) * e
  logic [32:0] gradient_real;
  logic [32:0] gradient_imag;

  if (PAIRED_FILTER) begin : g_paired
    // The gradient product takes the widths of the filter product, so that a
    // filter-only pass can use it for the paired partition, whose x comes on
    // the error inputs. An update pass gets xg in place of the paired
    // coefficient and e with its parts exchanged (e.Q on error_i, e.I on
    // error_q), so the product returns gq as its real part and gr as its
    // imaginary part.
    logic        pair_enable;
    logic [47:0] pair_held [5:7];
    logic [40:0] second_real;
    logic [40:0] second_imag;
    (* keep *)
    logic [4:0]  pair_shift_i;
    (* keep *)
    logic [4:0]  pair_shift_q;
    logic        unused;

    assign pair_enable = ~update_enable;
    assign unused      = ^xg_word;

    // The paired word goes to the monitor as read, and as zero in an update
    // pass, where the monitor sees one partition a cycle.
    always_ff @(posedge clk) begin
      pair_held[5] <= pair_enable ? pair_w_word : '0;
      pair_held[6] <= pair_held[5];
      pair_held[7] <= pair_held[6];
      pair_word    <= pair_held[7];
    end

    // Only the paired term reads bits 40:33, a stage later
    mac_complex_multiplier #(
      .MULTIPLIER_W   (16),
      .MULTIPLICAND_W (24),
      .PRODUCT_W      (41),
      .LOW_W          (33),
      .SUBTRACT_REAL  (1'b1),
      .SUBTRACT_IMAG  (1'b0)
    ) u_gradient_product (
      .clk            (clk),
      .multiplier_i   (error_i),
      .multiplier_q   (error_q),
      .multiplicand_i (pair_w_word[47:24]),
      .multiplicand_q (pair_w_word[23:0]),
      .real_part      (second_real),
      .imag_part      (second_imag)
    );

    // The gradient fits in 33 bits, so the low bits of the wide sum are exact
    assign gradient_real = second_imag[32:0];
    assign gradient_imag = second_real[32:0];

    // The paired term is zero in an update pass, so the filter sum can
    // always add it. Each part keeps its own copy of the shift amount.
    always_ff @(posedge clk) begin
      pair_shift_i <= 5'(FILTER_ALIGN) - 5'(xg_exponent_held[5]);
      pair_shift_q <= 5'(FILTER_ALIGN) - 5'(xg_exponent_held[5]);
      if (pair_enable) begin
        pair_term_i <= 34'(signed'(second_real) >>> pair_shift_i);
        pair_term_q <= 34'(signed'(second_imag) >>> pair_shift_q);
      end else begin
        pair_term_i <= '0;
        pair_term_q <= '0;
      end
    end
  end else begin : g_single
    logic unused;

    mac_complex_multiplier #(
      .MULTIPLIER_W   (16),
      .MULTIPLICAND_W (16),
      .PRODUCT_W      (33),
      .SUBTRACT_REAL  (1'b0),
      .SUBTRACT_IMAG  (1'b1)
    ) u_gradient_product (
      .clk            (clk),
      .multiplier_i   (xg_word[31:16]),
      .multiplier_q   (xg_word[15:0]),
      .multiplicand_i (error_i),
      .multiplicand_q (error_q),
      .real_part      (gradient_real),
      .imag_part      (gradient_imag)
    );

    assign pair_term_i = '0;
    assign pair_term_q = '0;
    assign pair_word   = '0;
    assign unused      = ^pair_w_word;
  end

  // ==========================================================================
  // Coefficient delay to the update adder
  // ==========================================================================
  logic [47:0] w_held [5:7];

  always_ff @(posedge clk) begin
    w_held[5] <= w_word;
    w_held[6] <= w_held[5];
    w_held[7] <= w_held[6];
  end

  // ==========================================================================
  // Step shift
  // ==========================================================================
  // sh = exg + ee + 5 - MU - n(f) becomes one right shift of g * 2^9. Each
  // part keeps its own copy of the amount to halve the fan-out, and the
  // keep attribute stops synthesis from joining the two equal registers.
  logic signed [7:0] step_shift;
  logic [5:0]        right_shift_next;
  (* keep *)
  logic [5:0]        right_shift_i;
  (* keep *)
  logic [5:0]        right_shift_q;

  assign step_shift = 8'(xg_exponent_held[5]) + 8'(error_exponent) + 8'(GRAD_OFFSET) - 8'(mu) - 8'(step_log);

  always_comb begin
    if (step_shift > MAX_LEFT) begin
      right_shift_next = 6'd0;
    end else if (step_shift < -MAX_RIGHT) begin
      right_shift_next = 6'(MAX_LEFT + MAX_RIGHT);
    end else begin
      right_shift_next = 6'(MAX_LEFT - step_shift);
    end
  end

  always_ff @(posedge clk) begin
    right_shift_i <= right_shift_next;
    right_shift_q <= right_shift_next;
  end

  // ==========================================================================
  // Filter alignment
  // ==========================================================================
  // One copy of the shift amount for each part, as for the step shift
  (* keep *)
  logic [4:0] filter_shift_i;
  (* keep *)
  logic [4:0] filter_shift_q;

  always_ff @(posedge clk) begin
    filter_shift_i <= 5'(FILTER_ALIGN) - 5'(x_exponent_held[5]);
    filter_shift_q <= 5'(FILTER_ALIGN) - 5'(x_exponent_held[5]);
    term_i         <= 34'(signed'(filter_real) >>> filter_shift_i);
    term_q         <= 34'(signed'(filter_imag) >>> filter_shift_q);
  end

  // ==========================================================================
  // Gradient scaling
  // ==========================================================================
  // Bit 0 of the shifted word is the rounding bit of round_shift. The floor
  // is clamped to 27 bits, which leaves every saturated sum unchanged.
  logic signed [42:0] scaled_i;
  logic signed [42:0] scaled_q;
  logic signed [41:0] floor_i;
  logic signed [41:0] floor_q;
  logic [26:0]        delta_i;
  logic [26:0]        delta_q;
  logic               round_i;
  logic               round_q;
  logic [24:0]        correction_i_applied;
  logic [24:0]        correction_q_applied;

  assign scaled_i = signed'({gradient_real[32], gradient_real, 9'd0}) >>> right_shift_i;
  assign scaled_q = signed'({gradient_imag[32], gradient_imag, 9'd0}) >>> right_shift_q;
  assign floor_i  = scaled_i[42:1];
  assign floor_q  = scaled_q[42:1];

  function automatic logic [26:0] clamp27(input logic signed [41:0] value);
    if (value[41:26] == {16{value[41]}}) begin
      return value[26:0];
    end
    return value[41] ? {1'b1, 26'd0} : {1'b0, {26{1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    delta_i <= clamp27(floor_i);
    delta_q <= clamp27(floor_q);
    round_i <= scaled_i[0];
    round_q <= scaled_q[0];
    if (correction_apply) begin
      correction_i_applied <= correction_i;
      correction_q_applied <= correction_q;
    end else begin
      correction_i_applied <= '0;
      correction_q_applied <= '0;
    end
  end

  // ==========================================================================
  // Coefficient update
  // ==========================================================================
  // w + dw + round - corr, one carry-save row and the adder's carry-in
  function automatic logic [23:0] update_part(input logic [23:0] coefficient, input logic [26:0] delta,
                                              input logic round, input logic [24:0] correction);
    logic [27:0] row_w;
    logic [27:0] row_delta;
    logic [27:0] row_correction;
    logic [27:0] save_sum;
    logic [27:0] save_carry;
    logic [27:0] total;
    row_w          = 28'(signed'(coefficient));
    row_delta      = 28'(signed'(delta));
    row_correction = ~28'(signed'(correction));
    save_sum       = row_w ^ row_delta ^ row_correction;
    save_carry     = (((row_w & row_delta) | (row_w & row_correction) | (row_delta & row_correction)) << 1) | 28'd1;
    total          = save_sum + save_carry + 28'(round);
    if (total[27:23] == {5{total[27]}}) begin
      return total[23:0];
    end
    return total[27] ? {1'b1, 23'd0} : {1'b0, {23{1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    if (update_enable) begin
      update_word[47:24] <= update_part(w_held[7][47:24], delta_i, round_i, correction_i_applied);
      update_word[23:0]  <= update_part(w_held[7][23:0], delta_q, round_q, correction_q_applied);
    end else begin
      update_word <= w_held[7];
    end
    write_word <= update_word;
  end

endmodule
