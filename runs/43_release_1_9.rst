.. ------------------------------------------------------------------------------
.. 43_release_1_9.rst
.. Release run of version 1.9 on a clean clone
.. ------------------------------------------------------------------------------

============================================
Run 43: release 1.9 on one clean clone
============================================

1 Purpose
=========

Run 43 is the release run of version 1.9 of csf, csf_c3 and csf_g11. It ran
on one clean clone of commit 5fe757f with 8 threads and an empty HOME:
``make signoff SIGNOFF_ARGS=--release``, which builds the three layouts from
synthesis in their copies, runs each product's own checks and then the
sign-off command with its release bars, its faults and the comparison with
``runs/signoff.csv`` (5,612 s). It ended with status 0.

A first try on a clean clone of 2f43211 ran the command ahead of the own
checks and caught 16 of the block's 23 faults::

    error load_flag_stale: tests/faults/load_flag_stale.patch must say in its first lines that it is a deliberate test bug
    error leakage_hold_lost: the fault's build failed, which is no catch ...: No such file or directory: 'build/leakage/build/csf/checks/slack/swap_func_fast.tsv'
    error idle_window_at_load: the command fails without the fault: Error: idle_power.tcl, 148 missing build/csf/checks/power/load_pins.saif
    fail skew_without_tree: the command exited with 2 and did not print 'FAIL'

The two new fault patches lacked their first line, and five faults needed
files that the own checks write. It was stopped, and 5fe757f runs the own
checks first and lists the parasitics as the skew and insertion faults'
needs.

2 Results
=========

Every configuration passed with all its faults caught, and every own check
passed::

    SIGNOFF PASS csf: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS csf_c3: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS csf_g11: 30 passed; not applicable: lock, antenna, rebuilt, levels

=============  ========  =============  =========  ======================================
Product        Faults    Record items   Setup SS   Hold SS, TT, FF (ps)
=============  ========  =============  =========  ======================================
csf            23 of 23  22 of 22       +13.4      +21.6, +14.0, +7.7
csf_c3         21 of 21  22 of 22       +14.0      +17.6, +11.7, +5.9
csf_g11        25 of 25  21 of 21       +14.6      +15.8, +11.6, +7.0
=============  ========  =============  =========  ======================================

The lock was not compared in the clone, which holds no copy of the locked
files; it was compared in the working tree (``signoff lock``, PASS). The
final DEF of each product equals that of run 42 byte for byte (SHA-256
5cef2d4c for csf, fc4931ce for csf_c3, 4ddaa2a0 for csf_g11), and the clone's
tree was clean afterwards. The own checks gave the figures of run 42, for example::

    FIGURE utilization_start_pct 53.1 limit 54+-1 PASS (/var/cache/rel-clone/build/csf/2_floorplan/outline.txt)
    FIGURE skew_fast_ps 54.2 limit 80 PASS (propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)
    FIGURE idle_power_slow_pct 13.4 limit 15 PASS (idle 1.418 mW, load 10.602 mW, leakage 0.303 mW idle, propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)

3 Not run
=========

``make views`` stopped in the clone at once, because it builds the 1.0
layout's views as well and ``make gds`` had not built that layout::

    build/csf/7_finish/csf.odb is missing, make gds builds it

``make leakage-views c3-views g11-views`` then built and checked the views of
the three products in the clone, all 30 view checks passing (143 s). The
gate-level runs of ``load_flag`` and ``detector_ratio`` were made only
inside sign-off's ``cut`` and ``detectors``, not alone. CI passed 21 of 21 steps on a clean clone of 5fe757f with an empty HOME, running alone, in 830 s.
