// ============================================================================
// bfp_scaler.sv - block floating point scaling of one value
// ============================================================================
module bfp_scaler (
  input  logic [31:0]        word,
  input  logic               exchange,
  input  logic               zero,
  input  logic [2:0]         shift,
  output logic signed [13:0] value_i,
  output logic signed [13:0] value_q,
  output logic               round_i,
  output logic               round_q
);

  logic signed [15:0] raw_i;
  logic signed [15:0] raw_q;

  // I/Q exchange and zeroing
  assign raw_i = zero ? 16'sd0 : (exchange ? word[15:0] : word[31:16]);
  assign raw_q = zero ? 16'sd0 : (exchange ? word[31:16] : word[15:0]);

  // round_shift(v, s) is (v >>> s) plus bit s-1 of v. The bit is handed on
  // to the butterfly sums, so that no carry chain follows the bank reads.
  // The block shift keeps every value within +-4096, so 14 bits are kept.
  assign value_i = 14'(raw_i >>> shift);
  assign value_q = 14'(raw_q >>> shift);

  assign round_i = (shift != 3'd0) && raw_i[4'(shift) - 4'd1];
  assign round_q = (shift != 3'd0) && raw_q[4'(shift) - 4'd1];

endmodule
