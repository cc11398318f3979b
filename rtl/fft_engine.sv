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

  // Stages count from the read request. Data returns in stage 3, scaled legs
  // are registered in stage 4 and butterfly outputs in stage 5, the twiddle
  // products take stages 5 and 6, and the write request leaves in stage 7.
  localparam int LATENCY = 7;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [2:0] block_shift(input logic [15:0] maximum);
    if (maximum[15]) begin
      return 3'd4;
    end else if (maximum[14]) begin
      return 3'd3;
    end else if (maximum[13]) begin
      return 3'd2;
    end else if (maximum[12]) begin
      return 3'd1;
    end
    return 3'd0;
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

  always_comb begin
    read_next       = 1'b0;
    reads_over_next = reads_over;
    transform_next  = slot_transform;
    pass_next       = slot_pass;
    butterfly_next  = butterfly;
    if (start) begin
      read_next       = 1'b1;
      reads_over_next = 1'b0;
      transform_next  = 1'b0;
      pass_next       = 2'd0;
      butterfly_next  = 4'd0;
    end else if (tag_valid[0]) begin
      butterfly_next = butterfly + 4'd1;
      if (butterfly != 4'd15) begin
        read_next = 1'b1;
      end else if (slot_last) begin
        reads_over_next = 1'b1;
      end else if (pair && !slot_transform) begin
        transform_next = 1'b1;
      end else begin
        transform_next = 1'b0;
        pass_next      = slot_pass + 2'd1;
      end
    end else if (busy && !reads_over && slot_ready) begin
      read_next = 1'b1;
    end
  end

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
  always_ff @(posedge clk) begin
    assert (!(start && busy));
  end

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
  logic       read_source;
  logic [7:0] read_base_low;
  logic [7:0] read_base_high;
  logic [1:0] read_rotation;
  logic       read_reverse;
  logic [7:0] source_low;
  logic [7:0] source_high;
  logic [1:0] source_rotation;
  logic       source_reverse;
  logic [7:0] frame_base;
  logic [31:0] read_words;

  // The first read of a job takes its descriptor from the ports
  assign source_low      = start ? src_base_lo[7:0] : src_base_lo_r[8*transform_next +: 8];
  assign source_high     = start ? src_base_hi[7:0] : src_base_hi_r[8*transform_next +: 8];
  assign source_rotation = start ? src_rot[1:0] : src_rot_r[2*transform_next +: 2];
  assign source_reverse  = start ? digitrev_in[0] : digitrev_r[transform_next];
  assign frame_base      = dst_base_r[8*transform_next +: 8];

  assign read_source    = (pass_next == 2'd0);
  assign read_base_low  = read_source ? source_low : frame_base;
  assign read_base_high = read_source ? source_high : frame_base + 8'd8;
  assign read_rotation  = read_source ? source_rotation : dst_rot_r[2*transform_next +: 2];
  assign read_reverse   = read_source && source_reverse;

  fft_address u_read_address (
    .stage         (pass_next),
    .butterfly     (butterfly_next),
    .digit_reverse (read_reverse),
    .base_low      (read_base_low),
    .base_high     (read_base_high),
    .rotation      (read_rotation),
    .history       (1'b0),
    .slot          (3'd0),
    .words         (read_words),
    .first_bank    ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_read      <= 1'b0;
      wb_read_word <= '0;
    end else begin
      wb_read      <= read_next;
      wb_read_word <= read_words;
    end
  end

  // ==========================================================================
  // Block floating point state
  // ==========================================================================
  logic [1:0][2:0]       shift_r;
  logic [1:0][3:0]       exponent_r;
  logic [15:0]           low_max [0:1];
  logic [15:0]           high_max [0:1];
  logic [15:0]           low_leg_max;
  logic [15:0]           high_leg_max;
  logic                  pass_end;
  logic                  pass_end_transform;
  logic [1:0]            pass_end_pass;
  logic [2:0]            next_shift;

  logic [1:0]            write_first_bank;
  logic [3:0][15:0]      bank_max;
  logic [3:0][15:0]      leg_max;
  logic [1:0]            leg_bank;

  // Largest magnitude of each leg of the word being written
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_max[b] = larger(magnitude(wb_write_data[32*b+16 +: 16]), magnitude(wb_write_data[32*b +: 16]));
    end
    for (int k = 0; k < 4; k++) begin
      leg_bank = write_first_bank + 2'(k);
      leg_max[k] = bank_max[leg_bank];
    end
  end

  // Legs 2 and 3 of the last pass hold the second half of the time samples
  assign low_leg_max  = larger(leg_max[0], leg_max[1]);
  assign high_leg_max = larger(leg_max[2], leg_max[3]);

  // The highest set bit of the maximum is that of the bitwise OR
  assign next_shift = block_shift(low_max[pass_end_transform] | high_max[pass_end_transform]);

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

  // Shifts and exponents: the first pass from the producer's maximum, the
  // later ones from the outputs of the pass before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_r     <= '0;
      exponent_r  <= '0;
      low_max[0]  <= '0;
      low_max[1]  <= '0;
      high_max[0] <= '0;
      high_max[1] <= '0;
    end else if (start) begin
      for (int t = 0; t < 2; t++) begin
        shift_r[t]    <= block_shift(input_max[16*t +: 16]);
        exponent_r[t] <= 4'(block_shift(input_max[16*t +: 16]));
      end
      low_max[0]  <= '0;
      low_max[1]  <= '0;
      high_max[0] <= '0;
      high_max[1] <= '0;
    end else begin
      if (tag_valid[LATENCY]) begin
        low_max[tag_transform[LATENCY]]  <= larger(low_max[tag_transform[LATENCY]], low_leg_max);
        high_max[tag_transform[LATENCY]] <= larger(high_max[tag_transform[LATENCY]], high_leg_max);
      end
      if (pass_end && (pass_end_pass != 2'd2)) begin
        shift_r[pass_end_transform]    <= next_shift;
        exponent_r[pass_end_transform] <= exponent_r[pass_end_transform] + 4'(next_shift);
        low_max[pass_end_transform]    <= '0;
        high_max[pass_end_transform]   <= '0;
      end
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
  // Butterfly
  // ==========================================================================
  logic        scale_transform;
  logic        scale_first;
  logic [1:0]  scale_bank;
  logic        scale_exchange;
  logic        scale_zero;
  logic [2:0]  scale_shift;

  logic [3:0][15:0] butterfly_i;
  logic [3:0][15:0] butterfly_q;
  logic [3:1][16:0] butterfly_sum;

  // Controls for the data returning in the next cycle
  assign scale_transform = tag_transform[2];
  assign scale_first     = (tag_pass[2] == 2'd0);

  always_ff @(posedge clk) begin
    scale_bank     <= tag_butterfly[2][1:0] + tag_butterfly[2][3:2] + (scale_first ? src_rot_r[2*scale_transform +: 2] : dst_rot_r[2*scale_transform +: 2]);
    scale_exchange <= scale_first && inverse_r[scale_transform];
    scale_zero     <= scale_first && zero_low_r[scale_transform];
    scale_shift    <= shift_r[scale_transform];
  end

  fft_butterfly u_butterfly (
    .clk        (clk),
    .read_data  (wb_read_data),
    .first_bank (scale_bank),
    .exchange   (scale_exchange),
    .zero_low   (scale_zero),
    .shift      (scale_shift),
    .out_i      (butterfly_i),
    .out_q      (butterfly_q),
    .out_sum    (butterfly_sum)
  );

  // ==========================================================================
  // Twiddle products
  // ==========================================================================
  logic [3:0]             twiddle_step;
  logic [3:1][5:0]        twiddle_index;
  logic [3:1][15:0]       rom_cos;
  logic [3:1][15:0]       rom_sin;
  logic [3:1][15:0]       twiddle_diff;
  logic [3:1][15:0]       twiddle_sum;
  logic [15:0]            leg0_i;
  logic [15:0]            leg0_q;
  logic [3:0][15:0]       result_i;
  logic [3:0][15:0]       result_q;

  // Twiddle T(k j) of a group of size G sits at table index k j 64 / G. The
  // table is read in the stage of the first partial products.
  always_comb begin
    case (tag_pass[5])
      2'd0:    twiddle_step = tag_butterfly[5];
      2'd1:    twiddle_step = {tag_butterfly[5][1:0], 2'b00};
      default: twiddle_step = 4'd0;
    endcase
  end

  for (genvar leg = 1; leg < 4; leg++) begin : g_twiddle
    assign twiddle_index[leg] = 6'(leg * twiddle_step);

    twiddle_rom u_rom (
      .index  (twiddle_index[leg]),
      .cosine (rom_cos[leg]),
      .sine   (rom_sin[leg])
    );

    assign twiddle_diff[leg] = rom_sin[leg] - rom_cos[leg];
    assign twiddle_sum[leg]  = rom_cos[leg] + rom_sin[leg];

    complex_multiplier u_multiplier (
      .clk          (clk),
      .value_i      (butterfly_i[leg]),
      .value_q      (butterfly_q[leg]),
      .value_sum    (butterfly_sum[leg]),
      .twiddle_cos  (rom_cos[leg]),
      .twiddle_diff (twiddle_diff[leg]),
      .twiddle_sum  (twiddle_sum[leg]),
      .product_i    (result_i[leg]),
      .product_q    (result_q[leg])
    );
  end

  // Leg 0 always takes twiddle 0
  always_ff @(posedge clk) begin
    leg0_i <= butterfly_i[0];
    leg0_q <= butterfly_q[0];
  end

  assign result_i[0] = leg0_i;
  assign result_q[0] = leg0_q;

  // ==========================================================================
  // Write request
  // ==========================================================================
  logic        write_transform;
  logic        write_last;
  logic        write_history;
  logic        write_exchange;
  logic [31:0] write_words;
  logic [1:0]  write_bank_next;
  logic [7:0]  write_base;
  logic [1:0]  write_leg;
  logic [127:0] write_data_next;

  assign write_transform = tag_transform[LATENCY-1];
  assign write_last      = (tag_pass[LATENCY-1] == 2'd2);
  assign write_history   = write_last && to_history_r[write_transform];
  assign write_exchange  = write_last && inverse_r[write_transform];
  assign write_base      = dst_base_r[8*write_transform +: 8];

  fft_address u_write_address (
    .stage         (tag_pass[LATENCY-1]),
    .butterfly     (tag_butterfly[LATENCY-1]),
    .digit_reverse (1'b0),
    .base_low      (write_base),
    .base_high     (write_base + 8'd8),
    .rotation      (dst_rot_r[2*write_transform +: 2]),
    .history       (write_history),
    .slot          (history_slot_r[3*write_transform +: 3]),
    .words         (write_words),
    .first_bank    (write_bank_next)
  );

  // I/Q exchange of the last pass of an inverse transform, then legs to banks
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_leg = 2'(b) - write_bank_next;
      if (write_exchange) begin
        write_data_next[32*b +: 32] = {result_q[write_leg], result_i[write_leg]};
      end else begin
        write_data_next[32*b +: 32] = {result_i[write_leg], result_q[write_leg]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_write         <= 1'b0;
      hb_write         <= 1'b0;
      wb_write_word    <= '0;
      write_first_bank <= '0;
    end else begin
      wb_write         <= tag_valid[LATENCY-1] && !write_history;
      hb_write         <= tag_valid[LATENCY-1] && write_history;
      wb_write_word    <= write_words;
      write_first_bank <= write_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    wb_write_data <= write_data_next;
  end

  // The history port shares the write word and data registers
  assign hb_write_word = wb_write_word;
  assign hb_write_data = wb_write_data;

endmodule
