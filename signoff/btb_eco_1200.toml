# Robin-BTB sign-off, ECO revision at 1.2 GHz
# The ECO revision's own port budgets come ahead of the grade's limits, so
# that they match first and bind for the ports that they name.
include = [
    "signoff/btb_eco.limits.toml",
    "signoff/btb_1200.limits.toml",
    "signoff/parts/common.toml",
    "signoff/parts/eco.toml",
]
name = "btb_eco_1200"
design = "design_1200.json"
patience = 3

# One set of functional constraints serves both grades; BTB_PERIOD gives
# the grade's period in ps. The shift clock is 100 MHz at both.
[[mode]]
name = "func"
sdc = ["constraints/btb_eco_budgets.sdc"]
vars = { BTB_PERIOD = "833.33" }

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]
