Integration notes
=================

``dab_sync`` is a hard block that turns four DAB antenna branches into one
soft-bit stream for the channel decoder. It holds four copies of the
partition ``dab_branch`` and 19 SRAM macros, and you place it in the chip as
one macro. This guide tells you how to place it, feed it, clock it, reset it,
test it and connect its ports. The ports and registers themselves are
specified in the interface specification.

This guide describes release 1.3, built by run r31 with one ``make signoff``
from a clean clone of commit 2839b5d. Release 1.3 has the function of
release 1.2 with four repairs, and both levels are laid out anew from the
repaired RTL. The block's ports, the register map and ``ID`` (0xDAB50002,
revision 0x02) are those of release 1.2, so a driver written for 1.2 needs
no change (Register map). The outline, pins and partition positions are
also unchanged, but the supply drop, the clock insertion and every view
differ, so take all of them from the hand-off of run r31. Every measured
figure names the run that made it. The release notes, section Release 1.3,
describe the repairs and give the sign-off verdicts of both levels.

Outline and origin
------------------

============================ ================================ ======
Item                         Value                            Run
============================ ================================ ======
Die                          2,652.48 x 2,653.56 um           r31
Origin                       (0, 0) at the south-west corner  r31
Band (horizontal arm)        y = 1,141.56 to 1,512.00 um      r31
Vertical arm                 x = 1,266.24 to 1,386.24 um      r31
============================ ================================ ======

The LEF view has its origin at the same corner and declares no symmetry.
Place the block in R0, so that the sample pins face west, the soft-bit pins
face east toward the channel decoder and the AXI, clock and scan pins face
south. Every coordinate in this guide is taken from the block's origin in R0.
The outline is a locked goal of both levels' sign-off (floorplan plan,
section Measured outline). Every shape of the GDS and the LEF view of both
levels lies within its outline, so you can abut the block with its
neighbours. The abstract check
(``make check-abstract``, part of ``make handoff``) fails on any shape or
label outside the die, and it passed on the views of run r31.

Partitions
----------

The four partitions fill the corners and the top's logic and its three SRAMs
fill the cross between them. You do not place the partitions yourself, but
their positions tell you where the reserved tracks are free and where the
supply straps lie.

=============== ====== =========== ==================== ======
Instance        Corner Orientation Origin (um)          Run
=============== ====== =========== ==================== ======
``u_branch0``   NW     R0          (0, 1,512.00)        r31
``u_branch1``   NE     MY          (1,386.24, 1,512.00) r31
``u_branch2``   SW     MX          (0, 0)               r31
``u_branch3``   SE     R180        (1,386.24, 0)        r31
=============== ====== =========== ==================== ======

Each partition is 1,266.24 x 1,141.56 um. The origins are those of the
routed database (DEF orientations N, FN, FS and S).

Pins
----

Every signal pin lies in the band or the arm, because the partitions take the
rest of each edge. The north edge has no pins.

===== ========================================== ===== ========== ========================= ======
Edge  Pins                                       Count Layer      Span (um)                 Run
===== ========================================== ===== ========== ========================= ======
West  ``smp0_*`` (northmost) to ``smp3_*``       100   Metal3     y = 1,408.68 to 1,491.84  r31
East  ``sb_data``, ``sb_valid``, ``sb_ready``,   19    Metal3     y = 1,186.08 to 1,201.20  r31
      ``sym_strobe``
South AXI4-Lite, clocks, resets, ``scan_*``      121   Metal2 and x = 1,296.48 to 1,354.08  r31
                                                       Metal4
===== ========================================== ===== ========== ========================= ======

The west and east pins are 0.84 um apart, the south pins 0.48 um apart on
alternating layers. The three clock pins are on Metal4. The table below gives
every pin's position in order, generated from the routed layout.

.. include:: pin_order.rst

Supplies
--------

The block has one supply pair, VDD and VSS. Its grid runs vertical TopMetal1
straps over the whole height of the block, partition straps and top straps
meeting end to end. You feed both nets from TopMetal2 at its crossings with
these straps. TopMetal2 is yours, and the block draws nothing on it.

================================== =========================================== ======
Item                               Value                                       Run
================================== =========================================== ======
VDD straps (TopMetal1, vertical)   x = 49.44 + 72.96 k um                      r31
VSS straps (TopMetal1, vertical)   x = 12.96 + 72.96 k um                      r31
TopMetal2 assumed at sign-off      horizontal, 145.92 um apart for each net,   r31
                                   VDD at y = 72.96 + 145.92 k um, VSS at
                                   y = 145.92 + 145.92 k um
