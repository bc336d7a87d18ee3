Sayama-TXS release 1.3
======================

Release 1.3 adds revision B of the 1.3 GHz grade, ``sayama_txs-1300-eco2``:
a metal-only change of the grade's routed layout (revision A, release 1.2)
in which a write to ``REFUSED_LOADS`` or ``LOST_CELLS`` clears that counter
and ``ID`` reads 0x54585302. The grade's base layers are taken as built: the
change is wired from the spare cells that release 1.2 placed, with no cell
added, removed, moved or resized, and only metal and vias up to V5 changed.
Release 1.1, the 1.2 GHz grade, has no spare cells and is unchanged; revision
A stays buildable with ``make GRADE=1300`` and its DEF equal byte for byte
to release 1.2's.

Products
--------

.. list-table::
   :header-rows: 1

   * - Product
     - Configuration
     - Build
     - ``ID``
   * - 1.2 GHz grade (release 1.1)
     - ``signoff/sayama_txs-eco1.toml``
     - ``make ECO=eco1`` on release 1.0's routed database
     - 0x54585301
   * - 1.3 GHz grade, revision A (release 1.2)
     - ``signoff/sayama_txs-1300.toml``
     - ``make GRADE=1300``
     - 0x54585301
   * - 1.3 GHz grade, revision B (this release)
     - ``signoff/sayama_txs-1300-eco2.toml``
     - ``make GRADE=1300 ECO=eco2`` on revision A's routed database
     - 0x54585302

``make signoff`` signs off the two products that ship, release 1.1 and
revision B, side by side; it rebuilds revision A first and stops unless its
DEF equals release 1.2's (md5 90ec078c). ``make signoff-1300`` still signs
off revision A alone, and ``make signoff-1300-eco2`` revision B alone.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Interface text of the clears and of ``ID`` for revision B
     - ``eco/eco2/1_interface.patch`` (applied to the copy's
       ``doc/interface.rst``)
   * - RTL, reference model and testbench patches, on top of ECO 1's
     - ``eco/eco2/2_rtl.patch``, ``3_model.patch``, ``4_tb.patch``; ``make
       GRADE=1300 ECO=eco2 eco-source`` writes the patched copy
   * - Design description of the patched copy, ``+period_ns=0.7692`` on
       every bench run
     - ``design-1300-eco2.json``
   * - The ECO stage, its slew repair passes and its routing
     - ``flow/sayama_txs/eco2.tcl``, ``eco2_fix.tcl``, ``eco2_procs.tcl``,
       ``eco2_route.tcl``, ``scripts/def_splice.py``; settings in
       ``flow/sayama_txs/eco2.mk``
   * - Sign-off configuration: the grade's locked limits, ``[frozen]``
       against revision A's DEF with V6 and above held, goals of 0 cells
       added, removed, moved or resized and at most 170 nets rerouted
     - ``signoff/sayama_txs-1300-eco2.toml``
   * - Plan, runs and attempts
     - ``runs/eco_2.rst``
   * - Review rows E1 to E8
     - ``doc/design_review.rst``
   * - Revision B's synthesis follows revision A's recorded operator
       choices, so that the logic the patch leaves alone is built as in
       revision A's layout
     - ``flow/sayama_txs/eco2.mk`` (``SYNTH_FOLLOWS_BASE``), the Makefile's
       synthesis rule, ``tools/synth.tcl``
   * - What the top sees of revision B
     - ``doc/integration.rst``, section "Revision B of the 1.3 GHz grade"
   * - Picture of revision B's spares (cyan) and changed wires (yellow)
       (``make GRADE=1300 ECO=eco2 picture-eco`` on eco2-s8b, reduced to
       800 pixels and 64 colours with ImageMagick's convert)
     - ``doc/sayama_txs_1300_eco2.png``

Figures
-------

Revision B's figures come from the recording run signoff-1300-eco2a on
layout eco2-s8b (commit 4d8c72e, DEF md5 5e8914f1), repeated by release-f
and signoff-10, the own checks of that run, and the stage's reports; revision A's from signoff-7 and signoff-8
(release 1.2), for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision A
   * - Worst setup and hold slack at SS, TT and FF, both modes
     - +20.3 and +12.5 ps (42 of 42 items)
     - +21.2 and +12.8 ps
   * - Worst setup path
     - plane 1's ``send_lost[6]`` to ``u_transmit.crc[2]``, whose start
       register now also drives the scan input gate of ``lost_total[4]``
     - plane 7's ``cur_words[186]`` to ``cur_words[19]`` (+21.2 ps in both)
   * - Worst data transition at SS (limit 200 ps)
     - 182.8 ps at ``spare_19_aoi22/B2``
     - under the limit
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 170 (goal at most 170)
     - not applicable
   * - Spares taken into use, by kind
     - 74 of 384: AND2 9, AND4 8, AOI22 8, BUF 9, INV 6, NAND2 8, NOR2 5,
       NOR3 5, OAI22 9, OR2 3, SDFHx1 3, XOR2 1
     - none
   * - Layers held (frozen check)
     - base layers, V6, M7, V7, M8, V8, M9, ports, pins, pin order,
       outline; clock tree but for ``spare_14_sdfh`` and ``spare_30_sdfh``
     - not applicable
   * - Throughput a plane and for the block
     - 83.203 and 665.63 Gb/s
     - 83.203 and 665.63 Gb/s
   * - Clock insertion at SS, functional mode
     - 381.1, 453.0, 453.4 ps
     - 381.0, 452.8, 453.4 ps
   * - Crossing branch of clk_core at SS (plan: 410 to 415 ps); the new
       crossing register ``lost_clear_hold_n`` (``spare_14_sdfh``)
     - 415.3 ps (411.2 to 419.4); 414.1 ps
     - 415.1 ps (410.2 to 419.4)
   * - Skew within a domain, and at the crossing registers
     - at most 53.4 ps, and 45.4 ps
     - at most 53.6 ps, and 46.4 ps
   * - Worst clock-path transition (limit 80 ps)
     - 66.8 ps
     - 66.8 ps
   * - Scan chains
     - 16, 505 to 509 flip-flops; chains 7, 12 and 14 one longer, each
       with its inversion changed
     - 16, 505 to 509 flip-flops
   * - Smallest margin of the timing model's port groups
     - hold at FF on ``pb_req_out``, +2.9 ps
     - hold at FF on ``pb_req_out``, +2.9 ps
   * - SLVT share
     - 4.7% of 92,679 cells
     - 4.7% of 92,679 cells
   * - Power on the sustained workload (estimate)
     - 128.8 mW, 102.6 mW of it in the macros
     - 128.8 mW, 102.6 mW of it in the macros
   * - Static IR drop, VDD and VSS (estimate)
     - 1.90% and 2.21%
     - 1.90% and 2.21%
   * - Coverage; mutants
     - 100% of 848 lines and 416 branches; 30 of 30 and 18 of 20
     - 100% and 100%; 30 of 30 and 18 of 20

Release run
-----------

``make signoff`` on a fresh checkout of 541a737 with an empty build folder
and the lock beside it (run signoff-10, ``runs/signoff_10.rst``, 1 h 6 min)
rebuilt releases 1.0 and 1.1, revision A and revision B, each DEF equal
byte for byte to its own (md5 7cc69c77, 31e8d1b2, 90ec078c, 5e8914f1), and
ended in SIGNOFF PASS for release 1.1 and for revision B (30 checks each,
both records matched), every own check of both passing, the bad-input runs
included. The release run on revision B's configuration (``signoff run
signoff/sayama_txs-1300-eco2.toml --release``, run release-f at 41ef641) on
the same layout files, against the record of signoff-1300-eco2a, ended in
SIGNOFF PASS: 30 checks passed, the record's 17 items among them.
``signoff/pending`` is empty.

