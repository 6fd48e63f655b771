Project checks: first runs
==========================

The project's own checks cover what sign-off does not judge: a four-state
reset simulation of the top, a scan shift simulation through every chain,
the three yield rules and the clock insertion delay. Each runs from
``mk/checks.mk`` and ends with a PASS or FAIL line. A missing database, an
unparsed line or a simulation that stops early fails the check.

========================= ==================================== ============================================
Target                    Script                               Reads
========================= ==================================== ============================================
``check-reset-x``         ``tb/reset_xcheck_tb.sv``            register transfer level of ``dab_sync``,
                                                               SRAM and cell models
``check-scan-LEVEL``      ``scripts/check_scan.py``,           latest DEF of the level (``6_final.def``,
                          ``scripts/check_scan_netlist.tcl``   else ``3_place.def``), ``scan_chains.txt``
``check-yield-LEVEL``     ``scripts/check_yield.py``           ``6_final.def``, else ``6_1_fill.odb`` or
                                                               ``5_route.odb`` written out as DEF, else
                                                               ``3_place.def``
``check-insertion-LEVEL`` ``scripts/check_insertion.tcl``      ``4_cts.odb`` and the level's functional
                                                               constraints, slow corner
``check-faults``          ``tests/faults/``                    each check on a bad input, passes only
                                                               when every check fails there
========================= ==================================== ============================================

Results on the current databases
--------------------------------

The partition had been routed and the top only placed when these ran, with
``make -k checks`` and ``make check-faults``.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         9 control outputs known in reset and in 32 cycles
                                        after it
Scan, ``dab_branch``       PASS         2 chains of 2,011 flops, each pattern out after
                                        exactly 2,011 shifts, on the routed DEF
Scan, ``dab_sync``         PASS         8 chains of 2,404 to 2,405 flops through the
                                        partitions, spread 0.0%, on the placed DEF
Padding, ``dab_branch``    PASS         8,570 flops and cells of five or more signal pins
Clock layers,              FAIL         15 of 592 clock nets above the leaf level have a
``dab_branch``                          Metal2 or Metal3 piece more than 1 um from their
                                        via stack
Padding, ``dab_sync``      PASS         7,261 cells, placed DEF
Clock layers, ``dab_sync`` cannot run   the top is not routed
Reserved tracks,           PASS         12,386 Metal5 shapes outside the partitions,
``dab_sync``                            1,580 tracks at 0.21 + 1.68 k um, placed DEF
Insertion, ``dab_branch``  PASS         4,026 clock pins at 1.528 to 1.633 ns, limit 2.2 ns
Insertion, ``dab_sync``    cannot run   no database after clock tree synthesis
========================== ============ ====================================================

The 15 clock nets off their layers are mostly the nets from a clock gate's
output to the first buffer of its subtree. The router reaches the gate's
``GCLK`` pin with a Metal3 jog of 1.4 to 3 um before it climbs to Metal4::

   _00323_: patch on Metal2 at (1011.79, 411.23) to (1012.00, 411.75)
   _00328_: patch on Metal3 at (999.89, 403.52) to (1000.40, 403.72)
   FAIL  dab_branch: 592 clock nets above the leaf level (614 leaf nets)
         on Metal4 and Metal5 apart from the via stacks at pins (15 nets off)

The check counts every Metal1 to Metal3 shape that lies more than 1 um from
a Metal3 to Metal4 via of the same net as off the rule. A first run on an
earlier routing of the partition found 529 such nets, most of them routed
on Metal2 and Metal3 alone. The jogs left now are a question for the routing
of the partition, not of the check.

Bad inputs
----------

Each check failed on its bad input, and each fault target confirms the
expected failure line:

================================ ==================================================== ===========================================
Fault                            Made by                                              Seen
================================ ==================================================== ===========================================
FIFO count without reset         ``tests/faults/reset_x_fifo_count.patch`` on a copy  ``sb_valid is unknown`` in all 32 cycles,
                                 of the register transfer level                       ``RESET X FAIL``
