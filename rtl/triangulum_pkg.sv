// ============================================================================
// triangulum_pkg.sv - shared widths and constants
// ============================================================================
package triangulum_pkg;

  // Sample and transform formats
  localparam int SAMPLE_W   = 16;
  localparam int COEF_W     = 24;
  localparam int TWIDDLE_W  = 16;
  localparam int TWIDDLE_FRAC = 14;
  localparam int POINTS     = 64;
  localparam int BLOCK_LEN  = 32;
  localparam int PARTITIONS = 4;
  localparam int SLOT_CYCLES = 14;
  localparam int BLOCK_CYCLES = 448;

  // Block floating point
  localparam int BFP_HEADROOM = 12;
  localparam int EXP_W      = 4;

  // Macro geometry
  localparam int WB_ADDR_W  = 8;
  localparam int WB_DATA_W  = 32;
  localparam int HB_ADDR_W  = 8;
  localparam int CB_ADDR_W  = 6;
  localparam int CB_DATA_W  = 64;

  // Filter and update scaling
  localparam int FILTER_ALIGN = 22;
  localparam int Y_ROUND_SHIFT = 4;
  localparam int GRAD_OFFSET = 5;
  localparam int WC_SHIFT    = 8;
  localparam int CORR_OFFSET = 2;
  localparam int POWER_SHIFT = 16;
  localparam int POWER_SMOOTH = 3;

  // Ring
  localparam int RING_PACKET_LEN = 17;
  localparam int RING_STATUS_BYTE = 12;

  // Working bank areas, word base of each 16-word area
  localparam int AREA_XWORK = 0;
  localparam int AREA_C     = 1;
  localparam int AREA_E     = 2;
  localparam int AREA_P     = 3;
  localparam int AREA_Y0    = 4;
  localparam int AREA_Y1    = 5;
  localparam int AREA_WC0   = 6;
  localparam int AREA_WC1   = 7;
  localparam int REF_HALF_BASE = 128;
  localparam int ERR_HALF_BASE = 152;

  // Working bank rotations
  localparam int ROT_E  = 0;
  localparam int ROT_C  = 1;
  localparam int ROT_P  = 2;
  localparam int ROT_Y  = 0;
  localparam int ROT_WC = 1;
  localparam int ROT_ERR = 0;

  // Base-4 digit reversal of a 6-bit frame position
  function automatic logic [5:0] digitrev4(input logic [5:0] position);
    return {position[1:0], position[3:2], position[5:4]};
  endfunction

  // Base-4 digit sum modulo 4
  function automatic logic [1:0] digitsum4(input logic [5:0] position);
    return position[1:0] + position[3:2] + position[5:4];
  endfunction

  // Working bank of a frame position
  function automatic logic [1:0] wb_bank(input logic [5:0] position, input logic [1:0] rotation);
    return digitsum4(position) + rotation;
  endfunction

  // Word of a frame position within its area
  function automatic logic [7:0] wb_word(input logic [3:0] area, input logic [5:0] position);
    return {area, position[5:2]};
  endfunction

  // History unit (macro and port) of a slot and bin position
  function automatic logic [1:0] hb_unit(input logic [2:0] slot, input logic [5:0] position);
    return slot[1:0] + position[1:0];
  endfunction

  // History word within its macro
  function automatic logic [7:0] hb_word(input logic [2:0] slot, input logic [5:0] position);
    return {slot, position[5:2], slot[0] ^ position[0]};
  endfunction

endpackage
