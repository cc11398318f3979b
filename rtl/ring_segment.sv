// ============================================================================
// ring_segment.sv - ring node and request side of the handshake
// ============================================================================
module ring_segment #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,

  // Handshake into the core
  output logic        request,
  output logic [7:0]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  import triangulum_pkg::*;

  localparam logic [4:0] LAST_BYTE        = 5'(RING_PACKET_LEN - 1);
  localparam logic [4:0] STATUS_BYTE      = 5'(RING_STATUS_BYTE);
  localparam logic [4:0] ISSUE_BYTE       = 5'd5;
  localparam logic [7:0] STATUS_NOT_READY = 8'h02;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The acknowledge synchronizer has no reset and keeps sampling through
  // a ring reset, so no request starts before the core is seen to have
  // dropped its acknowledge.
  logic acknowledge_sync;
  logic ready_sync;

  sync_2ff u_sync_acknowledge (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_sync_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // ==========================================================================
  // Byte position
  // ==========================================================================
  logic       counting;
  logic [4:0] count;
  logic [4:0] position;

  assign position = in_frame ? 5'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count <= 5'd0;
    end else if (in_frame) begin
      counting <= 1'b1;
      count <= 5'd1;
    end else if (counting) begin
      count <= count + 5'd1;
      if (count == LAST_BYTE) begin
        counting <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Header, address and write data
  // ==========================================================================
  logic        selected;
  logic        operation_write;
  logic [7:0]  address_byte;
  logic [23:0] data_bytes;
  logic        header_match;

  assign header_match = (in_data[5:0] == NODE) & (in_data[7:6] == 2'b01 | in_data[7:6] == 2'b10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 1'b0;
      operation_write <= 1'b0;
    end else if (in_frame) begin
      selected <= header_match;
      operation_write <= in_data[7];
    end
  end

  always_ff @(posedge clk) begin
    if (counting & (position == 5'd1)) begin
      address_byte <= in_data;
    end
    if (counting & (position >= 5'd2) & (position <= 5'd4)) begin
      data_bytes <= {data_bytes[15:0], in_data};
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================
  logic ours;
  logic at_issue;
  logic at_status;
  logic idle;
  logic issue;
  logic turn_away;
  logic respond;
  logic withdraw;

  assign ours = counting & selected;
  assign at_issue = ours & (position == ISSUE_BYTE);
  assign at_status = ours & (position == STATUS_BYTE);
  assign idle = ready_sync & ~acknowledge_sync & ~request;
  assign issue = at_issue & idle;
  assign turn_away = at_issue & ~idle;
  assign respond = request & acknowledge_sync;
  assign withdraw = request & ~acknowledge_sync & (at_status | in_frame);

  // The holding registers have no reset, so a ring reset cannot move the
  // address or data under a core that has already taken the request.
  always_ff @(posedge clk) begin
    if (issue) begin
      address <= address_byte;
      write <= operation_write;
      write_data <= {data_bytes, in_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (respond | withdraw) begin
      request <= 1'b0;
    end
  end

  // ==========================================================================
  // Answer
  // ==========================================================================
  logic        answer_valid;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;
  logic [7:0]  status_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_status <= STATUS_NOT_READY;
      answer_data <= 32'd0;
    end else if (respond) begin
      answer_valid <= 1'b1;
      answer_status <= {5'd0, response_status};
      answer_data <= response_data;
    end else if (turn_away | withdraw) begin
      answer_valid <= 1'b1;
      answer_status <= STATUS_NOT_READY;
      answer_data <= 32'd0;
    end else if (issue) begin
      answer_valid <= 1'b0;
    end
  end

  always_comb begin
    if (respond) begin
      status_out = {5'd0, response_status};
    end else if (answer_valid) begin
      status_out = answer_status;
    end else begin
      status_out = STATUS_NOT_READY;
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================
  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (ours) begin
      case (position)
        STATUS_BYTE:        out_next = status_out;
        STATUS_BYTE + 5'd1: out_next = answer_data[31:24];
        STATUS_BYTE + 5'd2: out_next = answer_data[23:16];
        STATUS_BYTE + 5'd3: out_next = answer_data[15:8];
        STATUS_BYTE + 5'd4: out_next = answer_data[7:0];
        default: out_next = in_data;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= out_next;
      out_frame <= in_frame;
    end
  end

endmodule
