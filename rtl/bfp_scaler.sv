// ============================================================================
// bfp_scaler.sv - block floating point scaling of one value
// ============================================================================
module bfp_scaler (
  input  logic [31:0]        word,
  input  logic               exchange,
  input  logic               zero,
  input  logic [2:0]         shift,
  output logic signed [13:0] value_i,
  output logic signed [13:0] value_q
);

  logic signed [15:0] raw_i;
  logic signed [15:0] raw_q;
  logic signed [16:0] half;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  // I/Q exchange and zeroing
  assign raw_i = zero ? 16'sd0 : (exchange ? word[15:0] : word[31:16]);
  assign raw_q = zero ? 16'sd0 : (exchange ? word[31:16] : word[15:0]);

  // round_shift
  assign half      = 17'sd1 <<< shift >>> 1;
  assign rounded_i = (17'(raw_i) + half) >>> shift;
  assign rounded_q = (17'(raw_q) + half) >>> shift;

  // The block shift keeps every value within +-4096
  assign value_i = rounded_i[13:0];
  assign value_q = rounded_q[13:0];

endmodule
