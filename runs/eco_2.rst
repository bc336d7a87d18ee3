ECO 2: counter clears in revision B of the 1.3 GHz grade
========================================================

Change
------

``REFUSED_LOADS`` and ``LOST_CELLS`` saturate at 0xFFFF, and only a reset
cleared them. In revision B of the 1.3 GHz grade a write to either register
clears it and ``ID`` reads 0x54585302. The interface document of revision B
(``eco/eco2/1_interface.patch``) states the clearing edges: the first
clk_div4 edge at or after T for ``REFUSED_LOADS`` and T + 2 core cycles for
``LOST_CELLS``, where T is the clk_div2 edge at which the write's response
becomes valid. The grade's base layers are taken as built, so the change is
made from the spare cells that release 1.2 placed, by metal alone.

The RTL patch (``eco/eco2/2_rtl.patch``) is written to the gates that the
spares allow:

* The slave decodes a write of index 5 or 6 in the cycle before its response
  (``write_refused``, ``write_lost``). A clk_div2 register without reset,
  ``refused_clear_held``, holds ``write_refused`` for a second cycle, so that
  exactly one clk_div4 edge takes the clear.
* In the sequencer, ``lost_clear_hold_n`` is the crossing register: it takes
  ``write_lost`` at the edge that ends the even phase of the write's cycle and
  holds it to the end of the next clk_div2 cycle's even phase. ``lost_clear``
  is then high for the cycle that ends at T + 2, where ``lost_total`` takes
  ``lost_burst``, the cells counted at that edge. The copy for the slave
  loads only at the other edges.
* A clear loads ``refused_loads`` with a load refused at the clearing edge
  outside the div4 and core resets, and 0 otherwise.
* ``ID`` becomes 0x54585302.

The reference model's change and the tests are patches of their own
(``3_model.patch``, ``4_tb.patch``), written from the interface text. The
testbench patch adds phases to four of the twelve runs (refusals, lost,
resets, registers): clears of each counter at rest, under refusals on every
clk_div4 edge and when saturated, back-to-back clears of either counter,
reads right after a clear, writes aimed at and around the edge where the div2
reset takes hold (E1), clears during the div4 and core resets, writes to the
other read-only registers and to the unmapped indices 13 and 14, and
``ID``.

Plan
----

``flow/sayama_txs/eco2.tcl`` works on the routed database of revision A
(``build/sayama_txs-1300/final.odb``, release 1.2's DEF md5 90ec078c) and
finds every object by query: registers by their synthesized names, copies of
a register's output through buffers and inverters, the scan enable behind
each register, the nets of scan_en's tree, the core crossing leaves from
revision A's sink list, the estimator's reset as the gate that joins the two
reset registers ahead of ``refused_loads``, and the free spares. A spare is
free while its inputs sit on its group's tie cell and its output drives
nothing. Each function is built from the nearest free spare of a kind that
can make it: an AND from AND2, AND4 or a NAND with an inverter, an inverter
from INV or any inverting gate with its inputs joined, a repeater from BUF or
two inverting gates, and so on. The stage fails when a function finds no
free spare within 80 um (120 um for a flip-flop); ``make GRADE=1300 ECO=eco2
eco-spares-bad`` takes every XOR2 spare and must stop at the write decode
with the kind named. The procedures that the stage and its repair passes
share are in ``flow/sayama_txs/eco2_procs.tcl``.

``REFUSED_LOADS`` is cleared through its synchronous reset. Every load of the
estimator's reset whose output reaches ``refused_loads`` alone (18 loads on
three nets) takes the reset OR the clear instead, which loads 0 into all
sixteen bits, and bit 0 ORs in a load refused at the clearing edge.

``LOST_CELLS`` cannot take the same route, because the core reset's gates
ahead of ``lost_total`` also form the data of its copy for the slave. The
clear loads ``lost_total`` through its scan inputs instead: the sixteen scan
enable pins take scan_en OR the clear, and each scan input is scan_en AND the
chain's bit, or for bits 0 to 3 scan_en ? chain : ``lost_burst``. The data
inputs keep their paths. A gate on a scan input loads the net of the chain's
previous register, which may carry a tight functional path, so the bits take
the nearest spares in the order of that register's slack. The sixteen
registers lie within 9 by 3 um, but only groups 24 and 25 lie within 15 um
of them, and the decode, ``ID`` and ``REFUSED_LOADS`` take most of those, so
most scan input gates come from groups 19, 20, 26, 28, 29 and 30, 25 to
65 um away.

