Release notes
=============

Release 1.3
-----------

Release 1.3 of ``dab_sync`` is release 1.2's function with four functional
repairs, in the RTL, specification and model, and both levels laid out
anew from that RTL. ECO 1 is part of the RTL now, so the patches of
``eco/`` and the ECO's make rules stay in the tree outside the build and
CI. They run in a checkout of commit 9c26f05.

What 1.3 changes
~~~~~~~~~~~~~~~~

- Each PRS or data window keeps the ``branch_mask`` and ``soft_shift`` of
  its start until its readout ends. The last symbol of a frame, whose
  transform and readout follow the next frame start, is combined over its
  own frame's branches and demodulated with its own frame's shift. In 1.2 a
  commit loaded at that frame start reached symbol 75: a new ``soft_shift``
  changed its soft values, a new ``branch_mask`` changed its sum, and a
  newly enabled branch stalled the readout and set the branches one symbol
  apart for good.
- A return to SEARCH drops the window in progress. The shared peak takes
  only results of a PRS window that ended while the block ran, and
  PEAK_PWR0 to PEAK_PWR3 take only those results. A taken PRS or data
  window start ends any older work of a branch (transform, wait, readout or
  phase-reference processing), so the new window is stored whole. In 1.2 a
  PRS window cut at the third miss gave PEAK, PEAK_PWR and PRS_CYCLES from
  noise, and the next acquisition's phase reference lost its first slots.
- Each branch reports its first-path tap on the new partition output
  ``cir_peak_first``: the first of the 512 taps up to its peak that holds an
  eighth of the peak power. The window move follows the reference branch's
  first path, and the expected null end moves with the windows. In 1.2 a
  static echo stronger than the first path and more than 64 samples later
  made every frame a miss.
- A load that clears ``run`` at a frame start ends the output there. The
  last symbol of the old frame is read out and not sent.
- A phase-reference run takes 512 cycles more for the first-path scan:
  26,986 cycles against the limit of 28,728.
- The register map, ``ID`` (0xDAB50002) and the block's ports are those of
  1.2. The partition has 11 more signal pins.
- The long regression has six new cases, one or more for each repair, each
  failing on 1.2's RTL (run r29). The sign-off benches have the new short
  case ``first_path``, the partition's also ``gi_acq``, and the sink run
  checks an overrun that meets its own clear.

Verdicts
~~~~~~~~

Release 1.3 was built by run r31: one ``make signoff`` from a clean clone of
commit 2839b5d with an empty build folder, 74 min 48 s. Its hand-off equals
that of runs r29 and r30 byte for byte, and its sign-off figures equal
theirs. Run record r31 has the report lines.

.. code-block:: text

   SIGNOFF PASS dab_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dab_sync: 30 passed; not applicable: lock, frozen, rebuilt, faults

Run r30, the same target at commit 1a3e937, before the sink run checked an
overrun that meets its own clear, ended with the top open on its mutant
score, 25 of 30 against 26 (run record r30).

Each level's ``signoff run --release`` on run r31's build, in this
repository with the locked limits beside it (run r32, run record r32):

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dab_sync: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passes on the layout except flat timing in ``shift``,
which misses hold by up to 0.056 ns on AXI input paths against its own
reference register (README, Closed and open). The clone had no locked limits
beside it, so run r31's lock check was not applicable; run r32's passes.

=============================== ======================= =======================
Figure (run r31)                ``dab_branch``          ``dab_sync``
=============================== ======================= =======================
Setup slack, slow corner        +0.611 ns (1.2: +0.754) +0.070 ns (1.2: +0.490)
Hold slack, fast corner         +0.041 ns (1.2: +0.103) +0.075 ns (1.2: +0.055)
Static IR drop (VDD, VSS)       0.032%, 0.024%          0.047%, 0.082%
Power (workload, typical)       7.89 mW                 52.62 mW with the
                                                        partitions
Synthesized cells               33,565 (1.2: 33,332)    26,727 (1.2: 26,118)
Wire length                     1.998 m                 2.213 m
Phase reference                 26,986 cycles           26,986 cycles
=============================== ======================= =======================

Views
~~~~~

Every view of both levels, as listed in the hand-off manifest of run r31.

