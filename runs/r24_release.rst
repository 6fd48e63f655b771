Run r24: release 1.1, make signoff from a clean clone
=====================================================

Run r24 is one ``make signoff`` from a clean clone of commit ad62f25 with an
empty build folder, started at 03:04:51 UTC. It synthesized both levels,
laid them out to GDS and wrote their views from sign-off's parasitics. The
partition's whole sign-off then ran beside the top's layout and the
project's layout checks, the top's whole sign-off followed it, and flat
timing, current density and the hand-off came last. The whole target ended
at 05:59:52 UTC, after 2 h 55 min, with make's exit status 0.

Since run r22 the top's global-route stage gives each partition pin a gate
area on every layer, so that the router's antenna repair reads partition
pins as sign-off does (run r23). Every results database of the partition is
byte for byte equal to run r22's, and so to run r19's. The top's databases
from global routing on are byte for byte those of run r23's rebuild
(``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb`` and ``6_final.def``),
and its placement and clock tree are those of run r22.

The ``signoff run --release`` of each level ran beside the whole run of the
same level, in the same clone: the partition's from 03:09:31 to 04:39:00,
the top's from 04:37:55 to 05:21:46. A CI trial ran beside the partition's
runs, so check times below are longer than on an idle machine.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

   release:
   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition passes every check, the record check comparing 16 figures
with ``runs/signoff.csv``, and its release run passes as well. The top
passes every check but the mutant score, antenna, DRC and LVS among them.
The mutant score stays open as listed in ``signoff/pending`` (25 of 30
caught against 26, control 15 of 20), and the release run, which allows
nothing on the pending list, fails on that item alone.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 102 s    (dab_branch)
   PASS  slack        36 of 36 items passed, 183 s  (dab_branch)
   PASS  lvs          11 of 11 items passed, 3179 s (dab_branch)
   PASS  mutants      2 of 2 items passed, 3438 s   (dab_branch, 27 of 30 and 14 of 20)
   PASS  drc          3 of 3 items passed, 4186 s   (dab_branch)
   PASS  power        3 of 3 items passed, 5188 s   (dab_branch, 7.786 mW)
   PASS  ir           2 of 2 items passed, 5298 s   (dab_branch, VDD 0.097 %, VSS 0.027 %)
   PASS  record       16 of 16 items passed, 0 s    (dab_branch)
   PASS  antenna      1 of 1 items passed, 62 s     (dab_sync)
   PASS  slack        42 of 42 items passed, 215 s  (dab_sync)
   PASS  routing      6 of 6 items passed, 761 s    (dab_sync)
   PASS  power        4 of 4 items passed, 1881 s   (dab_sync, 51.48 mW with the partitions)
   OPEN  mutants      1 of 2 items passed, 2212 s   (dab_sync)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 2264 s   (dab_sync, VDD 0.048 %, VSS 0.071 %)
   PASS  lvs          11 of 11 items passed, 2448 s (dab_sync, partitions as black boxes)
   PASS  drc          3 of 3 items passed, 4596 s   (dab_sync)
   PASS  levels       1 of 1 items passed, 0 s      (dab_sync)
   PASS  goals        4 of 4 items passed, 0 s      (dab_sync, outline)
   PASS  record       17 of 17 items passed, 0 s    (dab_sync)

The top's release run passed DRC in 2,622 s and every other check but the
mutant score in the same way.

================================ ================== ================== ==================
Figure                           ``dab_branch``,    ``dab_sync``,      ``dab_sync``,
                                 r22 and r24        r22                r24
================================ ================== ================== ==================
Setup slack, slow corner         +0.754 ns (func)   +0.498 ns (func),  +0.498 ns (func),
                                                    +0.697 ns (shift)  +0.697 ns (shift)
Hold slack, fast corner          +0.103 ns (func),  +0.058 ns (func),  +0.058 ns (func),
                                 +0.120 ns (shift)  +0.053 ns (shift)  +0.053 ns (shift)
Clock latency, skew              1.63 ns, 0.19 ns   2.64 ns, 0.25 ns   2.64 ns, 0.25 ns
Static IR drop (VDD, VSS)        0.097%, 0.027%     0.048%, 0.071%     0.048%, 0.071%
Power (workload, typical)        7.79 mW            51.48 mW           51.48 mW
Coverage (lines, branches)       98.8%, 99.4%       98.2%, 98.6%       98.2%, 98.6%
Mutants (all, control)           27 of 30,          25 of 30,          25 of 30,
                                 14 of 20           15 of 20           15 of 20
