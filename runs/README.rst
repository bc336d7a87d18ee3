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

.. _trial-place: trial_place.rst
.. _ci-2: ci_2.rst
.. _route-1: route_1.rst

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

.. _function-1: function_1.rst
.. _bench-1: bench_1.rst
