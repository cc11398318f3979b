// ============================================================================
// sample_path.sv - sample capture, pairing and cancellation
// ============================================================================
module sample_path
  import triangulum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         running,

  // Sample ports
  input  logic         rx_valid,
  input  logic [15:0]  rx_i,
  input  logic [15:0]  rx_q,
  input  logic         ref_valid,
  input  logic [15:0]  ref_i,
  input  logic [15:0]  ref_q,
  output logic         can_valid,
  output logic [15:0]  can_i,
  output logic [15:0]  can_q,

  // Reference writes
  output logic         ref_write,
  output logic [4:0]   ref_position,
  output logic [1:0]   ref_half,
  output logic         ref_parity,
  output logic [31:0]  ref_data,
  output logic         ref_block_taken,

  // Error writes
  output logic         error_write,
  output logic [4:0]   error_position,
  output logic         error_half,
  output logic [31:0]  error_data,

  // Estimates
  output logic         estimate_take,
  input  logic [31:0]  estimate,

  // Status
  output logic         rate_error,
  output logic         valid_block,
  output logic [47:0]  ref_max,
  output logic [31:0]  error_max
);

  function automatic logic [15:0] subtract(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] difference;
    difference = 17'(signed'(left)) - 17'(signed'(right));
    if (difference > 17'sd32767) begin
      return 16'h7fff;
    end else if (difference < -17'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  function automatic logic [15:0] magnitude(input logic [31:0] sample);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase   = sample[31] ? -sample[31:16] : sample[31:16];
    quadrature = sample[15] ? -sample[15:0] : sample[15:0];
    return (in_phase > quadrature) ? in_phase : quadrature;
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic        rx_valid_port;
  logic [31:0] rx_port;
  logic        ref_valid_port;
  logic [31:0] ref_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_port  <= 1'b0;
      ref_valid_port <= 1'b0;
    end else begin
      rx_valid_port  <= rx_valid;
      ref_valid_port <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_port  <= {rx_i, rx_q};
    ref_port <= {ref_i, ref_q};
  end

  // ==========================================================================
  // Rate check
  // ==========================================================================
  logic [3:0] rx_gap;
  logic [3:0] ref_gap;
  logic       rx_in_rate;
  logic       ref_in_rate;
  logic       rx_early;
  logic       ref_early;

  // Gaps count cycles since the last sample in rate, saturating at 14
  assign rx_in_rate  = rx_valid_port && running && rx_gap == 4'd14;
  assign ref_in_rate = ref_valid_port && running && ref_gap == 4'd14;
  assign rx_early    = rx_valid_port && running && rx_gap != 4'd14;
  assign ref_early   = ref_valid_port && running && ref_gap != 4'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_gap     <= 4'd14;
      ref_gap    <= 4'd14;
      rate_error <= 1'b0;
    end else begin
      rate_error <= rx_early || ref_early;
      if (rx_in_rate) begin
        rx_gap <= 4'd1;
      end else if (rx_gap != 4'd14) begin
        rx_gap <= rx_gap + 4'd1;
      end
      if (ref_in_rate) begin
        ref_gap <= 4'd1;
      end else if (ref_gap != 4'd14) begin
        ref_gap <= ref_gap + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Pairing
  // ==========================================================================
  logic       paired;
  logic       rx_take;
  logic       ref_take;
  logic [4:0] ref_count;
  logic [1:0] ref_block_half;
  logic       ref_block_parity;

  // Reference samples before the first received sample are discarded
  assign rx_take  = rx_in_rate;
  assign ref_take = ref_in_rate && (paired || rx_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired           <= 1'b0;
      ref_count        <= '0;
      ref_block_half   <= '0;
      ref_block_parity <= 1'b0;
      ref_block_taken  <= 1'b0;
    end else if (clear) begin
      paired           <= 1'b0;
      ref_count        <= '0;
      ref_block_half   <= '0;
      ref_block_parity <= 1'b0;
      ref_block_taken  <= 1'b0;
    end else begin
      ref_block_taken <= ref_take && ref_count == 5'd31;
      if (rx_take) begin
        paired <= 1'b1;
      end
      if (ref_take) begin
        ref_count <= ref_count + 5'd1;
        if (ref_count == 5'd31) begin
          ref_block_parity <= !ref_block_parity;
          if (ref_block_half == 2'd2) begin
            ref_block_half <= 2'd0;
          end else begin
            ref_block_half <= ref_block_half + 2'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Reference writes
  // ==========================================================================
  logic        ref_measure;
  logic [15:0] ref_magnitude;
  logic [4:0]  ref_measured_position;
  logic [1:0]  ref_measured_half;

  assign ref_write    = ref_take;
  assign ref_position = ref_count;
  assign ref_half     = ref_block_half;
  assign ref_parity   = ref_block_parity;
  assign ref_data     = ref_port;

  // Block maxima, one cycle behind the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_measure <= 1'b0;
    end else begin
      ref_measure <= ref_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_take) begin
      ref_magnitude         <= magnitude(ref_port);
      ref_measured_position <= ref_count;
      ref_measured_half     <= ref_block_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_max <= '0;
    end else if (clear) begin
      ref_max <= '0;
    end else if (ref_measure) begin
      for (int half = 0; half < 3; half++) begin
        if (ref_measured_half == 2'(half)) begin
          if (ref_measured_position == 5'd0 || ref_magnitude > ref_max[16*half +: 16]) begin
            ref_max[16*half +: 16] <= ref_magnitude;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cancellation
  // ==========================================================================
  logic        cancel_valid;
  logic [31:0] cancelled;
  logic [4:0]  rx_count;
  logic        rx_block_half;
  logic [1:0]  rx_blocks;
  logic [4:0]  cancel_position;
  logic        cancel_half;
  logic        cancel_estimated;

  assign estimate_take = rx_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count      <= '0;
      rx_block_half <= 1'b0;
      rx_blocks     <= '0;
    end else if (clear) begin
      rx_count      <= '0;
      rx_block_half <= 1'b0;
      rx_blocks     <= '0;
    end else if (rx_take) begin
      rx_count <= rx_count + 5'd1;
      if (rx_count == 5'd31) begin
        rx_block_half <= !rx_block_half;
        if (rx_blocks != 2'd2) begin
          rx_blocks <= rx_blocks + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
    end else begin
      cancel_valid <= rx_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take) begin
      cancelled        <= {subtract(rx_port[31:16], estimate[31:16]), subtract(rx_port[15:0], estimate[15:0])};
      cancel_position  <= rx_count;
      cancel_half      <= rx_block_half;
      cancel_estimated <= (rx_blocks == 2'd2);
    end
  end

  // ==========================================================================
  // Error writes
  // ==========================================================================
  logic        error_measure;
  logic [15:0] error_magnitude;
  logic [4:0]  error_measured_position;
  logic        error_measured_half;

  assign error_write    = cancel_valid;
  assign error_position = cancel_position;
  assign error_half     = cancel_half;
  assign error_data     = cancelled;

  // Block maxima, one cycle behind the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_measure <= 1'b0;
    end else begin
      error_measure <= cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel_valid) begin
      error_magnitude         <= magnitude(cancelled);
      error_measured_position <= cancel_position;
      error_measured_half     <= cancel_half;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_max <= '0;
    end else if (clear) begin
      error_max <= '0;
    end else if (error_measure) begin
      for (int half = 0; half < 2; half++) begin
        if (error_measured_half == 1'(half)) begin
          if (error_measured_position == 5'd0 || error_magnitude > error_max[16*half +: 16]) begin
            error_max[16*half +: 16] <= error_magnitude;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_valid   <= 1'b0;
      can_i       <= '0;
      can_q       <= '0;
      valid_block <= 1'b0;
    end else begin
      can_valid   <= cancel_valid;
      valid_block <= cancel_valid && cancel_estimated && cancel_position == 5'd31;
      if (cancel_valid) begin
        can_i <= cancelled[31:16];
        can_q <= cancelled[15:0];
      end
    end
  end

endmodule
