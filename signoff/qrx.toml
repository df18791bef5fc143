include = "signoff/qrx.limits.toml"
design = "design.json"
patience = 3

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
  ["M7", 10.112, 18.888], ["M7", 10.112, 43.464], ["M7", 10.112, 68.040], ["M7", 10.112, 92.616], ["M7", 10.112, 117.192],
  ["M7", 22.400, 18.888], ["M7", 22.400, 43.464], ["M7", 22.400, 68.040], ["M7", 22.400, 92.616], ["M7", 22.400, 117.192],
  ["M7", 34.688, 18.888], ["M7", 34.688, 43.464], ["M7", 34.688, 68.040], ["M7", 34.688, 92.616], ["M7", 34.688, 117.192],
  ["M7", 46.976, 18.888], ["M7", 46.976, 43.464], ["M7", 46.976, 68.040], ["M7", 46.976, 92.616], ["M7", 46.976, 117.192],
  ["M7", 59.264, 18.888], ["M7", 59.264, 43.464], ["M7", 59.264, 68.040], ["M7", 59.264, 92.616], ["M7", 59.264, 117.192],
  ["M7", 71.552, 18.888], ["M7", 71.552, 43.464], ["M7", 71.552, 68.040], ["M7", 71.552, 92.616], ["M7", 71.552, 117.192],
  ["M7", 83.840, 18.888], ["M7", 83.840, 43.464], ["M7", 83.840, 68.040], ["M7", 83.840, 92.616], ["M7", 83.840, 117.192],
  ["M7", 96.128, 18.888], ["M7", 96.128, 43.464], ["M7", 96.128, 68.040], ["M7", 96.128, 92.616], ["M7", 96.128, 117.192],
  ["M7", 108.416, 18.888], ["M7", 108.416, 43.464], ["M7", 108.416, 68.040], ["M7", 108.416, 92.616], ["M7", 108.416, 117.192],
  ["M7", 120.704, 18.888], ["M7", 120.704, 43.464], ["M7", 120.704, 68.040], ["M7", 120.704, 92.616], ["M7", 120.704, 117.192],
  ["M7", 132.992, 18.888], ["M7", 132.992, 43.464], ["M7", 132.992, 68.040], ["M7", 132.992, 92.616], ["M7", 132.992, 117.192],
  ["M7", 145.280, 18.888], ["M7", 145.280, 43.464], ["M7", 145.280, 68.040], ["M7", 145.280, 92.616], ["M7", 145.280, 117.192],
  ["M7", 157.568, 18.888], ["M7", 157.568, 43.464], ["M7", 157.568, 68.040], ["M7", 157.568, 92.616], ["M7", 157.568, 117.192],
  ["M7", 169.856, 18.888], ["M7", 169.856, 43.464], ["M7", 169.856, 68.040], ["M7", 169.856, 92.616], ["M7", 169.856, 117.192],
  ["M7", 182.144, 18.888], ["M7", 182.144, 43.464], ["M7", 182.144, 68.040], ["M7", 182.144, 92.616], ["M7", 182.144, 117.192],
  ["M7", 194.432, 18.888], ["M7", 194.432, 43.464], ["M7", 194.432, 68.040], ["M7", 194.432, 92.616], ["M7", 194.432, 117.192],
  ["M7", 206.720, 18.888], ["M7", 206.720, 43.464], ["M7", 206.720, 68.040], ["M7", 206.720, 92.616], ["M7", 206.720, 117.192],
]
sources.VSS = [
  ["M7", 14.208, 18.888], ["M7", 14.208, 43.464], ["M7", 14.208, 68.040], ["M7", 14.208, 92.616], ["M7", 14.208, 117.192],
  ["M7", 26.496, 18.888], ["M7", 26.496, 43.464], ["M7", 26.496, 68.040], ["M7", 26.496, 92.616], ["M7", 26.496, 117.192],
  ["M7", 38.784, 18.888], ["M7", 38.784, 43.464], ["M7", 38.784, 68.040], ["M7", 38.784, 92.616], ["M7", 38.784, 117.192],
  ["M7", 51.072, 18.888], ["M7", 51.072, 43.464], ["M7", 51.072, 68.040], ["M7", 51.072, 92.616], ["M7", 51.072, 117.192],
  ["M7", 63.360, 18.888], ["M7", 63.360, 43.464], ["M7", 63.360, 68.040], ["M7", 63.360, 92.616], ["M7", 63.360, 117.192],
  ["M7", 75.648, 18.888], ["M7", 75.648, 43.464], ["M7", 75.648, 68.040], ["M7", 75.648, 92.616], ["M7", 75.648, 117.192],
  ["M7", 87.936, 18.888], ["M7", 87.936, 43.464], ["M7", 87.936, 68.040], ["M7", 87.936, 92.616], ["M7", 87.936, 117.192],
  ["M7", 100.224, 18.888], ["M7", 100.224, 43.464], ["M7", 100.224, 68.040], ["M7", 100.224, 92.616], ["M7", 100.224, 117.192],
  ["M7", 112.512, 18.888], ["M7", 112.512, 43.464], ["M7", 112.512, 68.040], ["M7", 112.512, 92.616], ["M7", 112.512, 117.192],
  ["M7", 124.800, 18.888], ["M7", 124.800, 43.464], ["M7", 124.800, 68.040], ["M7", 124.800, 92.616], ["M7", 124.800, 117.192],
  ["M7", 137.088, 18.888], ["M7", 137.088, 43.464], ["M7", 137.088, 68.040], ["M7", 137.088, 92.616], ["M7", 137.088, 117.192],
  ["M7", 149.376, 18.888], ["M7", 149.376, 43.464], ["M7", 149.376, 68.040], ["M7", 149.376, 92.616], ["M7", 149.376, 117.192],
  ["M7", 161.664, 18.888], ["M7", 161.664, 43.464], ["M7", 161.664, 68.040], ["M7", 161.664, 92.616], ["M7", 161.664, 117.192],
  ["M7", 173.952, 18.888], ["M7", 173.952, 43.464], ["M7", 173.952, 68.040], ["M7", 173.952, 92.616], ["M7", 173.952, 117.192],
  ["M7", 186.240, 18.888], ["M7", 186.240, 43.464], ["M7", 186.240, 68.040], ["M7", 186.240, 92.616], ["M7", 186.240, 117.192],
  ["M7", 198.528, 18.888], ["M7", 198.528, 43.464], ["M7", 198.528, 68.040], ["M7", 198.528, 92.616], ["M7", 198.528, 117.192],
  ["M7", 210.816, 18.888], ["M7", 210.816, 43.464], ["M7", 210.816, 68.040], ["M7", 210.816, 92.616], ["M7", 210.816, 117.192],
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
from = ["u_core_link.copy_hold", "u_core_link.abandon_hold", "u_core_link.clear_hold"]
reason = "register copy held in hclk until the acknowledge returns; clk_smp takes it only in the cycle in which the synchronized request starts the copy"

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
reason = "core reset into the first two stages of the clk_smp, clk_half and clk_qtr reset synchronizers"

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

[[mode]]
name = "func"
sdc = ["constraints/qrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]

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
