ECO 1: a coherent read of the last descriptor
=============================================

Cause
-----

``LAST_DESC_LO`` and ``LAST_DESC_HI`` were two AXI4-Lite reads of the live
``last_desc`` register. The block accepts a descriptor every other
``clk_div2`` cycle at most, and a pair of register reads spans many frames, so
under enqueue traffic the two halves came from different descriptors and the
packet tag could not be read (review row R18). The testbench read the pair
only with the enqueue port idle.

The test came first. The ``desc_pair`` run of the testbench patch
(``eco/eco1/2_tb.patch``), written from the interface text alone, reads 390
pairs under enqueues at the full acceptance rate with varied spacing, other
reads and repeated ``LAST_DESC_HI`` reads between the halves, resets of each
domain alone and together, and a read in the first cycle after each reset.
On the RTL of release 1.0 it fails::

  FAIL verilator test=desc_pair seed=12 (BENCH ERROR ... LAST_DESC pair 0000d8c5_22b28914, expected f05022b28914 (LO formed at 508))
  desc_pair: 390 pairs, 374 torn, 191 same-edge, 4 SLVERR LO reads across a core reset

The four-state simulator gives 375 torn pairs. With the RTL patch
(``eco/eco1/1_rtl.patch``) every run passes, 20 of 20 in Verilator and 40 of
40 with the four-state simulator's runs added. The reference model does not hold the register slave and needs no
patch. A review of the change worked its cases through the RTL and the text
and found the response edge of the first text one edge late (R19), three
gaps in the text, and the longer scan chain (R20).

Plan
----

The frozen design's RTL and scripts stay those of release 1.0. ``make
ECO=eco1 eco-source`` copies the sources with the two patches applied under
``build/sayama_txs-eco1/source/``, synthesis of that copy gives the ECO's
``files.synth``, and ``flow/sayama_txs/eco1.tcl`` changes release 1.0's
routed database:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Holding register, one SDFHx1 scan register a bit, named as synthesis
       names it
     - 16
   * - Next state of each bit: AOI22 of the two inverted outputs under the
       load, and AND2 with the inverted div2 reset
     - 32
   * - Load: NOR3 and AND4 of the read registers' inverted outputs, AND2,
       and its inverse
     - 4
   * - Reset taps: a buffer beside each of the two reset registers
     - 2
   * - Read mux: the functional loads of ``last_desc[47:32]`` move to the
       holding register's outputs, which have the same polarity
     - 0
   * - Scan outputs: the last six buffers of each, swapped to their SLVT twins
       of the same size
     - 96 resized

Fill and decap come out of the rows where each new cell goes, the new cells
are legalized with every other cell locked, and the gaps are filled again.
The registers are clocked from the slave's plain ``clk_div2`` leaves, two new
sinks a leaf at most, and join scan chain 14 after ``u_axil.axil_rdata[16]``.
Only the touched nets are routed again. The goals of the ECO's sign-off
configuration were set from this plan before its first run: at most 100
cells added, 80 removed and 180 nets rerouted.

A first try copied the input cones of the changed registers from the
resynthesized netlist. Synthesis maps the whole design afresh, so the cones
of 6,490 registers differed from release 1.0's, and the listed registers'
cones alone came to 291 cells against 52 for the edit above, which was used
instead.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gate: setup func SS / hold func FF / hold shift FF (ps)
     - Result
   * - release 1.0 (signoff-4)
     -
     - 12.9 / 9.7 / 10.4
     -
   * - eco1-a
     - 52 cells, up to four new sinks on each nearest leaf of the read path
     - 12.9 / 7.2 / 10.4
     - proof of the routed netlist against the patched RTL passed; the scan
       shift check failed to build the netlist, since the load cells and
       their nets had the same names
   * - eco1-b
     - cells renamed, scan outputs swapped to SLVT
     - 16.4 / 7.2 / 10.4
     - views: scan outputs +9.2 ps in the model at SS; ``pb_req_*`` and the
       AXI outputs 40 ps worse than release 1.0
   * - eco1-c
     - reset taps
     - 16.4 / 7.2 / 10.4
     - ``pb_req_valid`` back to +149.5 ps (release 1.0 +152.0)
   * - eco1-d
     - new sinks only on the leaves of read data bits 0 to 15 and the read
       registers
     - 16.5 / 9.6 / 10.3
     - crossing skew clk_core to clk_div2 at SS 52.2 ps (release 1.0 48.9),
       clock wires up to 44 um
   * - eco1-e
     - at most two new sinks on each plain clk_div2 leaf of the slave
     - 16.5 / 7.7 / 9.5
     - clock figures equal to release 1.0's; kept