Each scan input gate takes scan_en from the net of scan_en's tree that has a
load nearest to the gate, one gate a net, among the 607 nets of the tree with
no wire on the held layers whose loads slew at most 180 ps in revision A
(measured on its extracted wires before any change). The taps are 0.4 to
5.4 um from a load of their net, on nets at 61 to 101 ps.

Slew is repaired after routing, since the placement's estimate misses the
detours of nets routed among held wires. ``flow/sayama_txs/eco2_fix.tcl``
runs three times on the routed database (stages ``9_fix1`` to ``9_fix3``),
each followed by the routing of the nets it changed: the revision's nets are
extracted with coupling, with scan_en free as in the sign-off command's
electrical check, and each whose slowest load slews more than 185 ps takes a
repeater from the spares left (a buffer, or two inverting spares of one
group). On a net that a spare drives the repeater takes the loads further
than 15 um from the driver, or all when none is nearer, and sits at the free
site that splits the reach best; on a base net it takes the revision's
loads and sits within 15 um of the driver where a site is free.

Logic of the change, by function, as the stage's reports list it
(``reports/eco2.rpt`` and ``reports/eco2_9_fix1.rpt``):

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
   * - Write decode: NOR3 of write_active, write_mapped and index bit 2, XOR2
       of index bits 1 and 0, AND4 with the two address waits, a NAND and an
       inverter for each index, and a repeater towards the crossing register
     - 8
   * - ``refused_clear_held`` (clk_div2) and the clear's complement
     - 2 (SDFHx1, AND2)
   * - ``lost_clear_hold_n`` (core crossing branch), ``lost_clear`` (on the
       clk_core leaf that the tree gave it), their data from phase bit 0, the
       inverted scan enable and the enable of the sixteen registers
     - 6 (two SDFHx1)
   * - ``refused_loads``: the three reset nets with the clear, bit 0's event
       and load
     - 9
   * - ``lost_total``: scan input gates of bits 4 to 15, selects of bits 0 to
       3
     - 32
   * - ``ID``: index 0 of a mapped read outside the div2 reset, the term into
       bits 0 and 1 of the read data
     - 7
   * - Repeaters for the clears' fanout
     - 4
   * - Repeaters for slew after routing (first pass; the second and third
       found no net over 185 ps that a repeater could shorten)
     - 6 (BUF)
   * - All
     - 74 of 384: OAI22 9, BUF 9, AND2 9, AND4 8, NAND2 8, AOI22 8, INV 6,
       NOR2 5, NOR3 5, OR2 3, SDFHx1 3, XOR2 1

The spares come from groups 24 and 25 beside the two counters, 28, 29 and 30
at the slave, 14 beside the core crossing leaf, and 2, 11, 13, 19, 20, 21
and 26 around them.

Nets: 170 change their pins, 163 in the stage and 18 in the first repair
pass, 11 of them again. They are the tie nets of the spares taken, the nets
of the new gates and repeaters, the scan input and scan enable nets of the
sixteen ``lost_total`` registers, the three reset nets of ``refused_loads``
and the data input of its bit 0, the data inputs of ``axil_rdata[0]`` and
``[1]``, the chain links into the three new registers, the two clock leaves
that two of them leave and the two that they join, the 20 nets of scan_en's
tree that the gates tap, and the nets tapped for inputs (write decode and
read registers, phase bit 0, the reset registers, ``swap_pending``, the
schedule port's valid and first, ``lost_burst``, the chains' previous
registers). None of them has wire on V6 or above, which each stage checks
before it ends: a spare flip-flop whose leaf has such wire is not taken when
it must move, and a leaf or a net of scan_en's tree with such wire takes no
new load.

