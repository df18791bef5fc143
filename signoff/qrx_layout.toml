# The part of the sign-off configuration that both speed grades share: the layout, the supply
# feed points, the crossings, the macros and the inserted scan ports.
# signoff/qrx.toml (1.1 GHz) and signoff/qrx_1200.toml (1.2 GHz) include it with their own
# limits, design description and functional constraints, and judge the same layout.

# clk_half and clk_qtr are divided from clk_smp with aligned rising edges
related_clocks = [["clk_smp", "clk_half", "clk_qtr"]]

[files]
synth = "build/synth/qrx.v"
def = "build/flow/results/asap7/qrx/eco/6_final.def"
gds = "build/flow/results/asap7/qrx/eco/6_final.gds"

# Supply feed points where the SoC's via stacks land on the M7 straps. Its M8 supply
# rails are taken to cross the block every 24.576 um, twice the M7 column period, centred
# on mid-height, so every VDD and VSS strap gets five points.
[power]
sources.VDD = [
  ["M7", 10.256, 18.888], ["M7", 10.256, 43.464], ["M7", 10.256, 68.040], ["M7", 10.256, 92.616], ["M7", 10.256, 117.192],
  ["M7", 22.544, 18.888], ["M7", 22.544, 43.464], ["M7", 22.544, 68.040], ["M7", 22.544, 92.616], ["M7", 22.544, 117.192],
  ["M7", 34.832, 18.888], ["M7", 34.832, 43.464], ["M7", 34.832, 68.040], ["M7", 34.832, 92.616], ["M7", 34.832, 117.192],
  ["M7", 47.120, 18.888], ["M7", 47.120, 43.464], ["M7", 47.120, 68.040], ["M7", 47.120, 92.616], ["M7", 47.120, 117.192],
  ["M7", 59.408, 18.888], ["M7", 59.408, 43.464], ["M7", 59.408, 68.040], ["M7", 59.408, 92.616], ["M7", 59.408, 117.192],
  ["M7", 71.696, 18.888], ["M7", 71.696, 43.464], ["M7", 71.696, 68.040], ["M7", 71.696, 92.616], ["M7", 71.696, 117.192],
  ["M7", 83.984, 18.888], ["M7", 83.984, 43.464], ["M7", 83.984, 68.040], ["M7", 83.984, 92.616], ["M7", 83.984, 117.192],
  ["M7", 96.272, 18.888], ["M7", 96.272, 43.464], ["M7", 96.272, 68.040], ["M7", 96.272, 92.616], ["M7", 96.272, 117.192],
  ["M7", 108.560, 18.888], ["M7", 108.560, 43.464], ["M7", 108.560, 68.040], ["M7", 108.560, 92.616], ["M7", 108.560, 117.192],
  ["M7", 120.848, 18.888], ["M7", 120.848, 43.464], ["M7", 120.848, 68.040], ["M7", 120.848, 92.616], ["M7", 120.848, 117.192],
  ["M7", 133.136, 18.888], ["M7", 133.136, 43.464], ["M7", 133.136, 68.040], ["M7", 133.136, 92.616], ["M7", 133.136, 117.192],
  ["M7", 145.424, 18.888], ["M7", 145.424, 43.464], ["M7", 145.424, 68.040], ["M7", 145.424, 92.616], ["M7", 145.424, 117.192],
  ["M7", 157.712, 18.888], ["M7", 157.712, 43.464], ["M7", 157.712, 68.040], ["M7", 157.712, 92.616], ["M7", 157.712, 117.192],
  ["M7", 170.000, 18.888], ["M7", 170.000, 43.464], ["M7", 170.000, 68.040], ["M7", 170.000, 92.616], ["M7", 170.000, 117.192],
  ["M7", 182.288, 18.888], ["M7", 182.288, 43.464], ["M7", 182.288, 68.040], ["M7", 182.288, 92.616], ["M7", 182.288, 117.192],
  ["M7", 194.576, 18.888], ["M7", 194.576, 43.464], ["M7", 194.576, 68.040], ["M7", 194.576, 92.616], ["M7", 194.576, 117.192],
  ["M7", 206.864, 18.888], ["M7", 206.864, 43.464], ["M7", 206.864, 68.040], ["M7", 206.864, 92.616], ["M7", 206.864, 117.192],
]
sources.VSS = [
  ["M7", 14.352, 18.888], ["M7", 14.352, 43.464], ["M7", 14.352, 68.040], ["M7", 14.352, 92.616], ["M7", 14.352, 117.192],
  ["M7", 26.640, 18.888], ["M7", 26.640, 43.464], ["M7", 26.640, 68.040], ["M7", 26.640, 92.616], ["M7", 26.640, 117.192],
  ["M7", 38.928, 18.888], ["M7", 38.928, 43.464], ["M7", 38.928, 68.040], ["M7", 38.928, 92.616], ["M7", 38.928, 117.192],
  ["M7", 51.216, 18.888], ["M7", 51.216, 43.464], ["M7", 51.216, 68.040], ["M7", 51.216, 92.616], ["M7", 51.216, 117.192],
  ["M7", 63.504, 18.888], ["M7", 63.504, 43.464], ["M7", 63.504, 68.040], ["M7", 63.504, 92.616], ["M7", 63.504, 117.192],
  ["M7", 75.792, 18.888], ["M7", 75.792, 43.464], ["M7", 75.792, 68.040], ["M7", 75.792, 92.616], ["M7", 75.792, 117.192],
  ["M7", 88.080, 18.888], ["M7", 88.080, 43.464], ["M7", 88.080, 68.040], ["M7", 88.080, 92.616], ["M7", 88.080, 117.192],
  ["M7", 100.368, 18.888], ["M7", 100.368, 43.464], ["M7", 100.368, 68.040], ["M7", 100.368, 92.616], ["M7", 100.368, 117.192],
  ["M7", 112.656, 18.888], ["M7", 112.656, 43.464], ["M7", 112.656, 68.040], ["M7", 112.656, 92.616], ["M7", 112.656, 117.192],
  ["M7", 124.944, 18.888], ["M7", 124.944, 43.464], ["M7", 124.944, 68.040], ["M7", 124.944, 92.616], ["M7", 124.944, 117.192],
  ["M7", 137.232, 18.888], ["M7", 137.232, 43.464], ["M7", 137.232, 68.040], ["M7", 137.232, 92.616], ["M7", 137.232, 117.192],
  ["M7", 149.520, 18.888], ["M7", 149.520, 43.464], ["M7", 149.520, 68.040], ["M7", 149.520, 92.616], ["M7", 149.520, 117.192],
  ["M7", 161.808, 18.888], ["M7", 161.808, 43.464], ["M7", 161.808, 68.040], ["M7", 161.808, 92.616], ["M7", 161.808, 117.192],
  ["M7", 174.096, 18.888], ["M7", 174.096, 43.464], ["M7", 174.096, 68.040], ["M7", 174.096, 92.616], ["M7", 174.096, 117.192],
  ["M7", 186.384, 18.888], ["M7", 186.384, 43.464], ["M7", 186.384, 68.040], ["M7", 186.384, 92.616], ["M7", 186.384, 117.192],
  ["M7", 198.672, 18.888], ["M7", 198.672, 43.464], ["M7", 198.672, 68.040], ["M7", 198.672, 92.616], ["M7", 198.672, 117.192],
  ["M7", 210.960, 18.888], ["M7", 210.960, 43.464], ["M7", 210.960, 68.040], ["M7", 210.960, 92.616], ["M7", 210.960, 117.192],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] marks an active transfer and the slave treats NONSEQ and SEQ alike"

