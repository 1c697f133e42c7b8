.. ------------------------------------------------------------------------------
.. 04_first_signoff.rst
.. First whole sign-off run on the routed block
.. ------------------------------------------------------------------------------

======================================
Run 04: first whole sign-off
======================================

1 Purpose
=========

``make signoff`` was run on the routed block of run 03, both modes (``func``
and ``shift``) configured, with the supply fed at the bumps of
``signoff/csf.power.toml``. It took 13 minutes on eight cores.

2 Result
========

The verdict was SIGNOFF FAIL, with 22 checks passed and five not
applicable. Timing, the clock tree and the layout passed. The table gives
the main figures of the passing checks.

=======================================  ==========
Figure                                   Value
=======================================  ==========
Setup slack (func, SS)                   +27.4 ps
Hold slack (func and shift, FF)          +4.7 ps
Hold slack (func, SS)                    +17.6 ps
Mean clock latency (func, SS)            246 ps
Clock skew                               22.5 ps
Port skew                                13.5 ps
Clock-pin slew at typical                31.4 ps
Router violations                        0
Power at typical, workload               134.6 mW
=======================================  ==========

These checks failed:

* ``crossings``, because the two reset inputs had no ``[[crossing]]``
  entry::

      fail unlisted/func: 6 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_clock_reset.u_sync_core.sync_n (clk_core), rst_reg_n (asynchronous) to u_clock_reset.u_sync_reg.sync_n (clk_core).

* ``ir``, over the 3% limit on both rails::

      fail drop/VDD: 3.8734 % (at most 3), 27.1 mV at u_path1.g_column[0].u_column.u_mirror_ram.u_macro (54.06, 26.136)
      fail drop/VSS: 4.2366 % (at most 3), 29.7 mV at u_path1.g_column[0].u_column.u_front_ram.u_macro (54.06, 10.104)

* ``bench`` and ``gatesim``, in the testbench run ``test=core_reset`` on the
  RTL and on both netlists, and with it ``coverage`` and ``mutants``, which
  need every run to pass::

      fail run/test=core_reset: BENCH FAIL 1 errors in test core_reset, after: ERROR cycle 6129 (6129.0 ns): outputs f23d19d6 f46f19c2 0dc81772 1a9c1450 from f23d19d6 set 5 at cycle 4567 on match no run of 4 outputs of set 5

* ``record``, because ``runs/signoff.csv`` holds no row yet.

3 Diagnosis and fix
===================

The resets are asserted asynchronously at their synchronizers, and the
assertion also passes the synchronizer's output into the first retiming
register. Four ``[[crossing]]`` entries of scheme ``reset`` for the
functional mode were added to ``signoff/csf.toml``, as the check drafted
them, and ``signoff run --only crossings`` then passed all six crossings.

The drop is highest at the history macros of the south row, where the
heaviest loads lie between the bumps. The SRAMs count for 115 mW of the
134.6 mW, because sign-off adds the internal power of the SRAM timing views
(87 mW at the workload's activity) to the 28 mW of the specification's SRAM
power. The standard cells alone reach 14 mV (2.0%) at their worst. Run 05
gives the drop with the plan's fallback bump pitch.

The ``core_reset`` failure is in the function of the RTL or the testbench
and is the same on the RTL and on both netlists, so the layout does not
cause it.

4 Unchecked
===========

The SRAM paths are estimates, because the macros have a typical view only.
The DRC deck ran on 44 of the die's 216 windows, as the command chooses.
