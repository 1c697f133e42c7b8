Leakage recovery of release 1.2
===============================

Release 1.2 lowers the standing leakage of the finished 1.1 layout by moving
standard cells to a higher threshold voltage where timing allows. Function,
connections, placement, clock tree and wires stay as in 1.1. Only the cell
masters change, and with them the implant layers of the swapped cells.

1. Starting point
-----------------

The figures below come from the finished 1.1 layout, timed at the slow
corner (SS, 0.63 V, 100 C) with its extracted parasitics, 5% OCV and the
setup uncertainty of the functional constraints (``make leakage-survey``,
``eco/leakage/survey.tcl``). Leakage is the timer's per-instance figure at the
slow corner without activity. Sign-off reads 0.376 mW for the same cells
under the workload's activity, so the tables rank the cells and the sign-off
figures judge the result.

Sign-off's ``leakage_power_mw`` of 1.1 is 3.470 mW (run 19). Of that, 3.094 mW
is the leakage of the 24 SRAM views, 128.9 uW each, and 0.376 mW that of the
standard cells (SLVT 0.208, LVT 0.113, RVT 0.055 mW). No swap reaches the
SRAMs, so the figure can fall by 11% at most, even if every cell became RVT.

The table gives cells and leakage by class and flavour. Clock cells drive a
clock net or are clock gates, the scan enable class is the buffer tree behind
``scan_en``, and the SRAM wrappers hold only tie cells.

============ ========= ========= ========= ========= ========= ========= ========= ======
class         SL cells     SL uW   L cells      L uW   R cells      R uW        uW  share
============ ========= ========= ========= ========= ========= ========= ========= ======
data              3405    128.85      6438     44.96     19155     20.00    193.81  62.1%
sram_wrapper         0      0.00      1024      0.00         0      0.00      0.00   0.0%
register           254     42.85       893     23.32      7497     27.81     93.98  30.1%
scan_enable          0      0.00         0      0.00       487      0.63      0.63   0.2%
hold                 0      0.00         0      0.00      1302      1.47      1.47   0.5%
clock                0      0.00       617     21.54       230      0.83     22.38   7.2%
total             3659    171.70      8972     89.83     28671     50.75    312.27 100.0%
============ ========= ========= ========= ========= ========= ========= ========= ======

By worst setup slack through the cell at the slow corner:

=============== ========= ========= ========= ========= ========= ========= ========= ======
setup slack      SL cells     SL uW   L cells      L uW   R cells      R uW        uW  share
=============== ========= ========= ========= ========= ========= ========= ========= ======
below 20 ps             3      0.24        49      0.71        11      0.03      0.98   0.3%
20 to 50 ps           775     39.54       978     11.12       235      0.59     51.25  16.4%
50 to 100 ps         1630     75.63      2965     29.83      1323      2.60    108.06  34.6%
100 to 200 ps         971     40.74      3258     35.40      6081     11.69     87.83  28.1%
200 ps and more       279     15.49       661     12.15     20533     35.21     62.85  20.1%
unconstrained           1      0.06      1061      0.62       488      0.63      1.31   0.4%
=============== ========= ========= ========= ========= ========= ========= ========= ======

By the kit's Liberty at the slow corner, a cell's three flavours leak about
44 : 7 : 1 (SLVT : LVT : RVT), and their mean delays run about 1.0 : 1.2 :
1.55.

2. Variants
-----------

``eco/leakage/variants.py`` reads the kit's three cell LEFs and compares the
R, L and SL variants of each of the 89 cells that the 1.1 layout uses: size,
site, class, symmetry, origin, every pin shape and every obstruction. All 89
agree in all of them. The only difference is the implant layer
(RVTN/RVTP, LVTN/LVTP, SLVTN/SLVTP), which the comparison reads without its
flavour. A swap therefore needs no move and no wire. A cell whose variants
differed would be left out of the swap.

3. What is swapped
------------------

Only cells of the data path are swapped. They are never swapped below RVT,
and never towards a faster flavour.

===========================  ==================================================
Never swapped                Reason
===========================  ==================================================
clock tree and clock gates   the tree's balance and the hand-off clock figures
                             rest on them, and the ``clock_tree`` keep holds
registers                    each is a clock sink, and its clock pin
                             capacitance changes with the flavour, which moves
                             the clock arrival at its neighbours. A trial that
                             swapped them kept fewer swaps (run 20)
synchronizer flops           their resolution time is not timed
tie cells                    they leak nothing in the kit's views
hold and scan enable cells   already RVT
===========================  ==================================================

A cell may go SLVT to RVT, SLVT to LVT or LVT to RVT. In each round the
farthest flavour that fits the cell's budget is taken, and the swaps are
applied in order of leakage saved per ps of slack spent. The cost of a swap
is the cell's delay on its latest arc, scaled by the ratio of the flavours'
mean delays.

4. Margins
----------

