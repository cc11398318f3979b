// ============================================================================
// sample_queue.sv - four-entry queue of sample writes
// ============================================================================
module sample_queue #(
  parameter int WIDTH = 43
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic [2:0]           pop_count,
  output logic [4*WIDTH-1:0]   entries,
  output logic [2:0]           count
);

  logic [WIDTH-1:0] entry [4];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer + pop_count[1:0];
      count        <= count + {2'd0, push} - pop_count;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  // Entries from the oldest on
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entries[WIDTH*index +: WIDTH] = entry[read_pointer + 2'(index)];
    end
  end

  // Checks
  queue_never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n || clear) !(push && count - pop_count == 3'd4)
  );

  queue_pops_only_entries : assert property (
    @(posedge clk) disable iff (!rst_n || clear) pop_count <= count
  );

endmodule
