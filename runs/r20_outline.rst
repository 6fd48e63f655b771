Run r20: layout tool commands moved, shapes kept inside the outline
=====================================================================

Run r20 rebuilt the layout twice on 8 threads, each time from committed
files with ``make views-dab_sync``. The first build, of commit 58be6d1,
synthesized both levels and laid them out to GDS and views after the four
commands and options that only the layout tool has had moved into
procedures of the tools folder (Tools, section Notes). The second, of commit
6b0ec26, laid out the top again with its rows kept off the die edges. The
partition's inputs did not change, so it kept the databases of the first
build.

Layout tool commands
--------------------

The first build gave the same databases as run r19. Every results file of
both levels that run r19 has (21 databases a level, the final DEF, netlist,
SPEF, LEF and the timing views) is byte for byte equal to run r19's. The
GDS files differ only in the date records of the library and its cells. The
stage figures below equal the run table's rows of run r19.

Shapes outside the outline
--------------------------

Run r19's top reached 0.24 um past the west and east edges and 0.63 um
past the south and north edges. The top's core is its die, so its rows
started on the die edges. The N-well and implants of the end cells of each
band row lay up to 0.24 um west and east of the die, and along the arm's
first and last rows the cells' rails, active and contacts and the grid's
Metal1 rails lay 0.22 um south and north of it. The grid put a via stack on
the north rail under the VSS strap at x = 1,326.24 um, and the TopMetal1
enclosure of that stack took the strap to 0.63 um above the die. On the
south rail the grid added a TopMetal1 piece of 4 x 8.82 um at
x = 1,276.26 um, off the strap pitch and joined to the rails by one stack
only, and made it a shape of the VSS pin. The piece and its Metal2 jumper
reached below the die. Why the grid adds that piece is not known. With no
row on the die edge it adds none. The grid also made Metal1 pin shapes at
the rail ends on the west and east edges (94 of VDD, 96 of VSS). The
partition's core is inset by one row and ten sites, and nothing of its GDS
or LEF lies outside its die.

The fix is in the floorplan of the top (``rows_top.tcl``). It drops the rows
on the south and north edges and shortens every row on the west and east
edges by one site. The grid then lays no rail and no stack on a die edge,
its straps end on the edge, and it lays no loose piece. The scan clock's port buffer, which the placement script holds
on the row at its pin, now goes to the nearest row with that row's
orientation.

The abstract check now reads both levels' GDS, LEF and routed DEF. It fails
on any GDS shape or label and any LEF shape outside the die, and on any
supply pin shape that lies on no strap of the routed grid. A strap is a
piece of the net's TopMetal1 wiring with at least two TopVia1 joints, or one
that holds a partition's strap pin. On the files of run r19 it failed four
checks and passed on those of this run:

.. code-block:: text

   run r19
   FAIL  dab_sync: 508 pin shapes lie within the die (2 outside)
   FAIL  dab_sync: every shape of dab_sync.gds lies within the die, 2652.48 x 2653.56 um, extent (-0.24,-0.63;2652.72,2654.19) (897 outside, ...)
         TopMetal1 VSS wiring at (1276.26, -0.63) to (1280.26, 8.19) has fewer than two joints
   FAIL  dab_sync: 134 VDD pin shapes lie on the 40 routed TopMetal1 straps of VDD with the partitions' strap pins (94 off them, ...)
   FAIL  dab_sync: 134 VSS pin shapes lie on the 37 routed TopMetal1 straps of VSS with the partitions' strap pins (97 off them, ...)
   ok    dab_branch: every shape of dab_branch.gds lies within the die, 1266.24 x 1141.56 um, extent (0,0;1266.24,1141.56) (0 outside)
   ABSTRACT FAIL: 4 checks failed

   run r20
   ok    dab_sync: 317 pin shapes lie within the die (0 outside)
   ok    dab_sync: every shape of dab_sync.gds lies within the die, 2652.48 x 2653.56 um, extent (0,0;2652.48,2653.56) (0 outside)
   ok    dab_sync: 40 VDD pin shapes lie on the 36 routed TopMetal1 straps of VDD with the partitions' strap pins (0 off them, ...)
   ok    dab_sync: 37 VSS pin shapes lie on the 37 routed TopMetal1 straps of VSS with the partitions' strap pins (0 off them, ...)
   ABSTRACT PASS

