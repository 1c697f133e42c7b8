.. ------------------------------------------------------------------------------
.. rtl_freeze.rst
.. RTL freeze of the csf block
.. ------------------------------------------------------------------------------

=====================
RTL freeze
=====================

1 Declaration
=============

The RTL is frozen at commit 72c33c2, the last commit that changes ``rtl/``.
The outline is frozen with it at a core of 168.48 x 113.40 um and a die of
170.64 x 115.56 um (19,719 um2), from the area of the first synthesis at 54%
utilization (run 01 and the specification, section 7). After the freeze an
RTL change needs a reason from a report, a review finding or a failing test,
and the frozen design's scripts stay as they are.

2 State at the freeze
=====================

The figures below come from the function checks of the sign-off command on
that RTL (``signoff run --only lock,design,bench,coverage,mutants``, with the
testbench of commit 43a6f3a), and from the whole sign-off of run 06.

==============================  ============================  =============
Item                            Figure                        Bar
==============================  ============================  =============
Testbench runs                  12 of 12 pass                 all
Line coverage                   100% (1,016 of 1,016)         90%
Branch coverage                 98.7% (394 of 399)            90%
Mutants, all modules            28 of 30 caught               26 of 30
Mutants, control logic          14 of 20 caught               14 of 20
Gate-level runs                 pass on both netlists         all
Setup and hold (run 06)         +27.4 ps and +4.7 ps          0
==============================  ============================  =============

The eight surviving mutants are answered with better tests, not with RTL
changes. The open targets at the freeze are the static drop and the idle
power, both listed in ``signoff/pending``.
