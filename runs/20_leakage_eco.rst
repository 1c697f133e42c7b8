.. ------------------------------------------------------------------------------
.. 20_leakage_eco.rst
.. Leakage recovery on the finished 1.1 layout
.. ------------------------------------------------------------------------------

==================================
Run 20: leakage recovery ECO
==================================

1 Purpose
=========

Run 20 built the threshold-voltage swap of release 1.2 on the finished 1.1
layout, which make rebuilds from the released scripts, and signed it off
twice from the working tree: once with the stage as first committed
(e3355b7), and once with the stage after its review (the working tree of
49c26f2, whose layout the later commits leave unchanged). The plan,
``eco/leakage/README.rst``, and its goals were committed before the first
sign-off run. Each attempt below was judged by the stage's own survey at the
slow corner, and the two sign-off runs by the command's power figures.

2 Attempts
==========

Before the first complete stage, the rounds stopped on script faults: a port
taken for a pin, the database's escaped names, rounding of the slack tables,
and setup losses that no swap on the path explained. Those came from the
slews of swapped drivers of other inputs of the path's cells, so the stage
now searches a path's fan-in cone. A strict reading of the hold rule, in
which no endpoint at all may lose hold, took back more than half of the
swaps, since every swap lowers the load on the net ahead of it. The plan
therefore holds endpoints with a swapped cell on their hold path to their
1.1 slack and the rest to a floor of 20 ps. The table lists the complete
attempts. Leakage is the stage's figure for the standard cells (312.27 uW in
1.1), and sign-off's ``cell_leakage_power_mw`` is ``leakage_power_mw`` less
the SRAMs' 3.0936 mW (0.376 mW in 1.1, goal 0.282 mW).

====  ==================================================  ======  ========  ===========
No.   Stage                                               Swaps   Stage     Sign-off
====  ==================================================  ======  ========  ===========
A     data cells, cost from the flavours' mean delays,    3,691   -20.4%    \-
      half the slack a round, a cell taken back never
      offered again
B     cost from the cell's own arc delay, 35% a round,    4,277   -23.1%    0.2859 mW,
      a cell taken back for setup offered again                             -24.0%
C     as B, with registers swapped too                    3,973   -20.5%    \-
D     as B, an SLVT cell that misses setup at RVT steps   4,279   -23.2%    \-
      back to LVT, and a settling round
E     as D, with 25%, 50% and 70% of the slack a round    4,077   -22.5%,   \-
                                                          4,327   -23.2%,
                                                          4,363   -22.9%
F     as D, with the setup margin derived again at        4,411   -24.3%    0.2815 mW,
      10 ps (design review L7)                                              -25.1%
====  ==================================================  ======  ========  ===========

Attempt B is the first sign-off run. It passed every check but two: the goal
of the cells' leakage (0.2859 mW against 0.282 mW) and the record, which has
no row for the new configuration until a run with ``--record``. The review of
the stage (design review, section 7) worked its cases on that layout. Its
findings led to D and F. Registers (C) cost more than they gave, because a
slower flop's clock-to-output sits at the head of every path it starts, and
the take-backs then reached many data cells too. Attempt F is the stage as
released.

3 Sign-off of attempt F
=======================

``make leakage-signoff`` ran the command and the own checks on the layout of
attempt F. The command passed 29 checks and failed only ``record``, as above,
with ``frozen`` (27 items), ``equiv`` (8,644 registers) and ``goals`` (11
items) passing. Every own check passed, ``leakage-check-swap`` and
``leakage-check-slack`` included. The figures against 1.1 (run 19) are listed
below.

=======================================  ==============  ==============
Figure                                   1.1 (run 19)    1.2 (run 20)
=======================================  ==============  ==============
leakage_power_mw                         3.470           3.375
cell_leakage_power_mw                    0.376           0.2815
cells resized, added, removed, moved     \-              4,411, 0, 0, 0
nets rerouted                            \-              0
setup slack, SS, both modes              +27.2 ps        +14.3 ps
hold slack, FF and SS, both modes        +8.3, +24.5 ps  +8.3, +24.5 ps
skew at sign-off, port skew              18.8, 9.1 ps    18.8, 9.1 ps
static drop, VDD                         2.53%           2.53%
idle over full load, TT, SS, FF          8.8, 11.7,      8.7, 10.9,
                                         8.6%            8.6%
idle power, SS                           1.516 mW        1.389 mW
SLVT cells                               8.9%            4.6%
=======================================  ==============  ==============

The lines of the report that decide the release goals read::

    PASS  frozen       27 of 27 items passed
    PASS  goals        11 of 11 items passed
    figures: ... setup_slack_ns=0.014318 hold_slack_ns=0.008302 ... cell_leakage_power_mw=0.2815

4 Leakage by flavour
====================

The stage's survey of the standard cells at the slow corner, before and
after, is given in the table.

=======  ================  ================
Flavour  1.1               1.2
=======  ================  ================
SLVT     3,659, 171.70 uW  1,892, 104.51 uW
LVT      8,972, 89.83 uW   7,169, 77.67 uW
RVT      28,671, 50.75 uW  32,241, 54.08 uW
total    312.27 uW         236.26 uW
=======  ================  ================

Of the swaps, 2,644 went from LVT to RVT, 841 from SLVT to LVT and 926 from
SLVT to RVT. The data cells fell from 193.8 to 117.8 uW. The registers
(94.0 uW) and the clock tree (22.4 uW) were not swapped, and now draw 40% and
9% of the cells' leakage.

5 Worst paths against the margins
=================================

``make leakage-paths`` read the worst endpoints of each class from the
sign-off tables. The stage kept 10 ps of setup on register paths and 90 ps on
paths that end at an SRAM, both in its own timer, which reads less slack than
sign-off.

=====================================  ==========  ==========  ======
Class, setup at SS                     1.1         1.2         Margin
=====================================  ==========  ==========  ======
register to register                   +27.2 ps    +14.3 ps    10 ps
registered SRAM read to the pre-adder  +113.2 ps   +36.4 ps    10 ps
register to SRAM input                 +222.7 ps   +116.7 ps   90 ps
SRAM output to register                +697.2 ps   +697.2 ps   90 ps
port                                   +157.4 ps   +114.9 ps   10 ps
clock-gate enable                      +194.1 ps   +66.2 ps    10 ps
=====================================  ==========  ==========  ======

Hold at FF is unchanged in every class: +8.3 ps register to register (scan),
+13.5 ps to an SRAM input, +13.8 ps at a port and +78.6 ps at a clock-gate
enable. The stage's comparison of every endpoint with 1.1 read::

    func  hold_fast  endpoints  18562  worst     8.392 ->     8.392 ps  lower   3008  largest loss   1.229 ps
    func  setup_slow endpoints  18568  worst    16.001 ->     9.998 ps  lower   6691  largest loss 262.896 ps
    FIGURE swap_slack_faults 0 limit 0 PASS (setup margin 10.0 ps, hold floor 20.0 ps, ...)

3,008 endpoints lost up to 1.2 ps of hold at the fast corner and up to
3.3 ps at the slow corner, none with a swapped cell on its hold path and
each keeping 20 ps or its 1.1 slack, within the 0.25 ps that slews carry
from swaps more than four cells back.

6 Not checked
=============

The stage does not time the typical corner. The review read hold there on
the layout of attempt B (15.0 ps, as in 1.1). Leakage in the stage is taken
without activity, and sign-off's under the workload. The hold rule for
endpoints with a swapped cell on their path is kept by the stage, and
``compare.py``, which reads only endpoint tables, cannot check it.
