.. ------------------------------------------------------------------------------
.. 06_second_signoff.rst
.. Whole sign-off run with the reset crossings listed
.. ------------------------------------------------------------------------------

=======================================
Run 06: second whole sign-off
=======================================

1 Purpose
=========

``make signoff`` was run again on the same layout as run 04, with the reset
crossings of run 04 listed in ``signoff/csf.toml`` and the testbench of the
working tree at that time. It took 16 minutes, beside two drop studies that
shared the machine.

2 Result
========

The verdict was SIGNOFF FAIL, with 27 checks passed, two failed and five not
applicable. The table compares the checks that changed since run 04.

==============  ==========  ==========
Check           Run 04      Run 06
==============  ==========  ==========
crossings       FAIL        PASS
bench           FAIL        PASS
coverage        ERROR       PASS
mutants         ERROR       PASS
gatesim         FAIL        PASS
ir              FAIL        FAIL
record          ERROR       ERROR
==============  ==========  ==========

The remaining failures are these::

    fail drop/VDD: 3.8734 % (at most 3), 27.1 mV at u_path1.g_column[0].u_column.u_mirror_ram.u_macro (54.06, 26.136)
    fail drop/VSS: 4.2366 % (at most 3), 29.7 mV at u_path1.g_column[0].u_column.u_front_ram.u_macro (54.06, 10.104)
    error run: runs/signoff.csv has no row for csf: run once with --record, and commit it

Timing, clocks, routing, DRC and LVS gave the same figures as in run 04. The
drop is taken up in run 05. A third whole run on the same layout, with
``--record``, took 14 minutes, failed ``ir`` alone with the same figures, and
wrote the main figures to ``runs/signoff.csv``.
