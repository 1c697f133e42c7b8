.. ------------------------------------------------------------------------------
.. 36_release_1_7.rst
.. Release 1.7: the speed grade csf_g11 on a clean clone
.. ------------------------------------------------------------------------------

=================================
Run 36: release 1.7 of csf_g11
=================================

1 Purpose
=========

Run 36 built and signed off the speed grade ``csf_g11`` on a clean clone of
commit a660194, ran its release run there, and ran CI on a second clean
clone of the same commit with an empty HOME. On the first clone it ran, in
this order:

1. ``make port-reset-layout``, which builds the block's layouts 1.0, 1.1,
   1.2 and 1.5 from synthesis, since the grade's ``[frozen]`` table reads
   the 1.5 final DEF;
2. ``make g11-signoff SIGNOFF_ARGS=--record``, which builds the grade from
   synthesis, signs it off with its row written to ``runs/signoff.csv``,
   and runs the own checks on it;
3. ``signoff run signoff/csf_g11.toml --release``;
4. ``make g11-views``.

The whole sign-off of all seven layouts on one clean clone
(``make signoff SIGNOFF_ARGS=--record``) was not run in this session, which
ended its work ahead of its time limit. The six earlier configurations
were last signed off together in run 33, on commit cc23646.

2 Earlier layouts
=================

The clone rebuilt the block's final DEFs identical to those of their
releases, with the flow's new parameters unset.

===========================  ==================
Layout                       DEF sha256 (first 16)
===========================  ==================
csf 1.0                      ac7bce4b1e2f2d52
csf 1.1                      23b2e984000fb146
csf 1.2                      7698b4921d10e2cb
csf 1.5                      851fd01ccb3e38e3
csf_g11 1.7                  18fbaaa8d972286e
===========================  ==================

The grade's final DEF is the one of runs 34 and 35 on the working build.

3 Sign-off
==========

::

    SIGNOFF PASS csf_g11: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release run then passed every check, with all 16 faults caught (1,117 s)::

    PASS  faults       16 of 16 items passed, 500 s
    SIGNOFF PASS csf_g11: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check is not applicable in a clone that has no locked limits
beside it; it passes in the project's own tree. ``make g11-views`` built
and checked the grade's views in 30 s. The figures equal those of run 35: setup +26.9 ps at SS, hold
+4.7 ps at FF, drop 2.78% on VDD, 141.1 mW at the workload.

4 CI
====

CI on the second clone passed 27 of 27 steps in 967 s, within the 20
minutes that it is held to, the grade's four
among them (``g11-function`` 147 s, ``g11-bench`` 7 s, ``g11-config``
1 s, ``g11-early`` 105 s).