Antenna                          pass               1 net over         pass
Cell area                        592,382 um²        464,673 um²        464,673 um²
Cells placed                     39,060             31,816             31,816
Wire length                      1.874 m            2.2819 m           2.2820 m
================================ ================== ================== ==================

Each slack of the top at each mode and corner equals run r22's to the
picosecond; the largest change is 0.03 ps. The top's power includes each
partition at its own 7.786 mW. The wire length grew by 108 um with the
rewired nets of run r23. After the run, ``signoff run --only routing
--record`` and ``--only power --record`` on this layout, each in the
release clone, where the partition's own sign-off run lies, renewed the top's wire
length (2.282 m) and power (51.477 mW, recorded as 51.42 mW since run r19)
in ``runs/signoff.csv``. The power run counted each partition with its own
run's 7.786 mW, as the whole run does. The other recorded figures lie
within the record check's margins and were kept.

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

The table equals that of run r22 line for line. The top's setup is set by
the read of a previous-symbol bank (``u_prev0``), whose data come out of
the SRAM late against a capture clock 0.251 ns early. Hold at the fast
corner is set in ``func`` at an address input of the same SRAM, and in
``shift`` at a scan hop between two registers of the AXI configuration
block, whose clocks arrive 0.186 ns apart. In ``shift`` the worst setup of
the top is the reset pin's 4 ns limit to its synchronizer.

Project checks
--------------

Every project check of ``make signoff`` passed on the databases of this
run. Their figures equal run r22's (``runs/checks.rst``, section Run r24)
but for the run times and the count of the top's Metal5 shapes, which the
rewired nets changed:

============================ ============================================
Check                        Result
============================ ============================================
Reset X, scan shift (both    PASS, 2 chains of 2,011 flops in the
levels)                      partition, 8 chains of 2,404 to 2,405 in
                             the top
Yield rules, insertion,      PASS, 36,498 Metal5 shapes of the top clear
floorplan (both levels)      of the 1,580 reserved tracks
Antennas of each level's     PASS, strict deck, 31 rules with no gate
own GDS                      over a rule, 4 threads: partition 2,938 s,
                             top 4,256 s
``check-estimate-start``     PASS, proved (and its cover reached)
``check-cordic-stop``        PASS, proved by k-induction in 437 s
Flat timing, six settings    PASS, setup +0.498 ns (func, slow), hold
                             +0.055 ns (func and shift, fast)
Current density, both levels PASS, worst 17.2% of the limit (partition),
                             14.4% (top)
============================ ============================================

The net ``net7263`` that failed sign-off's antenna check in run r22 passes
it here. The strict antenna deck passed it in both runs. The partition's
abstract states the gate of ``ctl_freq[6]`` on Metal5, the layer on which
the partition's own wiring reaches it, so while Metal4 is etched the top's
Metal4 piece at the pin has no gate under it, which the deck reads from the
merged GDS; sign-off counts the gate on every layer (run record r23). This
is read from the abstract and the two reports, not traced in the GDS.

Hand-off
--------

``make handoff`` gathered 30 files (14 of the partition, 15 of the top and
the insertion table) and wrote the manifest. The abstract check passed:
no shape of either level's GDS or LEF lies outside the die, and the top's
pin shapes of both supplies lie on the routed TopMetal1 straps. Each
Liberty view read back in a fresh session a corner (six read-backs),
every clock pin's latency lies within 0.07% of the insertion table, and
the top's 240 LEF pins match the pin-order file.

.. code-block:: text

   MANIFEST DONE: 30 files in /var/cache/rel12/build/handoff/manifest.csv
   ABSTRACT PASS
   HANDOFF PASS: dab_sync at slow_1p08V_125C
   ok    clk_core min latency 2.1929 ns in the view, 2.1920 ns in the table (+0.04%, at most 1.0% either way)
   ok    clk_core max latency 2.6082 ns in the view, 2.6082 ns in the table (+0.00%, at most 1.0% either way)

The hand-off SDC of each level was read back in each of the two modes at
each of the three corners (12 read-backs, each ``SDC READBACK PASS``), and
its worst setup and hold slack lie within 0.005 ns of those with the
project's constraints. The largest difference was 0.0018 ns, as in run
r22.

The insertion table differs from run r22's by 0.1 ps in three figures of
the top's ``clk_core`` (the slow minimum and mean, the typical minimum). The checksums of every view
differ from run r22's: the SPEF files carry the date of their writing and
the yield reports the build folder, and the top's GDS, LEF, Liberty and
SPEF follow its rewired nets. Release 1.1's views and checksums are in the
release notes (section Views).

