Floorplan and clocking
======================

The block is near square. The four copies of ``dab_branch`` sit at its
corners, and the top logic of ``dab_sync`` with its three SRAMs fills the
cross between them. The horizontal arm of the cross (the band) carries the
data flow from the sample pins on the west edge through the combiner at the
centre to the soft-bit pins on the east edge. The vertical arm carries the
AXI slave, the clock and reset control and the scan control at its south end,
next to their pins, and the alignment unit at its north end.

Sizes in this page are in micrometres with the origin at the block's
south-west corner. Figures marked (est.) rest on the first estimate of 18,000
cells a partition and are replaced by the measured cell area at RTL freeze,
when the outline is fixed. Macro sizes come from the SRAM LEF views of the
PDK, and timing figures from their Liberty views at the slow corner
(1.08 V, 125 C).

Outline
-------

Partition utilization is the standard-cell area over the core area less the
macro area, and the outline is sized for 52%::

   W_p * H_p = A_macro + A_cell / 0.52
   W         = 2 W_p + 120          (vertical arm of 120 um)
   H         = 2 H_p + 370          (band of 370 um)
   0.95 <= W / H <= 1.05

The partition's width is set by its north row, which holds ``sym0`` and the
impulse bank side by side (784.48 + 416.64 = 1,201.12 um), and
``W_p = 1,230`` leaves 28.88 um. Its macro area is
3 x (784.48 x 191.34) + 416.64 x 118.78 = 499,795.71 um².

=============================== =============== ===============================
Quantity                        Value           Derivation
=============================== =============== ===============================
Partition ``W_p x H_p``         1,230 x 1,050   first estimate (est.)
Cell area at 52%                411,686 um²     0.52 x (1,291,500 - 499,796)
                                                (est.)
Mean cell area                  22.9 um²        411,686 / 18,000 (est.)
Block ``W x H``                 2,580 x 2,470   2 x 1,230 + 120, 2 x 1,050 +
                                                370 (est.)
Aspect                          1.045           2,580 / 2,470 (est.)
Heights in the aspect window    2,457 to 2,716  2,580 / 1.05 and 2,580 / 0.95
``H_p`` in the window           1,043.6 to      (H - 370) / 2
                                1,172.9
Cell area that fits at 52%      407,575 to      0.52 x (1,230 H_p - 499,796)
                                490,290 um²
=============================== =============== ===============================

If the measured cell area at RTL freeze falls below 407,575 um², the aspect
window holds the partition at 1,043.6 um and utilization ends below 52%. Above
490,290 um², the partition must widen. Round ``W_p`` to whole sites
(0.48 um) and ``H_p`` to whole rows (3.78 um), and keep ``W_p + 120`` a whole
number of TopMetal1 strap pitches (see Power grid).

The yield rule's empty sites come out of the 48% that is not cell area. Each
padded cell takes two sites of 0.48 x 3.78 um, 3.63 um². Even if all 18,000
cells were padded, that is 65,318 um², or 8.3% of the 791,704 um² of free core
area (est.).

Measured outline
----------------

The outline now follows the partition's synthesized cell area of
482,108 um² at ``BFLY_COUNT = 1``. The width is set by the north row and by
the TopMetal1 strap pitch of 72.96 um, with the first strap 12.96 um inside
each edge, so that the straps lie symmetric about the partition's centre line
and the east copies stay on the top's pitch.

=============================== ========================= ==========================================
Quantity                        Value                     Derivation
=============================== ========================= ==========================================
Partition width                 1,266.24 um               2 x 12.96 + 17 x 72.96
Core height                     1,134.00 um (300 rows)    (499,796 + 482,108 / 0.52) / 1,256.64,
                                                          down to whole rows
Partition utilization           52.1% as synthesized      482,108 / (1,256.64 x 1,134.00 - 499,796)
Partition die                   1,266.24 x 1,141.56 um    core plus one row above and below
Vertical arm                    120 um                    1,266.24 + 120 = 19 x 72.96
Band                            370.44 um                 98 rows
Block                           2,652.48 x 2,653.56 um    2 x 1,266.24 + 120, 2 x 1,141.56 + 370.44
Aspect                          1.000                     within 0.95 to 1.05
=============================== ========================= ==========================================

