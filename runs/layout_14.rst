Mends of both products and their layouts from synthesis (release 1.4)
=====================================================================

Three faults of the RTL lie in units that both products share: the plane
stage took a stray beat as a cell's first (review row M1), a pick made as the
div2 reset took hold was never requested (M2), and the divider-align window
was formed from the align synchronizers' asynchronous clears (M3). The
locked testbench was restored so that a picked position without a request
fails (M4), the memories' corner margin was measured with the kit's own
ratios (M5), and the mutant draw was opened to the whole clocking unit but
its two clock-source registers (M6).

The testbench on the RTL
------------------------

With the restored testbench, ``tb/run.sh`` on the RTL of c0237d8 passed 14 of
19 runs::

  FAIL verilator test=resets seed=4 (no request for plane 6 position 2 (VOQ 634))
  FAIL verilator test=config seed=8 (plane 0 slot 53 position 0 word 0: 01f906fffeea7a50, expected c00097000000accb)
  FAIL verilator test=lost seed=11 (no request for plane 0 position 4 (VOQ 96))

and the random starts of the resets and config runs failed in the same
places. The config run's beats on a plane with no request waiting are taken
as word 0 of the next cell (M1); the lost and resets runs find picked
positions that send no request (M2).

The first mend of M2 stopped picks on the core domain's view of the div2
pin and let the div2 reset take hold two ``clk_div2`` edges later, so that
every request of a pick made before the pin was seen would leave first. The
locked resets run then ran on with ``rst_div2_n`` low for good: its AXI write,
started one cycle ahead of the reset, now ended before the reset took hold,
and the run's fork ended with it before the branch that raises the pin
(9,617 errors, every later slot empty). The edge where the div2 reset takes
hold therefore stays, and the div2 reset no longer clears the request
registers: a pick made before the pin is seen sends its request at the
latest at the second ``clk_div2`` edge after the reset takes hold, and its
cell is lost as a requested one.

The first mend of M3 opened the window seven core cycles after the retimed
divided pins are low, at F+8. Five runs of the four-state bench then failed
at cycle 28 (``enq_ready not low in reset``): in a four-state start the pins
are low from time 0 without an edge, the align synchronizers clear at the
first core edge, and the first strobe of the testbench's bring-up, eight
cycles after the resets fall, came one edge before the window. With six
stages the window opens at F+7. The align-window test checks at every load
edge that the core, div2 and div4 resets are asserted, and passes at F+7;
the order stated for the top, a strobe at least eight cycles after the last
fall, keeps one cycle in hand.

After the mends (commit c4128ce):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (c0237d8)
     - After
   * - ``tb/run.sh`` on the base sources, Verilator
     - 14 of 19
     - 19 of 19
   * - the same on each product's patched copy
     - not run
     - 20 of 20 each
   * - ``make ECO=eco1 bench-four-state`` (both simulators, random starts)
     - not run
     - 40 of 40
   * - ``make align-window``
     - 61 failed checks (``make align-window-bad``)
     - 148 cases passed
   * - ``make ECO=eco1 xcheck``
     - not run
     - passes

The sign-off command's function checks on the 1.2 GHz product's copy (``make
ECO=eco1 signoff-function``) then passed lock, design, bench (16 of 16),
coverage and mutants. Its first run failed only on the pending rows of the
lock, which no longer covered a miss; they were dropped. The default mutant
draw now holds three mutants inside the clocking unit (a constant of the
conflict test, the core mux stuck at 0 and the core synchronizer's output
stuck at 1), all caught; 30 of 30 and 18 of 20 are caught, and the two
survivors are mutants 101 and 107, as in every release.

Why both products are laid out again
------------------------------------

