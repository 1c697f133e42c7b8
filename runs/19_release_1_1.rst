.. ------------------------------------------------------------------------------
.. 19_release_1_1.rst
.. Release 1.1 from a clean clone
.. ------------------------------------------------------------------------------

=========================
Run 19: release 1.1
=========================

1 Purpose
=========

Release 1.1 is made from commit 02aedb6, which holds the fix of run 18. On a
clean clone of it, with an empty build folder and eight threads, ``make
signoff SIGNOFF_ARGS=--record`` rebuilt both layouts and ran the sign-off
command on both configurations and the own checks on both layouts (37
minutes). ``signoff run signoff/csf_overrun.toml --release`` then ran on the
same clone and layout (10 minutes), and ``make views`` built the hand-off
views of both layouts (1 minute).

2 Result
========

Both configurations gave SIGNOFF PASS, and all 36 figures of the own checks
passed, 18 on each layout. The figures equal those of run 17, and the record
in ``runs/signoff.csv`` was left unchanged. The release run passed with 30
checks and ``lock``, ``antenna``, ``rebuilt`` and ``levels`` not applicable::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 30 passed; not applicable: lock, antenna, rebuilt, levels

Each fault of the ECO's configuration was planted in a copy of the project
and its build, and its check failed on it.

=============================  ===========================================  ===============
Fault                          Check                                        Printed
=============================  ===========================================  ===============
overrun_cases_on_released_rtl  ``make overrun-bench`` on the released RTL   BENCH FAIL,
                               files                                        exit 2
overrun_flop_off_chain         ``make overrun-check-scan``                  FAIL, exit 2
=============================  ===========================================  ===============

The drop lines and the frozen figures read::

    pass drop/VDD: 2.5275 % (at most 3), 15.9 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.1449 % (at most 3), 13.5 mV at clkbuf_leaf_25__09638_ (146.664, 2.16)
    figures: cells_added=23 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=74

Every view check passed on both layouts, with the same clk_core tree paths of
240.81, 177.37 and 142.97 ps at the slow, typical and fast corners::

    VIEW csf.v                  PASS (41326 cells, 0 without a timing view, 201 ports, equal to the LEF pins)
    VIEW csf.v                  PASS (41303 cells, 0 without a timing view, 201 ports, equal to the LEF pins)

The first line is the ECO's netlist and the second that of 1.0. Both counts
include the 24 SRAM macros.

3 Unchecked
===========

``lock`` was not applicable, because the clone stands apart from the locked
files. ``signoff lock`` passed in the working checkout. The release faults of
``signoff/csf.toml`` were not replayed, since release 1.0 and its
configuration are unchanged and run 15 replayed them. The other unchecked
items of runs 16 and 17 stand.
