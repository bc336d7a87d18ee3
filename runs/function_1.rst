First function run of the sign-off command
==========================================

``signoff run signoff/sayama_txs.toml --only lock,design,bench`` at commit
fe9690e, the first with every unit written.

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  FAIL  bench        6 of 12 items passed
  figures: bench_plane_gbps=76.803 bench_block_gbps=614.42

The workload run passes: every VOQ backlogged, a 32-cycle guard, eight cells
a slot and PB_LATENCY 16 give 76.803 Gb/s on plane 0 and 614.42 Gb/s for the
block, counted over scoreboard-matched cells only. The align run passes.

Six runs fail: covers (an enqueue to a granted VOQ in the guard was not sent at
position 0), cogrant (cells of one VOQ across co-granted planes out of order),
resets (the table did not become valid after a reset), estimator (EPOCH_COUNT
one below the bench's count), registers and config (the bench stopped itself
on its own stimulus rules). Each is being classified as a bench or an RTL
fault; the fixes and the figures after them are recorded in the runs that
follow.