Feed points at sign-off            652 (VDD), 666 (VSS), at every crossing     r31
Static IR drop, top                0.047% (VDD), 0.082% (VSS), limit 1.0%      r31
Static IR drop, partition          0.0315% (VDD), 0.024% (VSS), limit 1.0%,    r31
                                   fed at its TopMetal1 pins
Static IR drop, partition as the   at most 0.033% (VDD) and 0.025% (VSS),      r31
top feeds it                       ``u_branch1`` the worst
================================== =========================================== ======

The partition's own figure takes ideal supplies at its TopMetal1 pins. The
figure of each partition as the top feeds it adds the top's drop at that
partition's supply terminal to the partition's worst drop. In run r31 that
drop is 0.006 to 0.022 mV on VDD and 0.014 to 0.021 mV on VSS. The top's
analysis joins all pin shapes of a partition at that one terminal, so the
sum does not show how the top's drop varies from strap to strap. With the
top's worst drop anywhere on each net in its place, the sum of run r31 is
still at most 0.079% (VDD) and 0.106% (VSS).
No single analysis of both grids together was run.

The block's limit of 2% static drop, shared as 1.0% in the partition and
1.0% at the top, counts from the TopMetal2 crossings down to its cells. The
drop in your grid above them adds to it. A TopMetal2 grid with a wider pitch
or fewer crossings raises the block's drop and needs a new sign-off run of the
top. ``make power-sources`` writes the feed points from the routed top, with
the pitch and first offsets set in the Makefile.

The LEF view shows every TopMetal1 strap of the block as a shape of its
supply pin, the partitions' straps included: 40 VDD and 37 VSS shapes on
TopMetal1 (run r31). Connect at every crossing, because the sign-off figures
above assume all of them, and route none of your wires on TopMetal1 over the
block. Every supply pin shape lies on a strap of the routed grid, and the
straps end at the die edge.

Reserved Metal5 tracks
----------------------

One Metal5 track in four stays free for your nets outside the partitions.
Metal5 runs horizontally with a pitch of 0.42 um.

=============================== ========================================= ======
Item                            Value                                     Run
=============================== ========================================= ======
Reserved tracks                 y = 0.21 + 1.68 k um, k = 0 to 1,579      r31
Free across the whole width     band, y = 1,141.56 to 1,512.00 um,        r31
                                220 tracks
Free at the partitions' heights arm only, x = 1,266.24 to 1,386.24 um     r31
Clearance of the block's shapes 0.31 um from a reserved track's centre,   r31
                                no shape closer (yield check, 41,286
                                Metal5 shapes)
=============================== ========================================= ======

A net that crosses the block from west to east must therefore use a reserved
track in the band. The LEF view blocks Metal1 to Metal4 over the whole die
and Metal5 over the partitions and over the block's own Metal5 shapes as
drawn, so every reserved track is open outside the partitions. Your router
keeps its own spacing to those shapes. The abstract check
(``make check-abstract``) shows all 1,580 reserved tracks free of
obstructions for a minimum-width wire and its spacing (run r31).

Clocks
------

=============== =========== ========= =================================================
Clock           Frequency   Period    Use
=============== =========== ========= =================================================
``clk_core``    116.736 MHz 8.566 ns  datapath, partitions, port registers
``clk_axi``     58.368 MHz  17.132 ns AXI slave and register file
``scan_clk``    25 MHz      40 ns     every flop in scan shift
=============== =========== ========= =================================================

``clk_core`` and ``clk_axi`` must come from the same source with a fixed
phase, so that every rising edge of ``clk_axi`` coincides with a rising edge
of ``clk_core`` at the pins. The block times every path between the two
domains as synchronous at one core period, so any skew that you add between
the two pins comes out of those paths' margin. ``scan_clk`` runs only in
scan shift and never together with the functional clocks.

Clock matching
^^^^^^^^^^^^^^

The tuner front end and the audio decoder take the same PLL output at a fixed
insertion delay, and this block must match them. The block's tree is not
padded to their figure. It is built for the lowest insertion delay, and the
block keeps its insertion at or below 5.1 ns. Your tree matches the block to
its neighbours by delaying the block's clock pins:

::

   added delay = neighbours' insertion - block's insertion   (same corner)