The first clean run of this release (signoff-9 at 8ff7a9a) and its release
run (release-e) had left revision B in SIGNOFF OPEN and SIGNOFF FAIL, on one
register of plane 6's CRC that the sign-off command's equivalence check did
not decide, then listed as a fault of the check. The cause was the
project's (review row E8): the synthesis of the patched RTL had built the
logic that the patch leaves alone afresh, while the routed netlist keeps
revision A's. Revision B's synthesis now follows revision A's recorded
operator choices (commits 2ca00f1 and 8d4c7fc; ``runs/eco_2.rst``), which
changes neither revision A's netlist nor either layout, and the check proves
every register. Commit f419310, between the two clean runs, added a test
against a surviving mutant of the patched decode; signoff-10 ran the whole
sign-off command on it.

Release 1.3 therefore ships release 1.1 and revision B of the 1.3 GHz grade,
both signed off. Revision A remains signed off as release 1.2 and
buildable.

Open items
----------

- Revision B's DRC: 14 draws of the sign-off deck checked 235 of the die's
  304 windows, 83 of the 100 that hold a changed wire or a spare that the
  revision took, all without a marker beyond the stock rules; the 17 others,
  all over SRAM macros, were never drawn (``runs/eco_2.rst``).
- The crossing branch of clk_core lies at a mean of 415.3 ps, 0.3 ps over
  the plan's 410 to 415 ps (revision A: 415.1 ps); the new crossing
  register sits at 414.1 ps, inside the window.
- The four-state and random-start runs of the locked runner use its own
  0.8333 ns period; the runs at 0.7692 ns are the sign-off command's bench
  and gate-level runs.
- Revision B took most spares beside the register slave and the two
  counters; a later change there would take spares 30 to 60 um away.
- The slew repair after routing takes repeaters by rule (the far loads of
  a spare's net, the revision's loads of a base net, a site that splits the
  reach); one net, ``_007556_`` (the chain net into ``lost_total[0]``'s scan
  input gate), stays at 189 ps in the stage's own measure, over its 185 ps
  target, as no free spare shortens its reach; the sign-off check reads
  182.8 ps at that gate, the worst pin of the layout, under the 200 ps
  limit.
- The open items of release 1.2 hold for revision B too: mutants 101 and
  107, the timing model's common-path difference (hold at FF on
  ``pb_req_out`` +2.9 ps), untimed typical views, power and IR as
  estimates, equivalence in functional mode only, and the sign-off rtl
  check's 256 compare points on random cycles.
