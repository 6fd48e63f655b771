Run r32: release bars of release 1.3
====================================

Run r32 is one ``signoff run --release`` of each level of release 1.3, made
in the project's own checkout at commit 0b8e8a9, whose build folder was run
r31's: the layout, views and sign-off reports of release 1.3, built from
commit 2839b5d. Between the two commits only documents changed. The runs
started at 17:14:59 and 17:15:59 UTC and ran side by side, each into a
folder of its own, beside a CI trial for part of the time:

.. code-block:: text

   signoff run signoff/dab_branch.toml --release --out build/signoff/release_dab_branch
   signoff run signoff/dab_sync.toml --release --out build/signoff/release_dab_sync

The partition's run took 2,547 s and the top's 2,016 s. The check times
below are not those of an idle machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dab_sync: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass their release bars, which allow nothing pending, the lock
check against the locked limits among them.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s      (both levels)
   PASS  bench        9 of 9 items passed, 244 s    (dab_branch)
   PASS  lvs          11 of 11 items passed, 1034 s (dab_branch)
   PASS  drc          3 of 3 items passed, 1160 s   (dab_branch)
   PASS  gatesim      12 of 12 items passed, 1974 s (dab_branch)
   PASS  mutants      2 of 2 items passed, 2105 s   (dab_branch)
   PASS  ir           2 of 2 items passed, 2541 s   (dab_branch)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  bench        12 of 12 items passed, 349 s  (dab_sync)
   PASS  gatesim      14 of 14 items passed, 932 s  (dab_sync)
   PASS  ir           2 of 2 items passed, 1852 s   (dab_sync)
   PASS  lvs          11 of 11 items passed, 1946 s (dab_sync)
   PASS  mutants      2 of 2 items passed, 1997 s   (dab_sync)
   PASS  drc          3 of 3 items passed, 2010 s   (dab_sync)
   PASS  levels       1 of 1 items passed, 0 s      (dab_sync)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync)

The project's own checks were not run again; run record r31 gives them,
flat timing's miss in ``shift`` among them.