Take the block's insertion as the mean in the table below and the
neighbours' figure without derate. The port budgets count from a register
that arrives later than this mean (Port budgets). Work out the added delay
at the slow, typical and fast corners. Your delay cannot hit all three
exactly, and what it misses at a corner is skew between the block and its
neighbours, which your timing must cover.
Apply the same delay to ``clk_core`` and ``clk_axi``, set from ``clk_core``,
which clocks 19,346 of the block's 19,518 sinks (run r31). The block's own
trees bring ``clk_axi`` to the arrival of the top's own ``clk_core``
registers, which lie later than the partitions' (run r31). For example,
where the neighbours' insertion is T at the slow corner, you add
T - 2.754 ns ahead of both pins at that corner (run r31). Release 1.2's mean
is 2.333 ns at the slow corner (run r27), so a tree matched to release 1.2
needs 0.421 ns less added delay there, 0.229 ns less at the typical and
0.120 ns less at the fast corner.

The table gives the insertion from each clock pin to every flop and SRAM
clock pin, partitions included, timed flat with sign-off's extracted
parasitics, an ideal edge at the pin and no derate, as the Liberty views
are written (``scripts/write_insertion.tcl``, part of ``make handoff``). The
partition's own figures are those of its clock pin ``clk``.

============== ============ ======= ====== ======== ========= ======== ======
Level          Clock        Corner  Sinks  Min (ns) Mean (ns) Max (ns) Run
============== ============ ======= ====== ======== ========= ======== ======
``dab_sync``   ``clk_core`` slow    19,346 2.562    2.754     3.168    r31
``dab_sync``   ``clk_core`` typical 19,346 1.590    1.728     1.991    r31
``dab_sync``   ``clk_core`` fast    19,346 1.034    1.143     1.332    r31
``dab_sync``   ``clk_axi``  slow    172    3.139    3.147     3.157    r31
``dab_sync``   ``clk_axi``  typical 172    1.954    1.963     1.972    r31
``dab_sync``   ``clk_axi``  fast    172    1.324    1.334     1.342    r31
``dab_branch`` ``clk``      slow    4,061  1.843    1.975     2.171    r31
``dab_branch`` ``clk``      typical 4,061  1.139    1.238     1.417    r31
``dab_branch`` ``clk``      fast    4,061  0.735    0.816     0.970    r31
============== ============ ======= ====== ======== ========= ======== ======

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, SRAMs at -55 C). The 5.1 ns limit is held at the slow corner
by two checks. The flat timing check (``make check-flat-timing``), with a
late derate of 5% and an ``sg13g2_buf_2`` at each clock pin, gives 2.798 to
3.434 ns for ``clk_core`` and 3.336 to 3.354 ns for ``clk_axi`` (run r31).
The partitions' registers take 2.798 to 3.144 ns of that ``clk_core`` range
and the top's own 3.250 to 3.434 ns, the latest being flops of the
demodulator. The insertion check
(``make check-insertion-dab_sync``) reads the top's clock tree database
with placement parasitics and adds the partition's own worst arrival at
each partition clock pin. For the top's own sinks it gives 3.071 to
3.151 ns on ``clk_core`` and 3.227 to 3.244 ns on ``clk_axi`` (run r31).

The Liberty views carry the latency as each clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path``. The hand-off read-back
check (``make handoff``) loads each view in a fresh session and compares
these with the table above. Every one agrees within 0.02%, against a
tolerance of 1%:

============ ======= ============= ============= ============= ============= ======
Clock        Corner  View min (ns) Table min     View max (ns) Table max     Run
                                   (ns)                        (ns)
============ ======= ============= ============= ============= ============= ======
``clk_core`` slow    2.5623        2.5620        3.1685        3.1684        r31
``clk_core`` typical 1.5906        1.5904        1.9907        1.9907        r31
``clk_core`` fast    1.0340        1.0339        1.3318        1.3318        r31
``clk_axi``  slow    3.1394        3.1394        3.1570        3.1570        r31
``clk_axi``  typical 1.9539        1.9539        1.9719        1.9719        r31
``clk_axi``  fast    1.3240        1.3240        1.3422        1.3422        r31
============ ======= ============= ============= ============= ============= ======

You can therefore set your added delay from the views or from the mean
above. The views give a minimum and a maximum, not the mean.

Port budgets
------------

Each port budget counts from the arrival of the port's clock at a
reference register of the top, the one nearest the mean arrival over the
top's own registers, taken midway between early and late. It does not count
from the clock pin.

================================ ======== ====== ========= ==========
Ports                            Clock    Mode   Input max Output max
================================ ======== ====== ========= ==========
``smpN_i``, ``smpN_q``,          clk_core func   3.4 ns
``smpN_valid``
``sb_data``, ``sb_valid``,       clk_core func             4.3 ns
``sym_strobe``
``sb_ready``                     clk_core func   4.3 ns
``s_axi_*``                      clk_axi  func   7.7 ns    7.7 ns
``scan_in``, ``scan_out``        clk_core func   4.3 ns    4.3 ns
every signal port                scan_clk shift  10 ns     10 ns
================================ ======== ====== ========= ==========

