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

3 Changes after the freeze
==========================

Three changes touch ``rtl/`` after the freeze. Each has its reason from a
failing test or a report, and each was reviewed from the requirements and the
specification alone (design review, section 5).

=====================  ===================================  ========================================
File                   Change                               Reason
=====================  ===================================  ========================================
``rtl/csf.sv``         assertions only: equal latency of    the architecture's latency rules, which
                       full same-ratio paths, an active     no run checked; the synthesized netlist
                       ``y_valid`` reaches ``out_valid``    is unchanged line for line
                       within 7 cycles
``rtl/csf_clock_``     after a stop of the register clock   failing test: the workload on the gate
``reset.sv``           the core stays in reset until the    netlist from an all-unknown start, with
                       register port's first clock edge     ``s_axi_bvalid`` unknown at cycle 51
                       of the restart                       (own check ``check-xstart``, run 13)
``rtl/csf_regs.sv``,   the register port's settings         report: synthesis adds no leaf gate
``rtl/csf.sv``         registers get a clock gate of        behind the register clock, and those
                       their own                            registers and their branch drew 0.32 of
                                                            the 1.88 mW of idle power at the slow
                                                            corner (run 13)
=====================  ===================================  ========================================

The mutant draw of the sign-off command follows the RTL, so the later runs'
mutants are not those of the table in section 2.
