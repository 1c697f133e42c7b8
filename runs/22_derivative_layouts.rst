.. ------------------------------------------------------------------------------
.. 22_derivative_layouts.rst
.. First layouts and leakage trials of csf_c3
.. ------------------------------------------------------------------------------

=========================================
Run 22: first layouts of the derivative
=========================================

1 Purpose
=========

Run 22 took the three-column derivative csf_c3 from its first synthesis to
its swapped layout twice: first with the block's identifier, then with the
derivative's own after the review of its plan (design review, section 8,
finding D2). It fixed the outline before the first placement, showed that the
shared flow scripts still rebuild the 1.0 layout unchanged, and gave the
leakage goals from a trial round of the swap stage. The working tree started
from b603f5f, and its changes were committed as 651c5e3 to 7fa3c99.

2 Outline
=========

The first synthesis at three columns (``COLUMNS`` = 3, the 1.1 RTL) gave
31,839 standard cells, 7,548 flops and 220 clock gates, with 4,909.9 um2 of
cells, against the estimate of about 31,000 in the derivative's limits. The
floorplan stage sized the core from it with the frozen figures cleared, by
the rule of the flow document, section 1:

::

    cell_area_um2          4909.9
    macro_area_um2         3332.4
    core_width_um         152.280
    core_height_um        100.440
    utilization             0.539

The figures were then frozen in ``flow/settings.tcl`` for three columns
before the first placement ran, and the die area (154.44 x 102.60 um,
15,845.5 um2) was put into ``signoff/csf_c3.toml`` as ``die_area_um2``
between 15,845 and 15,846 um2 with the first commit of the derivative.

3 Shared scripts and the 1.0 layout
===================================

The settings, floorplan, global placement and placement check scripts now
take the column count. The 1.0 layout was then built again from its
synthesis, and the files were compared with those of the build before the
change.

==========================  ==================  ==================
File                        Before (sha256)     After (sha256)
==========================  ==================  ==================
``2_floorplan/csf.odb``     29b5b3b007222794    29b5b3b007222794
``4_place/csf.def``         0dbfd2f01781e575    0dbfd2f01781e575
``7_finish/csf.def``        ac7bce4b1e2f2d52    ac7bce4b1e2f2d52
``7_finish/csf.v``          91e9ea263f0c810b    91e9ea263f0c810b
``7_finish/csf.gds``        e68a8b0c64ee55bf    6f533ab62bfed9f5
==========================  ==================  ==================

The GDS files hold the same 5,869,441 records and differ only in the dates
of the library and structure headers, which the merge writes at each run.

4 Layouts
=========

The first layout closed at its first run, with no change to any setting of
the flow. The clock entered through the middle channel of the south row and
the root gates stood above it, as planned. The second layout is the same
flow on the synthesis with the derivative's identifier, which gave 31,586
cells, and it is the one signed off in run 23.

=====================================  ================  ================
Figure (finished layout, before swap)  First layout      Second layout
=====================================  ================  ================
cells placed                           35,787            35,426
cell area                              5,821.6 um2       5,786.4 um2
setup slack, slow corner, func         +22.98 ps         +22.34 ps
hold slack, fast corner, func          +7.72 ps          +7.59 ps
clk_core insertion, slow corner        255.7 to 284.9    255.0 to 283.3
                                       ps                ps
hold buffers                           1.56%             1.68%
SLVT cells                             3,196 (8.9%)      3,624 (10.2%)
global route overflow                  \-                0 (5 edges over
                                                         the adjusted
                                                         capacity)
detailed route violations              0                 0
=====================================  ================  ================

5 Leakage trials
================

The swap stage of release 1.2 then ran on each finished layout in its own
copy (``make c3-layout``), and its survey gave the cells' leakage at the slow
corner without activity.

==============================  ==============  ==============
Figure                          First layout    Second layout
==============================  ==============  ==============
cell leakage before             284.9 uW        307.1 uW
cell leakage after              203.7 uW        222.0 uW
reduction                       28.5%           27.7%
swaps (L to R, SL to L, SL to   4,114 (2,398,   4,219 (2,439,
R)                              631, 1,085)     731, 1,049)
setup slack after, func         +10.03 ps       +10.00 ps
==============================  ==============  ==============

The goals were first set from the first trial. The second synthesis left
428 more SLVT cells after repair, so the second trial read 18 uW more after
the swap, and the goals were set again from it (``cell_leakage_power_mw``
at most 0.272 mW, ``leakage_power_mw`` at most 2.593 mW, from the survey's
222.0 uW and the ratio of about 1.2 that sign-off read against the survey on
1.1 and 1.2). A sign-off run started on the second layout with the first
goals was stopped at its grid check, before its power check had read any
leakage, and no sign-off run read the derivative's leakage before the goals
were final.

6 Checks
========

The own checks ran on the first swapped layout (``make c3-checks``) and all
passed: utilization 53.9% at the start and 60.5% routed, skew 28.3 and
42.8 ps, insertion 284.2 and 279.3 ps at the slow corner, hold buffers 1.56%,
SLVT 4.1%, idle over full load 11.3%, 13.6% and 11.1% at the typical, slow
and fast corners, 0 chains failing, 0 unknown cycles and 0 errors, 0 swap
faults and 0 slack faults. The early sign-off checks passed on the placed
layout (``make c3-early``).

7 Not checked
=============

The first layout was not signed off. Sign-off's figures of the derivative are
those of run 23, on the second layout.
