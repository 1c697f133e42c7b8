.. ------------------------------------------------------------------------------
.. 13_eco_and_closure_fixes.rst
.. Post-route ECO, unknown start and register clock gating
.. ------------------------------------------------------------------------------

===============================================================
Run 13: post-route ECO, unknown start and register clock gating
===============================================================

1 Purpose
=========

Run 12 passed sign-off, but three causes were still open: the routed block
was never repaired on its own parasitics, the workload on the gate netlist
failed from an all-unknown start, and synthesis had put no leaf clock gate
on the register clock. The layouts of this run were built in the working tree
on top of commit e88ede8 with the changes of commits 85900a8 to 2719183, one
cause at a time, at eight threads. The last layout of the run is the one
that commit 2719183 rebuilds.

2 Post-route ECO
================

The new ``6_eco`` stage extracts the routed block in a session of its own and
times both modes at both corners, repairs where a target is missed, routes
the changed nets again and extracts once more in another session. On the
final layout the routed block missed hold at the fast corner in both modes.
The table gives the stage's summary.

=================================  ==============  ==============
Figure, extracted                  Before the ECO  After the ECO
=================================  ==============  ==============
Setup, SS, func, clk_core          +16.42 ps       +16.34 ps
Hold, FF, func, clk_core           -1.64 ps (1)    +8.39 ps
Hold, FF, shift                    -8.30 ps (2)    +8.39 ps
Hold, SS, func, clk_core           +10.24 ps       +24.31 ps
Electrical violations              0               0
Cells                              40,620          41,279
Hold buffers                       643 (0.73%)     1,302 (1.44%)
Router violations                  \-              0
Nets without wires                 \-              0
=================================  ==============  ==============

Only the functional hold repair ran, with ``scan_en`` free, and it mended the
shift mode's two misses as well. 659 cells were added and 1,303 nets routed
again. A second pass of the stage over its own output found no target missed
and kept the database as it was::

    repairs run                  none
    cells added or changed       0
    No target was missed, so nothing was repaired and the routed database is kept as it was.

A review of the first version of the stage (design review, section 5) found
that it repaired databases that needed nothing, could save nets without wires
and never failed. The stage now repairs only a missed target, routes after
any repair, and fails on router violations, unwired nets, negative slack or
electrical violations after the route.

3 Unknown start
===============

The testbench's workload on the routed netlist of run 12, in four states from
an all-unknown start, ended with 12 errors, the first an unknown
``s_axi_bvalid`` at cycle 52. The unknown was traced back flop by flop. The
register clock's divider (``u_clock_reset.reg_toggle``) stays unknown until
the clock stops in reset, so the register port never sees a clean clock edge
before the stop. After the release the core left reset at 23.5 ns and the
register port took its first clean edge, and with it its reset, at 25.5 ns.
On that edge the controller took ``owner_release`` from the still unknown
``release_bits``, set ownership went unknown, and the first write's error
decision made ``s_axi_bvalid`` unknown. The RTL in four states hid the fault,
because its register clock process fires on the unknown pulses.

The workload's reset driving meets the specification, so the RTL was fixed:
after a stop of the register clock the core reset now lasts until the first
register clock edge of the restart. The fix first held ``core_reset`` in a
register fed by the first retiming stage too, and the sign-off ``crossings``
check failed on it::

    fail reset/rst_core_n#2: rst_core_n to u_clock_reset.core_retime: stage 1 of 2
    (u_clock_reset.core_retime) must feed one flip-flop of its own clock and nothing
    else, and feeds u_clock_reset.core_request, u_clock_reset.core_reset

The final form ORs the second retiming register with the restart count, and
``crossings`` passes. The new own check ``check-xstart`` runs the workload on
the final netlist from an all-unknown start, and passes on this layout.

4 Register clock gating
=======================

Synthesis reported 224 leaf gates for 3,095 bits and none on the register
clock. The same RTL and constraints with the register clock's
``create_generated_clock`` left out gave 274 gates for 3,789 bits, with the
register port's gated bits rising from 32 to 448. Other forms of the
generated clock (a plain divide by two, a combinational one) changed
nothing. Synthesis therefore gates no register behind a generated clock that
the constraints define inside the block, and the enables were not at fault.

The idle power check, now at three corners and split by part, put the
register clock's flops and tree at 0.41 mW of 1.74 mW of idle power at the
typical corner and 0.32 of 1.88 mW at the slow corner. The register port's
settings registers (about 330 of its 469 flops) were therefore given a clock
gate of their own in the RTL. The table gives the idle figures before and
after, both on layouts with the ECO stage.

=====================================  =============  =============  ======
Figure                                 Before         After          Limit
=====================================  =============  =============  ======
Idle over load, typical corner         10.8%          8.8%           15%
Idle over load, slow corner            14.0%          11.7%          15%
Idle over load, fast corner            10.6%          8.6%           15%
Register clock domain, idle, slow      0.324 mW       0.114 mW
Leakage, idle, slow                    0.559 mW       0.470 mW
=====================================  =============  =============  ======

At the slow corner leakage is 0.47 of the 1.51 mW of idle power, and the SLVT
cells, 8.9% of the cells, draw 0.26 mW of it. A swap of SLVT cells with slack
to LVT is the next step if the idle margin at the slow corner must grow.

5 Sign-off on the final layout
==============================

The sign-off command ran on the final layout of the run with every check but
those of function, the faults and the record (``--only``). All 22 that ran
passed, with setup +27.2 ps and hold +8.3 ps. Every own check passed on the
same layout. A whole run on that layout in the working tree, with the
testbench of commit de8885d, then gave SIGNOFF PASS with 29 checks passed.
The closing run from a clean clone is run 14.
