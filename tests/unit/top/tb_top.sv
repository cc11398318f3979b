// ============================================================================
// tb_top.sv - top-level unit test with a stand-in core
// ============================================================================
`timescale 1ns/1ps

module tb_top;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real PERIOD_W    = 7.142;
  localparam real PERIOD_N    = 9.523;
  localparam real PERIOD_RING = 40.0;
  localparam real PERIOD_SCAN = 40.0;
  localparam real HANDOVER_LIMIT = 6.0 * PERIOD_N;
  localparam real PULSE_LIMIT = 3.5;
  localparam int  OFFSETS = 32;

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] STATUS     = 8'h01;
  localparam logic [7:0] MARGIN     = 8'h02;
  localparam logic [7:0] ALARM_HOLD = 8'h03;
  localparam logic [7:0] STEP       = 8'h04;
  localparam logic [7:0] PEAK       = 8'h05;
  localparam logic [7:0] BLOCKS     = 8'h06;
  localparam logic [7:0] ID         = 8'h07;
  localparam logic [7:0] LATENCY    = 8'h08;

  localparam logic [7:0] NONE        = 8'h00;
  localparam logic [7:0] OK          = 8'h01;
  localparam logic [7:0] NOT_READY   = 8'h02;
  localparam logic [7:0] REFUSED     = 8'h03;
  localparam logic [7:0] BAD_ADDRESS = 8'h04;

  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_w = 1'b0;
  logic clk_n = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;
  bit   run_w = 1'b1;
  bit   run_n = 1'b1;
  bit   parked_w = 1'b0;
  bit   parked_n = 1'b0;
  real  start_w = 0.0;
  real  start_n = 0.0;

  // A stopped generator parks low and restarts after its start delay
  always begin
    if (run_w) begin
      parked_w = 1'b0;
      clk_w = 1'b1;
      #(PERIOD_W / 2.0);
      clk_w = 1'b0;
      #(PERIOD_W / 2.0);
    end else begin
      clk_w = 1'b0;
      parked_w = 1'b1;
      wait (run_w);
      #(start_w);
    end
  end

  always begin
    if (run_n) begin
      parked_n = 1'b0;
      clk_n = 1'b1;
      #(PERIOD_N / 2.0);
      clk_n = 1'b0;
      #(PERIOD_N / 2.0);
    end else begin
      clk_n = 1'b0;
      parked_n = 1'b1;
      wait (run_n);
      #(start_n);
    end
  end

  always #(PERIOD_RING / 2.0) clk_ring = ~clk_ring;
  always #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = 16'd0;
  logic [15:0] rx_q = 16'd0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = 16'd0;
  logic [15:0] ref_q = 16'd0;
  logic        can_valid;
  logic [15:0] can_i;
  logic [15:0] can_q;
  logic        gain_alarm;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  triangulum dut (
    .clk_w          (clk_w),
    .clk_n          (clk_n),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
  // Clock monitors
  // ==========================================================================
  bit  measuring = 1'b1;
  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real last_edge = 0.0;
  bit  pulses_seen = 1'b0;
  int  overlaps = 0;
  real select_time = 0.0;
  bit  select_pending = 1'b0;
  bit  select_target = 1'b0;
  real handover_to_n = 0.0;
  real handover_to_w = 0.0;
  int  handovers_to_n = 0;
  int  handovers_to_w = 0;
  int  core_edges = 0;

  // Nothing before the first reset is judged: a random start can have
  // both sides of the mux on.
  always @(dut.clk_core) begin
    if (measuring) begin
      if (pulses_seen) begin
        if (dut.clk_core) begin
          if ($realtime - last_edge < min_low) begin
            min_low = $realtime - last_edge;
          end
        end else begin
          if ($realtime - last_edge < min_high) begin
            min_high = $realtime - last_edge;
          end
        end
      end
      pulses_seen = ($realtime > 20.0);
    end
    last_edge = $realtime;
  end

  always @(posedge dut.clk_core) begin
    core_edges++;
  end

  always @(dut.u_clock_mux.gated_w or dut.u_clock_mux.gated_n) begin
    if ($realtime > 20.0 && dut.u_clock_mux.gated_w === 1'b1 && dut.u_clock_mux.gated_n === 1'b1) begin
      overlaps++;
    end
  end

  // Phase of the other clock at each select change, in steps of 0.1 ns
  real last_rise_w = 0.0;
  real last_rise_n = 0.0;
  bit  phases_to_n [100];
  bit  phases_to_w [100];

  always @(posedge clk_w) begin
    last_rise_w = $realtime;
  end

  always @(posedge clk_n) begin
    last_rise_n = $realtime;
  end

  always @(dut.mode) begin
    if (rst_n) begin
      select_time = $realtime;
      select_pending = 1'b1;
      select_target = dut.mode;
      if (dut.mode) begin
        phases_to_n[int'(($realtime - last_rise_n) * 10.0) % 100] = 1'b1;
      end else begin
        phases_to_w[int'(($realtime - last_rise_w) * 10.0) % 100] = 1'b1;
      end
    end
  end

  function automatic int count_phases(input bit phases [100]);
    int count;
    count = 0;
    for (int i = 0; i < 100; i++) begin
      count += int'(phases[i]);
    end
    return count;
  endfunction

  always @(negedge rst_n) begin
    select_pending = 1'b0;
  end

  always @(posedge dut.u_clock_mux.gated_n) begin
    if (select_pending && select_target) begin
      select_pending = 1'b0;
      handovers_to_n++;
      if ($realtime - select_time > handover_to_n) begin
        handover_to_n = $realtime - select_time;
      end
    end
  end

  always @(posedge dut.u_clock_mux.gated_w) begin
    if (select_pending && !select_target) begin
      select_pending = 1'b0;
      handovers_to_w++;
      if ($realtime - select_time > handover_to_w) begin
        handover_to_w = $realtime - select_time;
      end
    end
  end

  // ==========================================================================
  // Handshake monitor
  // ==========================================================================
  int ring_cycle = 0;
  int request_cycle = 0;
  int ack_cycles_w = 0;
  int ack_cycles_n = 0;
  int requests_w = 0;
  int requests_n = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
  end

  int requests = 0;

  always @(posedge dut.request) begin
    request_cycle = ring_cycle;
    requests++;
  end

  always @(posedge dut.u_ring.acknowledge_sync) begin
    if (dut.request && rst_n && ring_rst_n) begin
      if (dut.mode) begin
        requests_n++;
        if (ring_cycle - request_cycle > ack_cycles_n) begin
          ack_cycles_n = ring_cycle - request_cycle;
        end
      end else begin
        requests_w++;
        if (ring_cycle - request_cycle > ack_cycles_w) begin
          ack_cycles_w = ring_cycle - request_cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Alarm monitor
  // ==========================================================================
  int alarm_misses = 0;

  always @(negedge dut.clk_core) begin
    if (dut.core_rst_n && !dut.run && gain_alarm !== 1'b1) begin
      alarm_misses++;
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================
  logic [7:0] packet_in [17];
  logic [7:0] packet_out [17];
  bit         frame_out [17];

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  task automatic send_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    packet_in[0] = header;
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
        frame_out[i - 1] = ring_out_frame;
      end
      if (i < 17) begin
        ring_in_frame = (i == 0);
        ring_in_data = packet_in[i];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;
      end
    end
  endtask

  // Checks the forwarded bytes and returns the status and read data
  task automatic access(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    bit forwarded;
    send_packet({operation, 6'd1}, address, data);
    forwarded = frame_out[0];
    for (int i = 1; i < 17; i++) begin
      forwarded &= ~frame_out[i];
    end
    for (int i = 0; i < 12; i++) begin
      forwarded &= (packet_out[i] == packet_in[i]);
    end
    check(forwarded, $sformatf("bytes 0 to 11 forwarded for address %02x", address));
    status = packet_out[12];
    read_data = {packet_out[13], packet_out[14], packet_out[15], packet_out[16]};
    ring_idle(1);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] status, output logic [31:0] value);
    access(OP_READ, address, 32'h0, status, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value, output logic [7:0] status);
    logic [31:0] ignored;
    access(OP_WRITE, address, value, status, ignored);
    if (status == OK) begin
      check(ignored == 32'd0, $sformatf("write to %02x answers zero data", address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [7:0] status;
    logic [31:0] value;
    read_register(address, status, value);
    check(status == OK && value == expected,
          $sformatf("%s: status %02x value %08x, expected %08x", what, status, value, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] expected,
                              input string what);
    logic [7:0] status;
    write_register(address, value, status);
    check(status == expected, $sformatf("%s: status %02x, expected %02x", what, status, expected));
  endtask

  // Polls STATUS until the clock is the one asked for and no handover runs
  task automatic wait_clock(input bit mode_n, input string what);
    logic [7:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'hFFFF_FFFF;
    do begin
      read_register(STATUS, status, value);
      polls++;
    end while (!(status == OK && value[2] == mode_n && value[3] == 1'b0) && polls < 40);
    check(status == OK && value[2] == mode_n && value[3] == 1'b0, what);
  endtask

  task automatic wait_running(input string what);
    logic [7:0] status;
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd0;
    do begin
      read_register(STATUS, status, value);
      polls++;
    end while (!(status == OK && value[0]) && polls < 40);
    check(status == OK && value[0], what);
  endtask

  // ==========================================================================
  // Sample drivers
  // ==========================================================================
  task automatic reference_sample(input logic [15:0] i_value, input logic [15:0] q_value);
    @(negedge dut.clk_core);
    ref_valid = 1'b1;
    ref_i = i_value;
    ref_q = q_value;
    @(negedge dut.clk_core);
    ref_valid = 1'b0;
    repeat (16) @(negedge dut.clk_core);
  endtask

  task automatic received_sample(input logic [15:0] i_value);
    @(negedge dut.clk_core);
    rx_valid = 1'b1;
    rx_i = i_value;
    @(negedge dut.clk_core);
    rx_valid = 1'b0;
  endtask

  task automatic restart_clocks(input real offset);
    run_w = 1'b0;
    run_n = 1'b0;
    wait (parked_w && parked_n);
    #(3.0);
    start_w = 1.0;
    start_n = 1.0 + offset;
    run_w = 1'b1;
    run_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [7:0]  status;
  logic [31:0] value;
  logic [31:0] margin_before;
  int          edges;
  int          applied;
  int          skipped;
  bit          follows;
  int          phase_count_n;
  int          phase_count_w;
  logic [31:0] id_value;
  int          read_resets_ok [2];
  int          read_resets_not_ready [2];

  initial begin
    #(2_000_000);
    $display("FAIL watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    // Reset
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(50.0);
    check(gain_alarm === 1'b1, "gain_alarm set by rst_n");
    check(scan_out === 8'd0, "scan_out tied low");
    #(100.0);
    edges = core_edges;
    #(200.0);
    check(core_edges > edges + 10, "clk_core runs on clk_w during rst_n");
    ring_rst_n = 1'b1;
    ring_idle(4);
    edges = requests;
    read_register(ID, status, value);
    check(status == NOT_READY && value == 32'd0, "NOT_READY while rst_n is low");
    check(requests == edges, "no request into a core in reset");
    check(gain_alarm === 1'b1, "gain_alarm high during rst_n");
    #(100.0);
    rst_n = 1'b1;
    ring_idle(4);
    check(dut.clock_w_on === 1'b1 && dut.clock_n_on === 1'b0, "mux reset to W");
    wait_running("init ends after reset");

    // Reset values
    expect_read(CTRL, 32'h0000_0001, "CTRL reset");
    expect_read(STATUS, 32'h0000_0021, "STATUS after init");
    expect_read(MARGIN, 32'h0000_4000, "MARGIN reset");
    expect_read(ALARM_HOLD, 32'h0000_0008, "ALARM_HOLD reset");
    expect_read(STEP, 32'h0000_0804, "STEP reset");
    expect_read(PEAK, 32'h0000_0000, "PEAK reset");
    expect_read(BLOCKS, 32'h0000_0000, "BLOCKS reset");
    expect_read(ID, 32'h5452_4901, "ID");
    expect_read(LATENCY, 32'h0000_0000, "LATENCY reset");

    // Writes and read-back
    expect_write(MARGIN, 32'hFFFF_1234, OK, "MARGIN write");
    expect_read(MARGIN, 32'h0000_1234, "MARGIN read-back");
    expect_write(ALARM_HOLD, 32'hFFFF_FF5A, OK, "ALARM_HOLD write");
    expect_read(ALARM_HOLD, 32'h0000_005A, "ALARM_HOLD read-back");
    expect_write(STEP, 32'hFFFF_FFFF, OK, "STEP write");
    expect_read(STEP, 32'h0000_1F0F, "STEP read-back");
    expect_write(STEP, 32'h0000_0A03, OK, "STEP write");
    expect_read(STEP, 32'h0000_0A03, "STEP read-back");
    received_sample(16'h1357);
    edges = 0;
    while (!can_valid && edges < 8) begin
      @(negedge dut.clk_core);
      edges++;
    end
    check(can_valid && can_i == 16'h1357 && can_q == 16'h0A03, "MU and NMIN reach the core");
    expect_write(PEAK, 32'h0000_FFFF, OK, "PEAK write ignored");
    expect_write(BLOCKS, 32'h0000_FFFF, OK, "BLOCKS write ignored");
    expect_write(ID, 32'h0000_0000, OK, "ID write ignored");
    expect_write(LATENCY, 32'h0000_01FF, OK, "LATENCY write ignored");
    expect_read(PEAK, 32'h0000_0000, "PEAK unchanged");
    expect_read(BLOCKS, 32'h0000_0000, "BLOCKS unchanged");
    expect_read(ID, 32'h5452_4901, "ID unchanged");
    expect_read(LATENCY, 32'h0000_0000, "LATENCY unchanged");

    // Core figures
    reference_sample(16'h0123, 16'h0045);
    reference_sample(16'h0321, 16'h0067);
    expect_read(PEAK, 32'h0000_0321, "PEAK from the core");
    expect_read(BLOCKS, 32'h0000_0002, "BLOCKS from the core");
    expect_read(LATENCY, 32'h0000_0067, "LATENCY from the core");

    // Bad addresses
    read_register(8'h09, status, value);
    check(status == BAD_ADDRESS && value == 32'd0, "read of 0x09 is BAD_ADDRESS");
    read_register(8'hFF, status, value);
    check(status == BAD_ADDRESS && value == 32'd0, "read of 0xFF is BAD_ADDRESS");
    expect_write(8'h80, 32'h0000_0000, BAD_ADDRESS, "write of 0x80 is BAD_ADDRESS");
    expect_write(8'h12, 32'h0000_0000, BAD_ADDRESS, "write of 0x12 is BAD_ADDRESS");
    expect_read(MARGIN, 32'h0000_1234, "MARGIN after bad writes");
    expect_read(CTRL, 32'h0000_0001, "CTRL after bad writes");

    // Refused mode writes
    expect_write(CTRL, 32'h0000_0003, REFUSED, "MODE write with RUN kept at 1");
    expect_read(CTRL, 32'h0000_0001, "CTRL after refused write");
    read_register(STATUS, status, value);
    check(status == OK && value[4] == 1'b1, "MODE_REFUSED set");
    expect_write(CTRL, 32'h0000_0002, REFUSED, "MODE write that also clears RUN");
    expect_read(CTRL, 32'h0000_0001, "RUN kept after refused write");
    expect_write(CTRL, 32'h0000_0001, OK, "CTRL write without a MODE change");
    expect_write(STATUS, 32'hFFFF_FFAF, OK, "STATUS write of 0 to bits 4 and 6");
    read_register(STATUS, status, value);
    check(status == OK && value[4] == 1'b1, "MODE_REFUSED kept by a write of 0");
    expect_write(STATUS, 32'h0000_0010, OK, "STATUS write 1 to bit 4");
    read_register(STATUS, status, value);
    check(status == OK && value[4] == 1'b0, "MODE_REFUSED cleared");

    // Rate error
    received_sample(16'h0001);
    repeat (3) @(negedge dut.clk_core);
    received_sample(16'h0002);
    read_register(STATUS, status, value);
    check(status == OK && value[6] == 1'b1, "RATE_ERROR set");
    expect_write(STATUS, 32'h0000_0010, OK, "STATUS write 1 to bit 4 only");
    read_register(STATUS, status, value);
    check(status == OK && value[6] == 1'b1, "RATE_ERROR kept");
    expect_write(STATUS, 32'h0000_0040, OK, "STATUS write 1 to bit 6");
    read_register(STATUS, status, value);
    check(status == OK && value[6] == 1'b0, "RATE_ERROR cleared");

    // Packets for other nodes and operations
    begin
      bit same;
      logic [7:0] headers [4];
      headers[0] = {OP_READ, 6'd2};
      headers[1] = {OP_WRITE, 6'd0};
      headers[2] = {2'b00, 6'd1};
      headers[3] = {2'b11, 6'd1};
      for (int h = 0; h < 4; h++) begin
        send_packet(headers[h], MARGIN, 32'h0000_5555);
        same = frame_out[0];
        for (int i = 0; i < 17; i++) begin
          same &= (packet_out[i] == packet_in[i]);
        end
        check(same, $sformatf("header %02x passes unchanged", headers[h]));
        ring_idle(1);
      end
      expect_read(MARGIN, 32'h0000_1234, "MARGIN untouched by other packets");
    end

    // Gain alarm after the init
    read_register(STATUS, status, value);
    check(status == OK && value[5] == 1'b1 && gain_alarm, "alarm held after the init");
    expect_write(ALARM_HOLD, 32'h0000_0003, OK, "ALARM_HOLD of 3");
    expect_write(MARGIN, 32'h0000_0100, OK, "MARGIN of 0x100");
    expect_write(CTRL, 32'h0000_0000, OK, "RUN cleared");
    check(gain_alarm === 1'b1, "alarm high after RUN cleared");
    expect_write(CTRL, 32'h0000_0001, OK, "RUN set");
    wait_running("init ends after RUN set");
    check(gain_alarm === 1'b1, "alarm held after the init");
    reference_sample(16'h0010, 16'h8000);
    reference_sample(16'h0010, 16'h0000);
    reference_sample(16'h0010, 16'h8000);
    check(gain_alarm === 1'b1, "alarm held after two valid blocks");
    @(negedge dut.clk_core);
    ref_valid = 1'b1;
    ref_i = 16'h0010;
    ref_q = 16'h8000;
    @(negedge dut.clk_core);
    ref_valid = 1'b0;
    check(dut.valid_block === 1'b1 && gain_alarm === 1'b1, "third valid block");
    @(negedge dut.clk_core);
    check(gain_alarm === 1'b0, "alarm released in the cycle after the third valid block");
    repeat (16) @(negedge dut.clk_core);
    read_register(STATUS, status, value);
    check(status == OK && value[5] == 1'b0, "STATUS.ALARM low");
    expect_write(ALARM_HOLD, 32'h0000_0005, OK, "ALARM_HOLD raised to 5");
    check(gain_alarm === 1'b1, "alarm held again by a larger ALARM_HOLD");
    reference_sample(16'h0010, 16'h8000);
    check(gain_alarm === 1'b1, "alarm held after four valid blocks");
    reference_sample(16'h0010, 16'h8000);
    check(gain_alarm === 1'b0, "alarm released after five valid blocks");
    reference_sample(16'h0100, 16'h0000);
    check(gain_alarm === 1'b1, "alarm for PEAK equal to MARGIN");
    read_register(STATUS, status, value);
    check(status == OK && value[5] == 1'b1, "STATUS.ALARM high");
    reference_sample(16'h00FF, 16'h0000);
    check(gain_alarm === 1'b0, "alarm released for PEAK below MARGIN");
    expect_write(ALARM_HOLD, 32'h0000_0000, OK, "ALARM_HOLD of 0");
    expect_write(CTRL, 32'h0000_0000, OK, "RUN cleared");
    check(gain_alarm === 1'b1, "alarm high while stopped");
    expect_write(CTRL, 32'h0000_0001, OK, "RUN set");
    wait_running("init ends");
    ring_idle(1);
    check(gain_alarm === 1'b0, "no hold with ALARM_HOLD of 0");
    expect_write(MARGIN, 32'h0000_4000, OK, "MARGIN restored");
    expect_write(ALARM_HOLD, 32'h0000_0008, OK, "ALARM_HOLD restored");

    // Handover with clk_n stopped
    expect_write(CTRL, 32'h0000_0000, OK, "RUN cleared before the mode change");
    run_n = 1'b0;
    wait (parked_n);
    expect_write(CTRL, 32'h0000_0002, OK, "MODE written with clk_n stopped");
    edges = core_edges;
    read_register(STATUS, status, value);
    check(status == NOT_READY, "NOT_READY during a handover");
    read_register(CTRL, status, value);
    check(status == NOT_READY, "NOT_READY during a handover, second access");
    check(core_edges == edges, "clk_core stopped while the handover waits");
    start_n = 2.0;
    run_n = 1'b1;
    wait_clock(1'b1, "handover to N ends once clk_n runs");
    expect_read(CTRL, 32'h0000_0002, "CTRL in mode N");
    expect_write(MARGIN, 32'h0000_2345, OK, "write in mode N");
    expect_read(MARGIN, 32'h0000_2345, "read in mode N");
    expect_write(CTRL, 32'h0000_0000, OK, "MODE back to W");
    wait_clock(1'b0, "handover to W");

    // Handover sweep
    for (int i = 0; i < 100; i++) begin
      phases_to_n[i] = 1'b0;
      phases_to_w[i] = 1'b0;
    end
    handover_to_n = 0.0;
    handover_to_w = 0.0;
    handovers_to_n = 0;
    handovers_to_w = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      restart_clocks(PERIOD_N * real'(k) / real'(OFFSETS));
      ring_idle(2);
      expect_write(CTRL, 32'h0000_0002, OK, "MODE to N");
      wait_clock(1'b1, $sformatf("handover to N at offset %0d", k));
      restart_clocks(PERIOD_N * real'(k) / real'(OFFSETS) + 0.37);
      ring_idle(2);
      expect_write(CTRL, 32'h0000_0000, OK, "MODE to W");
      wait_clock(1'b0, $sformatf("handover to W at offset %0d", k));
    end
    check(handovers_to_n == OFFSETS && handovers_to_w == OFFSETS, "every handover measured");
    phase_count_n = count_phases(phases_to_n);
    phase_count_w = count_phases(phases_to_w);
    check(phase_count_n >= 16 && phase_count_w >= 16,
          $sformatf("distinct phase offsets %0d (to N) and %0d (to W)", phase_count_n, phase_count_w));
    check(overlaps == 0, "gated clocks never high together");
    check(handover_to_n <= HANDOVER_LIMIT, $sformatf("handover to N %.3f ns", handover_to_n));
    check(handover_to_w <= HANDOVER_LIMIT, $sformatf("handover to W %.3f ns", handover_to_w));
    check(min_high >= PULSE_LIMIT, $sformatf("shortest clk_core high %.3f ns", min_high));
    check(min_low >= PULSE_LIMIT, $sformatf("shortest clk_core low %.3f ns", min_low));
    expect_write(CTRL, 32'h0000_0001, OK, "RUN set after the sweep");
    wait_running("running after the sweep");

    // Ring reset during an access
    applied = 0;
    skipped = 0;
    for (int j = 0; j < 32; j++) begin
      logic [31:0] written;
      written = 32'h0000_1000 + 32'(j);
      read_register(MARGIN, status, margin_before);
      fork
        send_packet({OP_WRITE, 6'd1}, MARGIN, written);
        begin
          #(100.0 + 10.0 * real'(j) + 0.3);
          ring_rst_n = 1'b0;
          #(200.0);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(3);
      read_register(MARGIN, status, value);
      check(status == OK && (value == margin_before || value == written),
            $sformatf("MARGIN %08x after a ring reset, before %08x, written %08x", value, margin_before, written));
      if (value == written) begin
        applied++;
      end else begin
        skipped++;
      end
      expect_read(STEP, 32'h0000_0A03, "STEP after a ring reset");
      expect_read(ALARM_HOLD, 32'h0000_0008, "ALARM_HOLD after a ring reset");
    end
    check(applied > 0 && skipped > 0, $sformatf("ring resets both before and after the request (%0d applied)", applied));
    expect_write(MARGIN, 32'h0000_3456, OK, "write after ring resets");
    expect_read(MARGIN, 32'h0000_3456, "read after ring resets");

    // Ring reset while the core holds a stale acknowledge
    fork
      send_packet({OP_WRITE, 6'd1}, MARGIN, 32'h0000_5A5A);
      begin
        @(posedge dut.acknowledge);
        run_w = 1'b0;
        #(10.0);
        ring_rst_n = 1'b0;
        #(200.0);
        ring_rst_n = 1'b1;
      end
    join
    ring_idle(3);
    check(dut.acknowledge === 1'b1 && parked_w, "acknowledge held with clk_core stopped");
    edges = requests;
    expect_write(MARGIN, 32'h0000_6B6B, NOT_READY, "no request while the acknowledge is high");
    check(requests == edges, "no request issued over a stale acknowledge");
    start_w = 1.0;
    run_w = 1'b1;
    ring_idle(4);
    expect_read(MARGIN, 32'h0000_5A5A, "access taken before the ring reset");

    // Core reset during an access
    for (int j = 0; j < 8; j++) begin
      logic [7:0] answer;
      fork
        begin
          send_packet({OP_WRITE, 6'd1}, MARGIN, 32'h0000_2000 + 32'(j));
          answer = packet_out[12];
        end
        begin
          #(200.0 + 40.0 * real'(j) + 0.7);
          rst_n = 1'b0;
          #(0.5);
          check(gain_alarm === 1'b1, "gain_alarm set by rst_n at once");
          #(199.5);
          rst_n = 1'b1;
        end
      join
      check(answer == NOT_READY || answer == OK, $sformatf("answer %02x to an access cut by rst_n", answer));
      check(dut.request === 1'b0, "request withdrawn by the end of the packet");
      ring_idle(2);
      wait_running("running after a core reset");
      expect_read(MARGIN, 32'h0000_4000, "no access after a core reset");
    end

    // Core reset during a read of ID
    id_value = 32'h5452_4900 + ((dut.LANES == 1) ? 32'd1 : 32'd2);
    for (int mode_n = 0; mode_n < 2; mode_n++) begin
      read_resets_ok[mode_n] = 0;
      read_resets_not_ready[mode_n] = 0;
      for (int step = 0; step <= 50; step++) begin
        real         offset;
        string       where;
        logic [7:0]  answer;
        logic [31:0] answer_data;
        offset = 4.0 * real'(step) + 0.3;
        where = $sformatf("%.1f ns after byte 5 in mode %s", offset, (mode_n == 1) ? "N" : "W");
        // rst_n returns the block to mode W, so mode N is entered again before every read
        if (mode_n == 1) begin
          expect_write(CTRL, 32'h0000_0000, OK, "RUN cleared before a read in mode N");
          expect_write(CTRL, 32'h0000_0002, OK, "MODE to N before a read");
          wait_clock(1'b1, "mode N before a read");
        end
        fork
          read_register(ID, answer, answer_data);
          begin
            @(posedge ring_in_frame);
            repeat (5) @(negedge clk_ring);
            @(posedge clk_ring);
            #(0.1);
            check(dut.request === 1'b1, $sformatf("read of ID issued, rst_n %s", where));
            #(offset - 0.1);
            rst_n = 1'b0;
            #(200.0);
            rst_n = 1'b1;
          end
        join
        if (answer == OK && answer_data == id_value) begin
          read_resets_ok[mode_n]++;
        end else if (answer == NOT_READY && answer_data == 32'd0) begin
          read_resets_not_ready[mode_n]++;
        end
        check((answer == OK && answer_data == id_value) || (answer == NOT_READY && answer_data == 32'd0),
              $sformatf("answer %02x data %08x to a read of ID cut by rst_n %s", answer, answer_data, where));
        ring_idle(2);
        wait_running($sformatf("running after rst_n %s", where));
      end
    end
    check(read_resets_ok[0] > 0 && read_resets_not_ready[0] > 0 && read_resets_ok[1] > 0 && read_resets_not_ready[1] > 0,
          "reads of ID cut by rst_n answered both OK and NOT_READY in each mode");

    // Handshake figures of both modes
    expect_write(CTRL, 32'h0000_0000, OK, "RUN cleared");
    expect_write(CTRL, 32'h0000_0002, OK, "MODE to N");
    wait_clock(1'b1, "mode N for the handshake figures");
    for (int j = 0; j < 16; j++) begin
      ring_idle(j % 3);
      expect_read(ID, 32'h5452_4901, "ID in mode N");
    end

    // Core reset in mode N
    rst_n = 1'b0;
    #(100.0);
    check(dut.clock_w_on === 1'b1 && dut.clock_n_on === 1'b0, "rst_n hands the clock to W");
    edges = core_edges;
    #(100.0);
    check(core_edges > edges + 10, "clk_core runs during rst_n after mode N");
    rst_n = 1'b1;
    ring_idle(2);
    wait_running("running after a reset in mode N");
    expect_read(CTRL, 32'h0000_0001, "CTRL reset to mode W");
    check(ack_cycles_w <= 6 && ack_cycles_n <= 6 && requests_w > 0 && requests_n > 0,
          $sformatf("acknowledge seen %0d (W) and %0d (N) ring cycles after the request", ack_cycles_w, ack_cycles_n));

    // Shift mode
    measuring = 1'b0;
    scan_mode = 1'b1;
    #(1.0);
    follows = 1'b1;
    for (int j = 0; j < 8; j++) begin
      #(7.0);
      follows &= (dut.clk_core === scan_clk);
    end
    check(follows, "clk_core follows scan_clk in shift mode");
    rst_n = 1'b0;
    #(1.0);
    check(dut.core_rst_n === 1'b0 && dut.ring_reset_n === 1'b1, "rst_n reaches the core directly in shift mode");
    rst_n = 1'b1;
    #(1.0);
    check(dut.core_rst_n === 1'b1, "core reset released directly in shift mode");
    scan_mode = 1'b0;
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    ring_idle(2);
    wait_running("running after shift mode");

    check(alarm_misses == 0, $sformatf("alarm high whenever RUN is 0 (%0d misses)", alarm_misses));

    $display("FIGURE handover_to_n_ns %.3f", handover_to_n);
    $display("FIGURE handover_to_w_ns %.3f", handover_to_w);
    $display("FIGURE clk_core_min_high_ns %.3f", min_high);
    $display("FIGURE clk_core_min_low_ns %.3f", min_low);
    $display("FIGURE handover_phase_offsets %0d to N, %0d to W", phase_count_n, phase_count_w);
    $display("FIGURE ack_ring_cycles_w %0d", ack_cycles_w);
    $display("FIGURE ack_ring_cycles_n %0d", ack_cycles_n);
    $display("FIGURE ring_resets_applied %0d of 32", applied);
    $display("FIGURE id_read_resets_w %0d OK, %0d NOT_READY", read_resets_ok[0], read_resets_not_ready[0]);
    $display("FIGURE id_read_resets_n %0d OK, %0d NOT_READY", read_resets_ok[1], read_resets_not_ready[1]);
    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top unit test failed");
    end
    $finish;
  end

endmodule
