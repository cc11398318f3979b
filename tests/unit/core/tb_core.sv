// ============================================================================
// tb_core.sv - core unit testbench: sample path, banks, sequencer
// ============================================================================
`timescale 1ns / 1ps

module tb_core;
  import triangulum_pkg::*;

  parameter int LANES  = 2;
  parameter int BLOCKS = 10;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n;
  logic        run;
  logic        rx_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        can_valid;
  logic [15:0] can_i;
  logic [15:0] can_q;
  logic        init_busy;
  logic        running;
  logic        rate_error;
  logic        pass_done;
  logic [15:0] peak;
  logic        valid_block;
  logic [15:0] blocks;
  logic [8:0]  latency;

  always #5 clk = ~clk;

  triangulum_core #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .mu          (4'd4),
    .nmin        (5'd8),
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
  // Helpers
  // ==========================================================================
  typedef struct {
    int          bank;
    int          word;
    logic [31:0] data;
    int          taken;
  } bank_write_t;

  function automatic logic [31:0] bank_word(int bank, int word);
    case (bank)
      0:       return dut.u_banks.u_wb0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      1:       return dut.u_banks.u_wb1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      2:       return dut.u_banks.u_wb2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
      default: return dut.u_banks.u_wb3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
    endcase
  endfunction

  function automatic int digit_sum(int position);
    return ((position & 3) + ((position >> 2) & 3) + ((position >> 4) & 3)) & 3;
  endfunction

  function automatic int digit_reverse(int position);
    return ((position & 3) << 4) | (position & 12) | ((position >> 4) & 3);
  endfunction

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] scale_estimate(logic [15:0] value, int exponent);
    longint wide;
    wide = longint'($signed(value)) * (longint'(1) << exponent);
    return saturate((wide + 1) >>> 1);
  endfunction

  // ==========================================================================
  // Stimulus state, set by the test sequence
  // ==========================================================================
  int  now = 0;
  bit  streams_on = 0;
  int  stream_start = 0;
  int  lead = 0;
  bit  early_rx_request = 0;
  bit  early_ref_request = 0;
  int  early_rx_at = -1;
  int  early_ref_at = -1;
  logic [31:0] sent_ref [256];
  int  sent_ref_count = 0;
  int  sent_rx_count = 0;

  // ==========================================================================
  // Model and scoreboard state
  // ==========================================================================
  int          errors = 0;
  int          phase_errors = 0;
  bit          paired = 0;
  int          rx_taken = 0;
  int          ref_taken = 0;
  int          last_rx_take = -1000;
  int          last_ref_take = -1000;
  bit          previous_rx_valid = 0;
  logic [31:0] previous_rx = '0;
  bit          previous_ref_valid = 0;
  logic [31:0] previous_ref = '0;
  bit          init_stage = 0;
  logic [31:0] expected_can [int];
  bit          expected_rate_error [int];
  bit          expected_valid_block [int];
  bank_write_t ref_expected [$];
  bank_write_t error_expected [$];
  logic [31:0] image [4][256];
  bit          image_valid [4][256];
  int          ref_queue_peak = 0;
  int          error_queue_peak = 0;
  int          write_wait_peak = 0;
  int          valid_blocks_seen = 0;
  int          rate_errors_seen = 0;
  int          cans_seen = 0;
  int          estimates_nonzero = 0;

  task automatic fail(string message);
    $error("cycle %0d: %s", now, message);
    errors++;
    phase_errors++;
  endtask

  task automatic reset_model();
    paired = 0;
    rx_taken = 0;
    ref_taken = 0;
    ref_expected.delete();
    error_expected.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) begin
        image_valid[bank][word] = 0;
      end
    end
  endtask

  // The writes of one cycle must be exactly the oldest expected samples of their stream
  task automatic match_writes(string stream, bank_write_t seen [$], ref bank_write_t expected [$]);
    int count;
    count = seen.size();
    if (count > expected.size()) begin
      fail($sformatf("%0d %s writes, %0d expected", count, stream, expected.size()));
      return;
    end
    foreach (seen[index]) begin
      int found;
      found = -1;
      for (int candidate = 0; candidate < count; candidate++) begin
        if (expected[candidate].bank == seen[index].bank && expected[candidate].word == seen[index].word) begin
          found = candidate;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s write bank %0d word %0d is not among the oldest %0d expected", stream,
                       seen[index].bank, seen[index].word, count));
      end else begin
        if (expected[found].data !== seen[index].data) begin
          fail($sformatf("%s write bank %0d word %0d data %h, expected %h", stream, seen[index].bank,
                         seen[index].word, seen[index].data, expected[found].data));
        end
        if (now - expected[found].taken > write_wait_peak) begin
          write_wait_peak = now - expected[found].taken;
        end
        expected[found].bank = -1;
      end
    end
    for (int index = 0; index < count; index++) begin
      if (expected[0].bank == -1) begin
        void'(expected.pop_front());
      end else begin
        break;
      end
    end
  endtask

  // Expected estimate of received sample n, read from the IFFT output area
  function automatic logic [31:0] expected_estimate(int n);
    int          block;
    int          position;
    int          stored;
    int          bank;
    int          word;
    int          exponent;
    logic [31:0] value;
    block    = n / 32;
    position = n % 32;
    if (block < 2) begin
      return '0;
    end
    stored   = digit_reverse(32 + position);
    bank     = (digit_sum(stored) + ROT_Y) % 4;
    word     = 16 * (AREA_Y0 + block % 2) + stored / 4;
    exponent = int'(dut.u_sequencer.y_exponent_area[block % 2]);
    value    = bank_word(bank, word);
    return {scale_estimate(value[31:16], exponent), scale_estimate(value[15:0], exponent)};
  endfunction

  // ==========================================================================
  // Per-cycle model, checks and stimulus
  // ==========================================================================
  always @(posedge clk) begin
    // The cycle that just ended is 'now'; port samples of now-1 are judged by running(now)
    if (rst_n) begin
      if (init_busy) begin
        reset_model();
      end

      // Received stream
      if (previous_rx_valid && running) begin
        if (now - 1 - last_rx_take >= 14) begin
          logic [31:0] estimate;
          logic [31:0] cancelled;
          int          block;
          int          position;
          bank_write_t error_write;
          last_rx_take = now - 1;
          block        = rx_taken / 32;
          position     = rx_taken % 32;
          estimate     = expected_estimate(rx_taken);
          if (estimate != '0) begin
            estimates_nonzero++;
          end
          cancelled    = {saturate(longint'($signed(previous_rx[31:16])) - longint'($signed(estimate[31:16]))),
                          saturate(longint'($signed(previous_rx[15:0])) - longint'($signed(estimate[15:0])))};
          expected_can[now + 2] = cancelled;
          if (position == 31 && block >= 2) begin
            expected_valid_block[now + 2] = 1;
          end
          error_write.bank  = (digit_sum(position) + 2) % 4;
          error_write.word  = ERR_HALF_BASE + 8 * (block % 2) + position / 4;
          error_write.data  = cancelled;
          error_write.taken = now;
          error_expected.push_back(error_write);
          rx_taken++;
        end else begin
          expected_rate_error[now + 1] = 1;
        end
      end

      // Reference stream, paired from the first received sample on
      if (previous_ref_valid && running) begin
        if (now - 1 - last_ref_take >= 14) begin
          last_ref_take = now - 1;
          if (paired || last_rx_take == now - 1) begin
            bank_write_t ref_write;
            int          block;
            int          position;
            block           = ref_taken / 32;
            position        = ref_taken % 32;
            ref_write.bank  = (digit_sum(position) + 2 * (block % 2)) % 4;
            ref_write.word  = REF_HALF_BASE + 8 * (block % 3) + position / 4;
            ref_write.data  = previous_ref;
            ref_write.taken = now;
            ref_expected.push_back(ref_write);
            ref_taken++;
          end
        end else begin
          expected_rate_error[now + 1] = 1;
        end
      end
      if (last_rx_take == now - 1) begin
        paired = 1;
      end

      // Cancelled samples: exactly three cycles after the received sample
      if (can_valid) begin
        cans_seen++;
        if (!expected_can.exists(now)) begin
          fail("can_valid without a received sample three cycles before");
        end else if ({can_i, can_q} !== expected_can[now]) begin
          fail($sformatf("can %h, expected %h", {can_i, can_q}, expected_can[now]));
        end
      end else if (expected_can.exists(now)) begin
        fail("no can_valid three cycles after a received sample");
      end
      expected_can.delete(now);

      if (rate_error) begin
        rate_errors_seen++;
      end
      if (rate_error !== expected_rate_error.exists(now)) begin
        fail($sformatf("rate_error %b", rate_error));
      end
      expected_rate_error.delete(now);

      if (valid_block) begin
        valid_blocks_seen++;
      end
      if (valid_block !== expected_valid_block.exists(now)) begin
        fail($sformatf("valid_block %b", valid_block));
      end
      expected_valid_block.delete(now);

      // Sample writes at the macro pins, outside the init clear. A stream may write several of its
      // oldest samples in one cycle, in any bank order.
      begin
        bank_write_t seen_ref [$];
        bank_write_t seen_error [$];
        seen_ref.delete();
        seen_error.delete();
        for (int bank = 0; bank < 4; bank++) begin
          bank_write_t observed;
          logic        enable;
          logic [7:0]  address;
          case (bank)
            0: begin
              enable        = dut.u_banks.u_wb0.b_enable;
              address       = dut.u_banks.u_wb0.b_address;
              observed.data = dut.u_banks.u_wb0.b_write_data;
            end
            1: begin
              enable        = dut.u_banks.u_wb1.b_enable;
              address       = dut.u_banks.u_wb1.b_address;
              observed.data = dut.u_banks.u_wb1.b_write_data;
            end
            2: begin
              enable        = dut.u_banks.u_wb2.b_enable;
              address       = dut.u_banks.u_wb2.b_address;
              observed.data = dut.u_banks.u_wb2.b_write_data;
            end
            default: begin
              enable        = dut.u_banks.u_wb3.b_enable;
              address       = dut.u_banks.u_wb3.b_address;
              observed.data = dut.u_banks.u_wb3.b_write_data;
            end
          endcase
          observed.bank  = bank;
          observed.word  = int'(address);
          observed.taken = now;
          if (enable && !init_stage && address >= REF_HALF_BASE && address < ERR_HALF_BASE + 16) begin
            if (address < ERR_HALF_BASE) begin
              seen_ref.push_back(observed);
            end else begin
              seen_error.push_back(observed);
            end
            image[bank][address]       = observed.data;
            image_valid[bank][address] = 1;
          end
        end
        match_writes("reference", seen_ref, ref_expected);
        match_writes("error", seen_error, error_expected);
      end
      init_stage = dut.u_banks.init_active;

      if (int'(dut.u_banks.ref_queue_count) > ref_queue_peak) begin
        ref_queue_peak = int'(dut.u_banks.ref_queue_count);
      end
      if (int'(dut.u_banks.error_queue_count) > error_queue_peak) begin
        error_queue_peak = int'(dut.u_banks.error_queue_count);
      end
    end

    previous_rx_valid  = rx_valid;
    previous_rx        = {rx_i, rx_q};
    previous_ref_valid = ref_valid;
    previous_ref       = {ref_i, ref_q};
    now++;

    // Drive the next cycle: reference at slot offset 13, received 'lead' cycles earlier
    begin
      int  offset;
      bit  next_rx;
      bit  next_ref;
      offset   = (now - stream_start) % 14;
      next_rx  = streams_on && now >= stream_start && offset == 13 - lead;
      next_ref = streams_on && now >= stream_start && offset == 13;
      if (early_rx_request && next_rx) begin
        early_rx_at      = now + 5;
        early_rx_request = 0;
      end
      if (early_ref_request && next_ref) begin
        early_ref_at      = now + 7;
        early_ref_request = 0;
      end
      if (now == early_rx_at) begin
        next_rx = 1;
      end
      if (now == early_ref_at) begin
        next_ref = 1;
      end
      // The received stream is a copy of the reference 100 samples back at half level, plus noise
      rx_valid  <= next_rx;
      ref_valid <= next_ref;
      rx_i      <= 16'hx;
      rx_q      <= 16'hx;
      ref_i     <= 16'hx;
      ref_q     <= 16'hx;
      if (next_ref) begin
        logic [31:0] value;
        value                           = $urandom;
        sent_ref[sent_ref_count % 256]  = value;
        sent_ref_count++;
        ref_i <= value[31:16];
        ref_q <= value[15:0];
      end
      if (next_rx) begin
        logic [31:0] echo;
        echo = (sent_rx_count >= 100) ? sent_ref[(sent_rx_count - 100) % 256] : '0;
        rx_i <= 16'(($signed(echo[31:16]) >>> 1) + $signed(16'($urandom_range(0, 255)) - 16'sd128));
        rx_q <= 16'(($signed(echo[15:0]) >>> 1) + $signed(16'($urandom_range(0, 255)) - 16'sd128));
        sent_rx_count++;
      end
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_drained(string name);
    if (ref_expected.size() != 0 || error_expected.size() != 0) begin
      fail($sformatf("%0d reference and %0d error samples never written", ref_expected.size(),
                     error_expected.size()));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = REF_HALF_BASE; word < ERR_HALF_BASE + 16; word++) begin
        if (image_valid[bank][word] && bank_word(bank, word) !== image[bank][word]) begin
          fail($sformatf("bank %0d word %0d holds %h, written %h", bank, word, bank_word(bank, word),
                         image[bank][word]));
        end
      end
    end
    if (int'(blocks) != ref_taken / 32) begin
      fail($sformatf("blocks %0d, expected %0d", blocks, ref_taken / 32));
    end
    if (ref_taken >= 32 && (latency == 0 || latency > BLOCK_CYCLES)) begin
      fail($sformatf("latency %0d", latency));
    end
    if (phase_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s: lead %0d, %0d received and %0d reference samples, %0d blocks, latency %0d, %0d errors",
             name, lead, rx_taken, ref_taken, blocks, latency, phase_errors);
    phase_errors = 0;
  endtask

  // Restart with run 0 -> 1, streams already present during the init
  task automatic start_phase(int new_lead, int stream_phase);
    streams_on = 0;
    run        = 1'b0;
    wait_cycles(20);
    lead         = new_lead;
    stream_start = now + stream_phase;
    streams_on   = 1;
    run          = 1'b1;
    wait (running);
  endtask

  task automatic stop_phase();
    streams_on = 0;
    wait_cycles(BLOCK_CYCLES + 100);
  endtask

  initial begin
    rst_n     = 1'b0;
    run       = 1'b1;
    rx_valid  = 1'b0;
    ref_valid = 1'b0;
    wait_cycles(5);
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;

    // Init after reset, then every lead from 0 to 13 cycles
    wait (running);
    for (int phase_lead = 0; phase_lead < 14; phase_lead++) begin
      start_phase(phase_lead, $urandom_range(0, 40));
      wait_cycles(BLOCKS * BLOCK_CYCLES + 30);
      stop_phase();
      check_drained("lead sweep");
    end

    // Early samples are dropped and flagged
    start_phase(6, 3);
    wait_cycles(3 * BLOCK_CYCLES);
    early_rx_request = 1;
    wait_cycles(BLOCK_CYCLES);
    early_ref_request = 1;
    wait_cycles(BLOCK_CYCLES);
    stop_phase();
    if (rate_errors_seen != 2) begin
      fail($sformatf("%0d rate errors seen, expected 2", rate_errors_seen));
    end
    check_drained("rate check");

    // Stop in the middle of a block, then a clean restart
    start_phase(13, 0);
    wait_cycles(2 * BLOCK_CYCLES + 200);
    run = 1'b0;
    wait_cycles(300);
    start_phase(0, 5);
    wait_cycles(BLOCKS * BLOCK_CYCLES + 30);
    stop_phase();
    check_drained("stop and restart");

    $display("queue peaks: reference %0d, error %0d of 4; longest sample write wait %0d cycles",
             ref_queue_peak, error_queue_peak, write_wait_peak);
    $display("%0d cancelled samples checked, %0d with a nonzero estimate", cans_seen, estimates_nonzero);
    $display("core: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "core unit test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
