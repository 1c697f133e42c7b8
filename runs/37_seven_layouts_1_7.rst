.. ------------------------------------------------------------------------------
.. 37_seven_layouts_1_7.rst
.. Whole sign-off of the seven layouts of release 1.7
.. ------------------------------------------------------------------------------

===================================================
Run 37: whole sign-off of the seven layouts of 1.7
===================================================

1 Purpose
=========

Release 1.7 moved the modes of every configuration to
``signoff/csf.modes.toml`` and ``signoff/csf_g11.modes.toml``, and no
configuration but the grade's had been signed off since. Run 37 ran, on one
clean clone of commit e614e04 with 8 threads and an empty HOME, before any
change for release 1.8:

1. ``make signoff SIGNOFF_ARGS=--record``, which builds all seven layouts
   from synthesis, signs each off with its row written to
   ``runs/signoff.csv`` and runs the own checks on each (8,514 s);
2. ``make views``, the hand-off views of all seven (269 s).

Both ended with status 0.

2 Sign-off
==========

Every configuration passed, and every own check passed on every layout::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_port_reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3_overrun_hold: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_g11: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The rows that the record wrote are those of the committed
``runs/signoff.csv``: the clone's tree was clean afterwards. The lock was not
compared in the clone, which holds no copy of the locked limits.

3 Layouts
=========

Every final DEF is the one of its release.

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
===========================  ==================

4 Views
=======

``make views`` built and checked the views of the seven layouts, each under
its copy's ``build/csf/handoff``. Every view check passed, for example::

    VIEW csf_slow.spef          PASS (361 drivers without a load left out, 0 loaded nets and 0 partial nets unannotated)
    VIEW csf_func.sdc           PASS (clocks clk_core, clk_reg, 0 warnings or errors)

5 Not run
=========

The release runs with ``--release`` were not repeated, since every
configuration's RTL, scripts and layouts are those of its release.
