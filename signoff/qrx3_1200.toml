# sign-off of the three-tone layout at the 1.2 GHz speed grade
include = ["signoff/qrx3_1200.limits.toml", "signoff/qrx3_layout.toml"]
design = "design_qrx3_1200.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/qrx_func_1200.sdc"]

# the shift constraints are the same at both grades
[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]
