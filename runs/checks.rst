Project checks: first runs
==========================

The project's own checks cover what sign-off does not judge: a four-state
reset simulation of the top, a scan shift simulation through every chain,
the three yield rules and the clock insertion delay. Each runs from
``mk/checks.mk`` and ends with a PASS or FAIL line. A missing database, an
unparsed line or a simulation that stops early fails the check.

========================= ==================================== ============================================
Target                    Script                               Reads
========================= ==================================== ============================================
``check-reset-x``         ``tb/reset_xcheck_tb.sv``            register transfer level of ``dab_sync``,
                                                               SRAM and cell models
``check-scan-LEVEL``      ``scripts/check_scan.py``,           latest DEF of the level (``6_final.def``,
                          ``scripts/check_scan_netlist.tcl``   else ``3_place.def``), ``scan_chains.txt``
``check-yield-LEVEL``     ``scripts/check_yield.py``           ``6_final.def``, else ``6_1_fill.odb`` or
                                                               ``5_route.odb`` written out as DEF, else
                                                               ``3_place.def``
``check-insertion-LEVEL`` ``scripts/check_insertion.tcl``      ``4_cts.odb`` and the level's functional
                                                               constraints, slow corner
``check-faults``          ``tests/faults/``                    each check on a bad input, passes only
                                                               when every check fails there
========================= ==================================== ============================================

Results on the current databases
--------------------------------

The partition had been routed and the top only placed when these ran, with
``make -k checks`` and ``make check-faults``.

========================== ============ ====================================================
Check                      Result       Figures
========================== ============ ====================================================
Reset, ``dab_sync``        PASS         9 control outputs known in reset and in 32 cycles
                                        after it
Scan, ``dab_branch``       PASS         2 chains of 2,011 flops, each pattern out after
                                        exactly 2,011 shifts, on the routed DEF
Scan, ``dab_sync``         PASS         8 chains of 2,404 to 2,405 flops through the
                                        partitions, spread 0.0%, on the placed DEF
Padding, ``dab_branch``    PASS         8,570 flops and cells of five or more signal pins
Clock layers,              FAIL         15 of 592 clock nets above the leaf level have a
``dab_branch``                          Metal2 or Metal3 piece more than 1 um from their
                                        via stack
Padding, ``dab_sync``      PASS         7,261 cells, placed DEF
Clock layers, ``dab_sync`` cannot run   the top is not routed
Reserved tracks,           PASS         12,386 Metal5 shapes outside the partitions,
``dab_sync``                            1,580 tracks at 0.21 + 1.68 k um, placed DEF
Insertion, ``dab_branch``  PASS         4,026 clock pins at 1.528 to 1.633 ns, limit 2.2 ns
Insertion, ``dab_sync``    cannot run   no database after clock tree synthesis
========================== ============ ====================================================

The 15 clock nets off their layers are mostly the nets from a clock gate's
output to the first buffer of its subtree. The router reaches the gate's
``GCLK`` pin with a Metal3 jog of 1.4 to 3 um before it climbs to Metal4::

   _00323_: patch on Metal2 at (1011.79, 411.23) to (1012.00, 411.75)
   _00328_: patch on Metal3 at (999.89, 403.52) to (1000.40, 403.72)
   FAIL  dab_branch: 592 clock nets above the leaf level (614 leaf nets)
         on Metal4 and Metal5 apart from the via stacks at pins (15 nets off)

The check counts every Metal1 to Metal3 shape that lies more than 1 um from
a Metal3 to Metal4 via of the same net as off the rule. A first run on an
earlier routing of the partition found 529 such nets, most of them routed
on Metal2 and Metal3 alone. The jogs left now are a question for the routing
of the partition, not of the check.

Bad inputs
----------

Each check failed on its bad input, and each fault target confirms the
expected failure line:

================================ ==================================================== ===========================================
Fault                            Made by                                              Seen
================================ ==================================================== ===========================================
FIFO count without reset         ``tests/faults/reset_x_fifo_count.patch`` on a copy  ``sb_valid is unknown`` in all 32 cycles,
                                 of the register transfer level                       ``RESET X FAIL``
One flop left out of chain 1     ``tests/faults/scan_skip_flop.tcl`` on a copy of the ``chain 1: 2011 flops, pattern out after
                                 partition DEF                                        2010 shifts``
Flop pushed against a neighbour  ``tests/faults/yield_faults.py``, placed partition   1 of 8,552 cells without a free site
Clock port net moved to Metal3   ``tests/faults/yield_faults.py``, routed partition   ``clk: wire on Metal3 at (1242.14, 1.28)
                                                                                      to (1242.34, 40.00)``
Metal5 VDD wire on a reserved    ``tests/faults/yield_faults.py``, placed top         1 shape too near the track at y = 1325.73
track
Eight delay cells at the clock   ``tests/faults/insertion_slow_root.tcl`` on a copy   4,026 clock pins at 6.339 to 6.444 ns,
root                             of the partition's ``4_cts.odb``                     limit 2.2 ns
================================ ==================================================== ===========================================

How the figures are taken
-------------------------

Insertion delay is the late arrival of the rising clock edge at every flop
and macro clock pin, with the 5% derate of the functional constraints, from
the level's clock port at the slow corner. Until a level is routed, the wire
parasitics are estimated from placement. A database whose clock nets still
drive more than 64 loads has no clock tree, and the check refuses it. At the
top, the arrival at each partition clock pin is held to 2.9 ns, and the
partition's own worst arrival is added to it for the total of 5.1 ns.

A clock net is above the leaf level when it drives a clock buffer,
inverter, delay cell, clock gate or clock multiplexer, or a partition's
clock pin. The net that reaches a partition pin counts as a trunk, because
the tree continues inside the partition.

Not run yet
-----------

- The clock layer rule and the insertion delay of the top, which needs the
  top's clock tree and routing.
- The reserved tracks on a routed top. The check reads signal wires and vias
  too, so it will cover them once the routed DEF exists.
- Insertion delay with extracted parasitics and at the fast corner, which the
  integration notes also ask for.
