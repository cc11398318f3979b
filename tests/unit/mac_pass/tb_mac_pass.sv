// ============================================================================
// tb_mac_pass.sv - MAC pass against the reference vectors
// ============================================================================
`timescale 1ns / 1ps

module tb_mac_pass;

  parameter int LANES  = 2;
  parameter int PASSES = 8;

  // Cycles from start to done
  localparam int FILTER_LIMIT = 138;
  localparam int UPDATE_LIMIT = (LANES == 1) ? 266 : 138;

  localparam int BANK_WORDS = 256;
  localparam int IMAGE      = 4 * BANK_WORDS;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         start = 1'b0;
  logic [59:0]  setting = '0;
  logic         done;
  logic [15:0]  y_max;
  logic [15:0]  wc_max;
  logic [15:0]  peak;
  logic [3:0]   wb_read;
  logic [31:0]  wb_read_word;
  logic [127:0] wb_read_data;
  logic [3:0]   wb_write;
  logic [31:0]  wb_write_word;
  logic [127:0] wb_write_data;
  logic         hb_write = 1'b0;
  logic [31:0]  hb_write_word = '0;
  logic [127:0] hb_write_data = '0;
  logic         init_start = 1'b0;
  logic         init_done;

  mac_pass #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .start                (start),
    .slot_k               (setting[59:57]),
    .slot_exponent        (setting[56:25]),
    .error_exponent       (setting[24:21]),
    .constrain_partition  (setting[20:19]),
    .correction_valid     (setting[18]),
    .correction_partition (setting[17:16]),
    .correction_exponent  (setting[15:11]),
    .area_select          (setting[10]),
    .update_enable        (setting[9]),
    .mu                   (setting[8:5]),
    .nmin                 (setting[4:0]),
    .done                 (done),
    .y_max                (y_max),
    .wc_max               (wc_max),
    .peak                 (peak),
    .wb_read              (wb_read),
    .wb_read_word         (wb_read_word),
    .wb_read_data         (wb_read_data),
    .wb_write             (wb_write),
    .wb_write_word        (wb_write_word),
    .wb_write_data        (wb_write_data),
    .hb_write             (hb_write),
    .hb_write_word        (hb_write_word),
    .hb_write_data        (hb_write_data),
    .init_start           (init_start),
    .init_done            (init_done)
  );

  // ==========================================================================
  // Working bank model
  // ==========================================================================
  // Read data is valid 3 cycles after the request, and a write lands
  // 2 cycles after it, as in the working banks.
  logic [31:0]  banks [IMAGE];
  int           written [IMAGE];
  logic [3:0]   read_staged;
  logic [31:0]  read_word_staged;
  logic [127:0] read_macro;
  logic [3:0]   write_staged;
  logic [31:0]  write_word_staged;
  logic [127:0] write_data_staged;
  logic [3:0]   read_before = '0;
  logic [3:0]   write_before = '0;
  int           port_faults = 0;

  always @(posedge clk) begin
    read_staged       <= wb_read;
    read_word_staged  <= wb_read_word;
    write_staged      <= wb_write;
    write_word_staged <= wb_write_word;
    write_data_staged <= wb_write_data;
    for (int bank = 0; bank < 4; bank++) begin
      if (read_staged[bank]) begin
        read_macro[32*bank +: 32] <= banks[BANK_WORDS * bank + int'(read_word_staged[8*bank +: 8])];
      end
      if (write_staged[bank]) begin
        banks[BANK_WORDS * bank + int'(write_word_staged[8*bank +: 8])] <= write_data_staged[32*bank +: 32];
        written[BANK_WORDS * bank + int'(write_word_staged[8*bank +: 8])] <= written[BANK_WORDS * bank + int'(write_word_staged[8*bank +: 8])] + 1;
      end
    end
    wb_read_data <= read_macro;
  end

  // every bank port is left free in at least one cycle of two
  always @(posedge clk) begin
    read_before  <= wb_read;
    write_before <= wb_write;
    if ((read_before & wb_read) != '0 || (write_before & wb_write) != '0) begin
      port_faults <= port_faults + 1;
      $error("bank port busy in two consecutive cycles at %0t", $time);
    end
  end

  // ==========================================================================
  // Coefficient macro use
  // ==========================================================================
  // A pass reads each macro in one cycle parity and writes it in the other,
  // and a filter-only pass writes none.
  int         pass_cycle = 0;
  int         coef_writes = 0;
  logic [1:0] coef_read_parity  [4];
  logic [1:0] coef_write_parity [4];

  always @(posedge clk) begin
    if (start) begin
      pass_cycle  = 0;
      coef_writes = 0;
      for (int partition = 0; partition < 4; partition++) begin
        coef_read_parity[partition]  = '0;
        coef_write_parity[partition] = '0;
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      if (dut.u_coef.read_enable[partition]) begin
        coef_read_parity[partition][pass_cycle % 2] = 1'b1;
      end
      if (dut.u_coef.write_enable[partition]) begin
        coef_write_parity[partition][pass_cycle % 2] = 1'b1;
        coef_writes++;
      end
    end
    pass_cycle++;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string        folder;
  logic [63:0]  settings     [PASSES];
  logic [159:0] history      [PASSES * 128];
  logic [63:0]  coef_before  [PASSES * 256];
  logic [63:0]  coef_after   [PASSES * 256];
  logic [31:0]  banks_before [PASSES * IMAGE];
  logic [31:0]  banks_after  [PASSES * IMAGE];
  logic [0:0]   banks_mask   [PASSES * IMAGE];
  logic [47:0]  results      [PASSES];

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/history.hex"}, history);
    $readmemh({folder, "/coef_before.hex"}, coef_before);
    $readmemh({folder, "/coef_after.hex"}, coef_after);
    $readmemh({folder, "/banks_before.hex"}, banks_before);
    $readmemh({folder, "/banks_after.hex"}, banks_after);
    $readmemh({folder, "/banks_mask.hex"}, banks_mask);
    $readmemh({folder, "/results.hex"}, results);
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================
  task automatic coef_put(input int partition, input int word, input logic [63:0] value);
    case (partition)
      0: dut.u_coef.u_cb0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      1: dut.u_coef.u_cb1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      2: dut.u_coef.u_cb2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      default: dut.u_coef.u_cb3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    endcase
  endtask

  function automatic logic [63:0] coef_get(input int partition, input int word);
    case (partition)
      0: return dut.u_coef.u_cb0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return dut.u_coef.u_cb1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return dut.u_coef.u_cb2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_coef.u_cb3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic history_put(input int macro, input int word, input logic [31:0] value);
    if (macro == 0) begin
      dut.u_history.u_hb0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
    end else begin
      dut.u_history.u_hb1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = value;
    end
  endtask

  function automatic logic [31:0] history_get(input int macro, input int word);
    if (macro == 0) begin
      return dut.u_history.u_hb0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
    end
    return dut.u_history.u_hb1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;
  int passed = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  task automatic check_init();
    int dirty;
    dirty = 0;
    for (int word = 0; word < 64; word++) begin
      for (int partition = 0; partition < 4; partition++) begin
        if (coef_get(partition, word) != '0) begin
          dirty++;
        end
      end
    end
    for (int word = 0; word < 256; word++) begin
      if (history_get(0, word) != '0 || history_get(1, word) != '0) begin
        dirty++;
      end
    end
    if (dirty != 0) begin
      fail($sformatf("init left %0d macro words uncleared", dirty));
    end
  endtask

  task automatic run_pass(input int index);
    int cycles;
    int errors;
    int limit;
    string kind;
    logic [47:0] expected;

    // history through the transform's write port
    for (int line = 0; line < 128; line++) begin
      @(negedge clk);
      hb_write      = 1'b1;
      hb_write_word = history[128 * index + line][159:128];
      hb_write_data = history[128 * index + line][127:0];
    end
    @(negedge clk);
    hb_write = 1'b0;

    // coefficients, equal to the last pass's result where the set is kept
    for (int word = 0; word < 64; word++) begin
      for (int partition = 0; partition < 4; partition++) begin
        coef_put(partition, word, coef_before[256 * index + 64 * partition + word]);
      end
    end

    // working bank image
    for (int word = 0; word < IMAGE; word++) begin
      banks[word]   = banks_before[IMAGE * index + word];
      written[word] = 0;
    end

    repeat (3) @(negedge clk);
    setting = settings[index][59:0];
    if (setting[9]) begin
      kind  = "update";
      limit = UPDATE_LIMIT;
    end else begin
      kind  = "filter-only";
      limit = FILTER_LIMIT;
    end
    start   = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * UPDATE_LIMIT) begin
        fail($sformatf("pass %0d: no done", index));
        return;
      end
    end
    expected = results[index];
    if (y_max != expected[47:32] || wc_max != expected[31:16] || peak != expected[15:0]) begin
      fail($sformatf("pass %0d: y_max %0d wc_max %0d peak %0d, expected %0d %0d %0d", index,
                     y_max, wc_max, peak, expected[47:32], expected[31:16], expected[15:0]));
    end
    if (cycles > limit) begin
      fail($sformatf("pass %0d: %0d cycles from start to done, limit %0d", index, cycles, limit));
    end
    repeat (4) @(negedge clk);

    errors = 0;
    for (int partition = 0; partition < 4; partition++) begin
      if ((coef_read_parity[partition] & coef_write_parity[partition]) != '0) begin
        errors++;
        fail($sformatf("pass %0d: W(%0d) read and written in the same cycle parity", index, partition));
      end
    end
    if (!setting[9] && coef_writes != 0) begin
      errors++;
      fail($sformatf("pass %0d: %0d coefficient writes in a filter-only pass", index, coef_writes));
    end
    for (int word = 0; word < IMAGE; word++) begin
      if (banks[word] != banks_after[IMAGE * index + word]) begin
        errors++;
        if (errors <= 5) begin
          fail($sformatf("pass %0d: bank %0d word %0d = %08h, expected %08h", index, word / BANK_WORDS,
                         word % BANK_WORDS, banks[word], banks_after[IMAGE * index + word]));
        end
      end
      if (written[word] != int'(banks_mask[IMAGE * index + word])) begin
        errors++;
        if (errors <= 5) begin
          fail($sformatf("pass %0d: bank %0d word %0d written %0d times", index, word / BANK_WORDS,
                         word % BANK_WORDS, written[word]));
        end
      end
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int word = 0; word < 64; word++) begin
        if (coef_get(partition, word) != coef_after[256 * index + 64 * partition + word]) begin
          errors++;
          if (errors <= 5) begin
            fail($sformatf("pass %0d: W(%0d)(%0d) = %016h, expected %016h", index, partition, word,
                           coef_get(partition, word), coef_after[256 * index + 64 * partition + word]));
          end
        end
      end
    end
    if (errors == 0 && y_max == expected[47:32] && wc_max == expected[31:16] && peak == expected[15:0]
        && cycles <= limit) begin
      passed++;
    end
    $display("pass %0d: %s, %0d cycles (limit %0d), y_max %0d wc_max %0d peak %0d, %0d mismatches", index,
             kind, cycles, limit, y_max, wc_max, peak, errors);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // init over a dirty start state
    for (int word = 0; word < 64; word++) begin
      for (int partition = 0; partition < 4; partition++) begin
        coef_put(partition, word, 64'hdead_beef_0bad_f00d ^ 64'(word * 4 + partition));
      end
    end
    for (int word = 0; word < 256; word++) begin
      history_put(0, word, 32'hcafe_0000 | 32'(word));
      history_put(1, word, 32'hface_0000 | 32'(word));
    end
    @(negedge clk);
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    begin
      int cycles;
      cycles = 1;
      while (!init_done) begin
        @(negedge clk);
        cycles++;
      end
      $display("init: %0d cycles", cycles);
    end
    @(negedge clk);
    check_init();

    for (int index = 0; index < PASSES; index++) begin
      run_pass(index);
    end

    if (port_faults != 0) begin
      fail($sformatf("%0d bank port faults", port_faults));
    end
    $display("lanes %0d, %0d passes", LANES, PASSES);
    $display("mac_pass: %0d passed, %0d failed", passed, PASSES - passed);
    if (failures != 0) begin
      $fatal(1, "%0d failures", failures);
    end
    $finish;
  end

endmodule
