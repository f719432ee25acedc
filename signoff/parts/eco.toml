# Robin-BTB sign-off, ECO revision at either grade: build, layout files,
# hand-off views, what the ECO keeps and the share of cells it changes

[vars]
base = "build/btb"
build = "build/btb_eco"

# The ECO changes no logic, so the base's synthesized netlist stays the
# reference for equivalence
[files]
synth = "$base/synth/btb.v"
def = "$build/final/btb.def"
gds = "$build/final/btb.gds"

# Hand-off views, committed and rebuilt from the ECO's final layout by make
# eco-views
[[rebuilt]]
committed = "views/btb_eco/btb.lef"
built = "$build/views/btb.lef"

[[rebuilt]]
committed = "views/btb_eco/btb_SS.lib"
built = "$build/views/btb_SS.lib"

[[rebuilt]]
committed = "views/btb_eco/btb_TT.lib"
built = "$build/views/btb_TT.lib"

[[rebuilt]]
committed = "views/btb_eco/btb_FF.lib"
built = "$build/views/btb_FF.lib"

# The base's final layout is the start. Its DEF stands for the database,
# because the sign-off tools read DEF. Pins are left out of keep because the
# update pins move, netlist and base_layers because repair may add or resize
# cells, and placement because it may move them, within the goal below.
[frozen]
start = "$base/final/btb.def"
keep = ["ports", "clock_tree", "logic", "pin_order", "outline"]

# Cells added, resized or moved, under 3% of the base's cells. The base's
# count is the ECO's placed cells less those added plus those removed.
[[goal]]
figure = "changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
