include = ["signoff/sayama_txs-1300.limits.toml", "signoff/sayama_txs.common.toml", "signoff/sayama_txs-1300.modes.toml"]
design = "design-1300-eco2.json"
patience = 3

# revision B of the 1.3 GHz grade: the counter clears and the new ID, wired
# from the spare cells of revision A's routed database (runs/eco_2.rst)
[files]
synth = "build/sayama_txs-1300-eco2/1_synth.v"
def = "build/sayama_txs-1300-eco2/final.def"
gds = "build/sayama_txs-1300-eco2/final.gds"

[frozen]
start = "build/sayama_txs-1300/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_14_sdfh", "spare_30_sdfh"]
reason = "a metal-only revision; the two spare flip-flops taken into use leave the clk_core leaves that the tree gave them for a leaf of the core crossing branch and one of clk_div2"

# the revision's plan: no cell added, removed, moved or resized, and only the
# nets whose pins the stage changes rerouted (runs/eco_2.rst)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 170
