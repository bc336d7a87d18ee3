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
on ASAP7 at 1.2 GHz with 14 SRAM macros, a core clock, two divided clocks and
a scan clock, in functional and scan-shift modes.

![Routed layout](doc/sayama_txs_final.png)

The routed layout of release 1.1 (run eco1-e, release 1.0's layout of run
route-4i with the ECO's 54 cells, too small to see here), cells and macros
only: the staging macros in two staggered columns at the west, the bank and
table column in the middle with the three reserved M7 bands shaded, lanes at
the east.

## Status

Release 1.1: release 1.0 with one functional ECO (ECO 1), which makes the
two reads of the last descriptor, `LAST_DESC_LO` and `LAST_DESC_HI`, one
coherent pair under enqueue traffic (`doc/release_1.1.rst`). The ECO is a
script on release 1.0's routed database, with the RTL and testbench changes
as patches in `eco/eco1/` that make applies to a copy, so `rtl/`, `tb/` and
`flow/` stay those of release 1.0. `make signoff`, run as one target on a
fresh checkout of commit 19b71a8 with an empty build folder, rebuilt release
1.0 from the RTL (its DEF equal byte for byte to release 1.0's), applied the
ECO and signed off its layout: the sign-off command, `signoff run`, ended in
**SIGNOFF PASS** (29 checks passed, none pending, the frozen check and the
ECO's goals among them), with every own check passing, in 1 h 21 min (run
signoff-5, `runs/signoff_5.rst`). The release run of the sign-off command
on the ECO configuration (`signoff run signoff/sayama_txs-eco1.toml
--release`) on the same layout, against that run's record (commit 9fa30cf,
run release-c), also ended in **SIGNOFF PASS**, 30 checks passed and the
record's 17 figures matched. The ECO's record is `runs/eco_1.rst`. Later
commits change one comment of the ECO script, after which the rebuilt ECO
layout's DEF is equal byte for byte, and documents.

Release 1.0 was signed off by run signoff-4 at commit a68c44e and the release
run release-b at 2c872ec; `make signoff-1.0` runs its sign-off, and
`doc/release_1.0.rst` lists what it holds. Every figure below names its run
and commit; `runs/` has a record of each run.

The RTL is frozen at commit f75ebf9. The outline that the 62% rule gave from
the trial netlist is a die of 152.604 by 189.540 um (28,925 um2, also the
locked goal) and a core of 148.284 by 185.220 um (27,465 um2). An RTL change
from here on needs a reason from a report, a review or a failing test,
recorded in its commit and in `runs/`; ECO 1 changes the register slave by
a patch, for the defect in review row R18.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Plane throughput (`bench_plane_gbps`) | 76.8 Gb/s | 76.803 Gb/s | signoff-5, 19b71a8 |
| Block throughput | 614.4 Gb/s | 614.43 Gb/s | signoff-5, 19b71a8 |
| Testbench on the RTL, two-state and four-state simulators | every run passes | sign-off bench check 16 of 16 items; 40 of 40 runs in both simulators, 20 in each and 8 of them from a random start | signoff-5, 19b71a8; `make ECO=eco1 bench-four-state`, 0ffff13 |
| LAST_DESC pairs under enqueue traffic (`desc_pair`) | no torn pair | 0 of 390 torn (release 1.0: 374 of 390) | signoff-5, 19b71a8 |
| Reset tests from a random start, assertions armed from reset | pass in both simulators | 8 of 8 random-start runs in each simulator; without the arming 3 and 4 of 8 fail | bench, 3962d7c (release 1.0) |
| Testbench on the synthesized and routed netlists, three random starts and all ones | every run passes | 24 of 24 items pass | signoff-5, 19b71a8 |
| Coverage of lines and branches | 90% | 100% of 841 lines, 100% of 412 branches | signoff-5, 19b71a8 |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | signoff-5, 19b71a8 |
| No control output unknown after reset (four-state) | none | none | own check, signoff-5 |
| Setup and hold, SS, TT and FF, both modes, extracted | no negative slack | 42 of 42 items pass; worst setup +19.8 ps, worst hold +9.2 ps | signoff-5, 19b71a8 |
| Clock insertion at SS, functional mode (own clock report) | 380 ps core, 450 ps divided, within 5 ps | 384.6 ps core; 452.1 ps (clk_div2), 453.7 ps (clk_div4) | signoff-5, 19b71a8 |
| Skew within each domain, every corner and mode | 60 ps | at most 52.0, 9.7, 10.6 ps (release 1.0: 52.0, 9.2, 10.6 ps) | signoff-5, 19b71a8 |
| Skew between clk_core and each divided clock at the crossing registers | 60 ps | at most 48.9 ps (clk_div2), 50.5 ps (clk_div4), both at SS | signoff-5, 19b71a8 |
| Clock-path transition at every clock network pin, every corner and mode (own script) | 80 ps | at most 69.8 ps (shift, SS) | signoff-5, 19b71a8 |
| Static IR drop on the workload, fed at the bump sites (estimate) | 3% per rail | 1.71% (12 mV) on VDD, 2.05% (14.3 mV) on VSS | signoff-5, 19b71a8 |
| Power on the sustained workload (estimate: typical-only macro views) | | 117.9 mW, of which 94.9 mW in the macros | signoff-5, 19b71a8 |
| Router DRC, unrouted nets | none | 0, 0 | signoff-5, 19b71a8 |
| Kit DRC and LVS (sign-off decks) | clean | no marker beyond the rules that stock blocks break in 202 of the die's 304 windows over 7 draws, every window of the ECO's new cells among them; LVS 7 of 7 items. Release 1.0: 231 windows over 12 draws | signoff-5 and the DRC draws on eco1-e, 19b71a8 |
| ECO held to release 1.0 (frozen check) | ports, pins, pin order, outline, placement and clock tree unchanged; the plan's goals | unchanged but the 16 new clock sinks; 54 cells added (at most 100), 0 removed (at most 80), 96 resized, 0 moved, 156 nets rerouted (at most 180) | signoff-5, 19b71a8 |
| Routed netlist equal to the RTL (equivalence checker, functional mode) | proved | ECO layout proved equal to the patched RTL, in two steps | signoff-5, 19b71a8 |
| Scan chains shift intact on the routed netlist | 16 chains | 16 of 16 (504 to 522 flip-flops) | signoff-5, 19b71a8 |
| Hand-off views read back in a fresh timing session | the gate's worst slack within 1 ps | equal at the report's 0.1 ps, both modes at SS and FF | signoff-5, 19b71a8 |
| Port groups of the timing model in the top's wrapper, SS and FF | no negative slack | every group met; scan outputs' setup at SS +9.1 ps (release 1.0: -11.3 ps) | signoff-5, 19b71a8 |
| Utilization | 62% at the start | 62.0% at the floorplan, 70.9% routed | signoff-5, 19b71a8 |
| Outline | 1.25 times as tall as wide | core 148.284 x 185.220 um (1.249); die and pins as release 1.0 | signoff-5, 19b71a8 |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | signoff-5, 19b71a8 |
| SLVT share | at most 25% | 3.2% of 91,119 cells | signoff-5, 19b71a8 |
| Placed instances | about 80,000 | 91,119 cells and 14 macros, without taps and fill | signoff-5, 19b71a8 |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states) | model, 88276df (release 1.0) |

