Clock trees to the plan's windows, wider top grid, port buffers
===============================================================

Eight trial layouts, from the scan netlist to GDS on 8 threads (4 for the
first three), each about ten minutes, made between the first whole sign-off
run and commit 77f580b. The RTL is that of f75ebf9. The clock figures are
from the project's clock report at the slow corner on the routed, extracted
layout; the last layout was repeated and came out the same.

Clock trees
-----------

The first layout missed the crossing skew between clk_core and clk_div2
(66.7 ps). Sizing up clk_div2's root buffer and the inverter after its
divider brought clk_div2 from 466.5 to 451.7 ps, but the core domain then
spread over 61.4 ps. A tighter skew bound on the tree builder (15 ps instead
of 30) narrowed each branch at placement, yet after routing the spreads came
back to 15 to 25 ps, and the layouts moved by 10 to 30 ps from one run to the
next.

The worst paths showed the cause. The tree builder had moved the clock port
buffer from the port into the middle of the tree, so the outside driver of
the port drove 125 um of wire:

::

  Fanout    Cap   Slew  Delay   Time   Description
       1   30.7  244.6   85.7   85.7 ^ clk_core (in)
       2    1.2   23.2   56.0  141.7 ^ clk_core_port/Y (BUFx16f_ASAP7_75t_SL)

The placement estimate treated that wire differently from extraction, so
each tree came out 25 to 30 ps away from where its delay buffers had aimed,
by an amount that changed with every run. The port buffer now goes back
beside the port after the tree is built, the estimate and extraction agree
within 4 ps on clk_core, and the targets in the settings are the intended
means. The delay buffers after each root now stop at the mean closest to the
target.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_core mean / skew (ps)
     - clk_div2 window (ps)
     - clk_div4 window (ps)
     - Crossing skew div2 / div4 (ps)
   * - route-1
     - 380.4 / 57.0
     - 460.1 to 471.4
     - 446.0 to 455.9
     - 66.7 / 51.2
   * - stronger clk_div2 root
     - 380.7 / 61.4
     - 447.9 to 458.3
     - 441.4 to 451.0
     - 52.0 / 44.6
   * - tree skew bound 15 ps, late branch 43 ps
     - 382.4 / 62.4
     - 444.8 to 455.5
     - 441.4 to 445.3
     - 50.0 / 39.8
   * - late branch 37 ps
     - 413.4 / 49.3
     - 474.9 to 490.5
     - 475.6 to 481.7
     - 56.1 / 47.4
   * - port buffer at the port, closest delay step (route-2)
     - 372.6 / 48.4
     - 424.8 to 430.2
     - 436.0 to 444.2
     - 37.7 / 51.8

At every corner and in both modes the clock report (``make clock-report``)
then passes its 35 figures; the largest skews are those at the slow corner
in functional mode above.

Grid
----

The first whole sign-off run dropped 30.5 mV on VDD and 40.4 mV on VSS. A
first widening, with M8 and M9 straps 2.0 um wide 0.7 um apart, broke the
wide-metal spacing of M8 in 121 places, which the router reported; at 1.0 um
apart, every 6 um, it routes clean. With M7 straps 1.088 um wide as well, the
sign-off run's ir check on this layout passed with 1.53% on VDD and 1.92% on
VSS (median 2.3 and 2.8 mV), at 118.7 mW. The kit's DRC deck then found the
M7 straps over its maximum width (run signoff-2, rule M7.W.2, 640 nm), so
they went back to 0.544 um in run route-3.

Port buffers
------------

The eight pb_cell_valid inputs, test_mode and scan_en get a port buffer in
the stitch stage. The first such buffers were named after their bus bit,
with brackets, and the sign-off power check could not match them to the
parasitics; they are now named without brackets. The electrical check then
passed 13 of 13 items.

Timing
------

At the slow corner the flow's own extracted timing gives +24.8 ps of setup
on clk_core and the sign-off slack check +27.7 ps; hold is +8.4 ps at the fast
corner in the flow and +7.5 ps in sign-off, over both modes. Router DRC is 0.