One flop left out of chain 1     ``tests/faults/scan_skip_flop.tcl`` on a copy of the ``chain 1: 2011 flops, pattern out after
                                 partition DEF                                        2010 shifts``
Flop pushed against a neighbour  ``tests/faults/yield_faults.py``, placed partition   1 of 8,552 cells without a free site
Clock port net moved to Metal3   ``tests/faults/yield_faults.py``, routed partition   ``clk: wire on Metal3 at (1242.14, 1.28)
                                                                                      to (1242.34, 40.00)``
Metal5 VDD wire on a reserved    ``tests/faults/yield_faults.py``, placed top         1 shape too near the track at y = 1325.73
track
Eight delay cells at the clock   ``tests/faults/insertion_slow_root.tcl`` on a copy   4,026 clock pins at 6.339 to 6.444 ns,
root                             of the partition's ``4_cts.odb``                     limit 2.2 ns
================================ ==================================================== ===========================================

How the figures are taken
-------------------------

Insertion delay is the late arrival of the rising clock edge at every flop
and macro clock pin, with the 5% derate of the functional constraints, from
the level's clock port at the slow corner. Until a level is routed, the wire
parasitics are estimated from placement. A database whose clock nets still
drive more than 64 loads has no clock tree, and the check refuses it. At the
top, the arrival at each partition clock pin is held to 2.9 ns, and the
partition's own worst arrival is added to it for the total of 5.1 ns.

A clock net is above the leaf level when it drives a clock buffer,
inverter, delay cell, clock gate or clock multiplexer, or a partition's
clock pin. The net that reaches a partition pin counts as a trunk, because
the tree continues inside the partition.

Run r13: final databases
------------------------

With both levels routed, ``make checks``, ``make check-floorplan`` and
``make check-faults`` ran on the partition of run r07 and the top of run
r13, and the flat timing and current density checks read the sign-off runs
of run r13.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         9 control outputs known in reset and in 32 cycles
                                        after it
Scan, both levels          PASS         2 chains of 2,011 flops in the partition, 8 chains
                                        of 2,404 to 2,405 flops at the top, routed DEFs
Padding                    PASS         8,570 cells (partition), 7,280 cells (top)
Clock layers               PASS         592 upper clock nets (partition), 155 (top),
                                        none off Metal4 and Metal5
Reserved tracks            PASS         41,781 Metal5 shapes, 1,580 tracks, routed top
Insertion, tree stage      PASS         partition 1.528 to 1.633 ns, top 2.331 to
                                        2.402 ns with placement parasitics
Floorplan, both levels     PASS         no plain channel beside the banks, chains,
                                        outline, pins, routing layers
Flat timing, slow          PASS         setup +0.447 ns, no violation; insertion
                                        2.373 ns (``u_branch3``) to 2.685 ns (top) for
                                        ``clk_core``, 2.420 to 2.436 ns for ``clk_axi``
Flat timing, fast          PASS         hold +0.044 ns, no violation
Current density            PASS         worst 10.0% of the limit in the partition and
                                        26.5% at the top (Metal1 rails), vias at most
                                        1.9%, TopMetal1 at most 0.4% (top)
========================== ============ ====================================================

The flat timing check reads the partitions' parasitics once for each copy
and finds them on 99.98% of each copy's drivers and on 99.90% of the top's.
It times the port budgets from the mean arrival over all registers, the
partitions' included, where sign-off of the top counts the top's registers
only, so its port figures differ slightly from sign-off's: the worst hold at
the fast corner sits on a bank address (+0.044 ns), against sign-off's
+0.026 ns on a shift path of the top.

The current density check rebuilds each grid segment's width from the
DEF, matches every via record to an array of the net, and takes the
technology LEF's limits as stated per micron of width and per cut. The
partition is fed at its TopMetal1 pins, so its TopMetal1 straps carry almost
no current in sign-off's solution and are not really judged there.

