# sign-off of the layout at the 1.1 GHz speed grade
include = ["signoff/qrx.limits.toml", "signoff/qrx_layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/qrx_func_1100.sdc"]

# the shift constraints are the same at both grades
[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]