.. include:: views_1_3.rst

Known weaknesses
~~~~~~~~~~~~~~~~

- Flat timing in ``shift`` fails on AXI input hold against its own
  reference register (README, Closed and open).
- The top's setup slack at the slow corner is +0.070 ns.
- A first path weaker than an eighth of the reference branch's peak power
  is not taken, and the windows then follow the strongest path.
- The repairs at a frame start, the third miss and the two-path channel are
  checked by the long cases of ``make regress``, outside sign-off, because
  no sign-off run reaches a second frame start.
- The README lists the rest.

Release 1.2
-----------

Release 1.2 of ``dab_sync`` is release 1.1 with ECO 1 made on its routed
top, built by run r27: one ``make signoff`` from a clean clone of commit
6ff4677 with an empty build folder, which ended with exit status 0 after
71 min. The partition is unchanged and signed off. The changed top is
released with its sign-off open on the mutant score alone, 25 of 30 against
26, the same five survivors as in 1.1.

What 1.2 changes
~~~~~~~~~~~~~~~~

- Each branch has a 16-bit count of valid samples with I or Q at full
  scale, read in ``CLIP01`` (0x3C, branches 0 and 1) and ``CLIP23`` (0x40,
  branches 2 and 3). The counts run in every state and wrap modulo
  65,536. Only the core reset clears them, and writes to them are ignored
  with OKAY. SLVERR now starts at 0x44.
- ``ID`` holds the block code 0xDAB500 in bits 31:8 and the revision 0x02
  in bits 7:0, and reads 0xDAB50002. A driver that compares the whole
  register with 0xDAB50001 rejects 1.2 (integration notes, Register map).
- The change stands as patches in ``eco/`` (RTL, design description, model,
  bench and long regression), which make applies to a copy. The RTL, bench,
  constraints and layout scripts of 1.1 are unchanged, and ``make
  gds-dab_sync`` rebuilds 1.1.
- ``make eco1`` adds 382 cells to the routed top of 1.1 in free sites and
  reroutes the changed nets in a session of their own with every other net
  held: the clip compares and strobes beside the sample pin registers,
  repeaters down the south arm, the counters beside the register file, the
  read-data multiplexers, and clock, reset and scan-enable leaf drivers. No
  cell of 1.1 is moved, removed or resized, and no pin changes. The 68 new
  flops join two of the top's scan chains, which now hold 2,405 to 2,468
  flops.
- The long regression of the patched copy (``make regress-eco1``) passed
  all 9 runs in the release clone after run r27, the clip-count wrap
  (3,807,650 cycles) among them.
- The hand-off GDS carries no time stamps and the SPEF no date, and the
  yield reports name their layout without its folder, so a rebuild gives
  the manifest's checksums. The clean rebuild of run r27 gave the checksums
  of run r26's working copy for all 30 files.
- The ECO's bench lets the reset pins fall at a clock edge after power-up,
  and the changed top's gate simulation passes from each of sign-off's
  random starts (run r26).

Verdicts
~~~~~~~~

Each level's whole ``signoff run`` in run r27 (run record r27 has more of
the report lines):

.. code-block:: text

   SIGNOFF PASS dab_branch: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync_eco1 (not signed off): 30 passed; open: mutants; not applicable: lock, rebuilt, faults
   OPEN  mutants      1 of 2 items passed, 1191 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  frozen       5 of 5 items passed, 193 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  gatesim      12 of 12 items passed, 448 s
   PASS  record       17 of 17 items passed, 0 s

The clone had no locked limits beside it, so the lock check of both runs
was not applicable. On the same commit in this repository, ``signoff run
--only lock`` passes for both configurations. The frozen check finds the
ports, pins, pin order, outline and placement of 1.1 unchanged, and the
goals hold the change to its list: 382 cells added, none removed, resized
or moved, 827 nets rerouted against a bound of 850. Equivalence is proved
against the patched RTL. Every other check of the changed top passes, DRC,
LVS and antenna among them, and so do the project's checks on its layout:
scan shift through every chain, four-state reset, the yield rules of both
levels, the strict antenna deck, flat timing in both modes at every corner,
current density, the abstract and the hand-off and SDC read-backs.

