.. ------------------------------------------------------------------------------
.. 23_derivative_signoff.rst
.. First sign-off run of csf_c3
.. ------------------------------------------------------------------------------

=======================================
Run 23: first sign-off of the derivative
=======================================

1 Purpose
=========

Run 23 signed off the swapped layout of the derivative's second layout
(run 22) from the working tree of 7fa3c99, with ``make c3-signoff``: the
sign-off command on ``signoff/csf_c3.toml`` and every own check on the
derivative. The leakage goals had been fixed before it.

2 Result
========

The command passed 29 checks and failed one:

::

    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       13 faults are planted only at a release; no [[fault]] is listed for this run
    SIGNOFF FAIL csf_c3 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` had no row for csf_c3
("run once with --record, and commit it"). The release run writes the rows.
Every own check passed. The main figures are listed below, with those of
release 1.2 beside them for the block.

======================================  =================  =================
Figure                                  csf_c3 (run 23)    csf 1.2 (run 21)
======================================  =================  =================
die area                                15,845.5 um2       19,719.2 um2
cells synthesized, placed               31,586, 35,426     36,823, 41,279
setup slack, SS, both modes             +13.2 ps           +14.3 ps
hold slack, FF / SS / TT                +7.5 / +23.3 /     +8.3 / +24.5 / \-
                                        +12.9 ps
skew, own check, SS / FF                26.8 / 41.9 ps     25.5 / 50.3 ps
insertion clk_core / clk_reg, SS        275.4 / 279.6 ps   286.1 / 284.0 ps
hold buffers                            1.68%              1.44%
SLVT cells                              5.2%               4.6%
idle over full load, TT / SS / FF       12.0 / 14.4 /      8.7 / 10.9 / 8.6%
                                        11.8%
idle power, SS                          1.513 mW           1.389 mW
static drop, VDD / VSS                  2.50 / 1.94%       2.53 / 2.14%
leakage, SS, at the workload            2.580 mW           3.375 mW
of which the standard cells             0.2601 mW          0.2815 mW
cells resized by the swap               4,219              4,411
total power at the workload             97.2 mW            \-
equivalence, registers                  7,550 of 7,550     8,644
DRC                                     0 violations,      0 violations
                                        55,588 stock
                                        markers
======================================  =================  =================

The worst setup endpoint is the lower detector's window sum, 13.2 ps at
the slow corner, where the swap spent slack down to its 10 ps margin in the
stage's timer. The SRAM paths keep their margins: register to SRAM input
205.0 ps, SRAM output to register 697.7 ps, and the registered reads to the
pre-adders 523 ps and more (``make c3-paths``, which reads the run's timing
reports). These rest on the SRAMs' typical views and are estimates.

The idle ratio at the slow corner, 14.4% against 15%, is the closest figure
to its limit. Leakage is 0.326 mW of the 1.513 mW of idle power there, and
with three columns the gated filter paths are a smaller share of the full
load than in the block.

3 Not checked
=============

The faults were not replayed, since only a release run plants them.
