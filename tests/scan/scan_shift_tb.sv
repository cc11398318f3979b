// ============================================================================
// scan_shift_tb.sv - patterns shifted through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime HALF   = 20ns;

  logic clk_w      = 1'b0;
  logic clk_n      = 1'b0;
  logic scan_clk   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_mode  = 1'b1;
  logic scan_en    = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  wire  [CHAINS-1:0] scan_out;
  wire               can_valid;
  wire  [15:0]       can_i;
  wire  [15:0]       can_q;
  wire               gain_alarm;
  wire  [7:0]        ring_out_data;
  wire               ring_out_frame;

  triangulum dut (
    .clk_w          (clk_w),
    .clk_n          (clk_n),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rx_valid       (1'b0),
    .rx_i           (16'd0),
    .rx_q           (16'd0),
    .ref_valid      (1'b0),
    .ref_i          (16'd0),
    .ref_q          (16'd0),
    .can_valid      (can_valid),
    .can_i          (can_i),
    .can_q          (can_q),
    .gain_alarm     (gain_alarm),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clk_ring runs in phase with scan_clk, as a tester drives both.
  always begin
    #HALF;
    scan_clk = ~scan_clk;
    clk_ring = ~clk_ring;
  end

  // Chain lengths and parities from the trace
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // Patterns
  // Each chain gets an alternating run and then a pseudo-random run, each
  // longer than the longest chain, and shifts until the last random bit has
  // come out.
  int          run;
  int          cycles;
  bit          pattern [CHAINS][];
  bit [31:0]   state;

  initial begin
    #1;
    run    = longest + 16;
    cycles = 2 * run + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001) ^ (chain * 32'h0101_0101);
      if (state == 0)
        state = 1;
      for (int t = 0; t < cycles; t++) begin
        if (t < run) begin
          pattern[chain][t] = (t + chain) % 2;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][t] = state[0];
        end
      end
    end
  end

  // Shift and compare
  // scan_out is sampled before each rising edge. After t edges the last flop
  // of a chain of n holds the bit driven n cycles earlier.
  int  wrong     [CHAINS][2];
  int  compared  [CHAINS][2];
  int  first     [CHAINS];
  int  failures;
  bit  expected;
  int  phase;

  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first[chain] = -1;
      for (int kind = 0; kind < 2; kind++) begin
        wrong[chain][kind]    = 0;
        compared[chain][kind] = 0;
      end
    end
    #2;

    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          expected = pattern[chain][t - length[chain]] ^ invert[chain][0];
          phase    = (t - length[chain] < run) ? 0 : 1;
          compared[chain][phase]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain][phase]++;
            if (first[chain] < 0)
              first[chain] = t;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain][0] == 0 && wrong[chain][1] == 0 && compared[chain][1] > longest) begin
        $display("chain %0d: PASS %0d alternating and %0d random bits came out %0d cycles after they went in",
                 chain, compared[chain][0], compared[chain][1], length[chain]);
      end else begin
        failures++;
        $display("chain %0d: FAIL %0d of %0d alternating and %0d of %0d random bits wrong, first in cycle %0d",
                 chain, wrong[chain][0], compared[chain][0], wrong[chain][1], compared[chain][1],
                 first[chain]);
      end
    end
    if (failures > 0)
      $error("%0d chains failed the shift", failures);
    $finish;
  end

endmodule
