.. ------------------------------------------------------------------------------
.. 34_g11_plan_and_layout.rst
.. Speed grade csf_g11: plan timing, placement trial, first layout
.. ------------------------------------------------------------------------------

====================================================
Run 34: csf_g11 plan timing, placement trial, layout
====================================================

1 Purpose
=========

Run 34 gathered the timing behind the plan of the 1.1 GHz speed grade
(``grade/g11/README.rst``), compared the two candidate netlists at
placement after the plan's review (design review, section 12, commit
5353a92), and laid out the chosen one from synthesis to GDS. It ran on the
working build, in this order:

1. ``make g11-retime`` and ``make g11-trial`` (8 threads);
2. a rebuild of every earlier layout after the flow's parameters were added
   (commit 3758ec2), to show that their final DEFs do not change;
3. the review, then ``make g11-place-base`` (A, the 1.5 RTL) and
   ``make g11-place`` (B, the multiply stage and the load select copies)
   side by side with 4 threads each;
4. ``make g11-layout`` with the select copies alone (8 threads, commit
   8556e7d).

2 Timing at 909 ps
==================

The finished 1.5 layout, timed against the grade's clocks with its
extracted parasitics, failed where every path had kept about 14 ps at
1000 ps::

    tns max -38556.12
    wns max -76.68

880 endpoints failed, 272 of them in the column multiply and 154 in the
accumulate loop and partial-sum chain. Synthesis of the 1.5 RTL at 909 ps
without a margin met the clock by its estimate::

    [FLOW-040] 37980 cells, 8645 of them registers, area 9860.5; the clock of
    909 ps is met with 4 ps to spare

Its timing report, with wires from the cell area, failed 135 endpoints, 98
in the column multiply.

3 Earlier layouts
=================

After the core period, the functional constraints, the pin copy, the feed
point file and the synthesis margin became parameters of the flow, every
earlier layout was rebuilt from synthesis. None of the final DEFs changed.

===========================  ==================
Layout                       DEF sha256 (first 16)
===========================  ==================
csf 1.0                      ac7bce4b1e2f2d52
csf 1.1                      23b2e984000fb146
csf 1.2                      7698b4921d10e2cb
csf 1.5                      851fd01ccb3e38e3
csf_c3 1.4, before swap      9d2e9b6af9ca323b
csf_c3 1.4                   48d3547b614a3729
csf_c3 1.6                   4df9690502b0e04d
===========================  ==================

4 Placement trial
=================

Both netlists were synthesized with the 5% margin and placed with the
block's flow, pins and outline. Both met 909 ps after placement and repair,
with no failing endpoint, so the multiply stage gained nothing against its
cost, and the plan's rule dropped it.

====================  ============  ============
Figure                A             B
====================  ============  ============
Synthesis cells       38,910        40,958
Registers             8,645         9,879
SLVT from synthesis   16.0%         13.1%
Start utilization     54.0%         56.6%
clk_core WNS, placed  +25.7 ps      +25.5 ps
clk_reg WNS, placed   +238.9 ps     +187.2 ps
Placed cells          41,330        43,592
Placed cell area      6,671.9 um2   7,246.4 um2
Placed utilization    58.2%         61.2%
====================  ============  ============

5 Layout
========

The grade's layout with the select copies alone, at 8 threads, closed at
every stage without a repair after routing::

    setup  slow  clk_core       20.96          0.0        0
    setup  slow  clk_reg       124.15          0.0        0
    hold   fast  clk_core        5.34          0.0        0
    hold   fast  clk_reg         5.34          0.0        0
    clk_core  sinks  8693  insertion  263.0 to  296.1 ps  skew  33.0 ps

=======================  ===========  ===========  ===========
Figure                   Placed       Tree         Routed
=======================  ===========  ===========  ===========
clk_core WNS, SS         +20.6 ps     +21.8 ps     +21.0 ps
Hold WNS, FF             \-           +5.4 ps      +5.3 ps
Cells                    41,425       \-           42,804
Cell area                6,647.3 um2  \-           6,849.2 um2
Utilization              58.0%        \-           59.1%
Hold buffers             \-           \-           681 (0.75%)
SLVT cells               \-           \-           4,016 (9.4%)
=======================  ===========  ===========  ===========

Synthesis gave 38,919 cells, 8,653 registers and 13.5% SLVT, and the start
utilization was 53.9%. The sign-off run and the own checks of this layout
are in run 35.
