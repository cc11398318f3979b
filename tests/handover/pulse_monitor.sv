// ============================================================================
// pulse_monitor.sv - shortest high and low phase of a clock
// ============================================================================
`timescale 1ns/1ps

module pulse_monitor (
  input logic clock,
  input logic enable
);

  realtime last_edge;
  realtime shortest_high = 1.0e9;
  realtime shortest_low  = 1.0e9;
  int      unknown       = 0;
  bit      edge_seen     = 1'b0;

  // A phase counts only when both of its edges fall inside the window.
  always @(clock) begin
    if (!enable) begin
      edge_seen = 1'b0;
    end else if (clock !== 1'b0 && clock !== 1'b1) begin
      unknown++;
      edge_seen = 1'b0;
    end else begin
      if (edge_seen && clock === 1'b1 && $realtime - last_edge < shortest_low) begin
        shortest_low = $realtime - last_edge;
      end
      if (edge_seen && clock === 1'b0 && $realtime - last_edge < shortest_high) begin
        shortest_high = $realtime - last_edge;
      end
      edge_seen = 1'b1;
      last_edge = $realtime;
    end
  end

endmodule
