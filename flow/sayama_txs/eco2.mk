# ECO 2: revision B of the 1.3 GHz grade, wired from its spare cells; the
# changed nets are routed alone on M2 to M6, every other wire held
ECO_ROUTE := flow/sayama_txs/eco2_route.tcl
ECO_ROUTE_INPUTS := scripts/def_splice.py
# after routing, the revision's nets that slew too much take repeaters from
# the spares left, and the nets that this changes are routed alone again
ECO_FIX := flow/sayama_txs/eco2_fix.tcl
ECO_FIX_PASSES := 1 2 3

# the stage's own bad starts, run with the sign-off
ECO_BAD := eco-spares-bad eco-route-bad check-floorplan-bad

# synthesis of the patched RTL follows revision A's recorded choices, so that
# the CRC and other logic that the patch leaves alone is built as revision A's
SYNTH_FOLLOWS_BASE := 1