New faults:

================================ ==================================================== ==========================================
Fault                            Made by                                              Seen
================================ ==================================================== ==========================================
Delay cells ahead of a partition ``tests/faults/flat_slow_partition_pin.py`` on a     worst setup slack -1.417 ns,
output                           copy of the partition netlist                        32 violating endpoints
A rail segment at 1 mA, a line   ``tests/faults/current_density_hot_segment.py`` on   one Metal1 segment over the limit
without its current              copies of the partition's currents                   (227%), and an unparsed line
Channel between the east banks   ``tests/faults/plain_channel.py`` on a copy of the   5 empty windows, first at
emptied                          placed top DEF                                       x = 2066.88 um
================================ ==================================================== ==========================================

Flat timing in both modes at every corner
-----------------------------------------

``make check-flat-timing`` now times the top flat in ``func`` and ``shift``
at the slow, typical and fast corners, one timer session each, and judges
setup and hold in all six. It read the sign-off runs of run r13 (the
partition netlist and parasitics of ``dab_branch``, the top's of
``dab_sync``) at commit f814245 with the check of the next commit.

====== ========== ========= ======== ======================================= ==================
Mode   Corner     Setup ns  Hold ns  Worst hold path                         Insertion ns
====== ========== ========= ======== ======================================= ==================
func   slow       +0.447    +0.193   ``address_2[5]`` to ``u_prev2``         2.373 to 2.685,
                                                                             limit 5.1
func   typical    +1.827    +0.087   ``address_2[5]`` to ``u_prev2``         reported only
func   fast       +2.556    +0.044   ``address_2[5]`` to ``u_prev2``         reported only
shift  slow       +0.694    +0.016   ``s_axi_wstrb[0]`` to its register      2.650 to 3.033
shift  typical    +1.857    +0.049   ``s_axi_wstrb[0]`` to its register      1.737 to 1.938
shift  fast       +2.532    +0.027   ``s_axi_araddr[6]`` to its register     1.201 to 1.332
====== ========== ========= ======== ======================================= ==================

Insertion in ``func`` is that of ``clk_core`` (``clk_axi`` lies inside its
range), in ``shift`` that of ``scan_clk``; only the functional clocks at the
slow corner are held to a limit.

All six pass with no violating endpoint. In ``shift`` the worst setup is the
reset pins' 4 ns limit to the synchronizers' first stage, and the worst hold
sits on functional inputs that the shift constraints time against the scan
clock with no input delay. The planted fault of the flat check (delay cells
ahead of a partition output) still fails it.

Antennas with diodes counted per layer
--------------------------------------

The kit's antenna deck takes a net as protected when a diode joins it at any
metal, so wires below the layer where the diode joins pass although they are
etched before it. ``make check-antenna`` writes a stricter copy of the deck
at run time (no net protected as a whole; a layer's cumulative ratio is zero
only where a diode of more than 0.16 um² joins the net at that layer) and
runs it on the top's GDS of run r13, which holds the four partitions
(SHA-256 5288594..., the file that sign-off read in run r13). Commit b877562.

======================== ============ =============================================
Check                    Result       Figures
======================== ============ =============================================
Antennas, ``dab_sync``   PASS         31 rules, no gate over a ratio, 2,144 s
with its partitions
======================== ============ =============================================

Faults (``make check-antenna-fault``), each a single ``sg13g2_inv_1`` of the
kit with a 20 x 20 um Metal2 plate on its input:

============================== ============================================== ================================
Fault                          Made by                                        Seen
============================== ============================================== ================================
No diode                       ``tests/faults/antenna_plate.py``              both gates over Ant.b from
                                                                              Metal2 up, ratio 1,654.7
A diode 30 um away, joined     ``antenna_plate.py``, option                   the same; the kit's own deck
only through Metal3            ``--diode-at-metal3``                          run once on this file, reports
                                                                              nothing
