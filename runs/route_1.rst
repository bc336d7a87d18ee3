First routed layout
===================

Run with ``make final gds`` on 8 threads, from synthesis to GDS in about five
minutes: clock tree 75 s, global routing 31 s, shift hold repair 13 s,
detailed routing 53 s. The stages after placement are scan stitching, the
clock tree with setup and hold repair, global routing with repair, hold
repair in shift mode, detailed routing with fill, and the final files. The
RTL is that of commit dab1466 and the flow that of the commit which added
these stages.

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
chains shift intact, in 126 s of building and under a second of simulation.
With chain 5's last scan input tied low (``make check-chains-broken``) that
chain fails with 92 of 201 bits wrong and the others pass.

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
clk_div4 trees up to their targets. clk_div2 comes out late on its own,
since its gated branches are the deepest; the tree builder copies the clock
gates to keep them shallow. SRAM clock pins were left off the tree and each
was hung on a buffer of its own near the register leaves. On the crossing
branch their read paths missed setup by 40 ps, so they hang beside clk_core's
other registers and come out at 382 to 405 ps all the same.

The targets in the settings (405 ps for clk_core's other registers, 478 ps
for clk_div4) are set on the placement estimates, which read about 30 ps
high against extraction. Extracted, in functional mode:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Plan (ps)
     - SS mean (ps)
     - SS spread (ps)
     - FF mean (ps)
   * - clk_core, crossing registers (1,313)
     - 400 to 415
     - 410.9
     - 404.7 to 420.2
     - 243.7
   * - clk_core, other registers (5,204)
     - 355 to 415
     - 372.7
     - 363.2 to 384.2
     - 219.0
   * - clk_core, all
     - 380, 60 skew
     - 380.4
     - 57.0 skew
     - 224.0
   * - clk_div2 (1,329)
     - 420 to 470
     - 466.5
     - 460.1 to 471.4
     - 277.2
   * - clk_div4 (266)
     - 420 to 470
     - 452.3
     - 446.0 to 455.9
     - 268.4
   * - crossing skew, clk_core to clk_div2
     - 60
     - 66.7
     -
     - 42.4
   * - crossing skew, clk_core to clk_div4
     - 60
     - 51.2
     -
     - 32.1

In shift mode (``make clock-report``) every register runs on scan_clk. The
divided trees then have no divider ahead of them and the core tree starts at
another pin, so at SS clk_core's registers have a mean of 405.2 ps (57.0 ps of
skew), clk_div2's 441.5 and clk_div4's 427.3, and the crossing skews are 16.9
and 24.0 ps.

Timing
------

Worst slack in ps, setup at SS and hold at SS and FF, functional mode, with
the constraints sourced again after the tree; before the tree the clocks are
ideal and SS alone is timed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk_core / div2 / div4
     - Hold SS
     - Hold FF
     - Instances
     - Area (um2)
   * - detailed placement
     - +55.1 / +417.1 / +262.7
     - not judged
     - not judged
     - 76,593
     - 17,710
   * - scan stitching
     - -1.3 / +144.9 / +219.9
     - not judged
     - not judged
     - 78,103
     - not reported
   * - clock tree and repair
     - +15.4 / +236.3 / +144.1
     - +31.5
     - +10.0
     - 83,651
     - 18,403
   * - global routing, before repair
     - -17.8 (7 ends, -51.0) / +215.9 / +131.2
     - +24.7
     - -4.4 (3 ends, -7.5)
     - 83,651
     - 18,403
   * - global routing, after repair
     - +14.8 / +215.9 / +107.1
     - +37.3
     - +11.7
     - 85,034
     - 18,552
   * - shift hold repair, then setup repair
     - +15.5 / +214.3 / +109.5
     - +29.2
     - +10.7
     - 89,036
     - not reported
   * - routed, extracted
     - +20.3 / +227.9 / +120.3
     - +28.8
     - +11.6
     - 89,036 (83,625 cells, 5,397 taps, 14 macros)
     - 18,878

In shift mode, before its own repair, hold missed by 38.6 ps at SS
(219 ends) and 49.1 ps at FF (825 ends), on paths between the divided
domains and clk_core: in shift the divided trees take scan_clk without the
divider. The repair in shift mode left +29.9 and +12.5 ps. Hold repair took
5,538 buffers after the tree, 1,363 after global routing and 4,002 in shift
mode, most of them on paths from clk_core into clk_div2, which is 50 ps later
at SS. The SLVT share is 4.5%.

Routing
-------

Global routing holds back a quarter of each layer, and a tenth of M6, which
carries the read data over the staging macros. At 25% on M6 as well, the
read data overflowed by 231 tracks there. The last global route leaves 15
gcell edges one track over the held-back capacity, all with free tracks, and
no edge over the real capacity. Detailed routing on M2 to M7, with the
reserved M7 bands as blockages, ended with no violation. The antenna check
found nothing, as the kit's LEF has no antenna rules. The GDS merges the three
flavours' cell layouts; the SRAMs have none.

Sign-off
--------

``signoff run signoff/sayama_txs.toml -j 4 --only slack,electrical,clocks``
on the final DEF:

::

  FAIL  electrical   12 of 13 items passed, 852 s
          fail port_buffers: 7 ports meet logic with no buffer or pad between:
          pb_cell_valid[0], pb_cell_valid[1], pb_cell_valid[2], pb_cell_valid[3],
          pb_cell_valid[4] and 2 more
  PASS  slack        42 of 42 items passed, 854 s

Its worst setup slack at SS, +24.3, +249.1 and +133.3 ps for clk_core,
clk_div2 and clk_div4, lies 4 to 21 ps above the flow's own, and its worst
hold slack over both modes and all three corners is +11.0 ps. The seven
ports are pb_cell_valid inputs, which drive the beat clock gates' enables
directly and were passed over by the port buffering; they still need a
buffer each. The clocks check had not finished when this was written. On the layout
before the port buffers and the shift hold repair, slack failed hold in
shift mode at every corner (27 ends at SS, 794 at FF, worst -44.0 ps) and 196
ports had no buffer.

Not checked here: IR drop, the other sign-off checks, and equivalence of the
final netlist.
