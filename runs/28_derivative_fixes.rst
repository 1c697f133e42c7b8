.. ------------------------------------------------------------------------------
.. 28_derivative_fixes.rst
.. The derivative's open items of run 27 found and fixed, and its layout again
.. ------------------------------------------------------------------------------

======================================================
Run 28: the derivative's open items of run 27 fixed
======================================================

1 Purpose
=========

Run 27 left three items of csf_c3 in ``signoff/pending`` (gate-level runs
from start state seed3, one spare flop undecided by equivalence, one fault
entry not repeated) and the review's findings P2, P3, P5 and P6 open (design
review, section 9). Run 28 found the cause of the gate-level failure, fixed
it and the review's findings, and laid the derivative out again from
synthesis four times on the working build (``build/c3``, 8 threads):

====  ================================================  =======================================
No.   Change                                            Outcome
====  ================================================  =======================================
A     none (head of run 27, b5539df)                    gatesim fails from seed3 as in run 27;
                                                        equiv leaves spare_w01_15 undecided
B     clock stop held until the port's handshake        sign-off passes all but its record;
      outputs are low; power-up reset fall in the       four-state reset check fails on the
      bench; spare flops on root-gate and ungated       synthesized netlist (768 unknown
      leaves; 110 ps setup reserve for the spares       cycles); the reserve lost in the
                                                        leakage stage
C     B with the clock stop of 1.3 again and            sign-off passes all but its record;
      ``port_open`` holding the handshake outputs       the placement check fails: port_open
      low; the leakage stage given the derivative's     on no scan chain
      setting
D     C with port_open kept off the chains like the     see section 7
      reset synchronizers
====  ================================================  =======================================

2 Gate-level failure from seed3
===============================

The sign-off command's gate-level runs on the head of run 27 failed as
before (layout A)::

    OPEN  gatesim      12 of 24 items passed, 128 s
            fail final/test=workload: fails from seed3: BENCH FAIL 12 errors in test workload, after:
                 ERROR cycle 7 (7.0 ns): AXI ready or valid high during the register reset

The derivative's RTL with its testbench was built with Verilator from random
starts (``--x-initial unique``, ``+verilator+rand+reset+2``), as the command
builds its gate-level runs, with a probe of the clock and reset unit. The
``phase`` run failed from 1 of 3,000 seeds (1,173) with the same message.
Its trace showed the cause: the history of the combined reset started at
011 with both reset requests at 1, so the register clock's gate closed at
core edge 2, before ``reg_reset`` reached the register port at a register
clock edge. ``s_axi_rvalid`` kept its start value 1 while both resets
lasted::

    c1 req 11 hist 011 hold 0 tog 1 rreset 0 ... rv 1
    c2 req 11 hist 111 hold 1 tog 0 rreset 1 ... rv 1
    c7 req 11 hist 111 hold 1 tog 0 rreset 1 ... rv 1
    ERROR cycle 7 (7.0 ns): AXI ready or valid high during the register reset

The finished netlist from seed3 meets the same start. The synthesized
netlist passed from seed3 because its registers draw other start values. The
same sweep found a second fault of the start, in the bench: in 346 of the
3,000 seeds the ``phase`` run failed with ``reg_clk_phase toggles while both
resets are asserted``. The reset ports were low from time 0, which gives the
simulator no falling edge, so the synchronizers asserted only at the first
clock edge and the clock stopped at core edge 7.

3 Fixes
=======

=================================== =====================================================
Change                              Where
=================================== =====================================================
``port_open``: a register on        ``derivative/c3/rtl.patch`` (csf_clock_reset.sv,
clk_reg, cleared asynchronously by  csf.sv); the derivative's README, section 1.1; the
the register reset's synchronizer,  specification, section Resets
set at the first register clock
edge after the register reset, and
ANDed into the five handshake
outputs
reset ports falling 0.1 ns after    ``derivative/c3/tb.patch``; testbench README, 8.2
time 0
spare flops on the net of the       ``flow/spares.tcl``, ``flow/check_placed.tcl``
nearest flop on the ungated clock   (finding P5)
or directly behind a root gate
110 ps setup reserve on the         ``flow/settings.tcl`` (``apply_control_reserve``),
crossfade's flags and the           ``derivative/c3/c3.mk`` (findings P2, P3)
detectors' level flops, in the
flow and the leakage stage
zone utilization with and without   ``derivative/c3/zones.tcl``, ``make c3-zones``
spares                              (finding P6)
=================================== =====================================================

