# sign-off of the layout at the 1.1 GHz speed grade
include = ["signoff/qrx.limits.toml", "signoff/qrx_layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/qrx_func_1100.sdc"]
