include = ["signoff/sayama_txs-1300.limits.toml", "signoff/sayama_txs.common.toml", "signoff/sayama_txs-1300.modes.toml"]
design = "design-1300-eco2.json"
patience = 3

# the 1.3 GHz grade: ECO 2's function on top of ECO 1's, laid out from
# synthesis in the outline of the 1.2 GHz product
[files]
synth = "build/sayama_txs-1300-eco2/1_synth.v"
def = "build/sayama_txs-1300-eco2/final.def"
gds = "build/sayama_txs-1300-eco2/final.gds"

[frozen]
start = "build/sayama_txs-eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "either grade must fit the same site in the chip, with the same pins in the same order"
