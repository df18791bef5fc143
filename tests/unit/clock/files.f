rtl/qrx_clock_gate.sv
rtl/qrx_clock_mux.sv
rtl/qrx_reset_sync.sv
rtl/qrx_clock_reset.sv
tests/unit/top/cells/AO22x2_ASAP7_75t_R.sv
tests/unit/top/cells/DFFASRHQNx1_ASAP7_75t_R.sv
tests/unit/top/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/clock/qrx_clock_tb.sv
