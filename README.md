# Sayama-TXS

Sayama-TXS is the time-slotted fabric transmit scheduler of a line-card chip.
It counts the cells waiting in 1,024 virtual output queues (256 destinations
by four classes), follows a slot table that grants each of eight fabric
planes one destination per slot, picks the class of each cell by deficit
round robin, requests the cells from the packet buffer, stages one slot of
them per plane in a 128x64 register file and sends each slot on the plane's
64-bit lane behind a header and ahead of a CRC-32 word. It also streams a
smoothed arrival rate of every VOQ to the schedule controller, which returns
new slot tables on the same port. The block is one flat level, `sayama_txs`,
on ASAP7 with 14 SRAM macros, a core clock, two divided clocks and a scan
clock, in functional and scan-shift modes. It ships in two speed grades with
one outline and one pin map: 1.2 GHz (`sayama_txs-eco1`, `ID` 0x54585301)
and 1.3 GHz (`sayama_txs-1300-eco2`, revision C, `ID` 0x54585302, with the
counter clears of revision B).

![Routed layout](doc/sayama_txs_final.png)

The routed layout of the 1.2 GHz grade (run route-14e), cells and macros
only: the staging macros in two staggered columns at the west, the bank and
table column in the middle with the three reserved M7 bands shaded, lanes at
the east.

## Status

Release 1.4 (`doc/release_1.4.rst`) mends three faults that both products
shared: a stray beat at the edge that launches a cell request was taken as
the cell's first, a pick made as the div2 reset took hold was never
requested, and the divider-align window was formed from asynchronous clears
and opened before the divided resets were asserted (review rows M1 to M3).
The locked testbench now fails a picked position without a request, and the
lost, resets and config runs, which failed on the earlier RTL, pass. Both
products are laid out again from synthesis, in release 1.1's outline with
its pins (`runs/layout_14.rst`): route-14e for the 1.2 GHz grade and
route-1300-14d for the 1.3 GHz grade.

Both products are signed off. `make signoff` on a fresh checkout of 4de6533
with an empty build folder (run signoff-11, `runs/signoff_11.rst`) rebuilt
both layouts with their DEFs equal byte for byte to those of the recording
runs (md5 135c2fc9 and 5b3b2cf9) and ended in **SIGNOFF PASS** for the
1.2 GHz grade (29 checks) and the 1.3 GHz grade (30 checks), both records
matched, with every own check of both passing. The recording runs
signoff-eco1-14e and signoff-1300-14d (commit 5f64e45) had passed the same
checks. CI (`.ci/run` on a clean clone with an empty HOME) passed on
4de6533 in 9 minutes (run ci-14b). Commits after 4de6533 change documents
and run records only.

The sign-off timing of the SRAM macros rests on their typical-only views
with a 10% derate, so every timing figure below that includes a memory path
is an estimate. Timed again with the kit's own corner ratios on their delays
and checks (`make macro-corners`), the memories' read paths miss setup at SS
by 97.2 ps on the 1.2 GHz grade and 113.1 ps on the 1.3 GHz grade; hold
passes. This stands in `tb/pending` as the one listed miss (review row M5).

Releases 1.0 to 1.3 (release 1.0's layout, ECO 1 on it as release 1.1,
revision A of the grade as release 1.2 and its metal-only revision B as
release 1.3) were signed off as their release notes in `doc/` state, and
`make signoff` at commit c0237d8 rebuilds and signs off release 1.1 and
revision B. The ECO stages, their bad starts and their pictures stay in
`flow/`, `scripts/` and `tests/cases/` and run at that commit; the present
build does not use them.

The outline that the 62% rule gave from release 1.0's trial netlist is a die
of 152.604 by 189.540 um (28,925 um2, the locked goal of both grades) and a
core of 148.284 by 185.220 um (27,465 um2); both products keep it.

The figures below come from the recording runs signoff-eco1-14e on route-14e
and signoff-1300-14d on route-1300-14d (commit 5f64e45), with their own
checks, unless a row names another run.

