# ============================================================================
# fault_injector.py - fault injector source for the self-test harness
# ============================================================================
"""Writes the harness top: the bench as tb, and beside it one injector for
each macro, which reaches the kit model's array by hierarchical reference.
The plusargs of a run choose the macro and the fault."""

# Macro instances under the bench's dut
MACRO_PATHS = {
    "WB0": "u_core.u_banks.u_wb0.u_macro",
    "WB1": "u_core.u_banks.u_wb1.u_macro",
    "WB2": "u_core.u_banks.u_wb2.u_macro",
    "WB3": "u_core.u_banks.u_wb3.u_macro",
    "HB0": "u_core.u_pass.u_history.u_hb0.u_macro",
    "HB1": "u_core.u_pass.u_history.u_hb1.u_macro",
    "CB0": "u_core.u_pass.u_coef.u_cb0.u_macro",
    "CB1": "u_core.u_pass.u_coef.u_cb1.u_macro",
    "CB2": "u_core.u_pass.u_coef.u_cb2.u_macro",
    "CB3": "u_core.u_pass.u_coef.u_cb3.u_macro",
}

HEADER = """\
// ============================================================================
// mbist_harness.sv - bench with a fault injector at every macro
// ============================================================================
`timescale 1ns/1ps

module mbist_harness;

  triangulum_tb tb ();

  // Fault of this run
  string fault_kind      = "none";
  int    fault_macro     = -1;
  int    fault_address   = 0;
  int    fault_bit       = 0;
  int    fault_value     = 0;
  int    fault_other     = 0;
  int    fault_other_bit = 0;
  int    fault_direction = 1;
  int    fault_invert    = 0;
  int    fault_hits      = 0;

  initial begin
    void'($value$plusargs("fault_kind=%s", fault_kind));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("fault_other=%d", fault_other));
    void'($value$plusargs("fault_other_bit=%d", fault_other_bit));
    void'($value$plusargs("fault_direction=%d", fault_direction));
    void'($value$plusargs("fault_invert=%d", fault_invert));
  end

  final
    $display("MBIST FAULT %s macro %0d, %0d hits", fault_kind, fault_macro, fault_hits);
"""

# A write lands in the array at the port's rising edge, so the injector
# acts at the falling edge, before the next access reads the cell. The
# decoder fault copies the write of one address into another at the same
# edge, as a second selected word line would.
TWO_PORT = """\
  // {name}
  logic       {tag}_aggressor = 1'bx;
  bit         {tag}_pending_a  = 1'b0;
  bit         {tag}_pending_b  = 1'b0;

  always @(posedge {core}.A_CLK_MUX)
    if (fault_macro == {index} && {core}.A_MEN_MUX === 1'b1 && {core}.A_WEN_MUX === 1'b1 &&
        {core}.A_ADDR_MUX == fault_address) begin
      if (fault_kind == "decoder") begin
        {core}.mem_arr[fault_other] <= ({core}.mem_arr[fault_other] & ~{core}.A_BM_MUX) |
                                       ({core}.A_DIN_MUX & {core}.A_BM_MUX);
        fault_hits++;
      end
      if (fault_kind == "stuck_a")
        {tag}_pending_a = 1'b1;
    end

  always @(posedge {core}.B_CLK_MUX)
    if (fault_macro == {index} && {core}.B_MEN_MUX === 1'b1 && {core}.B_WEN_MUX === 1'b1 &&
        {core}.B_ADDR_MUX == fault_address) begin
      if (fault_kind == "decoder") begin
        {core}.mem_arr[fault_other] <= ({core}.mem_arr[fault_other] & ~{core}.B_BM_MUX) |
                                       ({core}.B_DIN_MUX & {core}.B_BM_MUX);
        fault_hits++;
      end
      if (fault_kind == "stuck_b")
        {tag}_pending_b = 1'b1;
    end

  always @(negedge {core}.A_CLK_MUX or negedge {core}.B_CLK_MUX)
    if (fault_macro == {index}) begin
      if (fault_kind == "stuck" && {core}.mem_arr[fault_address][fault_bit] !== fault_value[0]) begin
        {core}.mem_arr[fault_address][fault_bit] = fault_value[0];
        fault_hits++;
      end
      if (fault_kind == "stuck_a" && {tag}_pending_a) begin
        {core}.mem_arr[fault_address][fault_bit] = fault_value[0];
        {tag}_pending_a = 1'b0;
        fault_hits++;
      end
      if (fault_kind == "stuck_b" && {tag}_pending_b) begin
        {core}.mem_arr[fault_address][fault_bit] = fault_value[0];
        {tag}_pending_b = 1'b0;
        fault_hits++;
      end
      if (fault_kind == "coupling") begin
        if (!$isunknown({tag}_aggressor) && !$isunknown({core}.mem_arr[fault_address][fault_bit]) &&
            {core}.mem_arr[fault_address][fault_bit] !== {tag}_aggressor &&
            {core}.mem_arr[fault_address][fault_bit] === fault_direction[0]) begin
          if (fault_invert != 0)
            {core}.mem_arr[fault_other][fault_other_bit] = ~{core}.mem_arr[fault_other][fault_other_bit];
          else
            {core}.mem_arr[fault_other][fault_other_bit] = fault_value[0];
          fault_hits++;
        end
        {tag}_aggressor = {core}.mem_arr[fault_address][fault_bit];
      end
    end
"""

