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


Views
-----

The hand-off views are GDS, a LEF with the block's own pin order, Liberty at
the slow, typical and fast corners, the scan-inserted netlist, SPEF and the
constraints of both modes. The constraints are in the repository; the other
views come from the routed database, which the flow does not reach yet.
Figures that rest on the macros' typical-only Liberty views are estimates
and carry a 10% derate.
