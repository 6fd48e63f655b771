Run r22: release 1.1, make signoff from a clean clone
=====================================================

Run r22 is one ``make signoff`` from a clean clone of commit 0bceca3 with an
empty build folder, started at 22:10 UTC. It synthesized both levels, laid
them out to GDS and wrote their views from sign-off's parasitics. The
partition's whole sign-off then ran beside the top's layout and the
project's layout checks, the top's whole sign-off followed it, and flat
timing, current density and the hand-off came last. The whole target took
3 h 23 min and ended with make's exit status 2, because the top's sign-off
ended in SIGNOFF FAIL.

Since run r19 the top's rows were taken off the die edges (run r20), the
full-scale case was added to the bench (run r21), each level's hand-off SDC
became plain SDC with a read-back against the project's constraints, the
partition's own GDS got its antenna check, the frequency loop got its two
proofs (``check-estimate-start`` and ``check-cordic-stop``), and the
abstract check was extended to shapes outside the die and supply pins off
the straps. Every results database of the partition is byte for byte equal
to run r19's, and every one of the top to the second build of run r20.

The ``signoff run --release`` of each level ran beside the whole run of the
same level, in the same clone: the partition's from 22:17:56 to 00:03:38,
the top's from 00:06:44 to 00:51:08. A CI trial and the long regression ran
beside them as well, so check times below are longer than on an idle
machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 29 passed; failed: antenna; open: mutants; not applicable: frozen, rebuilt, faults

   release:
   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 29 passed; failed: mutants, antenna; not applicable: frozen, rebuilt, faults

The partition passes every check, the record check comparing 16 figures
with ``runs/signoff.csv``, and its release run passes as well. Every
sign-off figure of the partition equals run r19's. The top fails the
antenna check on one net, and its mutant score stays open as listed in
``signoff/pending`` (25 of 30 caught against 26, control 15 of 20). Its
release run fails both, since a release run allows nothing on the pending
list. The top is therefore not signed off, and release 1.1 is not released.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 434 s      (dab_branch)
   PASS  lvs          11 of 11 items passed, 3015 s     (dab_branch)
   PASS  mutants      2 of 2 items passed, 4991 s       (dab_branch, 27 of 30 and 14 of 20)
   PASS  drc          3 of 3 items passed, 5681 s       (dab_branch)
   PASS  power        3 of 3 items passed, 6390 s       (dab_branch, 7.786 mW)
   PASS  ir           2 of 2 items passed, 6516 s       (dab_branch, VDD 0.097 %, VSS 0.027 %)
   PASS  record       16 of 16 items passed, 0 s        (dab_branch)
   FAIL  antenna      0 of 1 items passed, 70 s         (dab_sync)
           fail nets: 1 nets break an antenna rule: net7263 on Metal4 at u_branch3/ctl_freq[6] (ratio 232.89, at most 200.00)
   PASS  slack        42 of 42 items passed, 221 s      (dab_sync)
   PASS  power        4 of 4 items passed, 1970 s       (dab_sync, 51.48 mW with the partitions)
   OPEN  mutants      1 of 2 items passed, 2237 s       (dab_sync)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 2314 s       (dab_sync, VDD 0.048 %, VSS 0.071 %)
   PASS  lvs          11 of 11 items passed, 2498 s     (dab_sync, partitions as black boxes)
   PASS  drc          3 of 3 items passed, 4875 s       (dab_sync)
   PASS  levels       1 of 1 items passed, 0 s          (dab_sync)
   PASS  goals        4 of 4 items passed, 0 s          (dab_sync, outline)
   PASS  record       17 of 17 items passed, 0 s        (dab_sync)

The top's figures below are those of the layout of run r20, now under a
whole sign-off run:

================================ ================== ================== ==================
Figure                           ``dab_branch``,    ``dab_sync``,      ``dab_sync``,
                                 r19 and r22        r19                r22
================================ ================== ================== ==================
Setup slack, slow corner         +0.754 ns (func)   +0.455 ns (func),  +0.498 ns (func),
                                                    +0.667 ns (shift)  +0.697 ns (shift)
