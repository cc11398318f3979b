// ============================================================================
// stability_monitor.sv - per-bin response bound and its peak
// ============================================================================
module stability_monitor #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  // The valid bit comes a stage later than the words and the other tags,
  // from the pass's tag pipeline
  input  logic                magnitude_valid,
  input  logic                bin_start,
  input  logic                bin_end,
  input  logic                pass_first,
  input  logic                pass_last,
  input  logic [LANES*48-1:0] coefficient_words,
  output logic [15:0]         peak
);

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic magnitude_start;
  logic magnitude_end;
  logic magnitude_first;
  logic magnitude_last;
  logic bound_valid;
  logic bound_first;
  logic bound_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else begin
      bound_valid <= magnitude_valid & magnitude_end;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_start <= bin_start;
    magnitude_end   <= bin_end;
    magnitude_first <= pass_first;
    magnitude_last  <= pass_last;
    bound_first     <= magnitude_first;
    bound_last      <= magnitude_last;
  end

  // ==========================================================================
  // Magnitudes
  // ==========================================================================
  // mag(z) = max(|I|, |Q|) + (min(|I|, |Q|) >>> 1)
  logic [23:0] larger       [LANES];
  logic [22:0] smaller_half [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] part_i;
    logic [23:0] part_q;
    logic [23:0] absolute_i;
    logic [23:0] absolute_q;

    assign part_i     = coefficient_words[48*lane+24 +: 24];
    assign part_q     = coefficient_words[48*lane +: 24];
    assign absolute_i = part_i[23] ? 24'(-part_i) : part_i;
    assign absolute_q = part_q[23] ? 24'(-part_q) : part_q;

    always_ff @(posedge clk) begin
      if (absolute_i > absolute_q) begin
        larger[lane]       <= absolute_i;
        smaller_half[lane] <= absolute_q[23:1];
      end else begin
        larger[lane]       <= absolute_q;
        smaller_half[lane] <= absolute_i[23:1];
      end
    end
  end

  // ==========================================================================
  // Bound of the bin
  // ==========================================================================
  logic [25:0] bound;
  logic [25:0] bound_next;

  always_comb begin
    bound_next = magnitude_start ? '0 : bound;
    for (int lane = 0; lane < LANES; lane++) begin
      bound_next = bound_next + 26'(larger[lane]) + 26'(smaller_half[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      bound <= bound_next;
    end
  end

  // ==========================================================================
  // Peak
  // ==========================================================================
  logic [15:0] level;
  logic [15:0] running;
  logic [15:0] running_next;

  assign level        = (bound[25:24] != '0) ? '1 : bound[23:8];
  assign running_next = (bound_first || level > running) ? level : running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      peak    <= '0;
    end else if (bound_valid) begin
      running <= running_next;
      if (bound_last) begin
        peak <= running_next;
      end
    end
  end

endmodule
