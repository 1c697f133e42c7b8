.. ------------------------------------------------------------------------------
.. 24_derivative_release_trial.rst
.. Release run of csf_c3 on the working build, faults replayed
.. ------------------------------------------------------------------------------

=============================================
Run 24: release trial of the derivative
=============================================

1 Purpose
=========

Before the release clone was built, the release run of the derivative,
``signoff run signoff/csf_c3.toml --release``, ran once on the working build
of run 23 (commit e4b3ba3), to replay its 13 faults and to see each own check
fail on its bad input in a copy of the project.

2 Result
========

Every check passed as in run 23, and 12 of the 13 faults were caught:

::

    FAIL  faults       12 of 13 items passed, 425 s
            fail c3_rotated_macro: the command exited with 0 and did not print 'FAIL'
            note: the project is over 3 GB, so its copies lack 450 built files of over 1 MB; a fault's needs = [paths] adds some
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csf_c3: run once with --record, and commit it
    SIGNOFF FAIL csf_c3 (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels

``record`` failed as in run 23, since the rows are written by the release's
whole run.

3 Cause and fix
===============

``make c3-check-floorplan`` ran the placement check through the copy's own
make, whose target depends on the placed database. The fault's copy of the
project held the damaged DEF but not the databases over 1 MB, so make ran
the floorplan and placement stages again and wrote a new DEF over the
damaged one, which then passed:

::

    2_floorplan
    ...
    4_place
    PASS orientation: every macro is N, S, FN or FS
    PASS clusters: 3 columns, flush, channels of 14.0 um or more, pins facing in

The target now runs the check script on the placed DEF alone and fails when
the DEF is missing, as the other own checks do (627ba25). On the working
build it passed on the placed DEF, failed on a copy with the first
coefficient SRAM turned (``FAIL clusters: path 0 column 0 pins do not face
its channel``), and passed again on the restored DEF. A fault of its own now
moves ``clk_core`` 20 um east along the south edge, which fails the clock
entry rule of an odd column count:

::

    FAIL keep-outs: clk_core at x 113.42 is not over the middle south channel

Both are replayed in the release run of the derivative (run 25).
