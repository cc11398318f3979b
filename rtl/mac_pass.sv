// ============================================================================
// mac_pass.sv - MAC pass: filter, update, power and monitor
// ============================================================================
module mac_pass
  import triangulum_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Pass control
  input  logic         start,
  input  logic [2:0]   slot_k,
  input  logic [31:0]  slot_exponent,
  input  logic [3:0]   error_exponent,
  input  logic [1:0]   constrain_partition,
  input  logic         correction_valid,
  input  logic [1:0]   correction_partition,
  input  logic [4:0]   correction_exponent,
  input  logic         area_select,
  input  logic         update_enable,
  input  logic [3:0]   mu,
  input  logic [4:0]   nmin,
  output logic         done,
  output logic [15:0]  y_max,
  output logic [15:0]  wc_max,
  output logic [15:0]  peak,

  // Working banks
  output logic [3:0]   wb_read,
  output logic [31:0]  wb_read_word,
  input  logic [127:0] wb_read_data,
  output logic [3:0]   wb_write,
  output logic [31:0]  wb_write_word,
  output logic [127:0] wb_write_data,

  // History writes from the transform engine
  input  logic         hb_write,
  input  logic [31:0]  hb_write_word,
  input  logic [127:0] hb_write_data,

  // Init
  input  logic         init_start,
  output logic         init_done
);

  // ==========================================================================
  // Geometry
  // ==========================================================================
  // LANES = 3 builds two lanes.
  localparam int LANE_COUNT = (LANES == 1) ? 1 : 2;
  localparam int PHASES     = PARTITIONS / LANE_COUNT;
  localparam int PHASE_W    = (PHASES == 4) ? 2 : 1;
  localparam int COUNT_W    = 6 + PHASE_W;
  localparam int LAST_TAP   = POINTS * PHASES - 1;
  localparam int LAST_PHASE = PHASES - 1;
  localparam int LAST_BIN   = POINTS - 1;
  localparam int DEPTH      = 10;

  function automatic logic [1:0] partition_of(input int lane, input logic [1:0] phase);
    return 2'(lane * PHASES) + phase;
  endfunction

  function automatic logic [2:0] filter_slot(input logic [2:0] slot, input logic [1:0] partition);
    return slot - 3'(partition);
  endfunction

  function automatic logic [2:0] gradient_slot(input logic [2:0] slot, input logic [1:0] partition);
    return slot - 3'(PARTITIONS - 1) - 3'(partition);
  endfunction

  // Slot read for the second product of a lane: the gradient, or in a
  // filter-only pass with one lane the filter input of the next partition
  function automatic logic [2:0] second_slot(input logic [2:0] slot, input logic [1:0] partition, input logic paired);
    return paired ? filter_slot(slot, partition + 2'd1) : gradient_slot(slot, partition);
  endfunction

  // True on the last phase of a bin. A paired pass steps the phase by two.
  function automatic logic last_phase(input logic [1:0] phase, input logic paired);
    return (phase | 2'(paired)) == 2'(LAST_PHASE);
  endfunction

  function automatic logic [3:0] one_hot(input logic [1:0] index);
    return 4'b0001 << index;
  endfunction

  // AND-OR multiplexers with one select for each half of the word
  function automatic logic [31:0] pick32(input logic [127:0] words, input logic [3:0] upper, input logic [3:0] lower);
    logic [31:0] word;
    word = '0;
    for (int unit = 0; unit < 4; unit++) begin
      word[31:16] = word[31:16] | (words[32*unit+16 +: 16] & {16{upper[unit]}});
      word[15:0]  = word[15:0] | (words[32*unit +: 16] & {16{lower[unit]}});
    end
    return word;
  endfunction

  function automatic logic [47:0] pick48(input logic [191:0] words, input logic [3:0] upper, input logic [3:0] lower);
    logic [47:0] word;
    word = '0;
    for (int unit = 0; unit < 4; unit++) begin
      word[47:24] = word[47:24] | (words[48*unit+24 +: 24] & {24{upper[unit]}});
      word[23:0]  = word[23:0] | (words[48*unit +: 24] & {24{lower[unit]}});
    end
    return word;
  endfunction

  // ==========================================================================
  // Pass settings
  // ==========================================================================
  logic [2:0]  slot_k_held;
  logic [31:0] slot_exponent_held;
  logic [3:0]  error_exponent_held;
  logic [1:0]  constrain_phase;
  logic        constrain_lane;
  logic        correction_valid_held;
  logic [1:0]  correction_partition_held;
  logic [4:0]  correction_exponent_held;
  logic        area_select_held;
  logic        update_enable_held;
  logic [3:0]  mu_held;
  logic [4:0]  nmin_held;

  always_ff @(posedge clk) begin
    if (start) begin
      slot_k_held               <= slot_k;
      slot_exponent_held        <= slot_exponent;
      error_exponent_held       <= error_exponent;
      constrain_phase           <= 2'(int'(constrain_partition) % PHASES);
      constrain_lane            <= 1'(int'(constrain_partition) / PHASES);
      correction_valid_held     <= correction_valid & update_enable;
      correction_partition_held <= correction_partition;
      correction_exponent_held  <= correction_exponent;
      area_select_held          <= area_select;
      update_enable_held        <= update_enable;
      mu_held                   <= mu;
      nmin_held                 <= nmin;
    end
  end

  // With one lane a filter-only pass forms two filter products a cycle, for
  // partitions p and p+1 (p = 0, 2), and finishes in as many cycles as two
  // lanes.
  logic paired;

  assign paired = (LANE_COUNT == 1) & ~update_enable_held;

  // ==========================================================================
  // Tap counter
  // ==========================================================================
  // One tap a cycle per lane, bin in the upper bits and phase in the lower.
  // Reads go out in the start cycle itself to keep the pass within 138
  // cycles.
  logic               active;
  logic [COUNT_W-1:0] count;
  logic               issue;
  logic [5:0]         issue_bin;
  logic [1:0]         issue_phase;
  logic [2:0]         issue_slot;
  logic               issue_paired;

  assign issue        = start | active;
  assign issue_bin    = count[COUNT_W-1:PHASE_W];
  assign issue_phase  = 2'(count[PHASE_W-1:0]);
  assign issue_slot   = start ? slot_k : slot_k_held;
  assign issue_paired = (LANE_COUNT == 1) & ~(start ? update_enable : update_enable_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
    end else if (issue) begin
      active <= ((count | COUNT_W'(issue_paired)) != COUNT_W'(LAST_TAP));
      count  <= count + 1'b1 + COUNT_W'(issue_paired);
    end
  end

  // ==========================================================================
  // Tap tags
  // ==========================================================================
  // The lanes and the monitor take their tags from this pipeline, which
  // holds one valid bit for each stage. The valid bits form a packed vector
  // because readers of the RTL number the elements of an unpacked array in
  // different orders, which pairs registers under the wrong names.
  logic [DEPTH:1]     tag_valid;
  logic [COUNT_W-1:0] tag_count [1:DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[1] <= issue;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_count[1] <= count;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      tag_count[stage] <= tag_count[stage-1];
    end
  end

  // ==========================================================================
  // History reads
  // ==========================================================================
  // The four slots of a cycle differ modulo 4, so every unit gets at most
  // one read. The two filter slots of a paired cycle differ by one.
  logic [3:0]   history_read_enable;
  logic [31:0]  history_read_word;
  logic [127:0] history_read_data;
  logic [2:0]   issue_requests [4];

  always_comb begin
    history_read_enable = '0;
    history_read_word   = '0;
    for (int unit = 0; unit < 4; unit++) begin
      issue_requests[unit] = '0;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [1:0] partition;
        logic [2:0] slot;
        logic [5:0] position;
        logic [1:0] unit;
        partition = partition_of(lane, issue_phase);
        slot      = (kind == 0) ? filter_slot(issue_slot, partition) : second_slot(issue_slot, partition, issue_paired);
        position  = digitrev4(issue_bin);
        unit      = hb_unit(slot, position);
        if (issue) begin
          history_read_enable[unit] = 1'b1;
          issue_requests[unit]      = issue_requests[unit] + 3'd1;
        end

        // Fields are written at constant positions. A part-select with a
        // variable base on the left becomes a negative shift in the netlist,
        // which the simulator evaluates wrongly.
        for (int field = 0; field < 4; field++) begin
          if (issue && unit == 2'(field)) begin
            history_read_word[8*field +: 8] = hb_word(slot, position);
          end
        end
      end
    end
  end

  logic       init_active;
  logic [6:0] init_count;

  history_banks u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (init_active),
    .clear_word   (init_count),
    .read_enable  (history_read_enable),
    .read_word    (history_read_word),
    .write_enable (hb_write),
    .write_word   (hb_write_word),
    .write_data   (hb_write_data),
    .read_data    (history_read_data)
  );

  // ==========================================================================
  // Coefficient reads and write-backs
  // ==========================================================================
  logic [3:0]   coef_read_enable;
  logic [23:0]  coef_read_word;
  logic [3:0]   coef_write_enable;
  logic [23:0]  coef_write_word;
  logic [191:0] coef_write_data;
  logic [191:0] coef_read_data;

  logic        coef_write_valid;
  logic [1:0]  coef_write_phase;
  logic [5:0]  coef_write_bin;
  logic [47:0] lane_write_word [2];

  // Both lanes write back in the same cycle, tagged by stage 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_valid <= 1'b0;
    end else begin
      coef_write_valid <= tag_valid[8] & update_enable_held;
    end
  end

  assign coef_write_phase = 2'(tag_count[9][PHASE_W-1:0]);
  assign coef_write_bin   = tag_count[9][COUNT_W-1:PHASE_W];

  always_comb begin
    coef_read_enable  = '0;
    coef_read_word    = '0;
    coef_write_enable = '0;
    coef_write_word   = '0;
    coef_write_data   = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      logic [1:0] partition;
      partition = partition_of(lane, issue_phase);
      if (issue) begin
        coef_read_enable[partition] = 1'b1;
      end
      if (issue && issue_paired) begin
        coef_read_enable[partition + 2'd1] = 1'b1;
      end
      if (coef_write_valid) begin
        coef_write_enable[partition_of(lane, coef_write_phase)] = 1'b1;
      end
      for (int field = 0; field < 4; field++) begin
        if (issue && partition == 2'(field)) begin
          coef_read_word[6*field +: 6] = issue_bin;
        end
        if (issue && issue_paired && 3'(partition) + 3'd1 == 3'(field)) begin
          coef_read_word[6*field +: 6] = issue_bin;
        end
        if (coef_write_valid && partition_of(lane, coef_write_phase) == 2'(field)) begin
          coef_write_word[6*field +: 6]   = coef_write_bin;
          coef_write_data[48*field +: 48] = lane_write_word[lane];
        end
      end
    end
  end

  coef_banks u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (init_active & ~init_count[6]),
    .clear_word   (init_count[5:0]),
    .read_enable  (coef_read_enable),
    .read_word    (coef_read_word),
    .write_enable (coef_write_enable),
    .write_word   (coef_write_word),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data)
  );

  // ==========================================================================
  // Working bank reads
  // ==========================================================================
  // E, C and P of a bin are read in its first phase, in three banks.
  function automatic logic [1:0] error_bank(input logic [5:0] bin);
    return wb_bank(digitrev4(bin), 2'(ROT_E));
  endfunction

  function automatic logic [1:0] correction_bank(input logic [5:0] bin);
    return wb_bank(digitrev4(bin), 2'(ROT_C));
  endfunction

  function automatic logic [1:0] power_bank(input logic [5:0] bin);
    return wb_bank(bin, 2'(ROT_P));
  endfunction

  function automatic logic [3:0] read_enables(input logic [5:0] bin);
    return one_hot(error_bank(bin)) | one_hot(correction_bank(bin)) | one_hot(power_bank(bin));
  endfunction

  function automatic logic [31:0] read_words(input logic [5:0] bin);
    logic [31:0] words;
    words = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (error_bank(bin) == 2'(bank)) begin
        words[8*bank +: 8] = wb_word(4'(AREA_E), digitrev4(bin));
      end
      if (correction_bank(bin) == 2'(bank)) begin
        words[8*bank +: 8] = wb_word(4'(AREA_C), digitrev4(bin));
      end
      if (power_bank(bin) == 2'(bank)) begin
        words[8*bank +: 8] = wb_word(4'(AREA_P), bin);
      end
    end
    return words;
  endfunction

  // The requests cross the die to the working banks, so they leave from
  // registers loaded a cycle ahead, in the last phase of the bin before.
  // Only bin 0 goes out in the start cycle, from constants. The tap after
  // the start cycle is never a first phase, which keeps start off the
  // registers.
  logic [3:0]  read_ahead;
  logic [31:0] read_ahead_word;
  logic        read_next;
  logic [5:0]  read_next_bin;

  assign read_next     = active & last_phase(issue_phase, paired) & (issue_bin != 6'(LAST_BIN));
  assign read_next_bin = issue_bin + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ahead <= '0;
    end else begin
      read_ahead <= read_next ? read_enables(read_next_bin) : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_ahead_word <= read_words(read_next_bin);
  end

  assign wb_read      = read_ahead | (start ? read_enables(6'd0) : '0);
  assign wb_read_word = start ? read_words(6'd0) : read_ahead_word;

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  // The macro outputs are selected into the operand registers, which feed
  // the partial products as they are, so that the wires from the macros at
  // the die edges carry only a multiplexer. The selects are decoded one-hot
  // a cycle ahead, with a copy for each half of a word. The copies are equal
  // and kept apart for their load.
  logic [5:0] select_bin;
  logic [1:0] select_phase;
  (* keep *)
  logic [3:0] x_select    [2][2];
  (* keep *)
  logic [3:0] xg_select   [2][2];
  (* keep *)
  logic [3:0] w_select    [2][2];

  assign select_bin   = tag_count[2][COUNT_W-1:PHASE_W];
  assign select_phase = 2'(tag_count[2][PHASE_W-1:0]);

  logic [31:0] lane_x_word  [2];
  logic [31:0] lane_xg_word [2];
  logic [47:0] lane_w_word  [2];
  logic [47:0] pair_w_word;
  logic [31:0] lane_x_source;
  logic [31:0] lane_xg_source;

  // Lane 0's words also go to the normalizer and, in a paired pass, to the
  // error registers, each of which takes its own register of them.
  assign lane_x_source  = pick32(history_read_data, x_select[0][1], x_select[0][0]);
  assign lane_xg_source = pick32(history_read_data, xg_select[0][1], xg_select[0][0]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_operand
    if (lane < LANE_COUNT) begin : g_built
      always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
          x_select[lane][half]  <= one_hot(hb_unit(filter_slot(slot_k_held, partition_of(lane, select_phase)), digitrev4(select_bin)));
          xg_select[lane][half] <= one_hot(hb_unit(second_slot(slot_k_held, partition_of(lane, select_phase), paired), digitrev4(select_bin)));
          w_select[lane][half]  <= one_hot(partition_of(lane, select_phase));
        end
      end

      always_ff @(posedge clk) begin
        lane_x_word[lane] <= pick32(history_read_data, x_select[lane][1], x_select[lane][0]);
        lane_w_word[lane] <= pick48(coef_read_data, w_select[lane][1], w_select[lane][0]);
      end

      // With one lane xg reaches the lane through the paired word
      if (LANE_COUNT == 2) begin : g_xg
        always_ff @(posedge clk) begin
          lane_xg_word[lane] <= pick32(history_read_data, xg_select[lane][1], xg_select[lane][0]);
        end
      end else begin : g_no_xg
        assign lane_xg_word[lane] = '0;
      end
    end else begin : g_absent
      assign x_select[lane]     = '{default: '0};
      assign xg_select[lane]    = '{default: '0};
      assign w_select[lane]     = '{default: '0};
      assign lane_x_word[lane]  = '0;
      assign lane_xg_word[lane] = '0;
      assign lane_w_word[lane]  = '0;
    end
  end

  // The paired word of one lane is the coefficient of partition p+1 in a
  // filter-only pass and xg, sign-extended, in an update pass. One of the
  // two selects is zero.
  function automatic logic [47:0] widen(input logic [31:0] word);
    return {24'(signed'(word[31:16])), 24'(signed'(word[15:0]))};
  endfunction

  if (LANE_COUNT == 1) begin : g_pair_word
    (* keep *)
    logic [3:0] pair_select   [2];
    (* keep *)
    logic [3:0] pair_x_select [2];

    always_ff @(posedge clk) begin
      for (int half = 0; half < 2; half++) begin
        pair_select[half]   <= paired ? one_hot(select_phase + 2'd1) : '0;
        pair_x_select[half] <= paired ? '0 : one_hot(hb_unit(gradient_slot(slot_k_held, partition_of(0, select_phase)), digitrev4(select_bin)));
      end
    end

    always_ff @(posedge clk) begin
      pair_w_word <= pick48(coef_read_data, pair_select[1], pair_select[0]) | widen(pick32(history_read_data, pair_x_select[1], pair_x_select[0]));
    end
  end else begin : g_no_pair_word
    assign pair_w_word = '0;
  end

  // Exponents of the lanes' operands, loaded with the operand registers
  logic [3:0] lane_x_exponent  [2];
  logic [3:0] lane_xg_exponent [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_exponent
    if (lane < LANE_COUNT) begin : g_built
      always_ff @(posedge clk) begin
        lane_x_exponent[lane]  <= slot_exponent_held[4*filter_slot(slot_k_held, partition_of(lane, select_phase)) +: 4];
        lane_xg_exponent[lane] <= slot_exponent_held[4*second_slot(slot_k_held, partition_of(lane, select_phase), paired) +: 4];
      end
    end else begin : g_absent
      assign lane_x_exponent[lane]  = '0;
      assign lane_xg_exponent[lane] = '0;
    end
  end

  // ==========================================================================
  // Bin operands
  // ==========================================================================
  // E, C and P are selected from the working bank data straight into
  // registers, so they arrive 4 cycles after the request and the wire from
  // the banks carries no adder. The three banks differ only in rotation, so
  // the selects hold the same bits in turn. Each gates a word of its own and
  // is kept apart for that load.
  logic        bus_first;
  (* keep *)
  logic [3:0]  error_select;
  (* keep *)
  logic [3:0]  correction_select;
  (* keep *)
  logic [3:0]  power_select;
  logic [31:0] bus_error;
  logic [31:0] bus_correction;
  logic [31:0] bus_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_first <= 1'b0;
    end else begin
      bus_first <= tag_valid[2] & (select_phase == '0);
    end
  end

  always_ff @(posedge clk) begin
    error_select      <= one_hot(error_bank(select_bin));
    correction_select <= one_hot(correction_bank(select_bin));
    power_select      <= one_hot(power_bank(select_bin));
  end

  assign bus_error      = pick32(wb_read_data, error_select, error_select);
  assign bus_correction = pick32(wb_read_data, correction_select, correction_select);
  assign bus_power      = pick32(wb_read_data, power_select, power_select);

  // In a paired pass the error registers carry x of the paired partition
  // instead, one tap a cycle, because the lane multiplies it in the gradient
  // product. With one lane an update pass loads e with its parts exchanged,
  // as that product needs.
  localparam bit EXCHANGE = (LANE_COUNT == 1);

  logic [15:0] error_i;
  logic [15:0] error_q;
  logic [31:0] correction_word;

  always_ff @(posedge clk) begin
    if (paired) begin
      error_i <= lane_xg_source[31:16];
      error_q <= lane_xg_source[15:0];
    end else if (bus_first) begin
      error_i <= EXCHANGE ? bus_error[15:0] : bus_error[31:16];
      error_q <= EXCHANGE ? bus_error[31:16] : bus_error[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_first) begin
      correction_word <= bus_correction;
    end
  end

  // corr = sat25(C << (bc + 2)). Any lift of 25 or more saturates a nonzero
  // C, so the lift stops at 25.
  logic [5:0]  correction_lift;
  logic [24:0] correction_scaled_i;
  logic [24:0] correction_scaled_q;
  logic [24:0] correction_i;
  logic [24:0] correction_q;

  assign correction_lift = (correction_exponent_held > 5'd23) ? 6'd25 : 6'(correction_exponent_held) + 6'(CORR_OFFSET);

  function automatic logic [24:0] lift_part(input logic [15:0] part, input logic [5:0] lift);
    logic [40:0] shifted;
    shifted = 41'(signed'(part)) << lift;
    if (shifted[40:24] == {17{shifted[40]}}) begin
      return shifted[24:0];
    end
    return shifted[40] ? {1'b1, 24'd0} : {1'b0, {24{1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    correction_scaled_i <= lift_part(correction_word[31:16], correction_lift);
    correction_scaled_q <= lift_part(correction_word[15:0], correction_lift);
    correction_i        <= correction_scaled_i;
    correction_q        <= correction_scaled_q;
  end

  // ==========================================================================
  // Step normalizer
  // ==========================================================================
  logic [4:0]  step_log;
  logic [31:0] power_new;

  step_normalizer u_normalizer (
    .clk        (clk),
    .capture    (bus_first),
    .x_word     (lane_x_source),
    .power_word (bus_power),
    .x_exponent (slot_exponent_held[4*slot_k_held +: 4]),
    .nmin       (nmin_held),
    .step_log   (step_log),
    .power_new  (power_new)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [33:0] lane_term_i           [2];
  logic [33:0] lane_term_q           [2];
  logic [33:0] lane_pair_term_i      [2];
  logic [33:0] lane_pair_term_q      [2];
  logic [47:0] lane_update_word      [2];
  logic [47:0] lane_pair_word        [2];
  logic [1:0]  correction_phase;
  logic        lane_correction       [2];

  // The correction is applied in the scaling stage of a lane, stage 6
  assign correction_phase = 2'(tag_count[6][PHASE_W-1:0]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_correction
    assign lane_correction[lane] = correction_valid_held && (partition_of(lane, correction_phase) == correction_partition_held);
  end

  mac_lane #(
    .PAIRED_FILTER (LANE_COUNT == 1)
  ) u_lane0 (
    .clk                  (clk),
    .x_word               (lane_x_word[0]),
    .xg_word              (lane_xg_word[0]),
    .w_word               (lane_w_word[0]),
    .pair_w_word          (pair_w_word),
    .x_exponent           (lane_x_exponent[0]),
    .xg_exponent          (lane_xg_exponent[0]),
    .error_i              (error_i),
    .error_q              (error_q),
    .step_log             (step_log),
    .correction_i         (correction_i),
    .correction_q         (correction_q),
    .error_exponent       (error_exponent_held),
    .mu                   (mu_held),
    .update_enable        (update_enable_held),
    .correction_apply     (lane_correction[0]),
    .term_i               (lane_term_i[0]),
    .term_q               (lane_term_q[0]),
    .pair_term_i          (lane_pair_term_i[0]),
    .pair_term_q          (lane_pair_term_q[0]),
    .update_word          (lane_update_word[0]),
    .pair_word            (lane_pair_word[0]),
    .write_word           (lane_write_word[0])
  );

  // The second lane is built only where there are two. Its shift amounts
  // are kept registers, which synthesis would leave in an unread lane.
  if (LANE_COUNT == 2) begin : g_lane1
    mac_lane #(
      .PAIRED_FILTER (1'b0)
    ) u_lane1 (
      .clk                  (clk),
      .x_word               (lane_x_word[1]),
      .xg_word              (lane_xg_word[1]),
      .w_word               (lane_w_word[1]),
      .pair_w_word          (pair_w_word),
      .x_exponent           (lane_x_exponent[1]),
      .xg_exponent          (lane_xg_exponent[1]),
      .error_i              (error_i),
      .error_q              (error_q),
      .step_log             (step_log),
      .correction_i         (correction_i),
      .correction_q         (correction_q),
      .error_exponent       (error_exponent_held),
      .mu                   (mu_held),
      .update_enable        (update_enable_held),
      .correction_apply     (lane_correction[1]),
      .term_i               (lane_term_i[1]),
      .term_q               (lane_term_q[1]),
      .pair_term_i          (lane_pair_term_i[1]),
      .pair_term_q          (lane_pair_term_q[1]),
      .update_word          (lane_update_word[1]),
      .pair_word            (lane_pair_word[1]),
      .write_word           (lane_write_word[1])
    );
  end else begin : g_no_lane1
    assign lane_term_i[1]      = '0;
    assign lane_term_q[1]      = '0;
    assign lane_pair_term_i[1] = '0;
    assign lane_pair_term_q[1] = '0;
    assign lane_update_word[1] = '0;
    assign lane_pair_word[1]   = '0;
    assign lane_write_word[1]  = '0;
  end

  // ==========================================================================
  // Filter sum
  // ==========================================================================
  // The rounding constant of Y16 is the start value of the sum, which keeps
  // the adder off the way to the output words.
  logic        sum_first;
  logic [35:0] filter_sum_i;
  logic [35:0] filter_sum_q;
  logic [35:0] filter_next_i;
  logic [35:0] filter_next_q;

  always_ff @(posedge clk) begin
    sum_first <= tag_count[6][PHASE_W-1:0] == '0;
  end

  always_comb begin
    filter_next_i = sum_first ? 36'd8 : filter_sum_i;
    filter_next_q = sum_first ? 36'd8 : filter_sum_q;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      filter_next_i = filter_next_i + 36'(signed'(lane_term_i[lane]));
      filter_next_q = filter_next_q + 36'(signed'(lane_term_q[lane]));
    end
    if (LANE_COUNT == 1) begin
      filter_next_i = filter_next_i + 36'(signed'(lane_pair_term_i[0]));
      filter_next_q = filter_next_q + 36'(signed'(lane_pair_term_q[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[7]) begin
      filter_sum_i <= filter_next_i;
      filter_sum_q <= filter_next_q;
    end
  end

  // ==========================================================================
  // Output words of a bin
  // ==========================================================================
  // Y16 and P of a bin are registered after its last phase and go to the
  // bank multiplexer in the next cycle. W16 is registered in the phase of
  // W'(c) and held until then, because the next bin's W'(c) comes at least
  // two cycles later.
  logic [5:0]  word_bin;
  logic [1:0]  word_phase;
  logic        word_now;
  logic        constrain_capture;
  logic [47:0] constrain_word;
  logic [31:0] y_word;
  logic [31:0] wc_word;
  logic [31:0] p_word;

  assign word_bin        = tag_count[8][COUNT_W-1:PHASE_W];
  assign word_phase      = 2'(tag_count[7][PHASE_W-1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_now          <= 1'b0;
      constrain_capture <= 1'b0;
    end else begin
      word_now          <= tag_valid[7] & last_phase(word_phase, paired);
      constrain_capture <= tag_valid[7] & (word_phase == constrain_phase);
    end
  end

  // With one lane the lane index is a constant, so that lane 1 stays unread
  assign constrain_word = (LANE_COUNT == 1) ? lane_update_word[0] : lane_update_word[constrain_lane];

  function automatic logic [15:0] filter_output(input logic [35:0] sum);
    logic signed [35:0] shifted;
    shifted = signed'(sum) >>> Y_ROUND_SHIFT;
    if (shifted[35:15] == {21{shifted[35]}}) begin
      return shifted[15:0];
    end
    return shifted[35] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [15:0] constrain_output(input logic [23:0] coefficient);
    logic signed [24:0] rounded;
    rounded = (25'(signed'(coefficient)) + 25'sd128) >>> WC_SHIFT;
    if (rounded[24:15] == {10{rounded[24]}}) begin
      return rounded[15:0];
    end
    return rounded[24] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (word_now) begin
      y_word <= {filter_output(filter_sum_i), filter_output(filter_sum_q)};
      p_word <= power_new;
    end
    if (constrain_capture) begin
      wc_word <= {constrain_output(constrain_word[47:24]), constrain_output(constrain_word[23:0])};
    end
  end

  // ==========================================================================
  // Working bank writes
  // ==========================================================================
  // Banks, words and enables are planned with the output words, so that the
  // cycle that follows holds only the bank multiplexer.
  logic [1:0] plan_y_bank;
  logic [1:0] plan_wc_bank;
  logic [1:0] plan_p_bank;
  logic [3:0] y_area;
  logic [3:0] wc_area;
  logic       write_now;
  logic [3:0] write_enable;
  logic [3:0] select_y;
  logic [3:0] select_wc;

  assign plan_y_bank  = wb_bank(word_bin, 2'(ROT_Y));
  assign plan_wc_bank = wb_bank(word_bin, 2'(ROT_WC));
  assign plan_p_bank  = wb_bank(word_bin, 2'(ROT_P));
  assign y_area       = area_select_held ? 4'(AREA_Y1) : 4'(AREA_Y0);
  assign wc_area      = area_select_held ? 4'(AREA_WC1) : 4'(AREA_WC0);

  always_ff @(posedge clk) begin
    if (word_now) begin
      for (int bank = 0; bank < 4; bank++) begin
        select_y[bank]     <= 2'(bank) == plan_y_bank;
        select_wc[bank]    <= 2'(bank) == plan_wc_bank;
        write_enable[bank] <= (2'(bank) == plan_y_bank) | (2'(bank) == plan_p_bank) | (update_enable_held & (2'(bank) == plan_wc_bank));
        if (2'(bank) == plan_y_bank) begin
          wb_write_word[8*bank +: 8] <= wb_word(y_area, word_bin);
        end else if (2'(bank) == plan_wc_bank) begin
          wb_write_word[8*bank +: 8] <= wb_word(wc_area, word_bin);
        end else begin
          wb_write_word[8*bank +: 8] <= wb_word(4'(AREA_P), word_bin);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 1'b0;
      wb_write  <= '0;
    end else begin
      write_now <= word_now;
      wb_write  <= write_now ? write_enable : '0;
    end
  end

  // The data register loads in every cycle, because the banks read it only
  // with wb_write, and no enable then fans out over its 128 bits.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (select_y[bank]) begin
        wb_write_data[32*bank +: 32] <= y_word;
      end else if (select_wc[bank]) begin
        wb_write_data[32*bank +: 32] <= wc_word;
      end else begin
        wb_write_data[32*bank +: 32] <= p_word;
      end
    end
  end

  // ==========================================================================
  // Output maxima
  // ==========================================================================
  function automatic logic [15:0] part_level(input logic [31:0] word);
    logic [15:0] absolute_i;
    logic [15:0] absolute_q;
    absolute_i = word[31] ? 16'(-word[31:16]) : word[31:16];
    absolute_q = word[15] ? 16'(-word[15:0]) : word[15:0];
    return (absolute_i > absolute_q) ? absolute_i : absolute_q;
  endfunction

  logic [15:0] y_level;
  logic [15:0] wc_level;
  logic [15:0] y_running;
  logic [15:0] wc_running;
  logic [15:0] y_running_next;
  logic [15:0] wc_running_next;
  logic        track_first;
  logic        track_now;
  logic        pass_end;

  always_ff @(posedge clk) begin
    y_level  <= part_level(y_word);
    wc_level <= part_level(wc_word);
  end

  assign track_now       = tag_valid[DEPTH] & last_phase(2'(tag_count[DEPTH][PHASE_W-1:0]), paired);
  assign track_first     = tag_count[DEPTH][COUNT_W-1:PHASE_W] == '0;
  assign pass_end        = tag_valid[DEPTH] & ((tag_count[DEPTH] | COUNT_W'(paired)) == COUNT_W'(LAST_TAP));
  assign y_running_next  = (track_first || y_level > y_running) ? y_level : y_running;
  assign wc_running_next = (track_first || wc_level > wc_running) ? wc_level : wc_running;

  always_ff @(posedge clk) begin
    if (track_now) begin
      y_running  <= y_running_next;
      wc_running <= wc_running_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done   <= 1'b0;
      y_max  <= '0;
      wc_max <= '0;
    end else begin
      done <= pass_end;
      if (pass_end) begin
        y_max  <= y_running_next;
        wc_max <= update_enable_held ? wc_running_next : '0;
      end
    end
  end

  // ==========================================================================
  // Stability monitor
  // ==========================================================================
  // With one lane the second word is the paired partition, zero in an
  // update pass.
  logic [95:0] monitor_words;
  logic [5:0]  monitor_bin;
  logic [1:0]  monitor_phase;

  assign monitor_bin   = tag_count[8][COUNT_W-1:PHASE_W];
  assign monitor_phase = 2'(tag_count[8][PHASE_W-1:0]);
  assign monitor_words = (LANE_COUNT == 1) ? {lane_pair_word[0], lane_update_word[0]} : {lane_update_word[1], lane_update_word[0]};

  stability_monitor #(
    .LANES (2)
  ) u_monitor (
    .clk               (clk),
    .rst_n             (rst_n),
    .magnitude_valid   (tag_valid[9]),
    .bin_start         (monitor_phase == '0),
    .bin_end           (last_phase(monitor_phase, paired)),
    .pass_first        (monitor_bin == '0),
    .pass_last         (monitor_bin == 6'(LAST_BIN)),
    .coefficient_words (monitor_words),
    .peak              (peak)
  );

  // ==========================================================================
  // Init
  // ==========================================================================
  // Each history port sweeps 128 words and each coefficient macro 64 words.
  // Done follows the last clear write into the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_count  <= '0;
      init_done   <= 1'b0;
    end else begin
      init_done <= init_active & (init_count == '1);
      if (init_start) begin
        init_active <= 1'b1;
        init_count  <= '0;
      end else if (init_active) begin
        init_active <= (init_count != '1);
        init_count  <= init_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_start_idle      : assert property (@(posedge clk) disable iff (!rst_n) start |-> !active && !init_active);
  a_history_quiet   : assert property (@(posedge clk) disable iff (!rst_n) hb_write |-> !issue && !init_active);
  a_one_read_a_unit : assert property (@(posedge clk) disable iff (!rst_n) (issue_requests[0] <= 3'd1) && (issue_requests[1] <= 3'd1) && (issue_requests[2] <= 3'd1) && (issue_requests[3] <= 3'd1));
  a_paired_no_write : assert property (@(posedge clk) disable iff (!rst_n) paired |-> coef_write_enable == '0);
  a_read_ahead_idle : assert property (@(posedge clk) disable iff (!rst_n) start |-> read_ahead == '0);

endmodule