# crossings between hclk and the core, all in the core link
[[crossing]]
scheme = "synchroniser"
from = ["u_core_link.copy_ack", "u_core_link.copy_req", "u_core_link.core_ready", "u_core_link.kernel_flag", "u_core_link.read_ack", "u_core_link.read_req"]
reason = "handshake levels of the register copy and the readback, the core ready status and the kernel refresh toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.copy_hold", "u_core_link.mask_hold", "u_core_link.abandon_hold", "u_core_link.clear_hold"]
reason = "register copy, the tone mask included, held in hclk until the acknowledge returns; clk_smp takes it only in the cycle in which the synchronized request starts the copy"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.read_hold"]
to = ["u_core_link.readback"]
reason = "readback select held in hclk while the request is high; clk_smp loads the readback word only in the cycle in which the synchronized request starts the read"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.readback"]
to = ["u_core_link.read_data"]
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
to = ["u_clock_reset.u_sync_smp.u_first", "u_clock_reset.u_sync_smp.u_second"]
reason = "in shift mode scan_clk clocks the core reset synchronizer through the clk_smp root mux, and rst_n still reaches only its first two stages, which resolve any arrival"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_clock_reset.u_sync_hclk.u_first", "u_clock_reset.u_sync_hclk.u_second"]
reason = "fabric reset into the first two stages of the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_link.core_up"]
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
