// ============================================================================
// triangulum.sv - top level of the feedback canceller
// ============================================================================
module triangulum #(
  parameter int LANES = 1
) (
  input  logic        clk_w,
  input  logic        clk_n,
  input  logic        scan_clk,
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
  output logic        gain_alarm,
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [5:0] RING_NODE = 6'd1;

  // ==========================================================================
  // Clock and resets
  // ==========================================================================
  logic clk_core;
  logic mode;
  logic clock_w_on;
  logic clock_n_on;
  logic core_rst_n;
  logic ring_reset_n;

  clock_mux u_clock_mux (
    .clk_w     (clk_w),
    .clk_n     (clk_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_n     (rst_n),
    .select    (mode),
    .clk_core  (clk_core),
    .w_on      (clock_w_on),
    .n_on      (clock_n_on)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (core_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .reset_n   (ring_reset_n)
  );

  // ==========================================================================
  // Core
  // ==========================================================================
  logic        run;
  logic [3:0]  mu;
  logic [4:0]  nmin;
  logic        init_busy;
  logic        running;
  logic        rate_error;
  logic        pass_done;
  logic [15:0] peak;
  logic        valid_block;
  logic [15:0] blocks;
  logic [8:0]  latency;

  triangulum_core #(
    .LANES (LANES)
  ) u_core (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .rx_valid    (rx_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .can_valid   (can_valid),
    .can_i       (can_i),
    .can_q       (can_q),
    .run         (run),
    .mu          (mu),
    .nmin        (nmin),
    .init_busy   (init_busy),
    .running     (running),
    .rate_error  (rate_error),
    .pass_done   (pass_done),
    .peak        (peak),
    .valid_block (valid_block),
    .blocks      (blocks),
    .latency     (latency)
  );

  // ==========================================================================
  // Registers and alarm
  // ==========================================================================
  logic        request;
  logic [7:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic        core_ready;
  logic [15:0] margin;
  logic [7:0]  alarm_hold;
  logic        stop;

  register_file u_registers (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request         (request),
    .address         (address),
    .write           (write),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .ready           (core_ready),
    .clock_w_on      (clock_w_on),
    .clock_n_on      (clock_n_on),
    .mode            (mode),
    .run             (run),
    .mu              (mu),
    .nmin            (nmin),
    .running         (running),
    .init_busy       (init_busy),
    .rate_error      (rate_error),
    .peak            (peak),
    .blocks          (blocks),
    .latency         (latency),
    .gain_alarm      (gain_alarm),
    .margin          (margin),
    .alarm_hold      (alarm_hold),
    .stop            (stop)
  );

  alarm_control u_alarm (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .stop        (stop),
    .running     (running),
    .valid_block (valid_block),
    .pass_done   (pass_done),
    .peak        (peak),
    .margin      (margin),
    .alarm_hold  (alarm_hold),
    .gain_alarm  (gain_alarm)
  );

  // ==========================================================================
  // Ring
  // ==========================================================================
  ring_segment #(
    .NODE (RING_NODE)
  ) u_ring (
    .clk             (clk_ring),
    .rst_n           (ring_reset_n),
    .in_data         (ring_in_data),
    .in_frame        (ring_in_frame),
    .out_data        (ring_out_data),
    .out_frame       (ring_out_frame),
    .request         (request),
    .address         (address),
    .write           (write),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .response_status (response_status),
    .response_data   (response_data),
    .core_ready      (core_ready)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Scan chains are stitched by the flow, which also drives scan_out.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 8'd0;

endmodule
