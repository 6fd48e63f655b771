Run r19: release 1.0, make signoff from a clean clone
=====================================================

Run r19 is one ``make signoff`` from a clean clone of commit cea75c4 with an
empty build folder, started at 13:41 UTC. It synthesized both levels, laid
them out to GDS and wrote their views from sign-off's parasitics. The
partition's whole sign-off then ran beside the top's layout and the
project's layout checks, the top's whole sign-off followed it, and flat
timing, current density and the hand-off came last. The
whole target took 4 h 24 min and ended without a failed part.

The layout inputs are those of run r18, which the machine's shutdown cut
off, and the flow rebuilt the same databases: every stage figure in the run
table and every sign-off figure of the partition equals run r18's. The
``signoff run --release`` of each level ran beside the whole run of the
same level, in the same clone, so both levels had two sign-off runs at once
for most of the time. Check times below are therefore longer than on an
idle machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

   release:
   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition passes every check, the record check comparing 16 figures
with ``runs/signoff.csv``, and its release run passes as well. The top passes every check but the mutant
score, which stays open as listed in ``signoff/pending`` (24 of 30 caught
against 26, control 15 of 20), and its record check compares 17 figures. Its
release run reads the same score as a failure, since a release run allows
nothing on the pending list.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 321 s      (dab_branch)
   PASS  lvs          11 of 11 items passed, 2615 s     (dab_branch)
   PASS  mutants      2 of 2 items passed, 4661 s       (dab_branch, 27 of 30 and 14 of 20)
   PASS  drc          3 of 3 items passed, 5795 s       (dab_branch)
   PASS  power        3 of 3 items passed, 8522 s       (dab_branch, 7.786 mW)
   PASS  ir           2 of 2 items passed, 8710 s       (dab_branch, VDD 0.097 %, VSS 0.027 %)
   PASS  record       16 of 16 items passed, 0 s        (dab_branch)
   PASS  slack        42 of 42 items passed, 338 s      (dab_sync)
   PASS  power        4 of 4 items passed, 2484 s       (dab_sync, 51.42 mW with the partitions)
   OPEN  mutants      1 of 2 items passed, 2766 s       (dab_sync)
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 2875 s       (dab_sync, VDD 0.050 %, VSS 0.071 %)
   PASS  lvs          11 of 11 items passed, 3066 s     (dab_sync, partitions as black boxes)
   PASS  drc          3 of 3 items passed, 6707 s       (dab_sync)
   PASS  levels       1 of 1 items passed, 0 s          (dab_sync)
   PASS  goals        4 of 4 items passed, 0 s          (dab_sync, outline)
   PASS  record       17 of 17 items passed, 0 s        (dab_sync)

================================ ========================= =========================
Figure                           ``dab_branch``            ``dab_sync``
================================ ========================= =========================
Setup slack, slow corner         +0.754 ns (func)          +0.455 ns (func),
                                                           +0.667 ns (shift)
Hold slack, fast corner          +0.103 ns (func),         +0.128 ns (func),
                                 +0.120 ns (shift)         +0.057 ns (shift)
Clock latency, skew              1.63 ns, 0.19 ns          2.72 ns, 0.18 ns
Static IR drop                   0.097% (VDD), 0.027%      0.050% (VDD), 0.071%
                                 (VSS), fed at its pins    (VSS), fed at 652 and
                                                           666 TopMetal2 crossings
Power (workload, typical)        7.79 mW                   51.42 mW, partitions
                                                           included
Coverage (lines, branches)       98.8%, 99.4%              98.2%, 98.6%
Mutants (all, control)           27 of 30, 14 of 20        24 of 30, 15 of 20
Cell area, cells placed          592,382 um², 39,060       463,586 um², 31,766
================================ ========================= =========================

Worst paths
-----------

The worst setup and hold path of each level in each mode at the slow and
fast corners, from the sign-off timing reports of this run. The clock
figure is the capture clock's arrival against the launch clock's (less the
period for setup), so a negative figure takes time from a setup path and a
positive one takes it from a hold path. A path without it starts or ends
at a port, where the port budget sets the slack.

