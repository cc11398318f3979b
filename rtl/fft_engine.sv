// ============================================================================
// fft_engine.sv - 64-point block floating point transform engine
// ============================================================================
module fft_engine
  import triangulum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Job
  input  logic         start,
  input  logic [1:0]   active,
  input  logic [1:0]   inverse,
  input  logic [1:0]   digitrev_in,
  input  logic [1:0]   zero_low,
  input  logic [15:0]  src_base_lo,
  input  logic [15:0]  src_base_hi,
  input  logic [3:0]   src_rot,
  input  logic [15:0]  dst_base,
  input  logic [3:0]   dst_rot,
  input  logic [1:0]   to_history,
  input  logic [5:0]   history_slot,
  input  logic [31:0]  input_max,
  output logic         done,
  output logic [7:0]   exponent,
  output logic [31:0]  out_max_all,
  output logic [31:0]  out_max_high,

  // Working banks
  output logic         wb_read,
  output logic [31:0]  wb_read_word,
  input  logic [127:0] wb_read_data,
  output logic         wb_write,
  output logic [31:0]  wb_write_word,
  output logic [127:0] wb_write_data,

  // History banks
  output logic         hb_write,
  output logic [31:0]  hb_write_word,
  output logic [127:0] hb_write_data
);

  // Stages count from the read request. Data returns in stage 3, and the
  // scaled legs, butterfly outputs, twiddle products, leg results and write
  // data are registered in stages 4 to 8. The write request leaves in stage 8.
  localparam int LATENCY = 8;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // Smallest s with m < 2^(12+s), from bits 15:12 of m
  function automatic logic [2:0] block_shift(input logic [3:0] top);
    if (top[3]) begin
      return 3'd4;
    end else if (top[2]) begin
      return 3'd3;
    end else if (top[1]) begin
      return 3'd2;
    end else if (top[0]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // Bits 15:12 of |value|
  function automatic logic [3:0] magnitude_top(input logic [15:0] value);
    if (value[15]) begin
      return 4'(~value[15:12]) + 4'(value[11:0] == 12'd0);
    end
    return value[15:12];
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] one, input logic [15:0] other);
    return (one > other) ? one : other;
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  logic        pair;
  logic [1:0]  inverse_r;
  logic [1:0]  digitrev_r;
  logic [1:0]  zero_low_r;
  logic [15:0] src_base_lo_r;
  logic [15:0] src_base_hi_r;
  logic [3:0]  src_rot_r;
  logic [15:0] dst_base_r;
  logic [3:0]  dst_rot_r;
  logic [1:0]  to_history_r;
  logic [5:0]  history_slot_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair           <= 1'b0;
      inverse_r      <= '0;
      digitrev_r     <= '0;
      zero_low_r     <= '0;
      src_base_lo_r  <= '0;
      src_base_hi_r  <= '0;
      src_rot_r      <= '0;
      dst_base_r     <= '0;
      dst_rot_r      <= '0;
      to_history_r   <= '0;
      history_slot_r <= '0;
    end else if (start) begin
      pair           <= active[1];
      inverse_r      <= inverse;
      digitrev_r     <= digitrev_in;
      zero_low_r     <= zero_low;
      src_base_lo_r  <= src_base_lo;
      src_base_hi_r  <= src_base_hi;
      src_rot_r      <= src_rot;
      dst_base_r     <= dst_base;
      dst_rot_r      <= dst_rot;
      to_history_r   <= to_history;
      history_slot_r <= history_slot;
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // Stage tags: valid, transform, pass and butterfly of each stage
  logic [LATENCY:0]      tag_valid;
  logic [LATENCY:0]      tag_transform;
  logic [LATENCY:0][1:0] tag_pass;
  logic [LATENCY:0][3:0] tag_butterfly;

  logic       busy;
  logic       reads_over;
  logic       slot_transform;
  logic [1:0] slot_pass;
  logic [3:0] butterfly;

  logic       running_read;
  logic       running_over;
  logic       running_transform;
  logic [1:0] running_pass;
  logic [3:0] running_butterfly;
  logic       read_next;
  logic       reads_over_next;
  logic       transform_next;
  logic [1:0] pass_next;
  logic [3:0] butterfly_next;
  logic [1:0] pending;
  logic       slot_last;
  logic       slot_ready;
  logic       job_end;

  // Transforms with butterflies still ahead of their write request
  always_comb begin
    pending = '0;
    for (int n = 0; n < LATENCY; n++) begin
      if (tag_valid[n]) begin
        pending[tag_transform[n]] = 1'b1;
      end
    end
  end

  // Passes alternate between the transforms of a pair. A pass of the same
  // transform waits until every write of its previous pass has been issued.
  assign slot_last  = (slot_pass == 2'd2) && (slot_transform == pair);
  assign slot_ready = (slot_pass == 2'd0) || !pending[slot_transform];

  // Next read of a running job
  always_comb begin
    running_read      = 1'b0;
    running_over      = reads_over;
    running_transform = slot_transform;
    running_pass      = slot_pass;
    running_butterfly = butterfly;
    if (tag_valid[0]) begin
      running_butterfly = butterfly + 4'd1;
      if (butterfly != 4'd15) begin
        running_read = 1'b1;
      end else if (slot_last) begin
        running_over = 1'b1;
      end else if (pair && !slot_transform) begin
        running_transform = 1'b1;
      end else begin
        running_transform = 1'b0;
        running_pass      = slot_pass + 2'd1;
      end
    end else if (busy && !reads_over && slot_ready) begin
      running_read = 1'b1;
    end
  end

  // A start comes only while the engine is idle and begins at butterfly 0
  assign read_next       = start || running_read;
  assign reads_over_next = !start && running_over;
  assign transform_next  = !start && running_transform;
  assign pass_next       = start ? 2'd0 : running_pass;
  assign butterfly_next  = start ? 4'd0 : running_butterfly;

  assign job_end = tag_valid[LATENCY] && (tag_butterfly[LATENCY] == 4'd15) && (tag_pass[LATENCY] == 2'd2) && (tag_transform[LATENCY] == pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      reads_over     <= 1'b0;
      slot_transform <= 1'b0;
      slot_pass      <= 2'd0;
      butterfly      <= 4'd0;
      done           <= 1'b0;
    end else begin
      busy           <= start || (busy && !job_end);
      reads_over     <= reads_over_next;
      slot_transform <= transform_next;
      slot_pass      <= pass_next;
      butterfly      <= butterfly_next;
      done           <= job_end;
    end
  end

  // A job starts only while the engine is idle
  start_while_idle : assert property (
    @(posedge clk) disable iff (!rst_n) !(start && busy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= '0;
      tag_transform <= '0;
      tag_pass      <= '0;
      tag_butterfly <= '0;
    end else begin
      tag_valid     <= {tag_valid[LATENCY-1:0], read_next};
      tag_transform <= {tag_transform[LATENCY-1:0], transform_next};
      tag_pass      <= {tag_pass[LATENCY-1:0], pass_next};
      tag_butterfly <= {tag_butterfly[LATENCY-1:0], butterfly_next};
    end
  end

  // ==========================================================================
  // Read request
  // ==========================================================================
  logic        read_source;
  logic [7:0]  read_base_low;
  logic [7:0]  read_base_high;
  logic [1:0]  read_rotation;
  logic        read_reverse;
  logic [7:0]  frame_base;
  logic [31:0] running_words;
  logic [1:0]  running_bank;
  logic [31:0] first_words;
  logic [1:0]  first_bank;

  // Reads of a running job use the registered descriptors
  assign frame_base     = dst_base_r[8*running_transform +: 8];
  assign read_source    = (running_pass == 2'd0);
  assign read_base_low  = read_source ? src_base_lo_r[8*running_transform +: 8] : frame_base;
  assign read_base_high = read_source ? src_base_hi_r[8*running_transform +: 8] : frame_base + 8'd8;
  assign read_rotation  = read_source ? src_rot_r[2*running_transform +: 2] : dst_rot_r[2*running_transform +: 2];
  assign read_reverse   = read_source && digitrev_r[running_transform];

  fft_address u_read_address (
    .stage         (running_pass),
    .butterfly     (running_butterfly),
    .digit_reverse (read_reverse),
    .base_low      (read_base_low),
    .base_high     (read_base_high),
    .rotation      (read_rotation),
    .history       (1'b0),
    .slot          (3'd0),
    .words         (running_words),
    .first_bank    (running_bank)
  );

  // The first read of a job takes its descriptor from the ports, on a short
  // path of its own
  fft_address u_first_address (
    .stage         (2'd0),
    .butterfly     (4'd0),
    .digit_reverse (digitrev_in[0]),
    .base_low      (src_base_lo[7:0]),
    .base_high     (src_base_hi[7:0]),
    .rotation      (src_rot[1:0]),
    .history       (1'b0),
    .slot          (3'd0),
    .words         (first_words),
    .first_bank    (first_bank)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read      <= 1'b0;
      wb_read_word <= '0;
    end else begin
      wb_read      <= read_next;
      wb_read_word <= start ? first_words : running_words;
    end
  end

  // ==========================================================================
  // Block floating point state
  // ==========================================================================
  // The shift of a later pass needs only the highest set bit of m, which is
  // that of the OR of bits 15:12 of every magnitude written by the pass
  // before.
  logic             started;
  logic [1:0][3:0]  input_top;
  logic [1:0][2:0]  shift_r;
  logic [1:0][3:0]  exponent_r;
  logic [1:0][3:0]  written_top;
  logic [3:0][15:0] result_i;
  logic [3:0][15:0] result_q;
  logic [3:0]       result_top;
  logic             pass_end;
  logic             pass_end_transform;
  logic [1:0]       pass_end_pass;
  logic [2:0]       next_shift;

  // Taken from the leg results, one stage ahead of the write data
  always_comb begin
    result_top = '0;
    for (int k = 0; k < 4; k++) begin
      result_top = result_top | magnitude_top(result_i[k]) | magnitude_top(result_q[k]);
    end
  end

  assign next_shift = block_shift(written_top[pass_end_transform]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end           <= 1'b0;
      pass_end_transform <= 1'b0;
      pass_end_pass      <= 2'd0;
    end else begin
      pass_end           <= tag_valid[LATENCY] && (tag_butterfly[LATENCY] == 4'd15);
      pass_end_transform <= tag_transform[LATENCY];
      pass_end_pass      <= tag_pass[LATENCY];
    end
  end

  // The first shift is set in the cycle after the start, from bits 15:12 of
  // the producer's maximum, and reaches the scaling two cycles ahead of need.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= 1'b0;
      input_top <= '0;
    end else begin
      started <= start;
      if (start) begin
        input_top[0] <= input_max[15:12];
        input_top[1] <= input_max[31:28];
      end
    end
  end

  // Shifts and exponents, of later passes from the outputs of the pass before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_r     <= '0;
      exponent_r  <= '0;
      written_top <= '0;
    end else if (started) begin
      for (int t = 0; t < 2; t++) begin
        shift_r[t]    <= block_shift(input_top[t]);
        exponent_r[t] <= 4'(block_shift(input_top[t]));
      end
      written_top <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (pass_end && (pass_end_transform == 1'(t)) && (pass_end_pass != 2'd2)) begin
          shift_r[t]     <= next_shift;
          exponent_r[t]  <= exponent_r[t] + 4'(next_shift);
          written_top[t] <= '0;
        end else if (tag_valid[LATENCY-1] && (tag_transform[LATENCY-1] == 1'(t))) begin
          written_top[t] <= written_top[t] | result_top;
        end
      end
    end
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================
  logic             scale_transform;
  logic             scale_first;
  logic [1:0]       scale_rotation;
  logic [3:0][1:0]  scale_bank;
  logic [3:0]       scale_exchange;
  logic [1:0]       scale_zero;
  logic [3:0][2:0]  scale_shift;

  logic [3:0][15:0] butterfly_i;
  logic [3:0][15:0] butterfly_q;
  logic [3:1][16:0] butterfly_sum;

  // Controls for the data returning in the next cycle, one copy per leg to
  // keep the fan-out of each register low
  assign scale_transform = tag_transform[2];
  assign scale_first     = (tag_pass[2] == 2'd0);
  assign scale_rotation  = scale_first ? src_rot_r[2*scale_transform +: 2] : dst_rot_r[2*scale_transform +: 2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      scale_bank[k]     <= tag_butterfly[2][1:0] + tag_butterfly[2][3:2] + scale_rotation + 2'(k);
      scale_exchange[k] <= scale_first && inverse_r[scale_transform];
      scale_shift[k]    <= shift_r[scale_transform];
    end
    scale_zero[0] <= scale_first && zero_low_r[scale_transform];
    scale_zero[1] <= scale_first && zero_low_r[scale_transform];
  end

  fft_butterfly u_butterfly (
    .clk      (clk),
    .read_data (wb_read_data),
    .leg_bank (scale_bank),
    .exchange (scale_exchange),
    .zero_low (scale_zero),
    .shift    (scale_shift),
    .out_i    (butterfly_i),
    .out_q    (butterfly_q),
    .out_sum  (butterfly_sum)
  );

  // ==========================================================================
  // Output maxima
  // ==========================================================================
  // The last pass multiplies by twiddle 0, so its outputs are the butterfly
  // outputs, and their maxima are taken there, ahead of the write. Legs 2 and
  // 3 of the last pass hold the second half of the time samples.
  logic [15:0] leg_peak [0:3];
  logic [15:0] low_peak;
  logic [15:0] high_peak;
  logic [15:0] low_max [0:1];
  logic [15:0] high_max [0:1];
  logic        peak_valid;
  logic        peak_transform;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      leg_peak[k] = larger(magnitude(butterfly_i[k]), magnitude(butterfly_q[k]));
    end
  end

  always_ff @(posedge clk) begin
    low_peak  <= larger(leg_peak[0], leg_peak[1]);
    high_peak <= larger(leg_peak[2], leg_peak[3]);
  end

  assign peak_valid     = tag_valid[6] && (tag_pass[6] == 2'd2);
  assign peak_transform = tag_transform[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_max[0]  <= '0;
      low_max[1]  <= '0;
      high_max[0] <= '0;
      high_max[1] <= '0;
    end else if (started) begin
      low_max[0]  <= '0;
      low_max[1]  <= '0;
      high_max[0] <= '0;
      high_max[1] <= '0;
    end else if (peak_valid) begin
      low_max[peak_transform]  <= larger(low_max[peak_transform], low_peak);
      high_max[peak_transform] <= larger(high_max[peak_transform], high_peak);
    end
  end

  // Held from done until the next start
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      exponent[4*t +: 4]       = exponent_r[t];
      out_max_high[16*t +: 16] = high_max[t];
      out_max_all[16*t +: 16]  = larger(low_max[t], high_max[t]);
    end
  end

  // ==========================================================================
  // Twiddle products
  // ==========================================================================
  logic [3:0]       twiddle_step;
  logic [3:1][5:0]  twiddle_index;
  logic [3:1][15:0] rom_cos;
  logic [3:1][15:0] rom_diff;
  logic [3:1][15:0] rom_sum;
  logic [3:1][15:0] twiddle_cos;
  logic [3:1][15:0] twiddle_diff;
  logic [3:1][15:0] twiddle_sum;
  logic [15:0]      leg0_i;
  logic [15:0]      leg0_q;

  // Twiddle T(k j) of a group of size G sits at table index k j 64 / G. The
  // table is read into registers a stage ahead of the products.
  always_comb begin
    case (tag_pass[4])
      2'd0:    twiddle_step = tag_butterfly[4];
      2'd1:    twiddle_step = {tag_butterfly[4][1:0], 2'b00};
      default: twiddle_step = 4'd0;
    endcase
  end

  for (genvar leg = 1; leg < 4; leg++) begin : g_twiddle
    assign twiddle_index[leg] = 6'(leg * twiddle_step);

    twiddle_rom u_rom (
      .index      (twiddle_index[leg]),
      .cosine     (rom_cos[leg]),
      .difference (rom_diff[leg]),
      .total      (rom_sum[leg])
    );

    always_ff @(posedge clk) begin
      twiddle_cos[leg]  <= rom_cos[leg];
      twiddle_diff[leg] <= rom_diff[leg];
      twiddle_sum[leg]  <= rom_sum[leg];
    end

    complex_multiplier u_multiplier (
      .clk          (clk),
      .value_i      (butterfly_i[leg]),
      .value_q      (butterfly_q[leg]),
      .value_sum    (butterfly_sum[leg]),
      .twiddle_cos  (twiddle_cos[leg]),
      .twiddle_diff (twiddle_diff[leg]),
      .twiddle_sum  (twiddle_sum[leg]),
      .product_i    (result_i[leg]),
      .product_q    (result_q[leg])
    );
  end

  // Leg 0 always takes twiddle 0 and follows the multipliers' two stages
  always_ff @(posedge clk) begin
    leg0_i      <= butterfly_i[0];
    leg0_q      <= butterfly_q[0];
    result_i[0] <= leg0_i;
    result_q[0] <= leg0_q;
  end

  // ==========================================================================
  // Write request
  // ==========================================================================
  logic            write_transform;
  logic            write_last;
  logic            write_history;
  logic [7:0]      write_base;
  logic [31:0]     write_words;
  logic [1:0]      write_bank;
  logic [31:0]     write_words_r;
  logic            write_history_r;
  logic [3:0][1:0] write_leg;
  logic [3:0]      write_exchange;
  logic [127:0]    write_data_next;

  // Words, leg and exchange of each bank one stage ahead of the request
  assign write_transform = tag_transform[LATENCY-2];
  assign write_last      = (tag_pass[LATENCY-2] == 2'd2);
  assign write_history   = write_last && to_history_r[write_transform];
  assign write_base      = dst_base_r[8*write_transform +: 8];

  fft_address u_write_address (
    .stage         (tag_pass[LATENCY-2]),
    .butterfly     (tag_butterfly[LATENCY-2]),
    .digit_reverse (1'b0),
    .base_low      (write_base),
    .base_high     (write_base + 8'd8),
    .rotation      (dst_rot_r[2*write_transform +: 2]),
    .history       (write_history),
    .slot          (history_slot_r[3*write_transform +: 3]),
    .words         (write_words),
    .first_bank    (write_bank)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_words_r   <= '0;
      write_history_r <= 1'b0;
      write_leg       <= '0;
      write_exchange  <= '0;
      wb_write        <= 1'b0;
      hb_write        <= 1'b0;
      wb_write_word   <= '0;
    end else begin
      write_words_r   <= write_words;
      write_history_r <= write_history;
      for (int b = 0; b < 4; b++) begin
        write_leg[b]      <= 2'(b) - write_bank;
        write_exchange[b] <= write_last && inverse_r[write_transform];
      end
      wb_write        <= tag_valid[LATENCY-1] && !write_history_r;
      hb_write        <= tag_valid[LATENCY-1] && write_history_r;
      wb_write_word   <= write_words_r;
    end
  end

  // I/Q exchange of the last pass of an inverse transform, then legs to banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (write_exchange[b]) begin
        write_data_next[32*b +: 32] = {result_q[write_leg[b]], result_i[write_leg[b]]};
      end else begin
        write_data_next[32*b +: 32] = {result_i[write_leg[b]], result_q[write_leg[b]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_write_data <= write_data_next;
  end

  // The history port shares the write word and data registers
  assign hb_write_word = wb_write_word;
  assign hb_write_data = wb_write_data;

  logic unused;
  assign unused = active[0] ^ (^input_max[27:16]) ^ (^input_max[11:0]) ^ (^running_bank) ^ (^first_bank);

endmodule
