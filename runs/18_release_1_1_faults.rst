.. ------------------------------------------------------------------------------
.. 18_release_1_1_faults.rst
.. First release run of version 1.1, failed on a fault entry
.. ------------------------------------------------------------------------------

===========================================
Run 18: first release run of 1.1 (FAIL)
===========================================

1 Result
========

``signoff run signoff/csf_overrun.toml --release`` ran on the clone of run 17
(commit f5b8adf), after ``make signoff``. Every check but one passed, the
record included, and the verdict was SIGNOFF FAIL on ``faults``::

    ERROR faults       1 of 2 items passed, 5 s
            error overrun_cases_on_released_rtl: a fault needs a patch or a build (or both), and one of fails and command
    SIGNOFF FAIL csf_overrun (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels

The fault of the new flop cut out of its chain was planted and caught. The
other fault entry named only its command (``make overrun-bench
OVERRUN_BENCH_RTL=rtl``), which ran the patched testbench on the released RTL
files, and the command requires a build or a patch for every fault.

2 Fix
=====

The fault now builds its bad input: it copies the released ``csf.sv`` and
``csf_regs.sv`` into the patched copy, whose content stamp does not see the
change, and ``make overrun-bench`` then runs on them. Tried by hand on the
same clone, the command printed ``BENCH FAIL: registers core_reset
reg_reset`` and exited with status 2. The release was made again from a clean
clone of the fixed commit (run 19).
