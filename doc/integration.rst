Sayama-TXS integration notes
============================

These notes are for the chip team that places two Sayama-TXS blocks. The
interface document specifies the ports' behaviour; this one gives what the
top must provide around the block.

The block ships as two products: the 1.2 GHz product (level
``sayama_txs-eco1``, routed layout route-14e) and the 1.3 GHz grade (level
``sayama_txs-1300-eco2``, routed layout route-1300-14d). These notes describe
the 1.2 GHz product, and the section on the 1.3 GHz grade gives what differs
for the grade.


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
document, Clocks and the frame). The routed insertion of each product lies a
few picoseconds off these means (see Known limitations).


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

The figures below are from the sign-off runs signoff-eco1-14e (route-14e)
and signoff-1300-14d (route-1300-14d). They rest on the typical-only views of
the SRAM macros (see Timing models) and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz product
     - 1.3 GHz grade
   * - Power on the sustained workload
     - 118.3 mW, 94.9 mW of it in the macros
     - 129.5 mW, 102.6 mW of it in the macros
   * - Static IR drop, VDD
     - 1.83% (12.8 mV)
     - 1.86% (13.0 mV)
   * - Static IR drop, VSS
     - 2.05% (14.3 mV)
     - 2.21% (15.5 mV)


Views
-----

``make ECO=eco1 views`` writes the hand-off views of the 1.2 GHz product from
its routed database into ``build/views-eco1``, and ``make ECO=eco1 gds``
writes its GDS. Every file name starts with ``sayama_txs``. CORNER is
``slow``, ``typical`` or ``fast``, and MODE is ``func`` or ``shift``.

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
which times the database one corner a session. In the sign-off runs
signoff-eco1-14e and signoff-1300-14d the views and the gate give the same
worst slack:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.2 GHz (ps)
     - Hold, 1.2 GHz (ps)
     - Setup, 1.3 GHz (ps)
     - Hold, 1.3 GHz (ps)
   * - func
     - SS
     - 28.5
     - 29.8
     - 24.8
     - 32.3
   * - func
     - FF
     - 235.4
     - 11.6
     - 207.7
     - 11.3
   * - shift
     - SS
     - 681.9
     - 29.8
     - 478.7
     - 32.3
   * - shift
     - FF
     - 759.0
     - 9.9
     - 627.3
     - 11.3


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

The SRAM macros have typical-only views, which the block's timing and its
models use at SS and FF with the memories' 10% variation. Every figure that
includes a memory path is therefore an estimate. With the memories' views
scaled by the kit's own corner ratios instead, their read paths (the banks'
read-modify-write and the planes' reads) miss setup at SS by 97.2 ps on the
1.2 GHz product and by 113.1 ps on the 1.3 GHz grade. A top that times the
block's model inherits that miss.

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
     - 166.7 / 166.7
     - 72.7 / 72.6
     - 289.5 / 289.5
     - 27.7 / 27.7
   * - lane_out
     - 79.9 / 35.9
     - 153.8 / 110.0
     - 270.3 / 236.5
     - 65.4 / 39.5
   * - pb_cell_in
     - 594.0 / 594.2
     - 63.2 / 63.0
     - 763.3 / 763.4
     - 13.4 / 13.3
   * - pb_req_out
     - 338.9 / 275.7
     - 167.5 / 104.8
     - 575.9 / 537.8
     - 76.2 / 38.4
   * - enq_in
     - 294.3 / 294.6
     - 79.8 / 79.6
     - 496.6 / 496.7
     - 17.2 / 17.0
   * - enq_ready_out
     - 385.6 / 322.5
     - 171.7 / 108.8
     - 548.8 / 510.8
     - 80.2 / 42.3
   * - axil_in
     - 226.5 / 226.8
     - 96.1 / 95.9
     - 511.0 / 511.1
     - 24.5 / 24.4
   * - axil_out
     - 447.3 / 384.0
     - 167.8 / 105.0
     - 616.4 / 578.4
     - 75.4 / 37.5
   * - sched_in
     - 964.6 / 964.9
     - 65.0 / 64.8
     - 1268.6 / 1268.8
     - 15.5 / 15.4
   * - sched_out
     - 1075.7 / 1001.0
     - 190.6 / 127.6
     - 1313.9 / 1272.8
     - 86.5 / 47.7
   * - scan_in
     - 84.5 / 84.7
     - 107.5 / 107.3
     - 253.3 / 253.4
     - 36.4 / 36.3
   * - scan_out
     - 67.6 / 43.5
     - 174.9 / 151.1
     - 235.4 / 219.7
     - 86.1 / 70.5

These figures are from the view check of signoff-eco1-14e on route-14e.
The inputs agree within 0.3 ps. The outputs of the model are 16 to 75 ps worse
than the flat figures, by the clock path that the flat block's reference
register shares with the launching register, which the flat timer credits as
common path. A top has no such credit against a neighbour's register, so the
model's figure is the one to hold against. Without that credit the flat
figures agree with the model's within 1 ps.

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

