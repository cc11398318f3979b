// ============================================================================
// register_file.sv - core-domain registers behind the ring handshake
// ============================================================================
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  // Ring handshake
  input  logic        request,
  input  logic [7:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [2:0]  response_status,
  output logic [31:0] response_data,
  output logic        ready,

  // Clock mux
  input  logic        clock_w_on,
  input  logic        clock_n_on,
  output logic        mode,

  // Core
  output logic        run,
  output logic [3:0]  mu,
  output logic [4:0]  nmin,
  input  logic        running,
  input  logic        init_busy,
  input  logic        rate_error,
  input  logic [15:0] peak,
  input  logic [15:0] blocks,
  input  logic [8:0]  latency,

  // Alarm
  input  logic        gain_alarm,
  output logic [15:0] margin,
  output logic [7:0]  alarm_hold,
  output logic        stop
);

  // ==========================================================================
  // Addresses and codes
  // ==========================================================================
  localparam logic [7:0]  ADDRESS_CTRL       = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h01;
  localparam logic [7:0]  ADDRESS_MARGIN     = 8'h02;
  localparam logic [7:0]  ADDRESS_ALARM_HOLD = 8'h03;
  localparam logic [7:0]  ADDRESS_STEP       = 8'h04;
  localparam logic [7:0]  ADDRESS_PEAK       = 8'h05;
  localparam logic [7:0]  ADDRESS_BLOCKS     = 8'h06;
  localparam logic [7:0]  ADDRESS_ID         = 8'h07;
  localparam logic [7:0]  ADDRESS_LATENCY    = 8'h08;

  localparam logic [2:0]  STATUS_OK          = 3'd1;
  localparam logic [2:0]  STATUS_REFUSED     = 3'd3;
  localparam logic [2:0]  STATUS_BAD_ADDRESS = 3'd4;

  localparam logic [31:0] ID_VALUE           = 32'h5452_4901;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The request synchronizer has no reset and keeps sampling through a
  // core reset, so a request left high from before the reset is seen and
  // is not taken until it has gone low.
  logic request_sync;
  logic clock_w;
  logic clock_n;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  sync_2ff u_sync_clock_w (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clock_w_on),
    .q     (clock_w)
  );

  sync_2ff u_sync_clock_n (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clock_n_on),
    .q     (clock_n)
  );

  // ==========================================================================
  // Clock state
  // ==========================================================================
  logic switching;

  assign switching = (clock_w == clock_n) | (clock_n != mode);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~switching;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic armed;
  logic access;

  assign access = armed & request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic        mode_refused;
  logic        rate_error_seen;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        known;
  logic        refused;
  logic [2:0]  status_code;

  assign status_value = {25'd0, rate_error_seen, gain_alarm, mode_refused, switching, clock_n, init_busy, running};

  always_comb begin
    read_value = 32'd0;
    known = 1'b1;
    refused = 1'b0;
    case (address)
      ADDRESS_CTRL: begin
        read_value = {30'd0, mode, run};
        refused = write & run & (write_data[1] != mode);
      end
      ADDRESS_STATUS: begin
        read_value = status_value;
      end
      ADDRESS_MARGIN: begin
        read_value = {16'd0, margin};
      end
      ADDRESS_ALARM_HOLD: begin
        read_value = {24'd0, alarm_hold};
      end
      ADDRESS_STEP: begin
        read_value = {19'd0, nmin, 4'd0, mu};
      end
      ADDRESS_PEAK: begin
        read_value = {16'd0, peak};
      end
      ADDRESS_BLOCKS: begin
        read_value = {16'd0, blocks};
      end
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_LATENCY: begin
        read_value = {23'd0, latency};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (!known) begin
      status_code = STATUS_BAD_ADDRESS;
    end else if (refused) begin
      status_code = STATUS_REFUSED;
    end else begin
      status_code = STATUS_OK;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  logic read_ok;

  assign read_ok = ~write & (status_code == STATUS_OK);

  // The response registers have no reset. The ring segment can still take
  // the acknowledge of an access for two clk_ring edges after rst_n falls,
  // and then reads these registers without a synchronizer, so they change
  // only on an access, as the segment's holding registers change only on a
  // request.
  always_ff @(posedge clk) begin
    if (access) begin
      response_status <= status_code;
      response_data <= read_ok ? read_value : 32'd0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic write_ok;

  assign write_ok = access & write & (status_code == STATUS_OK);
  assign stop = write_ok & (address == ADDRESS_CTRL) & run & ~write_data[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b1;
      mode <= 1'b0;
      margin <= 16'h4000;
      alarm_hold <= 8'd8;
      mu <= 4'd4;
      nmin <= 5'd8;
    end else if (write_ok) begin
      case (address)
        ADDRESS_CTRL: begin
          run <= write_data[0];
          mode <= write_data[1];
        end
        ADDRESS_MARGIN: begin
          margin <= write_data[15:0];
        end
        ADDRESS_ALARM_HOLD: begin
          alarm_hold <= write_data[7:0];
        end
        ADDRESS_STEP: begin
          mu <= write_data[3:0];
          nmin <= write_data[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky status bits
  // A new event wins over a clear in the same cycle.
  logic status_write;
  logic unused_write_data;

  assign unused_write_data = ^write_data[31:16];

  assign status_write = write_ok & (address == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_refused <= 1'b0;
      rate_error_seen <= 1'b0;
    end else begin
      if (access & refused) begin
        mode_refused <= 1'b1;
      end else if (status_write & write_data[4]) begin
        mode_refused <= 1'b0;
      end
      if (rate_error) begin
        rate_error_seen <= 1'b1;
      end else if (status_write & write_data[6]) begin
        rate_error_seen <= 1'b0;
      end
    end
  end

endmodule
