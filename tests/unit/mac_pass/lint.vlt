`verilator_config
// ============================================================================
// lint.vlt - lint waivers for the MAC pass unit test
// ============================================================================
// Vendor memory models and the shared package are linted elsewhere.
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDPARAM -file "*/triangulum_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/triangulum_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/mac_pass.sv"
