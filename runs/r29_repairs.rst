Run r29: first layout of the repaired RTL
=========================================

Run r29 is one ``make signoff`` in the project's checkout at commit c104f66,
started at 12:27 UTC with an empty build folder. The RTL holds ECO 1 and the
four repairs of release 1.2 (window configuration to the readout, the
dropped window at a return to SEARCH, a taken window start that ends older
work, first-path timing with the expected null end). The testbench held the
long cases that commit f09a2e5 added, not yet committed. Both levels reached
GDS and their views in 10 minutes. The partition's sign-off ended at 12:54,
the top's at 13:29, and flat timing, current density and the hand-off came
after them.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL dab_branch (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 28 passed; failed: levels, record; open: mutants; not applicable: frozen, rebuilt, faults

Every layout check passed at both levels, DRC, LVS, antenna, slack in both
modes at every corner, IR drop and gate simulation among them. The record
check failed because ``runs/signoff.csv`` still held release 1.1's figures
(partition wire length 1.998 m against 1.874 m; top setup slack, cell area,
synthesized cells, endpoints, wire length and power), and the top's levels
check failed because the partition's report said FAIL. Commit 1a3e937
records the figures of this run.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1127 s   (dab_branch)
           fail all: 83.333 % (at least 85), 25 of 30 caught
           survivor 6 (all): rtl/branch/branch_pins.sv:144: u_pins.cir_peak_first[8] stuck at 0
           survivor 30 (all): rtl/branch/branch_pins.sv:168: u_writer.guard_done inverted ... u_pins.cir_gi_im
   OPEN  mutants      1 of 2 items passed, 1063 s   (dab_sync)
           fail all: 80 % (at least 85), 24 of 30 caught
           survivor 7 (all): rtl/top/frame_control.sv:321: bit 2 of ... rd_shift stuck at 0
           survivor 26 (all): rtl/top/status_regs.sv:60: u_status_regs.overrun_fresh stuck at 0

The repaired RTL draws new mutants at both levels. Two survivors lay in
new logic with no test: bit 8 of the first-path tap (no sign-off case had a
first path before the window's first tap) and bit 2 of the readout's shift
(no sign-off case set it). The short case ``first_path`` (an echo that ends
the null symbol, the first path at tap -92, ``soft_shift`` 12) went into
both levels' sign-off benches, and ``gi_acq`` into the partition's.
``signoff run signoff/dab_branch.toml --only bench,coverage,mutants`` then
passed with 26 of 30 (86.7%) and 14 of 20 of the control set (70%); the
first-path survivor is caught. The top's score with the new case comes from
run r30.

Layout figures
--------------

============================== ==================== ====================
Figure                         ``dab_branch``       ``dab_sync``
============================== ==================== ====================
Setup slack, slow (func)       +0.611 ns            +0.070 ns
Hold slack, fast (func)        +0.041 ns            +0.115 ns
Hold slack, fast (shift)       +0.122 ns            +0.075 ns
Synthesized cells              33,565 (1.2: 33,332) 26,727 (1.2: 26,118)
Cells placed                   39,285               32,862
Wire length                    1.998 m              2.213 m
Power (workload, typical)      7.89 mW              52.62 mW with the
                                                    partitions
Static IR drop (VDD, VSS)      0.032%, 0.024%       0.047%, 0.082%
Phase reference, cycles        26,986 (limit        26,986
                               28,728)
============================== ==================== ====================

The top's worst setup path runs from a previous-symbol SRAM's output
register into the demodulator's product (``u_demodulator.u_prev0.rdata[1]``
to ``low_rr[23]``). The partition's final global route leaves 202 tracks
over the adjusted capacity on 194 gcell edges, none short of tracks, and
detailed routing ends with no violation (release 1.1: 26 tracks). The top's
global route has no overflow.

The port registers lie at most 125.9 um (samples), 123.2 um (soft bits) and
89.2 um (AXI) from their pins (``make report-port-registers``). The largest
SRAM output load is 10.5 fF in the partition and 28.4 fF at the top
(``u_demodulator.u_prev0`` ``A_DOUT[7]``), inside the table's 34 fF
(``make report-sram-loads``).

Project checks
--------------

Reset X, scan shift at both levels, the yield rules, insertion delay
(partition 1.954 to 2.067 ns against 2.2 ns), both proofs of the frequency
loop, the strict antenna deck, current density, the abstract, the hand-off
read-back at every corner and the SDC read-back passed. Flat timing passed
in ``func`` at every corner (setup +0.069 ns slow, hold +0.041 ns fast,
``clk_core`` insertion 2.798 to 3.434 ns slow) and failed in ``shift`` on
hold at every corner:

.. code-block:: text

   FLAT TIMING FAIL: worst hold slack -0.031 ns, 5 violating endpoints, at least 0 ns (shift, slow_1p08V_125C)
   FLAT TIMING FAIL: worst hold slack -0.015 ns, 6 violating endpoints, at least 0 ns (shift, typ_1p20V_25C)
   FLAT TIMING FAIL: worst hold slack -0.056 ns, 31 violating endpoints, at least 0 ns (shift, fast_1p32V_m40C)
          -0.031  scan_clk scan_clk s_axi_wdata[9] (top) -> u_axi_slave.write_data[9]$_DFFE_PP0P_/D (top)

Every violating path runs from an AXI input pin to its register in
``u_axi_slave``, against the shift clock. Sign-off's own hold check of the
same path passes with +0.265 ns at the slow corner. The flat check takes the
port budgets' reference register from the partitions' flops too, and the
earliest of those (2.831 ns at the slow corner) lies about 0.45 ns before
the top's first flop, which sign-off takes. Release 1.1's layout passed the
flat check with the same reference. Nothing was changed for it in this
run.

Long regression
---------------

``make regress`` passed all 15 runs in the checkout on commit f09a2e5,
beside the sign-off runs:

======================= ====== ================= ====== ========
Run                     Kind   Simulated cycles  Result Time (s)
======================= ====== ================= ====== ========
``two_path``            RTL    45,041,522        PASS   211.3
``third_miss``          RTL    34,540,366        PASS   162.0
``load_run_off``        RTL    23,064,210        PASS   107.8
``load_soft``           RTL    11,857,762        PASS   61.2
``load_mask_off``       RTL    11,857,762        PASS   55.6
``load_mask_on``        RTL    11,857,762        PASS   49.3
``window_move``         RTL    12,149,132        PASS   51.2
``gi_branch3``          RTL    690,492           PASS   3.0
``clip_wrap``           RTL    3,807,650         PASS   15.6
``full_scale_data``     RTL    545,036           PASS   2.3
``window_move_vectors`` model                    PASS   5.8
``pull_in_doppler``     model                    PASS   11.8
``pull_in_gi150``       model                    PASS   5.6
``pull_in_plus60``      model                    PASS   10.1
``pull_in_minus90``     model                    PASS   7.0
======================= ====== ================= ====== ========

Each of the six new long cases failed on release 1.2's RTL with the same
bench: ``load_soft`` at the first beat of symbol 75 (all soft values at the
limits), ``load_mask_off`` at the same beat (sum over three branches),
``load_mask_on`` and ``load_run_off`` with an overrun and no slow sink,
``third_miss`` with PEAK, PEAK_PWR, ``peak_count`` and PRS_CYCLES taken from
the dropped window, and ``two_path`` at the first beat of the second frame,
after which 1.2 lost frame lock.

Not run
-------

The ``--release`` runs were not made on this layout; run r30 is the
release run.