The mends change logic in all eight plane stages and the sequencer, add ten
plain clk_core flip-flops to the clocking unit beside the clock roots, and
take the clock-source registers into a module of their own, which renames
them. Release 1.1 was ECO 1 on release 1.0's routed database, with its
placement and clock tree frozen, and revision B a metal-only change of
revision A with 310 spare cells left. The first would need cells placed in
every plane and new sinks at the root of the core tree, the second a spare
flip-flop near the roots for each new register and spare gates in every
plane. Each product is therefore laid out from synthesis, with the flow of
revision A, in release 1.1's outline with its pins
(``flow/sayama_txs/pins_release_1.1.tcl``), so that every change goes
through the whole flow and its checks at once. The ECO stages and their bad
starts stay in ``flow/`` and ``tests/cases/`` and
run at commit c0237d8.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Product
     - Change
     - Result
   * - route-14a
     - 1.2 GHz
     - first layout, no scan_clk buffers ahead of the divided muxes
     - the tree stage found no divider: the stitching and tree stages
       matched ``u_clocking.div*_source``, and the registers now sit in
       ``u_clocking.u_source``; then one divider, since placement repair
       had put a slew buffer between ``div2_source`` and its inverter.
       With both mended, setup -27.3 ps at SS (clk_div2 to clk_core,
       ``u_axil.cfg_decay_shift[0]`` to a bank's ``wd_in[30]`` through four
       hold buffers), hold +5.1 ps at FF; 8,038 shift-mode hold buffers
   * - route-14b
     - 1.2 GHz
     - three scan_clk buffers ahead of the divided muxes, as the grade has
     - setup +21.3 ps, hold +10.1 ps, 4,685 shift-mode hold buffers; the
       view check failed: the model read 81.5 ps of hold at SS on the AXI
       inputs against 87.1 ps for the flat block
   * - route-14c
     - 1.2 GHz
     - the tree stage takes out the slew buffer that placement repair had
       put after ``div2_source`` and moves its loads, the inverter and a
       scan chain's lockup latch, to the divider
     - DEF md5 cd8af67e; the model and the flat block agree within 0.3 ps in
       every input group; the sign-off command (run signoff-eco1-14b)
       passed 27 checks and failed electrical: 23 pins over the 200 ps slew
       limit at SS, the scan enables of one branch at 226.9 ps, driven by a
       BUFx2 that the setup repair after global routing had added
   * - route-1300-14a
     - 1.3 GHz
     - first layout (no slew buffer after either divider)
     - DEF md5 652d4c06; setup +20.5 ps, hold +12.0 ps by the gate, 4,814
       shift-mode hold buffers; the sign-off command (run signoff-1300-14a)
       passed 29 checks, but the clock report put the clk_core mean at
       386.5 ps and the clk_div4 mean at 455.2 ps, over their 5 ps bands,
       and the crossing branch at 420.7 ps
   * - route-1300-14b
     - 1.3 GHz
     - the tree targets set from route-1300-14a's routed offsets (+7.3,
       +0.8 and +4.9 ps from the tree stage's estimates)
     - means 377.5, 449.3 and 449.0 ps, crossing branch 409.3 ps; setup
       +25.2 ps, hold +9.8 ps by the gate; not signed off (the slew repair
       below came first)
   * - route-14d
     - 1.2 GHz
     - slew repaired after the routing stage's setup repair, with 15% of
       the limit in hand (7 cells resized, 6 buffers)
     - DEF md5 d91091bd; setup +34.7 ps, hold +8.5 ps by the gate; means
       379.5, 450.7 and 451.1 ps, crossing branch 407.9 ps; the sign-off
       command (run signoff-eco1-14d) failed electrical again on the same
       23 scan enables (225.7 ps): in both modes the case analysis holds
       ``scan_en`` constant, so the flow's timer gave those pins 28 ps and no
       repair saw them, while the sign-off check times the net switching
       (228.5 ps by the flow's extraction with the case analysis lifted)
   * - route-1300-14c
     - 1.3 GHz
     - the same slew repair
     - DEF md5 0599af9b; setup +25.9 ps, hold +10.1 ps by the gate; means
       378.1, 450.1 and 450.2 ps, crossing branch 409.8 ps; the sign-off
       command (run signoff-1300-14c) passed 29 checks
   * - route-14e
     - 1.2 GHz
     - the shift stage repairs slew with the case analysis on ``scan_en``
       lifted (8 cells resized, 8 buffers)
     - DEF md5 135c2fc9; every scan enable at 169.0 ps at worst by the
       flow's extraction; setup +28.5 ps and hold +9.9 ps by the gate; means
       378.0, 450.1 and 449.5 ps, crossing branch 406.3 ps; signed off
       (signoff-eco1-14e)
   * - route-1300-14d
     - 1.3 GHz
     - the same (2 cells resized, 1 buffer)
     - DEF md5 5b3b2cf9; every scan enable at 153.1 ps at worst;
       setup +24.8 ps and hold +11.3 ps by the gate; means 378.7, 450.0
       and 450.7 ps, crossing branch 410.0 ps; signed off
       (signoff-1300-14d)

The memories at the kit's corners
---------------------------------

``make macro-corners`` times the paths out of and into the memories with
their typical view scaled by the kit's own corner ratios (delay 1.557 and
setup 1.572 at SS, delay 0.693 and hold 0.807 at FF, with the 5% on-chip
variation on top)::

                         route-14c  route-1300-14a  route-14e  route-1300-14d
  setup/from_macro/SS     -106.2       -111.8         -97.2       -113.1
  setup/to_macro/SS       -106.2       -111.8         -97.2       -113.1
  hold/from_macro/SS       271.5        276.2         268.1        275.0
  hold/to_macro/SS          72.6         84.0          76.4         84.2
  hold/from_macro/FF       115.0        113.8         107.6        115.7
  hold/to_macro/FF          32.6         34.9          31.5         34.4

