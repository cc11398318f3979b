// ============================================================================
// triangulum_tb.sv - self-checking top-level bench
// ============================================================================
`timescale 1ns/1ps

module triangulum_tb;

  import triangulum_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int        RING_NODE      = 1;
  localparam int        CAN_DELAY      = 3;
  localparam int        LATENCY_LIMIT  = BLOCK_CYCLES;
  localparam int        CASE_MAX       = 16384;
  localparam int        BLOCK_MAX      = CASE_MAX / BLOCK_LEN;
  localparam int        HOLD_SLACK     = 16;
  localparam real       RESET_MIN_NS   = 200.0;

  localparam bit [1:0]  OP_READ        = 2'b01;
  localparam bit [1:0]  OP_WRITE       = 2'b10;

  localparam bit [7:0]  ST_NONE        = 8'h00;
  localparam bit [7:0]  ST_OK          = 8'h01;
  localparam bit [7:0]  ST_NOT_READY   = 8'h02;
  localparam bit [7:0]  ST_REFUSED     = 8'h03;
  localparam bit [7:0]  ST_BAD_ADDRESS = 8'h04;

  localparam bit [7:0]  A_CTRL         = 8'h00;
  localparam bit [7:0]  A_STATUS       = 8'h01;
  localparam bit [7:0]  A_MARGIN       = 8'h02;
  localparam bit [7:0]  A_HOLD         = 8'h03;
  localparam bit [7:0]  A_STEP         = 8'h04;
  localparam bit [7:0]  A_PEAK         = 8'h05;
  localparam bit [7:0]  A_BLOCKS       = 8'h06;
  localparam bit [7:0]  A_ID           = 8'h07;
  localparam bit [7:0]  A_LATENCY      = 8'h08;

  localparam bit [31:0] ID_VALUE       = 32'h5452_4901;
  localparam bit [31:0] CTRL_RESET     = 32'h0000_0001;
  localparam bit [31:0] MARGIN_RESET   = 32'h0000_4000;
  localparam bit [31:0] HOLD_RESET     = 32'h0000_0008;
  localparam bit [31:0] STEP_RESET     = 32'h0000_0804;

  localparam int        S_RUNNING      = 0;
  localparam int        S_INIT         = 1;
  localparam int        S_CLOCK        = 2;
  localparam int        S_SWITCHING    = 3;
  localparam int        S_REFUSED      = 4;
  localparam int        S_ALARM        = 5;
  localparam int        S_RATE         = 6;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    longint      at;
    logic [31:0] data;
    int          index;
    bit          taken;
    bit          check;
    logic [31:0] expected_can;
  } sample_t;

  typedef struct packed {
    longint      driven;
    int          index;
    bit          check;
    logic [31:0] expected_can;
  } pending_t;

  typedef struct packed {
    longint      at;
    int          block;
  } checkpoint_t;

  typedef struct packed {
    longint      low;
    longint      high;
    bit [15:0]   value;
  } margin_write_t;

  typedef struct packed {
    bit [7:0]    status;
    bit [31:0]   value;
    bit          clean;
    bit          echo;
    longint      c_address;
    longint      c_data;
    longint      c_status;
    longint      data_ps;
  } reply_t;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk_w          = 1'b0;
  logic        clk_n          = 1'b0;
  logic        scan_clk       = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        rx_valid       = 1'b0;
  logic [15:0] rx_i           = 16'h0000;
  logic [15:0] rx_q           = 16'h0000;
  logic        ref_valid      = 1'b0;
  logic [15:0] ref_i          = 16'h0000;
  logic [15:0] ref_q          = 16'h0000;
  logic        scan_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  longint      cycle          = 0;

  ring_agent u_ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .core_cycle     (cycle),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name      = "";
  string       cases_dir      = "tests/cases";
  int unsigned error_count    = 0;
  bit [63:0]   rng_state      = 64'h9E37_79B9_7F4A_7C15;
  real         watchdog_ns    = 1.0e6;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    bit [31:0] value;
    if (limit <= 1)
      return 0;
    value = random32();
    return int'(value % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Case data
  logic [31:0] case_meta      [0:7];
  logic [31:0] case_rx        [0:CASE_MAX-1];
  logic [31:0] case_ref       [0:CASE_MAX-1];
  logic [31:0] case_can       [0:CASE_MAX-1];
  logic [31:0] case_peak      [0:BLOCK_MAX-1];
  logic [31:0] case_alarm     [0:BLOCK_MAX-1];
  int          case_n_rx      = 0;
  int          case_n_ref     = 0;
  int          case_blocks    = 0;
  bit          case_peaks_ok  = 1'b0;
  bit [31:0]   case_step      = STEP_RESET;
  bit [31:0]   case_margin    = MARGIN_RESET;
  bit [31:0]   case_hold      = HOLD_RESET;

  // Planned stream
  int          stream_blocks    = 0;
  int          stream_rx_blocks = 0;
  longint      stream_ref_last  [BLOCK_MAX];
  longint      stream_rx_last   [BLOCK_MAX];
  int          stream_intruders = 0;
  bit          stream_peaks_known = 1'b0;
  int          latency_bound    = LATENCY_LIMIT;
  int          latency_max      = 0;

  // Register model
  int          ring_gap       = 1;
  bit [31:0]   sh_ctrl        = CTRL_RESET;
  bit [31:0]   sh_margin      = MARGIN_RESET;
  bit [31:0]   sh_hold        = HOLD_RESET;
  bit [31:0]   sh_step        = STEP_RESET;
  bit          sh_refused     = 1'b0;
  bit          sh_rate        = 1'b0;
  bit          sh_rate_known  = 1'b1;

  // Register polls
  bit          poll_enable    = 1'b0;
  bit          poll_busy      = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real         period_w       = 7.142;
  real         period_n       = 9.523;
  real         period_scan    = 40.0;
  real         period_ring    = 40.0;
  real         first_w        = 0.0;
  real         first_n        = 0.0;
  real         first_scan     = 0.0;
  real         first_ring     = 0.0;
  real         drive_w        = 1.4;
  real         drive_n        = 1.9;
  real         stretch_w      = 0.0;
  real         stretch_n      = 0.0;
  bit          clocks_set     = 1'b0;
  realtime     rise_w         = 0.0;
  realtime     rise_n         = 0.0;

  function automatic real high_of(real period);
    return real'(longint'(period * 500.0)) / 1000.0;
  endfunction

  initial begin
    real extra;
    wait (clocks_set);
    #(first_w);
    forever begin
      clk_w = 1'b1;
      #(high_of(period_w));
      clk_w = 1'b0;
      extra = stretch_w;
      stretch_w = 0.0;
      #(period_w - high_of(period_w) + extra);
    end
  end

  initial begin
    real extra;
    wait (clocks_set);
    #(first_n);
    forever begin
      clk_n = 1'b1;
      #(high_of(period_n));
      clk_n = 1'b0;
      extra = stretch_n;
      stretch_n = 0.0;
      #(period_n - high_of(period_n) + extra);
    end
  end

  initial begin
    wait (clocks_set);
    #(first_scan);
    forever begin
      scan_clk = 1'b1;
      #(high_of(period_scan));
      scan_clk = 1'b0;
      #(period_scan - high_of(period_scan));
    end
  end

  initial begin
    wait (clocks_set);
    #(first_ring);
    forever begin
      clk_ring = 1'b1;
      #(high_of(period_ring));
      clk_ring = 1'b0;
      #(period_ring - high_of(period_ring));
    end
  end

  always @(posedge clk_w)
    rise_w = $realtime;

  always @(posedge clk_n)
    rise_n = $realtime;

  // ==========================================================================
  // Core cycle loop
  // ==========================================================================
  // Inputs are driven and outputs sampled at 20% of the selected source
  // clock's period, so the design sees stable inputs at every edge.
  bit          core_on_n      = 1'b0;
  bit          checks_on      = 1'b0;
  bit          junk_inputs    = 1'b1;
  bit          free_outputs   = 1'b0;
  event        core_tick;

  sample_t     rx_plan        [$];
  sample_t     ref_plan       [$];
  pending_t    pending        [$];
  longint      free_can_cycle [$];
  logic [31:0] free_can_value [$];

  int          worst_latency  = 0;
  longint      outputs_seen   = 0;
  longint      first_can      = -1;
  longint      last_can       = -1;
  realtime     can_edge_time  = -1.0;
  bit          can_edge_new   = 1'b0;
  realtime     reset_edge_time = 0.0;
  realtime     checks_time    = 0.0;

  always @(can_valid) begin
    can_edge_time = $realtime;
    can_edge_new  = 1'b1;
  end

  always @(rst_n)
    reset_edge_time = $realtime;

  initial begin
    wait (clocks_set);
    forever begin
      if (core_on_n) begin
        @(posedge clk_n);
        #(drive_n);
      end else begin
        @(posedge clk_w);
        #(drive_w);
      end
      cycle++;
      observe_outputs();
      check_alarm();
      drive_samples();
      -> core_tick;
    end
  end

  task automatic wait_cycles(input longint count);
    repeat (count)
      @(core_tick);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(core_tick);
  endtask

  function automatic void observe_outputs();
    pending_t head;
    longint   latency;
    realtime  rise;
    if (!checks_on)
      return;

    // Output edges follow the selected source clock
    if (can_edge_new) begin
      can_edge_new = 1'b0;
      rise = core_on_n ? rise_n : rise_w;
      if (rst_n === 1'b1 && can_edge_time > reset_edge_time && can_edge_time > checks_time && can_edge_time != rise)
        fail($sformatf("can_valid changed at %0.3f ns, not on a %s edge (last at %0.3f ns)",
                       can_edge_time, core_on_n ? "clk_n" : "clk_w", rise));
    end

    if (rst_n !== 1'b1) begin
      if (can_valid !== 1'b0)
        fail("can_valid is not low during rst_n");
      return;
    end

    if (can_valid !== 1'b0 && can_valid !== 1'b1) begin
      fail("can_valid is unknown");
    end else if (can_valid === 1'b1) begin
      if (free_outputs) begin
        free_can_cycle.push_back(cycle);
        free_can_value.push_back({can_i, can_q});
      end else if (pending.size() == 0) begin
        fail($sformatf("can_valid with no sample outstanding (can %h)", {can_i, can_q}));
      end else begin
        head = pending.pop_front();
        latency = cycle - head.driven;
        if (latency != CAN_DELAY)
          fail($sformatf("sample %0d came out %0d cycles after its input, not %0d",
                         head.index, latency, CAN_DELAY));
        if (int'(latency) > worst_latency)
          worst_latency = int'(latency);
        if (head.check && {can_i, can_q} !== head.expected_can)
          fail($sformatf("sample %0d: can %h, expected %h", head.index, {can_i, can_q}, head.expected_can));
        outputs_seen++;
        if (first_can < 0)
          first_can = cycle;
        last_can = cycle;
      end
    end

    while (pending.size() > 0 && cycle > pending[0].driven + CAN_DELAY + 4) begin
      head = pending.pop_front();
      fail($sformatf("sample %0d (taken in cycle %0d) never came out", head.index, head.driven));
    end
  endfunction

  function automatic void drive_samples();
    sample_t  sample;
    bit [31:0] filler;
    rx_valid  = 1'b0;
    ref_valid = 1'b0;
    if (junk_inputs) begin
      filler = random32();
      {rx_i, rx_q} = filler;
      filler = random32();
      {ref_i, ref_q} = filler;
    end

    if (rx_plan.size() > 0 && rx_plan[0].at <= cycle) begin
      sample = rx_plan.pop_front();
      if (sample.at < cycle)
        fail($sformatf("bench fell behind its plan for received sample %0d", sample.index));
      rx_valid = 1'b1;
      {rx_i, rx_q} = sample.data;
      if (sample.taken)
        pending.push_back('{driven: cycle, index: sample.index, check: sample.check, expected_can: sample.expected_can});
    end

    if (ref_plan.size() > 0 && ref_plan[0].at <= cycle) begin
      sample = ref_plan.pop_front();
      if (sample.at < cycle)
        fail($sformatf("bench fell behind its plan for reference sample %0d", sample.index));
      ref_valid = 1'b1;
      {ref_i, ref_q} = sample.data;
    end
  endfunction

  // ==========================================================================
  // Alarm checks
  // ==========================================================================
  bit          run_stopped    = 1'b0;
  bit          hold_changing  = 1'b0;
  int          valid_possible = 0;
  int          valid_sure     = 0;
  int          next_possible  = 2;
  int          next_sure      = 2;
  checkpoint_t checkpoints    [$];
  margin_write_t margin_log   [$];
  bit [15:0]   margin_start   = 16'h4000;
  int          alarm_judged   = 0;
  bit          block_judged   [BLOCK_MAX];
  int          alarm_high_judged = 0;
  longint      alarm_change   = 0;
  logic        alarm_last     = 1'b1;

  function automatic void check_alarm();
    checkpoint_t point;
    if (!checks_on)
      return;
    if (gain_alarm !== alarm_last) begin
      alarm_change = cycle;
      alarm_last = gain_alarm;
    end
    if (gain_alarm !== 1'b0 && gain_alarm !== 1'b1) begin
      fail("gain_alarm is unknown");
      return;
    end
    if (rst_n !== 1'b1) begin
      if (gain_alarm !== 1'b1)
        fail("gain_alarm is not high during rst_n");
      return;
    end
    // Blocks with valid estimates since the init, from received block 2 on
    while (next_possible < stream_rx_blocks && stream_rx_last[next_possible] <= cycle) begin
      next_possible++;
      valid_possible++;
    end
    while (next_sure < stream_rx_blocks && stream_rx_last[next_sure] + CAN_DELAY + HOLD_SLACK < cycle) begin
      next_sure++;
      valid_sure++;
    end
    if (run_stopped && gain_alarm !== 1'b1)
      fail("gain_alarm is not high with RUN cleared");
    else if (!hold_changing && valid_possible < sh_hold && gain_alarm !== 1'b1)
      fail($sformatf("gain_alarm fell after %0d of %0d blocks with valid estimates", valid_possible, sh_hold));
    while (checkpoints.size() > 0 && checkpoints[0].at <= cycle) begin
      point = checkpoints.pop_front();
      if (point.at == cycle)
        judge_checkpoint(point.block);
    end
  endfunction

  // MARGIN in force over the cycles low to high, or -1 if a write lands there
  function automatic int margin_over(longint low, longint high);
    int value;
    value = margin_start;
    foreach (margin_log[index]) begin
      if (margin_log[index].low <= high && margin_log[index].high >= low)
        return -1;
      if (margin_log[index].high < low)
        value = margin_log[index].value;
    end
    return value;
  endfunction

  // Every init starts the count of blocks with valid estimates again
  function automatic void restart_hold();
    valid_possible   = 0;
    valid_sure       = 0;
    next_possible    = 2;
    next_sure        = 2;
    stream_rx_blocks = 0;
  endfunction

  // Between the end of pass k and the end of pass k+1 the alarm shows PEAK
  // of block k against MARGIN, once the hold is over
  function automatic void judge_checkpoint(int block);
    int   margin;
    logic expected;
    if (run_stopped || hold_changing || !stream_peaks_known || valid_sure < sh_hold)
      return;
    margin = margin_over(stream_ref_last[block] + 1, cycle);
    if (margin < 0)
      return;
    expected = (case_peak[block][15:0] >= margin[15:0]);
    alarm_judged++;
    block_judged[block] = 1'b1;
    if (expected)
      alarm_high_judged++;
    if (gain_alarm !== expected)
      fail($sformatf("gain_alarm %b after the pass of block %0d, expected %b (PEAK %h, MARGIN %h)",
                     gain_alarm, block, expected, case_peak[block][15:0], margin[15:0]));
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  localparam logic [31:0] SENTINEL = 32'hA5C3_5A3C;

  function automatic bit short_file(input logic [31:0] value);
    return $isunknown(value) || value === SENTINEL;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    folder = {cases_dir, "/", name};
    loaded = 1'b0;
    for (int index = 0; index < 8; index++)
      case_meta[index] = 32'hFFFF_FFFF;
    $readmemh({folder, "/meta.hex"}, case_meta);
    if (case_meta[7] === 32'hFFFF_FFFF || $isunknown(case_meta[7])) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      return;
    end

    case_n_rx   = int'(case_meta[0]);
    case_n_ref  = int'(case_meta[1]);
    case_blocks = int'(case_meta[6]);
    case_margin = case_meta[4];
    case_hold   = case_meta[5];
    case_step   = case_meta[7];
    if (case_n_rx < 1 || case_n_rx > CASE_MAX || case_n_ref > CASE_MAX || case_blocks > BLOCK_MAX) begin
      fail($sformatf("case %s: sizes %0d, %0d, %0d are out of the bench's range",
                     name, case_n_rx, case_n_ref, case_blocks));
      return;
    end
    if (case_step[3:0] != case_meta[2][3:0] || case_step[12:8] != case_meta[3][4:0])
      fail($sformatf("case %s: STEP word %h disagrees with MU %0d and NMIN %0d",
                     name, case_step, case_meta[2], case_meta[3]));

    // A short file leaves the sentinel in its last line
    case_rx[case_n_rx - 1]  = SENTINEL;
    case_can[case_n_rx - 1] = SENTINEL;
    $readmemh({folder, "/rx.hex"}, case_rx);
    $readmemh({folder, "/can.hex"}, case_can);
    if (case_n_ref > 0) begin
      case_ref[case_n_ref - 1] = SENTINEL;
      $readmemh({folder, "/ref.hex"}, case_ref);
    end
    if (case_blocks > 0) begin
      case_peak[case_blocks - 1]  = SENTINEL;
      case_alarm[case_blocks - 1] = SENTINEL;
      $readmemh({folder, "/peak.hex"}, case_peak);
      $readmemh({folder, "/alarm.hex"}, case_alarm);
    end
    if (short_file(case_rx[case_n_rx - 1]) || short_file(case_can[case_n_rx - 1]) ||
        (case_n_ref > 0 && short_file(case_ref[case_n_ref - 1])) ||
        (case_blocks > 0 && (short_file(case_peak[case_blocks - 1]) || short_file(case_alarm[case_blocks - 1])))) begin
      fail($sformatf("case %s: a hex file is shorter than meta.hex states", name));
      return;
    end

    for (int block = 0; block < case_blocks; block++)
      if (case_alarm[block][0] != (case_peak[block][15:0] >= case_margin[15:0]))
        fail($sformatf("case %s: alarm.hex disagrees with peak.hex at block %0d", name, block));
    for (int block = case_blocks; block < BLOCK_MAX; block++)
      case_peak[block] = 32'h0;
    case_peaks_ok = (case_blocks > 0);
    loaded        = 1'b1;
    note($sformatf("case %s: %0d received, %0d reference samples, %0d blocks, STEP %h, MARGIN %h, ALARM_HOLD %0d",
                   name, case_n_rx, case_n_ref, case_blocks, case_step, case_margin, case_hold));
  endtask

  // With a reference of zeros every spectrum, coefficient and estimate stays
  // zero, so every cancelled sample equals its received sample
  task automatic make_zero_case(input int count);
    case_n_rx   = count;
    case_n_ref  = count;
    case_blocks = count / BLOCK_LEN;
    for (int index = 0; index < count; index++) begin
      case_rx[index]  = random32();
      case_ref[index] = 32'h0;
      case_can[index] = case_rx[index];
    end
    for (int block = 0; block < BLOCK_MAX; block++) begin
      case_peak[block]  = 32'h0;
      case_alarm[block] = 32'h0;
    end
    case_peaks_ok = 1'b1;
    case_step     = sh_step;
    case_margin   = sh_margin;
    case_hold     = sh_hold;
  endtask

  // ==========================================================================
  // Stream planning
  // ==========================================================================
  // Plans the case from sample 0 on. The received sample leads its reference
  // sample by lead_min to lead_max cycles, samples are spaced 14 cycles plus
  // up to jitter, and an early sample that must be dropped follows a pair
  // with the given chance per mille. Sample force_at is always followed by
  // an early received sample, and the next one by an early reference sample.
  task automatic plan_stream(input longint start, input int lead_min, input int lead_max,
                             input int jitter, input int intruders, input int force_at);
    longint rx_at;
    longint ref_at;
    longint rx_previous;
    longint ref_previous;
    longint rx_intruder;
    longint ref_intruder;
    int     lead;
    int     total;
    int     block;
    bit [31:0] junk;

    rx_plan.delete();
    ref_plan.delete();
    checkpoints.delete();
    total = (case_n_rx > case_n_ref) ? case_n_rx : case_n_ref;
    rx_previous  = -1000;
    ref_previous = -1000;
    rx_intruder  = -1000;
    ref_intruder = -1000;
    stream_intruders = 0;

    for (int index = 0; index < total; index++) begin
      lead = lead_min + random_below(lead_max - lead_min + 1);
      rx_at = (index == 0) ? start : rx_previous + SLOT_CYCLES + random_below(jitter + 1);
      if (rx_at + lead < ref_previous + SLOT_CYCLES)
        rx_at = ref_previous + SLOT_CYCLES - lead;
      if (rx_at < rx_intruder + SLOT_CYCLES)
        rx_at = rx_intruder + SLOT_CYCLES;
      if (rx_at + lead < ref_intruder + SLOT_CYCLES)
        rx_at = ref_intruder + SLOT_CYCLES - lead;
      ref_at = rx_at + lead;

      if (index < case_n_rx)
        rx_plan.push_back('{at: rx_at, data: case_rx[index], index: index, taken: 1'b1,
                            check: 1'b1, expected_can: case_can[index]});
      if (index < case_n_ref)
        ref_plan.push_back('{at: ref_at, data: case_ref[index], index: index, taken: 1'b1,
                             check: 1'b0, expected_can: 32'h0});

      block = index / BLOCK_LEN;
      if (index % BLOCK_LEN == BLOCK_LEN - 1) begin
        if (index < case_n_rx)
          stream_rx_last[block] = rx_at;
        if (index < case_n_ref)
          stream_ref_last[block] = ref_at;
      end

      rx_intruder  = -1000;
      ref_intruder = -1000;
      if ((force_at >= 0 && (index == force_at || index == force_at + 1)) ||
          (intruders > 0 && random_below(1000) < intruders)) begin
        junk = random32();
        if (index == force_at || (index != force_at + 1 && random_below(2) == 0 && index < case_n_rx)) begin
          rx_intruder = rx_at + 1 + random_below(SLOT_CYCLES - 1);
          rx_plan.push_back('{at: rx_intruder, data: junk, index: -1, taken: 1'b0,
                              check: 1'b0, expected_can: 32'h0});
        end else if (index < case_n_ref) begin
          ref_intruder = ref_at + 1 + random_below(SLOT_CYCLES - 1);
          ref_plan.push_back('{at: ref_intruder, data: junk, index: -1, taken: 1'b0,
                               check: 1'b0, expected_can: 32'h0});
        end
        stream_intruders++;
      end
      rx_previous  = rx_at;
      ref_previous = ref_at;
    end

    stream_blocks      = case_n_ref / BLOCK_LEN;
    stream_rx_blocks   = case_n_rx / BLOCK_LEN;
    stream_peaks_known = case_peaks_ok;
    for (int index = 0; index < stream_blocks; index++)
      checkpoints.push_back('{at: (index + 1 < stream_blocks) ? stream_ref_last[index + 1]
                                                                : stream_ref_last[index] + LATENCY_LIMIT,
                              block: index});

    next_possible = 2;
    next_sure     = 2;
  endtask

  task automatic run_stream();
    while (rx_plan.size() > 0 || ref_plan.size() > 0 || pending.size() > 0)
      @(core_tick);
    wait_cycles(CAN_DELAY + 6);
  endtask

  // Ends the plan at once; samples already taken still come out
  function automatic void stop_plans();
    rx_plan.delete();
    ref_plan.delete();
    checkpoints.delete();
    stream_blocks = 0;
    stream_rx_blocks = 0;
  endfunction

  function automatic void abort_stream();
    rx_plan.delete();
    ref_plan.delete();
    pending.delete();
    checkpoints.delete();
    poll_enable = 1'b0;
  endfunction

  // ==========================================================================
  // Ring access and register model
  // ==========================================================================
  function automatic bit [31:0] field_mask(input bit [7:0] address);
    case (address)
      A_CTRL:    return 32'h0000_0003;
      A_STATUS:  return 32'h0000_007F;
      A_MARGIN:  return 32'h0000_FFFF;
      A_HOLD:    return 32'h0000_00FF;
      A_STEP:    return 32'h0000_1F0F;
      A_PEAK:    return 32'h0000_FFFF;
      A_BLOCKS:  return 32'h0000_FFFF;
      A_ID:      return 32'hFFFF_FFFF;
      A_LATENCY: return 32'h0000_01FF;
      default:   return 32'h0000_0000;
    endcase
  endfunction

  function automatic string status_name(input bit [7:0] status);
    case (status)
      ST_NONE:        return "NONE";
      ST_OK:          return "OK";
      ST_NOT_READY:   return "NOT_READY";
      ST_REFUSED:     return "REFUSED";
      ST_BAD_ADDRESS: return "BAD_ADDRESS";
      default:        return $sformatf("unknown status %h", status);
    endcase
  endfunction

  // Requests are served by one sender and one collector process, so the
  // packet code is built once however many places ask for an access
  bit [1:0]    request_op      [$];
  bit [5:0]    request_node    [$];
  bit [7:0]    request_address [$];
  bit [31:0]   request_data    [$];
  int          request_gap     [$];
  int          request_ticket  [$];
  int          flight_slot     [$];
  int          flight_ticket   [$];
  bit          flight_read     [$];
  bit          flight_write    [$];
  reply_t      ticket_reply    [64];
  bit          ticket_done     [64];
  int          next_ticket     = 0;

  task automatic ring_post(input bit [1:0] operation, input bit [5:0] node, input bit [7:0] address,
                           input bit [31:0] data, input int gap, output int ticket);
    ticket = next_ticket;
    next_ticket = (next_ticket + 1) % 64;
    ticket_done[ticket] = 1'b0;
    request_op.push_back(operation);
    request_node.push_back(node);
    request_address.push_back(address);
    request_data.push_back(data);
    request_gap.push_back(gap);
    request_ticket.push_back(ticket);
  endtask

  task automatic ring_wait(input int ticket, output reply_t reply);
    while (!ticket_done[ticket])
      @(posedge clk_ring);
    reply = ticket_reply[ticket];
  endtask

  initial begin : ring_sender
    int slot;
    forever begin
      while (request_op.size() == 0)
        @(posedge clk_ring);
      flight_read.push_back(request_node[0] == RING_NODE && request_op[0] == OP_READ);
      flight_write.push_back(request_node[0] == RING_NODE && request_op[0] == OP_WRITE);
      flight_ticket.push_back(request_ticket.pop_front());
      u_ring.send(request_op.pop_front(), request_node.pop_front(), request_address.pop_front(),
                  request_data.pop_front(), request_gap.pop_front(), slot);
      flight_slot.push_back(slot);
    end
  end

  initial begin : ring_collector
    bit [7:0]  status;
    bit [31:0] value;
    bit        clean;
    bit        echo;
    longint    c_address;
    longint    c_data;
    longint    c_status;
    longint    data_ps;
    int        ticket;
    bit        read;
    bit        write;
    forever begin
      while (flight_slot.size() == 0)
        @(posedge clk_ring);
      u_ring.collect(flight_slot[0], status, value, clean, echo, c_address, c_data, c_status, data_ps);
      void'(flight_slot.pop_front());
      ticket = flight_ticket.pop_front();
      read   = flight_read.pop_front();
      write  = flight_write.pop_front();
      if (clean && (read || write) && (status == ST_NONE || status > ST_BAD_ADDRESS))
        fail($sformatf("ring access answered with %s", status_name(status)));
      if (clean && ((read && status != ST_OK) || write) && value != 32'h0)
        fail($sformatf("ring access answered %s with data %h, not zero", status_name(status), value));
      ticket_reply[ticket] = '{status: status, value: value, clean: clean, echo: echo,
                               c_address: c_address, c_data: c_data, c_status: c_status, data_ps: data_ps};
      ticket_done[ticket] = 1'b1;
    end
  end

  task automatic ring_access(input bit [1:0] operation, input bit [7:0] address,
                             input bit [31:0] data, output reply_t reply);
    int ticket;
    ring_post(operation, 6'(RING_NODE), address, data, ring_gap, ticket);
    ring_wait(ticket, reply);
  endtask

  task automatic reg_read(input bit [7:0] address, output reply_t reply);
    ring_access(OP_READ, address, random32(), reply);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [31:0] data, output reply_t reply);
    ring_access(OP_WRITE, address, data, reply);
  endtask

  // Reads a register that must answer OK, with no bits outside its fields
  task automatic do_read_ok(input bit [7:0] address, output bit [31:0] value, input string what);
    reply_t reply;
    reg_read(address, reply);
    value = reply.value;
    if (reply.status != ST_OK) begin
      fail($sformatf("%s: read of %h answered %s", what, address, status_name(reply.status)));
      value = 32'hFFFF_FFFF;
    end else if ((reply.value & ~field_mask(address)) != 0) begin
      fail($sformatf("%s: register %h reads %h, bits outside its fields set", what, address, reply.value));
    end
  endtask

  task automatic do_read_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    do_read_ok(address, value, what);
    if (value != 32'hFFFF_FFFF && (value & field_mask(address)) != (expected & field_mask(address)))
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  longint      margin_written = -100000;

  function automatic void log_margin(input reply_t reply, input bit [31:0] value);
    margin_log.push_back('{low: reply.c_data, high: reply.c_status, value: value[15:0]});
    margin_written = reply.c_status;
  endfunction

  // Writes a setting that must be accepted, and keeps the model in step
  task automatic do_write_setting(input bit [7:0] address, input bit [31:0] data, input string what);
    reply_t reply;
    hold_changing = (address == A_HOLD);
    reg_write(address, data, reply);
    hold_changing = 1'b0;
    if (reply.status != ST_OK) begin
      fail($sformatf("%s: write of %h to %h answered %s", what, data, address, status_name(reply.status)));
      return;
    end
    case (address)
      A_CTRL:   sh_ctrl   = data & field_mask(A_CTRL);
      A_MARGIN: begin
        sh_margin = data & field_mask(A_MARGIN);
        log_margin(reply, sh_margin);
      end
      A_HOLD:   sh_hold   = data & field_mask(A_HOLD);
      A_STEP:   sh_step   = data & field_mask(A_STEP);
      A_STATUS: begin
        if (data[S_REFUSED])
          sh_refused = 1'b0;
        if (data[S_RATE]) begin
          sh_rate = 1'b0;
          sh_rate_known = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // STATUS against the model; running is 1, 0, or -1 when either may hold
  task automatic check_status(input bit [31:0] value, input int running, input string what);
    if (running >= 0 && value[S_RUNNING] != running[0])
      fail($sformatf("%s: STATUS %h, RUNNING should be %0d", what, value, running));
    if (value[S_RUNNING] && value[S_INIT])
      fail($sformatf("%s: STATUS %h, RUNNING and INIT both set", what, value));
    if (value[S_CLOCK] != sh_ctrl[1])
      fail($sformatf("%s: STATUS %h, CLOCK should be %0d", what, value, sh_ctrl[1]));
    if (value[S_SWITCHING])
      fail($sformatf("%s: STATUS %h, SWITCHING set outside a handover", what, value));
    if (value[S_REFUSED] != sh_refused)
      fail($sformatf("%s: STATUS %h, MODE_REFUSED should be %0d", what, value, sh_refused));
    if (sh_rate_known && value[S_RATE] != sh_rate)
      fail($sformatf("%s: STATUS %h, RATE_ERROR should be %0d", what, value, sh_rate));
  endtask

  task automatic do_read_status(input int running, input string what, output bit [31:0] value);
    reply_t reply;
    reg_read(A_STATUS, reply);
    value = reply.value;
    if (reply.status != ST_OK) begin
      fail($sformatf("%s: STATUS read answered %s", what, status_name(reply.status)));
      return;
    end
    if ((value & ~field_mask(A_STATUS)) != 0)
      fail($sformatf("%s: STATUS reads %h, bits outside its fields set", what, value));
    check_status(value, running, what);
    if (gain_alarm === 1'b0 && alarm_change < reply.c_address &&
        reply.c_address > margin_written + 2 * LATENCY_LIMIT && value[S_ALARM])
      fail($sformatf("%s: STATUS.ALARM set while gain_alarm is low", what));
  endtask

  task automatic do_check_settings(input string what);
    do_read_expect(A_CTRL,   sh_ctrl,   what);
    do_read_expect(A_MARGIN, sh_margin, what);
    do_read_expect(A_HOLD,   sh_hold,   what);
    do_read_expect(A_STEP,   sh_step,   what);
  endtask

  task automatic do_program_case(input bit [31:0] hold);
    do_write_setting(A_STEP,   case_step,   "case settings");
    do_write_setting(A_MARGIN, case_margin, "case settings");
    do_write_setting(A_HOLD,   hold,        "case settings");
    do_check_settings("case settings");
  endtask

  // ==========================================================================
  // Resets and run control
  // ==========================================================================
  function automatic void note_core_reset();
    abort_stream();
    core_on_n     = 1'b0;
    run_stopped   = 1'b0;
    restart_hold();
    sh_ctrl       = CTRL_RESET;
    sh_margin     = MARGIN_RESET;
    sh_hold       = HOLD_RESET;
    sh_step       = STEP_RESET;
    sh_refused    = 1'b0;
    sh_rate       = 1'b0;
    sh_rate_known = 1'b1;
    margin_log.delete();
    margin_start  = MARGIN_RESET[15:0];
    stream_blocks = 0;
  endfunction

  task automatic power_on(input real length_ns);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    note_core_reset();
    #(60.0);
    checks_on   = 1'b1;
    checks_time = $realtime;
    #(length_ns - 60.0);
    ring_rst_n = 1'b1;
    #(real'(random_below(30)));
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    note_core_reset();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic do_wait_running(input string what);
    reply_t reply;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(A_STATUS, reply);
      if (reply.status == ST_OK) begin
        check_status(reply.value, -1, what);
        if (reply.value[S_RUNNING])
          return;
      end else if (reply.status != ST_NOT_READY) begin
        fail($sformatf("%s: STATUS poll answered %s", what, status_name(reply.status)));
      end
    end
    fail($sformatf("%s: the core did not report RUNNING after 40 polls", what));
  endtask

  // RUN from 1 to 0 raises the alarm until the hold after the next init
  task automatic do_set_run(input bit run, input string what);
    bit [31:0] value;
    if (!run) begin
      do_write_setting(A_CTRL, {30'h0, sh_ctrl[1], 1'b0}, what);
      run_stopped  = 1'b1;
      do_read_status(0, what, value);
      if (value[S_INIT])
        fail($sformatf("%s: STATUS %h shows INIT with RUN cleared", what, value));
    end else begin
      restart_hold();
      do_write_setting(A_CTRL, {30'h0, sh_ctrl[1], 1'b1}, what);
      run_stopped = 1'b0;
      do_wait_running(what);
    end
  endtask

  // Mode change up to the end of the handover; the caller sets RUN again.
  // The MODE write follows gap idle ring bytes, and written_at is the time
  // its last data byte was driven.
  int          handover_polls_max = 0;

  task automatic do_change_mode(input bit to_n, input int gap, input string what, output realtime written_at);
    reply_t    reply;
    int        polls;
    int        kept_gap;
    if (sh_ctrl[0])
      do_set_run(1'b0, what);
    kept_gap = ring_gap;
    ring_gap = gap;
    reg_write(A_CTRL, {30'h0, to_n, 1'b0}, reply);
    ring_gap = kept_gap;
    written_at = real'(reply.data_ps) / 1000.0;
    if (reply.status != ST_OK)
      fail($sformatf("%s: MODE write answered %s", what, status_name(reply.status)));
    sh_ctrl = {30'h0, to_n, 1'b0};
    core_on_n = to_n;

    polls = 0;
    forever begin
      reg_read(A_STATUS, reply);
      polls++;
      if (reply.status == ST_OK && reply.value[S_CLOCK] == to_n && !reply.value[S_SWITCHING])
        break;
      if (reply.status != ST_OK && reply.status != ST_NOT_READY)
        fail($sformatf("%s: STATUS during the handover answered %s", what, status_name(reply.status)));
      if (polls >= 20) begin
        fail($sformatf("%s: handover to %s not finished after 20 STATUS reads", what, to_n ? "N" : "W"));
        return;
      end
    end
    check_status(reply.value, 0, what);
    if (polls > handover_polls_max)
      handover_polls_max = polls;
    // Six cycles of the slower clock end well before the next packet reaches the core
    if (polls > 1)
      fail($sformatf("%s: handover to %s still running at the first STATUS read (%0d reads)",
                     what, to_n ? "N" : "W", polls));
  endtask

  // ==========================================================================
  // Register polling during a stream
  // ==========================================================================
  // Blocks whose pass surely ended by cycle low, and that may have started by high
  function automatic int blocks_done(input longint low);
    int count;
    count = 0;
    for (int block = 0; block < stream_blocks; block++)
      if (stream_ref_last[block] + latency_bound <= low)
        count = block + 1;
    return count;
  endfunction

  function automatic int blocks_begun(input longint high);
    int count;
    count = 0;
    for (int block = 0; block < stream_blocks; block++)
      if (stream_ref_last[block] < high)
        count = block + 1;
    return count;
  endfunction

  task automatic poll_check(input bit [7:0] address);
    reply_t reply;
    int     done;
    int     begun;
    bit     found;
    reg_read(address, reply);
    if (reply.status != ST_OK) begin
      fail($sformatf("poll: read of %h answered %s", address, status_name(reply.status)));
      return;
    end
    if ((reply.value & ~field_mask(address)) != 0)
      fail($sformatf("poll: register %h reads %h, bits outside its fields set", address, reply.value));
    done  = blocks_done(reply.c_address);
    begun = blocks_begun(reply.c_status);
    case (address)
      A_PEAK: begin
        if (done > 0 && stream_peaks_known) begin
          found = 1'b0;
          for (int block = done - 1; block < begun; block++)
            if (reply.value[15:0] == case_peak[block][15:0])
              found = 1'b1;
          if (!found)
            fail($sformatf("poll: PEAK %h matches no block from %0d to %0d (block %0d: %h)",
                           reply.value[15:0], done - 1, begun - 1, done - 1, case_peak[done - 1][15:0]));
        end
      end
      A_BLOCKS: begin
        if (reply.value[15:0] < done || reply.value[15:0] > begun)
          fail($sformatf("poll: BLOCKS %0d outside %0d to %0d", reply.value[15:0],
                         done, begun));
      end
      A_LATENCY: begin
        if (done > 0) begin
          if (reply.value[8:0] == 0 || reply.value[8:0] > LATENCY_LIMIT)
            fail($sformatf("poll: LATENCY %0d outside 1 to %0d", reply.value[8:0], LATENCY_LIMIT));
          if (int'(reply.value[8:0]) > latency_max)
            latency_max = int'(reply.value[8:0]);
          if (latency_max + HOLD_SLACK < latency_bound)
            latency_bound = latency_max + HOLD_SLACK;
        end
      end
      A_STATUS: begin
        check_status(reply.value, 1, "poll");
      end
      default: ;
    endcase
  endtask

  // One round of reads a block, the first just after the block's estimate
  initial begin : poller
    forever begin
      wait (poll_enable);
      poll_stream();
    end
  end

  task automatic poll_stream();
    poll_busy = 1'b1;
    for (int block = 0; block < stream_blocks && poll_enable; block++) begin
      if (cycle > stream_ref_last[block] + latency_bound + 40)
        continue;
      while (poll_enable && cycle < stream_ref_last[block] + latency_bound + 2)
        @(core_tick);
      if (!poll_enable)
        break;
      poll_check(A_PEAK);
      poll_check(A_BLOCKS);
      poll_check(A_LATENCY);
      poll_check(A_STATUS);
    end
    poll_busy = 1'b0;
    poll_enable = 1'b0;
  endtask

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_busy)
      @(core_tick);
  endtask

  // After the last pass every reading is exact
  task automatic do_final_stream_checks(input string what);
    bit [31:0] value;
    if (stream_blocks == 0)
      return;
    wait_until(stream_ref_last[stream_blocks - 1] + LATENCY_LIMIT + 8);
    do_read_expect(A_BLOCKS, stream_blocks, what);
    if (stream_peaks_known)
      do_read_expect(A_PEAK, case_peak[stream_blocks - 1], what);
    do_read_ok(A_LATENCY, value, what);
    if (value[8:0] == 0 || value[8:0] > LATENCY_LIMIT)
      fail($sformatf("%s: LATENCY %0d outside 1 to %0d", what, value[8:0], LATENCY_LIMIT));
    if (int'(value[8:0]) > latency_max)
      latency_max = int'(value[8:0]);
  endtask

  // ==========================================================================
  // Register jobs
  // ==========================================================================
  // The register checks run in one server process and the tests post jobs
  // to it, so each check is built once however often it is used
  localparam int J_READ_OK       = 0;
  localparam int J_READ_EXPECT   = 1;
  localparam int J_WRITE_SETTING = 2;
  localparam int J_READ_STATUS   = 3;
  localparam int J_CHECK         = 4;
  localparam int J_PROGRAM       = 5;
  localparam int J_WAIT_RUNNING  = 6;
  localparam int J_SET_RUN       = 7;
  localparam int J_CHANGE_MODE   = 8;
  localparam int J_FINAL         = 9;

  int          job_kind     [$];
  bit [7:0]    job_address  [$];
  bit [31:0]   job_data     [$];
  int          job_arg      [$];
  string       job_what     [$];
  int          job_ticket   [$];
  bit [31:0]   job_value    [64];
  realtime     job_time     [64];
  bit          job_done     [64];
  int          next_job     = 0;
  event        job_posted;
  event        job_finished;

  task automatic post_job(input int kind, input bit [7:0] address, input bit [31:0] data, input int arg,
                          input string what, output bit [31:0] value, output realtime at);
    int ticket;
    ticket = next_job;
    next_job = (next_job + 1) % 64;
    job_done[ticket] = 1'b0;
    job_kind.push_back(kind);
    job_address.push_back(address);
    job_data.push_back(data);
    job_arg.push_back(arg);
    job_what.push_back(what);
    job_ticket.push_back(ticket);
    -> job_posted;
    while (!job_done[ticket])
      @(job_finished);
    value = job_value[ticket];
    at = job_time[ticket];
  endtask

  initial begin : job_server
    int        kind;
    bit [7:0]  address;
    bit [31:0] data;
    int        arg;
    string     what;
    int        ticket;
    bit [31:0] value;
    realtime   at;
    forever begin
      while (job_kind.size() == 0)
        @(job_posted);
      kind    = job_kind.pop_front();
      address = job_address.pop_front();
      data    = job_data.pop_front();
      arg     = job_arg.pop_front();
      what    = job_what.pop_front();
      ticket  = job_ticket.pop_front();
      value   = 32'h0;
      at      = $realtime;
      case (kind)
        J_READ_OK:       do_read_ok(address, value, what);
        J_READ_EXPECT:   do_read_expect(address, data, what);
        J_WRITE_SETTING: do_write_setting(address, data, what);
        J_READ_STATUS:   do_read_status(arg, what, value);
        J_CHECK:         do_check_settings(what);
        J_PROGRAM:       do_program_case(data);
        J_WAIT_RUNNING:  do_wait_running(what);
        J_SET_RUN:       do_set_run(arg[0], what);
        J_CHANGE_MODE:   do_change_mode(arg[0], int'(data), what, at);
        default:         do_final_stream_checks(what);
      endcase
      job_value[ticket] = value;
      job_time[ticket]  = at;
      job_done[ticket]  = 1'b1;
      -> job_finished;
    end
  end

  task automatic read_ok(input bit [7:0] address, output bit [31:0] value, input string what);
    realtime at;
    post_job(J_READ_OK, address, 32'h0, 0, what, value, at);
  endtask

  task automatic read_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_READ_EXPECT, address, expected, 0, what, value, at);
  endtask

  task automatic write_setting(input bit [7:0] address, input bit [31:0] data, input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_WRITE_SETTING, address, data, 0, what, value, at);
  endtask

  task automatic read_status(input int running, input string what, output bit [31:0] value);
    realtime at;
    post_job(J_READ_STATUS, A_STATUS, 32'h0, running, what, value, at);
  endtask

  task automatic check_settings(input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_CHECK, 8'h00, 32'h0, 0, what, value, at);
  endtask

  task automatic program_case(input bit [31:0] hold);
    bit [31:0] value;
    realtime   at;
    post_job(J_PROGRAM, 8'h00, hold, 0, "case settings", value, at);
  endtask

  task automatic wait_running(input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_WAIT_RUNNING, A_STATUS, 32'h0, 0, what, value, at);
  endtask

  task automatic set_run(input bit run, input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_SET_RUN, A_CTRL, 32'h0, int'(run), what, value, at);
  endtask

  task automatic change_mode(input bit to_n, input int gap, input string what, output realtime written_at);
    bit [31:0] value;
    post_job(J_CHANGE_MODE, A_CTRL, gap, int'(to_n), what, value, written_at);
  endtask

  task automatic final_stream_checks(input string what);
    bit [31:0] value;
    realtime   at;
    post_job(J_FINAL, 8'h00, 32'h0, 0, what, value, at);
  endtask

  // Plans a case right after the init and runs it with the register polls
  task automatic play_case(input int lead_min, input int lead_max, input int jitter,
                           input int intruders, input bit poll, input string what);
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, lead_min, lead_max, jitter, intruders, -1);
    if (intruders > 0)
      sh_rate_known = 1'b0;
    poll_enable = poll;
    run_stream();
    stop_polling();
    final_stream_checks(what);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    bit  loaded;
    longint per_sample;
    watchdog_ns = 2.5e6;
    junk_inputs = 1'b0;
    load_case("converge", loaded);
    power_on(300.0);
    if (!loaded)
      return;
    wait_running("workload start");
    program_case(case_hold);
    play_case(7, 7, 0, 0, 1'b1, "workload");

    if (outputs_seen != case_n_rx)
      fail($sformatf("workload: %0d cancelled samples, expected %0d", outputs_seen, case_n_rx));
    if (alarm_judged == 0)
      fail("workload: no block was judged for gain_alarm");
    if (latency_max == 0)
      fail("workload: LATENCY was never read");
    per_sample = (outputs_seen > 1) ? (last_can - first_can + outputs_seen - 2) / (outputs_seen - 1) : 0;
    $display("FIGURE cycles_per_sample %0d", per_sample);
    $display("FIGURE rx_to_can_cycles %0d", worst_latency);
    $display("FIGURE ref_to_estimate_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Test: saturation
  // ==========================================================================
  task automatic test_saturation();
    bit loaded;
    watchdog_ns = 1.5e6;
    load_case("saturation", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    wait_running("saturation start");
    program_case(case_hold);
    play_case(0, 13, 2, 0, 1'b1, "saturation");
    if (outputs_seen != case_n_rx)
      fail($sformatf("saturation: %0d cancelled samples, expected %0d", outputs_seen, case_n_rx));
  endtask

  // ==========================================================================
  // Test: mode_n
  // ==========================================================================
  task automatic test_mode_n();
    bit      loaded;
    realtime written_at;
    watchdog_ns = 1.0e6;
    load_case("short", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    wait_running("mode_n start");
    change_mode(1'b1, 1, "mode change to N", written_at);
    read_expect(A_CTRL, 32'h2, "after the handover");
    program_case(2);
    set_run(1'b1, "mode N start");
    read_expect(A_CTRL, 32'h3, "mode N running");
    play_case(4, 4, 0, 0, 1'b1, "mode N traffic");
    if (outputs_seen != case_n_rx)
      fail($sformatf("mode_n: %0d cancelled samples, expected %0d", outputs_seen, case_n_rx));
    if (alarm_judged == 0)
      fail("mode_n: no block was judged for gain_alarm");
  endtask

  // ==========================================================================
  // Test: handover
  // ==========================================================================
  // Phase of clk_n against clk_w at an earlier time: from the last clk_w
  // rise to the next clk_n rise, in sixteenths of the clk_n period
  function automatic int phase_bin(input realtime at);
    real last_w;
    real next_n;
    last_w = rise_w - $ceil((rise_w - at) / period_w) * period_w;
    next_n = rise_n - $floor((rise_n - last_w) / period_n) * period_n;
    return int'($floor((next_n - last_w) * 16.0 / period_n)) % 16;
  endfunction

  // The same, ahead of time, for clocks whose later rises move by a shift
  function automatic int predicted_bin(input realtime at, input real shift_w, input real shift_n);
    real last_w;
    real next_n;
    last_w = rise_w + shift_w + $floor((at - rise_w - shift_w) / period_w) * period_w;
    next_n = rise_n + shift_n + $ceil((last_w - rise_n - shift_n) / period_n) * period_n;
    return int'($floor((next_n - last_w) * 16.0 / period_n)) % 16;
  endfunction

  task automatic short_traffic(input int count);
    make_zero_case(count);
    plan_stream(cycle + 6, random_below(14), 13, 3, 0, -1);
    run_stream();
  endtask

  task automatic test_handover();
    bit [15:0] phase_hits [2];
    int        switches [2];
    int        direction;
    int        gap;
    int        target;
    real       shift;
    realtime   aim;
    realtime   written_at;
    watchdog_ns = 2.0e6;
    phase_hits[0] = 16'h0;
    phase_hits[1] = 16'h0;
    switches[0] = 0;
    switches[1] = 0;
    power_on(250.0);
    wait_running("handover start");
    short_traffic(3);

    for (int round = 0; round < 48; round++) begin
      direction = core_on_n ? 0 : 1;
      set_run(1'b0, "handover");

      // Aim the MODE write at a phase offset not yet seen, by giving the
      // idle source clock one longer low phase
      gap = random_below(6);
      target = random_below(16);
      for (int index = 0; index < 16 && phase_hits[direction][target]; index++)
        target = (target + 1) % 16;
      // Byte 5 of the write leaves gap + 6 ring cycles after the next edge
      @(posedge clk_ring);
      #(1.0);
      aim = $realtime + period_ring * real'(gap + 6) + 4.0;
      shift = 0.0;
      for (int step = 0; step < 64; step++) begin
        shift = real'(step) * (direction ? period_n : period_w) / 64.0;
        if (predicted_bin(aim, direction ? 0.0 : shift, direction ? shift : 0.0) == target)
          break;
      end
      if (direction == 1)
        stretch_n = shift;
      else
        stretch_w = shift;
      change_mode(direction[0], gap, "handover", written_at);
      phase_hits[direction][phase_bin(written_at)] = 1'b1;
      switches[direction]++;

      set_run(1'b1, "after the handover");
      short_traffic(2 + random_below(3));
      if ($countones(phase_hits[0]) >= 16 && $countones(phase_hits[1]) >= 16 && switches[0] >= 16 && switches[1] >= 16)
        break;
    end
    note($sformatf("handover: %0d switches to W over %0d phase bins, %0d to N over %0d bins, at most %0d STATUS reads",
                   switches[0], $countones(phase_hits[0]), switches[1], $countones(phase_hits[1]), handover_polls_max));
    if ($countones(phase_hits[0]) < 16 || $countones(phase_hits[1]) < 16 || switches[0] < 16 || switches[1] < 16)
      fail("handover: fewer than 16 switches or phase offsets in a direction");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  // Reads a register as soon as a reset has ended; either value may show
  task automatic first_access_after_reset(input bit [7:0] address, input bit [31:0] expected,
                                          input bit [31:0] other, input string what);
    reply_t reply;
    int     gap;
    gap = ring_gap;
    ring_gap = 0;
    reg_read(address, reply);
    ring_gap = gap;
    if (reply.status == ST_OK && (reply.value & field_mask(address)) != (expected & field_mask(address)) &&
        (reply.value & field_mask(address)) != (other & field_mask(address)))
      fail($sformatf("%s: read in the first cycle gave %h", what, reply.value));
    if ((reply.clean || reply.echo) && reply.status != ST_OK && reply.status != ST_NOT_READY)
      fail($sformatf("%s: read in the first cycle answered %s", what, status_name(reply.status)));
  endtask

  // Ends a reset just after the ring agent has driven a header, so the
  // design's first ring edge after the reset takes the packet's first byte
  task automatic release_with_access(input bit core, input bit [7:0] address, input bit [31:0] expected,
                                     input bit [31:0] other, input string what);
    reply_t reply;
    int     gap;
    @(posedge clk_ring);
    #(1.0);
    gap = ring_gap;
    ring_gap = 0;
    fork
      reg_read(address, reply);
      begin
        @(posedge clk_ring);
        #(6.5);
        if (core)
          rst_n = 1'b1;
        else
          ring_rst_n = 1'b1;
      end
    join
    ring_gap = gap;
    if (reply.status == ST_OK && (reply.value & field_mask(address)) != (expected & field_mask(address)) &&
        (reply.value & field_mask(address)) != (other & field_mask(address)))
      fail($sformatf("%s: read in the first cycle gave %h", what, reply.value));
    // A header that came back framed was seen by the segment, which must answer it
    if ((reply.clean || reply.echo) && reply.status != ST_OK && reply.status != ST_NOT_READY)
      fail($sformatf("%s: read in the first cycle answered %s", what, status_name(reply.status)));
  endtask

  task automatic test_resets();
    bit        loaded;
    realtime   written_at;
    bit [31:0] margin;
    bit [31:0] old_margin;
    bit [31:0] value;
    reply_t    reply;
    watchdog_ns = 2.0e6;
    load_case("short", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    wait_running("resets start");

    // rst_n alone in mode W, mid-traffic
    program_case(3);
    write_setting(A_MARGIN, 32'h0000_7A5C, "resets");
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, 6, 6, 0, 0, -1);
    fork
      run_stream();
      begin
        wait_until(stream_ref_last[3] + 100 + random_below(300));
        #(real'(random_below(7000)) / 1000.0);
        fork
          core_reset(1500.0);
          begin
            #(100.0);
            reg_read(A_STATUS, reply);
            if (reply.status != ST_NOT_READY)
              fail($sformatf("resets: STATUS read during rst_n answered %s", status_name(reply.status)));
            reg_write(A_MARGIN, 32'h1357, reply);
            if (reply.status != ST_NOT_READY)
              fail($sformatf("resets: MARGIN write during rst_n answered %s", status_name(reply.status)));
          end
        join
      end
    join

    // A sample in the first cycle after rst_n ends
    rst_n = 1'b0;
    note_core_reset();
    #(RESET_MIN_NS);
    @(posedge clk_w);
    #(period_w * 0.5);
    rst_n = 1'b1;
    rx_valid = 1'b1;
    {rx_i, rx_q} = random32();
    ref_plan.push_back('{at: cycle + 1, data: random32(), index: -1, taken: 1'b0, check: 1'b0, expected_can: 32'h0});
    wait_running("after rst_n");

    // A ring access in the first cycle after rst_n ends
    rst_n = 1'b0;
    note_core_reset();
    #(RESET_MIN_NS);
    release_with_access(1'b1, A_CTRL, CTRL_RESET, CTRL_RESET, "after rst_n");
    wait_running("after rst_n");
    check_settings("after rst_n");
    read_status(1, "after rst_n", value);
    read_expect(A_BLOCKS, 0, "after rst_n");
    read_expect(A_PEAK, 0, "after rst_n");

    // Traffic from sample 0, alarm held for the defaults
    program_case(2);
    play_case(6, 6, 0, 0, 1'b1, "after rst_n");
    if (alarm_judged == 0)
      fail("resets: gain_alarm never judged after rst_n");

    // ring_rst_n alone in mode N with traffic
    change_mode(1'b1, 1, "resets mode N", written_at);
    program_case(2);
    set_run(1'b1, "resets mode N");
    old_margin = sh_margin;
    margin = {16'h0, ~old_margin[15:0]};
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, 9, 9, 1, 0, -1);
    fork
      run_stream();
      begin
        wait_until(stream_ref_last[3] + random_below(200));
        @(posedge clk_ring);
        #(1.0);
        fork
          reg_write(A_MARGIN, margin, reply);
          begin
            #(44.0 + period_ring * real'(3 + random_below(8)) + real'(random_below(40000)) / 1000.0);
            ring_rst_n = 1'b0;
          end
        join
        #(RESET_MIN_NS);
        release_with_access(1'b0, A_MARGIN, old_margin, margin, "after ring_rst_n");
        read_ok(A_MARGIN, value, "after ring_rst_n");
        if (value != old_margin && value != margin)
          fail($sformatf("resets: MARGIN %h after ring_rst_n, neither %h nor %h", value, old_margin, margin));
        sh_margin = value;
        // The write may have landed anywhere in the window
        margin_log.push_back('{low: reply.c_data, high: cycle, value: value[15:0]});
        check_settings("after ring_rst_n");
        read_status(1, "after ring_rst_n", value);
      end
    join
    final_stream_checks("after ring_rst_n");
    if (pending.size() != 0 || outputs_seen == 0)
      fail("resets: traffic did not run through ring_rst_n");

    // rst_n alone in mode N returns the clock to W; a fresh init first, so
    // that the zero reference gives a zero estimate
    set_run(1'b0, "resets restart");
    write_setting(A_STEP, 32'h0, "smallest step");
    set_run(1'b1, "resets restart");
    fork
      begin
        make_zero_case(128);
        plan_stream(cycle + 8, 3, 3, 0, 0, -1);
        run_stream();
      end
      begin
        wait_cycles(4 * BLOCK_CYCLES - 50 + random_below(100));
        core_reset(RESET_MIN_NS + real'(random_below(100)));
      end
    join
    wait_running("rst_n in mode N");
    read_expect(A_CTRL, CTRL_RESET, "rst_n in mode N");
    read_status(1, "rst_n in mode N", value);
    short_traffic(4);
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================
  task automatic random_settings(input string what);
    write_setting(A_MARGIN, random32() | 32'h0000_8000, what);
    write_setting(A_HOLD, random32(), what);
    write_setting(A_STEP, random32(), what);
  endtask

  task automatic test_reset_min();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [7:0]  address;
    int        kind;
    int        outcome [2];
    reply_t    reply;
    watchdog_ns = 1.5e6;
    power_on(RESET_MIN_NS);
    wait_running("reset_min start");
    random_settings("reset_min start");
    check_settings("reset_min start");

    // Each reset alone and both together at the minimum length
    for (int round = 0; round < 6; round++) begin
      kind = (round < 3) ? round : random_below(3);
      random_settings("reset_min");
      #(real'(random_below(40000)) / 1000.0);
      case (kind)
        0: core_reset(RESET_MIN_NS);
        1: ring_reset(RESET_MIN_NS);
        default: begin
          fork
            core_reset(RESET_MIN_NS);
            begin
              #(real'(random_below(20)));
              ring_reset(RESET_MIN_NS);
            end
          join
        end
      endcase
      #(4.0 * period_ring);
      if (kind != 1)
        wait_running("reset_min");
      check_settings($sformatf("after reset kind %0d", kind));
      read_status(1, "reset_min", value);
      short_traffic(3);
    end

    // ring_rst_n in each cycle of a write and of a read
    outcome[0] = 0;
    outcome[1] = 0;
    for (int position = 0; position < 24; position++) begin
      for (int operation = 0; operation < 2; operation++) begin
        case (random_below(3))
          0:       address = A_MARGIN;
          1:       address = A_HOLD;
          default: address = A_STEP;
        endcase
        read_ok(address, old_value, "reset_min sweep");
        new_value = ~old_value & field_mask(address);
        @(posedge clk_ring);
        #(1.0);
        fork
          begin
            if (operation == 0)
              reg_write(address, new_value, reply);
            else
              reg_read(address, reply);
          end
          begin
            #(44.0 + period_ring * real'(position) + real'(random_below(40000)) / 1000.0);
            ring_reset(RESET_MIN_NS);
          end
        join
        @(posedge clk_ring);
        #(1.0);
        first_access_after_reset(address, old_value, operation == 0 ? new_value : old_value, "reset_min sweep");
        read_ok(address, value, "reset_min sweep");
        if (operation == 1 && value != old_value)
          fail($sformatf("reset_min: ring_rst_n in cycle %0d of a read changed %h from %h to %h",
                         position, address, old_value, value));
        if (operation == 0 && value != old_value && value != new_value)
          fail($sformatf("reset_min: ring_rst_n in cycle %0d of a write left %h at %h, neither %h nor %h",
                         position, address, value, old_value, new_value));
        if (operation == 0)
          outcome[value == new_value]++;
        case (address)
          A_MARGIN: sh_margin = value;
          A_HOLD:   sh_hold   = value;
          default:  sh_step   = value;
        endcase
        check_settings("reset_min sweep");
      end
    end
    note($sformatf("reset_min: writes cut by ring_rst_n kept the old value %0d times and completed %0d times",
                   outcome[0], outcome[1]));
    read_status(1, "reset_min end", value);
    short_traffic(3);
  endtask

  // ==========================================================================
  // Test: ring
  // ==========================================================================
  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] data;
    bit [7:0]  address;
    bit [5:0]  node;
    bit [1:0]  operation;
    reply_t    reply;
    int        ticket;
    int        tickets [8];
    bit [31:0] written [4];
    watchdog_ns = 1.5e6;
    u_ring.random_idle = 1'b1;
    power_on(250.0);
    wait_running("ring start");

    // Reset values
    read_expect(A_CTRL, CTRL_RESET, "reset value");
    read_status(1, "reset value", value);
    read_expect(A_MARGIN, MARGIN_RESET, "reset value");
    read_expect(A_HOLD, HOLD_RESET, "reset value");
    read_expect(A_STEP, STEP_RESET, "reset value");
    read_expect(A_PEAK, 0, "reset value");
    read_expect(A_BLOCKS, 0, "reset value");
    read_expect(A_ID, ID_VALUE, "reset value");
    read_ok(A_LATENCY, value, "reset value");

    // Settings take every pattern
    for (int round = 0; round < 6; round++) begin
      case (round)
        0:       data = 32'hFFFF_FFFF;
        1:       data = 32'h0000_0000;
        2:       data = 32'hAAAA_AAAA;
        3:       data = 32'h5555_5555;
        default: data = random32();
      endcase
      write_setting(A_MARGIN, data, "patterns");
      write_setting(A_HOLD, ~data, "patterns");
      write_setting(A_STEP, data ^ 32'h0F0F_0F0F, "patterns");
      check_settings("patterns");
    end
    write_setting(A_MARGIN, MARGIN_RESET, "patterns");

    // CTRL with an unchanged MODE is accepted while running
    write_setting(A_CTRL, 32'hFFFF_FFFD, "CTRL reserved bits");
    read_expect(A_CTRL, CTRL_RESET, "CTRL reserved bits");

    // MODE while RUN is 1 is refused as a whole
    reg_write(A_CTRL, 32'h3, reply);
    if (reply.status != ST_REFUSED)
      fail($sformatf("ring: MODE write while running answered %s", status_name(reply.status)));
    sh_refused = 1'b1;
    reg_write(A_CTRL, 32'h2, reply);
    if (reply.status != ST_REFUSED)
      fail($sformatf("ring: RUN=0 with MODE=N while running answered %s", status_name(reply.status)));
    read_expect(A_CTRL, CTRL_RESET, "after refused writes");
    read_status(1, "after refused writes", value);

    // STATUS bits 4 and 6 clear on a write of 1 only
    write_setting(A_STATUS, 32'hFFFF_FFAF, "W1C");
    read_status(1, "W1C with bit 4 at 0", value);
    write_setting(A_STATUS, 32'h0000_0010, "W1C");
    read_status(1, "W1C of MODE_REFUSED", value);

    // Read-only registers ignore writes
    for (int index = 0; index < 4; index++) begin
      address = (index == 0) ? A_PEAK : (index == 1) ? A_BLOCKS : (index == 2) ? A_ID : A_LATENCY;
      read_ok(address, value, "read-only");
      reg_write(address, ~value, reply);
      if (reply.status != ST_OK)
        fail($sformatf("ring: write to read-only %h answered %s", address, status_name(reply.status)));
      read_expect(address, value, "read-only after a write");
    end

    // Addresses beyond LATENCY
    for (int round = 0; round < 10; round++) begin
      case (round)
        0:       address = 8'h09;
        1:       address = 8'h0F;
        2:       address = 8'h80;
        3:       address = 8'hFF;
        default: address = 8'h09 + random_below(247);
      endcase
      reg_read(address, reply);
      if (reply.status != ST_BAD_ADDRESS)
        fail($sformatf("ring: read of %h answered %s", address, status_name(reply.status)));
      reg_write(address, random32(), reply);
      if (reply.status != ST_BAD_ADDRESS)
        fail($sformatf("ring: write to %h answered %s", address, status_name(reply.status)));
    end
    check_settings("after bad addresses");

    // Packets for other nodes, and other operations, pass unchanged
    for (int round = 0; round < 24; round++) begin
      node = random_below(64);
      operation = random_below(4);
      if (node == RING_NODE && (operation == OP_READ || operation == OP_WRITE))
        node = 6'd2 + random_below(62);
      if (round < 4)
        node = RING_NODE;
      if (round < 2)
        operation = 2'b00;
      else if (round < 4)
        operation = 2'b11;
      ring_post(operation, node, A_MARGIN + random_below(3), random32(), random_below(3), ticket);
      ring_wait(ticket, reply);
    end
    check_settings("after foreign packets");

    // Back-to-back packets, each read returning the write before it
    for (int round = 0; round < 8; round += 2) begin
      written[round / 2] = random32() & field_mask(A_MARGIN);
      ring_post(OP_WRITE, 6'(RING_NODE), A_MARGIN, written[round / 2], 0, tickets[round]);
      ring_post(OP_READ, 6'(RING_NODE), A_MARGIN, random32(), 0, tickets[round + 1]);
      sh_margin = written[round / 2];
    end
    for (int round = 0; round < 8; round++) begin
      ring_wait(tickets[round], reply);
      if (reply.status != ST_OK)
        fail($sformatf("ring: back-to-back access %0d answered %s", round, status_name(reply.status)));
      else if (round % 2 == 1 && reply.value != written[round / 2])
        fail($sformatf("ring: back-to-back read %0d gave %h, written %h", round, reply.value, written[round / 2]));
    end
    read_expect(A_MARGIN, sh_margin, "back-to-back");

    // An early sample is dropped and sets RATE_ERROR, and RUN=1 again does not
    // restart; the largest MU and NMIN drive every update shift to its limit
    write_setting(A_STEP, 32'h0000_1F0F, "extreme step");
    make_zero_case(160);
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, 2, 9, 2, 0, 40);
    sh_rate_known = 1'b0;
    fork
      run_stream();
      begin
        wait_cycles(200);
        write_setting(A_CTRL, CTRL_RESET, "RUN=1 while running");
      end
    join
    if (outputs_seen != 160)
      fail($sformatf("ring: %0d cancelled samples, expected 160", outputs_seen));
    sh_rate = 1'b1;
    sh_rate_known = 1'b1;
    read_status(1, "after an early sample", value);
    write_setting(A_STATUS, 32'h0000_0010, "W1C");
    read_status(1, "RATE_ERROR kept", value);
    write_setting(A_STATUS, 32'h0000_0040, "W1C");
    read_status(1, "RATE_ERROR cleared", value);

    // RUN=0 stops sampling, RUN=1 starts an init that clears BLOCKS
    set_run(1'b0, "stop");
    rx_plan.push_back('{at: cycle + 4, data: random32(), index: -1, taken: 1'b0, check: 1'b0, expected_can: 32'h0});
    ref_plan.push_back('{at: cycle + 5, data: random32(), index: -1, taken: 1'b0, check: 1'b0, expected_can: 32'h0});
    wait_cycles(20);
    read_expect(A_BLOCKS, 5, "while stopped");
    set_run(1'b1, "restart");
    read_expect(A_BLOCKS, 0, "after the init");

    // NOT_READY while rst_n is low; the ring keeps forwarding
    fork
      core_reset(2000.0);
      begin
        #(100.0);
        reg_read(A_MARGIN, reply);
        if (reply.status != ST_NOT_READY)
          fail($sformatf("ring: read during rst_n answered %s", status_name(reply.status)));
        reg_write(A_MARGIN, 32'h1234, reply);
        if (reply.status != ST_NOT_READY)
          fail($sformatf("ring: write during rst_n answered %s", status_name(reply.status)));
      end
    join
    first_access_after_reset(A_MARGIN, MARGIN_RESET, MARGIN_RESET, "after rst_n");
    wait_running("after rst_n");
    check_settings("after rst_n");
    read_status(1, "after rst_n", value);
  endtask

  // ==========================================================================
  // Test: alarm
  // ==========================================================================
  task automatic test_alarm();
    bit        loaded;
    bit        rises;
    int        target [2];
    int        judged_before;
    longint    lead_in;
    bit [31:0] value;
    watchdog_ns = 2.5e6;
    load_case("two_echo", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    rises = 1'b0;
    for (int block = 0; block < case_blocks; block++)
      if (case_alarm[block][0])
        rises = 1'b1;
    if (!rises)
      fail("alarm: the two_echo case never reaches MARGIN");
    wait_running("alarm start");
    program_case(case_hold);

    // Pick two blocks after the hold with a PEAK that a MARGIN can sit on
    target[0] = -1;
    target[1] = -1;
    for (int block = case_hold + 4; block < case_blocks - 2; block++) begin
      if (target[0] < 0 && case_peak[block][15:0] > 0)
        target[0] = block;
      else if (target[0] >= 0 && target[1] < 0 && block > target[0] + 3 && case_peak[block][15:0] < 16'hFFFF)
        target[1] = block;
    end
    if (target[0] < 0 || target[1] < 0)
      fail("alarm: the two_echo case has no blocks for the margin checks");

    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, 5, 5, 0, 0, -1);
    fork
      run_stream();
      for (int edge_case = 0; edge_case < 2; edge_case++) begin
        if (target[edge_case] >= 0) begin
          lead_in = stream_ref_last[target[edge_case] - 1] + 10;
          wait_until(lead_in);
          block_judged[target[edge_case]] = 1'b0;
          write_setting(A_MARGIN, case_peak[target[edge_case]][15:0] + edge_case, "margin edge");
          wait_until(stream_ref_last[target[edge_case]] + LATENCY_LIMIT + 4);
          if (!block_judged[target[edge_case]])
            fail($sformatf("alarm: block %0d was not judged with MARGIN %s PEAK",
                           target[edge_case], edge_case ? "above" : "at"));
          write_setting(A_MARGIN, case_margin, "margin restored");
        end
      end
    join
    final_stream_checks("two_echo");
    if (alarm_high_judged == 0)
      fail("alarm: gain_alarm was never judged high from PEAK");

    // RUN cleared: alarm through the stop, the init and the hold
    set_run(1'b0, "alarm stop");
    #(2000.0);
    read_status(0, "alarm stopped", value);
    load_case("short", loaded);
    if (!loaded)
      return;
    write_setting(A_STEP, case_step, "short settings");
    write_setting(A_MARGIN, case_margin, "short settings");
    write_setting(A_HOLD, 2, "short settings");
    set_run(1'b1, "alarm restart");
    judged_before = alarm_judged;
    play_case(8, 8, 0, 0, 1'b0, "short after stop");
    if (alarm_judged == judged_before)
      fail("alarm: no block judged after the restart");

    // RUN cleared while a block is in the engine or the pass; the next init
    // waits for it, and the case then runs as from a reset
    for (int round = 0; round < 2; round++) begin
      set_run(1'b0, "stop in a block");
      set_run(1'b1, "stop in a block");
      margin_start = sh_margin[15:0];
      margin_log.delete();
      plan_stream(cycle + 8, 3, 3, 0, 0, -1);
      wait_until(stream_ref_last[3 + round] + 1);
      lead_in = cycle;
      stop_plans();
      while (pending.size() > 0)
        @(core_tick);
      wait_until(lead_in + (round == 0 ? 2 : 60 + random_below(200)));
      set_run(1'b0, "stop in a block");
      set_run(1'b1, "restart after a stop in a block");
      outputs_seen = 0;
      play_case(3, 3, 0, 0, 1'b0, "after a stop in a block");
      if (outputs_seen != case_n_rx)
        fail($sformatf("alarm: %0d cancelled samples after a stop in a block, expected %0d",
                       outputs_seen, case_n_rx));
    end
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  task automatic test_latency();
    bit loaded;
    watchdog_ns = 1.5e6;
    load_case("short", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    wait_running("latency start");
    program_case(case_hold);

    for (int round = 0; round < 3; round++) begin
      outputs_seen = 0;
      case (round)
        0:       play_case(13, 13, 0, 0, 1'b1, "lead 13");
        1:       play_case(13, 13, 3, 0, 1'b0, "lead 13, jittered");
        default: play_case(0, 13, 0, 0, 1'b0, "random lead");
      endcase
      if (outputs_seen != case_n_rx)
        fail($sformatf("latency: round %0d gave %0d cancelled samples, expected %0d",
                       round, outputs_seen, case_n_rx));
      if (round < 2) begin
        set_run(1'b0, "latency");
        set_run(1'b1, "latency");
      end
    end
    $display("FIGURE rx_to_can_cycles %0d", worst_latency);
  endtask

  // ==========================================================================
  // Test: pairing
  // ==========================================================================
  // Releases rst_n at the middle of a clk_w cycle; returns that cycle
  task automatic aligned_reset(output longint release_cycle);
    rst_n = 1'b0;
    note_core_reset();
    #(RESET_MIN_NS + 50.0);
    @(posedge clk_w);
    #(period_w * 0.5);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic test_pairing();
    bit        loaded;
    longint    release_cycle;
    longint    first_taken [SLOT_CYCLES];
    longint    init_end;
    longint    expected;
    bit [31:0] value;
    watchdog_ns = 1.5e6;
    load_case("short", loaded);
    power_on(250.0);
    if (!loaded)
      return;
    wait_running("pairing start");

    // Find the first cycle in which a sample is taken after rst_n
    init_end = -1;
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      aligned_reset(release_cycle);
      free_outputs = 1'b1;
      free_can_cycle.delete();
      free_can_value.delete();
      for (int index = 0; index < 80; index++)
        rx_plan.push_back('{at: release_cycle + 1 + phase + SLOT_CYCLES * index,
                            data: {16'h0, 16'(phase + SLOT_CYCLES * index)},
                            index: index, taken: 1'b0, check: 1'b0, expected_can: 32'h0});
      while (free_can_cycle.size() == 0 && rx_plan.size() > 0)
        @(core_tick);
      rx_plan.delete();
      wait_cycles(8);
      free_outputs = 1'b0;
      if (free_can_cycle.size() == 0) begin
        fail("pairing: no sample was taken after rst_n");
        return;
      end
      first_taken[phase] = free_can_cycle[0] - CAN_DELAY - release_cycle;
      if (free_can_value[0] != {16'h0, 16'(first_taken[phase] - 1)})
        fail($sformatf("pairing: first output %h does not match the sample taken %0d cycles before",
                       free_can_value[0], CAN_DELAY));
      if (init_end < 0 || first_taken[phase] < init_end)
        init_end = first_taken[phase];
    end
    for (int phase = 0; phase < SLOT_CYCLES; phase++) begin
      expected = 1 + phase;
      while (expected < init_end)
        expected += SLOT_CYCLES;
      if (first_taken[phase] != expected)
        fail($sformatf("pairing: phase %0d took its first sample %0d cycles after rst_n, not %0d",
                       phase, first_taken[phase], expected));
    end
    note($sformatf("pairing: the first sample is taken %0d cycles after rst_n is released", init_end));

    // Init ending between a received sample and its reference sample
    aligned_reset(release_cycle);
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(release_cycle + init_end + 9, 10, 10, 0, 0, -1);
    rx_plan.push_front('{at: release_cycle + init_end - 5, data: random32(), index: -1,
                         taken: 1'b0, check: 1'b0, expected_can: 32'h0});
    ref_plan.push_front('{at: release_cycle + init_end + 5, data: random32(), index: -1,
                          taken: 1'b0, check: 1'b0, expected_can: 32'h0});
    outputs_seen = 0;
    fork
      run_stream();
      begin
        // STEP acts from the first nonzero gradient, in block 3 at the earliest
        write_setting(A_STEP, case_step, "pairing");
        write_setting(A_MARGIN, case_margin, "pairing");
        if (stream_blocks > 3 && cycle >= stream_ref_last[3])
          fail("pairing: STEP was written too late");
      end
    join
    final_stream_checks("pairing");
    if (outputs_seen != case_n_rx)
      fail($sformatf("pairing: %0d cancelled samples, expected %0d", outputs_seen, case_n_rx));

    // Early samples are dropped and set RATE_ERROR
    set_run(1'b0, "rate");
    write_setting(A_STATUS, 32'h0000_0040, "rate");
    read_status(0, "rate", value);
    set_run(1'b1, "rate");
    outputs_seen = 0;
    margin_start = sh_margin[15:0];
    margin_log.delete();
    plan_stream(cycle + 8, 0, 13, 1, 60, 5);
    sh_rate_known = 1'b0;
    run_stream();
    final_stream_checks("rate");
    if (outputs_seen != case_n_rx)
      fail($sformatf("rate: %0d cancelled samples, expected %0d", outputs_seen, case_n_rx));
    sh_rate = 1'b1;
    sh_rate_known = 1'b1;
    read_status(1, "after early samples", value);
    write_setting(A_STATUS, 32'h0000_0040, "W1C");
    read_status(1, "RATE_ERROR cleared", value);
    note($sformatf("pairing: %0d early samples dropped", stream_intruders));
  endtask

  // ==========================================================================
  // Test: scan
  // ==========================================================================
  // Scan capture (scan_mode 1, scan_en 0) with the core held in rst_n. The
  // reset synchronizers pass the resets straight through, so every ring
  // byte is judged from the first clk_ring edge after ring_rst_n rises.
  task automatic test_scan();
    reply_t    reply;
    int        ticket;
    bit [1:0]  operation;
    bit [5:0]  node;
    watchdog_ns = 2.0e5;
    u_ring.random_idle = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    note_core_reset();
    #(60.0);
    checks_on   = 1'b1;
    checks_time = $realtime;
    scan_mode   = 1'b1;
    u_ring.reset_bypass = 1'b1;

    for (int round = 0; round < 4; round++) begin
      #(RESET_MIN_NS + real'(random_below(40000)) / 1000.0);
      @(negedge clk_ring);
      ring_rst_n = 1'b1;

      // Foreign packets, then node 1
      for (int index = 0; index < 2; index++) begin
        node = 6'd2 + random_below(62);
        operation = random_below(4);
        ring_post(operation, node, random_below(16), random32(), random_below(3), ticket);
        ring_wait(ticket, reply);
      end
      reg_read(A_ID, reply);
      if (reply.status != ST_NOT_READY)
        fail($sformatf("scan: read during rst_n answered %s", status_name(reply.status)));

      repeat (2 + random_below(6))
        @(posedge clk_ring);
      @(negedge clk_ring);
      ring_rst_n = 1'b0;
    end

    // Back to mode W
    #(RESET_MIN_NS);
    scan_mode = 1'b0;
    u_ring.reset_bypass = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    #(real'(random_below(30)));
    rst_n = 1'b1;
    wait_running("after scan_mode");
    check_settings("after scan_mode");
    read_expect(A_ID, ID_VALUE, "after scan_mode");
    short_traffic(3);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  task automatic finish_run();
    int unsigned total;
    total = error_count + u_ring.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng_state = {seed, ~seed} ^ 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("period_ns=%f", period_w))
      period_w = 7.142;
    void'($value$plusargs("cases=%s", cases_dir));
    foreach (test_name[index])
      rng_state = rng_state * 64'd6364136223846793005 + 64'(test_name[index]);

    first_w    = real'(random_below(7000)) / 1000.0 + 1.0;
    first_n    = real'(random_below(9000)) / 1000.0 + 1.0;
    first_scan = real'(random_below(39000)) / 1000.0 + 1.0;
    first_ring = real'(random_below(39000)) / 1000.0 + 1.0;
    drive_w    = period_w * 0.2;
    drive_n    = period_n * 0.2;
    clocks_set = 1'b1;

    fork
      begin
        #(1.0);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("test %s, clk_w %0.3f ns", test_name, period_w));
    case (test_name)
      "workload":   test_workload();
      "mode_n":     test_mode_n();
      "handover":   test_handover();
      "resets":     test_resets();
      "reset_min":  test_reset_min();
      "ring":       test_ring();
      "saturation": test_saturation();
      "alarm":      test_alarm();
      "latency":    test_latency();
      "pairing":    test_pairing();
      "scan":       test_scan();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
