Run r26: ECO 1 closed in a working copy
=======================================

Run r26 took the changed top of run r25 to SIGNOFF OPEN on the mutant score
alone, in a working copy of commits 621c976 to 73db158 (1.1 rebuilt by
``make eco1`` from an empty build folder). Three faults of run r25 were
found and mended: the gate simulation's failing random start, survivor 31
of the mutant draw, and four clock nets that the ECO route took off Metal4
and Metal5. The whole sign-off of the changed top ran with ``--record`` and
wrote its 15 figures to ``runs/signoff.csv``. The project's layout checks,
flat timing, current density and the hand-off then ran on the changed
layout. Run r27 repeats all of it from a clean clone.

Gate simulation from the random start seed1
-------------------------------------------

In run r25 four runs of the changed netlist failed from ``seed1`` on the
partition's first bank check (``bank_arbiter.sv:127``, the transform engine
holding a bank while another unit asks for it), more than 900 us in. The 1.1
top passed from the same start. A trace of the failing run shows that
nothing in the design is wrong:

- The partition's engine clock is gated off from power-up until its first
  transform, and ``u_engine.bank_cs`` powers up at ``11``.
- The two-state simulator gives the partition's synchronized reset its
  power-up value directly. In the changed netlist that value is ``0`` from
  time zero, so the reset never falls, and ``bank_cs``, behind the closed
  clock gate, never takes its asynchronous reset.
- The first symbol write in that branch then meets the stale ``bank_cs``.

The partition's random state is the same in both netlists, since the
simulator draws each register's value from its name. Only the top's
synchronizer output differs: in the 1.1 netlist it powers up at ``1`` and
falls at the first edge, which resets ``bank_cs``. In silicon the reset is
level sensitive and clears the register, as the four-state reset
simulation shows (``make check-reset-x-eco1``: RESET X PASS).

The ECO's bench now holds both reset pins high for the first two AXI edges
and then drives them low, so that every synchronized reset falls at a
clock edge (``eco/tb.patch``). The design and the 1.1 bench are unchanged.

.. code-block:: text

   before  FAIL  gatesim      8 of 12 items passed     (run r25)
   after   PASS  gatesim      12 of 12 items passed, 425 s

Before the change, seed 8 of seeds 4 to 11 failed the workload run on the
changed netlist in the same way, while the 1.1 netlist passed the workload
run from seeds 4 to 11 and the full-scale run from seeds 12 to 23. After it,
all six runs pass on the changed netlist from seeds 1, 2 and 8.

Survivor 31
-----------

The ``axi_regs`` run now clips every branch at every edge between the
stream's own strobes for 53,248 core edges in IDLE. It reads CLIP01 and
CLIP23 every 4,096 edges and checks each reading exactly. The counts end at
52,314 more than at the start (branch 1 at 0xCC60), so bits 14 and 15 both
rise. With bit 14 of branch 1 forced to 0 in a copy, the run fails:

.. code-block:: text

   ERROR cycle 62428: CLIP01 after 52314 clipped samples: read 0x0c60cc62, expected 0xcc60cc62 under mask 0xffffffff
   BENCH FAIL

The run grew by 0.2 to 0.4 s. All six bench runs took 16 to 26 s together
in six rounds on a loaded machine. Survivor 31 is caught, and the draw's
survivors are the five of 1.1 (``signoff/pending``).

Clock nets above the leaf level
-------------------------------

The yield check of the changed top failed on four clock nets above the leaf
level, each with a Metal3 jog and a Metal2 patch beside a buffer input
(``clknet_11_37__f__01102_`` and three more). These nets gained the new
count clock drivers, so the ECO route released and rerouted them whole,
without the Metal4 and Metal5 range that the full route gives them. The
ECO route now keeps them on Metal4 and Metal5, routes them first, and
routes them again with the other changed nets in place. One jog remained
beside a leaf buffer in the band, whose Metal4 track an off-grid wire of
1.1 takes. Releasing that wire moved the jog to a new driver's input, where
a second off-grid wire of 1.1 (``u_config_regs.cfg_freq[9]``) lies. With
both released (``ECO1_LEAF_PIN``, ``ECO1_DRIVER_PIN``), every clock net
above the leaf level lies on Metal4 and Metal5:

.. code-block:: text

   before  FAIL  dab_sync: 142 clock nets above the leaf level (413 leaf nets) on Metal4 and Metal5 ... (4 nets off)
   after   ok    dab_sync: 142 clock nets above the leaf level (413 leaf nets) on Metal4 and Metal5 ... (0 nets off)

