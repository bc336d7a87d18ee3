Third whole sign-off run
========================

The layout of run route-3, built from commit 969866b with ``make final gds
views`` (it came out equal to its trial layout, DEF for DEF), then
``signoff run signoff/sayama_txs.toml -j 4 --record`` on it, and beside it
the project's own checks as ``make signoff`` runs them (``check-chains``,
``check-chains-broken``, ``xcheck``, ``clock-report``,
``check-clock-windows-bad``, ``route-gate``, ``route-gate-bad``,
``check-scan``, ``equiv-rtl``, ``equiv-rtl-broken``, ``check-lockups-bad``,
``check-floorplan`` and ``slvt`` on the final database). The parts were
started by hand, not as the one target. The sign-off run took 79
minutes and wrote runs/signoff.csv.

::

  PASS  lock         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        3 of 3 items passed
  PASS  bench        14 of 14 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 256 of 26817 compare points rest on 20000 random cycles
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 96 points of power.sources
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 61 of the die's 304 windows; --seed draws others
          note: 46450 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  goals        1 of 1 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sayama_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures: setup slack +34.9 ps and hold slack +10.4 ps over both
modes and three corners, IR drop 1.71% on VDD and 2.05% on VSS, 118.6 mW on
the workload (94.9 mW in the macros, from their typical-only views and the
specification's macro powers), 99.8% of lines and branches covered, mutants
30 of 30 and 18 of 20, 87,696 placed cells, 69.8% utilization by the
command's count (cells, taps and macros over the core).

Own checks
----------

Every own check passed, and each one's bad-input run failed as it must:

- all 16 scan chains shift intact on the routed netlist (504 to 508 flops
  each); chain 5 broken on purpose fails alone;
- the four-state reset check finds no control output unknown;
- the clock report passes its 35 figures at SS, TT and FF in both modes;
- the routed-layout gate passes with nothing pending: setup +30.4 ps at SS
  and hold +3.3 ps at worst (shift mode at FF) by the router's own timer, no
  router DRC, no unrouted net, no unconstrained endpoint;
- the equivalence checker proves the RTL equal to the synthesized netlist and
  that netlist equal to the routed one, with scan_en and test_mode low, and
  finds the gate changed on purpose;
- scan replacement is proved equal to synthesis with scan_en low;
- floorplan checks: 69.3% utilization routed, aspect 1.249, no pin off its
  edge, 0.334 of M7 reserved, signals on M2 to M7, 8,104 scan flops, taps;
- SLVT share 4.2% of 87,696 cells.

Path groups among the functional clocks
---------------------------------------

Worst slack in ps on the routed, extracted layout, from the routed-layout
gate (one corner a session). The constraints hold no multicycle path and no
false path between these clocks: every transfer is timed at one core period
with the capture clock's setup uncertainty, and the reset inputs alone carry
a maximum delay.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Reason for the crossing
   * - clk_core
     - clk_core
     - +30.4
     - +43.3
     - +237.3
     - +16.5
     - one clock
   * - clk_core
     - clk_div2
     - +190.6
     - +87.4
     - +282.2
     - +21.0
     - each plane's packet-buffer request and beat interface, status and
       counters taken into the register slave's read data, and enqueue
       acceptance; the sources change only at core edges that start phase 1
       or 3, as the microarchitecture's section on clocking and resets
       requires
   * - clk_core
     - clk_div4
     - +131.7
     - +66.4
     - +345.3
     - +19.1
     - estimates from the bank visits into the schedule port's output
       registers, and table-load status, under the same rule
   * - clk_div2
     - clk_core
     - +34.4
     - +163.2
     - +339.1
     - +84.9
     - configuration registers, packet-buffer beats and descriptors, taken
       by the core domain at the core edge after the divided edge
   * - clk_div2
     - clk_div2
     - +218.2
     - +33.7
     - +503.4
     - +11.4
     - one clock
   * - clk_div2
     - clk_div4
     - +495.9
     - +857.1
     - +614.2
     - +827.5
     - configuration registers of the register slave read by the estimator
   * - clk_div4
     - clk_core
     - +34.1
     - +176.9
     - +217.2
     - +90.7
     - table words and addresses written into the shadow slot table, and
       swap requests
   * - clk_div4
     - clk_div2
     - +1,095.6
     - +132.3
     - +1,366.3
     - +47.3
     - estimator status (refused loads) read by the register slave
   * - clk_div4
     - clk_div4
     - +912.1
     - +32.5
     - +1,239.2
     - +10.3
     - one clock

The arrival skew between clk_core and each divided clock at the crossing
registers, from the clock report at the slow corner in functional mode, is
50.7 ps for clk_div2 and 52.7 ps for clk_div4 (TT 39.8 and 36.9, FF 35.3 and
29.7).

Not run here: ``make signoff`` as one target from a clean checkout (its
parts were run as listed above), and the sign-off command's drc on the whole
die (it checks 61 of 304 windows, as it does for every block of this size).