The 1.3 GHz grade has the outline of the 1.2 GHz product, its pins in the same
places and order, the same reserved M7 bands and the same supply straps, so
the chip can place either product at the same site. ``make GRADE=1300
ECO=eco2 views`` writes its views into ``build/views-1300-eco2`` with the same
file names, and ``make GRADE=1300 ECO=eco2 gds`` its GDS.

Software sees two changes, which the grade's interface document states: a
write to ``REFUSED_LOADS`` or ``LOST_CELLS`` clears that counter (see Counter
clears there), and ``ID`` reads 0x54585302 (0x54585301 on the 1.2 GHz
product). What the top changes for the grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz product
     - 1.3 GHz grade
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
insertion: a mean of 380 ps for clk_core and 450 ps for the divided clocks
(see Known limitations for the routed figures).
The grade's top constraints around the model (``sayama_txs_top.sdc`` of its
views) carry its periods and uncertainties, with the same multicycle paths
on the divided interfaces.

The grade's own constraints time each scan output against clk_div4, so its
functional timing model relates those arcs to clk_core like every other arc
and the top constraints apply the clk_div4 multicycle to them. The view check
of signoff-1300-14d on route-1300-14d gives the model's worst slack of each
port group in the top's wrapper:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - div_align_in
     - 126.2
     - 79.7
     - 242.6
     - 38.4
   * - lane_out
     - 36.8
     - 100.7
     - 214.1
     - 31.4
   * - pb_cell_in
     - 483.9
     - 111.2
     - 688.3
     - 36.8
   * - pb_req_out
     - 349.9
     - 41.0
     - 562.3
     - 7.6
   * - enq_in
     - 246.1
     - 121.8
     - 444.4
     - 40.3
   * - enq_ready_out
     - 291.4
     - 62.1
     - 458.2
     - 20.7
   * - axil_in
     - 85.9
     - 140.2
     - 408.9
     - 41.2
   * - axil_out
     - 338.9
     - 45.4
     - 520.3
     - 9.1
   * - sched_in
     - 736.8
     - 100.6
     - 1098.9
     - 31.9
   * - sched_out
     - 919.7
     - 108.0
     - 1178.8
     - 36.7
   * - scan_in
     - 84.9
     - 101.3
     - 229.5
     - 41.6
   * - scan_out
     - 976.5
     - 85.2
     - 1213.4
     - 26.4

Every group meets its budget at both corners. The two smallest margins are
hold at FF on ``pb_req_out`` (7.6 ps) and ``axil_out`` (9.1 ps), which a top
with more than that of clock skew towards the neighbour's register would
miss. As on the 1.2 GHz product, the inputs agree with the flat block within
0.3 ps, and the model's outputs read 26 to 77 ps worse than the flat block by
the common-path credit of its reference register. The model's figure is the
one to hold against.

The grade's chains 0, 5 and 10 are each one flop longer than the 1.2 GHz
product's and have the other inversion. The test program must take each
product's own ``sayama_txs_chains.txt``.

The grade also holds 416 spare cells for later metal-only changes, none of
them in use, in 32 groups of a scan flip-flop (``SDFHx1``), AOI22, OAI22,
NAND2, NOR2, NOR3, AND2, AND4, OR2, XOR2, INV and BUF with a tie-low cell,
named ``spare_GROUP_KIND``. Their inputs are tied low and their outputs open.
The spare flip-flops are clocked by clk_core on the tree and are on no scan
chain.


Known limitations
-----------------

- Power, IR drop and every timing figure that includes a memory path rest on
  the SRAM macros' typical-only views and are estimates. With the kit's own
  corner ratios the memories' read paths miss setup at SS (see Timing
  models).
- The routed insertion departs from the tree's targets by a few picoseconds.
  At the slow corner in functional mode the means on route-14e are 378.0 ps
  for clk_core, 450.1 ps for clk_div2 and 449.5 ps for clk_div4, and on
  route-1300-14d 378.7, 450.0 and 450.7 ps, all within the 5 ps of 380 and
  450 ps that the implementation plan allows.
- The outputs of the timing model read worse than the flat block by the
  common-path credit of the flat block's reference register (see Timing
  models). The model's figure is the one to hold against.
- The hand-off constraints come at each corner, since the reference register
  of the port budgets differs between corners. The typical-corner
  constraints and models are written but not timed against anything.
- No top constraints file is given for shift mode, since the shift model
  needs only scan_clk at the block's pin.
- No timer other than the router's has been run on the views of either
  product.
- In functional mode the 1.2 GHz product's constraints time the scan outputs
  against clk_core like the lanes, although they carry no functional data.
  Each chain ends on a clk_div4 register, and the model's setup slack there
  at SS is +43.5 ps (flat block +67.6 ps).
- The equivalence proof of the routed netlist holds in functional mode only.
- The sign-off DRC deck runs on 61 of the die's 304 windows in each run, drawn
  at random. Each product's layout has been checked in the one draw of its
  sign-off run, so 243 of its windows are unchecked.