.. Generated by scripts/path_excerpts.py from the sign-off runs' timing reports.

========== ===== ====== ===== ========== ================================================ =============================================== ========================================================================================
Level      Mode  Corner Check Slack (ns) Start                                            End                                             What sets it
========== ===== ====== ===== ========== ================================================ =============================================== ========================================================================================
dab_branch func  slow   setup +0.754     u_engine.first_index[1]$_DFFE_PP_                u_engine.u_first.twiddle_im[15]$_DFFE_PP_       clock -0.106 ns capture against launch, 31 cells after the start, library setup 0.327 ns
dab_branch func  slow   hold  +0.385     ctl_freq[17]                                     u_pins.freq[17]$_DFF_PN0_                       clock +0.215 ns capture against launch, 3 cells after the start, library hold 0.222 ns
dab_branch func  fast   setup +3.323     u_pins.wc_im[6]$_DFFE_PN0P_                      wc_im[6]                                        clock -0.047 ns capture against launch, 2 cells after the start
dab_branch func  fast   hold  +0.103     u_prs.bank_write$_DFF_PN0_                       u_sym0.u_macro                                  clock +0.127 ns capture against launch, 5 cells after the start, library hold 0.183 ns
dab_branch shift slow   setup +17.910    u_pins.wc_im[6]$_DFFE_PN0P_                      wc_im[6]                                        clock -0.057 ns capture against launch, 2 cells after the start
dab_branch shift slow   hold  +0.385     ctl_freq[17]                                     u_pins.freq[17]$_DFF_PN0_                       clock +0.215 ns capture against launch, 3 cells after the start, library hold 0.222 ns
dab_branch shift fast   setup +19.057    u_pins.wc_im[6]$_DFFE_PN0P_                      wc_im[6]                                        clock -0.047 ns capture against launch, 2 cells after the start
dab_branch shift fast   hold  +0.119     u_engine.u_first.keep1_re[9]$_DFFE_PP_           u_sym0.rdata[61]$_DFF_P_                        clock +0.122 ns capture against launch, 1 cell after the start, library hold 0.101 ns
dab_sync   func  slow   setup +0.455     u_demodulator.u_prev0.u_macro                    u_demodulator.u_prev0.rdata[12]$_DFF_P_         clock -0.213 ns capture against launch, 2 cells after the start, library setup 0.484 ns
dab_sync   func  slow   hold  +0.403     u_alignment.u_freq_loop.operand_y[6]$_DFFE_PP0P_ u_fourth_power.z4_im[9]$_DFFE_PP0P_             clock +0.360 ns capture against launch, 1 cell after the start, library hold 0.254 ns
dab_sync   func  fast   setup +2.611     rst_core_n                                       u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.130 ns
dab_sync   func  fast   hold  +0.128     u_combiner.sum_im[11]$_DFF_PP0_                  u_demodulator.u_prev1.u_macro                   clock +0.111 ns capture against launch, 4 cells after the start, library hold 0.265 ns
dab_sync   shift slow   setup +0.667     rst_core_n                                       u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.334 ns
dab_sync   shift slow   hold  +0.268     u_clock_reset.u_core_sync.u_sync.q$_DFF_P_       u_config_regs.clear_bits[3]$_DFFE_PP0P_         clock +0.358 ns capture against launch, 2 cells after the start, library hold 0.219 ns
dab_sync   shift fast   setup +2.620     rst_core_n                                       u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.130 ns
dab_sync   shift fast   hold  +0.057     u_clock_reset.u_core_sync.u_sync.q$_DFF_P_       u_config_regs.clear_bits[3]$_DFFE_PP0P_         clock +0.170 ns capture against launch, 2 cells after the start, library hold 0.090 ns
========== ===== ====== ===== ========== ================================================ =============================================== ========================================================================================

The top's setup is set by the read of a previous-symbol bank
(``u_prev0``), whose data come out of the SRAM late against an early
capture clock, and the partition's by the first butterfly stage's twiddle
index. Hold at the fast corner is set at the SRAM inputs in ``func`` and at
scan hops between the core reset synchronizer and the AXI configuration
registers in ``shift``, whose clocks come through different trees. In
``shift`` the worst setup of the top is the reset pin's 4 ns limit to its
synchronizer.

