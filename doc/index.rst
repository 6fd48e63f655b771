DAB diversity synchronizer documents
====================================

Read the design specification first. The interface specification gives
everything seen at the ports and registers, and the other pages build on the
two.

============================ ===================================================
Document                     Content
============================ ===================================================
`Design specification`_      function, arithmetic, control loops, cycle budgets,
                             resets and scan
`Interface specification`_   ports, handshakes, register map, resets at the
                             ports and the outcome where requests meet
`Floorplan and clocking`_    outline, macro and pin placement, clock tree,
                             power grid, yield rules and SRAM timing margin
`Integration notes`_         pins, clocks, resets, sink service, routing over
                             the block, supply and hand-off views
`Design review`_             faults found in review, their fixes and the runs
                             that cover them
`Release notes`_             release 1.0 and the 1.1 candidate: changes,
                             verdicts, views with checksums, known weaknesses
                             and what was not run
============================ ===================================================

.. _Design specification: specification.html
.. _Interface specification: interface.html
.. _Floorplan and clocking: floorplan.html
.. _Integration notes: integration.html
.. _Design review: design_review.html
.. _Release notes: release.html
