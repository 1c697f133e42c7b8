.. ------------------------------------------------------------------------------
.. 03_first_route.rst
.. Clock tree, routing and finish of the full block
.. ------------------------------------------------------------------------------

==================================
Run 03: first route to GDS
==================================

1 Purpose
=========

The placed block of commit 72c33c2 (``COLUMNS`` = 4) was taken through the
clock tree, timing repair at both corners, global and detailed routing, fill
and the GDS merge (``make finish``), to judge whether the floorplan routes and
closes timing before the first whole sign-off run.

2 Result
========

Global routing ended without real overflow. Its last lines were::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (26.2, 93.5) (28.5, 95.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

The detailed route was clean after six iterations (3,628 violations after the
first, 0 after the sixth), with 230,439 um of wire and 401,388 vias. The
table gives the timing of each stage from the flow's own reports, at the
slow corner for setup and the fast corner for hold, in the functional mode.

================================  ============  ============  =============
Stage                             Setup WNS     Hold WNS      Parasitics
================================  ============  ============  =============
Placement                         +28.8 ps                    placement
Clock tree and repair             +21.8 ps      +6.7 ps       placement
Global route                      +12.8 ps      +4.5 ps       global routes
Finish                            +21.1 ps      +4.4 ps       extracted
================================  ============  ============  =============

No stage had a failing endpoint, so the total negative slack was 0 in both
checks at both corners. The shift mode showed the same hold slack as the
functional mode, since the scan paths were repaired together with the
functional ones. The run took 57 s from synthesis to GDS, of which the clock
tree and repair took 20 s, routing 7 s and the finish 5 s with 8 s more for
the GDS merge.

3 Unchecked
===========

The extraction of the flow uses the platform's rules for both corners, and
the SRAM timing rests on their typical view, so these figures are estimates
until sign-off extracts the layout itself (run 04).
