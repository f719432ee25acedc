# Robin-BTB sign-off, metal-only revision at either grade: build, layout
# files, hand-off views and what the change in metal keeps

[vars]
base = "build/btb"
build = "build/btb_meco"

# The netlist synthesized from the patched RTL is the source of the change
# and the reference for equivalence
[files]
synth = "$build/synth/btb.v"
def = "$build/final/btb.def"
gds = "$build/final/btb.gds"

# Hand-off views, committed and rebuilt from the revision's final layout by
# make meco-views
[[rebuilt]]
committed = "views/btb_meco/btb.lef"
built = "$build/views/btb.lef"

[[rebuilt]]
committed = "views/btb_meco/btb_SS.lib"
built = "$build/views/btb_SS.lib"

[[rebuilt]]
committed = "views/btb_meco/btb_TT.lib"
built = "$build/views/btb_TT.lib"

[[rebuilt]]
committed = "views/btb_meco/btb_FF.lib"
built = "$build/views/btb_FF.lib"

# The base's final layout is the start. Its DEF stands for the database,
# because the sign-off tools read DEF. The change is made in metal alone: no
# cell moves or changes, fill included, and the supply layers and the clock
# tree stay as they are. Netlist and logic are left out of keep, because the
# spare cells taken into use change both.
[frozen]
start = "$base/final/btb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "V7", "M9", "V8"]
