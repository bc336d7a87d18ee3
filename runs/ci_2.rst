Clean-checkout CI run with every mutant bar met
===============================================

``bash .ci/run`` in a fresh clone of commit dab1466, with an empty HOME, as
CI runs it. This is the first landing whose testbench passes with the churn
run and the crossing copies in the RTL.

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        13 of 13 items passed, 62 s
  PASS  mutants      3 of 3 items passed, 365 s
  figures: bench_plane_gbps=76.803 bench_block_gbps=614.42

Mutants: 30 of 30 caught in the draw over all modules and 18 of 20 in
control logic. The two control survivors change nothing at the outputs as far
as reasoning shows: ``visit_taken`` read as ``vis_done`` alone (the request
it is ANDed with cannot fall before ``vis_done`` is sampled) and the request
copy loaded at every core edge rather than at odd-phase edges (the extra loads
are overwritten before each clk_div2 edge). No test was written for them.

All nine testbench runs pass in the two-state and the four-state simulators
(18 passed, 0 failed), the four-state X check passes, and the macro-model test
passes in both.

Placement of the same commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesis
     - 64,223 cells, 8,114 registers; its own estimate meets 833 ps with 16 ps
   * - core, die
     - 148.284 x 185.220 um, 152.604 x 189.540 um
   * - utilization
     - 62.0% at the floorplan, 63.9% placed
   * - placed instances
     - 76,593 (14 macros, 5,397 taps and end caps, 8,104 scan flip-flops)
   * - clk_core, clk_div2, clk_div4 worst setup slack
     - +55.1, +417.1, +262.7 ps; no failing endpoint (ideal clocks)
   * - SLVT share
     - 13.2% of 71,182 cells
   * - global route overflow
     - 6 tracks on 6 gcell edges

The synthesis summary puts the latest path in the plane's owned words
(``load_phase`` to ``cur_words``). The floorplan, scan and SLVT checks pass.
