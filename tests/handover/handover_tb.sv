// ============================================================================
// handover_tb.sv - clock mux handovers of the laid-out netlist
// ============================================================================
`timescale 1ns/1ps

module handover_tb;

  localparam realtime PERIOD_W = 7.142;
  localparam realtime PERIOD_N = 9.523;
  localparam realtime RESET    = 200.0;
  localparam realtime TIMEOUT  = 300.0;
  localparam int      STEADY   = 6;

  logic clk_w        = 1'b0;
  logic clk_n        = 1'b0;
  logic rst_n        = 1'b0;
  logic leaf_d       = 1'b0;
  logic leaf_reset_n = 1'b0;
  logic measuring    = 1'b0;

  wire clk_core;
  wire gated_w;
  wire gated_n;
  wire select;

  handover_cut dut (
    .clk_w        (clk_w),
    .clk_n        (clk_n),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .rst_n        (rst_n),
    .leaf_D       (leaf_d),
    .leaf_SCD     (1'b0),
    .leaf_SCE     (1'b0),
    .leaf_RESET_B (leaf_reset_n),
    .clk_core     (clk_core),
    .gated_w      (gated_w),
    .gated_n      (gated_n),
    .select       (select)
  );

  // The clock pin of the leaf, behind its wire delay
  wire leaf_clock = dut.leaf_register.CLK;

  pulse_monitor u_mux  (.clock(clk_core),   .enable(measuring));
  pulse_monitor u_leaf (.clock(leaf_clock), .enable(measuring));

  // The clock pin of a flop behind a clock gate of the core, whose enable
  // the cut-out holds high
`ifdef GATED_LEAF
  wire gated_clock = dut.gated_leaf_register.CLK;

  pulse_monitor u_gated (.clock(gated_clock), .enable(measuring));
`endif

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  // A cycle is a whole low phase and then a whole high phase, so neither a
  // start nor a stop cuts a phase. A rising edge at time 0 would leave a
  // first low phase at the flops' clock pins as short as the path delay.
  bit run_w = 1'b0;
  bit run_n = 1'b0;

  always begin
    wait (run_w);
    #(PERIOD_W / 2.0);
    clk_w = 1'b1;
    #(PERIOD_W / 2.0);
    clk_w = 1'b0;
  end

  always begin
    wait (run_n);
    #(PERIOD_N / 2.0);
    clk_n = 1'b1;
    #(PERIOD_N / 2.0);
    clk_n = 1'b0;
  end

  // The first rising edge of clk_n follows that of clk_w by the offset, and
  // the task returns at it.
  task automatic start_clocks(input realtime offset);
    fork
      #((PERIOD_N - PERIOD_W) / 2.0) run_w = 1'b1;
      #(offset) run_n = 1'b1;
      #(offset + PERIOD_N / 2.0);
    join
  endtask

  task automatic stop_clocks();
    run_w = 1'b0;
    run_n = 1'b0;
    #(2.0 * PERIOD_N);
  endtask

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------
  int faults = 0;

  always @(gated_w or gated_n) begin
    if (measuring && gated_w === 1'b1 && gated_n === 1'b1) begin
      faults++;
      $display("fault: both gates open at %.3f ns", $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Phases covered
  // --------------------------------------------------------------------------
  // Phase of the new source at each select change, in bins of 0.1 ns
  realtime last_rise_w = 0.0;
  realtime last_rise_n = 0.0;
  bit      phases_to_n [100];
  bit      phases_to_w [100];

  always @(posedge clk_w) begin
    last_rise_w = $realtime;
  end

  always @(posedge clk_n) begin
    last_rise_n = $realtime;
  end

  function automatic int count_phases(input bit phases [100]);
    int count = 0;
    foreach (phases[i]) begin
      count += int'(phases[i]);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // One handover
  // --------------------------------------------------------------------------
  // The next mode goes to the MODE flop just after an edge at its clock pin,
  // and the flop takes it at the following edge, as a register write would.
  // The handover ends at the rising edge on the mux output that the first
  // pulse of the new gate brings.
  task automatic handover(input bit to_n, input realtime offset);
    realtime start;
    realtime took;
    bit      done = 1'b0;

    @(posedge leaf_clock);
    #(1.0);
    leaf_d = to_n;

    fork
      begin
        wait (select === to_n);
        start = $realtime;
        if (to_n) begin
          phases_to_n[int'(($realtime - last_rise_n) * 10.0) % 100] = 1'b1;
        end else begin
          phases_to_w[int'(($realtime - last_rise_w) * 10.0) % 100] = 1'b1;
        end
        if (to_n) begin
          @(posedge gated_n);
        end else begin
          @(posedge gated_w);
        end
        @(posedge clk_core);
        done = 1'b1;
      end
      begin
        #(TIMEOUT);
      end
    join_any
    disable fork;

    if (done) begin
      took = $realtime - start;
      $display("handover: offset %.3f %s %.4f", offset, to_n ? "W_to_N" : "N_to_W", took);
    end else begin
      faults++;
      $display("fault: no handover %s at offset %.3f", to_n ? "to N" : "to W", offset);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  int offsets = 25;

  // A clock that stops for good ends the run without figures.
  initial begin
    #(RESET);
    wait (measuring);
    #(real'(offsets) * 1000.0);
    $display("fault: the sweep did not end");
    $finish;
  end

  initial begin
    void'($value$plusargs("offsets=%d", offsets));

    // Both sources run during the reset, so that side W, which has no
    // reset, comes up through its synchronizer.
    start_clocks(0.0);
    #(RESET);
    rst_n = 1'b1;
    leaf_reset_n = 1'b1;
    repeat (STEADY) @(posedge clk_w);
    stop_clocks();
    measuring = 1'b1;

    for (int k = 0; k < offsets; k++) begin
      realtime offset;
      offset = PERIOD_N * real'(k) / real'(offsets);
      start_clocks(offset);
      repeat (STEADY) @(posedge clk_core);
      handover(1'b1, offset);
      repeat (STEADY) @(posedge clk_core);
      handover(1'b0, offset);
      repeat (STEADY) @(posedge clk_core);
      stop_clocks();
    end
    measuring = 1'b0;

    $display("pulse: mux high %.4f",  u_mux.shortest_high);
    $display("pulse: mux low %.4f",   u_mux.shortest_low);
    $display("pulse: leaf high %.4f", u_leaf.shortest_high);
    $display("pulse: leaf low %.4f",  u_leaf.shortest_low);
`ifdef GATED_LEAF
    $display("pulse: gated high %.4f", u_gated.shortest_high);
    $display("pulse: gated low %.4f",  u_gated.shortest_low);
    faults += u_gated.unknown;
`endif
    $display("phases: W_to_N %0d N_to_W %0d", count_phases(phases_to_n), count_phases(phases_to_w));
    $display("faults: %0d", faults + u_mux.unknown + u_leaf.unknown);
    $finish;
  end

endmodule
