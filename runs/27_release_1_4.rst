.. ------------------------------------------------------------------------------
.. 27_release_1_4.rst
.. Release run of 1.4 on a clean clone, which failed for csf_c3
.. ------------------------------------------------------------------------------

==========================================
Run 27: release 1.4, not signed off
==========================================

1 Purpose
=========

Run 27 is the release attempt of version 1.4 on one clean clone under
``/var/cache/csf-rel14``. It ran, in this order:

1. ``make signoff SIGNOFF_ARGS=--record`` at commit bf03dac (start 16:13)
2. the same target's derivative part, ``make c3-signoff
   SIGNOFF_ARGS=--record``, at commit d4c869b after the first attempt
   failed (949 s)
3. ``signoff run signoff/csf_c3.toml --release`` at d4c869b (705 s)
4. ``make c3-views`` at d4c869b (failed after 66 s)
5. ``make c3-checks`` and ``make c3-views`` at df0c1fb, started at 18:39

The derivative is not signed off in release 1.4.

2 The block's three configurations
==================================

At bf03dac the three configurations of the block passed, and every own
check passed on their layouts::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Their final DEFs have the sha256 of run 25 and run 26 (ac7bce4b1e2f2d52,
23b2e984000fb146, 7698b4921d10e2cb). Commit d4c869b changed only the
spare cells' net names, which the block never builds, so these three
configurations were not run again there.

3 First attempt on the derivative
=================================

At bf03dac the tie nets of the spare islands had the names of their tie
cells. Sign-off could not read the netlist::

    ERROR rtl          0 of 1 items passed, 11 s
            error run: ... ERROR: Cannot add cell `\spare_b0_tie0' because a signal with the same name was already created ...
    FAIL  parasitics   0 of 3 items passed, 127 s
            fail SS: 96 of 39397 loaded nets have no or partial parasitics (unrouted or open?): spare_b0_tie0, ...

The run was stopped, and commit d4c869b named the tie nets
``spare_<island>_low<g>``.

4 Second attempt on the derivative
==================================

At d4c869b the derivative failed on two checks::

    ERROR equiv        5 of 6 items passed, 130 s
            error registers: 1 of 7603 registers' next states are undecided: spare_w01_15
    FAIL  gatesim      12 of 24 items passed, 483 s
            fail final/test=workload: fails from seed3: BENCH FAIL 12 errors in test workload, after: ERROR cycle 7 (7.0 ns): AXI ready or valid high during the register reset
    SIGNOFF FAIL csf_c3 (not signed off): 26 passed; failed: gatesim, equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

Every run of the finished netlist from random start state seed3 fails in
the same way, from cycle 7 to cycle 18, while the synthesized netlist passes
them. The cause was not found in this session. The spare flops change the
order of the layout's flops, and so the start state that a seed gives. The
undecided register is a spare flop on a gated leaf, whose next state is 0
when its gate is open and its own state when it is closed.

The own checks passed up to the idle power check, which stopped::

    PASS spares: 32 islands, 608 cells (...), 64 flops on chains, 2912 control flops within 18.3 um
    FIGURE skew_slow_ps 22.7 limit 80 PASS
    FIGURE skew_fast_ps 43.1 limit 80 PASS
    FIGURE insertion_clk_core_slow_ps 274.8 limit 350 PASS
    FIGURE insertion_clk_reg_slow_ps 278.2 limit 420 PASS
    FIGURE hold_buffer_area_pct 0.78 limit 10 PASS (595 buffers, 45.7 of 5823.8 um2)
    FIGURE slvt_pct 5.6 limit 32 PASS
    Error: idle_power.tcl, 116 build/csf/checks/power/load_pins.saif annotates 39642 of 40091 driver pins

The check counted the outputs of the spare cells, whose tie outputs are
constant. Commit df0c1fb leaves them out, and ``make c3-checks`` on the
same clone then read::

    FIGURE idle_power_typical_pct 10.8 limit 15 PASS (idle 1.383 mW, load 12.830 mW, ...)
    FIGURE idle_power_slow_pct 13.3 limit 15 PASS (idle 1.404 mW, load 10.538 mW, ...)
    FIGURE idle_power_fast_pct 10.6 limit 15 PASS (idle 1.765 mW, load 16.676 mW, ...)

against 12.0, 14.4 and 11.8% in 1.3. The spare gates never switch, and the
spare flops stop with their gates, so the spares add only their 0.7 uW of
leakage to the idle power. The full-load power was not split further, so
where the 1.1 points at SS were gained is not shown. The rest of that
``make c3-checks`` run and the second ``make c3-views`` were not read before
this record was written.

5 Release run of the derivative
===============================

The release run at d4c869b failed on gatesim and equiv as above, and on one
fault entry whose clean run stopped in the same idle check::

    ERROR faults       14 of 15 items passed, 176 s
            error c3_idle_window_at_load: the command fails without the fault: Error: idle_power.tcl, 116 ...
    SIGNOFF FAIL csf_c3 (not signed off): 27 passed; failed: gatesim, equiv, faults; not applicable: lock, antenna, rebuilt, levels

The new fault ``c3_spare_island_removed`` was caught. ``make c3-views``
stopped in its reports step, which runs the same idle check.

6 Figures of the derivative
===========================

The sign-off run at d4c869b recorded the figures below in
``runs/signoff.csv``.

==========================  ================  ================
Figure                      1.3 (run 25)      1.4 (run 27)
==========================  ================  ================
Synthesized cells           31,586            31,749
Cell area                   5,786.4 um2       5,823.8 um2
Setup slack, SS             +13.2 ps          +13.6 ps
Hold slack, worst           +7.5 ps           +5.3 ps
Cell leakage                0.2601 mW         0.2725 mW
Power at the workload       97.19 mW          97.21 mW
Wire length                 181,676 um        183,865 um
==========================  ================  ================

7 CI
====

``.ci/run`` passed on a clean clone of bf03dac with an empty HOME in 597 s,
beside the release build. It passed again on a clean clone of d4c869b, with an
empty HOME, in 665 s, beside the derivative's sign-off. Both times lie
within the 20 minutes that CI is held to.
