.. ------------------------------------------------------------------------------
.. 35_g11_signoff.rst
.. Speed grade csf_g11: sign-off, own checks and drop study
.. ------------------------------------------------------------------------------

===============================================
Run 35: csf_g11 sign-off, checks and drop study
===============================================

1 Purpose
=========

Run 35 judged the grade's layout of run 34 (commit 8556e7d) on the working
build: ``make g11-signoff`` (the sign-off command with 8 threads, then the
own checks), ``make g11-drop-moved``, ``make g11-equiv``, ``make g11-paths``
and a trial of wider M8 and M9 straps.

2 Sign-off
==========

Every check of the command passed on the first run, except ``record``,
which needs the configuration's row in ``runs/signoff.csv`` and is written
by the release run::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  slack        48 of 48 items passed, 120 s
    PASS  ir           2 of 2 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 575 s
    SIGNOFF FAIL csf_g11 (not signed off): 29 passed; failed: record

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup slack, SS, func                  +26.9 ps
Hold slack, FF / TT / SS               +4.7 / +10.3 / +17.1 ps
Drop, VDD / VSS                        2.78% (17.5 mV) / 2.44%
Power at the workload, SS              141.1 mW
Leakage, SS (standard cells)           3.520 mW (0.427 mW)
Coverage, lines / branches             100% / 98.5%
Mutants, all / control                 100% / 90% (18 of 20)
Equivalence                            8,655 registers, 81 outputs
=====================================  ==========================

The two control mutants that survived are the two of the block's 1.5 draw
(``csf_tap_column.sv`` lines 166 and 259, 166 and 258 in 1.5). The worst
setup paths run from a column's coefficient register into ``partial_high``
(+26.9 ps) and from the crossfade's weight difference into its product
(+27.6 ps). The worst hold path at FF is a scan path between two history
holding registers of column 3 (+4.7 ps).

3 Own checks
============

The own checks first failed on the power check. With the workload at
0.909 ns, the testbench's window edges, printed to 0.1 ns, fall between
clock events, and the simulator's timeout reported the last event before
the window end::

    simulate.sh: the run ended with 'stopped 0 timeout 4089995', not at the window end 4090400
    power_windows: build/csf/checks/power/load.saif lasts 2620295 ps, not 2620700

The simulation wrapper and the window check now take an end up to one
nanosecond before the printed one (commits of the simulation wrapper and of
``checks/power_windows.py``). With 1.0 ns clocks the windows stay exact.
``make g11-checks`` then passed every check:

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Start, placed, routed utilization      53.9%, 58.7%, 59.8%
Skew, SS / FF                          31.3 / 47.3 ps
Insertion, clk_core / clk_reg, SS      292.6 / 289.5 ps
Hold buffers                           0.75% (681 buffers)
SLVT cells                             9.4%
Idle over load, TT / SS / FF           9.0% / 11.9% / 8.8%
Scan chains failing                    0 of 8
Unknown control outputs after reset    0 (RTL and synthesized)
=====================================  ==========================

The idle ratio stayed below 13% at the slow corner, so the grade needs no
leakage stage. The project's equivalence job proved the finished netlist
(exit 0).

4 Drop with the lattice moved
=============================

``make g11-drop-moved`` moved the bump lattice 25 um north and south. Both
give the same set of sites, one lattice step from the analysed one, and
both read::

    fail drop/VDD: 3.4292 % (at most 3), 21.6 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)

A trial of 2.4 um M8 and M9 straps at 0.8 um spacing on the same pitch,
against 2.0 and 1.2 um, stopped in the floorplan::

    [ERROR PDN-0107] Width (2.4000 um) specified for layer M8 is greater than maximum width (2.0000 um).

The M8 and M9 straps are at the kit's largest width and fill their pitch,
so the grid stays the block's and the analysed lattice stays a requirement
on the chip. The trial's setting was not kept.

5 Function, views and proofs
============================

``make g11-function`` (lock, design, bench, coverage and mutants of the
sign-off command on the copy) gave SIGNOFF PARTIAL with all five passed.
``make g11-views`` built and checked the grade's views; the written
functional SDC creates ``clk_core`` at 909 ps, and the source folder now
also holds the grade's constraints beside the block's, which they read.
The proof of the mutant on the multiply flags first failed to elaborate on
the grade's copy, because its lemmas name the single load select; with the
testbench patch naming both copies it proved the mutant's outputs equal in
6.7 s, and refuted the release fault's visible mutant in cycle 6.
