# Robin-BTB limits of the 1.2 GHz grade, from the specification. The same
# layout as the 1.1 GHz grade. The top level's port budgets keep their
# figures in ps, and the macros' power scales by 12/11 with their access rate
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size: the frozen RTL synthesizes to about
# 45,000 cells at four banks, the largest count that the specification accepts
cells = 90000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.28, fakeram_256x128 = 5.46 }

# Core clock, 1.2 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.027]

# Scan shift clock, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Lookup requests, and their ready in reverse
[[timing.port]]
name = ["lookup*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Prediction responses, and their ready in reverse
[[timing.port]]
name = ["predict*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# Branch updates and configuration, and their ready in reverse
[[timing.port]]
name = ["update*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# Flush, and its ready in reverse
[[timing.port]]
name = ["flush*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# Reset from the cluster's reset synchronizer, 25% of the 1.1 GHz cycle
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2273]

# Scan pins while the core clock runs, 40% of the 1.1 GHz cycle
[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 0.3637]
output_ns = [0.0, 0.3637]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port, clock included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained lookup rate, both ports on different banks
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

# Sustained update rate, one a bank every two cycles with no lookup there
[[goal]]
figure = "bench_update_rate_pct"
min = 100.0

# Outline frozen at RTL freeze: 2:1 at 62% starting utilization gives a core
# of 277.776 by 138.78 um in a die of 281.232 by 142.02 um (39,940.6 um2)
[[goal]]
figure = "die_area_um2"
max = 39941.0