Hold slack, fast corner          +0.103 ns (func),  +0.128 ns (func),  +0.058 ns (func),
                                 +0.120 ns (shift)  +0.057 ns (shift)  +0.053 ns (shift)
Clock latency, skew              1.63 ns, 0.19 ns   2.72 ns, 0.18 ns   2.64 ns, 0.25 ns
Static IR drop (VDD, VSS)        0.097%, 0.027%     0.050%, 0.071%     0.048%, 0.071%
Power (workload, typical)        7.79 mW            51.42 mW           51.48 mW
Coverage (lines, branches)       98.8%, 99.4%       98.2%, 98.6%       98.2%, 98.6%
Mutants (all, control)           27 of 30,          24 of 30,          25 of 30,
                                 14 of 20           15 of 20           15 of 20
Antenna                          pass               pass               1 net over
Cell area                        592,382 um²        463,586 um²        464,673 um²
Cells placed                     39,060             31,766             31,816
================================ ================== ================== ==================

The top's power includes each partition at its own 7.786 mW.

Antenna miss of the top
-----------------------

Sign-off's antenna check finds one net of the top over its ratio. Net
``net7263`` drives ``ctl_freq[6]`` of ``u_branch1`` and ``u_branch3``, and
the Metal4 piece at the pin of ``u_branch3`` exceeds the cumulative area
ratio (``signoff/dab_sync/antenna/antenna.rpt``):

.. code-block:: text

     Pin:   u_branch3/ctl_freq[6] (dab_branch)
       Layer: Metal4
         Partial area ratio:  232.89
         Cumulative area ratio:  232.89
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0001] Found 1 pin violations.

The flow placed a diode for the pin, ``antenna_u_branch3_ctl_freq_6_``, at
(1536.0, 1149.12) um beside it. As far as is known, the pin's Metal4 piece
reaches that diode only through Metal5, so the diode does not protect the
piece while Metal4 is etched. The router's own antenna check passed the
same layout (``[INFO ANT-0002] Found 0 net violations.`` in the route log),
so its repair added nothing for this net. Run r19's layout passed this
check. The route to the pin changed with the top's new placement in run
r20, which ran no antenna check of the top.

After the run the miss was added to ``signoff/pending`` with its figure and
cause. A sign-off run of the antenna check alone on this layout then reads
OPEN. A release run still fails it. Run r23 then fixed the cause in the
top's flow, and the row left the pending list again.

The layout was recorded again in ``runs/signoff.csv`` by sign-off runs with
``--record`` of the top's slack and of its placement, routing and power on
this layout: setup +0.498 ns, hold +0.053 ns, cell area 464,673 um², core
area 7.016 mm² and wire length 2.282 m. The power check of a run
without the partitions' own runs counts the partitions at their Liberty
figures only and gave 20.33 mW, so the recorded power stays at 51.42 mW.
The whole run gives 51.48 mW, within the record check's margin of 1.03 mW.

Worst paths
-----------

The worst setup and hold path of each level in each mode at the slow and
fast corners, from the sign-off timing reports of this run. The clock
figure is the capture clock's arrival against the launch clock's (less the
period for setup), so a negative figure takes time from a setup path and a
positive one takes it from a hold path. A path without it starts or ends
at a port, where the port budget sets the slack.

.. Generated by scripts/path_excerpts.py from the sign-off runs' timing reports.

