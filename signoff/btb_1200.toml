# Robin-BTB sign-off, base revision at 1.2 GHz
include = [
    "signoff/btb_1200.limits.toml",
    "signoff/parts/common.toml",
    "signoff/parts/base.toml",
]
name = "btb_1200"
design = "design_1200.json"
patience = 3

# One set of functional constraints serves both grades; BTB_PERIOD gives
# the grade's period in ps. The shift clock is 100 MHz at both.
[[mode]]
name = "func"
sdc = ["constraints/btb_func.sdc"]
vars = { BTB_PERIOD = "833.33" }

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]
