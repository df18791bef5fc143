include = "signoff/qrx.limits.toml"
design = "build/eco/design.json"
patience = 3

# clk_half and clk_qtr are divided from clk_smp with aligned rising edges
related_clocks = [["clk_smp", "clk_half", "clk_qtr"]]

# function side of release 1.3, on the patched copy that make eco-tree writes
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
model = ["build/eco/tree/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tree/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
