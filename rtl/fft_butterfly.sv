// ============================================================================
// fft_butterfly.sv - radix-2^2 butterfly with block scaling
// ============================================================================
module fft_butterfly (
  input  logic                clk,
  input  logic [127:0]        read_data,
  input  logic [3:0][1:0]     leg_bank,
  input  logic [3:0]          exchange,
  input  logic [1:0]          zero_low,
  input  logic [3:0][2:0]     shift,
  output logic [3:0][15:0]    out_i,
  output logic [3:0][15:0]    out_q,
  output logic [3:1][16:0]    out_sum
);

  logic [3:0][31:0] leg_word;
  logic [13:0]      scaled_i [0:3];
  logic [13:0]      scaled_q [0:3];
  logic [3:0]       round_i;
  logic [3:0]       round_q;
  logic [3:0]       leg_zero;

  logic signed [13:0] a_i;
  logic signed [13:0] a_q;
  logic signed [13:0] b_i;
  logic signed [13:0] b_q;
  logic signed [13:0] c_i;
  logic signed [13:0] c_q;
  logic signed [13:0] d_i;
  logic signed [13:0] d_q;
  logic [3:0]         round_i_r;
  logic [3:0]         round_q_r;

  // Legs from their banks
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leg_word[k] = read_data[32*leg_bank[k] +: 32];
    end
  end

  // Scaling, legs 0 and 1 hold logical positions 0 to 31 in the first pass
  assign leg_zero = {2'b00, zero_low};

  for (genvar leg = 0; leg < 4; leg++) begin : g_scale
    bfp_scaler u_scaler (
      .word     (leg_word[leg]),
      .exchange (exchange[leg]),
      .zero     (leg_zero[leg]),
      .shift    (shift[leg]),
      .value_i  (scaled_i[leg]),
      .value_q  (scaled_q[leg]),
      .round_i  (round_i[leg]),
      .round_q  (round_q[leg])
    );
  end

  // Scaled legs and their rounding bits
  always_ff @(posedge clk) begin
    a_i       <= scaled_i[0];
    a_q       <= scaled_q[0];
    b_i       <= scaled_i[1];
    b_q       <= scaled_q[1];
    c_i       <= scaled_i[2];
    c_q       <= scaled_q[2];
    d_i       <= scaled_i[3];
    d_q       <= scaled_q[3];
    round_i_r <= round_i;
    round_q_r <= round_q;
  end

  // Both radix-2 stages, written out as sums of the four legs. B and D take
  // -i and +i times (b - d), so I and Q of that difference cross over. Each
  // leg adds its rounding bit with its own sign.
  always_ff @(posedge clk) begin
    out_i[0] <= 16'(a_i) + 16'(b_i) + 16'(c_i) + 16'(d_i) + 16'(round_i_r[0]) + 16'(round_i_r[1]) + 16'(round_i_r[2]) + 16'(round_i_r[3]);
    out_q[0] <= 16'(a_q) + 16'(b_q) + 16'(c_q) + 16'(d_q) + 16'(round_q_r[0]) + 16'(round_q_r[1]) + 16'(round_q_r[2]) + 16'(round_q_r[3]);
    out_i[1] <= 16'(a_i) - 16'(c_i) + 16'(b_q) - 16'(d_q) + 16'(round_i_r[0]) - 16'(round_i_r[2]) + 16'(round_q_r[1]) - 16'(round_q_r[3]);
    out_q[1] <= 16'(a_q) - 16'(c_q) - 16'(b_i) + 16'(d_i) + 16'(round_q_r[0]) - 16'(round_q_r[2]) - 16'(round_i_r[1]) + 16'(round_i_r[3]);
    out_i[2] <= 16'(a_i) - 16'(b_i) + 16'(c_i) - 16'(d_i) + 16'(round_i_r[0]) - 16'(round_i_r[1]) + 16'(round_i_r[2]) - 16'(round_i_r[3]);
    out_q[2] <= 16'(a_q) - 16'(b_q) + 16'(c_q) - 16'(d_q) + 16'(round_q_r[0]) - 16'(round_q_r[1]) + 16'(round_q_r[2]) - 16'(round_q_r[3]);
    out_i[3] <= 16'(a_i) - 16'(c_i) - 16'(b_q) + 16'(d_q) + 16'(round_i_r[0]) - 16'(round_i_r[2]) - 16'(round_q_r[1]) + 16'(round_q_r[3]);
    out_q[3] <= 16'(a_q) - 16'(c_q) + 16'(b_i) - 16'(d_i) + 16'(round_q_r[0]) - 16'(round_q_r[2]) + 16'(round_i_r[1]) - 16'(round_i_r[3]);
  end

  // I + Q of B, C and D for the twiddle products
  always_ff @(posedge clk) begin
    out_sum[1] <= 17'(a_i) + 17'(a_q) - 17'(c_i) - 17'(c_q) + 17'(b_q) - 17'(b_i) + 17'(d_i) - 17'(d_q)
                + 17'(round_i_r[0]) + 17'(round_q_r[0]) - 17'(round_i_r[2]) - 17'(round_q_r[2]) + 17'(round_q_r[1]) - 17'(round_i_r[1]) + 17'(round_i_r[3]) - 17'(round_q_r[3]);
    out_sum[2] <= 17'(a_i) + 17'(a_q) + 17'(c_i) + 17'(c_q) - 17'(b_i) - 17'(b_q) - 17'(d_i) - 17'(d_q)
                + 17'(round_i_r[0]) + 17'(round_q_r[0]) + 17'(round_i_r[2]) + 17'(round_q_r[2]) - 17'(round_i_r[1]) - 17'(round_q_r[1]) - 17'(round_i_r[3]) - 17'(round_q_r[3]);
    out_sum[3] <= 17'(a_i) + 17'(a_q) - 17'(c_i) - 17'(c_q) - 17'(b_q) + 17'(b_i) - 17'(d_i) + 17'(d_q)
                + 17'(round_i_r[0]) + 17'(round_q_r[0]) - 17'(round_i_r[2]) - 17'(round_q_r[2]) - 17'(round_q_r[1]) + 17'(round_i_r[1]) - 17'(round_i_r[3]) + 17'(round_q_r[3]);
  end

endmodule