========== ===== ====== ===== ========== ========================================== =============================================== ========================================================================================
Level      Mode  Corner Check Slack (ns) Start                                      End                                             What sets it
========== ===== ====== ===== ========== ========================================== =============================================== ========================================================================================
dab_branch func  slow   setup +0.754     u_engine.first_index[1]$_DFFE_PP_          u_engine.u_first.twiddle_im[15]$_DFFE_PP_       clock -0.106 ns capture against launch, 31 cells after the start, library setup 0.327 ns
dab_branch func  slow   hold  +0.385     ctl_freq[17]                               u_pins.freq[17]$_DFF_PN0_                       clock +0.215 ns capture against launch, 3 cells after the start, library hold 0.222 ns
dab_branch func  fast   setup +3.323     u_pins.wc_im[6]$_DFFE_PN0P_                wc_im[6]                                        clock -0.047 ns capture against launch, 2 cells after the start
dab_branch func  fast   hold  +0.103     u_prs.bank_write$_DFF_PN0_                 u_sym0.u_macro                                  clock +0.127 ns capture against launch, 5 cells after the start, library hold 0.183 ns
dab_branch shift slow   setup +17.910    u_pins.wc_im[6]$_DFFE_PN0P_                wc_im[6]                                        clock -0.057 ns capture against launch, 2 cells after the start
dab_branch shift slow   hold  +0.385     ctl_freq[17]                               u_pins.freq[17]$_DFF_PN0_                       clock +0.215 ns capture against launch, 3 cells after the start, library hold 0.222 ns
dab_branch shift fast   setup +19.057    u_pins.wc_im[6]$_DFFE_PN0P_                wc_im[6]                                        clock -0.047 ns capture against launch, 2 cells after the start
dab_branch shift fast   hold  +0.119     u_engine.u_first.keep1_re[9]$_DFFE_PP_     u_sym0.rdata[61]$_DFF_P_                        clock +0.122 ns capture against launch, 1 cell after the start, library hold 0.101 ns
dab_sync   func  slow   setup +0.498     u_demodulator.u_prev0.u_macro              u_demodulator.u_prev0.rdata[12]$_DFF_P_         clock -0.251 ns capture against launch, 2 cells after the start, library setup 0.462 ns
dab_sync   func  slow   hold  +0.337     u_demodulator.next_position[1]$_DFFE_PP0P_ u_demodulator.limit[1]$_DFFE_PP0P_              clock +0.359 ns capture against launch, 1 cell after the start, library hold 0.226 ns
dab_sync   func  fast   setup +2.628     rst_core_n                                 u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.130 ns
dab_sync   func  fast   hold  +0.058     u_demodulator.address_2[0]$_DFF_PP0_       u_demodulator.u_prev0.u_macro                   clock +0.151 ns capture against launch, 5 cells after the start, library hold 0.315 ns
dab_sync   shift slow   setup +0.697     rst_core_n                                 u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.337 ns
dab_sync   shift slow   hold  +0.247     u_config_regs.load_pending$_DFF_PP1_       u_config_regs.commit_freq[2]$_DFFE_PP0P_        clock +0.412 ns capture against launch, 2 cells after the start, library hold 0.223 ns
dab_sync   shift fast   setup +2.618     rst_core_n                                 u_clock_reset.u_core_sync.u_sync.stage1$_DFF_P_ a port at its budget, 1 cell after the start, library setup 0.130 ns
dab_sync   shift fast   hold  +0.053     u_config_regs.load_pending$_DFF_PP1_       u_config_regs.commit_freq[2]$_DFFE_PP0P_        clock +0.186 ns capture against launch, 2 cells after the start, library hold 0.091 ns
========== ===== ====== ===== ========== ========================================== =============================================== ========================================================================================

The partition's paths are those of run r19. The top's setup is still set by
the read of a previous-symbol bank (``u_prev0``), whose data come out of
the SRAM late against a capture clock 0.251 ns early. Hold at the fast
corner is set in ``func`` at an address input of the same SRAM, and in
``shift`` at a scan hop between two registers of the AXI configuration
block, whose clocks arrive 0.186 ns apart. In ``shift`` the worst setup of
the top is the reset pin's 4 ns limit to its synchronizer.

Project checks
--------------

Every project check of ``make signoff`` passed on the databases of this
run:

============================ ============================================
Check                        Result
============================ ============================================
Reset X, scan shift (both    PASS, 2 chains of 2,011 flops in the
levels)                      partition, 8 chains of 2,404 to 2,405 in
                             the top
Yield rules, insertion,      PASS
floorplan (both levels)
Antennas of each level's     PASS, strict deck, 31 rules with no gate
own GDS                      over a rule, 4 threads: partition 4,008 s,
                             top 5,368 s
