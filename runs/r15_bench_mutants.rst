Run r15: bench time and the top's surviving mutants
===================================================

Sign-off's bench check of run r13 took 47.6 s at the top and 36.0 s at the
partition (the runs' CPU seconds summed), against the guide of 40 s, and the
top caught 24 of 30 mutants. This run looked for the time first, so that the
guard acquisition with branch 3 alone (``gi_branch3``), which catches the
top's sixth survivor, could join the runs. It does not fit. The bench is now
under 40 s at both levels, by a thin margin at the top (39.5 s), and checks
all outputs of each reset domain in each cycle of its reset. The mutant
scores are unchanged.

Where the time goes
-------------------

Each run was built and run separately, as sign-off does it (Verilator, seed
1). The time follows the simulated cycles, 8 to 12 us a cycle while a case
runs, against 4.7 us with the core idle. The bench itself costs little.
Reading a case takes 0.05 s, and a build without the sink, stream, reset and
watchdog monitors ran ``prs_freq`` in 2.54 s against 2.56 s. Waits already
sleep in long delays, and no run idles past the end of its case.

The cycles that repeated another run were those of ``resets``, which sent the
``workload`` case with the same configuration for 489,000 cycles, up to the
first symbol's beats, before its first reset. The resets now run inside the
``sink`` run, in the last symbol after the overrun, and the core restarts
with ``gi_acq`` as before. The ``missed_strobe`` case was generated again
with a null symbol of 21 blocks and three data symbols (12,111 slots, was
16,519). The sink plan now puts the random ready and both stalls that fit
into the first symbol, short stalls and the overrun into the second, and the
zeros after the cut, the AXI reset and the core reset into the third. The
checks of both runs are kept, with three changes. CARRIERS is read once the
first symbol is complete, and the case's end registers are compared before
the AXI reset, because the core reset ends the case inside its last symbol.
The zeros after the cut are therefore compared up to about beat 1,400 of
that symbol, where the core reset falls, and its beat count is no longer
checked. The ``resets`` test stays in the bench and is no longer listed at
either level.

Reset checks
------------

Each output of a domain is now compared with its reset value at each
falling core edge from the edge at which the domain enters reset to the one
before the first edge after R, at the start of each run and at each reset in
mid-traffic. This adds ``sb_data`` and the AXI ``bresp``, ``rresp`` and
``rdata`` to the outputs checked before. The interface specification
(section Resets at the ports) now gives these values and the cycle up to
which they hold.

Each new check failed once on a bench built with a one-cycle change:

- The core window opened one edge early, in the core reset of ``sink``
  (``core outputs in reset: sb_valid 1``).
- The AXI window opened one edge early, or closed one edge late
  (``AXI outputs in reset: aw w ar ready 111``).
- The start-up windows opened one edge early, from an all-ones start.
- CARRIERS was expected as 1,535 after the first symbol.

Sign-off
--------

Both levels ran ``--only lock,design,bench,coverage,mutants``.

.. code-block:: text

   dab_sync
   PASS  bench        10 of 10 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 104 s
   OPEN  mutants      1 of 2 items passed, 995 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL dab_sync (not signed off): 4 passed; open: mutants

   dab_branch
   PASS  bench        7 of 7 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 930 s
   SIGNOFF PARTIAL dab_branch (not signed off): 5 passed

The control draws gave 15 of 20 at the top and 14 of 20 at the partition, as
before. Coverage is unchanged (98.2% of lines and 98.6% of branches at the
top, 98.8% and 99.4% at the partition). Before sign-off, every mutant that
``sink`` or ``resets`` had caught at either level (18 at the top, 5 at the
partition) was run on the new ``sink`` run and failed it.

=============================== =========== =========== =========== ===========
Bench run, cycles and CPU s     Top r13     Top r15     Part. r13   Part. r15
=============================== =========== =========== =========== ===========
``workload`` (1,523,596)        18.2        18.0        14.9        13.8
``sink`` (941,748; 1,471,416)   11.2        18.4        7.9         10.0
``resets`` (1,285,776)          15.4        not run     10.6        not run
``axi_regs`` (7,228)            0.1         0.1         0.0         0.1
``prs_freq`` (254,084)          2.7         3.0         not run     not run
``scan_mode`` (178)             0.0         0.0         not run     not run
``readout_limit`` (399,556)     not run     not run     2.6         3.9
Total                           47.6        39.5        36.0        27.7
Cycles in all                   4,012,610   3,256,502   4,157,904   3,401,796
Mutants, all                    24 of 30    24 of 30    27 of 30    27 of 30
Mutants, control                15 of 20    15 of 20    14 of 20    14 of 20
=============================== =========== =========== =========== ===========

The times are sign-off's and vary with the load of the machine, which other
work shared throughout. The top's runs of r15 ran side by side under a load
of about 7. One at a time, the same top bench took 33.7 s at one time and
38.0 s at another, and the partition's 34.6 s.

``gi_branch3`` takes 690,468 cycles, 8.0 s on its own, and would bring the
top to about 3.95 million cycles, 41 to 48 s at the rates above. It stays out
of the runs. On the mutant netlist of run r13 it fails with mutant 6 on, LOOP
reading 0 against -986, and passes with none.

Surviving mutants at the top
----------------------------

====== ========================== ==============================================
Mutant Output that would show it  Why no run reaches it
====== ========================== ==============================================
5      ``sb_data``, PEAK_PWR3     The negative limit of branch 3's butterfly is
                                  reached only by a stage result below -32,768.
                                  This run took it for a first-stage difference
                                  of two samples near opposite full scale. Run
                                  r21 corrects that: the rotator bounds every
                                  sample to 23,170 and no stage grows its
                                  inputs, so no input reaches the limit.
6      LOOP                       With branch 3 seen from the guard window's
                                  start, the guard sum is taken before branch
                                  3's correlation. Every listed guard
                                  acquisition (``gi_acq``) enables four
                                  branches, whose results arrive in one cycle,
                                  so the loop waits for them anyway. Only
                                  ``gi_branch3`` shows it.
9      LOOP                       The CORDIC leaves a stop for one pass on a
                                  zero input when the loop starts running. An
                                  estimate is ignored only if it starts within
                                  those 19 cycles, and the first estimate comes
                                  a symbol after the frame is found.
13     PEAK, PRS_CYCLES,          A guard window start also re-arms the shared
       ``peak_count``             peak. It matters only if a branch's impulse
                                  result came after that start and before the
                                  next phase reference, but the results come in
                                  the guard interval after the phase reference
                                  and the first guard window is data symbol 2.
14     none                       ``history_pending`` takes the cleared
                                  ``history_read`` at the first core edge of a
                                  reset, while ``history_valid`` is itself held.
                                  The synchronizer makes every reset two edges
                                  long or more, so no output differs in any
                                  cycle. The new reset checks pass with it on.
20     none                       Every write of a symbol and every read of the
                                  previous one move by the same 8 words, so each
                                  read returns the carrier written at that
                                  position a symbol earlier.
====== ========================== ==============================================

Not checked
-----------

- ``gatesim`` and the rest of sign-off were not run on this bench. The reset
  checks and the ``sink`` run passed from all-ones and random starts in RTL
  simulation.
- ``window_move`` was not run with this bench.
- The top stays at 24 of 30, and mutant 6 needs ``gi_branch3``. This record
  said that mutants 5, 9, 13, 14 and 20 need inputs that the interface does
  not allow. Run r21 gives the cause of each instead: no input reaches
  mutant 5's limit, two proofs show mutant 9 harmless, and mutant 13 would
  need an impulse result that the phase reference's cycle budget rules out.
