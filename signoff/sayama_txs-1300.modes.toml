# modes of the 1.3 GHz grade, both revisions
[[mode]]
name = "func"
sdc = ["constraints/sayama_txs-1300/sayama_txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sayama_txs-1300/sayama_txs_shift.sdc"]

# scan ports, stitched after placement: in functional mode each chain's input
# is timed against its first flop's clock (clk_core) and its output against
# its last flop's clock (clk_div4), each at that clock's interface budget; in
# shift mode both are timed against scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3462]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.5231]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
