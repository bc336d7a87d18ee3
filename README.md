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
clock, in functional and scan-shift modes. It comes in two speed grades with
one outline and one pin map: 1.2 GHz (release 1.1) and 1.3 GHz
(`sayama_txs-1300`, new in release 1.2). Revision B of the 1.3 GHz grade
(`sayama_txs-1300-eco2`, release 1.3) is a metal-only change of its layout
in which a write clears `REFUSED_LOADS` or `LOST_CELLS` and `ID` reads
0x54585302.

![Routed layout](doc/sayama_txs_final.png)

The routed layout of release 1.1 (run eco1-e, release 1.0's layout of run
route-4i with the ECO's 54 cells, too small to see here), cells and macros
only: the staging macros in two staggered columns at the west, the bank and
table column in the middle with the three reserved M7 bands shaded, lanes at
the east.

## Status

Release 1.3 (`doc/release_1.3.rst`) adds revision B of the 1.3 GHz grade,
`sayama_txs-1300-eco2`: revision A's routed layout (release 1.2) changed in
metal and vias up to V5 alone, wired from 74 of the 384 spare gates and
flip-flops that release 1.2 placed, with no cell added, removed, moved or
resized. It builds with `make GRADE=1300 ECO=eco2` from a copy of the
sources with ECO 1's and ECO 2's patches applied (`eco/eco2/`), by the ECO
stage `flow/sayama_txs/eco2.tcl`, three passes of slew repair on the routed
database (`flow/sayama_txs/eco2_fix.tcl`) and the routing of the changed
nets alone with every other wire held (`flow/sayama_txs/eco2_route.tcl`).
Its design description is `design-1300-eco2.json` and its sign-off
configuration `signoff/sayama_txs-1300-eco2.toml` (the grade's locked
limits, `[frozen]` against revision A's DEF with V6 to M9 held, and goals of
0 cells added, removed, moved or resized and at most 170 nets rerouted). Its
layout is eco2-s8b (DEF md5 5e8914f1), built at commit 8991f94 and again,
equal, at 4d8c72e (`runs/eco_2.rst`). Release 1.1 and revision A are
unchanged.

Revision B is signed off. `make signoff` on a fresh checkout of 541a737
with an empty build folder (run signoff-10, `runs/signoff_10.rst`, 1 h 6
min) rebuilt release 1.0, 1.1, revision A and revision B with their DEFs
equal byte for byte to theirs (md5 7cc69c77, 31e8d1b2, 90ec078c and
5e8914f1), and ended in **SIGNOFF PASS** for release 1.1 and for revision B
(30 checks each, both records matched), with every own check of both
passing. The release run of revision B (`signoff run
signoff/sayama_txs-1300-eco2.toml --release`, run release-f at 41ef641)
ended in **SIGNOFF PASS** against the record of signoff-1300-eco2a (17 of 17
figures matched). `signoff/pending` is empty.

Before that, the sign-off command's equivalence check had left the next
state of one CRC register (`g_plane[6].u_plane.u_transmit.crc[20]`)
undecided (recording run signoff-1300-eco2a at 4d8c72e, and signoff-9 and
release-e at 8ff7a9a), and the item stood in `signoff/pending` as a fault of
the check. The cause was the project's: the routed netlist keeps revision
A's logic wherever the patch leaves it alone, while the synthesis of the
patched RTL had built it afresh, so the check compared two forms of the
same CRC (review row E8). Synthesis now records its operator choices, and
revision B's synthesis follows revision A's (commits 2ca00f1, 8d4c7fc);
revision A's netlist and both layouts are unchanged by it, and the check
proves every register (`runs/eco_2.rst`).

Commit f419310 strengthened revision B's tests against a mutant of the
patched decode that a further draw had left alive (`runs/eco_2.rst`); the
sign-off command's bench (16 of 16), coverage, gatesim (24 of 24) and
mutants (30 of 30, 18 of 20) pass on those tests in signoff-10. CI
(`.ci/run` on a clean clone with an empty HOME) passed on f419310 in 16
minutes, and on 41ef641, with revision B's followed synthesis, in 19
minutes (run ci-eco2-follow).

Release 1.2 added the 1.3 GHz grade, `sayama_txs-1300`: release 1.1's
function synthesized and laid out anew at 769.2 ps in release 1.1's outline,
with the same pins in the same places and order, built with `make
GRADE=1300` (`constraints/sayama_txs-1300/`, `design-1300.json`,
`signoff/sayama_txs-1300.toml`). Its layout, revision A, is route-1300f,
built at commit 3a4783f (`runs/route_1300.rst`). A clean `make signoff` of
release 1.2 on a fresh checkout of a7c301b (signoff-8, 1 h 39 min) ended in
**SIGNOFF PASS** for release 1.1 and revision A (30 checks each, both
records matched) with every own check passing, as did the release run of
the grade (release-d). `make signoff-1300` still signs off revision A alone;
`make signoff` now rebuilds revision A, checks that its DEF equals release
1.2's (md5 90ec078c), and signs off release 1.1 and revision B; `make
signoff-1300-eco2` signs off revision B alone.

Release 1.1 was signed off by run signoff-5 at commit 19b71a8 and the release
run release-c at 9fa30cf, and release 1.0 by signoff-4 and release-b;
`make signoff-1.0` on a fresh checkout of 2543b88 passed again (signoff-6,
`runs/signoff_6.rst`). `doc/release_1.0.rst` and `doc/release_1.1.rst` list
what each holds. Every figure below names its run and commit; `runs/` has a
record of each run.

The RTL is frozen at commit f75ebf9. The outline that the 62% rule gave from
the trial netlist is a die of 152.604 by 189.540 um (28,925 um2, also the
locked goal of both grades) and a core of 148.284 by 185.220 um (27,465 um2).
ECO 1 changes the register slave by a patch, for the defect in review row
R18; the grade needed no RTL change.

Release 1.1's figures come from signoff-5 (commit 19b71a8), revision A's
from signoff-7 (commit 3a4783f), repeated exactly by signoff-1300f,
release-d and signoff-8 (a7c301b) on the same layout files, and revision
B's from signoff-1300-eco2a (commit 4d8c72e, layout eco2-s8b), repeated
exactly by release-f (41ef641) and signoff-10 (541a737) on the same layout
files, unless a row names another run.

| Target | Specification | 1.2 GHz, release 1.1 | 1.3 GHz grade, revision A | 1.3 GHz grade, revision B |
|---|---|---|---|---|
| Core clock period | 833.3 ps; 769.2 ps | 833.3 ps | 769.2 ps | 769.2 ps |
| Plane throughput (`bench_plane_gbps`) | 76.8; 83.2 Gb/s | 76.803 Gb/s | 83.203 Gb/s | 83.203 Gb/s |
| Block throughput | 614.4; 665.6 Gb/s | 614.43 Gb/s | 665.63 Gb/s | 665.63 Gb/s |
| Testbench on the RTL | every run passes | sign-off bench 16 of 16 items; 40 of 40 runs in two simulators, 8 from a random start (`make ECO=eco1 bench-four-state`, 0ffff13) | sign-off bench 16 of 16 items at `+period_ns=0.7692` | sign-off bench 16 of 16 items at `+period_ns=0.7692`; 40 of 40 runs in two simulators, 8 from a random start each (`make GRADE=1300 ECO=eco2 bench-four-state`, at the locked runner's 0.8333 ns) |
| LAST_DESC pairs under enqueue traffic (`desc_pair`) | no torn pair | 0 of 390 torn (release 1.0: 374) | passes at 769.2 ps | passes at 769.2 ps |
| Counter clears and `ID` of revision B (interface document of the revision) | a write clears `REFUSED_LOADS` or `LOST_CELLS` at its stated edge; `ID` reads 0x54585302 | not in this product (`ID` 0x54585301) | not in this product (`ID` 0x54585301) | the refusals, lost, resets and registers runs pass; their new checks fail 6 of 20 Verilator runs on revision A's RTL (`runs/eco_2.rst`) |
| Reset tests from a random start, assertions armed from reset | pass in both simulators | 8 of 8 in each simulator (bench, 3962d7c, release 1.0) | not run separately (same RTL and testbench) | 8 of 8 in each simulator (`bench-four-state` on the patched copy) |
| Testbench on the synthesized and routed netlists | every run passes | 24 of 24 items | 24 of 24 items | 24 of 24 items |
| Coverage of lines and branches | 90% | 100% of 841 lines and 412 branches | 100% and 100% | 100% of 848 lines and 416 branches |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| No control output unknown after reset (four-state) | none | none | none | none |
| Setup and hold, SS, TT and FF, both modes, extracted | no negative slack | 42 of 42 items; setup +19.8 ps, hold +9.2 ps | 42 of 42 items; setup +21.2 ps, hold +12.8 ps | 42 of 42 items; setup +20.3 ps, hold +12.5 ps |
| Clock insertion at SS, functional mode (own clock report) | 380 ps core, 450 ps divided, within 5 ps | 384.6, 452.1, 453.7 ps | 381.0, 452.8, 453.4 ps | 381.1, 453.0, 453.4 ps |
| Crossing branch of clk_core (plan, review row G3) | 410 to 415 ps | 414.1 ps mean | 415.1 ps mean (0.1 ps over) | 415.3 ps mean (0.3 ps over); the new crossing register at 414.1 ps |
| Skew within each domain, every corner and mode | 60 ps | at most 52.0, 9.7, 10.6 ps | at most 53.6, 8.1, 6.6 ps | at most 53.4, 8.0, 6.4 ps |
| Skew between clk_core and each divided clock at the crossing registers | 60 ps | at most 48.9, 50.5 ps | at most 45.4, 46.4 ps | at most 44.6, 45.4 ps |
| Clock-path transition at every clock pin, every corner and mode (own script) | 80 ps | at most 69.8 ps | at most 66.8 ps | at most 66.8 ps |
| Static IR drop on the workload, fed at the bump sites (estimate) | 3% per rail | 1.71% VDD, 2.05% VSS | 1.90% VDD, 2.21% VSS | 1.90% VDD, 2.21% VSS |
| Power on the sustained workload (estimate: typical-only macro views) | | 117.9 mW, 94.9 mW in the macros | 128.8 mW, 102.6 mW in the macros | 128.8 mW, 102.6 mW in the macros |
| Router DRC, unrouted nets | none | 0, 0 | 0, 0 | 0, 0 |
| Kit DRC and LVS (sign-off decks) | clean | no marker beyond the stock rules in 202 of the die's 304 windows over 7 draws; LVS 7 of 7 | no marker beyond the stock rules in the 61 windows of one draw; LVS 7 of 7 | no marker beyond the stock rules in 235 of the 304 windows over 14 draws, 83 of the 100 that the revision touches; LVS 7 of 7 |
| Held to its start (frozen check) | ECO: release 1.0's ports, pins, placement, tree and goals; grade: release 1.1's ports, pins, pin order, outline | 54 cells added (at most 100), 0 removed, 156 nets rerouted (at most 180) | ports, pins, pin order and outline unchanged | 0 cells added, removed, moved or resized; 170 nets rerouted (at most 170); base layers, ports, pins, pin order, outline, V6 to M9 and the clock tree unchanged but for the two spare flops excepted |
| Routed netlist equal to the RTL (equivalence checker, functional mode) | proved | proved equal to the patched RTL in two steps | proved equal to the patched RTL in two steps | proved equal to the patched RTL in two steps; the sign-off command's check proves it equal to the followed synthesis (signoff-10, release-f) |
| Scan chains shift intact on the routed netlist | 16 chains | 16 of 16 (504 to 522 flip-flops) | 16 of 16 (505 to 509 flip-flops) | 16 of 16 (505 to 509 flip-flops; chains 7, 12 and 14 one longer) |
| Hand-off views read back in a fresh timing session | the gate's worst slack within 1 ps | equal at 0.1 ps, both modes at SS and FF | equal at 0.1 ps, both modes at SS and FF | equal, both modes at SS and FF |
| Port groups of the timing model in the top's wrapper, SS and FF | no negative slack | every group met; scan outputs' setup at SS +9.1 ps | every group met; least: hold at FF on `pb_req_out` +2.9 ps, `axil_out` +4.7 ps | every group met; least: hold at FF on `pb_req_out` +2.9 ps, `axil_out` +6.4 ps |
| Utilization | 62% at the start (grade: at most 65%) | 62.0% at the floorplan, 70.9% routed | 63.0% at the floorplan, 71.8% routed | as revision A |
| Outline | 1.25 times as tall as wide | core 148.284 x 185.220 um (1.249) | the same outline and pins | as revision A |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | the same bands | as revision A |
| SLVT share | at most 25% | 3.2% of 91,119 cells | 4.7% of 92,679 cells | 4.7% of 92,679 cells |
| Placed instances | about 80,000 | 91,119 cells and 14 macros | 92,679 cells and 14 macros, 416 spare cells among them | as revision A |
| Spare cells for metal-only ECOs | a few hundred | none | 416 in 32 groups (a scan flop, 11 gates and a tie cell each), spread by logic density (`doc/sayama_txs_1300_spares.png`) | 74 taken into use, 310 left (`doc/sayama_txs_1300_eco2.png`) |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states; model, 88276df, release 1.0) | the same function | not run again (units unchanged) |

Open:

- Revision B's DRC rests on 14 draws of the sign-off deck: 83 of the 100
  windows that hold a changed wire or a spare it took were checked, all
  clean; the 17 others, all over SRAM macros, were never drawn (listed in
  `runs/eco_2.rst`).
- Revision B's crossing branch of clk_core lies at a mean of 415.3 ps, 0.3 ps
  over the plan's 410 to 415 ps (revision A: 415.1 ps); its new crossing
  register is at 414.1 ps.
- Revision B's locked bench runs of the four-state and random-start checks
  run at the locked runner's 0.8333 ns; the 0.7692 ns runs are the sign-off
  command's bench and gate-level runs.
- Revision B used up most spares beside the register slave and the two
  counters (groups 24, 25, 28, 29 and 30): a later metal-only change there
  must take spares 30 to 60 um away.
- Mutant 101 (`u_estimator.req_q` stuck at 1) survives. By reasoning it
  changes no output; the equivalence checker's sequential proof from reset
  ends undecided, with and without the phase invariant as checked hints
  (`runs/verify_closure.rst`). Mutant 107 (plane 1's request copy loaded at
  every core edge) differs from the design only at `pb_req_voq` while
  `pb_req_valid` is low, which the interface leaves undefined, so no test
  checks it.
- The sign-off DRC deck checks 61 of the die's 304 windows in a run, and its
  draw favours windows with many wires. Twelve draws on the release 1.0
  layout checked 231 distinct windows, all without a marker beyond the stock
  rules; the 73 others, over the macros, were never drawn, and each
  further draw adds fewer than ten new windows for 20 minutes of run time
  (`runs/drc_windows.rst`). Seven draws on the release 1.1
  layout checked 202 windows, all five that hold the ECO's new cells and 15
  of the 16 that hold its swapped cells; the sixteenth, with four swapped
  cells, was never drawn (`runs/signoff_5.rst`).
- The clock insertion varies by about 5 ps from one layout to the next, as
  wide as the 5 ps band; route-4i meets it with 0.4 ps to spare on clk_core
  (`runs/route_4.rst`).
- The outputs of the hand-off timing model read 16 to 67 ps worse than the
  flat block, which takes common-path credit from its reference register
  (`doc/integration.rst`); since release 1.1 every port group of the model
  still meets its budget, the scan outputs with +9.1 ps of setup at SS. The
  hand-off constraints come at each corner. The typical-corner constraints
  and models are written but not timed against anything, and no top
  constraints file is given for shift mode.
- The ECO's clock hookup costs 2.0 ps of functional hold at FF on
  `enq_valid` (+7.7 ps against +9.7 ps in release 1.0), whose capturing
  register shares a leaf with two of the new registers, and 0.9 ps of
  shift-mode hold at FF (+9.5 ps against +10.4 ps). Scan chain 14 holds the
  sixteen new registers and is 14 flip-flops longer than any chain of
  release 1.0.
- Power and IR drop rest on the macros' typical-only views and are
  estimates. Of 117.9 mW, the macros draw 94.9 mW, with the specification's
  22.0 mW added on top of their Liberty views by the sign-off check.
- The 1.3 GHz grade: the crossing branch of clk_core came out at a mean of
  415.1 ps, 0.1 ps over the plan's 410 to 415 ps (review row G3), while
  every crossing pair is within 46.4 ps; the routed trees move by about 4 ps
  from one layout to the next with the same tree settings
  (`runs/route_1300.rst`). Its timing model meets every port budget, with
  2.9 ps of hold at FF on `pb_req_out` and 4.7 ps on `axil_out`, which a top
  with more clock skew towards the neighbours' registers would miss. Its DRC
  rests on the 61 windows of one draw, and its reset tests from a random
  start were not run apart from release 1.1's, whose RTL and testbench it
  shares. The spare flip-flops are on no scan chain.
- The clock report's crossing skew counts registers only: the banks' clock
  pins sit at about 365 ps at SS while clk_div2 launches into their write
  data at about 450 ps (review row G6, every release). Those paths are timed
  with their real arrivals and meet.
- The sign-off command's equivalence check rests 256 of about 26,870
  compare points, the lanes' CRC registers, on 20,000 random cycles rather
  than a proof, in every release.
- The equivalence proof of the routed netlist holds in functional mode only,
  in two steps through the synthesized netlist, with the lockup latches read
  as buffers (a script checks that they reach scan inputs alone) and clock
  gates as enables; glitches on clocks and resets are not looked for
  (`tools/README.rst`).

## Documents

- `doc/plan.rst`: the specification's targets, derived budgets, floorplan,
  clock plan, resets and verification plan.
- `doc/interface.rst`: ports and registers, cycle by cycle where it matters.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/design_review.rst`: the review table, R1 to R20, G1 to G6 and E1 to
  E7, with the test or run that covers each fault.
- `doc/integration.rst`: what the chip's top must provide around the block,
  and the hand-off views.
- `doc/release_1.0.rst`, `doc/release_1.1.rst`, `doc/release_1.2.rst` and
  `doc/release_1.3.rst`: what each release holds, its figures and open
  items.
- `eco/eco1/`: the RTL and testbench patches of ECO 1, and the design
  description of the patched copy.
- `eco/eco2/`, `design-1300-eco2.json`, `flow/sayama_txs/eco2*.tcl` and
  `signoff/sayama_txs-1300-eco2.toml`: the interface, RTL, model and
  testbench patches of revision B of the 1.3 GHz grade, its design
  description, its ECO stage and routing, and its sign-off configuration.
- `flow/sayama_txs/grade_1300.mk`, `constraints/sayama_txs-1300/` and
  `design-1300.json`: the settings, constraints and design description of the
  1.3 GHz grade.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs three jobs at a time. The first runs the sign-off command's function
checks (lock, design description, testbench, coverage and mutants), the
macro-model test, the four-state X check and testbench (random starts
included), and the lock, design and testbench checks of ECO 1's patched copy,
of the 1.3 GHz grade and of its revision B (at `+period_ns=0.7692`). The second runs release
1.0's flow at full size through detailed routing; on the routed database it
runs the gate of slack in both modes at SS and FF, router DRC, unrouted nets,
unconstrained endpoints, macros and supplies (items that `signoff/pending`
lists pass as pending), the clock-path slew at every corner and mode, the
equivalence proof of the routed netlist against the RTL, the floorplan and
scan checks, the SLVT share, the layout picture and the early sign-off run on
the placed design; then ECO 1's stage with its gate, its equivalence proof
and the stage's guard on a bad start. The third runs the grade's flow
through detailed routing with its gate, equivalence proof, floorplan check,
SLVT share and early sign-off run; then revision B's ECO stage on that
routed database, with its slew repair passes and routing, the gate, the
equivalence proof against the patched RTL, the floorplan check, and the bad
starts of the stage (a start without XOR2 spares) and of the floorplan
check.

`make signoff` builds and signs off the two products that ship from a clean
checkout, side by side: release 1.1 (release 1.0 rebuilt to GDS, ECO 1
applied) and revision B of the 1.3 GHz grade (revision A rebuilt, its DEF
checked against release 1.2's md5, ECO 2 applied). For each it writes the hand-off views, runs the whole
sign-off command on its configuration and the project's own checks (scan
shift through every chain, the four-state reset check, clock windows and
clock-path slew at every corner and mode, the routed-layout gate,
equivalence, utilization, SLVT share, M7 reservation and pin sides, and each
check's bad-input run), and fails if any part of either failed. `make
signoff-1.1`, `make signoff-1300` (revision A) and `make signoff-1300-eco2`
(revision B) sign off one product each, and `make signoff-1.0` release
1.0. Each target takes `ECO=eco1` or `GRADE=1300` to
work on that product's results folder (`build/sayama_txs-eco1/`,
`build/sayama_txs-1300/`) after `make ECO=eco1 eco-source` or `make
GRADE=1300 eco-source` has written its patched copy. `make views` writes the
hand-off views into `build/views/` (`build/views-eco1/`,
`build/views-1300/`; LEF, the scan-inserted netlist, SPEF and plain
constraints of both modes at three corners, Liberty models of both modes,
the top's constraints around the model and the chain description) and checks
them (`doc/integration.rst`). Other targets: `make bench`, `make
bench-four-state`, `make xcheck`, `make clock-report`, `make clock-slew`,
`make route-gate`, `make equiv-rtl`, `make equiv-mutant` (the proof of
mutant 101, which ends undecided and so fails), `make mutant-pair`, `make
trial-pairs` (path groups on the placed database), `make ECO=eco1
eco-guard-bad`, `make GRADE=1300 picture-spares`, `make GRADE=1300 ECO=eco2 picture-eco`,
`make GRADE=1300 ECO=eco2 eco-spares-bad eco-route-bad check-floorplan-bad`,
`make model` (the Murphi
models; needs the `rumur` package, outside CI), `make synth`, `make place`,
`make final gds`. The thread count is a setting of the flow (`THREADS`, 8 by
default and 4 for the grade), and changing it rebuilds every stage.

The project needs these tools on the machine: `signoff`, the sign-off command,
which is the project's only sign-off (only `SIGNOFF PASS` counts as signed
off); the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`; OpenROAD, Verilator, KLayout and Python 3; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
