// ============================================================================
// block_sequencer.sv - per-block schedule, exponents and init
// ============================================================================
module block_sequencer
  import triangulum_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // Init
  output logic         init_start,
  input  logic         banks_init_done,
  input  logic         pass_init_done,
  output logic         init_busy,
  output logic         running,

  // Sample events
  input  logic         ref_block_taken,
  input  logic         ref_block_written,
  input  logic         error_block_written,
  input  logic         error_block_half,
  input  logic [47:0]  ref_max,
  input  logic [31:0]  error_max,

  // Transform engine job
  output logic         engine_start,
  output logic [1:0]   engine_active,
  output logic [1:0]   engine_inverse,
  output logic [1:0]   engine_digitrev_in,
  output logic [1:0]   engine_zero_low,
  output logic [15:0]  engine_src_base_lo,
  output logic [15:0]  engine_src_base_hi,
  output logic [3:0]   engine_src_rot,
  output logic [15:0]  engine_dst_base,
  output logic [3:0]   engine_dst_rot,
  output logic [1:0]   engine_to_history,
  output logic [5:0]   engine_history_slot,
  output logic [31:0]  engine_input_max,
  input  logic         engine_done,
  input  logic [7:0]   engine_exponent,
  input  logic [31:0]  engine_out_max_high,

  // MAC pass
  output logic         pass_start,
  output logic [2:0]   pass_slot_k,
  output logic [31:0]  pass_slot_exponent,
  output logic [3:0]   pass_error_exponent,
  output logic [1:0]   pass_constrain_partition,
  output logic         pass_correction_valid,
  output logic [1:0]   pass_correction_partition,
  output logic [4:0]   pass_correction_exponent,
  output logic         pass_area_select,
  output logic         pass_update_enable,
  input  logic         pass_done,
  input  logic [15:0]  pass_y_max,
  input  logic [15:0]  pass_wc_max,
  input  logic [15:0]  pass_peak,

  // Estimates
  output logic         y_done,
  output logic         y_area,
  output logic [7:0]   y_exponent,

  // Status
  output logic         pass_finished,
  output logic [15:0]  peak,
  output logic [15:0]  blocks,
  output logic [8:0]   latency
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    WAIT_BLOCK,
    TRANSFORM_X,
    MAC,
    TRANSFORM_Y,
    WAIT_ERROR,
    TRANSFORM_E
  } state_t;

  state_t state;

  // ==========================================================================
  // Block state
  // ==========================================================================
  typedef enum logic [1:0] {
    SECOND_NONE,
    SECOND_W16_IFFT,
    SECOND_CORRECTION
  } second_t;

  logic [2:0]  block_slot;
  logic [1:0]  block_half;
  logic [1:0]  previous_half;
  logic        update_block;
  logic        error_transform;
  second_t     second;
  logic [3:0]  slot_exponent [8];
  logic [3:0]  error_exponent;
  logic [3:0]  y_exponent_area [2];
  logic        w16_pending;
  logic        w16_transformed;
  logic        w16_area;
  logic [1:0]  w16_partition;
  logic [3:0]  w16_exponent;
  logic [15:0] w16_high_max;
  logic        correction_ready;
  logic [4:0]  correction_exponent;
  logic [1:0]  correction_partition;
  logic [15:0] y_max;
  logic [15:0] wc_max;
  logic        block_pending;
  logic [1:0]  error_full;
  logic        engine_busy;
  logic        pass_busy;
  logic        init_pending;
  logic        run_before;
  logic        banks_ready;
  logic        pass_ready;

  assign previous_half = (block_half == 2'd0) ? 2'd2 : block_half - 2'd1;

  // One lane updates in even blocks only, so the error spectrum is needed after odd blocks
  assign update_block    = (LANES != 1) || !block_slot[0];
  assign error_transform = (LANES != 1) || block_slot[0];

  // W16 takes its IFFT and the correction FFT as the second transform of two jobs. With two lanes
  // they run beside Y(k) and x(k+1), with one lane beside x(k+1) and Y(k+1).
  always_comb begin
    second = SECOND_NONE;
    if (state == TRANSFORM_X) begin
      if (LANES == 1) begin
        second = w16_pending ? SECOND_W16_IFFT : SECOND_NONE;
      end else begin
        second = w16_transformed ? SECOND_CORRECTION : SECOND_NONE;
      end
    end else if (state == TRANSFORM_Y) begin
      if (LANES == 1) begin
        second = w16_transformed ? SECOND_CORRECTION : SECOND_NONE;
      end else begin
        second = w16_pending ? SECOND_W16_IFFT : SECOND_NONE;
      end
    end
  end

  // ==========================================================================
  // Schedule
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      init_start   <= 1'b0;
      engine_start <= 1'b0;
      pass_start   <= 1'b0;
      y_done       <= 1'b0;
      init_pending <= 1'b1;
      run_before   <= 1'b0;
      banks_ready  <= 1'b0;
      pass_ready   <= 1'b0;
      engine_busy  <= 1'b0;
      pass_busy    <= 1'b0;
    end else begin
      init_start   <= 1'b0;
      engine_start <= 1'b0;
      pass_start   <= 1'b0;
      y_done       <= 1'b0;
      run_before   <= run;

      if (run && !run_before) begin
        init_pending <= 1'b1;
      end

      if (engine_start) begin
        engine_busy <= 1'b1;
      end else if (engine_done) begin
        engine_busy <= 1'b0;
      end

      if (pass_start) begin
        pass_busy <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end

      if (banks_init_done) begin
        banks_ready <= 1'b1;
      end
      if (pass_init_done) begin
        pass_ready <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (run && init_pending && !engine_busy && !pass_busy && !engine_start && !pass_start) begin
            state        <= INIT;
            init_start   <= 1'b1;
            init_pending <= 1'b0;
            banks_ready  <= 1'b0;
            pass_ready   <= 1'b0;
          end
        end

        // A fall of run does not cut the init short, because the pass cannot stop its clear
        INIT: begin
          if (banks_ready && pass_ready) begin
            state <= WAIT_BLOCK;
          end
        end

        WAIT_BLOCK: begin
          if (!run) begin
            state <= IDLE;
          end else if (block_pending) begin
            state        <= TRANSFORM_X;
            engine_start <= 1'b1;
          end
        end

        TRANSFORM_X: begin
          if (!run) begin
            state <= IDLE;
          end else if (engine_done) begin
            state      <= MAC;
            pass_start <= 1'b1;
          end
        end

        MAC: begin
          if (!run) begin
            state <= IDLE;
          end else if (pass_done) begin
            state        <= TRANSFORM_Y;
            engine_start <= 1'b1;
          end
        end

        TRANSFORM_Y: begin
          if (!run) begin
            state <= IDLE;
          end else if (engine_done) begin
            y_done <= 1'b1;
            if (error_transform) begin
              state <= WAIT_ERROR;
            end else begin
              state <= WAIT_BLOCK;
            end
          end
        end

        WAIT_ERROR: begin
          if (!run) begin
            state <= IDLE;
          end else if (error_full[block_slot[0]]) begin
            state        <= TRANSFORM_E;
            engine_start <= 1'b1;
          end
        end

        TRANSFORM_E: begin
          if (!run) begin
            state <= IDLE;
          end else if (engine_done) begin
            state <= WAIT_BLOCK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign init_busy = (state == INIT);
  assign running   = run && (state != IDLE) && (state != INIT);

  // ==========================================================================
  // Block counters and exponents
  // ==========================================================================
  logic block_end;
  logic job_done;
  logic x_done;
  logic e_done;
  logic pass_end;
  logic y_end;

  assign job_done  = (state == TRANSFORM_X || state == TRANSFORM_Y || state == TRANSFORM_E) && run && engine_done;
  assign x_done    = (state == TRANSFORM_X) && run && engine_done;
  assign pass_end  = (state == MAC) && run && pass_done;
  assign y_end     = (state == TRANSFORM_Y) && run && engine_done;
  assign e_done    = (state == TRANSFORM_E) && run && engine_done;
  assign block_end = e_done || (y_end && !error_transform);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_slot           <= '0;
      block_half           <= '0;
      blocks               <= '0;
      error_exponent       <= '0;
      w16_pending          <= 1'b0;
      w16_transformed      <= 1'b0;
      w16_area             <= 1'b0;
      w16_partition        <= '0;
      w16_exponent         <= '0;
      w16_high_max         <= '0;
      correction_ready     <= 1'b0;
      correction_exponent  <= '0;
      correction_partition <= '0;
      y_max                <= '0;
      wc_max               <= '0;
      block_pending        <= 1'b0;
      error_full           <= '0;
      y_area               <= 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        slot_exponent[slot] <= '0;
      end
      y_exponent_area[0] <= '0;
      y_exponent_area[1] <= '0;
    end else if (init_start) begin
      block_slot           <= '0;
      block_half           <= '0;
      blocks               <= '0;
      error_exponent       <= '0;
      w16_pending          <= 1'b0;
      w16_transformed      <= 1'b0;
      w16_area             <= 1'b0;
      w16_partition        <= '0;
      w16_exponent         <= '0;
      w16_high_max         <= '0;
      correction_ready     <= 1'b0;
      correction_exponent  <= '0;
      correction_partition <= '0;
      y_max                <= '0;
      wc_max               <= '0;
      block_pending        <= 1'b0;
      error_full           <= '0;
      y_area               <= 1'b0;
      for (int slot = 0; slot < 8; slot++) begin
        slot_exponent[slot] <= '0;
      end
      y_exponent_area[0] <= '0;
      y_exponent_area[1] <= '0;
    end else begin
      // Sample frames
      if (ref_block_written) begin
        block_pending <= 1'b1;
      end else if (state == WAIT_BLOCK && run && block_pending) begin
        block_pending <= 1'b0;
      end

      for (int half = 0; half < 2; half++) begin
        if (error_block_written && error_block_half == 1'(half)) begin
          error_full[half] <= 1'b1;
        end else if (block_end && block_slot[0] == 1'(half)) begin
          error_full[half] <= 1'b0;
        end
      end

      // Second transforms of engine jobs
      if (job_done && second == SECOND_W16_IFFT) begin
        w16_pending     <= 1'b0;
        w16_transformed <= 1'b1;
        w16_exponent    <= engine_exponent[7:4];
        w16_high_max    <= engine_out_max_high[31:16];
      end
      if (job_done && second == SECOND_CORRECTION) begin
        w16_transformed      <= 1'b0;
        correction_ready     <= 1'b1;
        correction_exponent  <= {1'b0, w16_exponent} + {1'b0, engine_exponent[7:4]};
        correction_partition <= w16_partition;
      end

      // FFT of x(k)
      if (x_done) begin
        slot_exponent[block_slot] <= engine_exponent[3:0];
      end

      // MAC pass
      if (pass_end) begin
        y_max <= pass_y_max;
        if (update_block) begin
          wc_max           <= pass_wc_max;
          correction_ready <= 1'b0;
          w16_pending      <= 1'b1;
          w16_area         <= block_slot[0];
          w16_partition    <= pass_constrain_partition;
        end
      end

      // IFFT of Y(k)
      if (y_end) begin
        y_exponent_area[block_slot[0]] <= engine_exponent[3:0];
        y_area                         <= block_slot[0];
      end

      // FFT of e(k)
      if (e_done) begin
        error_exponent <= engine_exponent[3:0];
      end

      if (block_end) begin
        block_slot <= block_slot + 3'd1;
        block_half <= (block_half == 2'd2) ? 2'd0 : block_half + 2'd1;
        blocks     <= blocks + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Engine jobs
  // ==========================================================================
  logic [7:0]  ref_base;
  logic [7:0]  ref_previous_base;
  logic [7:0]  y_base;
  logic [7:0]  w16_base;
  logic [7:0]  error_base;
  logic [15:0] ref_max_current;
  logic [15:0] ref_max_previous;

  function automatic logic [15:0] half_max(input logic [47:0] maxima, input logic [1:0] half);
    case (half)
      2'd1:    return maxima[31:16];
      2'd2:    return maxima[47:32];
      default: return maxima[15:0];
    endcase
  endfunction

  assign ref_base          = 8'(REF_HALF_BASE) + {3'd0, block_half, 3'd0};
  assign ref_previous_base = 8'(REF_HALF_BASE) + {3'd0, previous_half, 3'd0};
  assign y_base            = {(block_slot[0] ? 4'(AREA_Y1) : 4'(AREA_Y0)), 4'd0};
  assign w16_base          = {(w16_area ? 4'(AREA_WC1) : 4'(AREA_WC0)), 4'd0};
  assign error_base        = 8'(ERR_HALF_BASE) + {4'd0, block_slot[0], 3'd0};
  assign ref_max_current   = half_max(ref_max, block_half);
  assign ref_max_previous  = half_max(ref_max, previous_half);

  always_comb begin
    engine_active       = 2'b01;
    engine_inverse      = 2'b00;
    engine_digitrev_in  = 2'b00;
    engine_zero_low     = 2'b00;
    engine_src_base_lo  = '0;
    engine_src_base_hi  = '0;
    engine_src_rot      = '0;
    engine_dst_base     = '0;
    engine_dst_rot      = '0;
    engine_to_history   = 2'b00;
    engine_history_slot = {3'd0, block_slot};
    engine_input_max    = '0;

    // First transform
    case (state)
      // x(k) from reference blocks k-1 and k into history
      TRANSFORM_X: begin
        engine_src_base_lo[7:0] = ref_previous_base;
        engine_src_base_hi[7:0] = ref_base;
        engine_src_rot[1:0]     = {!block_slot[0], 1'b0};
        engine_dst_base[7:0]    = 8'(16 * AREA_XWORK);
        engine_to_history[0]    = 1'b1;
        engine_input_max[15:0]  = (ref_max_current > ref_max_previous) ? ref_max_current : ref_max_previous;
      end

      // Y(k) in place
      TRANSFORM_Y: begin
        engine_inverse[0]       = 1'b1;
        engine_src_base_lo[7:0] = y_base;
        engine_src_base_hi[7:0] = y_base + 8'd8;
        engine_src_rot[1:0]     = 2'(ROT_Y);
        engine_dst_base[7:0]    = y_base;
        engine_dst_rot[1:0]     = 2'(ROT_Y);
        engine_input_max[15:0]  = y_max;
      end

      // Error frame, zeros below
      TRANSFORM_E: begin
        engine_zero_low[0]      = 1'b1;
        engine_src_base_lo[7:0] = error_base;
        engine_src_base_hi[7:0] = error_base;
        engine_src_rot[1:0]     = 2'(ROT_ERR);
        engine_dst_base[7:0]    = 8'(16 * AREA_E);
        engine_dst_rot[1:0]     = 2'(ROT_E);
        engine_input_max[15:0]  = error_max[16*block_slot[0] +: 16];
      end

      default: begin
      end
    endcase

    // Second transform
    case (second)
      // W16(c) in place
      SECOND_W16_IFFT: begin
        engine_active[1]         = 1'b1;
        engine_inverse[1]        = 1'b1;
        engine_src_base_lo[15:8] = w16_base;
        engine_src_base_hi[15:8] = w16_base + 8'd8;
        engine_src_rot[3:2]      = 2'(ROT_WC);
        engine_dst_base[15:8]    = w16_base;
        engine_dst_rot[3:2]      = 2'(ROT_WC);
        engine_input_max[31:16]  = wc_max;
      end

      // Time samples 32 to 63 of the W16 IFFT into C
      SECOND_CORRECTION: begin
        engine_active[1]         = 1'b1;
        engine_digitrev_in[1]    = 1'b1;
        engine_zero_low[1]       = 1'b1;
        engine_src_base_lo[15:8] = w16_base;
        engine_src_base_hi[15:8] = w16_base + 8'd8;
        engine_src_rot[3:2]      = 2'(ROT_WC);
        engine_dst_base[15:8]    = 8'(16 * AREA_C);
        engine_dst_rot[3:2]      = 2'(ROT_C);
        engine_input_max[31:16]  = w16_high_max;
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Pass job
  // ==========================================================================
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      pass_slot_exponent[4*slot +: 4] = slot_exponent[slot];
    end
  end

  assign pass_slot_k               = block_slot;
  assign pass_error_exponent       = error_exponent;
  assign pass_constrain_partition  = (LANES == 1) ? block_slot[2:1] : block_slot[1:0];
  assign pass_correction_valid     = correction_ready && update_block;
  assign pass_correction_partition = correction_partition;
  assign pass_correction_exponent  = correction_exponent;
  assign pass_area_select          = block_slot[0];
  assign pass_update_enable        = update_block;

  assign y_exponent = {y_exponent_area[1], y_exponent_area[0]};

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [8:0] latency_count;
  logic       latency_measuring;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_finished <= 1'b0;
      peak          <= '0;
    end else begin
      pass_finished <= pass_done;
      if (pass_done) begin
        peak <= pass_peak;
      end
    end
  end

  // From the port cycle of the last reference sample to the landing of the last IFFT write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count     <= '0;
      latency_measuring <= 1'b0;
      latency           <= '0;
    end else if (init_start) begin
      latency_count     <= '0;
      latency_measuring <= 1'b0;
      latency           <= '0;
    end else begin
      if (ref_block_taken) begin
        latency_count     <= 9'd3;
        latency_measuring <= 1'b1;
      end else if (latency_measuring && latency_count != 9'd511) begin
        latency_count <= latency_count + 9'd1;
      end
      if (y_end && latency_measuring) begin
        latency_measuring <= 1'b0;
        latency           <= (latency_count > 9'd509) ? 9'd511 : latency_count + 9'd2;
      end
    end
  end

  // Checks
  no_block_overrun : assert property (
    @(posedge clk) disable iff (!rst_n || init_start) !(ref_block_written && block_pending)
  );

  // Unused job outputs
  logic unused;
  assign unused = ^engine_out_max_high[15:0];

endmodule
