Run r33: reset testbench of the partition
=========================================

Run r33 is one ``make -j 3 test-branch-reset`` from a clean clone of commit
9754868, with an empty build folder, started at 20:22:26 UTC and ended at
20:22:34 UTC (8 s). It ran the partition's four-state reset testbench
(``tb/branch_reset_tb.sv``) on the RTL at ``BFLY_COUNT`` 1 and 2, and at
``BFLY_COUNT`` 2 on a copy of the RTL in which the symbol writer's guard
result flag has no reset (``tests/faults/guard_done_reset.patch``).

What the bench does
-------------------

The bench drives one ``dab_branch`` at its ports: a strobe in every slot of
57 cycles, a guard window from the end of the fourth slot after each reset
release, whose slots from 2048 repeat those 2,048 earlier, and
``ctl_freq`` 3000. It runs seven trials, each starting with ``rst_n`` low
for four cycles, asserted and released 1 ns after a clock edge. Trials 0
and 6 run whole windows. Trials 1 to 5 end with the reset of the next trial
at 14,400, 2, 1, 0 cycles before and 1 cycle after the cycle before the
result of trial 0; offset 0 is the cycle in which the result is one register
short of the pins. Every cycle it checks that in reset every output is 0,
that out of reset every output but ``cir_gi_re``, ``cir_gi_im`` and
``cir_gi_done`` is 0, that ``cir_gi_done`` is high only at trial 0's result
cycle, and that the correlation is 0 before that cycle and trial 0's value
from it. Unknown values fail these checks.

Results
-------

.. code-block:: text

   BFLY_COUNT=1 trial 0: guard correlation -14022461 -15663374 at cycle 145659 after the release
   BFLY_COUNT=1: 7 trials, outputs as specified in and after each reset
   BENCH PASS
   BFLY_COUNT=2 trial 0: guard correlation -14022461 -15663374 at cycle 145659 after the release
   BFLY_COUNT=2: 7 trials, outputs as specified in and after each reset
   BENCH PASS

Both engine sizes give the same correlation at the same cycle, one pulse in
each whole window and in trial 5, and none in the trials cut before their
result. On the copy without the flag's reset the bench fails twice:

.. code-block:: text

   ERROR: BFLY_COUNT=2 at 39.547 ns: trial 0 cycle 1: cir_gi_done is unknown
   ERROR: BFLY_COUNT=2 at 6118099.463 ns: trial 5 cycle 1: cir_gi_done is 1, expected 0 (result at cycle 145659)
   BENCH FAIL

The first failure is the flag's unknown power-up value, which the reset no
longer clears. The second is the flag that the reset of trial 4's end, one
cycle before the result, leaves high until the release, and that then
reaches ``cir_gi_done`` with no window. The make rule requires the second,
which a two-state start of zeros shows as well.

Not run here
------------

The bench cuts only guard windows. No test cuts a PRS or data window by a
reset at the partition's ports. The sign-off benches run the partition
inside the top, and this bench is not one of them, so the sign-off mutant
figures of release 1.3 (run r31) are unchanged.