Layout B's first fix held the clock's stop until the handshake outputs were
low. Two-state runs passed, but the four-state reset check failed on the
synthesized netlist::

    FIGURE reset_unknown_cycles_rtl 0 limit 0 PASS (768 cycles checked)
    FIGURE reset_unknown_cycles_synth 768 limit 0 FAIL (768 cycles checked)
    ERROR cycle 42 (42.0 ns): reg_clk_phase is x and was x one cycle before, it must toggle every second cycle

With an unknown divider the port never took a clean edge, so its outputs
stayed unknown, and so did the stop that waited on them. That fix was
dropped for ``port_open``, whose asynchronous clear makes the outputs known
from the reset port's fall.

The RTL sweeps of the ``phase`` run over seeds 1 to 3,000, assertions off:

============================= ============== ====================================
RTL and bench                 failing seeds  first error
============================= ============== ====================================
patches of run 27             347            346 phase toggle, 1 AXI valid (1,173)
``port_open`` only            346            phase toggle
bench fall only               0              none
``port_open`` and bench fall  0              none
============================= ============== ====================================

With both, all 12 runs passed from seeds 1 to 30 (360 runs). With the RTL
assertions on, 46 of the 3,000 seeds (1.5%) stop at 1 ns on the top's
assertion of equal outputs of two full paths, which the core reset disables
but which fires at the first edge, before the reset has acted.

On the synthesized netlist of layout C the four-state checks passed::

    FIGURE reset_unknown_cycles_rtl 0 limit 0 PASS (768 cycles checked)
    FIGURE reset_unknown_cycles_synth 0 limit 0 PASS (768 cycles checked)
    FIGURE xstart_bench_errors 0 limit 0 PASS (workload, synthesized netlist)

4 Setup reserve
===============

Layout B met the reserve in the flow: before the leakage stage the level
flops kept 121.2 to 130.1 ps and ``select_set`` 183.5 to 212.5 ps at SS
(full period, the flow's parasitics). The leakage stage ran without the
derivative's setting, since its make call did not pass it, and sign-off's
parasitics then read ``select_set[2]`` at 14.2 ps and the level flops at
19.7 to 41.9 ps. From layout C the stage has the setting. After the stage
on layout D (the flow's timer, the stage's parasitics, full period):

======================================= ==========
Endpoint                                Slack, SS
======================================= ==========
``u_crossfade.select_set[0]``           122.1 ps
``u_detector_upper.level[0]``           122.4 ps
``u_crossfade.select_set[3]``           124.0 ps
``u_detector_lower.level[0]``           125.4 ps
``u_detector_lower.level[1]``           127.1 ps
``u_detector_upper.level[1]``           127.8 ps
``u_crossfade.select_set[1]``           128.3 ps
``u_crossfade.select_set[2]``           129.0 ps
``u_crossfade.switch_done``             288.4 ps
other 21 reserved flags                 439 ps or more
======================================= ==========

5 Leakage goals
===============

Layout B's trial round read 309.1 uW before and 231.0 uW after 3,535 swaps,
and its goals were set from it before its sign-off run. Its stage had lost
the reserve, so layout C was a new layout, and its trial round (the
stage's survey, ``make leakage-survey`` on the derivative's copy) set the
goals again before its first sign-off run::

    FIGURE cell_leakage_uw 217.31
    FIGURE slvt_cells 1692 of 36290 (4.66%)
    FIGURE spare_cells 608, 0.71 uW
    FIGURE cells_swapped 3360 (L to R: 1889, SL to L: 667, SL to R: 804)
    FIGURE cell_leakage_before_uw 286.17 after 217.31 (24.1% less)

Goals: cell leakage 0.267 mW (217.3 uW times 1.225), total 2.588 mW, at most
3,590 cells resized. Layout D rebuilt layout C's final DEF unchanged (same
summary and survey), since only the scan exemption's pattern changed.

6 Zones
=======

``make c3-zones`` on layout C (D gives the same):

================= ========== ========== ==========
Zone              placed     finished   without
================= ========== ========== ==========
west              53.9%      56.3%      55.7%
east              43.3%      44.5%      43.9%
band              54.3%      55.9%      55.4%
north channel 2   64.9%      66.9%      66.2%
south channel 2   57.6%      59.6%      58.9%
================= ========== ========== ==========

"Without" is the finished layout without the spare cells.

7 Sign-off of layout D
======================

See the release run (run 29) for the clean-clone figures. On the working
build, layout C's sign-off run passed every check but ``record``, whose
``cell_leakage_power_mw`` moved from the recorded 0.27252 (run 27) to
0.25248; every own check passed but the placement check's scan item
(``port_open`` on no chain), which layout D fixes.
