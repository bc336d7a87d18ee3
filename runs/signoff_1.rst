First whole sign-off run
========================

``signoff run signoff/sayama_txs.toml -j 4`` on the layout of run route-1
(flow of commit e9adf75, RTL of dab1466), with the testbench of commit
d4bcf44. It took 93 minutes. The configuration then held the bump sites of
the integration notes as feed points and nothing else new.

::

  FAIL  structure    5 of 6 items passed
          fail latch: 32 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 7 ports meet logic with no buffer or pad between: pb_cell_valid[0], ...
  FAIL  gatesim      0 of 18 items passed
          fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors,
          after: BENCH ERROR @9000 cycle 11: schedule port output moved off a clk_div4 edge
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 4.356 % (at most 3), 30.5 mV at g_plane[5].u_plane.u_ring.u_macro (52.672, 60.144)
          fail drop/VSS: 5.7701 % (at most 3), 40.4 mV at g_plane[7].u_plane.u_ring.u_macro (52.672, 18.72)
  FAIL  sdc          17 of 21 items passed
          fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for sayama_txs: run once with --record, and commit it
  SIGNOFF FAIL sayama_txs (not signed off): 23 passed; failed: gatesim, structure, ir, electrical, sdc, record

Every other check passed: lock, design, bench, coverage (98.7% of lines,
98.0% of branches), mutants (30 of 30, 18 of 20), size, equiv, rtl (256 of
26,819 points, CRC bits, rest on random cycles), crossings, placement,
macros, grid, routing (no router violation), power, drc (no marker beyond the
16 rules that stock blocks break, on 61 of 304 windows), lvs, corners,
parasitics, slack (setup +24.3 ps, hold +11.0 ps, over both modes and three
corners), clocks, constrained, exceptions and goals.

Causes and fixes
----------------

- structure: the lockup latches of the scan chains were not listed. They are
  now allowed by name, with their reason.
- electrical: the port buffering passes over inputs that reach clock-gate
  enables. The stitch stage now buffers every input that still meets logic.
- gatesim: the testbench compared the schedule port with values it had never
  sampled, and judged edges before the divider's phase had been set by the
  alignment in reset. Its edge checks now start at the aligned edge. On the
  netlists this takes every run to a pass (20 of 20 items in a run of the
  gatesim check alone).
- sdc: the scan ports had constraints in both modes but no entry in the
  configuration. Entries now give 375 ps in functional mode, as for the lanes,
  and 3 ns in shift mode.
- ir: the workload's power was 118 mW, of which 94.9 mW are the macros: 72.8
  mW from the macros' typical Liberty views (6.58 mW for each staging macro)
  and the specification's 22.0 mW, which the check adds on top. The plan had
  estimated 62 mW in all. The drop lay across the whole west half (median
  15.5 mV on VSS, 36 mV at the worst cell), so the top mesh, not one hot
  spot, held it. The grid was widened (run route-2).
- record: runs/signoff.csv is written by the next whole run.

Not judged here: the clock windows of the plan (the project's own script,
run with the next layout), and the equivalence proof of the final netlist
with the project's equivalence checker.