Open:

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
- `doc/design_review.rst`: the review table, R1 to R20, with the test or run
  that covers each fault.
- `doc/integration.rst`: what the chip's top must provide around the block,
  and the hand-off views.
- `doc/release_1.0.rst` and `doc/release_1.1.rst`: what each release holds,
  its figures and open items.
- `eco/eco1/`: the RTL and testbench patches of ECO 1, and the design
  description of the patched copy.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs, two jobs at a time, the sign-off command's function checks (lock,
design description, testbench, coverage and mutants), the macro-model test,
the four-state X check and testbench (random starts included), and the flow
at full size through detailed routing. On the routed database it runs the
gate of slack in both modes at SS and FF, router DRC, unrouted nets,
unconstrained endpoints, macros and supplies (items that `signoff/pending`
lists pass as pending), the clock-path slew at every corner and mode, the
equivalence proof of the routed netlist against the RTL, the floorplan and
scan checks, the SLVT share, the layout picture and the early sign-off run on
the placed design. For ECO 1 it runs the sign-off command's lock, design and
testbench checks on the patched copy, and the ECO stage on the routed
database with the gate and the equivalence proof against the patched RTL.

`make signoff` builds release 1.1 from a clean checkout: it rebuilds release
1.0 to GDS, applies ECO 1, writes the hand-off views of the ECO layout, runs
the whole sign-off command on the ECO configuration and the project's own
checks on the ECO layout (scan shift through every chain, the four-state
reset check, clock windows and clock-path slew at every corner and mode, the
routed-layout gate, equivalence, utilization, SLVT share, M7 reservation and
pin sides), and fails if any part failed. `make signoff-1.0` does the same
for release 1.0 alone. Each target takes `ECO=eco1` to work on the ECO's
results folder (`build/sayama_txs-eco1/`) after `make ECO=eco1 eco-source`
has written the patched copy. `make views` writes the hand-off views into
`build/views/` (`build/views-eco1/` with `ECO=eco1`; LEF, the scan-inserted netlist, SPEF and plain constraints of
both modes at three corners, Liberty models of both modes, the top's
constraints around the model and the chain description) and checks them
(`doc/integration.rst`). Other targets: `make bench`, `make
bench-four-state`, `make xcheck`, `make clock-report`, `make clock-slew`,
`make route-gate`, `make equiv-rtl`, `make equiv-mutant` (the proof of
mutant 101, which ends undecided and so fails), `make mutant-pair`, `make
model` (the Murphi models; needs the `rumur` package, outside CI), `make
synth`, `make place`, `make final gds`. The thread count is a setting of the
flow (`THREADS`, 8 by default), and changing it rebuilds every stage.

The project needs these tools on the machine: `signoff`, the sign-off command,
which is the project's only sign-off (only `SIGNOFF PASS` counts as signed
off); the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`; OpenROAD, Verilator, KLayout and Python 3; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
