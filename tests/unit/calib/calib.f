tests/unit/calib/icg_cell.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/qrx_clock_gate.sv
rtl/qrx_stat_mem.sv
rtl/qrx_kernel_mem.sv
rtl/qrx_stats.sv
rtl/qrx_divider.sv
rtl/qrx_solver.sv
rtl/qrx_calib.sv
tests/unit/calib/qrx_calib_tb.sv
