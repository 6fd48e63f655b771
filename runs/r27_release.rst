Run r27: release 1.2, make signoff from a clean clone
=====================================================

Run r27 is one ``make signoff`` from a clean clone of commit 6ff4677 with an
empty build folder, started at 22:18:07 UTC. It synthesized both levels and
the patched copy, laid both levels out to GDS, made ECO 1 on the routed top
and wrote the views. The partition's whole sign-off ran beside the ECO and
the project's checks of the changed layout, the changed top's whole
sign-off followed it, and flat timing, current density and the hand-off
came last. The target ended at 23:29:18 UTC, after 71 min 11 s, with make's
exit status 0.

The changed top's ``6_final.def`` and the base top's are byte for byte those
of run r26's working copy, and so is every file of the hand-off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync_eco1 (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s     (dab_branch)
   PASS  slack        36 of 36 items passed, 67 s   (dab_branch)
   PASS  lvs          11 of 11 items passed, 589 s  (dab_branch)
   PASS  mutants      2 of 2 items passed, 1003 s   (dab_branch)
   PASS  power        3 of 3 items passed, 1339 s   (dab_branch, 7.786 mW)
   PASS  ir           2 of 2 items passed, 1413 s   (dab_branch, VDD 0.097 %, VSS 0.027 %)
   PASS  drc          3 of 3 items passed, 1433 s   (dab_branch)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  antenna      1 of 1 items passed, 76 s     (dab_sync_eco1)
   PASS  slack        42 of 42 items passed, 112 s  (dab_sync_eco1)
   PASS  equiv        6 of 6 items passed, 137 s    (dab_sync_eco1)
   PASS  frozen       5 of 5 items passed, 193 s    (dab_sync_eco1)
   PASS  gatesim      12 of 12 items passed, 448 s  (dab_sync_eco1)
   PASS  power        4 of 4 items passed, 968 s    (dab_sync_eco1, 52.03 mW with the partitions)
   PASS  ir           2 of 2 items passed, 1116 s   (dab_sync_eco1, VDD 0.048 %, VSS 0.074 %)
   OPEN  mutants      1 of 2 items passed, 1191 s   (dab_sync_eco1)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  lvs          11 of 11 items passed, 1206 s (dab_sync_eco1)
   PASS  drc          3 of 3 items passed, 2526 s   (dab_sync_eco1)
   PASS  goals        10 of 10 items passed, 0 s    (dab_sync_eco1)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync_eco1)

The clone lay in ``/tmp``, with no locked limits beside it, so the lock
check of both runs was not applicable. ``signoff run --only lock`` of both
configurations passes in the project's own checkout on the same commit.
The record check compares the 17 figures that run r26 wrote, every one
equal.

The frozen check and the goals:

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
   cells_added 382 (at least 382, at most 382), cells_removed 0, cells_resized 0, cells_moved 0
   nets_rerouted 827 (at most 850)

Slack of the changed top in ns, with run r24's top in parentheses where its
record gives it:

===== ======= ================= ================= =================
Mode  Check   slow              typical           fast
===== ======= ================= ================= =================
func  setup   +0.490 (+0.498)   +1.892            +2.610
func  hold    +0.333            +0.151            +0.055 (+0.058)
shift setup   +0.661            +1.899            +2.602
shift hold    +0.280            +0.177            +0.068 (+0.053)
===== ======= ================= ================= =================

Project checks
--------------

.. code-block:: text

   RESET X PASS
   SCAN SHIFT PASS: dab_branch
   SCAN SHIFT PASS: dab_sync          (chains of 2405 to 2468 flops, spread 2.6%)
   YIELD PASS: dab_branch
   YIELD PASS: dab_sync               (142 clock nets above the leaf level, 0 off Metal4 and Metal5)
   ANTENNA PASS                       (strict deck, top GDS with its partitions)
   FLAT TIMING PASS                   (6 runs: func and shift at slow, typical and fast)
   CURRENT DENSITY PASS               (both levels; worst 17.2% partition, 15.4% top)
   ABSTRACT PASS
   HANDOFF PASS                       (both levels at every corner)
   SDC READBACK PASS                  (both levels, both modes, every corner; at most 1.8 ps apart)

Flat timing gives ``clk_core`` insertion from 2.474 to 3.009 ns and
``clk_axi`` from 2.673 to 2.708 ns at the slow corner, against the 5.1 ns
limit. The hand-off's insertion table is that of run r26.

Hand-off
--------

The manifest of ``build/handoff_eco1`` lists 30 files. Their sizes and
checksums equal those of run r26's working copy, so the views rebuild
byte for byte. Against release 1.1's manifest (run r24) the partition's
LEF, netlist, Liberty and SDC views are equal. The partition's GDS has
1.1's size with the time fields cleared (3,906 bytes in 279 date records
differ from the merged GDS), its SPEF lost 34 bytes of date, and its
yield reports 69 bytes of build folder:

.. code-block:: text

   3c3
   < *DATE "22:19:02 Tuesday December 22, 2026"
   ---
   > *DATE ""

The views are listed with their checksums in the release notes (Release
1.2, Views).

Long regression
---------------

``make regress-eco1`` ran in the release clone after the run and passed all
9 runs in 1 min 52 s, compiling included:

======================= ====== ====================== ====== ========
Run                     Kind   Simulated              Result Time (s)
======================= ====== ====================== ====== ========
``window_move``         RTL    12,149,132 cycles      PASS   59.7
``gi_branch3``          RTL    690,492 cycles         PASS   4.0
``clip_wrap``           RTL    3,807,650 cycles       PASS   21.8
``full_scale_data``     RTL    545,036 cycles         PASS   2.9
``window_move_vectors`` model                         PASS   5.6
``pull_in_doppler``     model                         PASS   10.3
``pull_in_gi150``       model                         PASS   5.0
``pull_in_plus60``      model                         PASS   5.8
``pull_in_minus90``     model                         PASS   5.3
======================= ====== ====================== ====== ========

Not run
-------

No ``--release`` run of either level was made. The partition's databases
were not compared with run r24's, whose build folder is gone.