Placement adds scan flops, clock gates, buffers and the repair's cells, and
the utilization of the partition rises to 61.4% placed and 63.3% routed. The
estimates in the rest of this page are kept for reference. The outline is
frozen with the RTL at commit c70ce62, and each level's locked limits hold its
die area as a goal (1,445,489 um² for ``dab_branch`` and 7,038,515 um² for
``dab_sync``, each within 1 um²), so that sign-off fails a layout whose
outline moves.

Partition
---------

You design the partition as the north-west copy (R0), with its band-facing
edge to the south and its inner edge to the east. ``sym0`` lies along the
north edge with its pins down and ``sym1`` below it mirrored, and both face
the transform engine between them. The weight bank lies below ``sym1`` with its
pins to the south, facing the weighting logic along the south edge. The
impulse bank sits in the north-east corner. The rotator, null detector and
phase-reference logic fill the east side below it.

============== ====== ================== ====== ==================
Macro          SRAM   Size (um)          Orient Origin (est.)
============== ====== ================== ====== ==================
``sym0``       512x64 784.48 x 191.34    R0     (0, 858.66)
``sym1``       512x64 784.48 x 191.34    MX     (0, 434.33)
weight bank    512x64 784.48 x 191.34    R0     (0, 232.99)
impulse bank   256x32 416.64 x 118.78    R0     (813.36, 931.22)
============== ====== ================== ====== ==================

Each of the three SRAM types used here has its signal pins on Metal2 along one
long edge, the south edge in R0. The vertical stack holds 3 x 191.34 = 574.02
um of macros in 1,050 um, which leaves 475.98 um. A 10 um gap between ``sym1``
and the weight bank is covered by a placement blockage, because the tap cell
step leaves rows under 14 um beside a macro without taps. The remaining 465.98
um is split evenly between the engine channel and the south strip, 232.99 um
each (est.). In the north row, the 28.88 um between ``sym0`` and the impulse
bank is wide enough for tapped rows and needs no blockage.

All signal pins of the partition lie on its south edge near the inner
corner, so that the four copies' buses meet at the centre of the block. The
353 signal pins take 169.44 um at 0.48 um, on Metal2 and Metal4 in turn. The
``wc_`` pins lie nearest the corner, because the combiner sits at the
centre. The clock pin is on Metal4.

Top level
---------

=============== ====== =========== ==================
Instance        Corner Orientation Origin (um)
=============== ====== =========== ==================
``u_branch0``   NW     R0          (0, 1,512.00)
``u_branch1``   NE     MY          (1,386.24, 1,512.00)
``u_branch2``   SW     MX          (0, 0)
``u_branch3``   SE     R180        (1,386.24, 0)
=============== ====== =========== ==================

The band spans y = 1,141.56 to 1,512.00 and the vertical arm x = 1,266.24
to 1,386.24 (measured outline). The combiner sits at the centre, where the
four partition pin groups meet.

The top's core is its die, but its rows stop one site (0.48 um) short of the
west and east edges and one row short of the south and north edges. A cell's
N-well reaches 0.24 um past its outline and its rails 0.22 um, so a row on
the die edge would put cells, grid rails and the strap vias on them outside
the block.

A single row of the three previous-symbol banks east of the combiner does
not route. The banks obstruct Metal1 to Metal4, Metal5 runs across, and
about 350 nets of the top need to cross the band from north to south (design
review DR-15, run r09). The banks therefore lie at the band's middle height
with their pins down (R0), one in the west band and two in the east band
beyond the pin groups of ``u_branch1`` and ``u_branch3``:

=============== ==================== =====================================
Bank            x (um)               Reason
=============== ==================== =====================================
``u_prev0``     249.60 to 666.24     west band, clear of the sample pins
                                     and of the west pin groups
``u_prev1``     1,650.24 to 2,066.88 east of the pin groups at about
                                     1,410 to 1,584
``u_prev2``     2,151.36 to 2,568.00 an 84.48 um channel from ``u_prev1``
                                     and 84.48 um from the east edge
=============== ==================== =====================================

