.. ------------------------------------------------------------------------------
.. 09_shift_hold.rst
.. Whole sign-off on the new grid and hold in the shift mode
.. ------------------------------------------------------------------------------

==========================================
Run 09: third whole sign-off, shift hold
==========================================

1 Purpose
=========

``make signoff`` was run with ``--record`` on the layout of run 08 (commit
fa2a5e5 with the changes of runs 07 and 08 uncommitted). The whole sign-off
took 15 minutes. The own checks that the target now runs after it were
stopped, because the layout had to change.

2 Result
========

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed. The drop
passed with the figures of run 08, and every other check but ``slack``
passed as well. The failing item was hold in the shift mode at FF::

    fail hold/shift/FF: -0.001967 ns (at least 0), s_axi_araddr[7] to u_regs.read_address[7]$_DFFE_PP_/D; 33 of 18466 endpoints miss, by 0.02499 ns in all

The path report shows the cause. In the shift mode the register port's
inputs have their budget against the core clock, so the input delay counts
from the core clock's mean arrival (132.1 ps at FF). The register port's
flops hang behind the register clock gate and are reached at 161.7 ps::

    0.1321 ^ u_detector_upper.delay1_q[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    0.1321 v input external delay
    0.1751   data arrival time
    0.1617 ^ u_regs.read_address[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.1770   data required time
   -0.0020   slack (VIOLATED)

The flow repairs hold only under the functional constraints, where these
inputs count from the register clock's own mean arrival. Its shift summary
read the shift constraints on top of the functional ones, which kept the
register clock, so it showed +5.7 ps instead of the miss.

3 Fix
=====

A stage of its own (``flow/shift_hold.tcl``, target ``shift_hold``) now reads
the clock tree's database with the shift constraints alone and repairs hold
at both corners with the flow's 5 ps margin, before routing. It found 39
endpoints and inserted 23 hold buffers. The finishing step's shift summary
now reads the shift constraints as a mode of their own, which replaces the
functional ones. ``signoff run signoff/csf.toml --only slack --out
build/signoff_slack`` on the new layout, in a copy of the working tree,
passed all 42 items, and the whole sign-off was run again (run 10).

The table compares the whole runs before and after the fix.

======================================  ============  ============
Figure                                  Run 09        Run 10
======================================  ============  ============
Hold, shift mode, FF (sign-off)         -2.0 ps       +5.5 ps
Setup, functional mode, SS (sign-off)   +32.1 ps      +35.1 ps
Hold buffers                            584           607
Hold buffer area                        0.67%         0.69%
======================================  ============  ============
