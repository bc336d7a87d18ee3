Clean make signoff of release 1.4
=================================

``make signoff`` in a fresh clone of commit 4de6533, with ``build/`` linked
to an empty folder and the lock beside the checkout, on this machine's 15
cores (run signoff-11). It built both products from synthesis side by side,
four threads each, wrote their hand-off views, ran the whole sign-off
command on each configuration, four jobs each, and then each product's own
checks. CI ran on another clone of the same commit at the same time (run
ci-14b, 9 minutes). It ended after 48 min (47 min 33 s)::

  SIGNOFF PASS sayama_txs-eco1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: failed: nothing
  SIGNOFF PASS sayama_txs-1300-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: failed: nothing

Both configurations passed every check of the sign-off command, the record
among them (17 of 17 figures within their bounds of the recording runs
signoff-eco1-14e and signoff-1300-14d), and every own check of both passed, the bad-input runs included. The two routed
DEFs are equal byte for byte to the recording runs' (md5 135c2fc9 for
route-14e, 5b3b2cf9 for route-1300-14d).

The 1.3 GHz grade's frozen check compared its ports, pins, pin order and
outline with the 1.2 GHz grade's layout of the same run: no change. The
memories' corner timing (``make macro-corners``) gave the same figures as
the recording runs, setup at SS -97.2 and -113.1 ps, which ``tb/pending``
lists; every other own figure passed.
