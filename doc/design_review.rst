Design review
=============

The plan went through two reviews against the requirements. Each fault below
was shown with a concrete failing case. Its fix is in the design
specification, the interface specification or the floorplan and clocking
plan, and the last two columns name the run that must show the fault is gone
and the state of that run.

Testbench runs are named as the top-level testbench runs them: ``workload``,
``sink`` (with the reset tests), ``axi_regs``, ``prs_freq`` and
``scan_mode``. The states are those of the run
records and of sign-off's bench check at both levels.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A registered ``sb_ready`` that falls between two edges makes the
       output stage load one beat too late, so one beat is lost and a later
       one is sent twice. A lost beat can carry ``sym_strobe``.
     - serious
     - ``sb_ready`` is the one input that is not registered. It drives the
       load enable of the ``sb_`` output register and the read side of the
       FIFO directly.
     - ``sink`` run (random ``sb_ready`` every cycle for one symbol,
       scoreboard)
     - passes
   * - DR-2
     - A stall reaches the partitions' carrier reads 3 cycles late, with about
       14 beats in flight, so a 2-entry skid buffer drops about 11 carriers
       on every stall.
     - serious
     - 32-entry output FIFO with a bypass when empty. The readout enable is
       withdrawn while fewer than 16 entries are free.
     - ``sink`` run (short and long stalls), RTL assertion that the FIFO
       never overflows, latency of 7 cycles
     - passes
   * - DR-3
     - The frame-to-frame peak phase aliases beyond 5.2 Hz. A residual of
       114.5 Hz settles at 114.58 Hz and reports lock while the differential
       phase turns 51 degrees a symbol.
     - serious
     - Acquisition on the fourth-power estimate, tracking on the peak phase
       only within 2 Hz. The pull-in range is stated.
     - ``workload`` run (+40 Hz residual, LOOP against the model), model
       runs from +60 Hz, -90 Hz and along a Doppler ramp
     - passes, with the ramp lagging by up to 2.2 Hz
   * - DR-4
     - A window move of one sample between two differentially linked symbols
       turns carrier 768 by 135 degrees, and 1,024 of 1,536 carriers decide
       wrongly.
     - serious
     - The window start moves only at a frame start, across the null symbol.
       A fixed advance keeps 28,728 cycles between windows.
     - ``window_move`` case against the model (outside sign-off, 135 s),
       RTL assertion that the window grid moves only at a frame start
     - passes outside sign-off. No sign-off run reaches a frame start.
   * - DR-5
     - An AXI reset shortly before a frame start loads reset values into the
       running core, and lock is lost for two frames. Writes split by a frame
       start load half a configuration.
     - serious
     - A load happens only when one is pending. A commit or a core reset
       sets it, and the load or an AXI reset clears it.
     - ``sink`` run (AXI reset in mid-frame, configuration kept)
     - passes. A split across a frame start is not run.
   * - DR-6
     - Metal1 and Metal5 are both horizontal, so partition rails without a
       Metal5 strap directly above them float (about 278 a net).
     - serious
     - Vertical TopMetal1 straps tied to every rail by via stacks. Metal5
       straps only over the SRAMs, crossing their Metal4 supply pins.
     - signoff ``grid`` and ``ir`` runs of ``dab_branch``, with the top's
       ``ir`` run for the drop at the partitions' pins
     - grid and ir of dab_branch pass (runs r12, r13, r19). Its ir figure
       (0.097% on VDD, 0.027% on VSS) takes ideal supplies at the
       partition's TopMetal1 pins. With the top's drop at each partition's
       pins added, the worst partition reaches 0.099% and 0.028% (run r19)
   * - DR-7
     - With the rails on the Metal5 track grid, only one rail in four can take
       a TopVia1 landing beside the reserved tracks, always of the same net,
       so the other net has no connection in the cross.
     - serious
     - Rows offset by half a track, so two rails in four (one of each net)
       take stacks. Short Metal2 jumpers join the rails between them.
     - signoff ``grid`` run of ``dab_sync``, reserved-track check
     - grid of dab_sync and the reserved-track check on the routed top pass
       (run r13)
   * - DR-8
     - Counted from the clock pin, the 4.3 ns output delay fails the ``sb_``
       outputs at a clock latency above about 3.3 ns.
     - moderate
     - No design change. Port budgets count from the mean clock arrival at
       the block's registers. The 5.1 ns cap is split as 2.2 ns in the
       partition and 2.9 ns above it.
     - signoff ``timing`` run of ``dab_sync``, flat timing check with the
       insertion delay across the hierarchy
     - slack of dab_sync passes in both modes, and insertion is 2.373 to
       2.685 ns at the slow corner, partitions included (run r13)
   * - DR-9
     - At ``BFLY_COUNT = 2`` two words one address bit apart pair only stage
       0 with another stage, so the transform takes about 10,300 cycles, not
       6,200.
     - moderate
     - Each pass reads four words two address bits apart, two in each bank,
       and applies two stages to their eight samples.
     - transform engine unit testbench at ``BFLY_COUNT`` 1 and 2 against
       the model, with the engine's bank assertions
     - passes
   * - DR-10
     - Previous-symbol banks chosen by carrier index collide: at ``d = 2``
       carrier 1 is read while carrier -2 is written, both in bank 1.
     - moderate
     - Bank ``p mod 3`` and address ``p div 3`` by output position ``p``.
     - RTL assertion that no previous-symbol bank sees a read and a write
       in one cycle, on every run
     - passes
   * - DR-11
     - After an overrun at carrier 1,000, the next symbol is demodulated
       against the symbol before on 536 carriers, with full-size wrong soft
       bits and no flag.
     - moderate
     - The demodulator keeps the position where writing stopped and sends
       zero soft values above it in the next symbol.
     - ``sink`` run (a 30,000-cycle stall forces an overrun)
     - passes
   * - DR-12
     - A partition reset registered at the partition pin is a scan flop, so a
       0 shifted through it resets the partition during scan shift.
     - moderate
     - ``rst_n`` comes straight from the top's synchronizer output, which
       ``scan_mode`` holds inactive.
     - scan shift simulation through every chain
     - passes on both routed levels
   * - DR-13
     - One lost ``smp2_valid`` puts branch 2 one sample late for the rest of
       the frame, turning its carriers by up to 135 degrees.
     - moderate
     - Each branch takes one sample in each 57-cycle slot of the top's
       timebase, and a slot without a strobe gives a zero sample and a flag.
     - ``sink`` run on the ``missed_strobe`` case
     - passes
   * - DR-14
     - Partitions of 1.23 x 1.05 mm with a 260 um band give 2.58 x 2.36 mm,
       aspect 1.093, outside 0.95 to 1.05.
     - moderate
     - A band of about 370 um gives 2.58 x 2.47 mm, aspect 1.045. The outline
       is fixed at RTL freeze.
     - floorplan check (aspect, utilization, channel widths)
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - The fourth-power estimate repeats every 200.6 Hz, so a residual of
       150 Hz is read as -50.6 Hz and the loop locks 200.6 Hz away from the
       true frequency.
     - serious
     - Acquisition can start from the guard-interval correlation
       (``acq_gi``), which is unambiguous to 500 Hz. See the design
       specification, section Frequency loop.
     - ``sink`` run (``gi_acq`` case after the core reset, LOOP against
       the model), model run from +150 Hz
     - passes
   * - 2
     - Weights smoothed over several frames add products taken with
       different window positions or channel states, so carriers cancel
       after a window move or while the car moves.
     - serious
     - Each frame's weights come from that frame's products alone, smoothed
       over neighbouring carriers after the delay slope is removed. See the
       design specification, section Phase-reference unit.
     - every run against the model, ``window_move`` outside sign-off
     - passes
   * - 3
     - A load pending from an earlier commit can take registers that the
       host is still writing, so a frame runs on a half-written
       configuration.
     - serious
     - A commit copies all configuration registers into a committed set in
       one cycle, and loads take only that set. See the design
       specification, section Configuration.
     - ``sink`` run (writes without a commit do not load, and a commit
       during a frame stays pending)
     - passes. A split across a frame start is not run.
   * - 4
     - A sink that takes 1,536 beats a symbol on average can still stall
       long enough within one symbol for the branches to overrun.
     - moderate
     - No design change. The sink's required service is stated: 1,536 beats
       within about 17,000 cycles of the symbol's first ``sb_valid``. See the
       interface specification, section Soft-bit stream.
     - ``sink`` run (stalls up to 30,000 cycles)
     - passes
   * - 5
     - A reset asserted asynchronously reaches the flops of one domain in
       different cycles, so logic read by the other domain can take a
       corrupt value.
     - serious
     - Both edges of each reset pass through the synchronizer, so assertion
       is timed as well as release. See the design specification, section
       Resets.
     - signoff recovery and removal timing
     - sign-off slack, recovery and removal included, passes at both
       levels (runs r12, r13)
   * - 6
     - The clock tree has no target for the insertion delay that the tuner
       front end and the audio decoder use, so the block cannot be shown to
       match them.
     - moderate
     - Fixed by integration. The block's tree is not padded to a target.
       The chip's tree matches the block to the tuner front end and the
       audio decoder by delaying the block's clock pins by the neighbours'
       insertion less the block's, at each corner, and the block keeps its
       insertion at or below 5.1 ns. The integration notes, section Clock
       matching, give the block's insertion and the Liberty latency at each
       corner.
     - insertion check (5.1 ns at the slow corner), Liberty latency
       comparison of the hand-off read-back check (``make handoff``)
     - fixed by integration. The insertion check passes with at most
       2.664 ns on the tree database and the flat timing check with at
       most 2.951 ns with extracted parasitics, slow corner. The read-back
       check finds every Liberty latency within 0.05% of the insertion
       table at each corner (run r19).