SRAM output loads and port registers
------------------------------------

After the run, ``make report-sram-loads`` read the load on every SRAM
output at the slow corner with sign-off's parasitics, for the first time
since the top's placement moved in run r20, and ``make
report-port-registers`` measured the port registers' distances:

.. code-block:: text

   SRAM outputs 224, median load 0.0059 pF, largest 0.0101 pF at u_weights.u_macro/A_DOUT[28]
   SRAM outputs 96, median load 0.0064 pF, largest 0.0100 pF at u_demodulator.u_prev0.u_macro/A_DOUT[31]

   Ports      Registers   Median  Farthest  Over 100
   Samples          100     52.5     106.3         1
   Soft bits         18     68.9     107.3         2
   AXI               41     46.0      93.0         0

The first line is the partition's, the second the top's (10.5 fF in run
r19). Every load lies well inside the 34 fF of the SRAM's output table.

Bench times
-----------

After the run the bench runs of each level's sign-off were timed one at a
time by ``make bench-times`` (``scripts/time_bench.py``), with no other
work on the machine, three times in a row. The first round started while
the load average still fell from the run (0.77); the second and third
started at 0.25 and 0.49:

===================== ========== ========== ========== ========== ========== ==========
Run                   Top, 1 (s) Top, 2 (s) Top, 3 (s) Part., 1   Part., 2   Part., 3
                                                       (s)        (s)        (s)
===================== ========== ========== ========== ========== ========== ==========
``workload``          17.92      11.25      13.31      13.53      16.52      12.25
``sink`` (seed 3)     13.39      10.85      11.22      16.77      15.08      12.60
``axi_regs``          0.15       0.10       0.12       0.16       0.13       0.08
``prs_freq``          2.41       1.97       1.96
``full_scale``        7.37       5.02       4.86
``scan_mode``         0.05       0.04       0.04
``readout_limit``                                      4.61       3.02       3.05
In all                41.29      29.23      31.51      35.07      34.75      27.98
===================== ========== ========== ========== ========== ========== ==========

The same run took up to 60% longer in one round than in another, on the
same binary and the same machine. The top's first round is over the 40 s
of sign-off's guide, and the other rounds and every round of the partition
are under it. Run r22's single round gave 32.74 s and 29.55 s.

Long regression
---------------

``make regress`` ran in the release clone after the run, beside the top's
DRC, and passed all 8 runs in 3 min 49 s, compiling included:

======================= ====== ====================== ====== ========
Run                     Kind   Simulated              Result Time (s)
======================= ====== ====================== ====== ========
``window_move``         RTL    12,149,124 cycles      PASS   118.3
``gi_branch3``          RTL    690,468 cycles         PASS   7.3
``full_scale_data``     RTL    545,028 cycles         PASS   6.5
``window_move_vectors`` model                         PASS   16.9
``pull_in_doppler``     model                         PASS   38.2
``pull_in_gi150``       model                         PASS   16.0
``pull_in_plus60``      model                         PASS   18.5
``pull_in_minus90``     model                         PASS   20.5
======================= ====== ====================== ====== ========

A trial of ``.ci/run`` from a clean clone of commit ad62f25 with an empty
home passed in 14 min 43 s (883 s), beside the partition's sign-off runs.
A second trial, of commit e8c4804, which adds the release's documents,
passed in 13 min 54 s (834 s) beside the power record run.

Layout figures
--------------

``make report-dab_sync-STAGE`` on the databases of this run gives the
figures of run r22 at every stage (setup +0.631, +0.522, +0.592 and
+0.626 ns; hold +0.059, +0.150, +0.124 and +0.077 ns; cell area 436,521,
449,077, 456,372 and 456,372 um² at ``3_place``, ``4_cts``, ``5_1_grt``
and ``6_final``). The partition's databases are run r22's byte for byte.
The top's global route ends with no overflow, and detailed routing of both
levels ends with no violation and the router's antenna check with none
(``ANT-0002``).

Not run or not checked
----------------------

- The top's mutant score stays open; no fourth attempt was made.
- The checks ran beside each other, with two sign-off runs of a level at
  once and the CI trial, so their times are long.
- The bench times vary by up to 60% between rounds on an idle machine; the
  cause was not looked into.
- No chip router was run over the top's abstract.
- Scan capture was not timed, and no test patterns were generated.
- The GDS files of this run were not compared with run r22's beyond their
  checksums.
