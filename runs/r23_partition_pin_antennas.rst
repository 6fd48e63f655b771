Run r23: partition pins in the top's antenna repair
===================================================

Run r22 failed sign-off's antenna check of the top on one net, ``net7263``,
whose 210 um Metal4 piece at the partition pin ``u_branch3/ctl_freq[6]``
gave a ratio of 232.89 against 200. The router's own antenna check had
passed the same layout, so its repair added nothing. This run found why,
changed the top's global-route stage at the cause, and rebuilt the top from
placement in a build folder of its own (commit c03cf1c).

Cause
-----

The partition's abstract gives each input's gate area on one layer only,
the layer on which the partition's own wiring reaches the gate. For
``ctl_freq[6]`` it reads ``ANTENNAGATEAREA 0.180700 LAYER Metal5``, and 97
pins carry such a layer, from Metal2 to Metal5. The router's check honours
the layer, so it judges the pin from Metal5 up and sees no gate under the
Metal4 piece. Sign-off's check takes the largest gate area of a pin on
every layer, so it counts the gate on that piece. The diode beside the pin
is on the net, but it joins the piece only through the Metal5 trunk at
y = 1,149.75 um. Run r20 moved the top's placement, which brought this
route.

Fix
---

At the top's global route, the diode script (``partition_antennas.tcl``)
now adds a gate area without a layer to every partition pin that has only
layered ones. The router's repair then judges partition pins as sign-off
does. Nothing in the partition changes.

The rebuild from placement gave the placement and clock tree of run r22
again (the same final HPWL of 2,074,009.6 um, the same repair slacks after
the tree, +0.522 ns setup and +0.150 ns hold) and the same global route.
Detailed routing then found three nets over the limit, ``net7263`` among
them. The router counts a little more metal inside the partition than
sign-off does (237.5 against 232.89 on ``net7263``), which takes the other
two over. It placed one Metal5 jumper into the Metal4 run of ``net7263`` at
x = 1,541.79 um, y = 1,175 um, so the piece at the pin is now about 35 um
long.

======================================== ============== ==============
Figure of the top                        Run r22        Run r23
======================================== ============== ==============
Antenna violations at detailed route     92             95
Jumpers                                  92             93
Cells                                    30,291         30,291
Detailed route wire length               2,281,893 um   2,282,001 um
Nets with changed wiring                                37 of 31,532
Setup, flow report at 6_final            +0.626 ns      +0.626 ns
Hold, flow report at 6_final             +0.077 ns      +0.077 ns
Sign-off setup / hold slack              +0.498 /       +0.498 /
                                         +0.053 ns      +0.053 ns
======================================== ============== ==============

Checks
------

OpenROAD's ``check_antennas`` on a database read from the new
``6_final.def`` finds no net and no pin over a limit. Sign-off's checks on
the rebuilt top, each with ``--only``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed, 2196 s
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed

Every slack of each mode and corner lies within 0.03 ps of run r22's. With
the layout meeting the check, the antenna row was taken off
``signoff/pending``.

Not run
-------

- The whole sign-off of the top, and so a verdict, on this layout. The next
  release run gives it. Sign-off's DRC of the rebuilt top was started alone
  and had not finished when this record was written, so no DRC result
  stands for it.
- The strict antenna deck, the project's layout checks and the hand-off on
  this layout.
- The physical effect: the Metal4 piece had no gate under it until Metal5
  joined the pin, where both diodes are connected, so the miss of run r22
  was a difference between the two checks rather than a charge path.
  Sign-off's reading is kept as the rule.
