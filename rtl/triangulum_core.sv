// ============================================================================
// triangulum_core.sv - core domain below the clock mux
// ============================================================================
module triangulum_core #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Samples
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  output logic        can_valid,
  output logic [15:0] can_i,
  output logic [15:0] can_q,

  // Settings
  input  logic        run,
  input  logic [3:0]  mu,
  input  logic [4:0]  nmin,

  // Status
  output logic        init_busy,
  output logic        running,
  output logic        rate_error,
  output logic        pass_done,
  output logic [15:0] peak,
  output logic        valid_block,
  output logic [15:0] blocks,
  output logic [8:0]  latency
);

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic         init_start;
  logic         banks_init_done;
  logic         pass_init_done;

  logic         ref_write;
  logic [4:0]   ref_position;
  logic [1:0]   ref_half;
  logic         ref_parity;
  logic [31:0]  ref_data;
  logic         ref_block_taken;
  logic         ref_block_written;
  logic         error_write;
  logic [4:0]   error_position;
  logic         error_half;
  logic [31:0]  error_data;
  logic         error_block_written;
  logic         error_block_half;
  logic         estimate_take;
  logic [31:0]  estimate;
  logic [47:0]  ref_max;
  logic [31:0]  error_max;

  logic         y_done;
  logic         y_area;
  logic [7:0]   y_exponent;

  logic         engine_start;
  logic [1:0]   engine_active;
  logic [1:0]   engine_inverse;
  logic [1:0]   engine_digitrev_in;
  logic [1:0]   engine_zero_low;
  logic [15:0]  engine_src_base_lo;
  logic [15:0]  engine_src_base_hi;
  logic [3:0]   engine_src_rot;
  logic [15:0]  engine_dst_base;
  logic [3:0]   engine_dst_rot;
  logic [1:0]   engine_to_history;
  logic [5:0]   engine_history_slot;
  logic [31:0]  engine_input_max;
  logic         engine_done;
  logic [7:0]   engine_exponent;
  logic [31:0]  engine_out_max_all;
  logic [31:0]  engine_out_max_high;
  logic         engine_read;
  logic [31:0]  engine_read_word;
  logic         engine_write;
  logic [31:0]  engine_write_word;
  logic [127:0] engine_write_data;

  logic         hb_write;
  logic [31:0]  hb_write_word;
  logic [127:0] hb_write_data;

  logic         pass_start;
  logic [2:0]   pass_slot_k;
  logic [31:0]  pass_slot_exponent;
  logic [3:0]   pass_error_exponent;
  logic [1:0]   pass_constrain_partition;
  logic         pass_correction_valid;
  logic [1:0]   pass_correction_partition;
  logic [4:0]   pass_correction_exponent;
  logic         pass_area_select;
  logic         pass_update_enable;
  logic         pass_end;
  logic [15:0]  pass_y_max;
  logic [15:0]  pass_wc_max;
  logic [15:0]  pass_peak;
  logic [3:0]   pass_read;
  logic [31:0]  pass_read_word;
  logic [3:0]   pass_write;
  logic [31:0]  pass_write_word;
  logic [127:0] pass_write_data;

  logic [127:0] bank_read_data;

  // ==========================================================================
  // Sample path
  // ==========================================================================
  sample_path u_samples (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (init_start),
    .running         (running),
    .rx_valid        (rx_valid),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .ref_valid       (ref_valid),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .can_valid       (can_valid),
    .can_i           (can_i),
    .can_q           (can_q),
    .ref_write       (ref_write),
    .ref_position    (ref_position),
    .ref_half        (ref_half),
    .ref_parity      (ref_parity),
    .ref_data        (ref_data),
    .ref_block_taken (ref_block_taken),
    .error_write     (error_write),
    .error_position  (error_position),
    .error_half      (error_half),
    .error_data      (error_data),
    .estimate_take   (estimate_take),
    .estimate        (estimate),
    .rate_error      (rate_error),
    .valid_block     (valid_block),
    .ref_max         (ref_max),
    .error_max       (error_max)
  );

  // ==========================================================================
  // Working banks
  // ==========================================================================
  working_banks u_banks (
    .clk                 (clk),
    .rst_n               (rst_n),
    .init_start          (init_start),
    .init_done           (banks_init_done),
    .engine_read         (engine_read),
    .engine_read_word    (engine_read_word),
    .engine_write        (engine_write),
    .engine_write_word   (engine_write_word),
    .engine_write_data   (engine_write_data),
    .pass_read           (pass_read),
    .pass_read_word      (pass_read_word),
    .pass_write          (pass_write),
    .pass_write_word     (pass_write_word),
    .pass_write_data     (pass_write_data),
    .read_data           (bank_read_data),
    .ref_write           (ref_write),
    .ref_position        (ref_position),
    .ref_half            (ref_half),
    .ref_parity          (ref_parity),
    .ref_data            (ref_data),
    .ref_block_written   (ref_block_written),
    .error_write         (error_write),
    .error_position      (error_position),
    .error_half          (error_half),
    .error_data          (error_data),
    .error_block_written (error_block_written),
    .error_block_half    (error_block_half),
    .y_done              (y_done),
    .y_area              (y_area),
    .y_exponent          (y_exponent),
    .estimate_take       (estimate_take),
    .estimate            (estimate)
  );

  // ==========================================================================
  // Block sequencer
  // ==========================================================================
  block_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .run                       (run),
    .init_start                (init_start),
    .banks_init_done           (banks_init_done),
    .pass_init_done            (pass_init_done),
    .init_busy                 (init_busy),
    .running                   (running),
    .ref_block_taken           (ref_block_taken),
    .ref_block_written         (ref_block_written),
    .error_block_written       (error_block_written),
    .error_block_half          (error_block_half),
    .ref_max                   (ref_max),
    .error_max                 (error_max),
    .engine_start              (engine_start),
    .engine_active             (engine_active),
    .engine_inverse            (engine_inverse),
    .engine_digitrev_in        (engine_digitrev_in),
    .engine_zero_low           (engine_zero_low),
    .engine_src_base_lo        (engine_src_base_lo),
    .engine_src_base_hi        (engine_src_base_hi),
    .engine_src_rot            (engine_src_rot),
    .engine_dst_base           (engine_dst_base),
    .engine_dst_rot            (engine_dst_rot),
    .engine_to_history         (engine_to_history),
    .engine_history_slot       (engine_history_slot),
    .engine_input_max          (engine_input_max),
    .engine_done               (engine_done),
    .engine_exponent           (engine_exponent),
    .engine_out_max_high       (engine_out_max_high),
    .pass_start                (pass_start),
    .pass_slot_k               (pass_slot_k),
    .pass_slot_exponent        (pass_slot_exponent),
    .pass_error_exponent       (pass_error_exponent),
    .pass_constrain_partition  (pass_constrain_partition),
    .pass_correction_valid     (pass_correction_valid),
    .pass_correction_partition (pass_correction_partition),
    .pass_correction_exponent  (pass_correction_exponent),
    .pass_area_select          (pass_area_select),
    .pass_update_enable        (pass_update_enable),
    .pass_done                 (pass_end),
    .pass_y_max                (pass_y_max),
    .pass_wc_max               (pass_wc_max),
    .pass_peak                 (pass_peak),
    .y_done                    (y_done),
    .y_area                    (y_area),
    .y_exponent                (y_exponent),
    .pass_finished             (pass_done),
    .peak                      (peak),
    .blocks                    (blocks),
    .latency                   (latency)
  );

  // ==========================================================================
  // Transform engine
  // ==========================================================================
  fft_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (engine_start),
    .active        (engine_active),
    .inverse       (engine_inverse),
    .digitrev_in   (engine_digitrev_in),
    .zero_low      (engine_zero_low),
    .src_base_lo   (engine_src_base_lo),
    .src_base_hi   (engine_src_base_hi),
    .src_rot       (engine_src_rot),
    .dst_base      (engine_dst_base),
    .dst_rot       (engine_dst_rot),
    .to_history    (engine_to_history),
    .history_slot  (engine_history_slot),
    .input_max     (engine_input_max),
    .done          (engine_done),
    .exponent      (engine_exponent),
    .out_max_all   (engine_out_max_all),
    .out_max_high  (engine_out_max_high),
    .wb_read       (engine_read),
    .wb_read_word  (engine_read_word),
    .wb_read_data  (bank_read_data),
    .wb_write      (engine_write),
    .wb_write_word (engine_write_word),
    .wb_write_data (engine_write_data),
    .hb_write      (hb_write),
    .hb_write_word (hb_write_word),
    .hb_write_data (hb_write_data)
  );

  // ==========================================================================
  // MAC pass
  // ==========================================================================
  mac_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (pass_start),
    .slot_k               (pass_slot_k),
    .slot_exponent        (pass_slot_exponent),
    .error_exponent       (pass_error_exponent),
    .constrain_partition  (pass_constrain_partition),
    .correction_valid     (pass_correction_valid),
    .correction_partition (pass_correction_partition),
    .correction_exponent  (pass_correction_exponent),
    .area_select          (pass_area_select),
    .update_enable        (pass_update_enable),
    .mu                   (mu),
    .nmin                 (nmin),
    .done                 (pass_end),
    .y_max                (pass_y_max),
    .wc_max               (pass_wc_max),
    .peak                 (pass_peak),
    .wb_read              (pass_read),
    .wb_read_word         (pass_read_word),
    .wb_read_data         (bank_read_data),
    .wb_write             (pass_write),
    .wb_write_word        (pass_write_word),
    .wb_write_data        (pass_write_data),
    .hb_write             (hb_write),
    .hb_write_word        (hb_write_word),
    .hb_write_data        (hb_write_data),
    .init_start           (init_start),
    .init_done            (pass_init_done)
  );

  // Only the high-half maximum feeds the correction FFT
  logic unused;
  assign unused = ^engine_out_max_all;

endmodule
