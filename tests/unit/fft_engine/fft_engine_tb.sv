// ============================================================================
// fft_engine_tb.sv - transform engine unit testbench
// ============================================================================
`timescale 1ns / 1ps

module fft_engine_tb;

  localparam int MAX_CASES        = 64;
  localparam int JOB_WORDS        = 16;
  localparam int STEPS            = 2;
  localparam int BANK_IMAGE       = 1024;
  localparam int HISTORY_IMAGE    = 512;
  localparam int TIMEOUT          = 400;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         start;
  logic [1:0]   active;
  logic [1:0]   inverse;
  logic [1:0]   digitrev_in;
  logic [1:0]   zero_low;
  logic [15:0]  src_base_lo;
  logic [15:0]  src_base_hi;
  logic [3:0]   src_rot;
  logic [15:0]  dst_base;
  logic [3:0]   dst_rot;
  logic [1:0]   to_history;
  logic [5:0]   history_slot;
  logic [31:0]  input_max;
  logic         done;
  logic [7:0]   exponent;
  logic [31:0]  out_max_all;
  logic [31:0]  out_max_high;
  logic         wb_read;
  logic [31:0]  wb_read_word;
  logic [127:0] wb_read_data;
  logic         wb_write;
  logic [31:0]  wb_write_word;
  logic [127:0] wb_write_data;
  logic         hb_write;
  logic [31:0]  hb_write_word;
  logic [127:0] hb_write_data;

  fft_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .active        (active),
    .inverse       (inverse),
    .digitrev_in   (digitrev_in),
    .zero_low      (zero_low),
    .src_base_lo   (src_base_lo),
    .src_base_hi   (src_base_hi),
    .src_rot       (src_rot),
    .dst_base      (dst_base),
    .dst_rot       (dst_rot),
    .to_history    (to_history),
    .history_slot  (history_slot),
    .input_max     (input_max),
    .done          (done),
    .exponent      (exponent),
    .out_max_all   (out_max_all),
    .out_max_high  (out_max_high),
    .wb_read       (wb_read),
    .wb_read_word  (wb_read_word),
    .wb_read_data  (wb_read_data),
    .wb_write      (wb_write),
    .wb_write_word (wb_write_word),
    .wb_write_data (wb_write_data),
    .hb_write      (hb_write),
    .hb_write_word (hb_write_word),
    .hb_write_data (hb_write_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] descriptors    [0:MAX_CASES*STEPS*JOB_WORDS];
  logic [31:0] bank_init      [0:MAX_CASES*BANK_IMAGE-1];
  logic [31:0] bank_expect    [0:MAX_CASES*BANK_IMAGE-1];
  logic [31:0] history_init   [0:MAX_CASES*HISTORY_IMAGE-1];
  logic [31:0] history_expect [0:MAX_CASES*HISTORY_IMAGE-1];

  // --------------------------------------------------------------------------
  // Working and history banks
  // --------------------------------------------------------------------------
  // The banks register a request, the macro clocks it in the next cycle and
  // the read data is registered once more. A read and a write of one word in
  // the same macro cycle return unknown data.
  logic [31:0]  bank_memory    [0:BANK_IMAGE-1];
  logic [31:0]  history_memory [0:HISTORY_IMAGE-1];
  logic         load_memory;
  int           load_case;

  logic         read_staged;
  logic [31:0]  read_word_staged;
  logic         write_staged;
  logic [31:0]  write_word_staged;
  logic [127:0] write_data_staged;
  logic         history_staged;
  logic [31:0]  history_word_staged;
  logic [127:0] history_data_staged;
  logic         macro_valid;
  logic [127:0] macro_data;
  logic         read_valid;
  logic [127:0] read_data;

  always @(posedge clk) begin
    read_staged         <= wb_read;
    read_word_staged    <= wb_read_word;
    write_staged        <= wb_write;
    write_word_staged   <= wb_write_word;
    write_data_staged   <= wb_write_data;
    history_staged      <= hb_write;
    history_word_staged <= hb_write_word;
    history_data_staged <= hb_write_data;

    macro_valid <= read_staged;
    for (int b = 0; b < 4; b++) begin
      if (!read_staged) begin
        macro_data[32*b +: 32] <= 'x;
      end else if (write_staged && (write_word_staged[8*b +: 8] == read_word_staged[8*b +: 8])) begin
        macro_data[32*b +: 32] <= 'x;
      end else begin
        macro_data[32*b +: 32] <= bank_memory[256*b + int'(read_word_staged[8*b +: 8])];
      end
    end

    if (load_memory) begin
      for (int n = 0; n < BANK_IMAGE; n++) begin
        bank_memory[n] <= bank_init[load_case*BANK_IMAGE + n];
      end
      for (int n = 0; n < HISTORY_IMAGE; n++) begin
        history_memory[n] <= history_init[load_case*HISTORY_IMAGE + n];
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_staged) begin
          bank_memory[256*b + int'(write_word_staged[8*b +: 8])] <= write_data_staged[32*b +: 32];
        end
        if (history_staged) begin
          history_memory[256*(b/2) + int'(history_word_staged[8*b +: 8])] <= history_data_staged[32*b +: 32];
        end
      end
    end

    read_valid <= macro_valid;
    read_data  <= macro_data;
  end

  assign wb_read_data = read_valid ? read_data : 'x;

  // --------------------------------------------------------------------------
  // Interface rules
  // --------------------------------------------------------------------------
  int   rule_errors;
  int   read_run;
  int   write_run;
  int   read_count;
  int   write_count;
  logic seen [0:BANK_IMAGE-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      rule_errors <= 0;
      read_run    <= 0;
      write_run   <= 0;
      read_count  <= 0;
      write_count <= 0;
    end else begin
      // Free cycles: at most 16 request cycles in a row on each port
      if (wb_read) begin
        read_run   <= read_run + 1;
        read_count <= read_count + 1;
        if (read_run >= 16) begin
          $error("more than 16 read cycles in a row");
          rule_errors <= rule_errors + 1;
        end
      end else begin
        read_run <= 0;
        if ((read_run != 0) && (read_run != 16)) begin
          $error("a pass of %0d read cycles", read_run);
          rule_errors <= rule_errors + 1;
        end
      end
      if (wb_write) begin
        write_run <= write_run + 1;
        if (write_run >= 16) begin
          $error("more than 16 write cycles in a row");
          rule_errors <= rule_errors + 1;
        end
      end else begin
        write_run <= 0;
      end
      if (start) begin
        read_count  <= 0;
        write_count <= 0;
      end else if (wb_write || hb_write) begin
        write_count <= write_count + 1;
      end
      if (wb_write && hb_write) begin
        $error("working and history writes in one cycle");
        rule_errors <= rule_errors + 1;
      end

      // One word of each bank per cycle, and no word twice in one pass
      if (wb_read) begin
        for (int b = 0; b < 4; b++) begin
          if ((read_run != 0) && seen[256*b + int'(wb_read_word[8*b +: 8])]) begin
            $error("bank %0d word %0d read twice in one pass", b, wb_read_word[8*b +: 8]);
            rule_errors <= rule_errors + 1;
          end
        end
        for (int n = 0; n < BANK_IMAGE; n++) begin
          if (read_run == 0) begin
            seen[n] <= 1'b0;
          end
        end
        for (int b = 0; b < 4; b++) begin
          seen[256*b + int'(wb_read_word[8*b +: 8])] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  string       folder;
  int          errors;
  int          cases;
  int          base;
  int          cycles;
  int          mismatches;
  int          expected_accesses;
  logic [31:0] word;

  task automatic drive_random_descriptor();
    active       = 2'($urandom);
    inverse      = 2'($urandom);
    digitrev_in  = 2'($urandom);
    zero_low     = 2'($urandom);
    src_base_lo  = 16'($urandom);
    src_base_hi  = 16'($urandom);
    src_rot      = 4'($urandom);
    dst_base     = 16'($urandom);
    dst_rot      = 4'($urandom);
    to_history   = 2'($urandom);
    history_slot = 6'($urandom);
    input_max    = $urandom;
  endtask

  initial begin
    errors      = 0;
    load_memory = 1'b0;
    load_case   = 0;
    start       = 1'b0;
    rst_n       = 1'b0;
    drive_random_descriptor();

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/bank_init.hex"}, bank_init);
    $readmemh({folder, "/bank_expect.hex"}, bank_expect);
    $readmemh({folder, "/history_init.hex"}, history_init);
    $readmemh({folder, "/history_expect.hex"}, history_expect);
    cases = int'(descriptors[0]);
    if ((cases < 1) || (cases > MAX_CASES)) begin
      $fatal(1, "no vectors in %s", folder);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int c = 0; c < cases; c++) begin
      // Memories of the case
      @(negedge clk);
      load_case   = c;
      load_memory = 1'b1;
      @(negedge clk);
      load_memory = 1'b0;
      repeat (int'($urandom_range(3, 0))) @(negedge clk);
      mismatches = 0;

      // A later step starts in the cycle of the done of the step before
      for (int s = 0; s < STEPS; s++) begin
        base = 1 + (c * STEPS + s) * JOB_WORDS;
        if (descriptors[base][0]) begin
          active       = descriptors[base + 0][1:0];
          inverse      = descriptors[base + 1][1:0];
          digitrev_in  = descriptors[base + 2][1:0];
          zero_low     = descriptors[base + 3][1:0];
          src_base_lo  = descriptors[base + 4][15:0];
          src_base_hi  = descriptors[base + 5][15:0];
          src_rot      = descriptors[base + 6][3:0];
          dst_base     = descriptors[base + 7][15:0];
          dst_rot      = descriptors[base + 8][3:0];
          to_history   = descriptors[base + 9][1:0];
          history_slot = descriptors[base + 10][5:0];
          input_max    = descriptors[base + 11];
          start        = 1'b1;
          @(negedge clk);
          start = 1'b0;
          drive_random_descriptor();

          // Done
          cycles = 1;
          while (!done && (cycles < TIMEOUT)) begin
            @(negedge clk);
            cycles++;
            drive_random_descriptor();
          end
          if (!done) begin
            $fatal(1, "case %0d step %0d: no done after %0d cycles", c, s, TIMEOUT);
          end
          if (cycles > int'(descriptors[base + 15])) begin
            $error("case %0d step %0d: done %0d cycles after start, limit %0d", c, s, cycles, descriptors[base + 15]);
            mismatches++;
          end

          // Results, valid with done
          if (exponent[3:0] !== descriptors[base + 12][3:0]) begin
            $error("case %0d step %0d: exponent %0d, expected %0d", c, s, exponent[3:0], descriptors[base + 12][3:0]);
            mismatches++;
          end
          if (out_max_all[15:0] !== descriptors[base + 13][15:0]) begin
            $error("case %0d step %0d: out_max_all %0d, expected %0d", c, s, out_max_all[15:0], descriptors[base + 13][15:0]);
            mismatches++;
          end
          if (out_max_high[15:0] !== descriptors[base + 14][15:0]) begin
            $error("case %0d step %0d: out_max_high %0d, expected %0d", c, s, out_max_high[15:0], descriptors[base + 14][15:0]);
            mismatches++;
          end
          if (descriptors[base + 0][1]) begin
            if (exponent[7:4] !== descriptors[base + 12][7:4]) begin
              $error("case %0d step %0d: second exponent %0d, expected %0d", c, s, exponent[7:4], descriptors[base + 12][7:4]);
              mismatches++;
            end
            if (out_max_all[31:16] !== descriptors[base + 13][31:16]) begin
              $error("case %0d step %0d: second out_max_all %0d, expected %0d", c, s, out_max_all[31:16], descriptors[base + 13][31:16]);
              mismatches++;
            end
            if (out_max_high[31:16] !== descriptors[base + 14][31:16]) begin
              $error("case %0d step %0d: second out_max_high %0d, expected %0d", c, s, out_max_high[31:16], descriptors[base + 14][31:16]);
              mismatches++;
            end
          end
          expected_accesses = descriptors[base + 0][1] ? 96 : 48;
          if ((read_count != expected_accesses) || (write_count != expected_accesses)) begin
            $error("case %0d step %0d: %0d reads and %0d writes, expected %0d of each", c, s, read_count, write_count, expected_accesses);
            mismatches++;
          end
          $display("case %0d step %0d: %0d cycles, exponents %0d %0d", c, s, cycles, exponent[3:0], exponent[7:4]);
        end
      end

      // Done is a pulse, and nothing is requested after it
      @(negedge clk);
      if (done) begin
        $error("case %0d: done longer than one cycle", c);
        mismatches++;
      end
      repeat (4) begin
        if (wb_read || wb_write || hb_write) begin
          $error("case %0d: request after done", c);
          mismatches++;
        end
        @(negedge clk);
      end

      // Every word of every macro
      for (int n = 0; n < BANK_IMAGE; n++) begin
        word = bank_expect[c*BANK_IMAGE + n];
        if (bank_memory[n] !== word) begin
          if (mismatches < 8) begin
            $error("case %0d: bank %0d word %0d is %08h, expected %08h", c, n / 256, n % 256, bank_memory[n], word);
          end
          mismatches++;
        end
      end
      for (int n = 0; n < HISTORY_IMAGE; n++) begin
        word = history_expect[c*HISTORY_IMAGE + n];
        if (history_memory[n] !== word) begin
          if (mismatches < 8) begin
            $error("case %0d: history %0d word %0d is %08h, expected %08h", c, n / 256, n % 256, history_memory[n], word);
          end
          mismatches++;
        end
      end

      $display("case %0d: %0d mismatches", c, mismatches);
      errors += mismatches;
    end

    errors += rule_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d cases", errors, cases);
    end
    $display("PASS: %0d cases", cases);
    $finish;
  end

endmodule
