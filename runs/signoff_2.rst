Second whole sign-off run, stopped at a DRC finding
===================================================

``signoff run signoff/sayama_txs.toml -j 4 --record`` on the layout of run
route-2 (commit 1e4863e), with the bench fix of d7040fe and the
configuration of c17de14. It was stopped after 53 minutes, once the drc
check had failed, because the fix changes the layout; clocks, sdc,
constrained, exceptions and record had not reported, and no
runs/signoff.csv was written.

::

  PASS  structure    7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 14 of 'Max. horizontal width of M7 : 640nm' at (46.36, 94.47) in sayama_txs,
          (132.76, 94.47) in sayama_txs, (67.96, 94.47) in sayama_txs and 11 more; stock blocks have none
  PASS  mutants      3 of 3 items passed

The other checks that reported passed as well: lock, placement, size,
design, grid, crossings, macros, routing, parasitics and corners. Every fix
made after the first whole run held: the lockup latches, the port buffers,
the scan ports' budgets, the bench on both netlists (20 of 20) and the drop,
now 1.53% on VDD and 1.92% on VSS at 118.7 mW.

The 14 markers lie on the M7 supply straps, which route-2 had made 1.088 um
wide; the kit allows 0.64 um on M7. The router's own checker does not hold
that rule, so the routed layout showed no violation. The straps went back to
0.544 um (commit 969866b), and the next layout is run route-3.
