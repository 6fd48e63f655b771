Integration notes
=================

``dab_sync`` is a hard block of 2,652.48 x 2,653.56 um (the outline frozen
with the RTL; floorplan plan, section Measured outline) that turns four DAB antenna branches into one soft-bit stream
for the channel decoder. It holds four copies of the partition ``dab_branch``
and 19 SRAM macros. This page gives what you need to place it in the chip,
clock it, feed it and connect its ports. The ports themselves are specified in
the interface specification.

Pins
----

The partitions fill the corners, so the pins lie in the horizontal arm of the
block (the band, y = 1,141.56 to 1,512.00 um) on the west and east edges,
and in the vertical arm (x = 1,266.24 to 1,386.24 um) on the south edge. The
north edge has no pins. Within each side the pins follow the port order of
``dab_sync``.

===== ============================================= ===============================
Edge  Pins, in order                                Direction of the order
===== ============================================= ===============================
West  ``smp0_i``, ``smp0_q``, ``smp0_valid``, then  north to south, branch 0
      branches 1, 2 and 3 alike                     northmost
East  ``sb_data``, ``sb_valid``, ``sb_ready``,      north to south
      ``sym_strobe``
South clocks, resets, ``s_axi_*``, ``scan_en``,     west to east, clock pins on
      ``scan_mode``, ``scan_in``, ``scan_out``      Metal4
===== ============================================= ===============================

The exact positions are in the block's LEF view (see Hand-off views).

Clocks
------

``clk_core`` (116.736 MHz) and ``clk_axi`` (58.368 MHz) must come from the same
source with a fixed phase: every rising edge of ``clk_axi`` coincides with a
rising edge of ``clk_core`` at the pins. The block times paths between the two
domains as synchronous, so any skew between the two pins comes out of those
paths' margin. ``scan_clk`` (25 MHz) is used only in scan shift and never runs
together with the others. ``scan_mode`` and ``scan_en`` are static in each
mode: both 0 in functional operation and both 1 in shift.

The chip clocks the tuner front end and the audio decoder at a fixed
insertion delay, and this block must match them. The figure the chip needs is
not known yet, so the block's tree is built for the lowest insertion delay
within its limit of 5.1 ns at the slow corner, and you take the delay from the
table below to balance the chip's tree. The flat timing check measured it on
the routed block of run r13, from each clock pin to every flop and SRAM clock
pin, the partitions' included, with extracted parasitics:

============================== ================ ================
Insertion delay, pin to flops  ``clk_core``     ``clk_axi``
============================== ================ ================
Slow corner (1.08 V, 125 C)    2.373 to 2.685   2.420 to 2.436
                               ns               ns
Typical corner (1.20 V, 25 C)  1.506 to 1.706   1.524 to 1.541
                               ns               ns
Fast corner (1.32 V, -40 C)    1.009 to 1.140   1.045 to 1.064
                               ns               ns
============================== ================ ================

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. Your drivers and loads must meet them when the chip
clocks this block at the same insertion delay as its neighbours.

================================ ========== ================ =================
Ports                            Clock      Input delay max  Output delay max
================================ ========== ================ =================
``smpN_i``, ``smpN_q``,          clk_core   3.4 ns
``smpN_valid``
``sb_data``, ``sb_valid``,       clk_core                    4.3 ns
``sym_strobe``
``sb_ready``                     clk_core   4.3 ns
``s_axi_*``                      clk_axi    7.7 ns           7.7 ns
``scan_in``, ``scan_out``        scan_clk   10 ns            10 ns
================================ ========== ================ =================

``sb_ready`` is the one input that is not registered at its pin. It drives the
load enable of the soft-bit output register within the same cycle.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are low active, one for each functional
clock. Both edges of each pass through a two-flop synchronizer of its own
clock. The pins may therefore change at any time with respect to the clocks,
but the clock must run while the reset is low, because a reset takes effect
only at the clock's edges. Hold each reset low for at least two rising edges
of its clock. Either reset can be asserted alone while the other domain keeps
running. What each does at the ports, and the first cycle in
which each port accepts a transfer again, are given in the interface
specification, section Resets at the ports.

Soft-bit sink
-------------

Your sink must take the 1,536 beats of a data symbol within about 17,000
``clk_core`` cycles of the symbol's first ``sb_valid``, an average of one beat
in 10 cycles. ``sb_ready`` may change in any cycle. A slower sink makes the
branches overrun, and the rest of that symbol is dropped, as the interface
specification, section Soft-bit stream, describes.

Routing over the block
----------------------

Signals inside the block use Metal1 to Metal5, and its power grid uses Metal5
and TopMetal1. TopMetal2 is yours. Every fourth Metal5 track, counted from the
die's lower edge, stays free outside the partitions for chip nets crossing the
block. The top's Metal5 tracks lie 0.21 um above the row grid, so the reserved
tracks are at y = 0.21 + 1.68 k um from the die's lower edge (run r04). The
tracks cross the whole width of the block only in the band, 370.44 / 1.68 =
220 tracks. At the height of a partition
they are free only across the 120 um vertical arm.

Power
-----

Feed both supplies from TopMetal2 at its crossings with the block's TopMetal1
straps, which run the full height of the block. The block's static IR drop
limit of 2% of the supply counts from those crossings down to its cells, and
the drop in the chip's own grid above them adds to it.

The block's sign-off assumes horizontal TopMetal2 straps 145.92 um apart for
each net, VDD at y = 72.96 + 145.92 k um and VSS at y = 145.92 + 145.92 k um
from the die's lower edge, and feeds each net at every crossing with its own
TopMetal1 straps (652 points for VDD and 666 for VSS). The VDD straps lie at
x = 49.44 + 72.96 k um and the VSS straps at x = 12.96 + 72.96 k um. A chip
grid with a wider TopMetal2 pitch raises the block's drop and needs a new
sign-off run. ``make power-sources`` writes the feed points from the routed
top.

Hand-off views
--------------

``make handoff`` gathers these views of both levels from the routed
databases and the sign-off runs into ``build/handoff``.

====================== ============================================== =============
View                   Content                                        Source
====================== ============================================== =============
GDS                    layout of ``dab_branch`` and ``dab_sync``      routed database
LEF                    abstract with pins, obstructions and supply    routed database
                       straps
Liberty                timing model at the slow, typical and fast     routed database,
                       corners, one session a corner                  extracted
Netlist                routed Verilog netlist without fill cells      routed database
SPEF                   extracted parasitics for each corner           sign-off run
SDC                    constraints for the functional and shift modes ``constraints/``
====================== ============================================== =============

The top's Liberty models the partitions by their own views, so a path inside
a partition appears only as the partition's arcs. The flat timing check
(``make check-flat-timing``) times the top with the partitions' netlists and
parasitics instead.
