Run r21: full-scale case and the top's surviving mutants
========================================================

Run r19 left the top at 24 of 30 mutants caught, against 26. Run r15 had
named two survivors that a run could reach: mutant 5, the negative limit of
branch 3's first butterfly, which it expected from samples near opposite
full scale, and mutant 6, which ``gi_branch3`` catches. This run added a
full-scale case, moved the guard acquisition on branch 3 alone into the
bench through it, and looked again at mutants 9 and 13. The top now catches
25 of 30. Mutant 5 turned out to be out of reach of any input, so the top
stays one short, and its pending row gives the cause of each survivor.

Full-scale case
---------------

The model now counts each value it limits, at each of the 11 stages of the
forward and of the inverse transform, and at the rotator, the phase-reference
unit, the weighting, the readout, the combiner, the soft values and the
guard sum, and it counts the samples at the port limits in each kind of
window (reference model's notes). The new case ``full_scale`` is
``gi_branch3`` at 4,096 rms, 6.4 times the cases' level, clipped at +2,047
and -2,048 on I and Q. The generator writes the counts to the case's
``saturations.txt``, and the testbench prints every line and fails when a
count that the case must reach is zero. Every register that the other case
runs compare is compared bit for bit with the model, and any soft-bit beat
would fail the run.

========================== ===================================================
Count in ``full_scale``    Value
========================== ===================================================
Samples at a limit, PRS    1,526 of 4,096 parts (required)
window
Samples at a limit, guard  2,288 of 5,104 parts (required)
window
Weights at the 10-bit      28
limit
Transform stages, forward  0 at every stage
and inverse
Rotator, phase reference,  0
readout, combiner, soft
values, guard sum
========================== ===================================================

LOOP ends at -912 (-111.33 Hz) and PEAK_PWR3 at 71,968. The case is
``gi_branch3``'s frame with a null symbol of 21 blocks, and it ends 64 slots
after the loop update at the first slot of symbol 4, 400 slots before
``gi_branch3`` does. The required-count check failed once on a file with
``samples_guard`` set to zero and once on a malformed line. The model's own
test failed once with ``forward_0`` marked required.

On run r19's mutant netlist, ``full_scale`` fails with mutant 6 on (LOOP
reads 0x00000000 against 0x00fffc70), passes with mutant 5 on, and passes
with none.

Why no run reaches mutant 5
---------------------------

Run r15's reasoning does not hold. The rotator turns any 12-bit sample into
at most 23,170 in magnitude (the corner at -2,048 on I and Q, times
32,767 / 4,096). Each forward stage halves the sum and the turned
difference, and each inverse stage halves the sum of one input and the
other turned, so no stage result is larger in magnitude than its inputs.
The products that enter the inverse transform are forward bins turned by
multiples of 90 degrees. Every part of every stage result therefore stays
within about 23,170, and the butterfly's limit at -32,768 is never taken.
The model's tests check this bound on clipped records from 2,560 to
16,384 rms and on corner and tone records. Every stage counted zero, and
the largest rotator output was exactly 23,170.

The full-scale case therefore does not require a butterfly count. A run
that failed on a zero butterfly count would fail on every input the ports
allow, so the case prints the counts and requires only the limits it
reaches.

Mutants 9 and 13
----------------

Mutant 9 sends the CORDIC into its scaling step instead of idling when the
loop stops, so it makes one 19-cycle pass on zero inputs when the loop runs
again. It changes LOOP only if an estimate starts within those 19 cycles.
Two new proofs on the alignment block, with every input free (configuration
and core reset at any cycle, any branch result), settle it:

- ``make check-estimate-start`` proves that the estimate sequencer stays
  idle for 20 cycles after every start (PDR, about 14 s). A cover shows the
  bound reached.
- ``make check-cordic-stop`` compares the frequency loop with and without
  the change under that idle time, and finds the outputs equal in every cycle
  (k-induction, about 81 s).

Each failed once on a planted fault. ``check-estimate-start-fault`` opens
the PRS window at the null end and fails at step 61, and
``check-cordic-stop-fault`` drops the idle time and sees ``to_fine`` differ
at step 23. In simulation the first CORDIC start comes 168,227 cycles after
the loop starts running.

Mutant 13 also re-arms the shared peak at a guard window start, clearing the
impulse results it has collected. It would show in PEAK, PRS_CYCLES and
``peak_count`` if a branch's impulse result arrived after a guard window's
start and before the next PRS window, for example one enabled branch
reporting late in an ACQ frame with ``acq_gi`` set. No input produces that.
The phase reference takes about 26,700 cycles against its budget of 28,728
(Design specification, Cycle budgets), so every enabled branch reports near
t = 5,645, and the guard window starts at t = 7,760 (Design specification,
Frame timing). ``branch_mask``, ``acq_gi``, ``run`` and ``track`` load only
at a frame start (Design specification, Configuration), so the enabled set
cannot change between the two windows, and a core reset resets the branches
too. A missing strobe leaves every branch's timing unchanged (Interface
specification, Sample inputs). In ``gi_acq`` and ``gi_branch3`` the guard
window starts 120,871 cycles after the last impulse result, with the shared
peak idle. This rests on the RTL's timing, read from its source and
measured, and has no proof.

