# The part of the sign-off configuration that both speed grades of the three-tone block share:
# the layout, the supply feed points, the crossings, the macros and the inserted scan ports.
# signoff/qrx3.toml (1.1 GHz) and signoff/qrx3_1200.toml (1.2 GHz) include it with their own
# limits, design description and functional constraints, and judge the same layout.
# The block stands as u_qrx under the top qrx3, so every crossing names its registers there.

# clk_half and clk_qtr are divided from clk_smp with aligned rising edges
related_clocks = [["clk_smp", "clk_half", "clk_qtr"]]

[files]
synth = "build/qrx3/synth/qrx3.v"
def = "build/flow/results/asap7/qrx3/eco/6_final.def"
gds = "build/flow/results/asap7/qrx3/eco/6_final.gds"

# Supply feed points where the SoC's via stacks land on the M7 straps. Its M8 supply
# rails are taken to cross the block every 24.576 um, twice the M7 column period, centred
# on mid-height, so each of the 15 VDD and 15 VSS straps gets five points.
[power]
sources.VDD = [
  ["M7", 10.256, 10.113], ["M7", 10.256, 34.689], ["M7", 10.256, 59.265], ["M7", 10.256, 83.841], ["M7", 10.256, 108.417],
  ["M7", 22.544, 10.113], ["M7", 22.544, 34.689], ["M7", 22.544, 59.265], ["M7", 22.544, 83.841], ["M7", 22.544, 108.417],
  ["M7", 34.832, 10.113], ["M7", 34.832, 34.689], ["M7", 34.832, 59.265], ["M7", 34.832, 83.841], ["M7", 34.832, 108.417],
  ["M7", 47.120, 10.113], ["M7", 47.120, 34.689], ["M7", 47.120, 59.265], ["M7", 47.120, 83.841], ["M7", 47.120, 108.417],
  ["M7", 59.408, 10.113], ["M7", 59.408, 34.689], ["M7", 59.408, 59.265], ["M7", 59.408, 83.841], ["M7", 59.408, 108.417],
  ["M7", 71.696, 10.113], ["M7", 71.696, 34.689], ["M7", 71.696, 59.265], ["M7", 71.696, 83.841], ["M7", 71.696, 108.417],
  ["M7", 83.984, 10.113], ["M7", 83.984, 34.689], ["M7", 83.984, 59.265], ["M7", 83.984, 83.841], ["M7", 83.984, 108.417],
  ["M7", 96.272, 10.113], ["M7", 96.272, 34.689], ["M7", 96.272, 59.265], ["M7", 96.272, 83.841], ["M7", 96.272, 108.417],
  ["M7", 108.560, 10.113], ["M7", 108.560, 34.689], ["M7", 108.560, 59.265], ["M7", 108.560, 83.841], ["M7", 108.560, 108.417],
  ["M7", 120.848, 10.113], ["M7", 120.848, 34.689], ["M7", 120.848, 59.265], ["M7", 120.848, 83.841], ["M7", 120.848, 108.417],
  ["M7", 133.136, 10.113], ["M7", 133.136, 34.689], ["M7", 133.136, 59.265], ["M7", 133.136, 83.841], ["M7", 133.136, 108.417],
  ["M7", 145.424, 10.113], ["M7", 145.424, 34.689], ["M7", 145.424, 59.265], ["M7", 145.424, 83.841], ["M7", 145.424, 108.417],
  ["M7", 157.712, 10.113], ["M7", 157.712, 34.689], ["M7", 157.712, 59.265], ["M7", 157.712, 83.841], ["M7", 157.712, 108.417],
  ["M7", 170.000, 10.113], ["M7", 170.000, 34.689], ["M7", 170.000, 59.265], ["M7", 170.000, 83.841], ["M7", 170.000, 108.417],
  ["M7", 182.288, 10.113], ["M7", 182.288, 34.689], ["M7", 182.288, 59.265], ["M7", 182.288, 83.841], ["M7", 182.288, 108.417],
]
sources.VSS = [
  ["M7", 14.352, 10.113], ["M7", 14.352, 34.689], ["M7", 14.352, 59.265], ["M7", 14.352, 83.841], ["M7", 14.352, 108.417],
  ["M7", 26.640, 10.113], ["M7", 26.640, 34.689], ["M7", 26.640, 59.265], ["M7", 26.640, 83.841], ["M7", 26.640, 108.417],
  ["M7", 38.928, 10.113], ["M7", 38.928, 34.689], ["M7", 38.928, 59.265], ["M7", 38.928, 83.841], ["M7", 38.928, 108.417],
  ["M7", 51.216, 10.113], ["M7", 51.216, 34.689], ["M7", 51.216, 59.265], ["M7", 51.216, 83.841], ["M7", 51.216, 108.417],
  ["M7", 63.504, 10.113], ["M7", 63.504, 34.689], ["M7", 63.504, 59.265], ["M7", 63.504, 83.841], ["M7", 63.504, 108.417],
  ["M7", 75.792, 10.113], ["M7", 75.792, 34.689], ["M7", 75.792, 59.265], ["M7", 75.792, 83.841], ["M7", 75.792, 108.417],
  ["M7", 88.080, 10.113], ["M7", 88.080, 34.689], ["M7", 88.080, 59.265], ["M7", 88.080, 83.841], ["M7", 88.080, 108.417],
  ["M7", 100.368, 10.113], ["M7", 100.368, 34.689], ["M7", 100.368, 59.265], ["M7", 100.368, 83.841], ["M7", 100.368, 108.417],
  ["M7", 112.656, 10.113], ["M7", 112.656, 34.689], ["M7", 112.656, 59.265], ["M7", 112.656, 83.841], ["M7", 112.656, 108.417],
  ["M7", 124.944, 10.113], ["M7", 124.944, 34.689], ["M7", 124.944, 59.265], ["M7", 124.944, 83.841], ["M7", 124.944, 108.417],
  ["M7", 137.232, 10.113], ["M7", 137.232, 34.689], ["M7", 137.232, 59.265], ["M7", 137.232, 83.841], ["M7", 137.232, 108.417],
  ["M7", 149.520, 10.113], ["M7", 149.520, 34.689], ["M7", 149.520, 59.265], ["M7", 149.520, 83.841], ["M7", 149.520, 108.417],
  ["M7", 161.808, 10.113], ["M7", 161.808, 34.689], ["M7", 161.808, 59.265], ["M7", 161.808, 83.841], ["M7", 161.808, 108.417],
  ["M7", 174.096, 10.113], ["M7", 174.096, 34.689], ["M7", 174.096, 59.265], ["M7", 174.096, 83.841], ["M7", 174.096, 108.417],
  ["M7", 186.384, 10.113], ["M7", 186.384, 34.689], ["M7", 186.384, 59.265], ["M7", 186.384, 83.841], ["M7", 186.384, 108.417],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] marks an active transfer and the slave treats NONSEQ and SEQ alike"