Found in layout
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-15
     - The row of three previous-symbol banks fills 1,249.92 um of the
       1,266.24 um east band and obstructs Metal1 to Metal4, and Metal5 runs
       across, so no wire crosses the row from north to south. About 350
       nets of the top have pins on both sides, and global route of the top
       overflows by 13,258 tracks, 5,467 of them over the banks.
     - serious
     - One bank moves to the west band and two stay east of the pin
       groups with an 84 um channel between them, so the band is free of
       macros where the pin groups meet. The change was reviewed again
       (below).
     - global route and detailed route of ``dab_sync`` (runs r09, r11)
     - fixed: overflow 13,258 to 2,496 on edges with free tracks, 0
       routing violations

Review of the bank split
------------------------

The split of the previous-symbol banks (DR-15) was reviewed against the
requirements and the floorplan and clocking plan, with the routed top of run
r13 for figures. Twenty cases held, among them the read path from the west
bank (+0.81 ns at the slow corner), hold at both corners, the clock reach to
the far bank (2.50 ns), its Metal5 straps between the reserved tracks, its IR
drop, the bank mapping of DR-10 and the north-south crossings of the band.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B-1
     - The plan puts each bank's read-data registers at its pin edge. The
       placer put 13 of the west bank's 32 east of the bank, up to 880 um
       away (``rdata[20]`` through two ``inv_8`` repeaters, 0.27 ns), and
       all of ``u_prev2``'s on its west side. One output pin carries
       0.030 pF against the 0.034 pF end of the SRAM's table.
     - moderate
     - A buffer at every SRAM output pin of both levels, placed after global
       placement and kept there, so that the long wire is driven by a cell
       and not by the macro. The largest SRAM output load at the slow
       corner fell from 46.1 fF to 10.5 fF at the top and from 31.8 fF to
       10.1 fF in the partition. The RTL is unchanged, because the three
       banks' read data meet in one select and multiply stage.
     - ``make report-sram-loads``; sign-off slack and electrical of both
       levels (runs r17, r19)
     - fixed
   * - B-2
     - Port registers are not all next to their pins. Two sample port
       registers sit east of the west bank, about 750 um of wire from their
       pins, and 15 of 100 lie more than 100 um from the west edge.
     - minor
     - The registers at the sample, soft-bit and AXI pins and their port
       buffers move to their pins after global placement, and the flow
       repairs hold in both modes, which run r14 lacked. The registers now
       lie within 129, 105 and 77 um of their pins (779, 406 and 643 um in
       run r13), and shift hold passes at every corner.
     - ``make report-port-registers``; sign-off port budgets and slack of
       ``dab_sync`` (runs r17, r19)
     - fixed
   * - B-3
     - The floorplan check required at least 40 um between banks but never
       looked for a plain channel, so a channel left empty would pass.
     - minor
     - The floorplan check now fails on any 40 um window of the band beside
       a bank without cells.
     - ``check-floorplan-fault`` (the emptied east channel fails)
     - fixed
   * - B-4
     - The run records and sign-off lagged the layout. The routed top had
       no record, no DRC, LVS or flat timing, and its IR figure was fed at
       every TopMetal1 pin.
     - minor
     - Run r13 records the layout and its whole sign-off, with the top fed
       at the TopMetal2 crossings.
     - run r13
     - fixed
   * - B-5
     - The integration notes and the floorplan's instance table gave the
       estimated band (y = 1,050 to 1,420 um) and origins, so the stated
       band reached into the south partitions.
     - minor
     - Both now give the measured outline.
     - documents check
     - fixed


