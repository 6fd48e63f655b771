Run r31: release 1.3, make signoff from a clean clone
=====================================================

Run r31 is one ``make signoff`` from a clean clone of commit 2839b5d in
``/tmp`` with an empty build folder, started at 15:36:02 UTC. Against run
r30 (commit 1a3e937) the tree held the sink run's check of an overrun that
meets its own clear (commit 2cf02fe), the top's pending row removed (commit
2839b5d) and notes. The target synthesized both levels, laid them out to
GDS, wrote their views, ran the whole sign-off of the partition and then of
the top, the project's layout checks beside them, and flat timing, current
density and the hand-off last. It ended at 16:50:50 UTC, after 74 min 48 s,
with make's exit status 2, because flat timing failed in ``shift``. Nothing
else ran on the machine.

The 30 files of the hand-off manifest carry run r30's checksums (the
generated views table differs only in the run it names), and every figure
of both sign-off reports equals run r30's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dab_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 69 s     (dab_branch)
   PASS  equiv        6 of 6 items passed, 107 s    (dab_branch)
   PASS  slack        36 of 36 items passed, 112 s  (dab_branch)
   PASS  lvs          11 of 11 items passed, 762 s  (dab_branch)
   PASS  gatesim      12 of 12 items passed, 1540 s (dab_branch)
   PASS  mutants      2 of 2 items passed, 1726 s   (dab_branch, 26 of 30 and 14 of 20)
   PASS  power        3 of 3 items passed, 1786 s   (dab_branch, 7.89 mW)
   PASS  ir           2 of 2 items passed, 1840 s   (dab_branch, VDD 0.032 %, VSS 0.024 %)
   PASS  drc          3 of 3 items passed, 1884 s   (dab_branch)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  antenna      1 of 1 items passed, 34 s     (dab_sync)
   PASS  slack        42 of 42 items passed, 90 s   (dab_sync, setup +0.070 ns, hold +0.075 ns)
   PASS  equiv        6 of 6 items passed, 113 s    (dab_sync)
   PASS  gatesim      14 of 14 items passed, 408 s  (dab_sync)
   PASS  power        4 of 4 items passed, 817 s    (dab_sync, 52.62 mW with the partitions)
   PASS  ir           2 of 2 items passed, 990 s    (dab_sync, VDD 0.047 %, VSS 0.082 %)
   PASS  lvs          11 of 11 items passed, 1094 s (dab_sync)
   PASS  mutants      2 of 2 items passed, 1156 s   (dab_sync, 26 of 30 and 16 of 20)
   PASS  drc          3 of 3 items passed, 2319 s   (dab_sync)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync)

The clone had no locked limits beside it, so the lock check was not
applicable; ``signoff run --only lock`` passes in the project's checkout.

The top's mutant score is 26 of 30, the bar. The sink run's new check
catches mutant 26 (the spare of an overrun that meets its own clear). The
four survivors change nothing seen at the ports in any sign-off run: a
butterfly limit that no stage reaches (5), the CORDIC pass after a stop that
the two proofs show harmless (11), a never-reset flop that the first clock
edge of a reset loads (14) and an offset that moves every previous-symbol
read and write alike (20). The partition's survivors are those of run r30.

Project checks
--------------

Every project check passed as in runs r29 and r30: reset X, scan shift of
both levels, yield rules, insertion delay, floorplan, the two proofs,
strict antennas, current density, the abstract and the hand-off and SDC
read-backs. Flat timing passed in ``func`` at every corner and failed in
``shift`` at every corner with run r29's figures:

.. code-block:: text

   FLAT TIMING FAIL: worst hold slack -0.031 ns, 5 violating endpoints, at least 0 ns (shift, slow_1p08V_125C)
   FLAT TIMING FAIL: worst hold slack -0.015 ns, 6 violating endpoints, at least 0 ns (shift, typ_1p20V_25C)
   FLAT TIMING FAIL: worst hold slack -0.056 ns, 31 violating endpoints, at least 0 ns (shift, fast_1p32V_m40C)

Run record r29 gives the cause: AXI input paths against the check's
reference register, a partition flop, where sign-off takes the top's flops.
The layout was not changed for it, since closing it needs hold buffers on
those inputs in a further layout change of the top, or one reference rule
for both checks.