``check-estimate-start``     PASS, proved (and its cover reached)
``check-cordic-stop``        PASS, proved by k-induction in 851 s
Flat timing, six settings    PASS, setup +0.498 ns (func, slow), hold
                             +0.055 ns (func and shift, fast)
Current density, both levels PASS, worst 17.2% of the limit (partition),
                             14.4% (top)
============================ ============================================

Note that the strict antenna deck passes the top's GDS, which holds the
partitions, while sign-off's antenna check fails net ``net7263`` of the
same layout. Why the two checks differ on this net was not looked into.

Hand-off
--------

``make handoff`` gathered 30 files (14 of the partition, 15 of the top and
the insertion table) and wrote the manifest. The abstract check passed
with its new checks: no shape of either level's GDS or LEF lies outside
the die, and the top's 40 VDD and 37 VSS pin shapes lie on the routed
TopMetal1 straps. Each Liberty view read back in a fresh session a corner
(six read-backs), every clock pin's latency lies within 0.07% of the
insertion table, and the top's 240 LEF pins match the pin-order file. The
partition keeps no pin-order file, so its pins were not compared.

.. code-block:: text

   MANIFEST DONE: 30 files in /var/cache/rel11/build/handoff/manifest.csv
   ok    dab_sync: every shape of dab_sync.gds lies within the die, 2652.48 x 2653.56 um, extent (0,0;2652.48,2653.56) (0 outside)
   ABSTRACT PASS
   HANDOFF PASS: dab_branch at slow_1p08V_125C
   HANDOFF PASS: dab_sync at slow_1p08V_125C
   ok    clk_core min latency 2.1929 ns in the view, 2.1921 ns in the table (+0.04%, at most 1.0% either way)
   ok    clk_core max latency 2.6082 ns in the view, 2.6082 ns in the table (+0.00%, at most 1.0% either way)

The hand-off SDC of each level was read back in each of the two modes at
each of the three corners (12 read-backs, ``handoff_work/``). Each reads no
other file, names no machine path and defines no procedure of the
project, and its worst setup and hold slack lie within 0.005 ns of those
with the project's constraints. The largest difference was 0.0018 ns:

.. code-block:: text

   ok    worst setup slack 2.6263 ns with the hand-off SDC, 2.6281 ns with the project's constraints (-0.0018 ns, at most 0.005 ns either way)

The hand-off of this run holds these files (the release notes keep those
of release 1.0):

.. include:: r22_views.rst

Bench times
-----------

After the run the bench runs of each level's sign-off were timed one at a
time by ``scripts/time_bench.py``, with the other work on the machine paused
and a load average of 0.49 at the start:

===================== ========== ========== ===========
Run                   Simulated  Top (s)    Partition (s)
===================== ========== ========== ===========
``workload``          13 ms      11.97      12.71
``sink`` (seed 3)     13 ms      12.39      13.40
``axi_regs``          62 us      0.15       0.11
``prs_freq``          2 ms       2.99
``full_scale``        6 ms       5.19
``scan_mode``         2 us       0.05
``readout_limit``     3 ms                  3.33
In all                           32.74      29.55
===================== ========== ========== ===========

The top's 6 runs take 32.74 s and the partition's 4 runs 29.55 s.

Long regression
---------------

``make regress`` ran in a clean clone of commit 20ecb1a, beside the
sign-off runs, and passed all 8 runs in 155 s. Its RTL, testbench,
constraints and flow equal those of commit 0bceca3. It adds the
``full_scale_data`` case of run r21 with its case generator and model
test.

======================= ====== ====================== ====== ========
Run                     Kind   Simulated              Result Time (s)
======================= ====== ====================== ====== ========
``window_move``         RTL    12,149,124 cycles      PASS   86.8
``gi_branch3``          RTL    690,468 cycles         PASS   4.8
``full_scale_data``     RTL    545,028 cycles         PASS   3.9
``window_move_vectors`` model                         PASS   9.7
``pull_in_doppler``     model                         PASS   21.1
``pull_in_gi150``       model                         PASS   8.8
``pull_in_plus60``      model                         PASS   11.6
``pull_in_minus90``     model                         PASS   10.2
======================= ====== ====================== ====== ========