Project checks
--------------

Every project check of ``make signoff`` passed on the databases of this
run. The figures are in the project checks' record (section Run r19).

============================ ============================================
Check                        Result
============================ ============================================
Reset X, scan shift (both    PASS
levels), yield rules (both
levels), insertion (both
levels), antennas, floorplan
Flat timing, six settings    PASS, setup +0.399 ns (func, slow), hold
                             +0.059 ns (shift, fast)
Current density, both levels PASS, worst 17.2% of the limit
============================ ============================================

Hand-off
--------

``make handoff`` gathered 30 files (14 of the partition, 15 of the top and
the insertion table) and wrote the manifest. The pin order matches the
committed table in the integration notes, the abstract check passed, and
each Liberty view read back in a fresh session a corner: every clock pin's
latency lies within 0.05% of the insertion table, and the top's LEF pins
match the pin order.

.. code-block:: text

   MANIFEST DONE: 30 files in /var/cache/final/build/handoff/manifest.csv
   HANDOFF PASS: dab_branch at slow_1p08V_125C
   HANDOFF PASS: dab_sync at slow_1p08V_125C
   ok    clk_core min latency 2.2599 ns in the view, 2.2591 ns in the table (+0.04%, at most 1.0% either way)
   ok    clk_core max latency 2.6869 ns in the view, 2.6868 ns in the table (+0.00%, at most 1.0% either way)

The release notes list every view with its size and checksum.

Long regression
---------------

``make regress`` ran twice in clean clones, on commit 17ad5d0 beside the
end of this run (245 s) and on commit 4c107cf beside a CI trial (307 s). The
RTL, testbench, model and regression rules of both commits equal those of
the release, and every run passed both times. The times below are those on
commit 4c107cf.

======================= ====== ====================== ====== ========
Run                     Kind   Simulated              Result Time (s)
======================= ====== ====================== ====== ========
``window_move``         RTL    12,149,124 cycles      PASS   173.2
``gi_branch3``          RTL    690,468 cycles         PASS   13.1
``window_move_vectors`` model                         PASS   18.8
``pull_in_doppler``     model                         PASS   50.2
``pull_in_gi150``       model                         PASS   16.6
``pull_in_plus60``      model                         PASS   26.1
``pull_in_minus90``     model                         PASS   30.6
======================= ====== ====================== ====== ========

Trials of ``.ci/run`` from clean clones with an empty home passed in
17 min 39 s on commit 17ad5d0, beside the two sign-off runs of the top, and
in 14 min 49 s on commit 4c107cf, beside the long regression.

Layout figures
--------------

The run table holds each stage's figures from the flow's own report. The
top's global route ends with no overflow in its final congestion report.
The partition's final congestion report counts 26 tracks over the adjusted
capacity, on edges that all have free tracks, and detailed routing of both
levels ends with no violation.

The partition's global-route log gives the overflow by layer:

.. code-block:: text

   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           78720         37050           47.07%             0 /  1 / 11
   Metal3          143858         66353           46.12%             2 /  0 / 10
   Metal4          189948         72088           37.95%             0 /  1 /  1
   Metal5          298691         78954           26.43%             1 /  0 /  4

Its congestion report places the 25 edges (7.2 um gcells, partition
coordinates):

=============================================== ===== ====== ====================
Region                                          Edges Tracks Direction
                                                      over
=============================================== ===== ====== ====================
South-east corner of ``u_weights``, at its pin  6     6      3 horizontal,
edge (x = 778 to 821, y = 252 to 281 um)                     3 vertical
East of the north-east corner of ``u_sym1``     8     9      1 horizontal (2
(x = 785 to 850, y = 655 to 677 um)                          tracks), 7 vertical
North of the pin edge of ``u_sym1`` (x = 626    4     4      horizontal
to 634, y = 677 to 727 um)
Logic east of the centre (x = 1,174 to 1,181,   4     4      3 horizontal,
y = 454 to 490 um)                                           1 vertical
Signal pins on the south edge (x = 1,102 to     3     3      2 horizontal,
1,109, y = 0 to 22 um)                                       1 vertical
=============================================== ===== ====== ====================