The band from x = 666 to 1,650 holds no macro. Wires cross it freely where
the pin groups meet, and both channels in the east band hold logic. Each
bank's lower edge lies on a reserved Metal5 track at y = 1,231.65. The
wires from ``u_prev0`` to the demodulator are the longest of the three banks,
and the top still met setup with 0.60 ns of slack after extraction (run r11).

Because each part of the cross holds logic, the block has no plain channel.
A plain channel that a later floorplan needs must be at most 40 um wide.

===== ==================================================== ===== ===================
Edge  Pins                                                 Count Span
===== ==================================================== ===== ===================
West  ``smp0_*`` (northmost) to ``smp3_*``, each branch as 100   84 um of the band,
      ``_i``, ``_q``, ``_valid``                                 Metal3 at 0.84 um
East  ``sb_data``, ``sb_valid``, ``sb_ready``,             19    16 um of the band,
      ``sym_strobe``                                             Metal3 at 0.84 um
South AXI4-Lite, clocks, resets, ``scan_*``                121   58.08 um of the arm,
                                                                 Metal2 and Metal4
                                                                 at 0.48 um
===== ==================================================== ===== ===================

The partitions take the rest of each edge, and the pins of the top must
therefore lie within the band or the arm. On one layer at 0.96 um the south
group would need 116.16 of the arm's 120 um, which is why both vertical layers
are used. The west and east pins stay off Metal5, which holds the reserved
tracks. The three clock pins are on Metal4.

Clocking
--------

=============== =========== ========= ==============================================
Clock           Frequency   Period    Use
=============== =========== ========= ==============================================
``clk_core``    116.736 MHz 8.566 ns  datapath, partitions, port registers
``clk_axi``     58.368 MHz  17.132 ns AXI slave and register file, rising edges on
                                      every other ``clk_core`` rising edge
``scan_clk``    25 MHz      40 ns     every flop in ``shift``
=============== =========== ========= ==============================================

Two ``clock_mux`` wrappers sit next to the clock pins at the south end of the
arm, one for each functional clock. ``scan_mode`` selects ``scan_clk`` in
both, and all flops of the block then shift on one clock. From the muxes one
trunk runs up the arm on Metal4 to the centre (1,235 um), then on Metal4 and
Metal5 to the four partition clock pins (about 245 um further), along the band
and to the arms. The farthest top sink, at the east or west end of the band,
is about 1,235 + 1,290 = 2,525 um of wire from the pins. Inside a partition
the farthest sink is at most 1,230 + 1,050 = 2,280 um from its clock pin
(est.).

=============================== ========= =====================================
Insertion delay, slow corner    Limit     Measured
=============================== ========= =====================================
Clock pin to partition clock    2.9 ns    0.76 ns, tree stage with placement
pin                                       parasitics (run r13)
Partition clock pin to every    2.2 ns    1.53 to 1.63 ns (run r07)
flop and macro
Total, every flop and macro of  5.1 ns    2.37 to 2.69 ns, flat with
``clk_core`` and ``clk_axi``              extracted parasitics (run r13)
=============================== ========= =====================================

In the routed top the ``clk_axi`` multiplexer sits at the south end of the
arm beside its pin, and the ``clk_core`` multiplexer at the centre, where the
tree's root lies. ``scan_clk`` reaches both through one ``sg13g2_buf_16`` at
its pin, and three buffers on the AXI multiplexer's scan input keep the two
trees together in ``shift`` (run r13).

Build the tree for the lowest insertion delay within these limits. The top's
tree is balanced to the latency that the partition's timing views give, and
the ``clk_axi`` tree to the ``clk_core`` tree, because paths between the two
domains are timed as synchronous.

Power grid
----------

============== ================================================ ===============
Level          Grid                                             Supply pins
============== ================================================ ===============
``dab_branch`` Metal1 rails joined by via stacks to vertical    its TopMetal1
               TopMetal1 straps. Horizontal Metal5 straps over  straps
               the SRAMs cross their vertical Metal4 supply
               pins and join the TopMetal1 straps.
``dab_sync``   Metal1 rails in the cross joined to vertical     TopMetal1
               TopMetal1 straps. Horizontal Metal5 straps in    straps, the
               the band leave every reserved track free. The    partitions'
               top's TopMetal1 straps meet the partitions' end  included
               to end, so each column runs the block's height.
