.. ------------------------------------------------------------------------------
.. 25_release_1_3.rst
.. Release 1.3 on a clean clone: four sign-offs and the derivative's release
.. ------------------------------------------------------------------------------

====================================
Run 25: release 1.3
====================================

1 Purpose
=========

Run 25 is the release of version 1.3 from commit 627ba25, on a clean clone
with an empty build folder. It ran, in this order:

1. ``make signoff SIGNOFF_ARGS=--record``: every stage of the four layouts,
   the sign-off command on each configuration, and the own checks on each
   layout (94 minutes)
2. ``signoff run signoff/csf_c3.toml --release`` (17 minutes)
3. ``make views``

2 Sign-off of the four layouts
==============================

Each configuration passed, and every own check passed on every layout:

::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The layouts of releases 1.0, 1.1 and 1.2 rebuilt unchanged after the shared
scripts took the column count. Their final DEF files equal those built
before this release's changes, and the derivative's equal run 23's.

====================================================  ==================
Final DEF                                             sha256
====================================================  ==================
``build/csf/7_finish``, 1.0                           ac7bce4b1e2f2d52
``build/overrun/build/csf/7_finish``, 1.1             23b2e984000fb146
``build/leakage/build/csf/7_finish``, 1.2             7698b4921d10e2cb
``build/c3/build/csf/7_finish``, csf_c3 before swap   c8c4d6f3beef9cc5
``build/c3/leakage/build/csf/7_finish``, csf_c3       eea7d5a36b124b95
====================================================  ==================

The command wrote the derivative's rows into ``runs/signoff.csv``. The
supply feed points that the flow wrote for the derivative equal the
committed ``signoff/csf_c3.power.toml``.

3 Release run of the derivative
===============================

The release run passed every check and caught all 14 faults, the two faults
of the placement check among them:

::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       14 of 14 items passed, 464 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csf_c3: 30 passed; not applicable: lock, antenna, rebuilt, levels

The figures of the derivative equal those of run 23, which the table of
release 1.3 in the release history, section 3, lists.

4 Slack check on both swapped layouts
=====================================

The own slack check now times each layout itself and holds the whole hold
rule. Its tables from this run are listed below, in the functional mode, in
ps. "Swap on path" counts the endpoints with a swapped cell on their worst
hold path.

=============  ============  =========  ========  ============  ======  ======
Layout         Check         Endpoints  Worst     Swap on path  Lower   Faults
                                        before,
                                        after
=============  ============  =========  ========  ============  ======  ======
1.2            setup, SS     18,568     16.0,     \-            6,691   0
                                        10.0
1.2            hold, SS      18,562     24.3,     1,688         2,802   0
                                        24.3
1.2            hold, FF      18,562     8.4, 8.4  1,691         3,008   0
1.2            hold, TT      18,562     15.1,     1,691         2,958   0
                                        15.1
csf_c3         setup, SS     16,122     22.3,     \-            5,900   0
                                        10.0
csf_c3         hold, SS      16,116     23.8,     1,595         2,576   0
                                        23.8
csf_c3         hold, FF      16,116     7.6, 7.6  1,608         2,816   0
csf_c3         hold, TT      16,116     13.2,     1,606         2,779   0
                                        13.2
=============  ============  =========  ========  ============  ======  ======

The stage's timer applies the constraints' setup uncertainty with 5% OCV,
so its setup figures lie below sign-off's (+14.3 ps for 1.2, +13.2 ps for
csf_c3).

5 Views
=======

``make views`` built and checked the views of the four layouts in 2.5
minutes, with 40 view checks passing and none failing. The derivative's
views check as follows:

::

    VIEW csf.lef                PASS (154.44 x 102.60 um against a die of 154.44 x 102.60 um, 201 signal pins, supplies VDD VSS, obstructions on M1 to M9)
    VIEW corner order           PASS (clk_core tree path 250.28, 184.75 and 147.99 ps at slow, typical and fast)
    VIEW csf.v                  PASS (35444 cells, 0 without a timing view, 201 ports, equal to the LEF pins)

Its clock report gives the insertion to each of the 18 SRAMs' 30 clock pins
at both corners, and the idle power at each corner.

6 Not checked
=============

The equivalence checker's own job on the derivative's placed netlist
(``make c3-equiv``) is not part of this run. Run on the working build, it
ended with no proof, and a second job with the resets named gave no answer
in 25 minutes (``tools/README.rst``). It stays a failing target. The mutant
proof of the block is not run on the derivative.
