// ============================================================================
// fft_address.sv - bank words of one transform butterfly
// ============================================================================
module fft_address
  import triangulum_pkg::*;
(
  input  logic [1:0]  stage,
  input  logic [3:0]  butterfly,
  input  logic        digit_reverse,
  input  logic [7:0]  base_low,
  input  logic [7:0]  base_high,
  input  logic [1:0]  rotation,
  input  logic        history,
  input  logic [2:0]  slot,
  output logic [31:0] words,
  output logic [1:0]  first_bank
);

  logic [5:0] position [0:3];
  logic [5:0] stored [0:3];
  logic [7:0] word [0:3];
  logic [7:0] base;
  logic [1:0] leg;

  // Frame positions of the four legs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (stage)
        2'd0:    position[k] = {2'(k), butterfly};
        2'd1:    position[k] = {butterfly[3:2], 2'(k), butterfly[1:0]};
        default: position[k] = {butterfly, 2'(k)};
      endcase
    end
  end

  // Stored positions and their words
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stored[k] = digit_reverse ? digitrev4(position[k]) : position[k];
      base = stored[k][5] ? base_high : base_low;
      if (history) begin
        word[k] = hb_word(slot, position[k]);
      end else begin
        word[k] = base + 8'(stored[k][4:2]);
      end
    end
  end

  // Leg 0 sits in the first bank, leg k in the k-th bank after it
  assign first_bank = history ? hb_unit(slot, position[0]) : wb_bank(stored[0], rotation);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leg = 2'(b) - first_bank;
      words[8*b +: 8] = word[leg];
    end
  end

endmodule
