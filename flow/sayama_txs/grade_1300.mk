# 1.3 GHz grade: release 1.1's function, from synthesis on, in the outline,
# pins and floorplan of releases 1.0 and 1.1

# sources: a copy with ECO 1's patches applied
GRADE_FUNCTION := eco1
FUNC_SDC := constraints/sayama_txs-1300/sayama_txs_func.sdc
SHIFT_SDC := constraints/sayama_txs-1300/sayama_txs_shift.sdc
SDC_FILES = $(FUNC_SDC) $(SHIFT_SDC) $(filter-out $(FUNC_SDC) $(SHIFT_SDC),$(wildcard constraints/sayama_txs-1300/*.sdc)) \
  constraints/clocks_shift.sdc constraints/derates.sdc constraints/transitions.sdc constraints/ports.sdc constraints/ports_shift.sdc

# floorplan
# The outline of release 1.0 in sites and rows; the grade's starting
# utilization in it is held to at most CORE_UTILIZATION.
CORE_SITES := 2746
CORE_ROWS := 686
CORE_UTILIZATION := 0.65
# Every pin where release 1.1 has it, from a list that scripts/pins_from_def.py
# wrote from release 1.1's routed DEF: the pin placer follows the netlist, and
# the grade's netlist differs.
PIN_PLACES := flow/sayama_txs/pins_release_1.1.tcl

# hand-off views: the lanes' output budget raised by 100 ps for the check's
# bad-input run
VIEW_BROKEN_DELAY := s/-max 346.2 \[get_ports lane_\*\]/-max 446.2 [get_ports lane_*]/

# Every stage of the grade runs at four threads, so that it repeats exactly
# and builds beside release 1.1 on one machine.
THREADS := 4

# spare cells, as a stage between scan stitching and the clock tree
SPARES := 1

# clock tree
# scan_clk reaches the divided muxes through three buffers, so that shift mode
# keeps the functional skews between the divided and core registers. The
# crossing registers of clk_core take 6 ps more of late branch than in
# release 1.0: on route-1300c the branch came out at a mean of 407.7 ps, and
# it is meant to lie at 410 to 415 ps.
SCAN_CLOCK_DELAY := 3
CTS_LATE_BRANCH := 44

# Each tree target lies under its routed goal (380 ps, and 450 ps for the
# divided clocks) by the routed trees' offsets from the tree stage's
# estimates on the grade's route-1300-14a: +7.3 ps for clk_core, +0.8 ps for
# clk_div2 and +4.9 ps for clk_div4. With the targets of revision A, that
# layout's clk_core mean came out at 386.5 ps and its clk_div4 mean at
# 455.2 ps, over their 5 ps bands, and its crossing branch at 420.7 ps.
CTS_CORE_TARGET := 372.7
CTS_DIV2_TARGET := 449.2
CTS_DIV4_TARGET := 445.1
