.. ------------------------------------------------------------------------------
.. 39_g11_overrun_hold_signoff.rst
.. Sign-off of the csf_g11 overrun hold ECO on the working build
.. ------------------------------------------------------------------------------

===========================================================
Run 39: sign-off of the csf_g11 overrun hold ECO (working)
===========================================================

1 Purpose
=========

Run 39 judged the ECO layout of release 1.8 of ``csf_g11`` on the working
build, with 8 threads:

1. ``make g11-hold-signoff SIGNOFF_ARGS=--record`` on the trial layout of
   run 38, the sign-off command and then the own checks (1,216 s);
2. ``signoff run signoff/csf_g11_overrun_hold.toml --release --out
   build/signoff/g11_hold_release`` (1,499 s);
3. ``make g11-hold-views`` (41 s);
4. ``make g11-hold-bench``, on the 1.8 and the 1.7 RTL, and
   ``make g11-hold-function`` (4 threads);
5. after the review's section landed (4a119cf), ``make g11-hold-layout``
   from the edit again, which gave the same final DEF, 987094a025802c7e.

The release from one clean clone, with the whole sign-off of all eight
layouts, was not run in this run.

2 Sign-off
==========

The command passed every check. The record wrote the configuration's 19
rows to ``runs/signoff.csv``, and the release run compared them and caught
all 19 faults::

    PASS  frozen       5 of 5 items passed, 131 s
    PASS  slack        48 of 48 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 609 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       19 of 19 items passed, 736 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS csf_g11_overrun_hold: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed except the placement check, which stopped on a
method that the layout reader lacks, ``getShapes`` of a wire, since this is
the first routed DEF that it reads::

    Error: check_placed.tcl, 557 Invalid method. Must be one of: configure cget ...

Commit 62054b4 reads the wires through the wire decoder. The check then
passed on the ECO layout, and it failed with one wire of ``g11_eco_east``
moved to M8 in a copy of the DEF::

    PASS layers: signals on M2-M7, pins at or below M7
    FAIL layers: g11_eco_east is routed on M8

3 Figures
=========

The table gives the figures of the ECO layout against those of 1.7 (run 36).

=========================================  ==============  ==============
Figure                                     1.7             1.8
=========================================  ==============  ==============
Setup, SS, 5% OCV                          +26.9 ps        +26.9 ps
Hold, SS, TT, FF                           +17.1, +10.3,   +17.1, +10.3,
                                           +4.7 ps         +4.7 ps
Skew, SS and FF                            31.3, 47.3 ps   31.3, 47.3 ps
Insertion, clk_core and clk_reg, SS        292.6, 289.5    292.6, 289.6
Hold buffers                               0.75%           0.75%
Idle ratio, TT, SS, FF                     9.0, 11.9,      9.0, 11.9,
                                           8.8%            8.8%
SLVT cells                                 9.4%            9.4%
Drop, worst rail                           2.78%           2.78%
Power at the workload, SS                  141.1 mW        141.1 mW
Cells placed                               42,804          42,817
Cells added, removed, moved                \-              13, 0, 0
Nets rerouted                              \-              41
Scan chains failing                        0               0
Unknown-start cycles                       0               0
Gate-level runs                            24 of 24        24 of 24
Coverage, lines and branches               100, 98.5%      100, 98.5%
Mutants, all and control                   100, 90%        100, 90%
Release faults                             16 of 16        19 of 19
=========================================  ==============  ==============

The mutation draw has the survivors of 1.7 (``csf_tap_column.sv`` lines 166
and 259) and put no mutant on the lines of the ECO's RTL patch. The
project's equivalence job on the ECO's finished netlist gave EQUIVALENT
(run 38), as did sign-off's ``equiv``.

4 Testbench
===========

``make g11-hold-bench`` ran its twelve runs and the reach check on both RTL
releases::

    1.8: BENCH PASS hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing registers core_reset reg_reset phase fill_edges fill_strobe port_reset
    1.7: BENCH FAIL: hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing registers reg_reset phase port_reset reach

On 1.7 the first error of ``hold_boundary`` is ``out_valid 1 in cycle n+12``,
and ``registers`` reads ``ID`` 0x43534601. The reach check passed on 17
overruns of 1.8 and failed on all 17 of 1.7. The random-start sweep of
3,000 seeds held no output after the first core reset on either release
(testbench README, section 12).

After the run, the same target ran on the routed netlist of the ECO
(``G11_HOLD_BENCH_RTL`` naming a folder that holds the finished
``csf.v``), with the kit's cell models, under a limit of 30 minutes. The
five hold runs, ``registers``, ``core_reset``, ``reg_reset``, ``phase`` and
``fill_edges`` passed, and the reach check passed on their 17 overruns::

    REACH PASS 17 overruns, no output marked valid at or beyond the first that each could reach

``fill_strobe`` was still running at the limit and was stopped, so it did
not pass, and the directed case of the register port reset did not run.

5 Not run or open
=================

* The whole sign-off of the eight layouts on one clean clone, the release
  run there and the views of all eight.
* Sign-off's gate-level runs do not exercise the hold, and its mutants do
  not reach its lines (design review, finding H2). The hold runs passed on
  the routed netlist in the own run of section 4, where ``fill_strobe`` was
  stopped at its time limit and ``port_reset_tb`` did not run.
* The held wires are not compared in the layout target (finding H5).
