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
``div_align`` during the block's resets (see Resets), so that the block's
dividers take the same phase. Port budgets on the divided interfaces are
counted from the block's own divided clocks, whose insertion is built to a
mean of 450 ps to match the neighbours.

``div_align`` is sampled by a clk_core register with no synchronizer, so the
strobe must come from logic on clk_core. Its input budget is 375 ps from the
core clock's mean arrival at the sampling register. The divided clocks rise
two core edges after the edge that samples the strobe high (interface
document, Clocks and the frame). The insertion of each clock varies by about
5 ps from one layout to the next (see Known limitations).


Resets
------

``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` are asynchronous, active low
and synchronized inside. Each must stay low for at least 8 clk_div4 cycles
(26.7 ns). To align the dividers, assert all three, give one rising edge on
``div_align`` while they are low, timed as the interface document states
(Clocks and the frame), then release them. After the core reset the block
needs 256 core cycles to clear its occupancy banks before ``enq_ready`` rises,
and a table load and swap before any plane carries cells.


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

The figures below are from the sign-off run of release 1.1 (signoff-5, the layout of eco1-e). The
SRAM macros have typical-only views, so every figure that includes them is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the sustained workload (estimate)
     - 117.9 mW, 94.9 mW of it in the macros
   * - Static IR drop, VDD (estimate)
     - 1.71% (12 mV)
   * - Static IR drop, VSS (estimate)
     - 2.05% (14.3 mV)


Views
-----

``make ECO=eco1 views`` writes the hand-off views of release 1.1 from the
routed database of ECO 1 into ``build/views-eco1``, and ``make ECO=eco1 gds``
writes its GDS (``make views`` and ``make gds`` write release 1.0's into
``build/views``). Every file name starts with
``sayama_txs``. CORNER is ``slow``, ``typical`` or ``fast``, and MODE is
``func`` or ``shift``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Abstract
     - ``.lef``
     - outline, pins as placed, obstructions of the routed layers
   * - Netlist
     - ``.v``
     - scan-inserted routed netlist, without taps and fill
   * - Parasitics
     - ``_CORNER.spef``
     - extracted as the routed-layout gate extracts them
   * - Constraints
     - ``_MODE_CORNER.sdc``
     - plain SDC of each mode, for the flat netlist
   * - Timing model
     - ``_CORNER.lib``
     - functional mode, every arc related to clk_core
   * - Shift-mode model
     - ``_shift_CORNER.lib``
     - scan shift, every arc related to scan_clk
   * - Top constraints
     - ``_top.sdc``
     - the top's clocks and exceptions around the timing model
   * - Scan chains
     - ``_chains.txt``
     - ports, length, clock order and lockup latches of each chain

The pins of the abstract and of both models stand in the order of the port
table of the interface document, each bus as one group from its highest bit
down. The supply pins VDD and VSS follow the signals in the abstract. Pins
lie on the edges of the floorplan: cell request and cell data west, fabric
lanes east, enqueue and AXI4-Lite north, and the schedule port and
``div_align`` south.


Constraints
~~~~~~~~~~~

The constraints are the project's own, with every clock, generated clock,
case analysis, uncertainty, derate, port delay and exception as the sign-off
run reads them, and the reason of each exception in a comment. The port
budgets count from the clock arrival at one named register, the one nearest
its clock's mean arrival on the routed tree. That register differs between
corners, so each corner has its own file. Read a file with the netlist, the
SPEF of the same corner and the kit's libraries of that corner.

The router's timer takes the AND-OR term of each root clock mux for a clock
gate in shift mode and would check a gating hold of minus half a scan period
there. Such an inferred check must be turned off on the muxes
(``set_disable_inferred_clock_gating`` on the cells that drive the ``A`` pin
of each ``u_clocking*u_*_mux*u_root``), as the routed-layout gate does.

The view check times the netlist, SPEF and constraints in a fresh session of
the router's timer and compares the worst slack with the routed-layout gate,
which times the database one corner a session. On the release 1.1 run
(signoff-5):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, gate (ps)
     - Setup, views (ps)
     - Hold, gate (ps)
     - Hold, views (ps)
   * - func
     - SS
     - 16.5
     - 16.5
     - 31.7
     - 31.7
   * - func
     - FF
     - 200.5
     - 200.5
     - 7.7
     - 7.7
   * - shift
     - SS
     - 739.1
     - 739.1
     - 31.7
     - 31.7
   * - shift
     - FF
     - 786.8
     - 786.8
     - 9.5
     - 9.5

On the views of route-3, OpenSTA read a worst setup slack of 239.5 ps in
functional mode at FF (router's timer 217.2 ps), and a worst hold slack of
32.5 ps at SS and 10.3 ps at FF in shift mode (26.6 and 3.3 ps). These
differences between the two timers were not analysed, and OpenSTA was not
run on the views of the release.


Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded, from
the constraints of its mode without the input driver. The setup and hold
arcs carry the block's on-chip variation (5%, and 10% on the memories), but
the clock-to-output arcs carry none. The top must therefore derate the
model's delay arcs like any cell's, and must not derate its checks. The
asynchronous resets have no arcs in the model, since their bound of one core
period holds inside the block.

The divided clocks are made inside the block, so every arc of the functional
model is related to clk_core. A port on clk_div2 or clk_div4 is captured or
launched inside the block only at the core edges at which its divided clock
rises. ``sayama_txs_top.sdc`` gives the top those constraints around an
instance ``u_txs`` of the model: clk_core at the block's pin, the chip's
clk_div2 and clk_div4 as clocks that rise at core edge 0, the block's
uncertainties on every transfer with a divided clock, and multicycle paths
of two core cycles (hold one) on clk_div2 ports and four (hold three) on
clk_div4 ports. They hold only while the block's dividers keep the phase
that ``div_align`` gave them in reset (see Resets), so that the block's
divided clocks rise on the same core edge as the chip's. The instance name
is to be replaced by the top's own, and the virtual divided clocks by the
chip's generated clocks where the top defines them.

The view check puts the model into a wrapper with the same ports, times it
under the top constraints and the port budgets of the implementation plan
(input and output delays from the mean clock arrival, a BUFx2_ASAP7_75t_R
driver and 4 fF), and compares each port group's worst slack with that of
the flat block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS, flat / model (ps)
     - Hold SS, flat / model (ps)
     - Setup FF, flat / model (ps)
     - Hold FF, flat / model (ps)
   * - div_align_in
     - 139.0 / 139.0
     - 90.6 / 90.6
     - 287.8 / 287.8
     - 26.1 / 26.1
   * - lane_out
     - 83.4 / 40.7
     - 148.7 / 106.2
     - 254.4 / 228.4
     - 69.6 / 43.7
   * - pb_cell_in
     - 573.7 / 573.9
     - 60.2 / 60.0
     - 754.2 / 754.3
     - 11.3 / 11.2
   * - pb_req_out
     - 149.5 / 89.5
     - 303.3 / 243.9
     - 512.9 / 475.6
     - 142.4 / 102.7
   * - enq_in
     - 406.5 / 406.5
     - 63.3 / 63.2
     - 548.0 / 548.0
     - 7.7 / 7.6
   * - enq_ready_out
     - 169.1 / 109.1
     - 304.9 / 245.2
     - 444.4 / 407.2
     - 143.6 / 106.7
   * - axil_in
     - 235.8 / 236.0
     - 73.3 / 73.1
     - 514.9 / 515.0
     - 13.8 / 13.7
   * - axil_out
     - 234.8 / 174.8
     - 302.6 / 243.2
     - 525.0 / 487.6
     - 142.8 / 105.9
   * - sched_in
     - 899.2 / 899.4
     - 71.8 / 71.7
     - 1225.8 / 1225.9
     - 18.1 / 18.0
   * - sched_out
     - 784.0 / 717.2
     - 226.6 / 160.2
     - 1190.1 / 1142.3
     - 117.9 / 78.1
   * - scan_in
     - 70.1 / 70.4
     - 100.3 / 100.2
     - 255.0 / 255.1
     - 25.3 / 25.1
   * - scan_out
     - 33.2 / 9.1
     - 230.5 / 206.2
     - 200.5 / 184.5
     - 129.0 / 112.9

These figures are from the view check of the release 1.1 run (signoff-5,
the layout of eco1-e). The inputs agree within 0.3 ps. The outputs of the
model are 16 to 67 ps worse than the flat figures, by the clock path that the flat block's reference
register shares with the launching register, which the flat timer credits as
common path. A top has no such credit against a neighbour's register, so the
model's figure is the one to hold against. Without that credit the flat
figures agree with the model's within 2 ps.

The shift-mode model is a library of its own at each corner, with the same
cell name and pins. It holds the arcs of the scan ports and of the
functional ports against scan_clk, and is loaded in place of the functional
model when the top is timed in shift mode, with ``test_mode`` and
``scan_en`` held at 1.


Reserved M7 bands
~~~~~~~~~~~~~~~~~

The abstract leaves three full-height bands of M7 open for the top's lane
control, which make up a third of the layer's tracks.

.. list-table::
   :header-rows: 1

   * - Band
     - From x (um)
     - To x (um)
   * - 1
     - 69.620
     - 88.988
   * - 2
     - 91.220
     - 110.588
   * - 3
     - 112.820
     - 125.118


Scan chains
~~~~~~~~~~~

``sayama_txs_chains.txt`` is traced from the routed database. Its first table
gives each chain's ports, number of flops, whether it inverts from input to
output, and its clocks in shift order with the number of flops on each. Its
second table places each lockup latch by the flop after which it sits, the
clocks it joins and its location. Every chain starts on clk_core and ends on
clk_div4, with a latch at each of the two changes. The view check shifts a
random pattern through every chain of the netlist view in simulation, at the
described length and inversion.


The 1.3 GHz grade
-----------------

The block comes in a second grade, ``sayama_txs-1300``, with release 1.1's
function at 1.3 GHz. It has the same outline, the same pins in the same
places and order, the same reserved M7 bands and the same supply straps, so
the chip can place either grade at the same site. ``make GRADE=1300 views``
writes its views into ``build/views-1300`` with the same file names, and
``make GRADE=1300 gds`` its GDS. What the top changes for the grade:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (1.2 GHz)
     - Grade (1.3 GHz)
   * - clk_core, clk_div2, clk_div4 period
     - 833.3, 1,666.6, 3,333.2 ps
     - 769.2, 1,538.4, 3,076.8 ps
   * - Setup uncertainty of each clock
     - 25, 50, 100 ps
     - 23.1, 46.2, 92.4 ps
   * - ``pb_cell_*`` in, ``pb_req_*`` out
     - 650, 750 ps
     - 600.0, 692.4 ps
   * - ``lane_*`` out, ``div_align`` in
     - 375, 375 ps
     - 346.2, 346.2 ps
   * - ``enq_*``, ``axil_*``, ``sched_*`` each way
     - 900, 830, 1,650 ps
     - 830.8, 766.2, 1,523.1 ps
   * - ``scan_in*`` in functional mode
     - clk_core, 375 ps
     - clk_core (the chains' first flops), 346.2 ps
   * - ``scan_out*`` in functional mode
     - clk_core, 375 ps
     - clk_div4 (the chains' last flops), 1,523.1 ps
   * - Scan ports in shift mode
     - scan_clk, 3,000 ps
     - scan_clk, 3,000 ps
   * - Macro power for the IR-drop analysis
     - 2.0, 1.5, 1.0 mW
     - 2.1667, 1.625, 1.0833 mW

Hold uncertainty stays 8 ps, and the clock trees are built to the same
insertion: a mean of 380 ps for clk_core and 450 ps for the divided clocks.
The grade's top constraints around the model (``sayama_txs_top.sdc`` of its
views) carry its periods and uncertainties, with the same multicycle paths
on the divided interfaces.

The grade's own constraints time each scan output against clk_div4, so its
functional timing model relates those arcs to clk_core like every other arc
and the top constraints apply the clk_div4 multicycle to them. The view check
of the grade's release layout (route-1300f, run signoff-7) gives the model's
worst slack of each port group in the top's wrapper:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - div_align_in
     - 84.8
     - 116.3
     - 230.0
     - 48.4
   * - lane_out
     - 28.0
     - 97.2
     - 202.1
     - 40.1
   * - pb_cell_in
     - 451.8
     - 130.7
     - 669.4
     - 50.9
   * - pb_req_out
     - 341.8
     - 36.7
     - 556.1
     - 2.9
   * - enq_in
     - 187.1
     - 156.4
     - 416.7
     - 57.5
   * - enq_ready_out
     - 329.9
     - 88.2
     - 490.6
     - 26.1
   * - axil_in
     - 110.7
     - 102.7
     - 419.7
     - 40.4
   * - axil_out
     - 312.6
     - 45.6
     - 500.5
     - 4.7
   * - sched_in
     - 768.4
     - 132.4
     - 1105.5
     - 44.6
   * - sched_out
     - 913.5
     - 97.5
     - 1169.6
     - 30.5
   * - scan_in
     - 63.1
     - 108.7
     - 221.2
     - 39.0
   * - scan_out
     - 1001.2
     - 90.4
     - 1235.8
     - 29.0

Every group meets its budget at both corners. The two smallest margins are
hold at FF on ``pb_req_out`` (2.9 ps) and ``axil_out`` (4.7 ps), which a top
with more than that of clock skew towards the neighbour's register would
miss. As in release 1.1, the model's outputs read worse than the flat block
by the common-path credit of its reference register, and the model's figure
is the one to hold against.

The grade also holds 416 spare cells for later metal-only changes, in 32
groups of a scan flip-flop (``SDFHx1``), AOI22, OAI22, NAND2, NOR2, NOR3,
AND2, AND4, OR2, XOR2, INV and BUF with a tie-low cell, named
``spare_GROUP_KIND``. Their inputs are tied low and their outputs open; the
spare flip-flops are clocked by clk_core on the tree and are on no scan
chain.


Revision B of the 1.3 GHz grade
-------------------------------

Revision B of the grade (``sayama_txs-1300-eco2``) differs from revision A
only in metal and vias up to V5. It has the same cells in the same places,
the same pins, the same LEF and the same reserved M7 bands, so the top sees
no change at the block's edge and places either revision at the same site.
``make GRADE=1300 ECO=eco2 views`` writes its views into
``build/views-1300-eco2`` with the same file names, and ``make GRADE=1300
ECO=eco2 gds`` its GDS.

Software sees two changes, which the interface document of revision B
states: a write to ``REFUSED_LOADS`` or ``LOST_CELLS`` clears that counter
(see Counter clears there), and ``ID`` reads 0x54585302 (0x54585301 on
revision A and release 1.1).

The revision took three spare flip-flops into the scan chains, so three
chains are one flop longer and change their inversion:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops (revision A)
     - Flops (revision B)
     - Inverting (revision B)
   * - 7
     - 508
     - 509
     - yes
   * - 12
     - 507
     - 508
     - no
   * - 14
     - 507
     - 508
     - no

``sayama_txs_chains.txt`` of the revision's views describes every chain; the
test program must take the new lengths and inversions.

The revision used 74 of the 384 spare cells (the 32 tie cells aside). Those
left for a later change, by kind: AND2 23, AND4 24, AOI22 24, BUF 23, INV
26, NAND2 24, NOR2 27, NOR3 27, OAI22 23, OR2 29, SDFHx1 29, XOR2 31
(``reports/eco2_9_fix3.rpt``). The groups beside the register slave and the
two counters (groups 24, 25, 28, 29 and 30) are nearly used up.

The view check of the revision's layout (``make GRADE=1300 ECO=eco2 views``
in the recording run signoff-1300-eco2a, DEF md5 5e8914f1) gives the model's
worst slack of each port group in the top's wrapper:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - div_align_in
     - 84.2
     - 116.8
     - 229.6
     - 48.8
   * - lane_out
     - 27.9
     - 97.5
     - 202.1
     - 40.0
   * - pb_cell_in
     - 452.0
     - 130.6
     - 669.3
     - 50.8
   * - pb_req_out
     - 339.8
     - 36.8
     - 555.2
     - 2.9
   * - enq_in
     - 187.1
     - 155.9
     - 416.8
     - 57.2
   * - enq_ready_out
     - 329.4
     - 88.4
     - 490.4
     - 26.1
   * - axil_in
     - 111.6
     - 102.5
     - 420.0
     - 40.3
   * - axil_out
     - 311.1
     - 48.4
     - 499.6
     - 6.4
   * - sched_in
     - 672.9
     - 132.4
     - 1068.4
     - 44.6
   * - sched_out
     - 895.4
     - 97.5
     - 1160.0
     - 30.5
   * - scan_in
     - 63.1
     - 105.6
     - 221.1
     - 38.7
   * - scan_out
     - 1000.3
     - 91.2
     - 1235.8
     - 30.4

Every group meets its budget at both corners. The schedule port's valid and
first now also reach the REFUSED_LOADS load of revision B, so ``sched_in``
setup falls from 768.4 ps on revision A to 672.9 ps at SS; the other groups
lie within 20 ps of revision A's. The smallest margins are hold at FF on
``pb_req_out`` (2.9 ps) and ``axil_out`` (6.4 ps).


Known limitations
-----------------

- Power and IR drop rest on typical-only SRAM views and are estimates.
- The clock insertion of each clock varies by about 5 ps from one layout to
  the next. The figures of this release lie within 5 ps of 380 and 450 ps,
  the core mean with 0.4 ps to spare.
- The outputs of the timing model read 16 to 67 ps worse than the flat block,
  by the common-path credit of the flat block's reference register (see
  Timing models). The model's figure is the one to hold against.
- The hand-off constraints come at each corner, since the reference register
  of the port budgets differs between corners. The typical-corner
  constraints and models are written but not timed against anything.
- No top constraints file is given for shift mode; the shift model needs
  only scan_clk at the block's pin.
- On the views of route-3 OpenSTA read other worst slacks than the router's
  timer in three cases (see Constraints); the difference was not analysed,
  and OpenSTA was not run on the release views.
- In functional mode the constraints time the scan outputs against clk_core
  like the lanes, although they carry no functional data. Each chain ends on
  a clk_div4 register, and the model's setup slack there at SS is +9.1 ps
  (flat block +33.2 ps); in release 1.0 it was -11.3 ps.
- The equivalence proof of the routed netlist holds in functional mode only.
- The sign-off DRC deck checks a share of the die's windows in each run;
  twelve draws on the release layout checked 231 of the 304 windows, and the
  73 others, over the macros, were never drawn.
