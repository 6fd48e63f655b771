Run r30: release 1.3, make signoff from a clean clone
=====================================================

Run r30 is one ``make signoff`` from a clean clone of commit 1a3e937 in
``/tmp`` with an empty build folder, started at 13:31:20 UTC. It
synthesized both levels, laid them out to GDS, wrote their views, ran the
whole sign-off of the partition and then of the top, the project's layout
checks beside them, and flat timing, current density and the hand-off last.
The target ended at 14:47:16 UTC, after 75 min 56 s, with make's exit
status 2, because flat timing failed in ``shift``. A CI trial and the
sign-off runs of the bench checks below ran beside it, so check times are
not idle-machine figures.

Every results database of both levels (``6_final.odb``) is byte for byte
that of run r29, and the 30 files of the hand-off manifest carry run r29's
checksums.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 66 s     (dab_branch)
   PASS  equiv        6 of 6 items passed, 105 s    (dab_branch)
   PASS  slack        36 of 36 items passed, 146 s  (dab_branch)
   PASS  lvs          11 of 11 items passed, 1044 s (dab_branch)
   PASS  gatesim      12 of 12 items passed, 1610 s (dab_branch)
   PASS  power        3 of 3 items passed, 1626 s   (dab_branch, 7.89 mW)
   PASS  ir           2 of 2 items passed, 1691 s   (dab_branch, VDD 0.032 %, VSS 0.024 %)
   PASS  drc          3 of 3 items passed, 1744 s   (dab_branch)
   PASS  mutants      2 of 2 items passed, 1821 s   (dab_branch, 26 of 30 and 14 of 20)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  antenna      1 of 1 items passed, 55 s     (dab_sync)
   PASS  slack        42 of 42 items passed, 88 s   (dab_sync)
   PASS  equiv        6 of 6 items passed, 95 s     (dab_sync)
   PASS  gatesim      14 of 14 items passed, 472 s  (dab_sync)
   PASS  power        4 of 4 items passed, 858 s    (dab_sync, 52.62 mW with the partitions)
   PASS  ir           2 of 2 items passed, 1086 s   (dab_sync, VDD 0.047 %, VSS 0.082 %)
   PASS  lvs          11 of 11 items passed, 1168 s (dab_sync)
   OPEN  mutants      1 of 2 items passed, 1222 s   (dab_sync)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2469 s   (dab_sync)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync)

The clone had no locked limits beside it, so the lock check was not
applicable; ``signoff run --only lock`` passes in the project's checkout.
The partition passes every check, its mutants with the cases ``gi_acq`` and
``first_path`` that run r29 added. The top's mutant score is 25 of 30 on
the repaired RTL's draw. The survivors are a butterfly limit that no stage
reaches (5), the CORDIC pass after a stop that the two proofs show harmless
(11), a never-reset flop that the first clock edge of a reset loads (14), an
offset that moves every previous-symbol read and write alike (20) and the
flag that spares an overrun meeting its own clear (26). First_path catches
mutant 7 (bit 2 of the readout's shift), which survived run r29.

Mutant 26 had no test: no sign-off run made an overrun coincide with a
clear of it. The sink run now writes 1 to ``STATUS.overrun`` so that the
clear takes effect at the edge where a new overrun sets the flag, and checks
that the flag stays set, as the interface specification states (commit
2cf02fe). On an RTL copy with the spare removed the check fails, and on the
RTL it passes. ``signoff run signoff/dab_sync.toml --only bench,mutants`` on
run r29's build then caught 26 of 30 and failed only on the pending row,
which it asked to remove (commit 2839b5d).

Project checks
--------------

Every project check passed as in run r29: reset X, scan shift of both
levels, yield rules, insertion delay, floorplan, the two proofs, strict
antennas, current density, the abstract and the hand-off and SDC
read-backs. Flat timing passed in ``func`` at every corner and failed in
``shift`` at every corner with run r29's figures:

.. code-block:: text

   FLAT TIMING FAIL: worst hold slack -0.031 ns, 5 violating endpoints, at least 0 ns (shift, slow_1p08V_125C)
   FLAT TIMING FAIL: worst hold slack -0.056 ns, 31 violating endpoints, at least 0 ns (shift, fast_1p32V_m40C)
   FLAT TIMING FAIL: worst hold slack -0.015 ns, 6 violating endpoints, at least 0 ns (shift, typ_1p20V_25C)

Run record r29 gives the cause: AXI input paths against the check's
reference register, a partition flop, where sign-off takes the top's flops.

Run r31 repeats the target at commit 2839b5d with the sink run's new check
(run record r31).