Each level's ``signoff run --release`` on release 1.2's layout, in this
repository (run r28, run record r28):

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync_eco1 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The partition passes its release bars, lock included. The changed top
fails them on the mutant score alone, with the same 25 of 30 and the same
five survivors, since a release run allows nothing pending.

=============================== ======================= =======================
Figure (run r27)                1.1 top (run r24)       1.2 top
=============================== ======================= =======================
Setup slack, slow corner        +0.498 ns (func)        +0.490 ns (func)
Hold slack, fast corner         +0.058 ns (func),       +0.055 ns (func),
                                +0.053 ns (shift)       +0.068 ns (shift)
Static IR drop (VDD, VSS)       0.048%, 0.071%          0.048%, 0.074%
Power (workload, typical)       51.48 mW                52.03 mW
Insertion delay, slow corner,   2.452 to 2.889 ns       2.474 to 3.009 ns
flat with its partitions
Synthesized cells               25,918                  26,118
Wire length                     2.282 m                 2.341 m
=============================== ======================= =======================

The partition's figures are those of 1.1 (setup +0.754 ns, hold +0.103 ns,
7.79 mW, IR drop 0.097% and 0.027%).

Views
~~~~~

Every view of both levels, as listed in the hand-off manifest of run r27.
The partition's LEF, netlist, Liberty and SDC views have 1.1's checksums.
Its GDS differs from 1.1's only in the cleared time fields, its SPEF only
in the date line and its yield reports only in the layout's folder.

.. include:: views_1_2.rst

Known weaknesses
~~~~~~~~~~~~~~~~

- The changed top's mutant score is 25 of 30 against 26 (pending, README).
  The five survivors are 1.1's, and the new logic adds none.
- The latest ``clk_core`` sinks are now the new count flops, 0.11 ns later
  than 1.1's latest sink at the slow corner, and the mean insertion moved
  by 20 ps (``clk_core``) and 50 ps (``clk_axi``). A chip tree matched to
  1.1 is off by that much (integration notes, Clock matching).
- The ECO's bench lets the reset pins fall at a clock edge after power-up,
  because the two-state simulator does not reset a register behind a
  closed clock gate when a synchronized reset powers up low. The four-state
  reset simulation shows the reset clearing it (run r26).
- The ECO route releases two wires of 1.1 by boxes written into its make
  rules, where they took the Metal4 track over a clock buffer's input, and
  keeps its own copies of two loops of the top's flow scripts.
- The weaknesses of 1.1 below stand.

Not run
~~~~~~~

- The release runs of run r28 were made in this repository on the build
  folder of run r26's working copy, whose hand-off has the checksums of
  run r27, not from a clean clone.
- The partition's databases were not compared with those of run r24, whose
  build folder is gone. Its views match 1.1's checksums as stated above.

Release 1.1
-----------

Release 1.1 of ``dab_sync`` is the block that run r24 built: one
``make signoff`` from a clean clone of commit ad62f25 with an empty build
folder. The RTL is that of commit c70ce62, frozen since release 1.0. The
partition is signed off. The top is released as 1.0 was, with its sign-off
open on the mutant score alone, which ``signoff/pending`` lists after three
recorded attempts. A first build of 1.1, run r22, failed sign-off's
antenna check at the top and was not released (below).

What 1.1 changes
~~~~~~~~~~~~~~~~

- Every shape of both levels' GDS and LEF lies inside the outline. The
  top's rows no longer touch the die edges, so no cell well or implant, no
  rail and no strap end reaches outside, and the loose VSS box on the south
  edge is gone (run r20). The integration notes no longer ask for a
  clearance around the block.
- The abstract check fails on any shape outside the die and on any supply
  pin shape that lies on no routed strap. It fails on the files of release
  1.0 and passes on those of run r24.
- The hand-off SDC of each level and mode is plain SDC, written by the
  timer from the project's constraints on the routed layout, with the port
  budgets' reference registers named. It sources nothing. Read back on the
  hand-off netlist and SPEF, it gives the worst setup and hold slack of the
  project's constraints in every mode and corner within 5 ps (1.8 ps
  at most, run r24).
