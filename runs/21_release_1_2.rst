.. ------------------------------------------------------------------------------
.. 21_release_1_2.rst
.. Whole sign-off and release run of version 1.2
.. ------------------------------------------------------------------------------

==================================
Run 21: release 1.2
==================================

1 Purpose
=========

Run 21 built the three layouts from a clean clone of commit e37863d with an
empty build folder, signed all three off, ran the release run of the 1.2
configuration and built the hand-off views, in that order:

1. ``make signoff SIGNOFF_ARGS=--record`` (65 minutes),
2. ``signoff run signoff/csf_leakage.toml --release``,
3. ``make views``,
4. ``signoff run signoff/csf_overrun.toml --release``.

2 Sign-off
==========

``make signoff`` gave SIGNOFF PASS on each configuration, and every own
check passed on each layout (57 figures):

=============================  ======================  ==============================
Configuration                  Verdict                 Layout
=============================  ======================  ==============================
``signoff/csf.toml``           PASS, 27 passed         1.0, as in run 14
``signoff/csf_overrun.toml``   PASS, 28 passed         1.1, as in run 19
``signoff/csf_leakage.toml``   PASS, 28 passed         1.2, as in run 20
=============================  ======================  ==============================

The swap stage repeated the rounds of run 20 exactly, and the 1.2 figures
equal those of run 20 to the last digit. The run wrote the 20 figures of
``csf_leakage`` to ``runs/signoff.csv``. The lines that decide the release
read::

    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.014318 hold_slack_ns=0.008302 ... cell_leakage_power_mw=0.2815
    FIGURE swap_faults 0 limit 0 PASS (4411 cells swapped, build/leakage/build/csf/7_finish/csf.def)
    FIGURE swap_slack_faults 0 limit 0 PASS (setup margin 10.0 ps, hold floor 20.0 ps, build/leakage/build/csf/7_finish)
    FIGURE idle_power_slow_pct 10.9 limit 15 PASS (idle 1.389 mW, load 12.702 mW, leakage 0.343 mW idle, ...)

The figures of 1.2 against 1.1 are those of run 20, section 3, and the
release history, section 4, gives them as a table of targets.

3 Release run
=============

``signoff run signoff/csf_leakage.toml --release`` then gave SIGNOFF PASS, 30
passed, in 9 minutes. Both release faults were planted and caught (the clock
buffer swapped, and the hold loss at the fast corner), and ``record`` passed
on the rows written by the sign-off run::

    PASS  faults       2 of 2 items passed, 9 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csf_leakage: 30 passed; not applicable: lock, antenna, rebuilt, levels

After the views, ``signoff run signoff/csf_overrun.toml --release`` ran on the
same clone, so that the four faults of the overrun flag planted in the
patched RTL were replayed by the command. It gave SIGNOFF PASS, 30 passed,
with all six faults of that configuration caught::

    PASS  faults       6 of 6 items passed, 26 s
    SIGNOFF PASS csf_overrun: 30 passed; not applicable: lock, antenna, rebuilt, levels

4 Views
=======

``make views`` built and checked the views of all three layouts (96
seconds), and every view check passed. The 1.2 views differ from those of
1.1 as the integration notes, section 11, state: the same LEF on M1 to M9,
the same Liberty arcs but the output arcs of ``gl_switch_req`` (+119 ps at
the slow corner) and ``gl_gain_ack`` (+25 ps) and three input setup arcs
(+10 ps), and 4,411 cells of another master in the netlist. Each Liberty
model now carries the block's leakage, which the table gives.

=========  ==============  ==============
Corner     1.1 model       1.2 model
=========  ==============  ==============
slow       3.406 mW        3.330 mW
typical    3.135 mW        3.123 mW
fast       3.119 mW        3.112 mW
=========  ==============  ==============

5 Not checked
=============

The lock was not compared in this run, since a clean clone has no locked
copy beside it. ``signoff lock`` passed on the checkout. The release run of
1.0 was not repeated, since nothing of its configuration changed.