``make check-abstract-fault`` failed the check on each of five planted
faults, among them a VSS box beside the straps and a VDD strap reaching
0.63 um above the die.

Figures
-------

Stage figures at the slow corner from ``make report-LEVEL-STAGE``. The
partition's equal run r19's at every stage.

========= ============== ============== ============== ============== =========== ===========
Stage     Setup worst,   Setup worst,   Hold worst,    Hold worst,    Cell area,  Cell area,
          r19 (ns)       r20 (ns)       r19 (ns)       r20 (ns)       r19 (um²)   r20 (um²)
========= ============== ============== ============== ============== =========== ===========
3_place   +0.535         +0.631         +0.051         +0.059         437,303     436,521
4_cts     +0.443         +0.522         +0.150         +0.150         447,767     449,077
5_1_grt   +0.549         +0.592         +0.085         +0.124         455,247     456,372
6_final   +0.585         +0.626         +0.113         +0.077         455,247     456,372
========= ============== ============== ============== ============== =========== ===========

================================= ================ ================
Figure of the top                 Run r19          Run r20
================================= ================ ================
Global placement wire length      1,863,465 um     1,938,751 um
Hold buffers at the tree          289              326
Global route overflow at the end  0                0
Global route wire length          2,861,913 um     2,910,880 um
Detailed route wire length        2,251,172 um     2,281,893 um
Detailed route violations         0                0
Setup, sign-off slack check       +0.455 ns        +0.498 ns
Hold, sign-off slack check        +0.057 ns        +0.053 ns
Insertion, top's own sinks        2.539 to         2.446 to
(``clk_core``)                    2.664 ns         2.576 ns
Insertion, top's own sinks        2.626 to         2.569 to
(``clk_axi``)                     2.642 ns         2.593 ns
Insertion at the partitions'      0.880 to         0.787 to
clock pins                        0.881 ns         0.793 ns
================================= ================ ================

The placement moved because the arm lost the rows at its ends, where the
south pins and their port registers lie. Setup improved at every stage, and
the flow's hold at the final stage fell by 0.036 ns. The sign-off slack
check (``signoff run --only slack,electrical``) passed with setup +0.498 ns
and hold +0.053 ns.

Checks
------

``check-floorplan-dab_sync``, ``check-insertion-dab_sync`` (with the
partition's), ``check-yield-dab_sync``, ``check-scan-dab_sync`` (with the
partition's) and the sign-off slack and electrical checks of the top passed
on the second build. ``make power-sources`` wrote the same feed points as
before.

The top's sign-off LVS and macro checks (``signoff run --only lvs,macros``)
compared 163,490 instances, 31,542 nets and 242 ports with no open and no
short, and the macro views passed. The LVS check still ended in an error on
one item, because the partition's own sign-off run was not in this build
folder to show the partition clean inside:

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 1688 s
           error inside/dab_branch: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The top's sign-off DRC was started but did not finish. The machine ran out
of memory 35 minutes in, beside other runs, and its main deck was stopped
(``SIGTERM`` in the N-well rules). In its place the kit's DRC deck ran on
four 30 um wide clips of the GDS along the edges that changed: the arm's
south and north ends (x = 1,246 to 1,406 um) and the band's west and east
ends (y = 1,121 to 1,532 um). Every marker lay within 3 um of a cut edge of
a clip, where the clip itself cuts shapes, and none lay along the die
edge. That is no sign-off DRC.

Not run: the whole sign-off of either level, the top's full DRC, flat
timing, current density, antennas and the hand-off read-back. The top's
DRC, LVS and other sign-off figures of the release therefore still come
from run r19 until the release run.
