`verilator_config
// The shared package and the kit's macro models are linted by their owners
lint_off -rule UNUSEDPARAM -file "*triangulum_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*triangulum_pkg.sv"
lint_off -file "*/sg13g2_sram/verilog/*"
// Assertions read the reset in their disable condition
lint_off -rule SYNCASYNCNET
