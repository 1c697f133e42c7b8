.. ------------------------------------------------------------------------------
.. 26_spare_cells.rst
.. Spare cells in the derivative, its trial layout and leakage goals
.. ------------------------------------------------------------------------------

=====================================
Run 26: spare cells in the derivative
=====================================

1 Purpose
=========

Run 26 lays the derivative out again from synthesis with the fixed
coefficient read and the spare islands of its plan (derivative README,
Spare cells), reads the leakage stage's trial round to fix the leakage goals
before any sign-off run reads leakage, proves the new netlist with the
derivative's equivalence job, and rebuilds releases 1.0, 1.1 and 1.2 with
the setting off. It ran on the working build at the scripts of commits
593dae4 and 28126ce, with eight threads: ``make c3-layout``, the stage's
survey, ``make c3-equiv``, ``make c3-early``, ``make c3-check-floorplan``,
and ``make gds overrun-layout leakage-layout`` in the checkout and in a
clone of commit 3e2ec25 (release 1.3).

2 Trial layout
==============

The layout met every flow target of the block with the spares in. The table
compares the stages with release 1.3's layout (run 25).

============================  ================  ================
Figure                        1.3 (run 25)      1.4 trial
============================  ================  ================
Synthesis cells               31,586            31,749
Flops, clock gates            7,544, 214        7,548, 218
Spare cells                   none              608 (32 islands)
Placed cells, with spares     \-                34,271
Placed cells, without         \-                33,663
Finished cells, with spares   35,426            35,577
Finished cells, without       35,426            34,969
Cell area                     \-                5,823.8 um2
Utilization, finished         \-                0.599
Setup, SS, clk_core           \-                +24.5 ps
Hold, SS / FF, clk_core       \-                +17.7 / +5.7 ps
Skew, clk_core / clk_reg      \-                24.1 / 10.6 ps
Insertion, clk_core           \-                255.5 to 279.6 ps
Hold buffers                  \-                595 (0.78% of area)
SLVT before the swap          \-                10.96%
============================  ================  ================

The 1.3 column gives the figures of that release's record where it holds
them. The flow's figures are those of its own timer, not sign-off's. The
coefficient read's fix added 4 flops and 4 clock gates in synthesis, and
163 cells in all.

The floorplan placed 608 spares: 448 gates, 64 flops and 96 tie cells. The
placement check read the placed layout::

    PASS scan: 8 chains of 951 flops, 7608 flops in all
    PASS spares: 32 islands, 608 cells (AND2x2 32, AO22x1 32, AOI21x1 32, BUFx2 32, INVx1 96, NAND2x1 64, NOR2x1 64, OAI21x1 32, OR2x2 32, SDFHx1 64, TIELOx1 96, XNOR2x1 32), 64 flops on chains, 2912 control flops within 18.3 um (u_crossfade.out_i\[7\]$_SDFFE_PP0P_ to e03)

With island ``b1`` removed from the placed DEF it failed::

    FAIL scan: chain 4 breaks after 772 flops (and 178 more)
    FAIL spares: 31 islands, the plan has 32 (and 1 more)

The flow reported that 96 tie cells keep up to 10 loads each, since they
are don't-touch, and left them so. The constraint check found no
unconstrained endpoint, the spare flops included.

3 Leakage goals
===============

The trial round of the leakage stage swapped 4,357 cells (L to R 2,437, SL
to L 813, SL to R 1,107). The survey at the slow corner read::

    FIGURE cell_leakage_before_uw 318.21 after 231.76 (27.2% less)
    FIGURE slvt_cells 1981 of 35577 (5.57%)
    FIGURE spare_cells 608, 0.71 uW

Sign-off read 1.17 to 1.20 times the survey's cell leakage on earlier
releases, so the goals were set before the first sign-off run that reads
leakage: cell leakage at most 0.284 mW, leakage at most 2.604 mW with the
SRAMs' 2.3202 mW, and at most 4,650 cells resized.

4 Equivalence
=============

The derivative's equivalence job, unchanged and strict, proved the placed
netlist in 10 s after the reference synthesis, where release 1.3's ended
with no proof. The reference no longer reads past the coefficient array's
end, so no register is left unknown::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The diagnosis of the earlier result is in ``tools/README.rst``.

5 Releases with the setting off
===============================

With ``SPARE_CELLS`` at 0, the 1.4 scripts rebuilt the final DEFs of
releases 1.0, 1.1 and 1.2 byte for byte as the scripts of release 1.3 built
them in their own clone. The table gives the first 16 digits of each file's
sha256, which are also those of run 25.

==============================================  ==================
Final DEF                                       sha256
==============================================  ==================
``build/csf/7_finish``, 1.0                     ac7bce4b1e2f2d52
``build/overrun/build/csf/7_finish``, 1.1       23b2e984000fb146
``build/leakage/build/csf/7_finish``, 1.2       7698b4921d10e2cb
==============================================  ==================

6 CI
====

``.ci/run`` passed on a clean clone of commit bf03dac with an empty HOME in
597 s, while the release build of run 27 ran beside it on the same machine.

7 Not checked here
==================

The layout was not read by the sign-off command in this run. Its sign-off
figures are those of run 27.
