// ============================================================================
// ring_agent.sv - ring packet driver and forwarding checker
// ============================================================================
`timescale 1ns/1ps

module ring_agent (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  longint      core_cycle,
  output logic [7:0]  ring_in_data,
  output logic        ring_in_frame,
  input  logic [7:0]  ring_out_data,
  input  logic        ring_out_frame
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  PACKET_LEN    = 17;
  localparam int  STATUS_BYTE   = 12;
  localparam int  SLOTS         = 64;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RING_NODE     = 1;
  localparam real DRIVE_NS      = 5.0;

  // ==========================================================================
  // State
  // ==========================================================================
  int unsigned errors        = 0;
  bit          random_idle   = 1'b0;
  bit          reset_bypass  = 1'b0;
  bit [31:0]   rng           = 32'h1234_5678;
  longint      ring_cycle    = 0;
  int          settled       = 0;
  bit          reset_seen    = 1'b0;

  // Transmit queue, one entry a byte: slot (-1 idle), position, frame, data
  int          tx_slot [$];
  int          tx_pos  [$];
  bit [8:0]    tx_byte [$];

  // Byte driven in the previous cycle
  int          last_slot     = -1;
  int          last_pos      = 0;
  bit [8:0]    last_byte     = 9'h000;

  // Packet records
  int          next_slot     = 0;
  bit          slot_busy     [SLOTS];
  bit          slot_done     [SLOTS];
  bit          slot_owned    [SLOTS];
  bit          slot_clean    [SLOTS];
  bit          slot_echo     [SLOTS];
  bit [7:0]    slot_back     [SLOTS][PACKET_LEN];
  longint      slot_c_address[SLOTS];
  longint      slot_c_data   [SLOTS];
  longint      slot_c_status [SLOTS];
  longint      slot_data_ps  [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot]      = 1'b0;
      slot_done[slot]      = 1'b0;
      slot_owned[slot]     = 1'b0;
      slot_clean[slot]     = 1'b0;
      slot_echo[slot]      = 1'b0;
      slot_c_address[slot] = 0;
      slot_c_data[slot]    = 0;
      slot_c_status[slot]  = 0;
      slot_data_ps[slot]   = 0;
      for (int position = 0; position < PACKET_LEN; position++) begin
        slot_back[slot][position] = 8'h00;
      end
    end
  end

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns (ring cycle %0d): %s", $realtime, ring_cycle, message);
  endfunction

  // ==========================================================================
  // Ring reset tracking
  // ==========================================================================
  // With the reset synchronizer bypassed (scan_mode) the segment must forward
  // from the first clk_ring edge after ring_rst_n rises.
  function automatic int settle_cycles();
    return reset_bypass ? 0 : SETTLE_CYCLES;
  endfunction

  // A packet that overlaps a ring reset, or its synchronizer, is not judged.
  // The sender is taken to be reset too, so the rest of a cut packet is
  // dropped and its caller returns.
  always @(negedge ring_rst_n) begin
    reset_seen = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_busy[slot])
        slot_clean[slot] = 1'b0;
    while (tx_byte.size() > 0) begin
      if (tx_slot[0] >= 0)
        slot_done[tx_slot[0]] = 1'b1;
      void'(tx_slot.pop_front());
      void'(tx_pos.pop_front());
      void'(tx_byte.pop_front());
    end
  end

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  initial begin
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    forever begin
      @(posedge clk_ring);
      #(DRIVE_NS);
      ring_cycle++;
      if (!ring_rst_n || reset_seen) begin
        settled    = 0;
        reset_seen = !ring_rst_n;
      end else if (settled < 1000) begin
        settled++;
      end
      observe();
      drive();
    end
  end

  function automatic void observe();
    bit [8:0] seen;
    bit       replaced;
    bit       judged;
    seen = {ring_out_frame, ring_out_data};

    if (last_slot >= 0) begin
      slot_back[last_slot][last_pos] = ring_out_data;
      if (last_pos == 0)
        slot_echo[last_slot] = (ring_out_frame === 1'b1);
      if (last_pos == STATUS_BYTE)
        slot_c_status[last_slot] = core_cycle;
    end

    judged = ring_rst_n && (settled >= settle_cycles()) && (last_slot < 0 || slot_clean[last_slot]);
    replaced = (last_slot >= 0) && slot_owned[last_slot] && (last_pos >= STATUS_BYTE);
    if (judged) begin
      if ($isunknown(seen))
        fail("ring output is unknown");
      else if (replaced && ring_out_frame !== 1'b0)
        fail($sformatf("frame bit set on reply byte %0d", last_pos));
      else if (!replaced && seen !== last_byte && last_slot >= 0)
        fail($sformatf("byte %0d of a packet forwarded as %h/%h, sent %h/%h",
                       last_pos, seen[8], seen[7:0], last_byte[8], last_byte[7:0]));
      else if (!replaced && seen !== last_byte)
        fail($sformatf("idle byte forwarded as %h/%h, sent %h/%h",
                       seen[8], seen[7:0], last_byte[8], last_byte[7:0]));
    end

    if (last_slot >= 0 && last_pos == PACKET_LEN - 1)
      slot_done[last_slot] = 1'b1;
  endfunction

  function automatic void drive();
    int        slot;
    int        position;
    bit [8:0]  value;
    bit [31:0] filler;
    if (tx_byte.size() > 0) begin
      slot     = tx_slot.pop_front();
      position = tx_pos.pop_front();
      value    = tx_byte.pop_front();
    end else begin
      slot     = -1;
      position = 0;
      value    = 9'h000;
      if (random_idle) begin
        filler     = next_random();
        value[7:0] = filler[7:0];
      end
    end

    if (slot >= 0) begin
      if (position == 0)
        slot_clean[slot] = ring_rst_n && !reset_seen && (settled >= settle_cycles());
      if (position == 1)
        slot_c_address[slot] = core_cycle;
      if (position == 5) begin
        slot_c_data[slot]  = core_cycle;
        slot_data_ps[slot] = longint'($realtime * 1000.0);
      end
    end

    ring_in_frame = value[8];
    ring_in_data  = value[7:0];
    last_slot     = slot;
    last_pos      = position;
    last_byte     = value;
  endfunction

  // ==========================================================================
  // Packet access
  // ==========================================================================
  // Queues one packet after gap idle bytes and returns at once; collect
  // waits for its last byte. Packets go out in the order they are sent.
  task automatic send(
    input  bit [1:0]  operation,
    input  bit [5:0]  node,
    input  bit [7:0]  address,
    input  bit [31:0] write_data,
    input  int        gap,
    output int        slot
  );
    bit [7:0]  bytes [PACKET_LEN];
    bit [31:0] filler;

    slot = next_slot;
    next_slot = (next_slot + 1) % SLOTS;
    if (slot_busy[slot])
      fail("more packets in flight than the agent records");
    slot_busy[slot]  = 1'b1;
    slot_done[slot]  = 1'b0;
    slot_clean[slot] = 1'b0;
    slot_echo[slot]  = 1'b0;
    slot_owned[slot] = (node == RING_NODE) && (operation == 2'b01 || operation == 2'b10);

    bytes[0] = {operation, node};
    bytes[1] = address;
    bytes[2] = write_data[31:24];
    bytes[3] = write_data[23:16];
    bytes[4] = write_data[15:8];
    bytes[5] = write_data[7:0];
    for (int position = 6; position < PACKET_LEN; position++) begin
      filler = next_random();
      bytes[position] = filler[7:0];
    end
    if (slot_owned[slot])
      bytes[STATUS_BYTE] = 8'h00;

    for (int index = 0; index < gap; index++) begin
      filler = next_random();
      tx_slot.push_back(-1);
      tx_pos.push_back(0);
      tx_byte.push_back({1'b0, random_idle ? filler[7:0] : 8'h00});
    end
    for (int position = 0; position < PACKET_LEN; position++) begin
      tx_slot.push_back(slot);
      tx_pos.push_back(position);
      tx_byte.push_back({position == 0, bytes[position]});
    end
  endtask

  task automatic collect(
    input  int        slot,
    output bit [7:0]  status,
    output bit [31:0] read_data,
    output bit        clean,
    output bit        echo,
    output longint    c_address,
    output longint    c_data,
    output longint    c_status,
    output longint    data_ps
  );
    while (!slot_done[slot])
      @(posedge clk_ring);
    status    = slot_back[slot][STATUS_BYTE];
    read_data = {slot_back[slot][13], slot_back[slot][14], slot_back[slot][15], slot_back[slot][16]};
    clean     = slot_clean[slot];
    echo      = slot_echo[slot];
    c_address = slot_c_address[slot];
    c_data    = slot_c_data[slot];
    c_status  = slot_c_status[slot];
    data_ps   = slot_data_ps[slot];
    slot_busy[slot] = 1'b0;
  endtask

endmodule
