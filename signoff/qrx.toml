include = "signoff/qrx.limits.toml"
design = "design.json"
patience = 3

# clk_half and clk_qtr are divided from clk_smp with aligned rising edges
related_clocks = [["clk_smp", "clk_half", "clk_qtr"]]

[files]
synth = "build/synth/qrx.v"
def = "build/flow/results/asap7/qrx/base/6_final.def"
gds = "build/flow/results/asap7/qrx/base/6_final.gds"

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