In eco1-b the reset registers' inverted outputs fed the sixteen AND2 gates
and the AND4 directly, over about 20 um of new wire. Those nets also gate
``pb_req_valid``, the AXI outputs and ``enq_ready`` in reset, and the worst
``pb_req_valid`` path moved from ``rst_core_div2`` at +152.0 ps to
``rst_div2`` at +112.6 ps. The taps of eco1-c restored it. The functional
hold at FF is set by ``enq_valid`` into ``u_enqueue.accepted``, whose leaf
took new sinks; its capture clock arrives 1.7 ps later in eco1-c.
eco1-e keeps that loss to 2.0 ps and leaves every clock figure as it was,
where eco1-d kept the hold but moved the crossing skew by 3.3 ps.

The first whole run of the ECO's configuration stopped at the frozen check:
the sign-off command's reader refused the start database that the router
wrote (``incompatible database schema revision 0.139 > 0.129``). The start is
now release 1.0's DEF, as the command allows. The next frozen run failed on
the listed exception for fill, which the check does not count; the exception
was dropped, and the clock tree is held as well, with the sixteen new sinks
excepted. That run was ended when the layout changed; until then lock,
design, structure, grid, placement, lvs, crossings, bench (16 of 16),
coverage, equiv and ir had passed.

Scan outputs in functional mode
-------------------------------

The top times the functional model, which cannot take the common-path
credit that the flat block takes from its reference register. Each chain ends
on a ``clk_div4`` register whose clock arrives about 150 ps after the
reference register's without that credit, and the shift-mode hold buffers
between the register and the port add 114 to 212 ps. Wires cost at most
21 ps a path, so a repeater would not help; upsizing the port buffer gained
at most 3.5 ps, and upsizing the chain-end registers helped only five of the
sixteen ports. The last six stages of every path take their SLVT twins,
which gain about four times as much at SS as they cost of shift-mode hold
at FF. The first three rows were measured on a copy of release 1.0's
database with the swap alone, timed as the gate times it, without the
common-path credit; the model's figure is from the view check of signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the swap
   * - Worst scan output setup, functional, SS, flat
     - -10.8 ps
     - +9.6 ps
   * - Worst scan output hold, shift, FF, flat
     - 14.5 ps
     - 7.9 ps
   * - SLVT cells
     - 2,857
     - 2,953
   * - Worst scan output setup, functional, SS, model in the top's wrapper
     - -11.3 ps (signoff-4)
     - +9.1 ps (signoff-5)

Every port group of the model now meets setup and hold at SS and FF in the
wrapper (``doc/integration.rst``).

Sign-off
--------

The clean ``make signoff`` of release 1.1 (run signoff-5,
``runs/signoff_5.rst``) ended in SIGNOFF PASS with every own check passing.
The frozen check found ports, pins, pin order, outline, placement and the
clock tree of release 1.0 unchanged but for the sixteen new sinks, with 54
cells added (goal at most 100), none removed (at most 80), 96 resized, none
moved and 156 nets rerouted (at most 180).

What was not checked
--------------------

The implant spacing between neighbouring LVT and SLVT cells has no rule in
the kit's deck and was not checked. One of the sixteen DRC windows that hold
swapped cells was never drawn (``runs/signoff_5.rst``). The scan patterns of
a tester are not part of the project; chain 14 is 16 registers longer (R20).
The ECO stage's own guard, which stops when ``last_desc[47:32]`` reaches
anything but the read data, was not run on a netlist that breaks it.