- The router's antenna repair at the top counts a partition pin's gate on
  every layer, as sign-off does (run r23). The top's wiring of 37 nets
  differs from run r22; its cells and placement are those of run r20.
- The top's bench runs a full-scale case (``full_scale``), branch 3 alone in
  a guard acquisition clipped at the sample limits. The top now catches 25
  of 30 mutants (run r21).
- Two proofs show the CORDIC's extra pass after a stop harmless
  (``check-estimate-start``, ``check-cordic-stop``), and the long regression
  runs a full-scale case with data symbols (``full_scale_data``).
- The strict antenna check also runs on the partition's GDS alone.
- The layout scripts call the layout tool's own commands through
  procedures of the tools folder (Tools, section Notes). The databases
  they build are those of release 1.0 byte for byte wherever the floorplan
  did not change (run r20).
- The partition's layout is that of release 1.0, byte for byte in every
  results database.

Verdicts
~~~~~~~~

Each level's whole ``signoff run`` and its ``signoff run --release`` of
run r24 (run record r24 has more of the report lines):

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   OPEN  mutants      1 of 2 items passed, 2212 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

   release:
   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off and passes its release run. The top is not
signed off. Its one open item, the mutant score of 25 of 30 against 26,
stands in ``signoff/pending`` with its cause after three attempts (runs
r10, r15 and r21), and its release run, which allows nothing pending,
fails on that item alone. Every other check of the top passes, antenna,
DRC and LVS among them, and the project's own checks pass at both levels:
flat timing in both modes at every corner, current density, antennas of
each level's GDS, reset, scan shift, yield rules, insertion, floorplan,
the two proofs of the frequency loop, the abstract and the hand-off
read-backs.

=============================== ======================= =======================
Figure (run r24)                ``dab_branch``          ``dab_sync``
=============================== ======================= =======================
Setup slack, slow corner        +0.754 ns (func)        +0.498 ns (func)
Hold slack, fast corner         +0.103 ns (func),       +0.058 ns (func),
                                +0.120 ns (shift)       +0.053 ns (shift)
Static IR drop (VDD, VSS)       0.097%, 0.027%          0.048%, 0.071%
Power (workload, typical)       7.79 mW                 51.48 mW, partitions
                                                        included
Insertion delay, slow corner    1.552 to 1.659 ns       2.452 to 2.889 ns, flat
                                (tree stage)            with its partitions
Cells placed, cell area         39,060, 592,382 um²     31,816, 464,673 um²
=============================== ======================= =======================

Run record r24 has the worst path of each level in each mode and corner,
the project checks' figures and the hand-off's read-backs.

Views
~~~~~

Every view of both levels, as listed in the hand-off manifest of run r24.
The Liberty views are written one corner a session from constraints
without a driving cell on the clock pins, the SPEF is sign-off's extraction
at each corner, and the SDC files are plain SDC of each mode.

.. include:: views_1_1.rst

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists the known weaknesses of the release; the ones that matter
most to integration are these:

- The top's mutant score is 25 of 30 against 26 (pending, README), so the
  top is not signed off. No input of the ports reaches the five survivors
  (run r21).
- The hand-off SDC names one reference register a clock for all three
  corners, where sign-off picks one a corner, so a port path's slack can
  differ from sign-off's by a few picoseconds (at most 1.8 ps in run
  r24).
- The partition's abstract gives each input's gate area on one layer, as
  the layout tool writes it, where sign-off counts it on every layer. The
  top's flow adds the layer-less figure itself (run r23); a chip flow that
  reads the abstract as written judges the partition pins less strictly
  than sign-off.
- No chip router has been run over the block to show the reserved Metal5
  tracks usable; the abstract's check shows them open.
- Scan capture is not timed, and no test patterns exist.

Not run
~~~~~~~

- No chip router has been run over the abstract, and no chip-level timing
  with these views.
- Scan capture is not timed, and no test patterns exist.
- Sign-off's bench took 29.2 to 41.3 s at the top and 28.0 to 35.1 s in
  the partition over three rounds on an idle machine (run r24). The first
  round of the top is over the 40 s of sign-off's guide; why the times
  vary by up to 60% was not looked into.
- The long regression ran on the release commit and passed (run r24); it
  lies outside sign-off.

