Sayama-TXS release 1.1
======================

Release 1.1 is release 1.0 with one functional change, made as an ECO on
release 1.0's routed database (ECO 1). The RTL, testbench and scripts of
release 1.0 are unchanged in ``rtl/``, ``tb/`` and ``flow/``, and ``make``
still rebuilds its database. The change is the RTL patch
``eco/eco1/1_rtl.patch`` and the testbench patch ``eco/eco1/2_tb.patch``,
which make applies to a copy, and the ECO script ``flow/sayama_txs/eco1.tcl``.

Change
------

``LAST_DESC_LO`` and ``LAST_DESC_HI`` now read as one coherent pair. In
release 1.0 both were reads of the live last-descriptor register, so under
enqueue traffic the two halves came from different descriptors.

The last descriptor is read as a pair, ``LAST_DESC_LO`` first and
``LAST_DESC_HI`` after it. A ``LAST_DESC_LO`` read that is answered with OKAY
returns bits [31:0] of the descriptor accepted last before the edge where its
response is formed, or 0 if none was accepted since the div2 reset. At that
edge the slave stores bits [47:32] of the same descriptor in a holding
register. A ``LAST_DESC_HI`` read returns the holding register and leaves it
unchanged. The two halves therefore belong to one accepted descriptor however
many descriptors are accepted between the two reads, unless a div2 reset falls
between them. Other registers may be read in between, and a repeated
``LAST_DESC_HI`` read returns the same bits.

The response to a read is formed at the ``clk_div2`` edge where ``rvalid``
rises, the first edge after the edge of the read's address handshake. A
descriptor accepted at the edge where a ``LAST_DESC_LO`` response is formed
is not part of that pair. Both halves then belong to the descriptor accepted
before it, and the new descriptor can only be returned by a later
``LAST_DESC_LO`` read.

The div2 reset clears the holding register, so a ``LAST_DESC_HI`` read with
no ``LAST_DESC_LO`` read since the div2 reset returns 0. This includes the
first read after power-up, which needs the div2 reset. The core reset leaves
the holding register unchanged. A ``LAST_DESC_LO`` read answered with SLVERR
while the core reset is asserted does not load it, so after the core reset
``LAST_DESC_HI`` returns the bits that the last OKAY ``LAST_DESC_LO`` read
stored.

The same ECO swaps the last six buffers before each scan output to their SLVT
twins, so that a top timing the functional model meets the scan outputs'
budget in functional mode, and scan chain 14 holds the sixteen new registers
(522 flip-flops).

What the release holds
----------------------

Release 1.0's items, and:

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL and testbench patches, and the design description of the patched
       copy
     - ``eco/eco1/``
   * - ECO script
     - ``flow/sayama_txs/eco1.tcl``
   * - Sign-off configuration of the ECO layout, with its frozen table and
       goals
     - ``signoff/sayama_txs-eco1.toml``
   * - Record of the ECO
     - ``runs/eco_1.rst``

``make signoff`` rebuilds release 1.0, applies the patches, synthesizes the
copy, runs the ECO and signs off the ECO layout; ``make signoff-1.0`` signs
off release 1.0 alone. The hand-off views of release 1.1 are written by
``make ECO=eco1 views`` into ``build/views-eco1/``, with the same files and
checks as release 1.0's, and the GDS is ``build/sayama_txs-eco1/final.gds``.

Release run
-----------

``make signoff`` on a fresh checkout of commit 19b71a8 with an empty build
folder (run signoff-5, 1 h 21 min) rebuilt release 1.0 with a DEF equal byte
for byte to release 1.0's, applied the ECO, and ended in SIGNOFF PASS on the
ECO configuration, 29 checks passed and none pending, with every own check
and ``make ECO=eco1 views`` passing. The release run, ``signoff run
signoff/sayama_txs-eco1.toml --release`` on the same layout against that
run's record (commit 9fa30cf, run release-c), ended in SIGNOFF PASS with 30
checks passed and the record's 17 figures matched. signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Worst setup slack, both modes, SS, TT and FF
     - +19.8 ps
     - +19.9 ps
   * - Worst hold slack
     - +9.2 ps
     - +10.0 ps
   * - Clock insertion at SS, functional mode
     - 384.6, 452.1, 453.7 ps
     - 384.6, 452.0, 453.7 ps
   * - Skew within a domain, and at the crossing registers
     - at most 52.0 ps, and 50.5 ps
     - at most 52.0 ps, and 50.5 ps
   * - Worst clock-path transition
     - 69.8 ps (limit 80 ps)
     - 69.8 ps
   * - Scan outputs' setup at SS in the timing model
     - +9.1 ps
     - -11.3 ps
   * - Frozen check against release 1.0
     - 54 cells added, 0 removed, 96 resized, 0 moved, 156 nets rerouted
     -
   * - Static IR drop, VDD and VSS (estimate)
     - 1.71% and 2.05%
     - 1.71% and 2.05%
   * - Power on the sustained workload (estimate)
     - 117.9 mW
     - 117.9 mW
   * - Coverage of lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Placed cells, utilization
     - 91,119, 70.9%
     - 91,065, 70.9%
   * - Die
     - 152.604 x 189.540 um (28,925 um2)
     - the same

Open items
----------

Release 1.0's open items stand, but for the scan outputs' setup in the
functional model, which the ECO closes. In addition:

- The holding registers lengthen scan chain 14 to 522 flip-flops, 14 more
  than the longest chain of release 1.0.
- The ECO's clock hookup costs 2.0 ps of functional hold at FF on
  ``enq_valid`` (+7.7 ps) and 0.9 ps of shift-mode hold at FF (+9.5 ps).
- Seven DRC draws on the ECO layout checked 202 of the 304 windows, every
  window of the new cells and 15 of the 16 windows of the swapped cells; the
  sixteenth was never drawn.
- The implant spacing between neighbouring LVT and SLVT cells has no rule in
  the kit's deck and was not checked.
