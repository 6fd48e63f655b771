Run r10: mutants at both levels
===============================

Sign-off's mutant check drew 30 mutants over all modules and 20 in control
logic at each level, with the four bench runs of the first testbench
(``workload``, ``sink``, ``resets``, ``axi_regs``). The top caught 21 of 30
and 14 of 20, the partition 25 of 30 and passed the control draw.

.. code-block:: text

   FAIL  mutants  fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Each survivor was read at its line of the RTL. Two new runs followed:

- ``prs_freq`` enables branches 1 and 3 only and cancels an 8 kHz offset with
  ``FREQ``. The rotator's twiddles then pass all quadrants, the reference
  branch is not branch 0, and the weaker branch's history half is used. It
  caught a null-detector pipeline bit, a twiddle quadrant and a history-half
  mutant.
- ``scan_mode`` drives the AXI slave on ``scan_clk`` through both clock muxes
  with ``scan_en`` low, and caught the clock-mux mutant.

Before is the mutant run with the first testbench's four runs, and after is
the one that added ``prs_freq`` and ``scan_mode``. The top's control score
rose from 14 to 15 of 20, the figure that the bench of run r15 gives too.

============== ============ ============ ============ ============
Level          All, before  All, after   Control,     Control,
                                         before       after
============== ============ ============ ============ ============
``dab_sync``   21 of 30     24 of 30     14 of 20     15 of 20
``dab_branch`` 25 of 30     not rerun    passes       not rerun
============== ============ ============ ============ ============

The bench's six runs take about 38 s on a quiet machine, against the budget
of 40 s. Of the top's six survivors, two change nothing at the pins (a CORDIC
flush state and a previous-symbol address offset that moves every read and
write alike), one needs a transform input that saturates, which 12-bit samples
do not give, and three need a second frame or a guard acquisition on one
branch alone, longer than the budget holds. The partition's survivors need a
second phase reference in one branch without a reset. Both misses stand in
the pending list. The partition was not rerun with the new runs, because its
bench looks at ``u_branch0``, which ``prs_freq`` disables.