ONE_PORT = """\
  // {name}
  logic       {tag}_aggressor = 1'bx;
  bit         {tag}_pending   = 1'b0;

  always @(posedge {core}.CLK_MUX)
    if (fault_macro == {index} && {core}.MEN_MUX === 1'b1 && {core}.WEN_MUX === 1'b1 &&
        {core}.ADDR_MUX == fault_address) begin
      if (fault_kind == "decoder") begin
        {core}.memory[fault_other] <= ({core}.memory[fault_other] & ~{core}.BM_MUX) |
                                      ({core}.DIN_MUX & {core}.BM_MUX);
        fault_hits++;
      end
      if (fault_kind == "stuck_a")
        {tag}_pending = 1'b1;
    end

  always @(negedge {core}.CLK_MUX)
    if (fault_macro == {index}) begin
      if (fault_kind == "stuck" && {core}.memory[fault_address][fault_bit] !== fault_value[0]) begin
        {core}.memory[fault_address][fault_bit] = fault_value[0];
        fault_hits++;
      end
      if (fault_kind == "stuck_a" && {tag}_pending) begin
        {core}.memory[fault_address][fault_bit] = fault_value[0];
        {tag}_pending = 1'b0;
        fault_hits++;
      end
      if (fault_kind == "coupling") begin
        if (!$isunknown({tag}_aggressor) && !$isunknown({core}.memory[fault_address][fault_bit]) &&
            {core}.memory[fault_address][fault_bit] !== {tag}_aggressor &&
            {core}.memory[fault_address][fault_bit] === fault_direction[0]) begin
          if (fault_invert != 0)
            {core}.memory[fault_other][fault_other_bit] = ~{core}.memory[fault_other][fault_other_bit];
          else
            {core}.memory[fault_other][fault_other_bit] = fault_value[0];
          fault_hits++;
        end
        {tag}_aggressor = {core}.memory[fault_address][fault_bit];
      end
    end
"""


# A pulse holds scan_mode at 1 from 0.5 ns after a falling edge of clk_core
# for 0.5 ns, with scan_clk held at 0, so the core clock stays low and no
# register sees it. It comes only while every BIST_EN pin is 1, as a scan
# shift could leave the enable registers, and every pin must then read 0.
SCAN_PULSE = """\
  // Scan mode pulses
  int scan_pulses = 0;
  int scan_done   = 0;
  int scan_high   = 0;
  int scan_cycles = 0;
  wire [{count}:0] bist_select_pins = {{{pins}}};

  initial void'($value$plusargs("scan_pulses=%d", scan_pulses));

  always @(negedge tb.dut.clk_core)
    if (scan_done < scan_pulses && (&bist_select_pins)) begin
      scan_cycles++;
      if (scan_cycles % 1500 == 0) begin
        #0.5;
        force tb.dut.scan_clk = 1'b0;
        force tb.dut.scan_mode = 1'b1;
        #0.5;
        scan_high += $countones(bist_select_pins);
        release tb.dut.scan_mode;
        release tb.dut.scan_clk;
        scan_done++;
      end
    end

  final
    $display("MBIST SCAN %0d %0d", scan_done, scan_high);
"""


def injector_source(macros, paths=None):
    """macros: the model's table (name, MACROS bit, two-port, ...)."""
    paths = paths or MACRO_PATHS
    parts = [HEADER]
    pins = []
    for name, index, two_port, *_ in macros:
        macro = "tb.dut.%s" % paths[name]
        core = "%s.%s" % (macro, "i_SRAM_2P_behavioral_bm_bist" if two_port else "i_SRAM_1P_behavioral_bm_bist")
        template = TWO_PORT if two_port else ONE_PORT
        parts.append(template.format(name=name, tag=name.lower(), core=core, index=index))
        pins += [f"{macro}.A_BIST_EN"] + ([f"{macro}.B_BIST_EN"] if two_port else [])
    parts.append(SCAN_PULSE.format(count=len(pins) - 1, pins=", ".join(pins)))
    parts.append("endmodule\n")
    return "\n".join(parts)