Release 1.1 candidate of run r22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r22 built 1.1 first, from a clean clone of commit 0bceca3. The
partition signed off, but the top's whole run failed sign-off's antenna
check on one net, and it was not released:

.. code-block:: text

   SIGNOFF FAIL dab_sync (not signed off): 29 passed; failed: antenna; open: mutants; not applicable: frozen, rebuilt, faults
   FAIL  antenna      0 of 1 items passed, 70 s
           fail nets: 1 nets break an antenna rule: net7263 on Metal4 at u_branch3/ctl_freq[6] (ratio 232.89, at most 200.00)

The net's Metal4 piece at the partition pin ``u_branch3/ctl_freq[6]``
joins the partition's gate only through Metal5. The router's check read
the pin's gate on Metal5 alone, as the partition's abstract states it, and
passed the net, while sign-off counts the gate on every layer. Run r23
changed the top's global-route stage to give the router sign-off's reading,
and run r24 is the release run with that fix. Run records r22 and r23 have
the details.

Release 1.0
-----------

Release 1.0 of ``dab_sync`` is the block that run r19 built: one
``make signoff`` from a clean clone of commit cea75c4 with an empty build
folder. The RTL is that of commit c70ce62, frozen since. This section lists
what the release holds, the sign-off verdict of each level, the hand-off
views with their checksums, the known weaknesses and what was not run.

Contents
~~~~~~~~

- RTL of both levels (``rtl/``), the design and interface specifications,
  the bit-exact reference model and its cases.
- The testbench of each level with sign-off's runs, the transform engine's
  unit bench and the long regression (``make regress``).
- Constraints of both levels in the modes ``func`` and ``shift``.
- The layout flow of both levels, from synthesis to GDS, with the scan
  chains, the power grid, the clock trees, hold repair in both modes, the
  port registers at their pins and a buffer at every SRAM output.
- The hand-off views of both levels (below), gathered by ``make handoff``
  under ``build/handoff/`` and read back in a fresh session.
- The integration notes, which the chip team reads first.

Verdicts
~~~~~~~~

Each level's whole ``signoff run`` of run r19 (run record r19 has more of
the report lines):

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dab_sync (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   OPEN  mutants      1 of 2 items passed, 2766 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)

``signoff run --release``, which allows nothing on the pending list:

.. code-block:: text

   SIGNOFF PASS dab_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dab_sync (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off and passes the release run. The top is not
signed off. Its one miss, the mutant score of 24 of 30 against 26, stands
in ``signoff/pending`` with its cause after three attempts, and the release
run, which allows nothing pending, opens nothing else. Every other check of
the top passes, DRC and LVS among them, and the project's own checks pass
at both levels: flat timing in both modes at every corner, current density,
antennas, reset, scan shift, yield rules, insertion, floorplan, the
abstract and the hand-off read-back.

Views
~~~~~

Every view of both levels, as listed in the hand-off manifest of run r19.
The Liberty views are written one corner a session from constraints
without a driving cell on the clock pins, the SPEF is sign-off's extraction
at each corner, and the SDC files are the constraints of each mode.

.. include:: views_1_0.rst

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists the known weaknesses of the release; the ones that matter
most to integration are these:

- The top's mutant score is 24 of 30 against 26 (pending, README), so the
  top is not signed off.
- The SDC files name the port budgets' reference register through a
  procedure of the sign-off command, so a chip timer needs that procedure.
- No chip router has been run over the block to show the reserved Metal5
  tracks usable; the abstract's check shows them open.
- Scan capture is not timed, and no test patterns exist.
- The top's TopMetal1 straps end 0.63 um beyond the die edge, and one stray
  VSS box lies at x = 1,276.26 um.

Not run
~~~~~~~

- No chip router has been run over the abstract, and no chip-level timing
  with these views.
- Scan capture is not timed, and no test patterns exist.
- Sign-off's bench was not timed on an idle machine for this release. Its
  runs took 39.5 s at the top and 27.7 s in the partition in run r15, on
  the same testbench.
- The long regression ran on commit 4c107cf, whose RTL, testbench, model
  and regression rules equal the release's (run r19), and not again on the
  last commit, which changed only documents.
