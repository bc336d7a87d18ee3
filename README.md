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

The placed layout of run ci-2 (commit dab1466), before the clock tree: the
staging macros in two staggered columns at the west, the bank and table
column in the middle with the reserved M7 bands shaded, lanes at the east.

## Status

The full-size design (eight planes, 14 macros) is written, its testbench
passes in both simulators with every mutant bar met, and it is placed at the
specification's targets with ideal clocks. A first routed layout with
stitched scan chains, clock trees and GDS meets setup and hold in both modes
at every corner by the sign-off command's slack check; the whole sign-off run
has not been made, so the design is not signed off. Figures come from the runs named in the table, at the commits
given there; `runs/` has a record of each.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Plane throughput (`bench_plane_gbps`) | 76.8 Gb/s | 76.803 Gb/s | ci-2, dab1466 |
| Block throughput | 614.4 Gb/s | 614.42 Gb/s | ci-2, dab1466 |
| Testbench, two-state and four-state simulators | every run passes | 9 of 9 runs pass in each | ci-2, dab1466 |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | ci-2, dab1466 |
| No control output unknown after reset (four-state) | none | none | ci-2, dab1466 |
| clk_core setup after placement, ideal clocks, SS | WNS no worse than -42 ps | +55.1 ps | ci-2, dab1466 |
| clk_div2, clk_div4 setup after placement | no negative slack | +417.1, +262.7 ps | ci-2, dab1466 |
| Starting utilization | 62% | 62.0% (63.9% after placement) | ci-2, dab1466 |
| Outline | 1.25 times as tall as wide | core 148.284 x 185.220 um | ci-2, dab1466 |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | ci-2, dab1466 |
| SLVT share | at most 25% | 13.2% | ci-2, dab1466 |
| Placed instances | about 80,000 | 76,593 before the clock tree | ci-2, dab1466 |
| Early sign-off on the placed design | lock, taps, constraints | PARTIAL, all 5 checks pass | ci-2, dab1466 |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states) | model, 88276df |
| Setup and hold at SS, TT and FF, routed, extracted, both modes (sign-off slack check) | no negative slack | 42 of 42 items pass; setup at SS +24.3 / +249.1 / +133.3 ps, worst hold +11.0 ps | route-1, e9adf75 |
| Clock insertion, functional mode at SS | 380 ps core, 450 ps divided | 380.4, 466.5 (div2), 452.3 (div4) ps | route-1, e9adf75 |
| Clock skew within each domain at SS | 60 ps | 57.0, 11.3, 9.9 ps | route-1, e9adf75 |
| Skew between clk_core and each divided clock at the crossing registers | 60 ps | 66.7 ps (div2, missed), 51.2 ps (div4) | route-1, e9adf75 |
| Scan chains shift intact on the routed netlist | 16 chains | 16 of 16 | route-1, e9adf75 |
| Router DRC after detailed routing | none | 0 | route-1, e9adf75 |
| Port buffers (sign-off electrical check) | every port | 7 `pb_cell_valid` ports without a buffer | route-1, e9adf75 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Coverage | 90% of lines and branches | not measured | |

Open:

- The whole sign-off run in both modes has not been made; IR drop, DRC,
  LVS, equivalence of the final netlist and netlist simulation are not run.
  The review rows R5 (clock windows) and R8 (grid and IR drop) get their runs
  there.
- The skew between clk_core and clk_div2 at the crossing registers is 66.7 ps
  at SS against 60 ps; the clock-gated div2 branches are the deepest.
- Seven `pb_cell_valid` ports drive the clock gates' enables with no port
  buffer, which the sign-off electrical check fails.
- The routed flow is not yet part of CI, which stops after placement.
- Coverage is measured from RTL freeze on.
- The design holds about 77,000 placed instances before the clock tree
  against about 80,000 planned; eight planes is the upper bound of the
  accepted range, so the planned size was corrected rather than the count
  raised.
- Two mutants in control logic survive; by reasoning neither changes an
  output (runs/ci_2.rst), but no proof was run.
- The netlists have not been simulated yet. Every crossing from the core
  clock into a divided clock was made to hold still at the divided edge, so
  that a simulation without delays agrees with the RTL; this was shown on the
  RTL read with the divider as a plain flip-flop, not on a netlist.

## Documents

- `doc/plan.rst`: the specification's targets, derived budgets, floorplan,
  clock plan, resets and verification plan.
- `doc/interface.rst`: ports and registers, cycle by cycle where it matters.
- `doc/microarchitecture.rst`: the units and the signals between them.
- `doc/design_review.rst`: the review table, R1 to R17, with the test or run
  that covers each fault.
- `doc/integration.rst`: what the chip's top must provide around the block.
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
