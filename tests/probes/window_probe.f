rtl/fle_pkg.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
rtl/fle.sv
rtl/fle_bist_broadcast.sv
rtl/fle_bist_scheduler.sv
rtl/fle_cfg_broadcast.sv
rtl/fle_cfg_decoder.sv
rtl/fle_clock_gate.sv
rtl/fle_lockup.sv
rtl/fle_reset_sync.sv
rtl/fle_skid_register.sv
rtl/fle_slice.sv
rtl/fle_slice_bist.sv
rtl/fle_slice_command.sv
rtl/fle_slice_input.sv
rtl/fle_slice_output.sv
rtl/fle_slice_select.sv
rtl/fle_slice_stage.sv
rtl/fle_sram_256x128.sv
rtl/fle_sram_256x64.sv
rtl/fle_sync.sv
rtl/fle_tap.sv
tests/probes/fle_window_probe_tb.sv
