.. ------------------------------------------------------------------------------
.. 31_release_1_5.rst
.. Release run of 1.5 on a clean clone
.. ------------------------------------------------------------------------------

==========================================
Run 31: release 1.5
==========================================

1 Purpose
=========

Run 31 is the release run of version 1.5 on one clean clone of commit
e2771a4 under ``/var/cache/csf-rel15``, with 8 threads. It ran, in this
order:

1. ``make signoff SIGNOFF_ARGS=--record`` (00:43 to 02:18, 5,725 s), which
   builds the five layouts from the checkout and runs the sign-off command
   and the own checks on each;
2. ``signoff run signoff/csf_port_reset.toml --release`` (587 s);
3. ``make views``, which builds the views of all five layouts (186 s).

CI ran on a second clean clone of the same commit, with an empty HOME, at
the same time: ``.ci/run`` passed all 20 steps in 625 s.

2 Sign-off of the five layouts
==============================

Every configuration passed, and every own check passed on every layout::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_port_reset: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable on a clone outside the project's tree. On
the working build it passed, and in a scratch clone beside the project it
failed on one changed line of ``derivative/c3/xcheck.sv``::

    fail files: 1 of 49 locked files are missing or changed: derivative/c3/xcheck.sv
    LOCK FAIL

The final DEFs of the earlier releases rebuilt byte for byte, and that of
1.5 equals the layout of run 30:

==================  ===================
Layout              sha256 (first 16)
==================  ===================
csf (1.0)           ac7bce4b1e2f2d52
csf_overrun (1.1)   23b2e984000fb146
csf_leakage (1.2)   7698b4921d10e2cb
csf_c3 (1.4)        48d3547b614a3729
csf_port_reset      851fd01ccb3e38e3
==================  ===================

The recorded figures of the four earlier configurations in
``runs/signoff.csv`` are unchanged, and the run added the 20 rows of
``csf_port_reset``. Its sign-off figures and own checks equal those of run
30 (section 6 of that record): setup +14.3 ps, hold +7.76 ps, cell leakage
0.28152 mW, 10 cells added, 19 nets routed again, skew 25.5 and 50.3 ps,
idle ratio 8.7, 10.9 and 8.6%, scan shift through all eight chains, and no
unknown cycle after reset.

3 Release run
=============

The release run planted the four faults of the ECO, and each failed its
command::

    port_reset_late_open pass the command exited with 2 and printed 'BENCH FAIL'
    port_reset_cases_on_released_rtl pass the command exited with 2 and printed 'BENCH FAIL'
    port_reset_output_ungated pass the command exited with 2 and printed 'BENCH FAIL'
    port_reset_not_cleared pass the command exited with 2 and printed 'BENCH FAIL'
    SIGNOFF PASS csf_port_reset: 30 passed; not applicable: lock, antenna, rebuilt, levels

4 Views
=======

``make views`` built and checked the views of the five layouts. Those of
1.5 are under ``build/port_reset/build/csf/handoff/``. Their changes against
1.2 are given in the integration notes, section 13, from the views of the
same layout built on the working build in run 30.

5 Not checked
=============

The items of run 30, section 7, stand. The lock check did not run on the
release clone.
