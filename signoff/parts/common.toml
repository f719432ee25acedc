# Robin-BTB sign-off, the part that every revision and grade shares:
# the SRAMs' models, the scan ports that the layout adds, the unread
# inputs and the power feed points

# The project's own models store exactly the written word, and plant one
# wrong bit on request for the parity test
[[macro]]
name = "fakeram_256x64"
model = ["tb/cells/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/cells/fakeram_256x128.v"]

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
