// ============================================================================
// history_banks.sv - reference spectrum history, two two-port macros
// ============================================================================
module history_banks (
  input  logic         clk,
  input  logic         rst_n,

  // Init clear
  input  logic         clear,
  input  logic [6:0]   clear_word,

  // Pass reads, per unit
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_word,

  // Transform writes, per unit
  input  logic         write_enable,
  input  logic [31:0]  write_word,
  input  logic [127:0] write_data,

  // Registered read data, per unit
  output logic [127:0] read_data
);

  // Unit u is macro HB(u/2), port A for even u and port B for odd u.

  // ==========================================================================
  // Macro input registers
  // ==========================================================================
  // All four ports take the same write enable. Each macro has one register
  // of it, which both of its ports read. The two registers are equal and are
  // kept apart because the macros are placed far apart.
  logic [3:0]  port_enable;
  (* keep *)
  logic [1:0]  port_write;
  logic [7:0]  port_address [4];
  logic [31:0] port_data    [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write  <= '0;
    end else begin
      port_enable <= {4{clear | write_enable}} | read_enable;
      port_write  <= {2{clear | write_enable}};
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    always_ff @(posedge clk) begin
      if (clear) begin
        port_address[unit] <= {clear_word, 1'(unit % 2)};
        port_data[unit]    <= '0;
      end else if (write_enable) begin
        port_address[unit] <= write_word[8*unit +: 8];
        port_data[unit]    <= write_data[32*unit +: 32];
      end else begin
        port_address[unit] <= read_word[8*unit +: 8];
        port_data[unit]    <= '0;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [31:0] macro_data [4];

  sram_2p_256x32 u_hb0 (
    .clk          (clk),
    .a_enable     (port_enable[0]),
    .a_write      (port_write[0]),
    .a_address    (port_address[0]),
    .a_write_data (port_data[0]),
    .a_read_data  (macro_data[0]),
    .b_enable     (port_enable[1]),
    .b_write      (port_write[0]),
    .b_address    (port_address[1]),
    .b_write_data (port_data[1]),
    .b_read_data  (macro_data[1])
  );

  sram_2p_256x32 u_hb1 (
    .clk          (clk),
    .a_enable     (port_enable[2]),
    .a_write      (port_write[1]),
    .a_address    (port_address[2]),
    .a_write_data (port_data[2]),
    .a_read_data  (macro_data[2]),
    .b_enable     (port_enable[3]),
    .b_write      (port_write[1]),
    .b_address    (port_address[3]),
    .b_write_data (port_data[3]),
    .b_read_data  (macro_data[3])
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      read_data[32*unit +: 32] <= macro_data[unit];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_no_read_during_write : assert property (@(posedge clk) disable iff (!rst_n) (clear | write_enable) |-> read_enable == '0);

endmodule
