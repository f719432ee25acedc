# Robin-BTB sign-off, base revision at either grade: build, layout files
# and hand-off views

[vars]
build = "build/btb"

[files]
synth = "$build/synth/btb.v"
def = "$build/final/btb.def"
gds = "$build/final/btb.gds"

# Hand-off views, committed and rebuilt from the final layout by make views
[[rebuilt]]
committed = "views/btb.lef"
built = "$build/views/btb.lef"

[[rebuilt]]
committed = "views/btb_SS.lib"
built = "$build/views/btb_SS.lib"

[[rebuilt]]
committed = "views/btb_TT.lib"
built = "$build/views/btb_TT.lib"

[[rebuilt]]
committed = "views/btb_FF.lib"
built = "$build/views/btb_FF.lib"