Setup at the slow corner must keep 10 ps on every endpoint, or its 1.1 slack
where that was lower. The stage's timer reads less slack than sign-off on the
same layout, by 2.7 to 26 ps on the endpoints under 40 ps (run 20), so the
10 ps reach sign-off with that difference on top. They cover the drift of a
later extraction and the top level's flat timing, which gives a block's
setup paths nothing further, and equal twice the repair margin with which
1.0 and 1.1 were closed. Paths that start or end at an SRAM keep 90 ps,
because its view is typical only and the flow's own SRAM views add up to
70 ps of internal clock latency that the kit's view lacks. Each round spends
at most 35% of a cell's slack above the margin.

Hold at the slow and fast corners, in both modes, must not get worse on any
endpoint whose hold path holds a swapped cell. A slower cell only delays the
paths through it. It also has a lower input capacitance (about 7% from SLVT
to RVT), which speeds up the driver ahead of it, so endpoints that only pass
that driver can lose a little hold. Those must keep 20 ps of hold slack, or
their 1.1 slack where that was lower. The 20 ps hold the 5 ps repair margin
and the 4 to 6 ps by which flat timing at the top reads hold inside a block
lower, twice over. An endpoint that misses its bound gets back the swaps that
load its path's nets or lie in its fan-in cone, up to four cells back,
nearest first. Only where no swap lies within that cone may an endpoint fall
short, by at most 0.25 ps, which the timer carries through slews from swaps
farther back.

Each round is timed at the slow corner, then at the fast corner, each in a
session of its own, as sign-off times them. A swap from SLVT to RVT that
misses setup first steps back to LVT. The rounds end when one keeps fewer
than 20 swaps. Hold in the shift mode is then checked at both corners, and a
settling round times setup again, since a swap taken back for hold slows the
driver ahead of it.

5. Goals
--------

The goals were fixed in ``signoff/csf_leakage.toml`` from this survey before
the first sign-off run, and are not moved after.

The survey's slack bands give the estimate. Data cells with 60 to 120 ps of
slack are taken from SLVT to LVT, and those with more to RVT. That swaps
about 4,300 cells and cuts the standard cells' leakage by about 27%. A
quarter below the 1.1 figure of ``leakage_power_mw`` (2.60 mW) cannot be
reached by any swap, because the SRAMs alone leak 3.094 mW. The quarter is
therefore set on the standard cells' part, as ``cell_leakage_power_mw``.

=======================  ==========  ====================================
Figure                   Goal        Basis
=======================  ==========  ====================================
leakage_power_mw         3.40 mW     3.470 less 27% of 0.376 (3.37),
                                     with 0.03 mW for the estimate
cell_leakage_power_mw    0.282 mW    a quarter below 0.376 mW
cells_resized            6,000       about 4,300 to 5,700 swaps
cells_added              0
cells_removed            0
cells_moved              0
nets_rerouted            0
=======================  ==========  ====================================

``cell_leakage_power_mw`` is ``leakage_power_mw`` less the 24 SRAM views'
3.0936 mW.

6. Stage
--------

``make leakage-layout`` runs the stage in ``build/leakage``, a folder that
links to the patched 1.1 RTL and synthesis.

1. ``0_start``: the kit cells' leakage and mean delay (``cell_table.py``), the
   variant table, and the endpoint slack of the 1.1 layout at each corner and
   mode, one session each (``endpoints.tcl``).
2. ``6_swap``: rounds of ``swap.tcl`` at the slow corner and ``hold.tcl`` at
   the fast corner, then ``hold.tcl`` in the shift mode at both corners, a
   settling round of ``swap.tcl`` and the hold checks once more.
3. ``7_finish``: database, DEF, netlist and parasitics (``finish.tcl``), and
   the GDS merged again.

No placement or routing command runs. The stage fails unless every endpoint
meets its bounds against 1.1 (``compare.py``), and ``make leakage-survey``
repeats the tables above on the swapped layout. Run 20 records the attempts
and the result, and design review section 7 the review of this plan.

7. Check
--------

``make leakage-check-slack`` holds the swapped layout to the margins of
section 4 without the stage's tables or its swap list. It times the 1.1 and
the swapped layout again from their DEF and parasitics, at the slow, fast and
typical corners in both modes, one session each, and takes as swapped every
cell whose master differs between the two DEF files. An endpoint whose worst
hold path in the swapped layout runs through such a cell must keep its 1.1
hold slack at every corner. Every other endpoint must keep the hold floor, or
its 1.1 slack where that was lower, less the far-change allowance. Setup is
judged at the slow corner as in section 4. The sessions and the full figures
are given in Pulsatilla-CSF own checks, section 12.1.

On the 1.2 layout no endpoint misses its bound. The layouts differ in 4,411
cells, eight more than the stage's swap list holds, and the check counts all
of them. The table gives the hold endpoints with a swapped cell on their
worst path, and the worst hold at the typical corner, which the stage itself
never times.

=====  ==================  ==================  ==================  ===================
Mode   Swapped cell on     Swapped cell on     Swapped cell on     Worst hold, typical
       the path, slow      the path, fast      the path, typical   1.1 and 1.2 (ps)
=====  ==================  ==================  ==================  ===================
func   1,688               1,691               1,691               15.109, 15.109
shift  1,689               1,692               1,692               15.109, 15.109
=====  ==================  ==================  ==================  ===================