# crossings between hclk and the core, all in the core link
[[crossing]]
scheme = "synchroniser"
from = ["u_qrx.u_core_link.copy_ack", "u_qrx.u_core_link.copy_req", "u_qrx.u_core_link.core_ready", "u_qrx.u_core_link.kernel_flag", "u_qrx.u_core_link.read_ack", "u_qrx.u_core_link.read_req"]
reason = "handshake levels of the register copy and the readback, the core ready status and the kernel refresh toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_qrx.u_core_link.copy_hold", "u_qrx.u_core_link.mask_hold", "u_qrx.u_core_link.abandon_hold", "u_qrx.u_core_link.clear_hold"]
# A scan chain can end on a hold register, and that path is the scan_out entry's.
to = ["u_qrx.u_core_link.cfg_*"]
reason = "register copy, the tone mask included, held in hclk until the acknowledge returns; clk_smp takes it only in the cycle in which the synchronized request starts the copy"

[[crossing]]
scheme = "qualified"
from = ["u_qrx.u_core_link.read_hold"]
to = ["u_qrx.u_core_link.readback"]
reason = "readback select held in hclk while the request is high; clk_smp loads the readback word only in the cycle in which the synchronized request starts the read"

[[crossing]]
scheme = "qualified"
from = ["u_qrx.u_core_link.readback"]
to = ["u_qrx.u_core_link.read_data"]
reason = "readback word held in clk_smp until the next request; hclk loads it only when the synchronized acknowledge ends the read"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core reset into the first two stages of the clk_smp reset synchronizer, from whose registers the divided domains take their reset"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_qrx.u_clock_reset.u_sync_smp.u_first", "u_qrx.u_clock_reset.u_sync_smp.u_second"]
reason = "in shift mode scan_clk clocks the core reset synchronizer through the clk_smp root mux, and rst_n still reaches only its first two stages, which resolve any arrival"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_qrx.u_clock_reset.u_sync_hclk.u_first", "u_qrx.u_clock_reset.u_sync_hclk.u_second"]
reason = "fabric reset into the first two stages of the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_qrx.u_core_link.core_up"]
reason = "core up status, cleared by the core reset, into the hclk synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the SoC releases hresetn synchronously to hclk, as AHB-Lite requires, and the constraints bound its path to the AHB registers to the bus input budget"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "each scan chain ends on scan_out, which carries no function outside shift mode; the functional constraints give it a clk_smp output delay only so that it counts as constrained, and the chain that ends there depends on the stitch order, so any register may be its last"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
