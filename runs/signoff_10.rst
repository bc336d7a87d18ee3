Clean make signoff of release 1.1 and revision B of the 1.3 GHz grade, and the release run of revision B
========================================================================================================

``make signoff`` in a fresh clone of commit 541a737, with ``build/`` linked
to an empty folder and the lock beside the checkout, on this machine's 15
cores (run signoff-10). It built release 1.1 (release 1.0 rebuilt on 8
threads, then ECO 1) and revision B of the 1.3 GHz grade (revision A
rebuilt on 4 threads, its DEF checked against release 1.2's md5, then ECO 2
with its repair passes; revision B's synthesis following revision A's
recorded choices) side by side, wrote both products' hand-off views and
their checks, ran the whole sign-off command on each configuration, four
jobs each, and then each product's own checks. The release run (release-f,
below) ran beside it on four jobs. It ended after 1 h 6 min::

  SIGNOFF PASS sayama_txs-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sayama_txs-1300-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: failed: nothing
  make signoff: failed: nothing

Both products passed every check of the sign-off command, their records
among them (no figure missing from ``runs/signoff.csv``, every recorded
figure matched), and every own check, the bad-input runs included.
Revision B's ``equiv`` now passes (6 of 6 items, "8141 of 8141 registers'
next states proved equal to the synthesised netlist"), with
``signoff/pending`` empty. Figures of revision B in this run: setup
+20.3 ps at SS, hold +12.5 ps at FF, 128.84 mW, 83.203 Gb/s a plane;
release 1.1: +19.8 ps, +9.2 ps, 117.92 mW, 76.803 Gb/s. The own
equivalence proof of revision B's routed netlist against the patched RTL
ended in "Verdict: EQUIVALENT (exit 0)" in both of its steps.

The four routed DEFs are equal byte for byte to the builds they repeat:
release 1.0's (md5 7cc69c77), release 1.1's (31e8d1b2) and release 1.2's
(90ec078c) as released, and revision B's to eco2-s8b as built in the
working tree (5e8914f1). Revision A's synthesized netlist is the same as
before its choices were recorded (c8a65791), and revision B's equals the
working tree's (3cfd257a).

Release run of revision B
-------------------------

``signoff run signoff/sayama_txs-1300-eco2.toml --release -j 4`` on the
layout files of eco2-s8b and the netlist of the followed synthesis in the
working tree (run release-f, commit 41ef641, 43 min) against the record of
signoff-1300-eco2a ended in SIGNOFF PASS::

  PASS  equiv        6 of 6 items passed, 1500 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sayama_txs-1300-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its slack (42 of 42; +20.3 ps setup at SS, +12.5 ps hold at FF), electrical
(13 of 13), frozen (13 of 13) and goals (7 of 7: 0 cells added, removed,
moved or resized, 170 nets rerouted) are those of the recording run.
