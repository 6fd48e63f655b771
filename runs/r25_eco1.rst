Run r25: ECO 1 on the routed top
================================

Run r25 applied ECO 1 (clip counts, revision 0x02) to the routed top of
release 1.1 and signed off the result with ``signoff/dab_sync_eco1.toml``.
The 1.1 layout was rebuilt by ``make gds-dab_sync`` from commit fc197e0 in
this working copy, and the change came from ``make eco1``, whose stages
are those of the final commit of this run. The partition's whole sign-off
ran beside the changed top's. This run was not made from a clean clone,
so it is no release run.

Change list
-----------

``scripts/gen_eco1_changes.tcl`` reads the routed 1.1 database and writes
382 cells, 382 new nets, 167 changed nets and 39 moved pins:

==================== ===== =========================================================
Cells                Count Use
==================== ===== =========================================================
sdfrbpq_1            68    4 clip strobes, 64 count bits
xor2, and2           132   16-bit ripple counters
and, nor, mux2, or2  86    full-scale compares beside the sample pin registers
mux4                 32    read data of words 15 and 16 ahead of the rdata registers
buf_4                20    strobe repeaters along the band and down the arm,
                           read-word select
buf, inv             34    select fan-out, copies of clock, reset and scan-enable
                           leaf drivers where the leaves were full
dlygate4sd3_1        5     ahead of each new scan group
==================== ===== =========================================================

The four groups of 16 count bits join chain 0, and the four strobes chain 6,
each ahead of the nearest top chain link. With the partitions' 2,011 flops
the chains run from 2,405 to 2,468 flops, a spread of 2.6% (10% allowed).

Cause and fix in the route
--------------------------

The strobes must cross from the band into the south arm, and every upright
track across the arm's top edge is taken in 1.1: none stays free over 30 um
there (``scripts/eco_protect_nets.py``). The first route released every net
whose wiring lay over a new cell, and left 15 shorts at that edge, where four
strobes and two released nets met. Three attempts failed there: a second
router call on the same wires (15 left), two repeaters of each strobe placed
at the ends of the few free tracks (17 left, as their places released
crossing nets) and a wide box of released wiring (3 left and 33 antenna
nets). The route closed once the 424 nets that cross the edge were kept
from release and the new cells were kept off their lower wiring, and the
other nets' Metal2 and Metal3 in the box where the strobes enter the arm
were released for the router to re-pack:

.. code-block:: text

   Released 299 nets whose wiring blocks a new cell or its pins
   Routing 848 changed nets
   [INFO DRT-9921] 0.0 % of the wire lies off the tracks of the design.
   Antenna check: 0 of 848 changed nets violate
   PASS 739079 of 748406 lines of the patched DEF are unchanged, 848 changed nets spliced

A first sign-off of this layout without the delay cells missed hold by
10.6 ps at the typical corner in ``func``, from ``u_config_regs.commit_freq[17]``
to the first new count flop's scan input, because the new flops' clock
leaves come later than the chain's own. A delay cell now stands ahead of
each new scan group.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  gatesim      8 of 12 items passed
           fail final/test=workload,case_root=cases: fails from seed1: %Error: bank_arbiter.sv:127: Assertion failed in dab_sync_tb.dut.u_u_branch0.u_arbiter
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

The frozen check's figures are exactly the change list's: 382 cells added,
none removed, resized or moved, and 820 to 848 nets rerouted within the
bound of 849. The partition's whole run ended in SIGNOFF PASS.

Gate simulation of the changed netlist fails four of its twelve runs from
the random start ``seed1``, each with the partition's bank arbiter
asserting two owners more than 900 us into the run. The same runs pass from
the other two random starts and from all ones, on the patched synthesis,
and on the 1.1 top (``--only gatesim`` on the rebuilt 1.1 layout: 12 of 12).
Equivalence with the patched synthesis holds from matching start states.
The cause was not found in this run.

The mutant draw now holds survivor 31, bit 14 of branch 1's count stuck at
0. The bench's short runs count at most about 7,300 clipped samples, so
they never reach bit 14. Only ``clip_wrap`` in the long regression counts
past 16,384, and it is not a bench run. The other five survivors are 1.1's
(``signoff/pending``).

Slack
-----

Worst slack of the changed top in ns, from sign-off's timing reports,
beside run r24's top:

===== ======= ================ ================ ================
Mode  Check   slow             typical          fast
===== ======= ================ ================ ================
func  setup   +0.489 (+0.498)  +1.891           +2.614
func  hold    +0.336           +0.150           +0.055 (+0.058)
shift setup   +0.677           +1.909           +2.607
shift hold    +0.269           +0.168           +0.065 (+0.053)
===== ======= ================ ================ ================

Figures in parentheses are run r24's where its record gives them.

Other checks
------------

- Scan shift simulation through every chain of the changed netlist
  (``make check-scan-dab_sync-eco1``): SCAN SHIFT PASS.
- Four-state reset simulation of the patched RTL
  (``make check-reset-x-eco1``): RESET X PASS.
- ``clip_wrap`` in the long regression of the patched copy passed with
  3,807,646 cycles in 18.4 s.
- The edit stage stops on a change list whose moved pin names the wrong old
  net (``... is on u_alignment.u_shared_peak.square\[24\], not on
  net_not_there``), and the splice stops when a held net differs.

Not run
-------

The clock insertion of the changed top was not measured against the 1.1
table. The changed top's views, parasitics and hand-off were not written,
and neither flat timing, the current-density check nor the strict antenna
deck ran on it. The DRC result of this run is given in the README once the
run ends. No ``make signoff`` ran from a clean clone.

Picture
-------

.. image:: ../doc/images/dab_sync_eco1.png
   :width: 360
   :alt: Changed top with the new cells highlighted

The new cells of run r25 are highlighted on the changed top
(``make doc/images/dab_sync_eco1.png``): the compares and strobes at the
band's west edge, the repeaters along the band and down the south arm, the
counters beside the register file and the read-data multiplexers at the
arm's foot.
