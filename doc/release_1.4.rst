Sayama-TXS release 1.4
======================

Release 1.4 mends three faults of the RTL that both products shared and lays
each product out again from synthesis. A beat sampled at the ``clk_div2``
edge that launched a cell request was taken as the cell's first beat; a pick
made as the div2 reset took hold was never requested, so its cell stayed in
the packet buffer; and the divider-align window was formed from the align
synchronizers' asynchronous clears, and opened before the divided resets
were asserted. The interface document states the resulting behaviour: the
load window of ``div_align`` and the order a top must keep, the requests
that still leave in a div2 reset, what a waiting request is, and eleven
further points that a verifier had to guess (review rows M1 to M6).

Products
--------

.. list-table::
   :header-rows: 1

   * - Product
     - Configuration
     - Build
     - ``ID``
   * - 1.2 GHz grade
     - ``signoff/sayama_txs-eco1.toml``
     - ``make ECO=eco1``: ECO 1's function, laid out from synthesis
     - 0x54585301
   * - 1.3 GHz grade, revision C
     - ``signoff/sayama_txs-1300-eco2.toml``
     - ``make GRADE=1300 ECO=eco2``: ECO 1's and ECO 2's function (the
       counter clears), laid out from synthesis with 416 spare cells
     - 0x54585302