Review of ECO 1
---------------

The change of release 1.2 (clip counts, revision 0x02) was reviewed against
the requirements and the layout of release 1.1 before the change list was
written. The runs named below are those of runs r25 to r27.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - ECO-1
     - The router moves wires of untouched nets and clock trunks even when
       they are fixed, so more nets are rerouted than the change lists and
       the clock insertion of 1.1 shifts.
     - serious
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       back. Nets whose metal blocks a new cell are released and counted.
       The nets that cross the arm's top edge are never released.
     - ``frozen`` check and its goals on the change figures (runs r25 to
       r27); the splice's own check of every held net; the insertion table
       of the changed top against 1.1's (run r26)
     - passes: 827 nets rerouted against a bound of 850; the mean
       insertion moved by 20 ps on ``clk_core`` and 50 ps on ``clk_axi``
   * - ECO-2
     - A per-lane clear would need ``s_axi_wstrb[3]``, which 1.1 never
       reads, and a new flop on ``clk_axi``.
     - serious
     - The counts have no write path. Only the core reset clears them.
     - ``structure`` and ``equiv`` of the ECO's configuration (run r25)
     - passes
   * - ECO-3
     - One write-one-to-clear mask would serve STATUS and both count
       registers, so a clear of one register clears bits of another.
     - moderate
     - No clear request exists for the counts.
     - ``axi_regs`` (STATUS clears unchanged, writes to both count
       registers ignored)
     - passes
   * - ECO-4
     - A read followed by a clear loses the samples counted between the
       two.
     - moderate
     - The counts wrap modulo 65,536 and the host takes differences of
       reads.
     - ``full_scale``, ``workload`` and ``prs_freq`` (two reads in
       mid-traffic against the model); ``clip_wrap`` in the long regression
     - passes
   * - ECO-5
     - A rebuilt SPEF carries its date and a yield report its build folder,
       so no rebuild matches their checksums byte for byte.
     - minor
     - The hand-off SPEF is written with an empty date and the yield
       reports name the layout without its folder. The partition's LEF,
       netlist, Liberty and SDC views equal 1.1's byte for byte.
     - the manifest of the clean rebuild of run r27 against that of run
       r26, and against 1.1's manifest of run r24
     - passes
   * - ECO-6
     - A driver that compares the whole ID with 0xDAB50001 rejects the new
       revision.
     - minor
     - ID is split into the block code (bits 31:8) and the revision (bits
       7:0). The release notes name the change.
     - ``axi_regs`` and ``scan_mode`` (ID reads 0xDAB50002)
     - passes
   * - ECO-7
     - A read-only register with a write action surprises software.
     - minor
     - Writes to CLIP01 and CLIP23 are ignored and answered OKAY.
     - ``axi_regs`` (writes to both registers)
     - passes
   * - ECO-8
     - The GDS header carries its write time, so a clean rebuild gives the
       same size with another checksum and integration can't check a
       rebuild against the manifest.
     - minor
     - The hand-off GDS is copied with the time fields of the library and of
       every cell cleared (``scripts/write_plain_gds.py``), which stops on a
       cut or malformed stream (``make check-plain-gds-fault``).
     - the manifest of the clean rebuild of run r27 against that of run r26
     - passes