The minimum delays are 0 ns. The budgets assume an ``sg13g2_buf_2`` driving
each input and 20 fF on each output. ``sb_ready`` is the one input that is
not registered at its pin. It drives the load enable of the soft-bit output
register within the same cycle. The reset pins have no budget against your
logic. Inside the block the path from each reset pin to its synchronizer's
first stage is held to 4.0 ns.

Sign-off of the top meets every budget in both modes at every corner (run
r31).

Sign-off and the hand-off SDC take each budget's reference register from
the top's own registers, and these arrive later than the mean in the table
of Clock matching, which counts the partitions' registers too. In the flat
timing check, with its late derate, the reference register of ``clk_core``
arrives 0.32 ns after the mean over every register at the slow corner,
0.21 ns after it at the typical and 0.15 ns after it at the fast corner, and
that of ``scan_clk`` within 0.01 ns of these (run r31). Where your tree
matches that mean to your neighbours, each budget therefore counts from an
edge that much later than your registers' edge. Your paths into the block
then have that much more setup margin and that much less hold margin than
the budgets suggest, and your paths out of the block the reverse.

The flat timing check (``make check-flat-timing``) counts the budgets from
the mean over every register and fails hold in shift mode at every corner
(run r31). At the fast corner 31 inputs of the AXI slave miss hold, by up to
0.056 ns at ``s_axi_wdata[12]``, and 6 and 5 of them miss it at the typical
and slow corners, by up to 0.015 ns and 0.031 ns. The functional mode
passes at every corner. Sign-off's worst hold slack in shift mode, taken
from the top's own registers, is +0.075 ns (fast corner, run r31).

The hand-off holds one SDC file for each mode of each level, in plain SDC
that any timer can read. The timer writes it from the project's constraints
on the routed layout, with every corner's parasitics read. Each budget gives
its reference register by ``-reference_pin``, the register of that clock
whose arrival lies nearest the mean at all three corners, and the file
sources no other file. Times are in ns and loads in pF, the units of the
kit's Liberty files. Read it with the level's netlist and the SPEF and
Liberty views of the corner you time. Sign-off picks the register nearest
the mean at each corner alone, so a port path in your timer can differ from
sign-off's by the gap between the two registers' arrivals. On the layout of
run r31 that gap moves no worst slack by more than 1.9 ps.

The hand-off read-back (``make handoff``) times each level in each mode and
corner in two fresh sessions on the hand-off netlist and SPEF, first with
the project's constraints and then with the hand-off SDC. It fails where
either worst setup or worst hold slack differs by more than 5 ps, or where
the SDC sources a file, names a path of the machine or leaves a procedure
of the project defined.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are low active, one for each functional
clock. Both edges of each pass through a two-flop synchronizer of its own
clock, so you may change a pin at any time, but its clock must run while the
reset is low. A domain is in reset from the second rising edge at which its
pin is sampled low to the second at which it is sampled high. Hold each reset
low for at least two rising edges of its clock. Either reset may be asserted
alone while the other domain runs.

============== ============================================== ==========================================
Reset alone    What it does                                   First transfer after it
============== ============================================== ==========================================
``rst_core_n`` flushes the datapath, the timebase and frame   a sample strobe at the first edge after
               lock, holds ``sb_valid`` low, ignores sample   release starts slot 0
               strobes and sets a pending load. The AXI slave
               keeps answering, and core status reads its
               reset values.
``rst_axi_n``  returns the slave, the registers and the       a request present at release completes
               committed set to their reset values, holds     its handshake at the second edge after
               every AXI ready and valid low and clears a     release
               pending load. The core keeps running on its
               shadow copies.
============== ============================================== ==========================================

A transfer in flight when its domain enters reset is dropped. A write whose
response was not given may or may not have taken effect, so write it again.
The interface specification, section Resets at the ports, gives the exact
cycles.

Scan
----

The block has full scan with 8 chains at its pins, shifted by ``scan_clk``
at 25 MHz. Chain ``c`` runs from ``scan_in[c]`` through a segment of the top's
flops and then through chain ``c mod 2`` of partition ``c / 2`` (``u_branch0``
holds chains 0 and 1) to ``scan_out[c]``.

