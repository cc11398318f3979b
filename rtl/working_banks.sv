// ============================================================================
// working_banks.sv - working macros, request staging and arbitration
// ============================================================================
module working_banks
  import triangulum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Init clear
  input  logic         init_start,
  output logic         init_done,

  // Transform engine
  input  logic         engine_read,
  input  logic [31:0]  engine_read_word,
  input  logic         engine_write,
  input  logic [31:0]  engine_write_word,
  input  logic [127:0] engine_write_data,

  // MAC pass
  input  logic [3:0]   pass_read,
  input  logic [31:0]  pass_read_word,
  input  logic [3:0]   pass_write,
  input  logic [31:0]  pass_write_word,
  input  logic [127:0] pass_write_data,

  // Port A read data of every bank
  output logic [127:0] read_data,

  // Reference samples
  input  logic         ref_write,
  input  logic [4:0]   ref_position,
  input  logic [1:0]   ref_half,
  input  logic         ref_parity,
  input  logic [31:0]  ref_data,
  output logic         ref_block_written,

  // Error samples
  input  logic         error_write,
  input  logic [4:0]   error_position,
  input  logic         error_half,
  input  logic [31:0]  error_data,
  output logic         error_block_written,
  output logic         error_block_half,

  // Estimates
  input  logic         y_done,
  input  logic         y_area,
  input  logic [7:0]   y_exponent,
  input  logic         estimate_take,
  output logic [31:0]  estimate
);

  // Queue entry: last of its block, bank, word, data
  localparam int ENTRY_W = 43;

  // ==========================================================================
  // Init clear
  // ==========================================================================
  logic       init_active;
  logic [6:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count  <= '0;
      init_done   <= 1'b0;
    end else begin
      init_done <= 1'b0;
      if (init_start) begin
        init_active <= 1'b1;
        init_count  <= '0;
      end else if (init_active) begin
        init_count <= init_count + 7'd1;
        if (init_count == 7'd127) begin
          init_active <= 1'b0;
          init_done   <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Sample write queues
  // ==========================================================================
  logic [5:0]           ref_frame_position;
  logic [5:0]           error_frame_position;
  logic [ENTRY_W-1:0]   ref_entry;
  logic [ENTRY_W-1:0]   error_entry;
  logic [4*ENTRY_W-1:0] ref_entries;
  logic [4*ENTRY_W-1:0] error_entries;
  logic [2:0]           ref_pop_count;
  logic [2:0]           error_pop_count;
  logic [2:0]           ref_queue_count;
  logic [2:0]           error_queue_count;

  // Reference blocks sit in frame positions 0..31 with rotation 2 (j mod 2)
  assign ref_frame_position = {1'b0, ref_position};
  assign ref_entry = {ref_position == 5'd31,
                      wb_bank(ref_frame_position, {ref_parity, 1'b0}),
                      8'(REF_HALF_BASE) + {3'd0, ref_half, ref_position[4:2]},
                      ref_data};

  // Error blocks are the upper half of a frame
  assign error_frame_position = {1'b1, error_position};
  assign error_entry = {error_position == 5'd31,
                        wb_bank(error_frame_position, 2'(ROT_ERR)),
                        8'(ERR_HALF_BASE) + {4'd0, error_half, error_position[4:2]},
                        error_data};

  sample_queue #(
    .WIDTH (ENTRY_W)
  ) u_ref_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (init_start),
    .push      (ref_write),
    .push_data (ref_entry),
    .pop_count (ref_pop_count),
    .entries   (ref_entries),
    .count     (ref_queue_count)
  );

  sample_queue #(
    .WIDTH (ENTRY_W)
  ) u_error_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (init_start),
    .push      (error_write),
    .push_data (error_entry),
    .pop_count (error_pop_count),
    .entries   (error_entries),
    .count     (error_queue_count)
  );

  // ==========================================================================
  // Estimate prefetch
  // ==========================================================================
  logic [3:0]  a_busy;
  logic [1:0]  estimate_issue;
  logic [3:0]  estimate_bank;
  logic [15:0] estimate_word;

  estimate_prefetch u_prefetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (init_start),
    .y_done     (y_done),
    .y_area     (y_area),
    .y_exponent (y_exponent),
    .take       (estimate_take),
    .estimate   (estimate),
    .bank_free  (~a_busy),
    .read_issue (estimate_issue),
    .read_bank  (estimate_bank),
    .read_word  (estimate_word),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  logic               error_first;
  logic [ENTRY_W-1:0] candidate [8];
  logic [7:0]         candidate_valid;
  logic [7:0]         candidate_error;
  logic [7:0]         candidate_grant;
  logic [3:0]         a_estimate;
  logic [3:0]         b_busy;
  logic [3:0]         b_sample;
  logic [3:0]         a_enable_next;
  logic [7:0]         a_address_next [4];
  logic [3:0]         b_enable_next;
  logic [7:0]         b_address_next [4];
  logic [31:0]        b_data_next [4];

  // Port owners
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      a_busy[bank]     = engine_read || pass_read[bank] || init_active;
      b_busy[bank]     = engine_write || pass_write[bank] || init_active;
      a_estimate[bank] = (estimate_issue[0] && estimate_bank[1:0] == 2'(bank)) ||
                         (estimate_issue[1] && estimate_bank[3:2] == 2'(bank));
    end
  end

  // Port B candidates, the fuller queue first
  assign error_first = error_queue_count > ref_queue_count;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      candidate[index]         = error_first ? error_entries[ENTRY_W*index +: ENTRY_W]
                                             : ref_entries[ENTRY_W*index +: ENTRY_W];
      candidate[4+index]       = error_first ? ref_entries[ENTRY_W*index +: ENTRY_W]
                                             : error_entries[ENTRY_W*index +: ENTRY_W];
      candidate_valid[index]   = (error_first ? error_queue_count : ref_queue_count) > 3'(index);
      candidate_valid[4+index] = (error_first ? ref_queue_count : error_queue_count) > 3'(index);
      candidate_error[index]   = error_first;
      candidate_error[4+index] = !error_first;
    end
  end

  // Each queue writes its oldest entries in order while they find free banks. Consecutive samples
  // never share a bank, so one engine gap takes at least two entries.
  always_comb begin
    logic [3:0] taken;
    taken = b_busy;
    for (int index = 0; index < 8; index++) begin
      candidate_grant[index] = candidate_valid[index] && !taken[candidate[index][41:40]];
      if (index % 4 != 0) begin
        candidate_grant[index] = candidate_grant[index] && candidate_grant[index-1];
      end
      if (candidate_grant[index]) begin
        taken[candidate[index][41:40]] = 1'b1;
      end
    end
  end

  // Entries written
  always_comb begin
    logic [2:0] first_pops;
    logic [2:0] other_pops;
    first_pops = '0;
    other_pops = '0;
    for (int index = 0; index < 4; index++) begin
      first_pops = first_pops + 3'(candidate_grant[index]);
      other_pops = other_pops + 3'(candidate_grant[4+index]);
    end
    ref_pop_count   = error_first ? other_pops : first_pops;
    error_pop_count = error_first ? first_pops : other_pops;
  end

  // Port A: engine, pass, init, estimates
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      a_enable_next[bank] = a_busy[bank] || a_estimate[bank];
      if (init_active) begin
        a_address_next[bank] = {1'b0, init_count};
      end else if (engine_read) begin
        a_address_next[bank] = engine_read_word[8*bank +: 8];
      end else if (pass_read[bank]) begin
        a_address_next[bank] = pass_read_word[8*bank +: 8];
      end else if (estimate_issue[0] && estimate_bank[1:0] == 2'(bank)) begin
        a_address_next[bank] = estimate_word[7:0];
      end else begin
        a_address_next[bank] = estimate_word[15:8];
      end
    end
  end

  // Port B: engine, pass, init, sample writes
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      b_sample[bank]       = 1'b0;
      b_address_next[bank] = '0;
      b_data_next[bank]    = '0;
      for (int index = 0; index < 8; index++) begin
        if (candidate_grant[index] && candidate[index][41:40] == 2'(bank)) begin
          b_sample[bank]       = 1'b1;
          b_address_next[bank] = candidate[index][39:32];
          b_data_next[bank]    = candidate[index][31:0];
        end
      end
      if (init_active) begin
        b_address_next[bank] = {1'b1, init_count};
        b_data_next[bank]    = '0;
      end else if (engine_write) begin
        b_address_next[bank] = engine_write_word[8*bank +: 8];
        b_data_next[bank]    = engine_write_data[32*bank +: 32];
      end else if (pass_write[bank]) begin
        b_address_next[bank] = pass_write_word[8*bank +: 8];
        b_data_next[bank]    = pass_write_data[32*bank +: 32];
      end
      b_enable_next[bank] = b_busy[bank] || b_sample[bank];
    end
  end

  // Block completion, one cycle after the last write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_block_written   <= 1'b0;
      error_block_written <= 1'b0;
      error_block_half    <= 1'b0;
    end else begin
      ref_block_written   <= 1'b0;
      error_block_written <= 1'b0;
      for (int index = 0; index < 8; index++) begin
        if (candidate_grant[index] && candidate[index][42]) begin
          if (candidate_error[index]) begin
            error_block_written <= 1'b1;
            error_block_half    <= (candidate[index][39:32] >= 8'(ERR_HALF_BASE + 8));
          end else begin
            ref_block_written <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Request staging and read capture
  // ==========================================================================
  logic [3:0]  a_enable;
  logic [3:0]  a_write;
  logic [7:0]  a_address [4];
  logic [3:0]  b_enable;
  logic [7:0]  b_address [4];
  logic [31:0] b_data [4];
  logic [3:0]  a_reading;
  logic [31:0] a_dout [4];
  logic [31:0] b_dout [4];
  logic [31:0] captured [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable  <= '0;
      a_write   <= '0;
      b_enable  <= '0;
      a_reading <= '0;
    end else begin
      a_enable  <= a_enable_next;
      a_write   <= {4{init_active}};
      b_enable  <= b_enable_next;
      a_reading <= a_enable & ~a_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (a_enable_next[bank]) begin
        a_address[bank] <= a_address_next[bank];
      end
      if (b_enable_next[bank]) begin
        b_address[bank] <= b_address_next[bank];
        b_data[bank]    <= b_data_next[bank];
      end
      if (a_reading[bank]) begin
        captured[bank] <= a_dout[bank];
      end
    end
  end

  assign read_data = {captured[3], captured[2], captured[1], captured[0]};

  // Port B only writes
  logic unused;
  assign unused = ^{b_dout[0], b_dout[1], b_dout[2], b_dout[3]};

  // ==========================================================================
  // Macros
  // ==========================================================================
  sram_2p_256x32 u_wb0 (
    .clk          (clk),
    .a_enable     (a_enable[0]),
    .a_write      (a_write[0]),
    .a_address    (a_address[0]),
    .a_write_data (32'd0),
    .a_read_data  (a_dout[0]),
    .b_enable     (b_enable[0]),
    .b_write      (1'b1),
    .b_address    (b_address[0]),
    .b_write_data (b_data[0]),
    .b_read_data  (b_dout[0])
  );

  sram_2p_256x32 u_wb1 (
    .clk          (clk),
    .a_enable     (a_enable[1]),
    .a_write      (a_write[1]),
    .a_address    (a_address[1]),
    .a_write_data (32'd0),
    .a_read_data  (a_dout[1]),
    .b_enable     (b_enable[1]),
    .b_write      (1'b1),
    .b_address    (b_address[1]),
    .b_write_data (b_data[1]),
    .b_read_data  (b_dout[1])
  );

  sram_2p_256x32 u_wb2 (
    .clk          (clk),
    .a_enable     (a_enable[2]),
    .a_write      (a_write[2]),
    .a_address    (a_address[2]),
    .a_write_data (32'd0),
    .a_read_data  (a_dout[2]),
    .b_enable     (b_enable[2]),
    .b_write      (1'b1),
    .b_address    (b_address[2]),
    .b_write_data (b_data[2]),
    .b_read_data  (b_dout[2])
  );

  sram_2p_256x32 u_wb3 (
    .clk          (clk),
    .a_enable     (a_enable[3]),
    .a_write      (a_write[3]),
    .a_address    (a_address[3]),
    .a_write_data (32'd0),
    .a_read_data  (a_dout[3]),
    .b_enable     (b_enable[3]),
    .b_write      (1'b1),
    .b_address    (b_address[3]),
    .b_write_data (b_data[3]),
    .b_read_data  (b_dout[3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic logic at_most_one(input logic [7:0] requests);
    logic [3:0] total;
    total = '0;
    for (int index = 0; index < 8; index++) begin
      total = total + 4'(requests[index]);
    end
    return total <= 4'd1;
  endfunction

  engine_and_pass_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n) !((engine_read || engine_write) && (|pass_read || |pass_write))
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_checks
    logic [1:0] estimate_hits;
    logic [7:0] sample_hits;

    assign estimate_hits = {estimate_issue[1] && estimate_bank[3:2] == 2'(bank),
                            estimate_issue[0] && estimate_bank[1:0] == 2'(bank)};

    for (genvar index = 0; index < 8; index++) begin : gen_candidates
      assign sample_hits[index] = candidate_grant[index] && candidate[index][41:40] == 2'(bank);
    end

    port_a_one_master : assert property (
      @(posedge clk) disable iff (!rst_n)
      at_most_one({engine_read, pass_read[bank], init_active, estimate_hits, 3'd0})
    );

    port_b_one_master : assert property (
      @(posedge clk) disable iff (!rst_n)
      at_most_one({engine_write, pass_write[bank], init_active, |sample_hits, 4'd0}) && at_most_one(sample_hits)
    );
  end

endmodule
