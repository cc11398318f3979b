../../../rtl/triangulum_pkg.sv
../../../rtl/sram_2p_256x32.sv
../../../rtl/sram_1p_64x64.sv
../../../rtl/sample_queue.sv
../../../rtl/estimate_prefetch.sv
../../../rtl/sample_path.sv
../../../rtl/working_banks.sv
../../../rtl/block_sequencer.sv
../../../rtl/fft_address.sv
../../../rtl/twiddle_rom.sv
../../../rtl/bfp_scaler.sv
../../../rtl/fft_butterfly.sv
../../../rtl/complex_multiplier.sv
../../../rtl/fft_engine.sv
../../../rtl/mac_booth_multiplier.sv
../../../rtl/mac_complex_multiplier.sv
../../../rtl/mac_lane.sv
../../../rtl/step_normalizer.sv
../../../rtl/stability_monitor.sv
../../../rtl/history_banks.sv
../../../rtl/coef_banks.sv
../../../rtl/mac_pass.sv
../../../rtl/triangulum_core.sv
