First routed layout
===================

Run with ``make final gds`` on 8 threads, from synthesis to GDS in about
four and a half minutes: clock tree 66 s, global routing 39 s, detailed
routing 48 s. The stages after placement are scan stitching, the clock tree
with setup and hold repair, global routing with repair, detailed routing with
fill, and the final files. The RTL is the working tree's at the time of the
run, not yet committed.

Scan
----

The 8,104 scan flip-flops form sixteen chains of 504 to 508, stitched by
location. Each chain runs through clk_core's crossing registers, its other
registers and, for two of the chains, a divider flip-flop, then through a
lockup latch into clk_div2 and through a second one into clk_div4. Every
chain ends on an estimator register, never on a synchronizer. scan_en
reaches its 8,114 pins (the flops and the ten clock gates) through 396
buffers and inverters, all at its own polarity.

``make check-chains`` shifts 200 random bits past the length of each chain in
Verilator, on the final netlist, and expects each chain's output to be its
input delayed by its length and inverted once per flop. The kit's sequential
models race in Verilator (a flop took the new output of the flop before it),
so the netlist runs with the zero-delay models in ``sim/asap7_seq.v``. All 16
chains shift intact; with chain 5's last scan input tied low
(``make check-chains-broken``) that chain fails with 109 of 202 bits wrong and
the others pass.

Clock tree
----------

The first trees missed the plan in two ways. The dividers were balanced with
the core registers, which put the divided clocks 200 ps late, and the clock
port, the core mux and the dividers stood far apart, which cost another
150 ps ahead of the roots. The dividers and their lockup latches now take
the core clock ahead of the core root buffer, the muxes and dividers stand
beside the root buffers, and a single port buffer drives the core mux.
clk_core's crossing registers get their late branch as a pin latency of
45 ps, built as skew, and buffers after the root buffers bring the core and
clk_div4 trees up to their targets; clk_div2 comes out late on its own, since
its gated branches are the deepest. SRAM clock pins were left off the tree
and each was hung on a buffer of its own near the register leaves; on the
crossing branch their read paths missed setup by 40 ps.

The targets in the settings (405 ps for clk_core's other registers, 478 ps
for clk_div4) are set on the placement estimates, which read about 30 ps
high against extraction. Extracted, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Plan (ps)
     - SS mean (ps)
     - SS spread (ps)
     - FF mean (ps)
   * - clk_core, crossing registers (1,313)
     - 400 to 415
     - 417.0
     - 409.2 to 424.9
     - 250.9
   * - clk_core, other registers (5,204)
     - 355 to 415
     - 377.1
     - 367.7 to 388.0
     - 225.8
   * - clk_core, all
     - 380, 60 skew
     - 385.2
     - 57.2 skew
     - 230.8
   * - clk_div2 (1,329)
     - 420 to 470
     - 467.8
     - 458.2 to 473.1
     - 278.9
   * - clk_div4 (266)
     - 420 to 470
     - 454.4
     - 450.2 to 457.5
     - 269.1
   * - crossing skew, clk_core to clk_div2
     - 60
     - 63.9
     -
     - 39.1
   * - crossing skew, clk_core to clk_div4
     - 60
     - 48.3
     -
     - 27.6

Timing
------

Slack in ps at SS for setup and at SS and FF for hold, with the functional
constraints sourced again after the tree. No endpoint fails after the tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, clk_core
     - Hold
     - Cells
     - Area (um2)
   * - detailed placement, ideal clocks
     - +55.1 worst / 0
     - not judged
     - 76,593 instances
     - 17,710
   * - scan stitching
     - -1.3 / -1.3 (one scan output)
     - not judged
     - 76,136
     - 17,710
   * - clock tree and repair
     - met / 0
     - met at SS and FF
     - 83,255
     - 18,378
   * - global routing, before repair
     - -2.9 / -5.2
     - FF -3.6 / -8.0
     - 83,255
     - 18,378
   * - global routing, after repair
     - met / 0
     - met
     - 84,953
     - 18,544
   * - routed, extracted
     - met / 0
     - met at SS and FF
     - 84,953 (79,542 cells, 5,397 taps, 14 macros)
     - 18,544

clk_div2 and clk_div4 meet setup and hold at every stage after the tree.
Hold repair took 6,858 buffers after the tree and 1,274 after global
routing, most of them on the paths from clk_core to clk_div2, which is 50 ps
later at the slow corner. The SLVT share is 4.7%.

Routing
-------

Global routing holds back a quarter of each layer, and a tenth of M6, which
carries the read data over the staging macros. At 25% on M6 as well, the
read data overflowed by 231 tracks there. The final global route leaves four
gcell edges one track over the held-back capacity, all with free tracks, and
no edge over the real capacity. Detailed routing on M2 to M7, with the
reserved M7 bands as blockages, ended with no violation. The antenna check
found nothing, as the kit's LEF has no antenna rules. The GDS merges the three
flavours' cell layouts; the SRAMs have none.

Not checked here: the sign-off run, IR drop, and the shift mode's hold at
the extracted layout, which the flow does not time (``make clock-report``
gives the shift mode's insertion and skew).