The worst setup paths are the banks' read-modify-write (on route-14c
``g_bank[1]`` ``rd_out[26]`` to ``wd_in[39]``, on route-1300-14a
``g_bank[0]`` ``rd_out[30]`` to ``wd_in[35]``), where the read takes 356.5 ps
against 239.8 ps at sign-off; about 2,000 endpoints fail at each grade, among
them the planes' word sets read from the rings. Meeting the ratios would take
a register after every memory read, which changes the cycle timing that the
interface states. The miss is listed in ``tb/pending`` with the final
layouts' figures, and every timing figure that includes a memory path is an
estimate.

Sign-off
--------

The recording runs on the final layouts, ``make ECO=eco1 signoff-level
SIGNOFF_ARGS=--record`` and ``make GRADE=1300 ECO=eco2 signoff-level
SIGNOFF_ARGS=--record`` at 5f64e45::

  SIGNOFF PASS sayama_txs-eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff: failed: nothing
  SIGNOFF PASS sayama_txs-1300-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  make signoff: failed: nothing

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-eco1-14e
     - signoff-1300-14d
   * - setup, hold (worst of 42 items)
     - +35.9 ps (functional, SS), +0.9 ps (shift, FF)
     - +28.4 ps (functional, SS), +11.0 ps (FF)
   * - worst data slew at SS
     - 164.2 ps (``crc[30]``'s scan enable)
     - 155.3 ps
   * - power, IR drop VDD and VSS (estimates)
     - 118.3 mW; 1.83%, 2.05%
     - 129.5 mW; 1.86%, 2.21%
   * - coverage; mutants
     - 850 lines, 412 branches, 100%; 30 of 30, 18 of 20
     - 857 lines, 416 branches, 100%; 30 of 30, 18 of 20
   * - gatesim, bench
     - 24 of 24, 16 of 16
     - 24 of 24, 16 of 16 at ``+period_ns=0.7692``

A further mutant draw with seed 2 on the 1.2 GHz grade (``signoff run
signoff/sayama_txs-eco1.toml --only mutants --seed 2``, run
mutants-eco1-seed2) caught 24 of 30, under the 85% bar, and 19 of 20. Its
survivors: plane 7's ``send_count[0]`` inverted in the CRC position map,
``u_core_sync.stage1`` stuck at 1, a beat clock gate's test enable stuck at
1, plane 3's ``decay_shift[0]`` stuck at 0, ``!switch_move`` stuck at 1 in
plane 6's update claim, ``ld_bank[7]`` stuck at 1 in plane 7's load, and bit
13 of the epoch count. The align-window test fails on a copy of the RTL with
every synchronizer's first stage held at 1 (20 failed checks); the locked
testbench cannot take tests for the others, which are listed as open.
