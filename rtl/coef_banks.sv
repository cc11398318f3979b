// ============================================================================
// coef_banks.sv - partition coefficients, four single-port macros
// ============================================================================
module coef_banks (
  input  logic         clk,
  input  logic         rst_n,

  // Init clear
  input  logic         clear,
  input  logic [5:0]   clear_word,

  // Reads and write-backs, per partition
  input  logic [3:0]   read_enable,
  input  logic [23:0]  read_word,
  input  logic [3:0]   write_enable,
  input  logic [23:0]  write_word,
  input  logic [191:0] write_data,

  // Registered read data, per partition
  output logic [191:0] read_data
);

  // ==========================================================================
  // Macro input registers
  // ==========================================================================
  logic [3:0]  port_enable;
  logic [3:0]  port_write;
  logic [5:0]  port_address [4];
  logic [47:0] port_data    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= '0;
    end else begin
      port_enable <= {4{clear}} | write_enable | read_enable;
      port_write  <= {4{clear}} | write_enable;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    always_ff @(posedge clk) begin
      if (clear) begin
        port_address[partition] <= clear_word;
        port_data[partition]    <= '0;
      end else if (write_enable[partition]) begin
        port_address[partition] <= write_word[6*partition +: 6];
        port_data[partition]    <= write_data[48*partition +: 48];
      end else begin
        port_address[partition] <= read_word[6*partition +: 6];
        port_data[partition]    <= '0;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Bits 63:48 are written as zero and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_data [4];
  /* verilator lint_on UNUSEDSIGNAL */

  sram_1p_64x64 u_cb0 (
    .clk        (clk),
    .enable     (port_enable[0]),
    .write      (port_write[0]),
    .address    (port_address[0]),
    .write_data ({16'd0, port_data[0]}),
    .read_data  (macro_data[0])
  );

  sram_1p_64x64 u_cb1 (
    .clk        (clk),
    .enable     (port_enable[1]),
    .write      (port_write[1]),
    .address    (port_address[1]),
    .write_data ({16'd0, port_data[1]}),
    .read_data  (macro_data[1])
  );

  sram_1p_64x64 u_cb2 (
    .clk        (clk),
    .enable     (port_enable[2]),
    .write      (port_write[2]),
    .address    (port_address[2]),
    .write_data ({16'd0, port_data[2]}),
    .read_data  (macro_data[2])
  );

  sram_1p_64x64 u_cb3 (
    .clk        (clk),
    .enable     (port_enable[3]),
    .write      (port_write[3]),
    .address    (port_address[3]),
    .write_data ({16'd0, port_data[3]}),
    .read_data  (macro_data[3])
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      read_data[48*partition +: 48] <= macro_data[partition][47:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_single_access : assert property (@(posedge clk) disable iff (!rst_n) (read_enable & write_enable) == '0);

endmodule
