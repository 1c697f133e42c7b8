.. ------------------------------------------------------------------------------
.. 40_release_1_8.rst
.. Release run of version 1.8 of csf_g11 on a clean clone
.. ------------------------------------------------------------------------------

====================================================
Run 40: release 1.8 of csf_g11 on one clean clone
====================================================

1 Purpose
=========

Run 40 is the release run of version 1.8 of ``csf_g11``. It ran on one
clean clone of commit edd39cb with 8 threads and an empty HOME, in order:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds all eight layouts
   from synthesis, signs each off with its rows written to
   ``runs/signoff.csv`` and runs the own checks on each (10,324 s);
2. ``signoff run signoff/csf_g11_overrun_hold.toml --release -j 8``
   (1,130 s);
3. ``make views``, the hand-off views of all eight (309 s).

All three ended with status 0.

2 Sign-off
==========

Every configuration passed, and every own check passed on every layout, with
no ``FAIL`` line in the log::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_port_reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3_overrun_hold: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_g11: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_g11_overrun_hold: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The rows that the record wrote are those of the committed
``runs/signoff.csv``: the clone's tree was clean afterwards. The lock was not
compared in the clone, which holds no copy of the locked limits; it was
compared in the working tree (``signoff lock``, PASS).

The own checks of the 1.8 layout gave the figures of run 39, for example::

    FIGURE skew_slow_ps 31.3 limit 80 PASS (propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)
    FIGURE insertion_clk_core_slow_ps 292.6 limit 350 PASS (propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)
    FIGURE hold_buffer_area_pct 0.75 limit 10 PASS (681 buffers, 51.3 of 6850.7 um2, build/csf/7_finish/csf.def)
    FIGURE idle_power_slow_pct 11.9 limit 15 PASS (idle 1.714 mW, load 14.428 mW, leakage 0.512 mW idle, propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)
    FIGURE scan_chains_failed 0 limit 0 PASS (8 chains, 3262 shifts at 10 ns)
    FIGURE xstart_bench_errors 0 limit 0 PASS (workload, routed netlist)

3 Release run
=============

The release run compared the configuration's rows with the recorded ones,
planted its 19 faults and caught all of them::

    PASS  frozen       5 of 5 items passed, 101 s
    PASS  slack        48 of 48 items passed, 108 s
    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       19 of 19 items passed, 495 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS csf_g11_overrun_hold: 30 passed; not applicable: lock, antenna, rebuilt, levels

After the run, on the working build with the same final DEF and the held-wire
check of run 41 (commit 4e35dca), the same release run caught 20 of 20
faults, the new ``g11_hold_held_wire_moved`` among them, and compared the
lock (``build/signoff/g11_hold_release41``, 1,227 s)::

    PASS  faults       20 of 20 items passed, 631 s
    SIGNOFF PASS csf_g11_overrun_hold: 31 passed; not applicable: antenna, rebuilt, levels

4 Layouts
=========

Every final DEF is the one of its release, and that of 1.8 is the one of
runs 38 and 39.

===========================  ==================
Layout                       DEF sha256 (first 16)
===========================  ==================
csf 1.0                      ac7bce4b1e2f2d52
csf 1.1                      23b2e984000fb146
csf 1.2                      7698b4921d10e2cb
csf 1.5                      851fd01ccb3e38e3
csf_c3 base of 1.4           9d2e9b6af9ca323b
csf_c3 1.4                   48d3547b614a3729
csf_c3 1.6                   4df9690502b0e04d
csf_g11 1.7                  18fbaaa8d972286e
csf_g11 1.8                  987094a025802c7e
===========================  ==================

5 Views
=======

``make views`` built and checked the views of the eight layouts, each under
its copy's ``build/csf/handoff``. All 80 view checks passed, none failed,
for example::

    VIEW csf.lef                PASS (170.64 x 115.56 um against a die of 170.64 x 115.56 um, 201 signal pins, supplies VDD VSS, obstructions on M1 to M9)
    VIEW csf_slow.spef          PASS (361 drivers without a load left out, 0 loaded nets and 0 partial nets unannotated)
    VIEW csf_func.sdc           PASS (clocks clk_core, clk_reg, 0 warnings or errors)

6 CI
====

CI passed 30 of 30 steps on a clean clone of 4e35dca (the release commit
with the checks of run 41 and documents) with an empty HOME, in 1,094 s, on
its own on the machine. An earlier CI run on ed59a53 passed in 1,232 s while
the release run held 8 threads.
