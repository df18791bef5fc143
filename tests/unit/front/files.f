rtl/qrx_clock_gate.sv
rtl/qrx_divider.sv
rtl/qrx_stat_mem.sv
rtl/qrx_kernel_mem.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/qrx_stats.sv
rtl/qrx_solver.sv
rtl/qrx_calib.sv
rtl/qrx_sine_table.sv
rtl/qrx_sample_input.sv
rtl/qrx_nco.sv
rtl/qrx_mixer.sv
rtl/qrx_boxcar.sv
rtl/qrx_integrator.sv
rtl/qrx_window_ctrl.sv
rtl/qrx_tone.sv
rtl/qrx_core.sv
tests/unit/front/icg_cell.sv
tests/unit/front/qrx_front_tb.sv