============================== ============================================== ================================

Run r19: release databases
--------------------------

``make signoff`` of run r19 ran every check below on the databases that it
built (commit cea75c4), the flat timing and current density checks on its
sign-off runs.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         control outputs known in reset and after it
Scan, both levels          PASS         2 chains of 2,011 flops in the partition, 8 chains
                                        of 2,404 to 2,405 flops at the top
Padding                    PASS         8,569 cells (partition), 7,278 cells (top)
Clock layers               PASS         594 upper clock nets (partition), 118 (top),
                                        none off Metal4 and Metal5
Reserved tracks            PASS         42,905 Metal5 shapes, 1,580 tracks, routed top
Insertion, tree stage      PASS         partition 1.552 to 1.659 ns, top ``clk_core``
                                        2.539 to 2.664 ns and ``clk_axi`` 2.626 to
                                        2.642 ns, partition clock pins 0.880 ns
Antennas, top with its     PASS         31 rules, no gate over a ratio, 6,365 s beside
partitions                              the sign-off runs
Floorplan, both levels     PASS         channels, chains, outline, pins, routing layers
Current density            PASS         worst 17.2% of the limit in the partition and
                                        12.6% at the top (Metal1 rails), vias at most
                                        1.8%
Abstract of the top        PASS         reserved tracks open, supply straps as pins
========================== ============ ====================================================

====== ========== ========= ======== ================================== ==================
Mode   Corner     Setup ns  Hold ns  Worst hold path                    Insertion ns
====== ========== ========= ======== ================================== ==================
func   slow       +0.399    +0.330   ``scan_in[2]`` to a top scan input 2.501 to 2.951,
                                                                        limit 5.1
func   typical    +1.873    +0.176   ``scan_in[2]`` to a top scan input 1.607 to 1.855
func   fast       +2.629    +0.103   a partition SRAM read enable       1.087 to 1.221
shift  slow       +0.889    +0.200   ``scan_in[0]`` to an AXI register  2.461 to 2.911
shift  typical    +2.012    +0.133   ``scan_in[0]`` to an AXI register  1.581 to 1.829
shift  fast       +2.660    +0.059   reset synchronizer to a register   1.077 to 1.211
                                     of the configuration
====== ========== ========= ======== ================================== ==================

All six pass with no violating endpoint. The worst setup in ``func`` at the
slow corner is the partition's scan output to ``scan_out[5]``, which the
functional constraints time against the soft-bit budget.

Antennas of the partition's own GDS
-----------------------------------

``make check-antenna-LEVEL`` runs the stricter deck on one level's GDS and
writes its report to ``checks/antenna_LEVEL`` in the build folder.
``check-antenna`` stays the top's, and the release run's layout checks run
both levels. The partition's GDS of run r19 (SHA-256 2e74bf4..., copied
from the release build) was checked alone with
``make check-antenna-dab_branch ANTENNA_THREADS=2``. Other work raised the
machine's load from 0.6 at the start to 39 at the end, so the time is not
that of an idle machine. Commit 78a5181.

.. code-block:: text

   Antenna check of dab_branch in .../dab_branch/results/ihp-sg13g2/dab_branch/base/6_final.gds, diodes counted per layer
         running on 2 threads
         31 rules run in 899 s
   ok    Ant.b_Metal2: 0 gates over the rule
   ANTENNA PASS

========================= ============ ===========================================
Check                     Result       Figures
========================= ============ ===========================================
Antennas, ``dab_branch``  PASS         31 rules, no gate over a ratio, 899 s
alone                                  (15 min), 2.1 GB
========================= ============ ===========================================

At the top, a net that ends at a partition pin is judged together with the
top's wires and the diodes placed beside the partition's inputs. Alone, the
partition's own wires and diodes decide it, and every net passes. The
planted faults (``make check-antenna-fault``) still fail both gates from
Metal2 up with the deck's threads pinned.

