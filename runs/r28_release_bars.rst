Run r28: release bars of release 1.2
====================================

Run r28 is one ``signoff run --release`` of each level of release 1.2, made
in the project's own checkout at commit 473ca7b, whose build folder holds
the layout of run r26's working copy. That layout is release 1.2's: each of
the 30 files of its hand-off has the size and checksum that the release
notes list for run r27 (Release 1.2, Views). Both runs started at about
00:02 UTC on 23 December 2026, the top's a minute after the partition's,
and ran side by side, each into a folder of its own:

.. code-block:: text

   signoff run signoff/dab_branch.toml --release --out build/signoff/release_dab_branch
   signoff run signoff/dab_sync_eco1.toml --release --out build/signoff/release_dab_sync_eco1

The partition's run took 1,613 s (4.8 GB at most), the top's 1,531 s
(10.5 GB at most). The machine had 15 cores and the two runs together
asked for more, so the check times below are not those of an idle machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The partition passes its release bars, the lock check among them. The
changed top fails them on the mutant score alone, as release 1.1's top did
(run r24): a release run allows nothing pending, so the pending row becomes
a failure.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s      (both levels)
   PASS  bench        7 of 7 items passed, 31 s     (dab_branch)
   PASS  drc          3 of 3 items passed, 976 s    (dab_branch)
   PASS  mutants      2 of 2 items passed, 1173 s   (dab_branch)
   PASS  ir           2 of 2 items passed, 1608 s   (dab_branch)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  bench        11 of 11 items passed, 134 s  (dab_sync_eco1)
   PASS  equiv        6 of 6 items passed, 254 s    (dab_sync_eco1)
   PASS  frozen       5 of 5 items passed, 280 s    (dab_sync_eco1)
   PASS  gatesim      12 of 12 items passed, 501 s  (dab_sync_eco1)
   PASS  lvs          11 of 11 items passed, 1427 s (dab_sync_eco1)
   FAIL  mutants      1 of 2 items passed, 1512 s   (dab_sync_eco1)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1527 s   (dab_sync_eco1)
   PASS  levels       1 of 1 items passed, 0 s      (dab_sync_eco1)
   PASS  goals        10 of 10 items passed, 0 s    (dab_sync_eco1)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync_eco1)

Every other check of both levels passes as in run r27. The lock check,
which was not applicable in the release clone of run r27 for want of the
locked limits beside it, passes here for both configurations.

The mutant draw of the top's release run gives each of the 54 mutants the
verdict of run r27's whole run: the same five survivors of the ``all``
draw (5, 10, 13, 14 and 20), each with its cause in ``signoff/pending``.
The figures that each run prints equal those of run r27: for the
partition setup +0.754 ns, hold +0.103 ns and 7.786 mW; for the changed
top setup +0.490 ns, hold +0.055 ns, 52.03 mW, 26,118 synthesized cells
and 2.341 m of wire. The record check compares them with
``runs/signoff.csv``, 16 and 17 figures, every one equal.

Not run
-------

The release runs were made in the project's checkout on its build folder,
not from a clean clone; run r27 is the clean rebuild of that layout.
