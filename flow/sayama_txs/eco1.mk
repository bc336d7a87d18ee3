# the 1.2 GHz product: ECO 1's function, laid out from synthesis in the
# outline and pins of release 1.1
NEW_LAYOUT := 1

# floorplan
# The outline of releases 1.0 and 1.1 in sites and rows; the starting
# utilization in it is held to at most CORE_UTILIZATION.
CORE_SITES := 2746
CORE_ROWS := 686
CORE_UTILIZATION := 0.65
# Every pin where release 1.1 has it, from a list that scripts/pins_from_def.py
# wrote from release 1.1's routed DEF.
PIN_PLACES := flow/sayama_txs/pins_release_1.1.tcl

# Every stage runs at four threads, so that it repeats exactly and builds
# beside the 1.3 GHz grade on one machine.
THREADS := 4

# clock tree
# scan_clk reaches the divided muxes through three buffers, as in the 1.3 GHz
# grade, so that shift mode keeps the functional skews between the divided
# and core registers. Without them, on the first layout of this product,
# shift-mode hold repair put 8,038 buffers on the paths from the divided
# registers into the core, and clk_div2 to clk_core setup at SS missed by
# 27.3 ps on them.
SCAN_CLOCK_DELAY := 3
