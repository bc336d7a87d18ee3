Sayama-TXS release 1.0
======================

Release 1.0 is the full-size Sayama-TXS block, eight planes and 14 SRAM
macros on ASAP7 at 1.2 GHz, routed to GDS in functional and scan-shift modes
and signed off by the sign-off command. It was built and signed off at commit
a68c44e; later commits change no RTL, script, constraint or setting. The RTL
is that of commit f75ebf9, frozen since.

What the release holds
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``model/``
   * - Constraints by mode
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, placement, clock tree and
       routing scripts
     - ``tools/synth.tcl``, ``flow/``
   * - Sign-off configuration and the locked limits
     - ``signoff/``
   * - Plan, interface, microarchitecture, review, integration notes
     - ``doc/``
   * - Records of the runs
     - ``runs/``

The hand-off views are built, not committed. ``make gds views`` writes them
from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/sayama_txs/final.gds``
   * - Abstract with the team's pin order
     - ``build/views/sayama_txs.lef``
   * - Scan-inserted routed netlist
     - ``build/views/sayama_txs.v``
   * - Parasitics at SS, TT and FF
     - ``build/views/sayama_txs_CORNER.spef``
   * - Plain constraints of each mode at each corner
     - ``build/views/sayama_txs_MODE_CORNER.sdc``
   * - Timing models of functional and shift mode at each corner
     - ``build/views/sayama_txs_CORNER.lib``,
       ``build/views/sayama_txs_shift_CORNER.lib``
   * - Top constraints around the functional model
     - ``build/views/sayama_txs_top.sdc``
   * - Scan chain description
     - ``build/views/sayama_txs_chains.txt``

The integration notes tell how to read each view.

Release run
-----------

``make signoff`` on a fresh checkout of commit a68c44e with an empty build
folder (run signoff-4, 1 h 30 min) ended in SIGNOFF PASS, 28 checks passed
and none pending, with every own check and ``make views`` passing. The
release run, ``signoff run signoff/sayama_txs.toml --release`` on the same
layout against that run's record (commit 2c872ec, run release-b), ended in
SIGNOFF PASS with 29 checks passed and the record's 17 figures matched. signoff/pending is empty.
From release 1.1 on, ``make signoff-1.0`` runs this sign-off, and ``make
signoff`` signs off release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, both modes, SS, TT and FF
     - +19.9 ps
   * - Worst hold slack
     - +10.0 ps
   * - Clock insertion at SS, functional mode
     - 384.6 ps (clk_core), 452.0 ps (clk_div2), 453.7 ps (clk_div4)
   * - Skew within a domain, and at the crossing registers
     - at most 52.0 ps, and 50.5 ps
   * - Worst clock-path transition
     - 69.8 ps (limit 80 ps)
   * - Static IR drop, VDD and VSS (estimate)
     - 1.71% and 2.05%
   * - Power on the sustained workload (estimate)
     - 117.9 mW
   * - Coverage of lines and branches
     - 100% and 100%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
   * - Placed cells, utilization
     - 91,065, 70.9%
   * - Die
     - 152.604 x 189.540 um (28,925 um2)

Open items
----------

- Mutant 101 survives, and the equivalence checker's sequential proof of it
  ends undecided. Mutant 107 differs only at ``pb_req_voq`` while
  ``pb_req_valid`` is low, which the interface leaves undefined.
- The sign-off DRC deck checks 61 of 304 windows a run; twelve draws checked
  231 windows without a marker beyond the stock rules, and the 73 others, over
  the macros, were never drawn.
- The clock insertion varies by about 5 ps from one layout to the next; the
  core mean lies 0.4 ps inside its band.
- The outputs of the timing model read 16 to 67 ps worse than the flat block,
  by the common-path credit that the flat block takes. The hand-off
  constraints come at each corner, the typical corner's views are not timed
  against anything, and no top constraints file is given for shift mode.
- Power and IR drop rest on typical-only SRAM views and are estimates.
- The equivalence proof of the routed netlist holds in functional mode only.