| Target | Specification | 1.2 GHz grade (route-14e) | 1.3 GHz grade, revision C (route-1300-14d) |
|---|---|---|---|
| Core clock period | 833.3 ps; 769.2 ps | 833.3 ps | 769.2 ps |
| Plane throughput (`bench_plane_gbps`) | 76.8; 83.2 Gb/s | 76.803 Gb/s | 83.203 Gb/s |
| Block throughput | 614.4; 665.6 Gb/s | 614.43 Gb/s | 665.63 Gb/s |
| Testbench on the RTL | every run passes | sign-off bench 16 of 16 items; 40 of 40 runs in two simulators, 8 from a random start each (`make ECO=eco1 bench-four-state`) | sign-off bench 16 of 16 items at `+period_ns=0.7692`; 40 of 40 runs (`make GRADE=1300 ECO=eco2 bench-four-state`, at the locked runner's 0.8333 ns) |
| A picked position sends its request; a beat with no request waiting is ignored (the testbench's lost, resets and config runs) | pass | pass (on the RTL before the mends 14 of 19 runs passed, these failing) | pass |
| LAST_DESC pairs under enqueue traffic (`desc_pair`) | no torn pair | passes | passes |
| Counter clears and `ID` (interface patch of the 1.3 GHz grade) | a write clears `REFUSED_LOADS` or `LOST_CELLS` at its stated edge; `ID` reads 0x54585302 | not in this product (`ID` 0x54585301) | the refusals, lost, resets and registers runs pass |
| Divider-align window (own test of the clocking unit, `make align-window`) | the interface's window; every shortened divided cycle inside its reset | 148 cases pass; the unit before the mend fails 61 checks (`make align-window-bad`) | the same unit |
| Reset tests from a random start, assertions armed from reset | pass in both simulators | 8 of 8 in each simulator | 8 of 8 in each simulator |
| Testbench on the synthesized and routed netlists | every run passes | 24 of 24 items | 24 of 24 items |
| Coverage of lines and branches | 90% | 100% of 850 lines and 412 branches | 100% of 857 lines and 416 branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 (three of them in the clocking unit, caught) | 30 of 30, 18 of 20 |
| No control output unknown after reset (four-state) | none | none | none |
| Setup and hold, SS, TT and FF, both modes, extracted (estimate where a path touches a memory) | no negative slack | 42 of 42 items; setup +35.9 ps, hold +0.9 ps (shift mode at FF) | 42 of 42 items; setup +28.4 ps, hold +11.0 ps |
| Memories' paths with the kit's corner ratios (own check, estimate) | no negative slack | setup at SS -97.2 ps (listed miss); hold +31.5 ps at FF | setup at SS -113.1 ps (listed miss); hold +34.4 ps at FF |
| Clock insertion at SS, functional mode (own clock report) | 380 ps core, 450 ps divided, within 5 ps | 378.0, 450.1, 449.5 ps | 378.7, 450.0, 450.7 ps |
| Crossing branch of clk_core (plan, review row G3) | 410 to 415 ps | 406.3 ps mean (3.7 ps under) | 410.0 ps mean |
| Skew within each domain, every corner and mode | 60 ps | at most 46.5, 7.7, 5.4 ps | at most 51.1, 10.0, 7.1 ps |
| Skew between clk_core and each divided clock at the crossing registers | 60 ps | at most 50.6, 50.4 ps | at most 47.4, 49.4 ps |
| Clock-path transition at every clock pin, every corner and mode (own script) | 80 ps | at most 64.9 ps | at most 72.3 ps |
| Data transition and capacitance, every corner | Liberty's and the constraints' limits | 13 of 13 items; worst slew 164.2 ps (a scan enable) at SS | 13 of 13 items; worst slew 155.3 ps at SS |
| Static IR drop on the workload, fed at the bump sites (estimate) | 3% per rail | 1.83% VDD, 2.05% VSS | 1.86% VDD, 2.21% VSS |
| Power on the sustained workload (estimate: typical-only macro views) | | 118.3 mW, 94.9 mW in the macros | 129.5 mW, 102.6 mW in the macros |
| Router DRC, unrouted nets | none | 0, 0 | 0, 0 |
| Kit DRC and LVS (sign-off decks) | clean | no marker beyond the stock rules in the 61 windows of one draw; LVS 7 of 7 | no marker beyond the stock rules in the 61 windows of one draw; LVS 7 of 7 |
| Held to the 1.2 GHz grade (frozen check) | the same ports, pins, pin order and outline | pins placed from release 1.1's list | ports, pins, pin order and outline unchanged |
| Routed netlist equal to the RTL (equivalence checker, functional mode) | proved | proved in two steps; the sign-off command's check 6 of 6 | proved in two steps; the sign-off command's check 6 of 6 |
| Scan chains shift intact on the routed netlist | 16 chains | 16 of 16 (505 to 509 flip-flops) | 16 of 16 (506 to 509 flip-flops) |
| Hand-off views read back in a fresh timing session | the gate's worst slack within 1 ps | equal, both modes at SS and FF | equal, both modes at SS and FF |
| Port groups of the timing model in the top's wrapper, SS and FF | no negative slack | every group met; least: hold at FF on `pb_cell_in` +13.3 ps | every group met; least: hold at FF on `pb_req_out` +7.6 ps |
| Utilization | 62% at the start (at most 65% in the kept outline) | 62.2% at the floorplan, 70.1% routed | 63.0% at the floorplan, 71.9% routed |
| Outline | 1.25 times as tall as wide | core 148.284 x 185.220 um (1.249) | the same outline and pins |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | the same bands |
| SLVT share | at most 25% | 3.7% of 86,686 cells | 3.8% of 93,289 cells |
| Placed instances | about 80,000 | 86,686 cells and 14 macros | 93,289 cells and 14 macros, 416 spare cells among them |
| Spare cells for metal-only ECOs | a few hundred | none | 416 in 32 groups (a scan flop, 11 gates and a tie cell each), none in use |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states; model, 88276df, release 1.0); not run again | the same function |

Open:

- The memories' corner margin: with the kit's own corner ratios on their
  typical-only views, their read paths miss setup at SS by 97.2 ps on
  the 1.2 GHz grade and 113.1 ps on the 1.3 GHz grade (about 2,000
  endpoints each, the banks' read-modify-write and the planes' reads; own
  check `make macro-corners`, listed in `tb/pending`). Meeting the ratios
  would take a register after every memory read, which changes the cycle
  timing that the interface states; the sign-off timing's figures that
  include a memory path are estimates.
- The crossing branch of clk_core on the 1.2 GHz grade lies at a mean of
  406.3 ps, 3.7 ps under the plan's 410 to 415 ps (review row G3; the 1.3
  GHz grade's is at 410.0 ps); every crossing pair is within 50.6 ps, under
  the 60 ps target.
- The 1.2 GHz grade's hold margin at FF in shift mode is +0.9 ps by the
  sign-off command (+9.9 ps by the flow's own timer, whose extraction
  differs).
- Mutants 101 (`u_estimator.req_q` stuck at 1) and 107 (plane 1's request
  copy loaded at every core edge) survive the default draw, as in every
  release: 101 changes no output by reasoning, and the equivalence checker's
  sequential proof ends undecided (`make equiv-mutant`); 107 differs only at
  `pb_req_voq` while `pb_req_valid` is low, which the interface leaves
  undefined (`make mutant-pair`). A further draw with seed 2 on the 1.2 GHz
  grade (run mutants-eco1-seed2) caught 24 of 30 and 19 of 20, under the
  85% bar: its survivors are a CRC position map bit of plane 7, the core
  reset synchronizer's first stage stuck at 1, a beat clock gate's test
  enable stuck at 1, one decay shift bit of plane 3, one term of plane 6's
  update claim, plane 7's bank load enable, and bit 13 of the epoch count.
  The locked testbench cannot take new tests; the align-window test fails
  on the synchronizer's first stage held at 1, and the others have no test.
- The sign-off DRC deck checks 61 of the die's 304 windows in a run; each
  product's layout was checked in the one draw of its sign-off run, all
  without a marker beyond the stock rules, and the other windows were not
  drawn.
- The outputs of the hand-off timing model read worse than the flat block by
  the common-path credit of their reference registers
  (`doc/integration.rst`); every port group meets its budget. The typical
  corner's constraints and models are written but not timed against
  anything, and no top constraints file is given for shift mode.
- The four-state and random-start runs of the locked runner use its
  0.8333 ns period on both products; the 1.3 GHz grade's runs at 0.7692 ns
  are the sign-off command's bench and gate-level runs.
- Power and IR drop rest on the macros' typical-only views and are
  estimates.
- The clock report's crossing skew counts registers only: the banks' clock
  pins sit at about 365 ps at SS while clk_div2 launches into their write
  data at about 450 ps (review row G6); those paths are timed with their
  real arrivals and meet.
- The sign-off command's equivalence check rests 256 of about 26,900
  compare points, the lanes' CRC registers, on 20,000 random cycles rather
  than a proof. The project's own proof of the routed netlist holds in
  functional mode only, in two steps through the synthesized netlist, with
  the lockup latches read as buffers and clock gates as enables
  (`tools/README.rst`).

## Documents

- `doc/plan.rst`: the specification's targets, derived budgets, floorplan,
  clock plan, resets and verification plan.
- `doc/interface.rst`: ports and registers, cycle by cycle where it matters;
  `eco/eco2/1_interface.patch` adds the 1.3 GHz grade's counter clears and
  `ID`.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/design_review.rst`: the review table, R1 to R20, G1 to G6, E1 to E8
  and M1 to M6, with the test or run that covers each fault.
- `doc/integration.rst`: what the chip's top must provide around the block,
  and the hand-off views of both grades.
- `doc/release_1.0.rst` to `doc/release_1.4.rst`: what each release holds,
  its figures and open items.
- `eco/eco1/` and `eco/eco2/`: the patches of each product's function,
  applied to a copy of the sources; `eco/eco1/design.json` and
  `design-1300-eco2.json` describe the two copies.
- `flow/sayama_txs/eco1.mk`, `flow/sayama_txs/grade_1300.mk`,
  `flow/sayama_txs/eco2.mk` and `constraints/sayama_txs-1300/`: the settings
  and constraints of the two products.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs three jobs at a time. The first runs the macro-model test, the
align-window test of the clocking unit and its bad input, and on the 1.2 GHz
grade's copy the sign-off command's function checks (lock, design
description, testbench, coverage and mutants), the four-state X check and
the testbench in both simulators with random starts; then the lock, design
and testbench checks of the 1.3 GHz grade's copy at `+period_ns=0.7692`. The
second runs the 1.2 GHz grade's flow at full size through detailed routing;
on the routed database it runs the gate of slack in both modes at SS and FF,
router DRC, unrouted nets, unconstrained endpoints, macros and supplies
(items that `tb/pending` lists pass as pending), the clock-path slew at
every corner and mode, the equivalence proof of the routed netlist against
the RTL, the floorplan and scan checks, the SLVT share, the layout picture,
the early sign-off run on the placed design and the bad-input runs of these
checks. The third runs the 1.3 GHz grade's flow through detailed routing
with its gate, equivalence proof, floorplan check, SLVT share and early
sign-off run.

`make signoff` builds and signs off both products from a clean checkout,
side by side. For each it rebuilds the layout to GDS, writes the hand-off
views, runs the whole sign-off command on its configuration and the
project's own checks (scan shift through every chain, the four-state reset
check, clock windows and clock-path slew at every corner and mode, the
routed-layout gate, the memories' corner timing, equivalence, the align
window, utilization, SLVT share, M7 reservation and pin sides, and each
check's bad-input run), and fails if any part of either failed. `make
signoff-eco1` and `make signoff-1300-eco2` sign off one product each. Each
target takes `ECO=eco1` or `GRADE=1300 ECO=eco2` to work on that product's
results folder (`build/sayama_txs-eco1/`, `build/sayama_txs-1300-eco2/`)
after `make ECO=eco1 eco-source` or `make GRADE=1300 ECO=eco2 eco-source`
has written its patched copy. `make ECO=eco1 views` writes the hand-off
views into `build/views-eco1/` (`build/views-1300-eco2/`; LEF, the
scan-inserted netlist, SPEF and plain constraints of both modes at three
corners, Liberty models of both modes, the top's constraints around the
model and the chain description) and checks them (`doc/integration.rst`).
Other targets: `make bench`, `make bench-four-state`, `make xcheck`, `make
align-window`, `make clock-report`, `make clock-slew`, `make route-gate`,
`make macro-corners`, `make equiv-rtl`, `make equiv-mutant` (the proof of
mutant 101, which ends undecided and so fails), `make mutant-pair`, `make
trial-pairs` (path groups on the placed database), `make GRADE=1300 ECO=eco2
picture-spares`, `make model` (the Murphi models; needs the `rumur`
package, outside CI), `make synth`, `make place`, `make final gds`. Every
stage of both products runs at four threads (`THREADS`), and changing it
rebuilds every stage.

The project needs these tools on the machine: `signoff`, the sign-off command,
which is the project's only sign-off (only `SIGNOFF PASS` counts as signed
off); the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`; OpenROAD, Verilator, KLayout and Python 3; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
