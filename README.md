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

![Placed layout](doc/sayama_txs_placed.png)

## Status

The full-size design (eight planes, 14 macros) is written, its testbench
passes, and it is placed at the specification's targets with ideal clocks.
Clock trees, routing, GDS and the whole sign-off run are not done yet, so
the design is not signed off. Figures come from the runs named in the table,
at the commits given there; `runs/` has a record of each.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Plane throughput (`bench_plane_gbps`) | 76.8 Gb/s | 76.803 Gb/s | function-1, fe9690e |
| Block throughput | 614.4 Gb/s | 614.42 Gb/s | function-1, fe9690e |
| Testbench, two-state simulator | every run passes | 8 of 8 runs pass | bench, 5817c45 |
| Testbench, four-state simulator | every run passes | 8 of 8 runs pass | bench, 5817c45 |
| No control output unknown after reset (four-state) | none | none | xcheck, 5817c45 |
| clk_core setup after placement, ideal clocks, SS | WNS no worse than -42 ps | +48.7 ps | trial-place, fe9690e |
| clk_div2, clk_div4 setup after placement | no negative slack | +341.3, +228.3 ps | trial-place, fe9690e |
| Starting utilization | 62% | 62.0% (64% after placement) | trial-place, fe9690e |
| Outline | 1.25 times as tall as wide | core 146.826 x 183.600 um | trial-place, fe9690e |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | trial-place, fe9690e |
| SLVT share | at most 25% | 8.4% | trial-place, fe9690e |
| Placed instances | about 80,000 | 74,211 before the clock tree | trial-place, fe9690e |
| Early sign-off on the placed design | lock, taps, constraints | PARTIAL, all 5 checks pass | early, fe9690e |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states) | model, 88276df |
| Setup and hold at SS and FF, routed, extracted | no negative slack | not run | |
| Clock insertion and skew | 380 / 450 ps, 60 ps | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

Open:

- Clock trees, scan stitching, routing, GDS and the whole sign-off run in
  both modes; these come next.
- The mutant check does not run yet: on the RTL as the mutant tool reads it,
  seven of the eight testbench runs fail, while they pass on the RTL as
  written in both simulators. The cause is being traced; `signoff/pending`
  lists the item.
- Simulation of divided clocks: the divided clocks come from flip-flops on the
  core clock and are written with blocking assignments so that they rise
  before the core registers update, as the balanced tree makes them do in
  silicon. A zero-delay simulation of a netlist has no such order, so
  netlist simulations may see a core register's new value at a shared edge.
  Not yet run on a netlist.
- Coverage is not yet measured.

## Documents

- `doc/plan.rst`: the specification's targets, derived budgets, floorplan,
  clock plan, resets and verification plan.
- `doc/interface.rst`: ports and registers, cycle by cycle where it matters.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/design_review.rst`: the review table, R1 to R17, with the test or run
  that covers each fault.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The test command, which CI runs on a clean checkout:

    make ci

It runs the sign-off command's function group (lock, design description and
testbench), the macro-model test, the flow at full size through placement,
the floorplan and scan checks, the SLVT share, the layout picture and the
early sign-off run on the placed design. Other targets: `make bench` (all
testbench runs in the two-state simulator), `make bench-four-state`,
`make xcheck` (four-state check that no control output is unknown after
reset), `make model` (the Murphi models; needs the `rumur` package, outside
CI), `make synth`, `make place`, `make early`.

The project needs these tools on the machine: `signoff`, the sign-off command,
which is the project's only sign-off (only `SIGNOFF PASS` counts as signed
off); the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`; OpenROAD, Verilator, KLayout and Python 3; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