Hand-off SDC read-back on the layout of run r19
-----------------------------------------------

``make handoff-sdc`` wrote the four hand-off SDC files (commit 68819dd) from
run r19's routed DEF of each level and the hand-off SPEF of all three
corners, copied from run r19's build folder. Each file names one reference
register for each clock and sources nothing. ``make handoff-sdc-readback``
then timed each level in each mode and corner twice on the hand-off netlist
and SPEF, in fresh sessions. The project's constraints give exactly the
figures of run r19's sign-off in all twelve settings.

========== ====== ======= ============ ============ =========== ===========
Level      Mode   Corner  Setup ns,    Setup ns,    Hold ns,    Hold ns,
                          project      hand-off     project     hand-off
========== ====== ======= ============ ============ =========== ===========
dab_branch func   slow    0.7539       0.7539       0.3848      0.3841
dab_branch func   typical 2.7869       2.7853       0.2308      0.2308
dab_branch func   fast    3.3233       3.3241       0.1034      0.1034
dab_branch shift  slow    17.9102      17.9094      0.3848      0.3841
dab_branch shift  typical 18.6347      18.6363      0.2307      0.2307
dab_branch shift  fast    19.0573      19.0581      0.1195      0.1195
dab_sync   func   slow    0.4553       0.4553       0.4027      0.4027
dab_sync   func   typical 1.8775       1.8778       0.2294      0.2294
dab_sync   func   fast    2.6115       2.6125       0.1280      0.1280
dab_sync   shift  slow    0.6670       0.6670       0.2675      0.2675
dab_sync   shift  typical 1.9061       1.9061       0.1569      0.1569
dab_sync   shift  fast    2.6201       2.6226       0.0568      0.0568
========== ====== ======= ============ ============ =========== ===========

All twelve pass. The differences, at most 2.5 ps, sit on port paths, the
reset pins' 4 ns bound among them. Sign-off takes the register nearest the mean
arrival at the corner it times, and the hand-off SDC one register for all
three corners, so their arrivals differ slightly. A first tolerance of 2 ps
failed ``dab_sync`` in ``shift`` at the fast corner (+2.5 ps), and the check
now allows 5 ps.

Fault (``make check-handoff-sdc-fault``):

================================ ==================================================== ==========================================
Fault                            Made by                                              Seen
================================ ==================================================== ==========================================
Hold budget of ``ctl_freq[17]``  ``tests/faults/sdc_budget.py`` on a copy of the      worst hold slack 0.2841 ns against
lowered by 0.1 ns                partition's functional hand-off SDC                  0.3848 ns (-0.1007 ns), slow corner
================================ ==================================================== ==========================================

Read back the same way at the slow corner, release 1.0's functional SDC of
the partition fails five lines. It sources a file, at a machine path
(``/opt/signoff/sdc.tcl``), and leaves ``at_mean_arrival`` defined. Without
the clock tree flag it also leaves the clocks ideal and the budgets counted
from the clock edge, which gives setup 0.7893 ns (+35.4 ps) and hold
0.3723 ns (-12.5 ps).

Not run yet
-----------

- Insertion delay of each level alone with extracted parasitics; the flat
  timing check measures it across the hierarchy instead.

Run r22: release 1.1 candidate
------------------------------

``make signoff`` of run r22 (commit 0bceca3) ran every check below on the
databases that it built, the flat timing, current density and hand-off
checks on its sign-off runs. The partition's databases are those of run r19
byte for byte, and the top's those of run r20's second build.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         control outputs known in reset and after it
Scan, both levels          PASS         2 chains of 2,011 flops in the partition, 8 chains
                                        of 2,404 to 2,405 flops at the top
Yield rules, both levels   PASS         padding, clock layers, 36,527 Metal5 shapes of
                                        the top clear of the 1,580 reserved tracks
