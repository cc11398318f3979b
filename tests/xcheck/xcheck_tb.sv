// ============================================================================
// xcheck_tb.sv - control outputs known after reset, from an all-X start
// ============================================================================
`timescale 1ps/1ps

module xcheck_tb;

  localparam realtime PERIOD_W    = 7.142ns;
  localparam realtime PERIOD_N    = 9.523ns;
  localparam realtime PERIOD_SCAN = 40ns;
  localparam realtime PERIOD_RING = 40ns;
  localparam realtime RESET       = 200ns;
  localparam int      SPACING     = 14;
  localparam int      BITS        = 19;

  logic        clk_w          = 1'b0;
  logic        clk_n          = 1'b0;
  logic        scan_clk       = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        rx_valid       = 1'b0;
  logic [15:0] rx_i           = '0;
  logic [15:0] rx_q           = '0;
  logic        ref_valid      = 1'b0;
  logic [15:0] ref_i          = '0;
  logic [15:0] ref_q          = '0;
  logic [7:0]  ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;

  wire         can_valid;
  wire  [15:0] can_i;
  wire  [15:0] can_q;
  wire         gain_alarm;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [7:0]  scan_out;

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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    #1.3ns;
    forever #(PERIOD_W / 2) clk_w = ~clk_w;
  end

  initial begin
    #2.9ns;
    forever #(PERIOD_N / 2) clk_n = ~clk_n;
  end

  initial begin
    #5.1ns;
    forever #(PERIOD_SCAN / 2) scan_clk = ~scan_clk;
  end

  initial begin
    #11.7ns;
    forever #(PERIOD_RING / 2) clk_ring = ~clk_ring;
  end

  // Reset and run length
  realtime run;
  bit      checking = 1'b0;

  initial begin
    int run_ns;
    if (!$value$plusargs("run_ns=%d", run_ns))
      run_ns = 10000;
    run = run_ns * 1ns;
    #RESET;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
  end

  // Sample streams
  // One received and one reference sample every 14 cycles of clk_w, the
  // received one leading by two cycles, driven at 20% of the period.
  initial begin
    int count;
    count = 0;
    wait (rst_n);
    forever begin
      repeat (SPACING - 2) @(posedge clk_w);
      #(PERIOD_W / 5);
      rx_valid = 1'b1;
      rx_i     = 16'(count * 1237);
      rx_q     = 16'(count * 4099);
      @(posedge clk_w);
      #(PERIOD_W / 5);
      rx_valid = 1'b0;
      @(posedge clk_w);
      #(PERIOD_W / 5);
      ref_valid = 1'b1;
      ref_i     = 16'(count * 733);
      ref_q     = 16'(count * 2801);
      @(posedge clk_w);
      #(PERIOD_W / 5);
      ref_valid = 1'b0;
      count++;
    end
  end

  // Ring traffic
  // A read of ID and a write of MARGIN, each a packet of 17 bytes driven
  // 5 ns after the edges of clk_ring.
  task automatic send_packet(input logic [7:0] header, input logic [7:0] address,
                             input logic [31:0] data);
    for (int position = 0; position < 17; position++) begin
      @(posedge clk_ring);
      #5ns;
      ring_in_frame = (position == 0);
      case (position)
        0:       ring_in_data = header;
        1:       ring_in_data = address;
        2:       ring_in_data = data[31:24];
        3:       ring_in_data = data[23:16];
        4:       ring_in_data = data[15:8];
        5:       ring_in_data = data[7:0];
        default: ring_in_data = 8'h00;
      endcase
    end
    @(posedge clk_ring);
    #5ns;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  initial begin
    wait (ring_rst_n);
    #1us;
    send_packet(8'h41, 8'h07, 32'h0);
    repeat (4) @(posedge clk_ring);
    send_packet(8'h81, 8'h02, 32'h0000_2000);
  end

  // Checks
  // Every control output is sampled at each falling edge of clk_w from the
  // release of the resets on. Bit order: can_valid, gain_alarm,
  // ring_out_frame, ring_out_data[7:0], scan_out[7:0].
  wire [BITS-1:0] watched = {scan_out, ring_out_data, ring_out_frame, gain_alarm, can_valid};

  int      samples = 0;
  int      unknown       [BITS];
  realtime first_unknown [BITS];
  realtime last_unknown  [BITS];

  always @(negedge clk_w) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if ($isunknown(watched[bit_index])) begin
          if (unknown[bit_index] == 0)
            first_unknown[bit_index] = $realtime;
          last_unknown[bit_index] = $realtime;
          unknown[bit_index]++;
        end
      end
    end
  end

  int failures = 0;

  // Macro test pins
  // BIST_EN and BIST_MEN of every port of the ten macros, sampled with the
  // outputs. They are tied low on levels without a memory self-test. Bit
  // order: WB0 to WB3 and HB0, HB1 port A then B, then CB0 to CB3.
  localparam int MACRO_PORTS = 16;

  wire [MACRO_PORTS-1:0] bist_en = {
    dut.\u_core/u_pass/u_coef/u_cb3/u_macro .A_BIST_EN,
    dut.\u_core/u_pass/u_coef/u_cb2/u_macro .A_BIST_EN,
    dut.\u_core/u_pass/u_coef/u_cb1/u_macro .A_BIST_EN,
    dut.\u_core/u_pass/u_coef/u_cb0/u_macro .A_BIST_EN,
    dut.\u_core/u_pass/u_history/u_hb1/u_macro .B_BIST_EN,
    dut.\u_core/u_pass/u_history/u_hb1/u_macro .A_BIST_EN,
    dut.\u_core/u_pass/u_history/u_hb0/u_macro .B_BIST_EN,
    dut.\u_core/u_pass/u_history/u_hb0/u_macro .A_BIST_EN,
    dut.\u_core/u_banks/u_wb3/u_macro .B_BIST_EN,
    dut.\u_core/u_banks/u_wb3/u_macro .A_BIST_EN,
    dut.\u_core/u_banks/u_wb2/u_macro .B_BIST_EN,
    dut.\u_core/u_banks/u_wb2/u_macro .A_BIST_EN,
    dut.\u_core/u_banks/u_wb1/u_macro .B_BIST_EN,
    dut.\u_core/u_banks/u_wb1/u_macro .A_BIST_EN,
    dut.\u_core/u_banks/u_wb0/u_macro .B_BIST_EN,
    dut.\u_core/u_banks/u_wb0/u_macro .A_BIST_EN
  };

  wire [MACRO_PORTS-1:0] bist_men = {
    dut.\u_core/u_pass/u_coef/u_cb3/u_macro .A_BIST_MEN,
    dut.\u_core/u_pass/u_coef/u_cb2/u_macro .A_BIST_MEN,
    dut.\u_core/u_pass/u_coef/u_cb1/u_macro .A_BIST_MEN,
    dut.\u_core/u_pass/u_coef/u_cb0/u_macro .A_BIST_MEN,
    dut.\u_core/u_pass/u_history/u_hb1/u_macro .B_BIST_MEN,
    dut.\u_core/u_pass/u_history/u_hb1/u_macro .A_BIST_MEN,
    dut.\u_core/u_pass/u_history/u_hb0/u_macro .B_BIST_MEN,
    dut.\u_core/u_pass/u_history/u_hb0/u_macro .A_BIST_MEN,
    dut.\u_core/u_banks/u_wb3/u_macro .B_BIST_MEN,
    dut.\u_core/u_banks/u_wb3/u_macro .A_BIST_MEN,
    dut.\u_core/u_banks/u_wb2/u_macro .B_BIST_MEN,
    dut.\u_core/u_banks/u_wb2/u_macro .A_BIST_MEN,
    dut.\u_core/u_banks/u_wb1/u_macro .B_BIST_MEN,
    dut.\u_core/u_banks/u_wb1/u_macro .A_BIST_MEN,
    dut.\u_core/u_banks/u_wb0/u_macro .B_BIST_MEN,
    dut.\u_core/u_banks/u_wb0/u_macro .A_BIST_MEN
  };

  int      pin_unknown       [2][MACRO_PORTS];
  realtime pin_first_unknown [2][MACRO_PORTS];

  always @(negedge clk_w) begin
    if (checking) begin
      for (int port = 0; port < MACRO_PORTS; port++) begin
        if ($isunknown(bist_en[port])) begin
          if (pin_unknown[0][port] == 0)
            pin_first_unknown[0][port] = $realtime;
          pin_unknown[0][port]++;
        end
        if ($isunknown(bist_men[port])) begin
          if (pin_unknown[1][port] == 0)
            pin_first_unknown[1][port] = $realtime;
          pin_unknown[1][port]++;
        end
      end
    end
  end

  function automatic void report_pins(input string name, input int kind);
    string detail;
    int    bad;
    detail = "";
    bad    = 0;
    for (int port = 0; port < MACRO_PORTS; port++) begin
      if (pin_unknown[kind][port] > 0) begin
        detail = {detail, bad > 0 ? "; " : " ",
                  $sformatf("port %0d unknown in %0d of %0d cycles from %.1f ns", port,
                            pin_unknown[kind][port], samples, pin_first_unknown[kind][port] / 1ns)};
        bad++;
      end
    end
    if (bad == 0 && samples > 0) begin
      $display("output %s: PASS 0 or 1 at all %0d macro ports in all %0d cycles", name, MACRO_PORTS, samples);
    end else begin
      failures++;
      $display("output %s: FAIL%s", name, detail);
    end
  endfunction

  // Activity, so that a quiet design is seen
  int can_rises   = 0;
  int frame_rises = 0;

  always @(posedge can_valid)
    if (checking)
      can_rises++;

  always @(posedge ring_out_frame)
    if (checking)
      frame_rises++;

  function automatic void report(input string name, input int low, input int width);
    string detail;
    int    bad;
    detail = "";
    bad    = 0;
    for (int bit_index = low; bit_index < low + width; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        detail = {detail, bad > 0 ? "; " : " ",
                  $sformatf("%s unknown in %0d of %0d cycles from %.1f to %.1f ns",
                            width > 1 ? $sformatf("bit %0d", bit_index - low) : "value",
                            unknown[bit_index], samples, first_unknown[bit_index] / 1ns,
                            last_unknown[bit_index] / 1ns)};
        bad++;
      end
    end
    if (bad == 0 && samples > 0) begin
      $display("output %s: PASS 0 or 1 in all %0d cycles", name, samples);
    end else begin
      failures++;
      $display("output %s: FAIL%s", name, detail);
    end
  endfunction

  initial begin
    for (int bit_index = 0; bit_index < BITS; bit_index++)
      unknown[bit_index] = 0;
    for (int port = 0; port < MACRO_PORTS; port++) begin
      pin_unknown[0][port] = 0;
      pin_unknown[1][port] = 0;
    end
    wait (checking);
    #(run);
    $display("activity: can_valid rose %0d times, ring_out_frame %0d times, gain_alarm ends at %b",
             can_rises, frame_rises, gain_alarm);
    report("can_valid", 0, 1);
    report("gain_alarm", 1, 1);
    report("ring_out_frame", 2, 1);
    report("ring_out_data", 3, 8);
    report("scan_out", 11, 8);
    report_pins("bist_en", 0);
    report_pins("bist_men", 1);
    $display("xcheck: %0d passed, %0d failed", 7 - failures, failures);
    if (failures > 0)
      $error("%0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
