// ============================================================================
// core_stub.sv - stand-in core for the top-level unit test
// ============================================================================
// Every reference sample ends a pass: PEAK takes ref_i, LATENCY takes
// ref_q[8:0] and ref_q[15] marks a block with a valid estimate. Cancelled
// samples carry rx_i and the step settings, so the test sees both.
module triangulum_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  output logic        can_valid,
  output logic [15:0] can_i,
  output logic [15:0] can_q,
  input  logic        run,
  input  logic [3:0]  mu,
  input  logic [4:0]  nmin,
  output logic        init_busy,
  output logic        running,
  output logic        rate_error,
  output logic        pass_done,
  output logic [15:0] peak,
  output logic        valid_block,
  output logic [15:0] blocks,
  output logic [8:0]  latency
);

  localparam int INIT_CYCLES = 128;

  logic       initialized;
  logic [7:0] init_count;
  logic [4:0] rx_gap;
  logic [2:0] can_delay;
  logic [15:0] rx_i_delay [3];
  logic       unused;

  assign unused = ^{rx_q, LANES[0]};
  assign init_busy = run & ~initialized;
  assign running = run & initialized;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialized <= 1'b0;
      init_count <= 8'd0;
    end else if (!run) begin
      initialized <= 1'b0;
      init_count <= 8'd0;
    end else if (!initialized) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'(INIT_CYCLES - 1)) begin
        initialized <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_gap <= 5'd31;
      rate_error <= 1'b0;
      can_delay <= 3'd0;
    end else begin
      rate_error <= 1'b0;
      if (rx_gap != 5'd31) begin
        rx_gap <= rx_gap + 5'd1;
      end
      if (running & rx_valid) begin
        if (rx_gap < 5'd13) begin
          rate_error <= 1'b1;
        end
        rx_gap <= 5'd0;
      end
      can_delay <= {can_delay[1:0], running & rx_valid & ~(rx_gap < 5'd13)};
    end
  end

  always_ff @(posedge clk) begin
    rx_i_delay[0] <= rx_i;
    rx_i_delay[1] <= rx_i_delay[0];
    rx_i_delay[2] <= rx_i_delay[1];
  end

  assign can_valid = can_delay[2];
  assign can_i = can_valid ? rx_i_delay[2] : 16'd0;
  assign can_q = can_valid ? {3'd0, nmin, 4'd0, mu} : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      valid_block <= 1'b0;
      peak <= 16'd0;
      blocks <= 16'd0;
      latency <= 9'd0;
    end else begin
      pass_done <= 1'b0;
      valid_block <= 1'b0;
      if (init_busy) begin
        blocks <= 16'd0;
      end else if (running & ref_valid) begin
        pass_done <= 1'b1;
        valid_block <= ref_q[15];
        peak <= ref_i;
        blocks <= blocks + 16'd1;
        latency <= ref_q[8:0];
      end
    end
  end

endmodule
