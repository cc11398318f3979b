// ============================================================================
// response_wires.sv - the ring response with a delay on each wire
// ============================================================================
// Stands between the register file and the ring segment in the crossing
// test. Each bit of the response reaches the segment after a delay of its
// own within the 5 ns bound that the constraints set on the crossing. The
// status bits take 4.1 to 4.5 ns and the data bits 0.3 to 4.8 ns, so the
// status arrives after most of the data. Each wire is a delayed continuous
// assignment, which follows its driver from the start of the run; the
// response changes at most once in any 5 ns, so no change is lost.
`timescale 1ns/1ps

module response_wires (
  input  logic [2:0]  status,
  input  logic [31:0] data,
  output logic [2:0]  status_late,
  output logic [31:0] data_late
);

  for (genvar i = 0; i < 3; i++) begin : g_status
    localparam real DELAY = 4.1 + 0.2 * i;
    assign #(DELAY) status_late[i] = status[i];
  end

  // Bit i takes 0.3 ns plus 0.145 ns for each step of (13 i mod 32), so
  // neighbouring bits are far apart and every step from 0 to 31 is used.
  for (genvar i = 0; i < 32; i++) begin : g_data
    localparam real DELAY = 0.3 + 0.145 * ((i * 13) % 32);
    assign #(DELAY) data_late[i] = data[i];
  end

endmodule
