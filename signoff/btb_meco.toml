# Robin-BTB sign-off, metal-only revision
include = "signoff/btb.limits.toml"
name = "btb_meco"
design = "design_meco.json"
patience = 3

[vars]
base = "build/btb"
build = "build/btb_meco"

# The netlist synthesized from the patched RTL is the source of the change
# and the reference for equivalence
[files]
synth = "$build/synth/btb.v"
def = "$build/final/btb.def"
gds = "$build/final/btb.gds"

# The project's own models store exactly the written word, and plant one
# wrong bit on request for the parity test
[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.v"]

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

[[mode]]
name = "func"
sdc = ["constraints/btb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_shift.sdc"]

# The base's final layout is the start. Its DEF stands for the database,
# because the sign-off tools read DEF. The change is made in metal alone: no
# cell moves or changes, fill included, and the supply layers and the clock
# tree stay as they are. Netlist and logic are left out of keep, because the
# spare cells taken into use change both.
[frozen]
start = "$base/final/btb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "V7", "M9", "V8"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Address bits 1:0 are ignored (instructions are four bytes), and an exit
# target keeps bits 31:2 only; the upper bits come from the lookup address
[[allow]]
what = "unread_input"
names = [
    "lookup0_addr[0]", "lookup0_addr[1]", "lookup1_addr[0]", "lookup1_addr[1]", "update0_addr[0]", "update0_addr[1]",
    "update1_addr[0]", "update1_addr[1]", "update0_target[32]", "update0_target[33]", "update0_target[34]", "update0_target[35]",
    "update0_target[36]", "update0_target[37]", "update0_target[38]", "update0_target[39]", "update0_target[40]", "update0_target[41]",
    "update0_target[42]", "update0_target[43]", "update0_target[44]", "update0_target[45]", "update0_target[46]", "update0_target[47]",
    "update1_target[32]", "update1_target[33]", "update1_target[34]", "update1_target[35]", "update1_target[36]", "update1_target[37]",
    "update1_target[38]", "update1_target[39]", "update1_target[40]", "update1_target[41]", "update1_target[42]", "update1_target[43]",
    "update1_target[44]", "update1_target[45]", "update1_target[46]", "update1_target[47]",
]
reason = "the specification stores target bits 31:2 and ignores address bits 1:0"

# Feed points on the M9 straps in a 50 um grid, standing for the chip grid's
# bumps; the strap nearest each grid point carries it
[power]
sources.VDD = [["M9", 26.5, 25.0], ["M9", 26.5, 75.0], ["M9", 26.5, 125.0], ["M9", 76.5, 25.0], ["M9", 76.5, 75.0], ["M9", 76.5, 125.0], ["M9", 126.5, 25.0], ["M9", 126.5, 75.0], ["M9", 126.5, 125.0], ["M9", 176.5, 25.0], ["M9", 176.5, 75.0], ["M9", 176.5, 125.0], ["M9", 226.5, 25.0], ["M9", 226.5, 75.0], ["M9", 226.5, 125.0], ["M9", 276.5, 25.0], ["M9", 276.5, 75.0], ["M9", 276.5, 125.0]]
sources.VSS = [["M9", 23.5, 25.0], ["M9", 23.5, 75.0], ["M9", 23.5, 125.0], ["M9", 73.5, 25.0], ["M9", 73.5, 75.0], ["M9", 73.5, 125.0], ["M9", 123.5, 25.0], ["M9", 123.5, 75.0], ["M9", 123.5, 125.0], ["M9", 173.5, 25.0], ["M9", 173.5, 75.0], ["M9", 173.5, 125.0], ["M9", 223.5, 25.0], ["M9", 223.5, 75.0], ["M9", 223.5, 125.0], ["M9", 273.5, 25.0], ["M9", 273.5, 75.0], ["M9", 273.5, 125.0]]
