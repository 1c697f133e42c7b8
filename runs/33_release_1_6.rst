.. ------------------------------------------------------------------------------
.. 33_release_1_6.rst
.. Release run of csf_c3 1.6 on a clean clone
.. ------------------------------------------------------------------------------

===================
Run 33: release 1.6
===================

1 Purpose
=========

Run 33 is the release run of version 1.6 of ``csf_c3`` on one clean clone of
commit cc23646 under ``/var/cache/rel16``, with 8 threads. It ran, in this
order:

1. ``make signoff SIGNOFF_ARGS=--record`` (05:04 to 07:15, 7,833 s), which
   builds the six layouts from the checkout and runs the sign-off command
   and the own checks on each;
2. ``signoff run signoff/csf_c3_overrun_hold.toml --release`` (559 s);
3. ``make views``, which builds the views of all six layouts (283 s).

CI ran on a second clean clone of the same commit, with an empty HOME, while
the first layouts were built: ``.ci/run`` passed all 23 steps in 826 s.

2 Sign-off of the six layouts
=============================

Every configuration passed, and every own check passed on every layout::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_port_reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3_overrun_hold: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable on a clone outside the project's tree. On
the working tree it passed, and in a scratch clone beside the project it
failed on one line added to ``eco/port_reset/rtl.patch``::

    fail files: 1 of 51 locked files are missing or changed: eco/port_reset/rtl.patch
    LOCK FAIL

The final DEFs of the earlier releases rebuilt byte for byte, and that of
1.6 equals the layout of run 32:

======================  ===================
Layout                  sha256 (first 16)
======================  ===================
csf (1.0)               ac7bce4b1e2f2d52
csf_overrun (1.1)       23b2e984000fb146
csf_leakage (1.2)       7698b4921d10e2cb
csf_port_reset (1.5)    851fd01ccb3e38e3
csf_c3 (1.4)            48d3547b614a3729
csf_c3_overrun_hold     4df9690502b0e04d
======================  ===================

The ECO stage compared its final DEF with that of 1.4 again and found only
the ten listed nets changed (``WIRES PASS``). The recorded figures of the
five earlier configurations in ``runs/signoff.csv`` are unchanged, and the
run added the 20 rows of ``csf_c3_overrun_hold``. Its sign-off figures and
own checks equal those of run 32: setup +14.4 ps, hold +7.67 ps, cell
leakage 0.25248 mW, no cell added, removed, moved or resized, 10 nets
routed again, skew 24.5 and 42.9 ps, idle ratio 11.4, 13.8 and 11.3%, scan
shift through all eight chains, and no unknown cycle after reset.

3 Release run
=============

The release run planted the five faults of the ECO, and each failed its
command with the hold check of the bench::

    c3_hold_kept_by_core_reset pass the command exited with 2 and printed 'BENCH FAIL'
    c3_hold_never_set pass the command exited with 2 and printed 'BENCH FAIL'
    c3_hold_lifted_by_clear pass the command exited with 2 and printed 'BENCH FAIL'
    c3_hold_cases_on_released_rtl pass the command exited with 2 and printed 'BENCH FAIL'
    c3_hold_one_cycle_late pass the command exited with 2 and printed 'BENCH FAIL'
    SIGNOFF PASS csf_c3_overrun_hold: 30 passed; not applicable: lock, antenna, rebuilt, levels

The first errors of the faults' logs were these: ``out_valid 1 in cycle
n+11`` (never set and the 1.4 RTL), ``out_valid 1 in cycle n+6`` after a
clear, with the reach check failing as well (lifted by the clear), ``output
changed ... while out_valid was low`` after a restart (kept by the core
reset), and ``out_valid 1 in cycle n+3`` (one cycle late).

4 Views
=======

``make views`` built and checked the views of the six layouts, 60 view
checks passing. Those of 1.6, under ``build/c3_hold/build/csf/handoff``,
differ from those of 1.4 as section 14 of the integration notes gives.