A trial of ``.ci/run`` from a clean clone of commit 0bceca3 with an empty
home passed in 27 min 46 s (1,666 s), beside the release run of the
partition. A second trial, of commit 4be26a1 after the run, passed in
16 min 11 s (971 s) beside the layout work of the next fix. The commits
after it change documents alone.

Layout figures
--------------

The run table holds each stage's figures from ``make report-LEVEL-STAGE``
on the databases of this run. Every figure of the partition equals run
r19's, and every figure of the top equals the second build of run r20. The
partition's final congestion report is that of run r19 (26 tracks over the
adjusted capacity, all on edges with free tracks), the top's global route
ends with no overflow, and detailed routing of both levels ends with no
violation.

========= ============== ============== ============== ============== =========== ===========
Stage     Setup worst,   Setup worst,   Hold worst,    Hold worst,    Cell area,  Cell area,
          partition (ns) top (ns)       partition (ns) top (ns)       partition   top (um²)
                                                                      (um²)
========= ============== ============== ============== ============== =========== ===========
3_place   +0.909         +0.631         +0.042         +0.059         569,460     436,521
4_cts     +0.835         +0.522         +0.140         +0.150         587,298     449,077
5_1_grt   +0.801         +0.592         +0.148         +0.124         592,349     456,372
6_final   +0.808         +0.626         +0.139         +0.077         592,349     456,372
========= ============== ============== ============== ============== =========== ===========

The flow's logs count the hold buffers of each repair (``RSZ-0032``):

================ ========== ========== ============== =====================
Level            Placement  Tree       Global route   Tree and global route
================ ========== ========== ============== =====================
``dab_branch``   135        642        441            1,083
``dab_sync``     29         326        58             384
================ ========== ========== ============== =====================

Drop of each partition as the top feeds it
------------------------------------------

The partition's ir check gives its worst drop as 1.165 mV on VDD and
0.320 mV on VSS, as in run r19. The top's instance voltage reports give
the terminal node of each partition:

.. code-block:: text

   u_branch0,VDD,Metal1,636.4500,2092.4070,1.199979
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
``u_branch0`` 0.021 mV     1.186 mV     0.021 mV     0.341 mV
                           (0.099%)                  (0.028%)
``u_branch1`` 0.020 mV     1.185 mV     0.020 mV     0.340 mV
                           (0.099%)                  (0.028%)
``u_branch2`` 0.006 mV     1.171 mV     0.014 mV     0.334 mV
                           (0.098%)                  (0.028%)
``u_branch3`` 0.006 mV     1.171 mV     0.014 mV     0.334 mV
                           (0.098%)                  (0.028%)
============= ============ ============ ============ ============

The top's worst drop anywhere on each net (0.574 mV on VDD, 0.847 mV on
VSS) bounds how the drop varies along a partition's straps, and the sum
with it stays at 1.739 mV (0.145%) and 1.167 mV (0.097%). No single
analysis of the top's grid with the partitions' grids inside it was run.

Not run or not checked
----------------------

- The antenna miss of the top was not fixed in this run. The top is not
  signed off, so release 1.1 was not released from this run. Run r23 then
  fixed the cause in the top's flow, and run r24 is the release run that
  followed.
- The cause of the miss is known only as far as given above. Why the
  router's antenna check and the strict antenna deck pass the net that
  sign-off's check fails was not looked into in this run; run records r23
  and r24 give the reason, read from the partition's abstract.
- The checks ran beside each other, with two sign-off runs of a level at
  once, the CI trial and the long regression, so their times are long.
- The long regression ran on commit 20ecb1a, not on the release commit
  0bceca3. The two differ in the regression's cases and the model, not in
  the RTL, testbench, constraints or flow.
- No chip router was run over the top's abstract.
- Scan capture was not timed, and no test patterns were generated.
