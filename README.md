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

The routed layout of run route-3 (commit 969866b), cells and macros only:
the staging macros in two staggered columns at the west, the bank and table
column in the middle with the three reserved M7 bands shaded, lanes at the
east.

## Status

The full-size design (eight planes, 14 macros) is routed to GDS in both modes.
On the layout of run route-3 the whole run of the sign-off command, `signoff
run`, ended in **SIGNOFF PASS** (28 checks passed, none pending), and every
one of the project's own checks passed on the same build. `make signoff`,
which runs all of these in one go from a clean checkout, has not yet been
run end to end, so that last step of the sign-off stands open. Every figure
below names its run and commit; `runs/` has a record of each run. The
timing report of every path group among clk_core, clk_div2 and clk_div4, at
SS and FF with the reason for each crossing (none is a multicycle path), is
in `runs/signoff_3.rst`.

The RTL is frozen at commit f75ebf9. The outline that the 62% rule gave from
the trial netlist is a die of 152.604 by 189.540 um (28,925 um2) and a core
of 148.284 by 185.220 um (27,465 um2). An RTL change from here on needs a
reason from a report, a review or a failing test, recorded in its commit and
in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Plane throughput (`bench_plane_gbps`) | 76.8 Gb/s | 76.803 Gb/s | signoff-3, 969866b |
| Block throughput | 614.4 Gb/s | 614.42 Gb/s | signoff-3, 969866b |
| Testbench on the RTL, two-state and four-state simulators | every run passes | sign-off bench check 14 of 14 items; 10 of 10 runs in the four-state simulator | signoff-3, 969866b; CI, 377af38 |
| Testbench on the synthesized and routed netlists, three random starts and all ones | every run passes | 20 of 20 items pass | signoff-3, 969866b |
| Coverage of lines and branches | 90% | 99.8% of lines, 99.8% of branches | signoff-3, 969866b |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 18 of 20 | signoff-3, 969866b |
| No control output unknown after reset (four-state) | none | none | own check, 969866b |
| Setup and hold, SS, TT and FF, both modes, extracted | no negative slack | 42 of 42 items pass; worst setup +34.9 ps, worst hold +10.4 ps | signoff-3, 969866b |
| Clock insertion at SS, functional mode | 380 ps core, 450 ps divided | 373.7 ps core; 439.8 ps (clk_div2), 439.6 ps (clk_div4) | route-3, 969866b |
| Skew within each domain at SS | 60 ps | 52.3, 6.3, 9.9 ps | route-3, 969866b |
| Skew between clk_core and each divided clock at the crossing registers, SS | 60 ps | 50.7 ps (clk_div2), 52.7 ps (clk_div4) | route-3, 969866b |
| Clock windows at every corner and mode (own script) | skews within 60 ps | 35 of 35 figures pass | route-3, 969866b |
| Static IR drop on the workload, fed at the bump sites | 3% per rail | 1.71% (12.0 mV) on VDD, 2.05% (14.4 mV) on VSS | signoff-3, 969866b |
| Power on the sustained workload (estimate: typical-only macro views) | | 118.6 mW, of which 94.9 mW in the macros | signoff-3, 969866b |
| Router DRC, unrouted nets | none | 0, 0 | route-3, 969866b |
| Kit DRC and LVS (sign-off decks) | clean | no marker beyond the rules that stock blocks break; LVS 7 of 7 items | signoff-3, 969866b |
| Routed netlist equal to the RTL (equivalence checker, functional mode) | proved | proved, in two steps | route-3, 969866b |
| Scan chains shift intact on the routed netlist | 16 chains | 16 of 16 | route-3, 969866b |
| Utilization | 62% at the start | 62.0% at the floorplan, 69.3% routed | route-3, 969866b |
| Outline | 1.25 times as tall as wide | core 148.284 x 185.220 um (1.249) | route-3, 969866b |
| M7 reserved for the top | one third of the tracks | 0.334 of the width, three bands | route-3, 969866b |
| SLVT share | at most 25% | 4.2% of 87,696 cells | route-3, 969866b |
| Placed instances | about 80,000 | 87,696 cells and 14 macros, without taps and fill | signoff-3, 969866b |
| Ownership and bank-pipeline models | no error | no error (3.36 M and 1.84 M states) | model, 88276df |

Open:

- `make signoff` has not yet been run as one target from a clean checkout.
  Its parts were run by hand on the build of commit 969866b: the flow to GDS
  and views, the whole sign-off command, and each own check
  (`runs/signoff_3.rst`).
- The Liberty models of the hand-off relate every arc to clk_core, because
  the divided clocks are made inside the block; the top must constrain the
  ports on clk_div2 and clk_div4 with its own generated clocks
  (`doc/integration.rst`).
- The divided clocks arrive at 439.6 to 439.8 ps on average against the
  450 ps of the neighbours, inside the plan's window of 420 to 470 ps, and
  clk_core at 373.7 ps against 380 ps.
- Power and IR drop rest on the macros' typical-only views and are
  estimates. Of 118.7 mW, the macros draw 94.9 mW: 72.8 mW from their
  Liberty views and the specification's 22.0 mW, which the sign-off check
  adds on top.
- Two mutants in control logic survive (`u_estimator.req_q` stuck at 1,
  plane 0's `frame_odd` stuck at 0); by reasoning neither changes an output
  (`runs/ci_2.rst`), but no proof was run. One line of RTL is not covered:
  the saturation of the lost-cell count, which needs several hundred
  thousand cycles of resets under traffic.
- In an RTL simulation from a random start, the assertions `a_fetch_phase`
  and `a_store_phase` of the enqueue unit fire in the first cycle, before
  reset has acted; the testbench's own runs start from zeros and do not see
  it, and the netlists carry no assertions.
- The equivalence proof of the routed netlist holds in functional mode only,
  in two steps through the synthesized netlist, with the lockup latches read
  as buffers (a script checks that they reach scan inputs alone) and clock
  gates as enables; glitches on clocks and resets are not looked for
  (`tools/README.rst`).
- The sign-off DRC deck runs on 61 of the die's 304 windows.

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

It runs, two jobs at a time, the sign-off command's function checks (lock,
design description, testbench, coverage and mutants), the macro-model test,
the four-state X check and testbench, and the flow at full size through
detailed routing. On the routed database it runs the gate of slack in both
modes at SS and FF, router DRC, unrouted nets, unconstrained endpoints,
macros and supplies (items that `signoff/pending` lists pass as pending), the
equivalence proof of the routed netlist against the RTL, the floorplan and
scan checks, the SLVT share, the layout picture and the early sign-off run on
the placed design.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views, runs the whole sign-off command and the project's own
checks (scan shift through every chain, the four-state reset check, clock
windows at every corner and mode, the routed-layout gate, equivalence,
utilization, SLVT share, M7 reservation and pin sides), and fails if any
part failed. `make views` writes the hand-off views into `build/views/`
(LEF, Liberty and SPEF at three corners, the scan-inserted netlist and the
constraints of both modes). Other targets: `make bench`, `make
bench-four-state`, `make xcheck`, `make clock-report`, `make route-gate`,
`make equiv-rtl`, `make model` (the Murphi models; needs the `rumur`
package, outside CI), `make synth`, `make place`, `make final gds`.

The project needs these tools on the machine: `signoff`, the sign-off command,
which is the project's only sign-off (only `SIGNOFF PASS` counts as signed
off); the synthesis, layout, four-state simulation and equivalence tools named
in `tools/README.rst`; OpenROAD, Verilator, KLayout and Python 3; and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