Insertion, tree stage      PASS         partition 1.552 to 1.659 ns, top ``clk_core``
                                        2.446 to 2.576 ns and ``clk_axi`` 2.569 to
                                        2.593 ns, partition clock pins 0.787 to 0.793 ns
Antennas, each level's GDS PASS         31 rules, no gate over a ratio, 4 threads:
                                        partition 4,008 s, top with its partitions
                                        5,368 s
Floorplan, both levels     PASS         channels, chains, outline, pins, routing layers
Frequency-loop proofs      PASS         estimate sequencer idle after a start (PDR, cover
                                        reached), CORDIC stop pair equal (k-induction)
Current density            PASS         worst 17.2% of the limit in the partition and
                                        14.4% at the top (Metal1 rails), vias at most
                                        1.9%
Abstract, both levels      PASS         no shape outside the die, supply pins on routed
                                        straps, reserved tracks open
Hand-off                   PASS         30 files, Liberty latency within 0.07% of the
                                        insertion table, 12 SDC read-backs within 1.8 ps
========================== ============ ====================================================

====== ========== ========= ======== ========================================= ==================
Mode   Corner     Setup ns  Hold ns  Worst hold path                           Insertion ns
====== ========== ========= ======== ========================================= ==================
func   slow       +0.498    +0.337   a demodulator register to its scan input  2.452 to 2.889,
                                                                               limit 5.1
func   typical    +1.997    +0.154   demodulator address to ``u_prev0``        1.564 to 1.816
func   fast       +2.673    +0.055   demodulator address to ``u_prev0``        1.052 to 1.169
shift  slow       +0.898    +0.169   ``s_axi_araddr[4]`` to an AXI register    2.426 to 2.899
shift  typical    +2.018    +0.119   ``s_axi_araddr[4]`` to an AXI register    1.560 to 1.812
shift  fast       +2.665    +0.055   configuration load flag to a register's   1.060 to 1.230
                                     scan input
====== ========== ========= ======== ========================================= ==================

Sign-off's own antenna check of the top fails on one net in the same run
(run record r22), which the strict deck above passes. The partition's
abstract states that pin's gate on Metal5 only, so the top's Metal4 piece
has no gate under it while Metal4 is etched, as the deck reads the merged
GDS; sign-off counts the gate on every layer (run records r23 and r24).

Run r24: release 1.1
--------------------

``make signoff`` of run r24 (commit ad62f25) ran every check of run r22
again on the databases that it built, the flat timing, current density and
hand-off checks on its sign-off runs. The partition's databases are those
of run r22 byte for byte, and the top's those of run r23's rebuild.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         control outputs known in reset and after it
Scan, both levels          PASS         2 chains of 2,011 flops in the partition, 8 chains
                                        of 2,404 to 2,405 flops at the top
Yield rules, both levels   PASS         padding, clock layers, 36,498 Metal5 shapes of
                                        the top clear of the 1,580 reserved tracks
Insertion, tree stage      PASS         as in run r22
Antennas, each level's GDS PASS         31 rules, no gate over a ratio, 4 threads:
                                        partition 2,938 s, top with its partitions
                                        4,256 s
Floorplan, both levels     PASS         channels, chains, outline, pins, routing layers
Frequency-loop proofs      PASS         estimate sequencer idle after a start (PDR, cover
                                        reached), CORDIC stop pair equal (k-induction,
                                        437 s)
Current density            PASS         worst 17.2% of the limit in the partition and
                                        14.4% at the top (Metal1 rails)
Abstract, both levels      PASS         no shape outside the die, supply pins on routed
                                        straps, reserved tracks open
Hand-off                   PASS         30 files, Liberty latency within 0.07% of the
                                        insertion table, 12 SDC read-backs within 1.8 ps
Flat timing, six settings  PASS         every worst setup and hold slack as in run r22;
                                        ``scan_clk`` insertion 2.425 to 2.899 ns (slow)
========================== ============ ====================================================

Sign-off's own antenna check of the top passes in the same run (run record
r24).
