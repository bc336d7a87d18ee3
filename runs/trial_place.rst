Trial placement at eight planes
===============================

Run with ``make place`` at commit fe9690e, the first commit with every unit
written, on 8 threads. Synthesis took 27 s, global placement 27 s and
detailed placement 39 s.

Synthesis gave 62,467 cells, 7,483 of them registers. The synthesis summary
put the latest path on the occupancy bank's read-modify-write, from the
macro's output through the 24-bit adder back to its write data
(``u_enqueue.g_bank[0].u_bank.u_macro/rd_out[37]`` to ``wd_in[39]``), met
with 4 ps in its own estimate of the layout.

The floorplan followed from 8,836 um2 of scan-inserted cells and 7,865 um2 of
macros at 62%: a core of 146.826 by 183.600 um. The reserved M7 bands cover
0.334 of the die width in three full-height bands (69.6 to 89.0, 91.2 to
110.6 and 112.8 to 124.6 um). 7,473 flip-flops were swapped for scan
flip-flops; the ten asynchronous-clear flip-flops of the reset synchronizers
have no scan twin and stay as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed instances
     - 74,211 (14 macros, 5,370 taps and end caps)
   * - utilization after placement
     - 64%
   * - clk_core, clk_div2, clk_div4 worst setup slack
     - +48.7, +341.3, +228.3 ps; no failing endpoint
   * - SLVT share
     - 8.4% of 68,827 cells (limit 25%)
   * - global route overflow
     - 16 tracks on 16 gcell edges

The target of this stage, clk_core WNS no worse than -42 ps, is met with the
clocks still ideal. The clock tree, hold repair, routing and extraction have
not been run, so these slacks will move.
