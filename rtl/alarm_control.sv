// ============================================================================
// alarm_control.sv - gain alarm from stops, inits and PEAK
// ============================================================================
module alarm_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        running,
  input  logic        valid_block,
  input  logic        pass_done,
  input  logic [15:0] peak,
  input  logic [15:0] margin,
  input  logic [7:0]  alarm_hold,
  output logic        gain_alarm
);

  // ==========================================================================
  // Hold after stop and init
  // ==========================================================================
  // The hold compares the count of valid blocks with ALARM_HOLD as it is
  // now, so raising ALARM_HOLD after the release holds the alarm again.
  logic [7:0] count;
  logic [7:0] count_next;
  logic       holding_next;

  always_comb begin
    count_next = count;
    if (~running) begin
      count_next = 8'd0;
    end else if (valid_block & (count != 8'hFF)) begin
      count_next = count + 8'd1;
    end
  end

  assign holding_next = stop | ~running | (count_next < alarm_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else begin
      count <= count_next;
    end
  end

  // ==========================================================================
  // Peak against margin
  // ==========================================================================
  // PEAK is compared one cycle after pass_done, so it is read after its
  // update whichever edge the core updates it on.
  logic pass_seen;
  logic peak_high;
  logic peak_high_next;

  assign peak_high_next = pass_seen ? (peak >= margin) : peak_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_seen <= 1'b0;
      peak_high <= 1'b0;
    end else begin
      pass_seen <= pass_done;
      peak_high <= peak_high_next;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_alarm <= 1'b1;
    end else begin
      gain_alarm <= holding_next | peak_high_next;
    end
  end

endmodule
