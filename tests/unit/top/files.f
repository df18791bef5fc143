rtl/qrx_clock_gate.sv
rtl/qrx_clock_mux.sv
rtl/qrx_sync.sv
rtl/qrx_reset_sync.sv
rtl/qrx_clock_reset.sv
rtl/qrx_ahb_regs.sv
rtl/qrx_core_link.sv
tests/unit/top/cells/AO22x2_ASAP7_75t_R.sv
tests/unit/top/cells/DFFASRHQNx1_ASAP7_75t_R.sv
tests/unit/top/cells/ICGx1_ASAP7_75t_R.sv
tests/unit/top/top_tb.sv
tests/unit/top/top3_tb.sv