Horizontal edges are routed on Metal3 and Metal5, vertical ones on Metal2
and Metal4. Metal2 and Metal3 carry 21 of the 26 tracks. Their layer adjustments of 0.65 and 0.5
leave 33% and 48% of their tracks to global routing, and each edge over
capacity still has free tracks of the real grid, one edge short by two and
the rest by one. The repairs after global routing rerouted some nets, and
the last incremental route of the stage left 18 tracks over, at the two
SRAMs and the south-edge pins. Detailed routing uses every track: its violations fell from 338
after the first iteration to none after the fourth, it ends with
``Number of violations = 0`` and an empty DRC report, and sign-off's DRC of
the partition passes.

The flow's logs count the hold buffers of each repair (``RSZ-0032``). The
repair in placement runs without a hold margin, and those after the tree and
after global routing with 0.15 ns:

================ ========== ========== ============== =====================
Level            Placement  Tree       Global route   Tree and global route
================ ========== ========== ============== =====================
``dab_branch``   135        642        441            1,083
``dab_sync``     25         289        74             363
================ ========== ========== ============== =====================

Drop of each partition as the top feeds it
------------------------------------------

The partition's ir check feeds it with ideal supplies at its 52 VDD and 54
VSS TopMetal1 pin shapes. Its worst drop is 1.165 mV on VDD and 0.320 mV on
VSS (0.097% and 0.027% of 1.2 V). The top's ir check loads each partition
with the partition's own 7.79 mW and joins its pin shapes at one terminal
node, whose voltage the top's instance voltage reports (``VDD.voltage.csv``
and ``VSS.voltage.csv`` of the top's ir check) give in the row of each
partition instance:

.. code-block:: text

   u_branch0,VDD,Metal1,636.4500,2092.4070,1.199978
   u_branch1,VDD,Metal1,2016.0290,2092.4070,1.199980
   u_branch2,VDD,Metal1,636.4500,561.1520,1.199994
   u_branch3,VDD,Metal1,2016.0290,561.1520,1.199994
   u_branch0,VSS,Metal1,633.1200,2082.7800,0.000021
   u_branch1,VSS,Metal1,2019.3600,2082.7800,0.000020
   u_branch2,VSS,Metal1,633.1200,570.7800,0.000014
   u_branch3,VSS,Metal1,2019.3600,570.7800,0.000014

The top's drop at the terminal added to the partition's worst drop gives:

============= ============ ============ ============ ============
Instance      VDD at the   VDD in all   VSS at the   VSS in all
              terminal
============= ============ ============ ============ ============
``u_branch0`` 0.022 mV     1.187 mV     0.021 mV     0.341 mV
                           (0.099%)                  (0.028%)
``u_branch1`` 0.020 mV     1.185 mV     0.020 mV     0.340 mV
                           (0.099%)                  (0.028%)
``u_branch2`` 0.006 mV     1.171 mV     0.014 mV     0.334 mV
                           (0.098%)                  (0.028%)
``u_branch3`` 0.006 mV     1.171 mV     0.014 mV     0.334 mV
                           (0.098%)                  (0.028%)
============= ============ ============ ============ ============

The reports give voltages to 1 uV. The terminal node stands for all pin
shapes of a partition at once, so the sum leaves out how the top's drop
varies from one strap of the partition to the next. The top's worst drop
anywhere on each net (0.600 mV on VDD, 0.847 mV on VSS) bounds that, and
the sum with it stays at 1.765 mV (0.147%) and 1.167 mV (0.097%). No single
analysis of the top's grid with the partitions' grids inside it was run.

Not run or not checked
----------------------

- The bench's runs were not timed on an idle machine in this run. Sign-off
  ran them beside other runs, and their times stay those of run r15.
- No chip router was run over the top's abstract.
- Scan capture was not timed, and no test patterns were generated.
- The strict antenna check read the top's GDS only, which holds the
  partitions. The partition's GDS of this run was checked alone after the
  run and passes (Project checks: first runs, section Antennas of the
  partition's own GDS).
