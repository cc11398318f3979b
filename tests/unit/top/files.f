rtl/triangulum_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/register_file.sv
rtl/alarm_control.sv
rtl/ring_segment.sv
rtl/triangulum.sv
tests/unit/top/core_stub.sv
tests/unit/top/tb_top.sv