============== ================================================ ===============

The partition's TopMetal1 straps are placed symmetrically about its vertical
centre line, so that the mirrored copies keep the same strap positions. With
strap pitch ``P`` and first offset ``o``, ``W_p - 2 o`` must be a multiple of
``P``. The east copies start at ``W_p + 120``, which must also be a multiple
of ``P`` for their straps to lie on the top's pitch. Straps on TopMetal1
tracks make ``P`` a multiple of the 2.28 um TopMetal1 pitch. The first estimate's 1,350 um is not
such a multiple, and ``W_p`` is therefore rounded at RTL freeze together with
the pitch.

Metal1 and Metal5 are both horizontal, with a pitch of 0.42 um. A row of
3.78 um is 9 tracks, and the rails therefore step one track per row through
the four-track pattern of reserved tracks (period 1.68 um). A TopVia1 landing
is 0.62 um square (a 0.42 um cut with 0.1 um of Metal5 around it), and its
centre must be at least 0.62 um from a reserved track's centre. That is half
the landing (0.31 um), the Metal5 spacing (0.21 um) and half a minimum-width
wire (0.1 um). On the track grid only one rail in four is far enough
(0.84 um), always of the same net. With the rows offset by half a track
(0.21 um), two rails in four, one of each net, lie 0.63 um away and take
stacks. That margin is 0.01 um. The rails between them are joined to a
stacked rail of the same net by short Metal2 jumpers under each TopMetal1
strap. A Metal5 strap in the band lies between two reserved tracks. Wide, long
Metal5 shapes need a spacing of 0.24 um, which limits the strap to
1.68 - 0.2 - 2 x 0.24 = 1.00 um.

The chip feeds the block from TopMetal2 at its crossings with the TopMetal1
straps. The static drop limit of 2% is split as 1.0% in the partition and
1.0% at the top, because the drops of the two levels add. At 1.08 V that is
10.8 mV for each level and each rail.

Yield rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - How it is met
     - Check on the routed database
   * - Clock nets above the leaf level route only on Metal4 and Metal5
     - routing layer range Metal4 to Metal5 on those nets, trunk drawn on
       Metal4 up the arm
     - every wire of such a net lies on Metal4 or Metal5, apart from the via
       stack at a pin
   * - One empty site each side of every flop and every cell with five or
       more signal pins
     - placement padding of one site each side in every placement and
       legalization step
     - the neighbouring site on each side holds no cell or only a fill cell
       (``sg13g2_fill_*``)
   * - One Metal5 track in four free outside the partitions
     - routing blockages on the reserved tracks and grid straps placed
       between them at the top
     - no shape of the top lies within a minimum-width wire and its spacing
       (0.31 um) of a reserved track's centre

Only signal pins count for the padding rule, because supply pins connect
by abutment. The reserved tracks are every fourth Metal5 track from the die's
lower edge, and their first offset is set with the top's grid.

SRAM timing margin
------------------

The SRAM read data is registered in the first row of flops at the macro's pin
edge, with no logic in between, and the clock reaches each macro no later than
its capture flops.

=========================================== ===========
Read path, slow corner                      Time
=========================================== ===========
Clock period                                8.566 ns
Clock to output, 512x64 and 512x32          -6.6 ns
Setup uncertainty                           -0.26 ns
OCV, 5% of 6.6 ns                           -0.33 ns
Left for setup, wire and clock arrival      1.376 ns
Setup of ``sg13g2_sdfrbp_1`` at sharp edges -0.35 ns
Left for the wire and clock arrival         1.03 ns
=========================================== ===========

The Liberty tables give 6.31 to 6.58 ns for the 512x64 and 6.27 to 6.55 ns for
the 512x32 at clock transitions up to 0.35 ns and loads up to 0.034 pF. Slower
clock edges cost more, and at 0.6 ns the 512x64 reaches 6.73 ns. Keep the
macro clock transition at or below 0.35 ns. The 256x32 is about 1.3 ns faster.
On the input side the macros ask for up to 0.85 ns of hold at the slow corner
and 0.35 ns at the fast one. A macro clock that arrives no later than the
launching flops' clock eases this hold as well.