Mutants 14 and 20 keep run r15's reasons. The first edge of every reset
clears the never-reset flop of mutant 14, and mutant 20 moves every write
and read of the previous-symbol memory by the same 8 words.

Mutant table
------------

``signoff run signoff/dab_sync.toml --only lock,design,bench,coverage,mutants``
on commit 7b7c198, and the same for the partition, whose runs share the
testbench:

.. code-block:: text

   dab_sync
   PASS  bench        11 of 11 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 96 s
   OPEN  mutants      1 of 2 items passed, 941 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL dab_sync (not signed off): 4 passed; open: mutants

   dab_branch
   PASS  bench        7 of 7 items passed, 83 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 821 s
   SIGNOFF PARTIAL dab_branch (not signed off): 5 passed

================================ ===================== =====================
Figure                           Run r19               Run r21
================================ ===================== =====================
Top, all mutants                 24 of 30 (survivors   25 of 30 (5, 9, 13,
                                 5, 6, 9, 13, 14, 20)  14, 20)
Top, control mutants             15 of 20              15 of 20, the same
                                                       survivors
Top coverage, lines / branches   98.2 / 98.6%          98.23 / 98.60%
Partition, all mutants           27 of 30              27 of 30 (5, 7, 17)
Partition, control mutants       14 of 20              14 of 20
Partition coverage, lines /      98.8 / 99.4%          98.81 / 99.37%
branches
================================ ===================== =====================

Bench runs
----------

Cycles and wall time of each run, one at a time, from the bench binaries of
the runs above, at a load average of 2.3 to 2.6 from other work. The
partition's runs other than ``readout_limit`` are the top's.

===================== ============ =========
Run                   Cycles       Seconds
===================== ============ =========
``workload``          1,523,596    10.20
``sink`` (seed 3)     1,471,416    9.83
``axi_regs``          7,228        0.08
``prs_freq``          254,084      1.68
``full_scale`` (new)  667,684      4.26
``scan_mode``         178          0.02
Top, in all           3,924,186    26.07
``readout_limit``     399,556      2.63
Partition, in all     3,401,796    22.74
===================== ============ =========

On an idle machine, with the same bench built by the release run r22 and
every run started alone (``make bench-times``, load 0.49 at the start), the
runs took these times:

===================== ========== ===========
Run                   Top (s)    Partition (s)
===================== ========== ===========
``workload``          11.97      12.71
``sink`` (seed 3)     12.39      13.40
``axi_regs``          0.15       0.11
``prs_freq``          2.99
``full_scale`` (new)  5.19
``scan_mode``         0.05
``readout_limit``                3.33
In all                32.74      29.55
===================== ========== ===========

The new run costs 4.3 to 5.2 s, and the top's bench stays under the 40 s guide
with every check kept. Giving ``gi_acq`` the short null symbol as well
would save time, but its shared peak then moves from tap 35 to tap 4 and
the close tie that it checks is lost, so it stays as it was.
``gi_branch3`` stays in ``make regress`` unchanged, because the bench takes
its frame only at full scale.

Data symbols at full scale
--------------------------

A guard acquisition sends no beats, so ``full_scale`` checks no data
symbol. The long regression now runs ``full_scale_data``: all four branches
at 4,096 rms, clipped at the port limits, with the null symbol of 21
blocks, the phase reference and data symbols 1 and 2, ``soft_shift`` 16 and
a +40 Hz residual (9,559 slots, 3,072 beats, 545,028 cycles, about 4 s).
Every beat and the eight end registers match the model (LOOP 110, ``s`` = 5,
``D`` = -27). It requires the limits it reaches: 5,650 of 16,384 sample
parts in the PRS window, 12,967 of 32,768 in the data windows, 93 weights
and 400 of 6,144 soft values. A flipped soft beat, a readout count marked
required and an edited register each failed it once.

Two limits stay unreached. A readout at its 16-bit limit needs a carrier of
about 2,900 against a weight at the 10-bit limit, but a record spread over
1,536 carriers has at most about 590 rms a carrier even with every sample
at a port limit (this case's largest readout is 7,404). At 8,192 rms the
null symbol is no longer found. The combiner cannot limit at all, because
four 16-bit readouts summed and rounded by two bits always fit in 16 bits,
which a new model test checks. The case came after the inputs of release
1.1 were fixed, so it runs in the long regression only. In sign-off's bench
it would take the top from about 26 s to about 30 s.

Not checked
-----------

- No run reaches the readout's limit, and the combiner's limit cannot be
  reached.
- Mutant 13 has no proof. The argument that leftover work from an earlier
  run cannot delay one branch's impulse result comes from reading the RTL.
- The proofs read a copy of the top's RTL without its three simulation-time
  assertions, which the prover cannot read.
- The first table's times are not those of an idle machine. The second's
  are.