Both have release 1.1's outline, pins, pin order, reserved M7 bands and
supply straps, so either can take the site of any earlier release. ``make
signoff`` builds and signs off both side by side; ``make signoff-eco1`` and
``make signoff-1300-eco2`` sign off one each. Releases 1.0 to 1.3 (release
1.0's layout, ECO 1 on it, revision A and its metal-only revision B) are
built and signed off by ``make signoff`` at commit c0237d8; their ECO stages
and bad starts stay in ``flow/`` and ``tests/cases/`` outside the build.

A layout from synthesis was chosen because the mends change logic in all
eight plane engines and the sequencer and add ten clk_core flip-flops
beside the clock roots: on ECO 1's frozen placement and tree that needs
cells placed in every plane and new sinks at the root of the core tree, and
on revision B's metal-only base a spare flip-flop for each new register near
the roots and spare gates in every plane (``runs/layout_14.rst``).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - A request counts as waiting from the ``clk_div2`` cycle that presents
       it (M1)
     - ``rtl/txs_plane_stage.sv``
   * - Picks stop when the core domain sees ``rst_div2_n``, and the div2
       reset leaves the request registers alone (M2)
     - ``rtl/txs_clocking.sv`` (``div2_reset_seen``),
       ``rtl/txs_sequencer.sv``, ``rtl/txs_plane_words.sv``,
       ``rtl/txs_plane_stage.sv``
   * - The align synchronizers retimed through two plain flip-flops each,
       and the window held until both divided resets are asserted (M3); the
       clock-source registers in a module of their own
     - ``rtl/txs_clocking.sv``, ``rtl/txs_clock_source.sv``
   * - The testbench's rule on picked positions without a request (M4)
     - ``tb/txs_tb.sv`` and ``tb/pending``, as locked
   * - The memories timed at the kit's own corner ratios (M5)
     - ``make macro-corners``, ``scripts/kit_ratios.py``,
       ``scripts/macro_corners.tcl``, ``scripts/macro_margin.py``
   * - The mutant draw keeps out the clock-source module alone (M6)
     - ``signoff/sayama_txs.common.toml``
   * - A test of the align window on the clocking unit alone
     - ``make align-window``, ``tests/align_window/``
   * - Interface, integration notes and microarchitecture
     - ``doc/interface.rst``, ``doc/integration.rst``,
       ``doc/microarchitecture.rst``
   * - Both products laid out from synthesis; the 1.2 GHz grade takes
       release 1.1's outline and pins and three ``scan_clk`` buffers ahead
       of the divided muxes; the tree stage takes out slew buffers after the
       dividers
     - ``Makefile``, ``flow/sayama_txs/eco1.mk``, ``eco2.mk``, ``cts.tcl``,
       ``stitch.tcl``
   * - The 1.3 GHz grade's ``[frozen]`` table against the 1.2 GHz grade's
       layout
     - ``signoff/sayama_txs-1300-eco2.toml``

Figures
-------

The figures come from the recording runs signoff-eco1-14e on route-14e and
signoff-1300-14d on route-1300-14d (commit 5f64e45), with the own checks of
those runs, and were repeated by the clean ``make signoff`` of this release
(signoff-11 at 4de6533). Every timing figure that includes a memory path is an
estimate, since the memories have typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade (route-14e)
     - 1.3 GHz grade (route-1300-14d)
   * - Worst setup and hold slack at SS, TT and FF, both modes
     - +35.9 and +0.9 ps (42 of 42 items; hold in shift mode at FF)
     - +28.4 and +11.0 ps (42 of 42 items)
   * - Memories' paths with the kit's corner ratios (estimate, own check)
     - setup at SS -97.2 ps, hold at least +31.5 ps
     - setup at SS -113.1 ps, hold at least +34.4 ps
   * - Throughput a plane and for the block
     - 76.803 and 614.43 Gb/s
     - 83.203 and 665.63 Gb/s
   * - Clock insertion at SS, functional mode
     - 378.0, 450.1, 449.5 ps
     - 378.7, 450.0, 450.7 ps
   * - Crossing branch of clk_core at SS (plan: 410 to 415 ps)
     - 406.3 ps
     - 410.0 ps
   * - Skew within a domain, and at the crossing registers
     - at most 46.5 ps, and 50.6 ps
     - at most 51.1 ps, and 49.4 ps
   * - Worst clock-path transition (limit 80 ps)
     - 64.9 ps
     - 72.3 ps
   * - Worst data transition at SS (limit 200 ps)
     - 164.2 ps, a scan enable
     - 155.3 ps
   * - Scan chains
     - 16, 505 to 509 flip-flops
     - 16, 506 to 509 flip-flops
   * - Smallest margin of the timing model's port groups
     - hold at FF on ``pb_cell_in``, +13.3 ps
     - hold at FF on ``pb_req_out``, +7.6 ps
   * - Utilization at the floorplan and routed
     - 62.2% and 70.1%
     - 63.0% and 71.9%
   * - SLVT share
     - 3.7% of 86,686 cells
     - 3.8% of 93,289 cells
   * - Spare cells
     - none
     - 416 in 32 groups, none in use
   * - Power on the sustained workload (estimate)
     - 118.3 mW, 94.9 mW of it in the macros
     - 129.5 mW, 102.6 mW of it in the macros
   * - Static IR drop, VDD and VSS (estimate)
     - 1.83% and 2.05%
     - 1.86% and 2.21%
   * - Coverage; mutants
     - 100% of 850 lines and 412 branches; 30 of 30 and 18 of 20
     - 100% of 857 lines and 416 branches; 30 of 30 and 18 of 20
   * - Kit DRC; LVS
     - no marker beyond the stock rules in the 61 windows of one draw;
       7 of 7
     - the same

Release run
-----------

``make signoff`` on a fresh checkout of 4de6533 with an empty build folder
and the lock beside it (run signoff-11, ``runs/signoff_11.rst``) rebuilt
both products, each DEF equal byte for byte to its recording run's (md5
135c2fc9 and 5b3b2cf9), and ended in SIGNOFF PASS for the 1.2 GHz grade (29
checks) and the 1.3 GHz grade (30 checks), both records matched, with every
own check of both passing, the bad-input runs included. ``tb/pending`` holds
one row, the memories' corner margin, which the sign-off command does not
judge. CI passed on the same commit (run ci-14b).

Open items
----------

- The memories' corner margin: with the kit's own corner ratios on their
  views, their read paths miss setup at SS by 97.2 ps on the 1.2 GHz
  grade and 113.1 ps on the 1.3 GHz grade; listed in ``tb/pending``.
- The 1.2 GHz grade's crossing branch of clk_core lies at 406.3 ps, under
  the plan's 410 to 415 ps; every crossing pair is within 50.6 ps.
- The 1.2 GHz grade's hold margin in shift mode at FF is +0.9 ps by the
  sign-off command.
- Mutants 101 and 107 survive the default draw; a draw with seed 2 on the
  1.2 GHz grade caught 24 of 30 and 19 of 20, under the 85% bar, with seven
  survivors that the locked testbench cannot be given tests for (the README
  lists them).
- Each layout's DRC rests on the 61 windows of its sign-off run's draw.
- The four-state and random-start runs of the locked runner use its
  0.8333 ns period on both grades.
