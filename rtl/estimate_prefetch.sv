// ============================================================================
// estimate_prefetch.sv - estimates of the next two received samples
// ============================================================================
module estimate_prefetch
  import triangulum_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // Estimate frames from the sequencer
  input  logic         y_done,
  input  logic         y_area,
  input  logic [7:0]   y_exponent,

  // Sample path side
  input  logic         take,
  output logic [31:0]  estimate,

  // Port A reads, one per slot
  input  logic [3:0]   bank_free,
  output logic [1:0]   read_issue,
  output logic [3:0]   read_bank,
  output logic [15:0]  read_word,
  input  logic [127:0] read_data
);

  // ==========================================================================
  // Scaling of an IFFT output to a sample
  // ==========================================================================
  function automatic logic [15:0] to_sample(input logic [15:0] value, input logic [3:0] exponent);
    logic signed [32:0] wide;
    wide = 33'(signed'(value)) <<< exponent;
    wide = wide + 33'sd1;
    wide = wide >>> 1;
    if (wide > 33'sd32767) begin
      return 16'h7fff;
    end else if (wide < -33'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  // ==========================================================================
  // Fetch positions
  // ==========================================================================
  logic [4:0] fetch_position;
  logic       fetch_area;
  logic [1:0] fetch_block;
  logic [4:0] second_position;
  logic       second_area;
  logic [1:0] second_block;
  logic [4:0] third_position;
  logic       third_area;
  logic [1:0] third_block;
  logic [1:0] y_ready;

  // The block count stops at 2, because only blocks 0 and 1 after an init use a zero estimate
  always_comb begin
    second_position = fetch_position + 5'd1;
    second_area     = fetch_area;
    second_block    = fetch_block;
    if (fetch_position == 5'd31) begin
      second_area  = !fetch_area;
      second_block = (fetch_block == 2'd2) ? 2'd2 : fetch_block + 2'd1;
    end
    third_position = second_position + 5'd1;
    third_area     = second_area;
    third_block    = second_block;
    if (second_position == 5'd31) begin
      third_area  = !second_area;
      third_block = (second_block == 2'd2) ? 2'd2 : second_block + 2'd1;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic [4:0]  candidate_position [2];
  logic [1:0]  candidate_area;
  logic [1:0]  candidate_zero;
  logic [1:0]  candidate_slot;
  logic [1:0]  candidate_ready;
  logic [1:0]  issue;
  logic        issue_pointer;
  logic        take_pointer;
  logic [1:0]  slot_reserved;
  logic [1:0]  slot_filled;
  logic [1:0]  slot_bank [2];
  logic        slot_area [2];
  logic [31:0] slot_value [2];
  logic [2:0]  pending [2];

  assign candidate_position[0] = fetch_position;
  assign candidate_position[1] = second_position;
  assign candidate_area        = {second_area, fetch_area};
  assign candidate_zero        = {second_block != 2'd2, fetch_block != 2'd2};
  assign candidate_slot        = {!issue_pointer, issue_pointer};

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      logic [5:0] stored;
      stored                  = digitrev4({1'b1, candidate_position[index]});
      read_bank[2*index +: 2] = wb_bank(stored, 2'(ROT_Y));
      read_word[8*index +: 8] = wb_word(candidate_area[index] ? 4'(AREA_Y1) : 4'(AREA_Y0), stored);
      candidate_ready[index]  = !slot_reserved[candidate_slot[index]] &&
                                (candidate_zero[index] ||
                                 (y_ready[candidate_area[index]] && bank_free[read_bank[2*index +: 2]]));
    end
  end

  // Slots fill in order. Consecutive samples lie in different banks, so both can read at once.
  assign issue[0]      = candidate_ready[0];
  assign issue[1]      = candidate_ready[0] && candidate_ready[1];
  assign read_issue[0] = issue[0] && !candidate_zero[0];
  assign read_issue[1] = issue[1] && !candidate_zero[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_position <= '0;
      fetch_area     <= 1'b0;
      fetch_block    <= '0;
    end else if (clear) begin
      fetch_position <= '0;
      fetch_area     <= 1'b0;
      fetch_block    <= '0;
    end else if (issue[1]) begin
      fetch_position <= third_position;
      fetch_area     <= third_area;
      fetch_block    <= third_block;
    end else if (issue[0]) begin
      fetch_position <= second_position;
      fetch_area     <= second_area;
      fetch_block    <= second_block;
    end
  end

  // An area is ready from the end of its IFFT until its last estimate is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_ready <= '0;
    end else if (clear) begin
      y_ready <= '0;
    end else begin
      for (int area = 0; area < 2; area++) begin
        if (y_done && y_area == 1'(area)) begin
          y_ready[area] <= 1'b1;
        end else begin
          for (int index = 0; index < 2; index++) begin
            if (read_issue[index] && candidate_area[index] == 1'(area) && candidate_position[index] == 5'd31) begin
              y_ready[area] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_reserved <= '0;
      slot_filled   <= '0;
      issue_pointer <= 1'b0;
      take_pointer  <= 1'b0;
      pending[0]    <= '0;
      pending[1]    <= '0;
    end else if (clear) begin
      slot_reserved <= '0;
      slot_filled   <= '0;
      issue_pointer <= 1'b0;
      take_pointer  <= 1'b0;
      pending[0]    <= '0;
      pending[1]    <= '0;
    end else begin
      pending[0] <= {pending[0][1:0], 1'b0};
      pending[1] <= {pending[1][1:0], 1'b0};
      for (int index = 0; index < 2; index++) begin
        if (issue[index]) begin
          slot_reserved[candidate_slot[index]] <= 1'b1;
          slot_filled[candidate_slot[index]]   <= candidate_zero[index];
          pending[candidate_slot[index]][0]    <= read_issue[index];
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (pending[slot][2]) begin
          slot_filled[slot] <= 1'b1;
        end
      end
      if (issue[0] != issue[1]) begin
        issue_pointer <= !issue_pointer;
      end
      if (take) begin
        slot_reserved[take_pointer] <= 1'b0;
        slot_filled[take_pointer]   <= 1'b0;
        take_pointer                <= !take_pointer;
      end
    end
  end

  // Read data arrives three cycles after the request
  logic [31:0] arrival [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [31:0] word;
      logic [3:0]  exponent;
      word          = read_data[32*slot_bank[slot] +: 32];
      exponent      = slot_area[slot] ? y_exponent[7:4] : y_exponent[3:0];
      arrival[slot] = {to_sample(word[31:16], exponent), to_sample(word[15:0], exponent)};
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (issue[index]) begin
        slot_bank[candidate_slot[index]] <= read_bank[2*index +: 2];
        slot_area[candidate_slot[index]] <= candidate_area[index];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (issue[0] && candidate_zero[0] && candidate_slot[0] == 1'(slot)) begin
        slot_value[slot] <= '0;
      end else if (issue[1] && candidate_zero[1] && candidate_slot[1] == 1'(slot)) begin
        slot_value[slot] <= '0;
      end else if (pending[slot][2]) begin
        slot_value[slot] <= arrival[slot];
      end
    end
  end

  assign estimate = slot_value[take_pointer];

  // Checks
  estimate_ready_when_taken : assert property (
    @(posedge clk) disable iff (!rst_n || clear) !(take && !slot_filled[take_pointer])
  );

  reads_in_different_banks : assert property (
    @(posedge clk) disable iff (!rst_n || clear) !(&read_issue && read_bank[1:0] == read_bank[3:2])
  );

endmodule
