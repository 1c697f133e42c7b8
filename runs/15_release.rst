.. ------------------------------------------------------------------------------
.. 15_release.rst
.. Release run of version 1.0
.. ------------------------------------------------------------------------------

=========================
Run 15: release 1.0
=========================

1 Purpose
=========

Release 1.0 is made from commit dda62fe. After ``make signoff`` on a clean
clone of it (run 14), ``signoff run signoff/csf.toml --release`` ran on the
same clone and the same layout, with the figures that run 14 had just
recorded. A release run takes every check and replays each fault that is
marked for release, and nothing may be open.

2 Result
========

The verdict was SIGNOFF PASS as a release, with 29 checks passed in 24
minutes, and ``lock``, ``frozen``, ``antenna``, ``rebuilt`` and ``levels``
not applicable. The figures equal those of run 14. Every fault was planted in
a copy of the project and its build, and its check failed on it, as the
table gives.

=========================  ===================================  =====================
Fault                      Check                                Printed
=========================  ===================================  =====================
start_utilization_60       ``make check-utilization``           FAIL, exit 2
skew_without_tree          ``make check-skew``                  FAIL, exit 2
insertion_without_tree     ``make check-insertion``             FAIL, exit 2
hold_buffers_alone         ``make check-hold``                  FAIL, exit 2
every_cell_slvt            ``make check-slvt``                  FAIL, exit 2
idle_window_at_load        ``make check-power-figures``         FAIL, exit 2
broken_scan_chain          ``make check-scan``                  FAIL, exit 2
bvalid_without_reset       ``make check-reset``                 FAIL, exit 2
core_leaves_reset_early    ``make check-xstart`` (synthesized)  BENCH FAIL, exit 2
rotated_macro              ``make check-floorplan``             FAIL, exit 2
=========================  ===================================  =====================

``make views`` then built every hand-off view on the same clone from its
finished layout, and every view check passed, with the slow, typical and
fast timing models giving a clk_core tree path of 240.81, 177.37 and
142.97 ps::

    VIEW csf.lef                PASS (170.64 x 115.56 um against a die of 170.64 x 115.56 um, 201 signal pins, supplies VDD VSS, obstructions on M1 to M9)
    VIEW csf.v                  PASS (41303 cells, 0 without a timing view, 201 ports, equal to the LEF pins)

3 Unchecked
===========

``lock`` was not applicable, because the clone stands apart from the locked
files. The proof of one surviving mutant and its fault
(``visible_mutant_proof``) were added after the release commit, so this run
neither ran the proof nor replayed that fault. The fault was planted by hand
in a copy instead, where the proof failed on it. The other items of run 14's
record that went unchecked stand for this run too.
