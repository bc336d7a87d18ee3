include = "signoff/sayama_txs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sayama_txs/1_synth.v"
def = "build/sayama_txs/final.def"
gds = "build/sayama_txs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sayama_txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sayama_txs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchronizer"

[[mutants.keep]]
module = "txs_clocking"
reason = "the divided clocks are written with blocking assignments so that they rise before the core registers update, as the balanced clock tree makes them do; read as ordinary flip-flops, every divided register would take the core registers' new values at a shared edge"
