Testbench on the full RTL
=========================

At commit 5817c45, after the testbench was corrected where it broke its own
stimulus rules (the record of the first function run lists the six failures;
every one was a testbench fault, none an RTL fault).

``tb/run.sh`` in the two-state simulator, then each run in the four-state
simulator (``tools/sim4.sh``), and the sign-off command's function group in a
clean checkout (``make ci`` at commit de28347, which passed in 23 minutes):

::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        12 of 12 items passed, 86 s
  OPEN  mutants      1 of 2 items passed
  figures: bench_plane_gbps=76.803 bench_block_gbps=614.42

.. list-table::
   :header-rows: 1

   * - Run
     - Two-state
     - Four-state
   * - workload
     - pass, plane_gbps 76.803, block_gbps 614.42
     - pass
   * - covers (R1, R13, R2, R3, R9)
     - pass, every row at its expected count
     - pass
   * - cogrant (R4, R14)
     - pass
     - pass
   * - resets (R10, R11, R16, R17)
     - pass
     - pass
   * - align (R12)
     - pass
     - pass
   * - estimator (R13)
     - pass
     - pass
   * - registers
     - pass
     - pass
   * - config (R15)
     - pass
     - pass

The four-state X check (``make xcheck``) passes, and with the divider left
unaligned (``tests/xcheck/run.sh --bad``) it fails with 2,412 cycles of
unknown control outputs, as it must.

The mutant check does not run yet. With no mutant on, seven of the eight runs
fail on the RTL as the mutant tool reads it (workload at cycle 20,931: a DRR
pick saw other deficits than the reference model), while they pass on the RTL
as written in both simulators. The cause is being traced; ``signoff/pending``
lists the item.

Not run: coverage (from RTL freeze on), and simulation of the synthesized
netlist.
