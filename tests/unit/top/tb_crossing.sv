// ============================================================================
// tb_crossing.sv - core reset at the clk_ring edge that takes an answer
// ============================================================================
// The level's top, with the stand-in core, runs with a delay on each wire of
// response_status and response_data between the register file and the ring
// segment (response_wires.sv, 0.3 to 4.8 ns, the status bits among the
// slowest). For each read of ID and each write of MARGIN, rst_n falls at a
// point from 10 ns before to 1 ns after the clk_ring edge at which the
// segment takes the response into its answer, in steps of 0.1 ns, in modes
// W and N. Every read must be answered OK with the ID or NOT_READY with zero
// data, every write OK or NOT_READY with zero data, and every write is then
// undone by the reset.
`timescale 1ns/1ps

module tb_crossing;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real PERIOD_W    = 7.142;
  localparam real PERIOD_N    = 9.523;
  localparam real PERIOD_RING = 40.0;
  localparam real PERIOD_SCAN = 40.0;

  // rst_n falls BEFORE_FIRST ns before the edge that takes the answer, then
  // 0.1 ns later at each step, up to 1 ns after the edge.
  localparam real BEFORE_FIRST = 10.0;
  localparam int  STEPS        = 111;
  localparam real STEP         = 0.1;

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] MARGIN = 8'h02;
  localparam logic [7:0] ID     = 8'h07;

  localparam logic [7:0] NONE      = 8'h00;
  localparam logic [7:0] OK        = 8'h01;
  localparam logic [7:0] NOT_READY = 8'h02;

  localparam logic [31:0] MARGIN_RESET = 32'h0000_4000;

  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  always #(PERIOD_W / 2.0) clk_w = ~clk_w;
  always #(PERIOD_N / 2.0) clk_n = ~clk_n;
  always #(PERIOD_RING / 2.0) clk_ring = ~clk_ring;
  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        can_valid;
  logic [15:0] can_i;
  logic [15:0] can_q;
  logic        gain_alarm;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  triangulum_delayed dut (
    .clk_w          (clk_w),
    .clk_n          (clk_n),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rx_valid       (1'b0),
    .rx_i           (16'd0),
    .rx_q           (16'd0),
    .ref_valid      (1'b0),
    .ref_i          (16'd0),
    .ref_q          (16'd0),
    .can_valid      (can_valid),
    .can_i          (can_i),
    .can_q          (can_q),
    .gain_alarm     (gain_alarm),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  logic [7:0] packet_out [17];

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  // Sends one packet to node 1 and returns bytes 12 to 16 as they come back
  task automatic access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0] packet_in [17];
    packet_in[0] = {operation, 6'd1};
    packet_in[1] = address;
    packet_in[2] = data[31:24];
    packet_in[3] = data[23:16];
    packet_in[4] = data[15:8];
    packet_in[5] = data[7:0];
    for (int i = 6; i < 12; i++) begin
      packet_in[i] = 8'hA0 + 8'(i);
    end
    packet_in[12] = NONE;
    for (int i = 13; i < 17; i++) begin
      packet_in[i] = 8'hC0 + 8'(i);
    end
    for (int i = 0; i <= 17; i++) begin
      @(negedge clk_ring);
      if (i > 0) begin
        packet_out[i - 1] = ring_out_data;
      end
      if (i < 17) begin
        ring_in_frame = (i == 0);
        ring_in_data = packet_in[i];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;
      end
    end
    status = packet_out[12];
    read_data = {packet_out[13], packet_out[14], packet_out[15], packet_out[16]};
    ring_idle(1);
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [7:0]  status;
    logic [31:0] ignored;
    access(OP_WRITE, address, value, status, ignored);
    check(status == OK && ignored == 32'd0, $sformatf("%s: status %02x data %08x", what, status, ignored));
  endtask

  // Polls STATUS until the clock is the one asked for and no handover runs
  task automatic wait_clock(input bit mode_n, input string what);
    logic [7:0]  status;
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'hFFFF_FFFF;
    do begin
      access(OP_READ, STATUS, 32'd0, status, value);
      polls++;
    end while (!(status == OK && value[2] == mode_n && value[3] == 1'b0) && polls < 40);
    check(status == OK && value[2] == mode_n && value[3] == 1'b0, what);
  endtask

  // ==========================================================================
  // One access cut by rst_n
  // ==========================================================================
  // The segment's synchronizer takes the acknowledge at the first clk_ring
  // edge after it rises and at the next; the edge after that takes the
  // response into the answer. That edge is found from the acknowledge in
  // each access, and the segment must be seen taking the response there.
  logic [31:0] id_value;
  int          answered_ok [2][2];
  int          answered_not_ready [2][2];
  int          misses;

  task automatic cut_access(input bit mode_n, input bit is_write, input int step);
    real         lead;
    string       where;
    logic [7:0]  answer;
    logic [31:0] answer_data;
    logic [31:0] margin;
    logic [7:0]  status;
    bit          taken;
    bit          good;
    string       operation;
    string       side;

    lead = BEFORE_FIRST - STEP * real'(step);
    operation = is_write ? "write of MARGIN" : "read of ID";
    side = (lead < 0.0) ? "after" : "before";
    where = $sformatf("%s, rst_n %.1f ns %s the edge that takes the answer, mode %s",
                      operation, (lead < 0.0) ? -lead : lead, side, mode_n ? "N" : "W");
    // rst_n returns the block to mode W, so mode N is entered before each access
    if (mode_n) begin
      expect_write(CTRL, 32'h0000_0000, "RUN cleared before an access in mode N");
      expect_write(CTRL, 32'h0000_0002, "MODE to N before an access");
      wait_clock(1'b1, "mode N before an access");
    end
    taken = 1'b0;
    fork
      access(is_write ? OP_WRITE : OP_READ, is_write ? MARGIN : ID,
             is_write ? 32'h0000_2A00 + 32'(step) : 32'd0, answer, answer_data);
      begin
        @(posedge dut.acknowledge);
        @(posedge clk_ring);
        fork
          begin
            #(2.0 * PERIOD_RING - 0.01);
            taken = dut.u_ring.request && dut.u_ring.acknowledge_sync;
          end
          begin
            #(2.0 * PERIOD_RING - lead);
            rst_n = 1'b0;
            #(250.0);
            rst_n = 1'b1;
          end
        join
      end
    join
    check(taken, $sformatf("the segment takes the answer at the edge found, %s", where));
    if (is_write) begin
      good = (answer == OK || answer == NOT_READY) && answer_data == 32'd0;
    end else begin
      good = (answer == OK && answer_data == id_value) || (answer == NOT_READY && answer_data == 32'd0);
    end
    if (answer == OK && good) begin
      answered_ok[mode_n][is_write]++;
    end else if (answer == NOT_READY && good) begin
      answered_not_ready[mode_n][is_write]++;
    end else begin
      misses++;
    end
    check(good, $sformatf("answer %02x data %08x to a %s", answer, answer_data, where));
    // The core is ready again once STATUS answers OK
    ring_idle(2);
    for (int polls = 0; polls < 40; polls++) begin
      access(OP_READ, STATUS, 32'd0, status, margin);
      if (status == OK) break;
    end
    check(status == OK, $sformatf("core ready again after a %s", where));
    if (is_write) begin
      access(OP_READ, MARGIN, 32'd0, status, margin);
      check(status == OK && margin == MARGIN_RESET,
            $sformatf("MARGIN %08x (status %02x) after a %s, the write undone", margin, status, where));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    #(20_000_000);
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    logic [7:0] status;
    misses = 0;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 2; w++) begin
        answered_ok[m][w] = 0;
        answered_not_ready[m][w] = 0;
      end
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    ring_rst_n = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    ring_idle(4);
    id_value = 32'h5452_4900 + ((dut.LANES == 1) ? 32'd1 : 32'd2);
    access(OP_READ, ID, 32'd0, status, id_value);
    check(status == OK && id_value == 32'h5452_4900 + ((dut.LANES == 1) ? 32'd1 : 32'd2),
          $sformatf("ID read without a reset: status %02x value %08x", status, id_value));

    for (int mode_n = 0; mode_n < 2; mode_n++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        for (int step = 0; step < STEPS; step++) begin
          cut_access(mode_n[0], is_write[0], step);
        end
      end
    end

    $display("FIGURE crossing_wire_delays_ns status 4.1 to 4.5, data 0.3 to 4.8");
    $display("FIGURE crossing_resets %0d per access and mode, %.1f ns before to %.1f ns after the edge",
             STEPS, BEFORE_FIRST, STEP * real'(STEPS - 1) - BEFORE_FIRST);
    for (int mode_n = 0; mode_n < 2; mode_n++) begin
      $display("FIGURE crossing_mode_%s reads %0d OK, %0d NOT_READY; writes %0d OK, %0d NOT_READY",
               mode_n ? "n" : "w", answered_ok[mode_n][0], answered_not_ready[mode_n][0],
               answered_ok[mode_n][1], answered_not_ready[mode_n][1]);
    end
    $display("FIGURE crossing_misses %0d", misses);
    $display("crossing: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crossing test failed");
    end
    $finish;
  end

endmodule