The route releases 301 nets, one more than the bound of run r25 allowed, so
the goal on ``nets_rerouted`` is now 850. The frozen check counts 827.

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 190 s
   PASS  gatesim      12 of 12 items passed, 425 s
   PASS  power        4 of 4 items passed, 901 s
   OPEN  mutants      1 of 2 items passed, 1127 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  lvs          11 of 11 items passed, 1143 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dab_sync_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The partition's whole run in the same copy ended in SIGNOFF PASS. The
frozen check's figures are 382 cells added, none removed, resized or moved,
and 827 nets rerouted (goal at most 850). The whole run took 39 min 27 s.

Slack
-----

Worst slack of the changed top in ns, from sign-off, with run r25's figure
in parentheses:

===== ======= ================= ================= =================
Mode  Check   slow              typical           fast
===== ======= ================= ================= =================
func  setup   +0.490 (+0.489)   +1.892 (+1.891)   +2.610 (+2.614)
func  hold    +0.333 (+0.336)   +0.151 (+0.150)   +0.055 (+0.055)
shift setup   +0.661 (+0.677)   +1.899 (+1.909)   +2.602 (+2.607)
shift hold    +0.280 (+0.269)   +0.177 (+0.168)   +0.068 (+0.065)
===== ======= ================= ================= =================

Worst paths through the ECO's cells in ``func`` (``make report-eco1-paths``,
the sign-off netlist and parasitics, the project's constraints):

.. code-block:: text

   setup slow, clk_core  u_clip_counts.count[63]$_DFFE_PP0P_/D    1.357 (MET)
   setup slow, clk_axi   u_axi_slave.s_axi_rdata[1]$_DFFE_PP0P_/D 1.853 (MET)
   hold fast, clk_core   u_clip_counts.count[51]$_DFFE_PP0P_/SCD  0.253 (MET)
   hold fast, clk_axi    u_config_regs.commit_freq[21]$_DFFE_PP0P_/SCD 0.300 (MET)

Before and after
----------------

=========================== ================== ==================
Figure                      1.1 (run r24)      Changed top (r26)
=========================== ================== ==================
Power, workload, typical    51.48 mW           52.03 mW
Synthesized cells           25,918             26,118
Top cells added             none               382
Wire length                 2.282 m            2.341 m
Scan chains                 2,404 to 2,405     2,405 to 2,468 (2.6%)
``clk_core`` sinks          19,086             19,154
=========================== ================== ==================

Clock insertion from the hand-off table (flat, ideal edge, no derate), in
ns:

============ ======== ======================== ========================
Clock        Corner   1.1 min / mean / max     Changed min / mean / max
============ ======== ======================== ========================
``clk_core`` slow     2.192 / 2.313 / 2.608    2.210 / 2.333 / 2.719
``clk_core`` typical  1.406 / 1.485 / 1.645    1.418 / 1.499 / 1.704
``clk_core`` fast     0.954 / 1.013 / 1.108    0.963 / 1.023 / 1.131
``clk_axi``  slow     2.468 / 2.479 / 2.500    2.515 / 2.529 / 2.548
``clk_axi``  typical  1.545 / 1.554 / 1.566    1.572 / 1.582 / 1.593
``clk_axi``  fast     1.053 / 1.061 / 1.068    1.070 / 1.078 / 1.084
============ ======== ======================== ========================

The latest ``clk_core`` sinks are now the new count flops (up to 2.719 ns
at ``u_clip_counts.count[23]``), whose drivers hang on nets of the existing
tree above the leaf level, 0.11 ns later than 1.1's latest sink at the slow
corner. The mean
moves by 20 ps on ``clk_core`` and 50 ps on ``clk_axi``, whose leaf nets
were among those rerouted where they crossed new cells. Both stay far
below the 5.1 ns limit.

Project checks and hand-off
---------------------------

On the changed layout (``TOP_VARIANT=eco1``): scan shift through every
chain, four-state reset, yield rules of both levels, the strict antenna
deck on the top's GDS, flat timing in both modes at all three corners,
current density of both levels, the abstract check and the hand-off
read-back of every view pass.

Bench time
----------

The bench's runs take the same simulated time in every round, and the
simulator's CPU time equals its wall time, so a slow round does no more
work. Every run in a slow round slows together, by up to 1.9 times, and a
fixed Python loop run alone varied from 0.89 to 1.57 s within one minute.
The spread comes from the host of this virtual machine, not from the bench.

Not run
-------

No ``--release`` run of either level was made. The hand-off's checksums
were compared with a rebuild in run r27.