Clock: ``refused_clear_held`` joins the nearest clk_div2 leaf (driver
22.8 um away) and ``lost_clear_hold_n`` the nearest leaf of the core
crossing branch (5.9 um), each among the leaves without wire on the held
layers; ``lost_clear`` keeps its leaf. The sink list of revision A gains the
first two as crossing registers, so the clock report counts
``lost_clear_hold_n`` in the core crossing branch. Their clock arrivals at
SS in functional mode on the routed layout (a timing session of the
router's tool on eco2-s8b): ``lost_clear_hold_n`` (``spare_14_sdfh``)
414.1 ps, inside the branch's 410 to 415 ps; ``refused_clear_held``
(``spare_30_sdfh``) 455.6 ps, inside the clk_div2 window (450.1 to
455.8 ps); ``lost_clear`` (``spare_25_sdfh``) 369.2 ps on the early core
branch. The core crossing branch's mean moves from 415.1 to 415.3 ps.

Scan: each new register goes into a chain in front of the nearest register
of its domain whose scan input comes from a register of the same domain (for
the crossing register, of the core crossing branch), so no lockup is needed.
Chains 7, 12 and 14 grow by one register each and change their inversion.

Routing: ``flow/sayama_txs/eco2_route.tcl`` reads the edited DEF, makes
every other net special with its wire copied shape for shape, routes the
changed nets alone on M2 to M6 (clock nets on M4 to M6), splices their wiring
into the edited DEF and reads it back. ``scripts/def_splice.py check`` fails
the stage when any net outside the stage's list differs from its start, or
any net outside all the revision's lists from revision A, when any
SPECIALNETS line or any shape on V6 and above differs, when a listed net is
open or uses V6 or above, when a net that the revision changed is left
unrouted, and when either router report holds a violation. ``make
GRADE=1300 ECO=eco2 eco-route-bad`` runs it on a list that leaves out a
changed net and on a result with a held wire moved by a track; both must
fail.

Frozen figures set from this plan: ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0, ``nets_rerouted`` at most 170,
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` kept with the two spare flip-flops that change leaf excepted,
and V6, M7, V7, M8, V8 and M9 held.

The plan was first written for a stage without repair after routing, with
158 nets; the figures above are those of the stage that was signed off, and
the goal follows them.

Structures tried
----------------

Each was judged on the stage's estimate, the routed-layout gate and the
clock report:

* Clearing ``lost_total``'s output into its adder (QN OR the clear on each
  bit): the clear comes from the crossing register on the late branch, about
  110 ps after ``lost_total`` launches, and missed by 400 ps through the weak
  spare gates.
* Selecting each ``lost_total`` data input (AND with the clear's complement,
  a select for bits 0 to 3): the spares beside the counter ran out, and gates
  40 um away added 200 to 250 ps to data paths with 177 to 291 ps of slack
  (-210 ps at bit 3).
* Clearing ``refused_loads`` from a core register: the clear then has one core
  cycle into the 16-bit increment (-433 ps). Gating the counter's output into
  its increment from the clk_div2 clear left too little of two core cycles to
  the carry chain (-125.7 ps at the gate).
* A clk_div2 register for ``LOST_CELLS`` on the spare flip-flop whose leaf
  had no wire on the held layers: its nearest such leaf was 92 um away, and
  the clock report failed on the clk_div2 window (479.4 ps) and the crossing
  skew (68.4 ps). The clear now crosses through a core register pair.
* Loading ``refused_loads`` through its scan inputs as well: 31 more gates
  on the crowded groups, taps 80 um long, and 111 pins over the 200 ps slew
  limit at SS in a sign-off run on that layout.
* Taking ``LOST_CELLS`` through the core reset: one of the reset's nets ahead
  of ``lost_total`` has wire on M7, so four of its gates had to be gated at
  their outputs, on the data path (-213.3 ps); with the reset's take-over
  at the registers' own gates it still missed by 155 ps (``lost_burst`` to
  ``lost_total[3]`` through an OR at the data input).
* Repairing slew in the stage, on the placement's estimate, with inverter
  pairs for nets over 120 ps: the estimate missed the detours among held
  wires, and the repeaters' own nets reached 297 ps after routing, with
  setup at -151 ps.
* Scan input gates that took scan_en from the nearest copy of the port's
  net: several gates on one net of the tree, which then slewed 319 ps at SS.
* Scan input gates that took scan_en from their own register's scan enable
  net (run eco2-s8a below): up to seven far loads on one net of the tree.
* One net of the revision's own for scan_en, from a single tap, given
  repeaters like the clears: eleven repeaters over the gates' spread, and
  still 439 ps on its trunk and 812 ps behind one repeater after three
  repair passes.

69 of the 368 clock leaves have wire on M7, among them the leaves of most
spare flip-flops near the slave and the counters.

Function
--------

On the patched copy (``make GRADE=1300 ECO=eco2 bench-four-state``, with
the patches of commit 478e58b, and again with the lost run of f419310, see
Mutants below): 40 of 40 runs pass, the twelve tests and eight random-start runs in Verilator and the
same twenty in the four-state simulator. The locked runner drives them at
its own 0.8333 ns period; the sign-off command's bench check runs every test
at ``+period_ns=0.7692`` from the design description (16 of 16 items in the
recording run below).

The new tests on revision A's RTL: a copy with ECO 1's patches and ECO 2's
interface, model and testbench patches but not its RTL patch
(``tb/run.sh`` in that copy) fails 6 of its 20 Verilator runs, each on a
check of the revision (``ID`` in resets and registers, and again in their
random-start runs; ``REFUSED_LOADS reads 65535, expected 0`` in refusals;
``LOST_CELLS reads 65535, expected 0`` in lost), and passes the other 14.

Runs
----

Each run is the stage (``make GRADE=1300 ECO=eco2 final``) on revision A's
routed database, then the sign-off command with ``--only
slack,electrical`` (and ``frozen``) on the result. Revision A's own figures
on the same machine (run reva-slack, ``--only slack``): setup +21.2 ps at
SS (``g_plane[7]...cur_words[186]`` to ``cur_words[19]``), hold +12.8 ps at
FF (``u_enqueue.last_desc[3]`` to ``u_enqueue.accepted``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Result
   * - eco2-s8a (DEF sha256 56f0df3a)
     - scan input gates with scan_en from their register's scan enable net;
       two repair passes that put the repeater beside the driver
     - slack 42 of 42 (setup +21.2, hold +12.8 ps); electrical FAIL: 37
       pins over 200 ps at SS in both modes, worst 233.2 ps at
       ``spare_19_and2/B`` on a net of scan_en's tree (``rebuffer464``) that
       had gained seven far loads, and 226.4 ps at the registers on that
       net; 207.1 ps at ``spare_20_and4/D``, whose repeater stood 1.2 um
       from the spare that drove it
   * - eco2-s8b (DEF md5 5e8914f1, commit 8991f94)
     - taps of scan_en's tree one gate a net; repeaters of a spare's net
       take its far loads at the site that splits the reach; three repair
       passes
     - slack 42 of 42: setup +20.3 ps at SS, now on plane 1's
       ``send_lost[6]`` to ``u_transmit.crc[2]``, whose start register's
       output also feeds the scan input gate of ``lost_total[4]`` (an AND4
       with three inputs on that net); hold +12.5 ps at FF (``last_desc[3]``
       to ``accepted``, as in revision A); electrical 13 of 13, worst
       182.8 ps at ``spare_19_aoi22/B2`` (SS); frozen 13 of 13
       (``nets_rerouted`` 170)

Between the two, one run gave a single scan_en net of the revision's own
with repeaters (setup -2.2 ps in the flow's own report, a trunk at 439 ps
and a repeater at 812 ps after three passes); it was not taken to the
sign-off command.

Recording run
-------------

``make GRADE=1300 ECO=eco2 signoff-level SIGNOFF_ARGS=--record`` on the
layout of eco2-s8b, rebuilt at commit 4d8c72e with the same DEF (md5
5e8914f1; run signoff-1300-eco2a), wrote the hand-off views and
their checks, ran the sign-off command with ``--record`` and every own
check. The command ended in SIGNOFF FAIL with 28 checks passed and one
failed, ``equiv``::

  ERROR equiv        5 of 6 items passed, 2148 s
        error registers: 1 of 8141 registers' next states are undecided: g_plane[6].u_plane.u_transmit.crc[20]

It wrote the revision's record (15 figures of ``sayama_txs-1300-eco2`` in
``runs/signoff.csv``). Among the checks that passed: slack 42 of 42 (setup
+20.3 ps at SS, hold +12.5 ps at FF), electrical 13 of 13, frozen 13 of 13
(V6 to M9 unchanged, ``clock_tree`` with the two excepted flops), goals 7 of
7 (``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
0, ``nets_rerouted`` 170 of at most 170), bench 16 of 16 at
``+period_ns=0.7692``, coverage 100% of 848 lines and 416 branches, mutants
30 of 30 and 18 of 20 in control logic (survivors 101 and 107, as in every
release), gatesim 24 of 24, rtl 7 of 7, clocks 16 of 16, power 128.8 mW, IR
drop 1.90% VDD and 2.21% VSS, drc 3 of 3 on the 61 windows of the default
draw, lvs 7 of 7. Every own check passed: scan shift through all 16 chains
(and its broken-chain run), the four-state X check, the clock report at
every corner and mode with ``spare_14_sdfh`` listed on the core crossing
branch, the clock-path slew, the routed-layout gate, the equivalence proof
of the routed netlist against the patched RTL, the floorplan check, the SLVT
share (4.7% of 92,679 cells), and the bad-input runs (clock windows, clock
slew, route gate, ECO spares, ECO routing, floorplan enable, equivalence,
lockups).

The undecided point is the same in runs of ``--only equiv`` with less load
on the machine (eco2-equiv-a, 260 s, beside two DRC runs) and with
``patience = 10`` in a scratch copy of the configuration (263 s): the
check's last ABC run stops at 50,000 conflicts whatever the patience.
Revision B's routed netlist keeps revision A's CRC logic, while the new
synthesis of the patched RTL maps it afresh (the two synthesized netlists
differ almost line for line), and the XOR cone of this one register is not
settled within that limit. The project's own proof, ``make GRADE=1300
ECO=eco2 equiv-rtl``, proves the routed netlist equal to the patched RTL,
register by register, in functional mode, this register included. The item
was listed in ``signoff/pending`` with a reason that started with 'tool:', so
that the command's verdict on revision B was SIGNOFF OPEN, not PASS.

The cause lay in the project, not in the check (review row E8): the check
compares the routed netlist with ``files.synth``, and that synthesis had
built the logic that the patch leaves alone in another form than revision
A's. Synthesis now writes its operator choices
(``reports/synth_choices.txt``), and revision B's synthesis follows
revision A's (``SYNTH_FOLLOWS_BASE`` in the ECO's settings; commits 2ca00f1
and 8d4c7fc): 211 of the 232 operators of the patched RTL were built as in
revision A. Revision A's netlist came out the same byte for byte with the
choices written (md5 c8a65791), and so did both DEFs (90ec078c and
5e8914f1), since the ECO stage does not read the new netlist. Revision B's
netlist is now md5 3cfd257a (67,029 cells by the sign-off command's count).
On it the check proves all it compares:

* eco2-equiv-like (``--only equiv``, working tree before 8d4c7fc, the same
  netlist): 6 of 6 items, 237 s.
* release-f (``--release``, 41ef641) and signoff-10 (clean ``make
  signoff`` of 541a737): equiv 6 of 6, "8141 of 8141 registers' next states
  proved equal to the synthesised netlist", 725 outputs, 8,133 registers'
  clocks and resets, 1,746 macro inputs.

The pending row was withdrawn at 541a737, and ``signoff/pending`` is empty
again. The own proof (``make GRADE=1300 ECO=eco2 equiv-rtl``) still runs in
``make signoff`` and CI, now through the new netlist.

DRC windows
-----------

The revision touches 100 of the die's 304 DRC windows (``scripts/
eco_squares.py`` on the final DEF, the revision's net list and the stage
reports: the squares under a spare it took or a wire of a net it changed).
The drc check was run alone with seeds 0 to 13 on the revision's GDS
(``signoff run signoff/sayama_txs-1300-eco2.toml --only drc --seed N -j 3``,
runs eco2-drc-seed0 to 9 at 4d8c72e and eco2-drc-seed10 to 13 at c24d0c9,
on the same GDS), each passing with no marker beyond the stock
rules, and ``scripts/drc_windows.py --touched`` counted the windows:

.. list-table::
   :header-rows: 1

   * - Seed
     - New windows
     - Windows checked so far
   * - 0
     - 61
     - 61
   * - 1
     - 49
     - 110
   * - 2
     - 33
     - 143
   * - 3
     - 20
     - 163
   * - 4
     - 14
     - 177
   * - 5
     - 18
     - 195
   * - 6
     - 13
     - 208
   * - 7
     - 6
     - 214
   * - 8
     - 5
     - 219
   * - 9
     - 8
     - 227
   * - 10
     - 3
     - 230
   * - 11
     - 3
     - 233
   * - 12
     - 0
     - 233
   * - 13
     - 2
     - 235

After ten draws 80 of the 100 touched windows had been checked; seeds 10 to
13 added three more (column 5, lines 4 and 13, and column 6, line 2), so 83
were checked. The 17 never drawn, by column and line of the 16 by 19 grid:
column 2, lines 9, 11, 12, 13, 14, 17 and 18; column 5, lines 1, 3, 5, 6,
7, 9, 10, 14, 15 and 16. All lie over SRAM macros (more than 30% of the
window), which the draw seldom picks since it favours windows with many
wires; the revision's wires cross them above the macros' own layers. The
last four seeds added zero to three windows each, so the draws were stopped
there.

Mutants of the patched units
----------------------------

The sign-off command's default draw (in signoff-1300-eco2a) put one mutant
into the patched lines, ``u_axil.write_lost`` stuck at 1, which the resets
run caught; 30 of 30 and 18 of 20 in control logic were caught, with
survivors 101 and 107 as in every release. Two further draws
(``signoff run signoff/sayama_txs-1300-eco2.toml --only mutants --seed N``,
runs eco2-mutants-seed1 and -seed2, on the tests of commit 8ff7a9a):

* seed 1: no mutant in the patched lines; 26 of 30 and 19 of 20 caught. The
  survivors lie in units that revision B does not change and that the
  locked testbench covers: ``txs_axil.sv:101`` (``rst_core_div2`` stuck at
  0 in ``axil_awready``), ``txs_sram_256x64.sv:10`` (a bank's write data bit
  stuck at 0), ``txs_sequencer.sv:497`` (``store_rel[1]`` stuck at 0),
  ``txs_plane_words.sv:327`` (a deficit bit stuck at 0) and, in control
  logic, ``txs_estimator.sv:148`` (``sched_in_valid && load_active`` stuck
  at 1).
* seed 2: two mutants in the patched lines. ``txs_sequencer.sv:576``
  (``write_lost`` stuck at 1 into ``lost_clear_hold_n``) was caught;
  ``txs_axil.sv:218`` (``write_go & write_mapped`` stuck at 1 in the
  ``LOST_CELLS`` decode) survived: the decode then fires whenever the
  slave holds index 6 or 14, and no test wrote index 14 or lost a cell
  between a clear and the next write or div2 reset. The lost run now
  writes indices 13 and 14 (SLVERR) with both counters non-zero and reads
  both after 40 cycles (commit f419310); on a copy of the patched RTL with
  that mutant the run fails (``LOST_CELLS reads 0, expected 50``), 40 of 40
  bench runs pass on the patched copy, and the same draw on f419310 (run
  eco2-fn-seed2, ``--only lock,design,bench,coverage,mutants --seed 2``)
  catches it in the lost run, with bench 16 of 16 and coverage 3 of 3. The
  default draw on f419310 (run eco2-fn-default, ``--only
  bench,mutants,gatesim``) again catches 30 of 30 and 18 of 20, and
  gatesim passes 24 of 24. Survivors outside the patched
  lines in this draw (24 of 30 caught, under the 85% bar of the default
  draw, and 25 of 30 on f419310; 19 of 20 in control logic):
  ``txs_plane_transmit.sv:70``, ``txs_clock_gate.sv:8`` (the test
  enable of a beat gate stuck at 1), ``txs_plane_words.sv:297`` and
  ``:110`` and ``:201``, and in control logic ``txs_estimator.sv:56``.
  They are weaknesses of the locked testbench, which this revision may not
  change, and are listed here only.
