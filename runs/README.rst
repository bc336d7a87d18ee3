Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is in ps at the slow corner (SS, 0.63 V, 100 C) with the
committed constraints, 5% derates and uncertainty; before the clock tree the
clocks are ideal. Overflow is the global router's estimate, in tracks. A
record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / div2 / div4
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `ci-2`_
     - dab1466
     - detailed placement
     - +55.1 / +417.1 / +262.7
     - 0
     - not judged (ideal clocks)
     - 6
     - not routed
     - 17,710 (cells and macros, 64% of the core)
   * - `trial-place`_
     - fe9690e
     - detailed placement
     - +48.7 / +341.3 / +228.3
     - 0
     - not judged (ideal clocks)
     - 16
     - not routed
     - 17,264 (cells and macros, 64% of the core)
   * - `route-1`_
     - e9adf75 (RTL of dab1466)
     - routed, extracted, GDS
     - +20.3 / +227.9 / +120.3
     - 0
     - met at SS and FF in both modes (by the flow's own timing)
     - 0 (15 gcell edges one track over the held-back capacity)
     - 0
     - 18,878 (cells and macros, 70% of the core)

   * - `route-2`_
     - 1e4863e (RTL of f75ebf9)
     - routed, extracted, GDS
     - +24.8 / +185.6 / +109.4
     - 0
     - met at SS and FF in both modes by the sign-off slack check (+7.5 ps
       at worst); -0.6 ps in shift mode at FF by the flow's own timer
     - 0 (one gcell edge one track over the held-back capacity)
     - 0
     - 19,150 (cells and macros, 70% of the core)
   * - `route-3`_
     - 969866b (RTL of f75ebf9)
     - routed, extracted, GDS
     - +30.4 / +190.6 / +131.7
     - 0
     - met at SS and FF in both modes (flow's own timer: +3.3 ps at worst,
       shift mode at FF)
     - 0 (three gcell edges one track over the held-back capacity)
     - 0
     - 19,183 (cells and macros, 70% of the core)

   * - `route-4`_ (route-4i)
     - 325c718 (RTL of f75ebf9)
     - routed, extracted
     - +12.9 / +183.2 / +138.0
     - 0
     - met at SS and FF in both modes (flow's own timer: +9.7 ps at worst,
       functional mode at FF)
     - 0 (one gcell edge one track over the held-back capacity)
     - 0
     - 19,473 (cells and macros, 71% of the core)

   * - `eco1-e`_ (ECO 1 on route-4i)
     - 19b71a8 (patched RTL)
     - ECO stage, routed, extracted, GDS
     - +16.5 / +183.2 / +138.0
     - 0
     - met at SS and FF in both modes (flow's own timer: +7.7 ps at worst,
       functional mode at FF)
     - not run (incremental routing of the touched nets)
     - 0
     - route-4i's and 54 cells (71% of the core)

   * - `trial-1300`_ (1.3 GHz grade)
     - d58903a
     - detailed placement
     - +46.7 / +316.2 / +210.9
     - 0
     - not judged (ideal clocks)
     - not run
     - not routed
     - 18,137 (cells and macros, 66% of the core; 63.0% at the floorplan)

   * - `route-1300`_ (route-1300a)
     - d58903a
     - routed, extracted
     - -69.4 / +106.8 / +118.1
     - -1,738.9 (60 ends)
     - met at SS and FF (flow's own timer: +6.7 ps at worst)
     - 3 (one horizontal and one vertical gcell edge over the held-back
       capacity)
     - 0
     - 19,627 (71% of the core)

   * - route-1300b
     - working tree after d846a42
     - routed, extracted
     - -16.1 / +117.2 / +121.1
     - -178.4 (20 ends)
     - met (+6.4 ps at worst)
     - not kept
     - 0
     - 19,703 (72% of the core)

   * - route-1300c
     - 5ac1b75
     - routed, extracted, GDS
     - +22.8 / +148.9 / +120.1
     - 0
     - met (+10.6 ps at worst)
     - not kept
     - 0
     - 19,484 (71% of the core)

   * - route-1300d
     - working tree after bdaaa9d
     - routed, extracted
     - +23.5 / +95.8 / +105.7
     - 0
     - met (+11.9 ps at worst)
     - not kept
     - 0
     - not kept

   * - route-1300e
     - 0c647dc
     - routed, extracted, GDS
     - +23.5 / +104.3 / +111.8
     - 0
     - met (+9.6 ps at worst, functional and shift mode at FF)
     - 7 tracks (one horizontal gcell edge over the held-back capacity)
     - 0
     - 19,780 (72% of the core)

   * - route-1300f
     - 3a4783f
     - routed, extracted, GDS
     - +17.6 / +111.1 / +96.6
     - 0
     - met (+13.0 ps at worst, functional mode at FF)
     - not kept
     - 0
     - 19,718 (72% of the core)

   * - route-1300g
     - working tree after 3a4783f
     - routed, extracted
     - +24.6 / +114.6 / +125.9
     - 0
     - met (+11.6 ps at worst)
     - not kept
     - 0
     - not kept (clk_div2 insertion 456.1 ps, over its band)

   * - `eco2-s8a`_ (revision B of the grade)
     - working tree after e055d15
     - ECO stage, routed, extracted
     - +21.2 / not read / not read
     - 0
     - met (+12.8 ps)
     - not kept
     - 0
     - revision A's cells; 37 pins over the slew
       limit

   * - `eco2-s8b`_ (revision B of the grade)
     - 8991f94, 4d8c72e
     - ECO stage, routed, extracted, GDS
     - +20.3 / +112.4 / +96.5
     - 0
     - met (+12.5 ps at worst, functional mode at FF)
     - not kept
     - 0
     - 19,561 (cells and macros, the sign-off figure; revision A's cells)

   * - `route-14a`_ (1.2 GHz grade)
     - working tree after 1fc412e
     - routed, extracted
     - -27.3 / not read / not read
     - not read
     - met (+5.1 ps)
     - not kept
     - 0
     - not kept (8,038 shift-mode hold buffers)

   * - `route-14b`_ (1.2 GHz grade)
     - 0932b71
     - routed, extracted
     - +21.3 / not read / not read
     - 0
     - met (+10.1 ps)
     - not kept
     - 0
     - not kept (the model's AXI input hold at SS 5.6 ps off the flat block)

   * - `route-14c`_ (1.2 GHz grade)
     - fa7b68c
     - routed, extracted, GDS
     - not read by the gate (sign-off: +42.7 ps worst)
     - 0
     - met (sign-off: +1.5 ps, shift mode at FF)
     - not kept
     - 0
     - not kept (23 scan enables over the slew limit)

   * - `route-1300-14a`_ (1.3 GHz grade)
     - 0932b71
     - routed, extracted, GDS
     - +20.5 / not read / not read
     - 0
     - met (+12.0 ps)
     - not kept
     - 0
     - not kept (clk_core and clk_div4 means out of their bands)

   * - `route-1300-14b`_ (1.3 GHz grade)
     - c3e1104 with the grade's new tree targets
     - routed, extracted, GDS
     - +25.2 / not read / not read
     - 0
     - met (+9.8 ps)
     - not kept
     - 0
     - not kept

   * - `route-14d`_ (1.2 GHz grade)
     - b09c27d
     - routed, extracted, GDS
     - +34.7 / +183.7 / +103.6
     - 0
     - met (+8.5 ps)
     - 0 (four gcell edges over the held-back capacity)
     - 0
     - not kept (the same 23 scan enables over the slew limit)

   * - `route-1300-14c`_ (1.3 GHz grade)
     - b09c27d
     - routed, extracted, GDS
     - +25.9 / +85.7 / +123.6
     - 0
     - met (+10.1 ps)
     - 0 (eight gcell edges over the held-back capacity)
     - 0
     - not kept

   * - `route-14e`_ (1.2 GHz grade, release 1.4)
     - 5f64e45
     - routed, extracted, GDS
     - +28.5 / +187.7 / +111.5
     - 0
     - met (+9.9 ps by the gate; +0.9 ps by the sign-off command, shift mode at FF)
     - 0 (nine gcell edges over the held-back capacity)
     - 0
     - 19,246 (cells and macros, 70.1% of the core)

   * - `route-1300-14d`_ (1.3 GHz grade, release 1.4)
     - 5f64e45
     - routed, extracted, GDS
     - +24.8 / +85.6 / +119.8
     - 0
     - met (+11.3 ps by the gate; +11.0 ps by the sign-off command)
     - 0 (one gcell edge over the held-back capacity)
     - 0
     - 19,760 (cells and macros, 71.9% of the core)

.. _route-14a: layout_14.rst
.. _route-14b: layout_14.rst
.. _route-14c: layout_14.rst
.. _route-14d: layout_14.rst
.. _route-14e: layout_14.rst
.. _route-1300-14a: layout_14.rst
.. _route-1300-14b: layout_14.rst
.. _route-1300-14c: layout_14.rst
.. _route-1300-14d: layout_14.rst
.. _eco1-e: eco_1.rst
.. _eco2-s8a: eco_2.rst
.. _eco2-s8b: eco_2.rst
.. _trial-1300: trial_1300.rst
.. _route-1300: route_1300.rst
.. _trial-place: trial_place.rst
.. _ci-2: ci_2.rst
.. _route-1: route_1.rst
.. _route-2: route_2.rst
.. _route-3: signoff_3.rst
.. _route-4: route_4.rst

Function runs of the sign-off command:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Checks
     - Result
   * - `function-1`_
     - fe9690e
     - lock, design, bench
     - lock and design pass; bench 6 of 12 items, workload passes with
       plane_gbps 76.803 and block_gbps 614.42

   * - `bench-1`_
     - 5817c45, de28347
     - bench in both simulators; lock, design, bench, mutants
     - every run passes in both simulators; lock, design and bench pass;
       mutants open (the bench fails on the RTL as the mutant tool reads it)

   * - `ci-2`_
     - dab1466
     - lock, design, bench, mutants; bench in both simulators; X check
     - all pass; mutants 30 of 30 and 18 of 20 in control logic

   * - ci-eco2-follow (``.ci/run`` in a fresh clone, empty HOME)
     - 41ef641
     - the whole test command (``make ci``): function checks of the four
       source sets, release 1.0's layout and checks, ECO 1, revision A and
       revision B with their gates, equivalence proofs and bad-input runs
     - passes in 19 min; revision B's netlist md5 3cfd257a and DEF 5e8914f1,
       as in the working tree

.. _function-1: function_1.rst
.. _bench-1: bench_1.rst

Whole runs of the sign-off command. ``signoff.csv`` beside this table is
written by the command itself (``signoff run ... --record``): its
``sayama_txs`` rows from run signoff-4 (release 1.0), its
``sayama_txs-eco1`` rows from run signoff-5 (release 1.1) and its
``sayama_txs-1300`` rows from run signoff-1300f (the 1.3 GHz grade), its
``sayama_txs-1300-eco2`` rows from run signoff-1300-eco2a (revision B), and
later whole runs of each configuration are held to them.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout, commit
     - Verdict
     - Checks that failed
   * - `signoff-1`_
     - route-1, e9adf75
     - SIGNOFF FAIL, 23 passed
     - gatesim, structure, ir, electrical, sdc, record
   * - `signoff-2`_
     - route-2, 1e4863e
     - stopped after drc failed
     - drc (M7.W.2, 14 markers); clocks, sdc, constrained, exceptions and
       record not reached
   * - `signoff-3`_
     - route-3, 969866b
     - SIGNOFF PASS, 28 passed
     - none
   * - `signoff-4`_ (clean ``make signoff``)
     - route-4i, a68c44e
     - SIGNOFF PASS, 28 passed; every own check passed
     - none
   * - release-a (``--release``)
     - route-4i, a68c44e, against the record of signoff-3
     - SIGNOFF FAIL, 28 passed
     - record (cell area, wire length and excepted endpoints of the new
       layout)
   * - release-b (``--release``)
     - route-4i, 2c872ec, against the record of signoff-4
     - SIGNOFF PASS, 29 passed, record 17 of 17 figures matched
     - none
   * - eco1-signoff-a (ECO configuration)
     - eco1-b, working tree after 199c890
     - ended after 36 min when the layout changed; 12 checks had passed
     - frozen (the start database was unreadable to the command's reader;
       the start is now release 1.0's DEF)
   * - `signoff-5`_ (clean ``make signoff``, release 1.1)
     - eco1-e, 19b71a8
     - SIGNOFF PASS, 29 passed; every own check passed
     - none
   * - release-c (``--release``, ECO configuration)
     - eco1-e, 9fa30cf, against the record of signoff-5
     - SIGNOFF PASS, 30 passed, record 17 of 17 figures matched
     - none
   * - `signoff-6`_ (clean ``make signoff-1.0``)
     - route-4i rebuilt, 2543b88
     - SIGNOFF PASS, 29 passed, record 17 of 17; every own check passed
     - none
   * - signoff-1300c (grade)
     - route-1300c, d846a42
     - stopped after 10 checks, when frozen had failed
     - frozen (1,682 pins moved, 1,333 out of release 1.1's order)
   * - signoff-1300e (grade, with ``--record``)
     - route-1300e, 0c647dc
     - stopped after 21 checks had reported, when electrical had failed;
       frozen, slack, equiv, bench, power and ir among the 20 that passed
     - electrical (``rst_div4_n`` without a port buffer)
   * - signoff-1300f (grade, with ``--record``)
     - route-1300f, 64edc28
     - SIGNOFF PASS, 29 passed; the grade's record written
     - none
   * - `signoff-7`_ (clean ``make signoff``, both products)
     - eco1-e and route-1300f, 3a4783f
     - release 1.1: SIGNOFF PASS, 30 passed, record 17 of 17; the grade: 29
       passed; every own check of both passed
     - the grade's record (no row for ``sayama_txs-1300`` yet)
   * - release-d (``--release``, the grade)
     - route-1300f, a7c301b, against the record of signoff-1300f
     - SIGNOFF PASS, 30 passed, record 17 of 17 figures matched
     - none
   * - signoff-8 (clean ``make signoff``, both products)
     - eco1-e and route-1300f, a7c301b
     - SIGNOFF PASS for both, 30 passed each, records 17 of 17; every own
       check of both passed
     - none
   * - eco2-s8a (``--only slack,electrical``)
     - eco2-s8a, working tree after e055d15
     - slack 42 of 42
     - electrical (37 pins over 200 ps at SS, worst 233.2 ps)
   * - eco2-s8b (``--only slack,electrical,frozen``)
     - eco2-s8b, 8991f94
     - slack 42 of 42, electrical 13 of 13, frozen 13 of 13
     - none
   * - signoff-1300-eco2a (revision B, ``make signoff-level`` with
       ``--record``)
     - eco2-s8b, 4d8c72e
     - SIGNOFF FAIL, 28 passed; revision B's record written; every own
       check passed
     - equiv (one CRC register undecided; listed since as a 'tool:' row)
   * - eco2-drc-seed0 to 9 (``--only drc --seed N``)
     - eco2-s8b, 4d8c72e
     - drc 3 of 3 in each; 227 of 304 windows, 80 of the 100 that the
       revision touches
     - none
   * - eco2-drc-seed10 to 13 (``--only drc --seed N``)
     - eco2-s8b, c24d0c9
     - drc 3 of 3 in each; with seeds 0 to 9, 235 of 304 windows, 83 of the
       100 that the revision touches
     - none
   * - eco2-equiv-a, eco2-equiv-b (``--only equiv``)
     - eco2-s8b, 4d8c72e
     - the same undecided register; with the pending row, equiv open
     - equiv (a)
   * - `signoff-9`_ (clean ``make signoff``, release 1.1 and revision B)
     - eco1-e and eco2-s8b, 8ff7a9a
     - release 1.1: SIGNOFF PASS, 30 passed, record matched; revision B:
       SIGNOFF OPEN, 29 passed, record matched; every own check of both
       passed; the four DEFs equal to theirs
     - none (revision B's equiv open on its 'tool:' row)
   * - release-e (``--release``, revision B)
     - eco2-s8b, 8ff7a9a, against the record of signoff-1300-eco2a
     - SIGNOFF FAIL, 29 passed, record 17 of 17 matched
     - equiv (no item may be open at a release)
   * - eco2-mutants-seed1, eco2-mutants-seed2 (``--only mutants --seed N``)
     - eco2-s8b, 8ff7a9a's tests
     - seed 1: mutants pass (26 of 30, 19 of 20); seed 2: 24 of 30, a
       survivor in the patched decode
     - seed 2: mutants (under 85%)
   * - eco2-fn-default (``--only bench,mutants,gatesim``)
     - eco2-s8b, f419310's tests
     - bench 16 of 16, gatesim 24 of 24, mutants 30 of 30 and 18 of 20
     - none
   * - eco2-fn-seed2 (``--only lock,design,bench,coverage,mutants --seed 2``)
     - f419310's tests
     - lock, design, bench 16 of 16, coverage pass; the patched decode's
       mutant caught; 25 of 30
     - mutants (survivors outside the patched units)
   * - eco2-equiv-like (``--only equiv``)
     - eco2-s8b with revision B's synthesis following revision A's choices,
       working tree before 8d4c7fc
     - equiv 6 of 6, every register proved
     - none
   * - release-f (``--release``, revision B)
     - eco2-s8b, 41ef641, against the record of signoff-1300-eco2a
     - SIGNOFF PASS, 30 passed, record 17 of 17 matched
     - none
   * - `signoff-10`_ (clean ``make signoff``, release 1.1 and revision B)
     - eco1-e and eco2-s8b, 541a737
     - SIGNOFF PASS for both, 30 passed each, records matched; every own
       check of both passed; the four DEFs equal to theirs
     - none

   * - function-eco1-14 (``make ECO=eco1 signoff-function``)
     - c4128ce's RTL with the locked testbench
     - lock, design, bench 16 of 16, coverage, mutants 30 of 30 and 18 of
       20 (three mutants in the clocking unit, caught); the first attempt
       failed only on the lock's pending rows, which no longer covered a miss
     - none
   * - mutants-eco1-seed2 (``--only mutants --seed 2``)
     - route-14d's sources, b09c27d
     - 24 of 30 and 19 of 20
     - mutants (under 85%; seven survivors, listed in `route-14e`_'s record)
   * - signoff-eco1-14b (``--record``, 1.2 GHz grade)
     - route-14c, fa7b68c
     - 27 passed
     - electrical (23 scan enables over the slew limit at SS)
   * - signoff-1300-14a (``--record``, 1.3 GHz grade)
     - route-1300-14a, 0932b71
     - SIGNOFF PASS, 29 passed; the own clock report failed two means
     - clock-report (own)
   * - signoff-eco1-14d (``--record``, 1.2 GHz grade)
     - route-14d, b09c27d
     - 27 passed
     - electrical (the same 23 scan enables)
   * - signoff-1300-14c (``--record``, 1.3 GHz grade)
     - route-1300-14c, b09c27d
     - SIGNOFF PASS, 29 passed; own checks not run (layout superseded)
     - none
   * - signoff-eco1-14e (``--record``, 1.2 GHz grade)
     - route-14e, 5f64e45
     - SIGNOFF PASS, 28 passed; every own check passed
     - none
   * - signoff-1300-14d (``--record``, 1.3 GHz grade)
     - route-1300-14d, 5f64e45
     - SIGNOFF PASS, 29 passed; every own check passed
     - none
   * - ci-14a (``.ci/run``, clean clone, empty HOME)
     - c3e1104
     - passed in 10 minutes
     - none
   * - ci-14b (``.ci/run``, clean clone, empty HOME)
     - 4de6533
     - passed in 9 minutes
     - none
   * - ci-14c (``.ci/run``, clean clone, empty HOME)
     - 9b4fd5d
     - passed in 9 minutes
     - none
   * - `signoff-11`_ (clean ``make signoff``, both products)
     - route-14e and route-1300-14d, 4de6533
     - SIGNOFF PASS for both, 29 and 30 passed, records matched; every
       own check of both passed; both DEFs equal to the recording runs'
     - none

.. _signoff-1: signoff_1.rst
.. _signoff-11: signoff_11.rst
.. _signoff-2: signoff_2.rst
.. _signoff-3: signoff_3.rst
.. _signoff-4: signoff_4.rst
.. _signoff-5: signoff_5.rst
.. _signoff-6: signoff_6.rst
.. _signoff-7: signoff_7.rst
.. _signoff-9: signoff_9.rst
.. _signoff-10: signoff_10.rst
