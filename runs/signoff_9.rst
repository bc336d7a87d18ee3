Clean make signoff of release 1.1 and revision B of the 1.3 GHz grade
=====================================================================

``make signoff`` in a fresh clone of commit 8ff7a9a, with ``build/`` linked
to an empty folder and the lock beside the checkout, on this machine's 15
cores (run signoff-9). It built release 1.1 (release 1.0 rebuilt on 8
threads, then ECO 1) and revision B of the 1.3 GHz grade (revision A
rebuilt on 4 threads, its DEF checked against release 1.2's md5, then ECO 2
with its repair passes) side by side, wrote both products' hand-off views
and their checks, ran the whole sign-off command on each configuration,
four jobs each, and then each product's own checks. Another sign-off run
(release-e, below) ran beside it on three cores. It ended after
1 h 19 min::

  SIGNOFF PASS sayama_txs-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN sayama_txs-1300-eco2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
  make signoff: failed: nothing
  make signoff: failed: nothing

Release 1.1 passed every check of the sign-off command, its record among
them, and every own check. Revision B passed 29 checks, its record of 15
figures among them, and every own check; ``equiv`` is open on its 'tool:'
row in ``signoff/pending`` (one CRC register undecided, ``runs/eco_2.rst``),
so the command's verdict is SIGNOFF OPEN and revision B is not signed off.

The four routed DEFs are equal byte for byte to the builds they repeat:
release 1.0's (md5 7cc69c77), release 1.1's (31e8d1b2) and release 1.2's
(90ec078c) as released, and revision B's to eco2-s8b as built in the
working tree (5e8914f1).

Release run of revision B
-------------------------

``signoff run signoff/sayama_txs-1300-eco2.toml --release`` on the layout
files of eco2-s8b in the working tree (run release-e, commit 8ff7a9a, three
jobs) against the record of signoff-1300-eco2a ended in SIGNOFF FAIL::

  SIGNOFF FAIL sayama_txs-1300-eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

The record's 17 items matched. ``equiv`` fails there on the same undecided
register, since a release admits no open item, 'tool:' rows included.