============================== ========================================== ======
Item                           Value                                      Run
============================== ========================================== ======
Chains                         8, ``scan_in[7:0]`` to ``scan_out[7:0]``   r31
Length                         2,436 to 2,438 flops                       r31
``scan_clk`` insertion, slow   2.831 to 3.593 ns                          r31
============================== ========================================== ======

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and both functional clocks
at 0. ``scan_mode`` switches both root clock multiplexers to ``scan_clk`` and
holds the synchronized resets inactive, so a pattern cannot reset the block
while it shifts. ``scan_en`` selects the scan inputs of every flop and
disables the SRAMs. In functional operation both are 0. Both are static
in each mode and have no budget of their own. ``scan_clk`` needs no matching
to the neighbours.

Soft-bit sink
-------------

Your sink must take the 1,536 beats of a data symbol within about 17,000
``clk_core`` cycles of the symbol's first ``sb_valid``, one beat in 11 cycles
on average. ``sb_ready`` may change in any cycle. A slower sink makes the
branches overrun, and the rest of that symbol is dropped, as the interface
specification, section Soft-bit stream, describes.

Register map
------------

The register map is specified in the interface specification, section
Register map. The slave decodes byte addresses 0x00 to 0x40 and answers
SLVERR from 0x44. The map is that of revision 0x02, as in release 1.2.
A driver written for release 1.1 must handle the two clip-count registers
and the revision in ``ID``:

========== ======= ============================================ ==========
Register   Address Content                                      Reset
========== ======= ============================================ ==========
``CLIP01`` 0x3C    branch 0's count in [15:0], branch 1's in    0
                   [31:16]
``CLIP23`` 0x40    branch 2's count in [15:0], branch 3's in    0
                   [31:16]
``ID``     0x00    block code 0xDAB500 in [31:8], revision in   0xDAB50002
                   [7:0]
========== ======= ============================================ ==========

A count advances for each valid sample of its branch with I or Q at full
scale, in every state, and wraps modulo 65,536, so your driver should take
differences of two reads. Writes to both registers are ignored and answered
OKAY. Only the core reset clears the counts. A driver that compares the
whole ``ID`` with 0xDAB50001 rejects revision 0x02: compare bits 31:8 with
0xDAB500 and read the revision from bits 7:0.

Hand-off views
--------------

``make signoff`` gathers the views of both levels from the routed databases
and the sign-off runs into ``build/handoff`` (``make handoff``). The
partition's views are there too, so that you can time the block flat with
its netlists and parasitics. The GDS files carry no time stamps and the
SPEF files no date, so a rebuild gives the manifest's checksums.

======================= ================================================= ===========
View                    What it is for                                    Run r31
======================= ================================================= ===========
GDS                     the block with its four partitions, for your      present
                        layout, DRC and LVS
LEF                     abstract with pins and obstructions, for placing  present
                        and routing the chip (see Supplies and Reserved
                        Metal5 tracks)
Liberty (slow, typical, timing model for your static timing, with the     present
fast)                   clock latency of Clock matching
Netlist                 routed Verilog without fill cells, for LVS and    present
                        gate-level simulation
SPEF, one per corner    sign-off's parasitics, for flat timing with the   present
                        netlists
SDC, ``func`` and       the block's constraints in plain SDC, for timing  present
``shift``               it in the chip and for the port budgets
Pin order               every pin's edge, layer and position, the table   present
                        in Pins
Yield-rule reports      one report for each of the three yield rules,     present
                        for the chip's yield review
Insertion table         minimum, mean and maximum insertion of each       present
                        clock at each corner, the table in Clock matching
Manifest                the list of the hand-off's files with their       present
                        sizes and checksums
======================= ================================================= ===========

The manifest of run r31 gives the size and checksum of each of its 30
files. The release notes list the files of the hand-offs of releases 1.0,
1.1 and 1.2 with their checksums.

The top's Liberty models the partitions by their own views, so a path inside
a partition appears only as the partition's arcs. The flat timing check
(``make check-flat-timing``) times the top with the partitions' netlists and
parasitics instead.

What was not checked
--------------------

- No chip router has been run over the abstract. The abstract check shows
  every reserved track open, and the read-back check loads the LEF in a
  fresh session, but neither routes a net across the block.
- The block's static drop was computed for the TopMetal2 pattern above only.
  Your grid's own drop is not included.
- Scan capture (``scan_mode`` at 1, ``scan_en`` at 0) is not a timed mode of
  the block, and no test patterns are delivered.
- The hand-off SDC has been read back in OpenROAD's timer only. The
  read-back compares the worst setup and hold slack of each mode and corner,
  not each path or the pulse-width checks (Port budgets).
