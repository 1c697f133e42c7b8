.. ------------------------------------------------------------------------------
.. 17_release_1_1_signoff.rst
.. Whole sign-off of both releases from a clean clone
.. ------------------------------------------------------------------------------

===============================================
Run 17: whole sign-off of releases 1.0 and 1.1
===============================================

1 Purpose
=========

Run 17 is the closing run of release 1.1. ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of commit f5b8adf, with nothing
uncommitted and an empty build folder, at eight threads. It rebuilt the 1.0
layout from synthesis, ran the sign-off command on ``signoff/csf.toml`` and
the own checks on that layout, then built the ECO of release 1.1 on the
routed 1.0 database, ran the command on ``signoff/csf_overrun.toml`` and the
own checks on the ECO's layout. It took 40 minutes. The continuous
integration script passed on a second clean clone of the same commit with an
empty ``HOME`` (10 steps, 338 s).

2 Result
========

Both configurations gave SIGNOFF PASS, with 27 checks passed for 1.0 and 28
for the ECO, whose ``frozen`` check applies. ``lock`` was not applicable on
the clone, which stands apart from the locked files, and ``signoff lock``
passed in the working checkout (43 locked files unchanged). Faults are
planted only at a release, and this run wrote the record of the ECO's
configuration into ``runs/signoff.csv``. Every own check passed on both
layouts. The command's closing lines read::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The 1.0 layout was rebuilt unchanged: its figures equal those of run 14 to
the last digit (setup +27.2 ps, hold +8.3 ps, 36,823 cells synthesized and
41,279 placed, drop 2.53%, 128.5 mW). The ECO's figures are given in the
record of run 16, which they equal. The frozen check of the ECO read::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    figures: cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=74

and the equivalence checks::

    registers: 8646 of 8646 registers' next states proved equal to the synthesised netlist
    rtl: not a full proof: 923 of 28055 compare points rest on 20000 random cycles

The points of ``rtl`` that rest on random runs start in the half-band
cascade (``u_cascade.g_stage[1].core_i`` and others), as for the 1.0 layout,
where they were 925 of 28,046. ``equiv`` proved every register of both.

3 Unchecked
===========

The items that went unchecked in run 14 stand for both layouts. For the ECO,
the mutation test drew no mutant on the new lines (runs/16, section 6).
