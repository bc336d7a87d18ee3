Sayama-TXS integration notes
============================

These notes are for the chip team that places two Sayama-TXS blocks. The
interface document specifies the ports' behaviour; this one gives what the
top must provide around the block.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Provide
   * - clk_core
     - 1.2 GHz from the line-card PLL; insertion inside the block is built to
       a mean of 380 ps
   * - scan_clk
     - 100 MHz, toggled only in scan shift (test_mode = 1)

The block makes clk_div2 and clk_div4 itself and gives no clock output. The
neighbours on clk_div2 (packet buffer, ingress processor, AXI4-Lite master)
and on clk_div4 (schedule controller) run from the chip's own dividers, whose
phase the chip's divider-align strobe sets. The same strobe must reach
``div_align`` while all three reset inputs of the block are low, so that the
block's dividers take the same phase. Port budgets on the divided interfaces
are counted from the block's own divided clocks, whose insertion is built to
a mean of 450 ps to match the neighbours.


Resets
------

``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` are asynchronous, active low
and synchronized inside. Each must stay low for at least 8 clk_div4 cycles
(26.7 ns). To align the dividers, assert all three, give one rising edge on
``div_align`` while they are low, then release them. After the core reset the
block needs 256 core cycles to clear its occupancy banks before
``enq_ready`` rises, and a table load and swap before any plane carries cells.


Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and every register is
clocked by scan_clk through the clock muxes at the three clock roots. There are
16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, ordered by clock domain
with a lockup latch at each change. In functional mode both controls must be 0.


Power and layers
----------------

The block uses M1 to M7 for signals and keeps one third of the M7 tracks free
as full-height bands for the top's SerDes lane control. M8 and M9 carry only
the power grid; their straps are the block's supply pins (VDD and VSS) and
must be fed from the chip's bump sites above the block. The IR-drop figure of
the sign-off run is taken with the supply fed at those sites, and the drop of
the top's own grid adds to it.

The M9 straps run north to south, 2.0 um wide, alternating between VDD and
VSS every 3 um. The block assumes bumps with 16 um pads in rows 23.5 um apart
that alternate between VDD and VSS, so that bumps of one rail are 43.2 um
apart along a row and 47 um apart across rows.

.. list-table::
   :header-rows: 1

   * - Rail
     - Rows, y of the bump centre (um)
     - Bump centres, x (um)
   * - VDD
     - 14.0, 61.0, 108.0, 155.0
     - 5.76, 48.96, 92.16, 135.36
   * - VSS
     - 37.5, 84.5, 131.5, 178.5
     - 27.36, 70.56, 113.76

Each bump feeds every strap of its own rail under its pad. The sign-off run
takes three feed points on each such strap, at the bump's centre and 6 um to
either side; ``scripts/bump_sources.py`` writes them from the routed DEF. A top
that places its bumps elsewhere must run the drop again with its own sites.


Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views``: the LEF abstract with the block's own pin order, Liberty
timing models and SPEF at the slow, typical and fast corners, the
scan-inserted netlist and the flattened constraints of both modes. GDS comes
from ``make gds``.

The LEF leaves the reserved M7 bands open, since the top routes its lane
control through them. Each Liberty model is written in a session with only
its own corner loaded, from the functional constraints without the input
driver and without derates, so the top applies its own OCV to it. Every arc
of the model is related to clk_core, because the divided clocks are made
inside the block. The ports on clk_div2 and clk_div4 therefore need the top's
own generated clocks, or multicycle paths of two and four core cycles named
against the divider's phase, when the top is timed with the model. Figures
that rest on the macros' typical-only Liberty views are estimates and carry a
10% derate.
