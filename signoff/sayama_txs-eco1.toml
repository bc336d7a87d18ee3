include = ["signoff/sayama_txs.limits.toml", "signoff/sayama_txs.common.toml", "signoff/sayama_txs.modes.toml"]
design = "eco/eco1/design.json"
patience = 3

# the 1.2 GHz product: ECO 1's function, laid out from synthesis in release
# 1.1's outline with its pins
[files]
synth = "build/sayama_txs-eco1/1_synth.v"
def = "build/sayama_txs-eco1/final.def"
gds = "build/sayama_txs-eco1/final.gds"
