.. ------------------------------------------------------------------------------
.. README.rst
.. Table of the decisive runs of csf
.. ------------------------------------------------------------------------------

==========
Runs
==========

Each run that decided something has its own record in this folder. The table
lists them in order. Setup WNS and TNS are at the slow corner, hold at the
fast corner, both in the functional mode, and area is the standard-cell area
without fill and taps. A dash marks a figure that the run did not produce.
The hold figure of run 09 is that of the shift mode, which failed. The last
column gives the commit that a run started from, with a plus where the
working tree held changes not yet committed. The changes of runs 02 to 06
were committed as ceb9acf, and those of runs 07 to 10 as 3367cf3, which
rebuilds the layout of run 10 unchanged. The changes of run 12 were
committed as 6c18591, and those of run 13 as 504c69a to cb7fab8, of which
2719183 rebuilds the last layout of run 13 unchanged. The changes of run 16 were
committed as e4e69ff to f5b8adf. From run 16 on, the figures are those of
the ECO's layout of release 1.1, and run 17 rebuilt the 1.0 layout with the
figures of run 14. From run 20 on, they are those of the swapped layout of
release 1.2, and the changes of run 20 were committed as efc4b1b to
e37863d. From run 22 on, they are those of the three-column derivative
csf_c3: run 22 gives its layout before the swap, and run 23 the swapped
layout. The changes of run 22 were committed as 651c5e3 to 7fa3c99.
Run 26 gives the derivative's layout with its spare islands before the
leakage stage, and runs 27 to 29 its finished layout. From run 30 on, the
figures are those of the ECO layout of release 1.5 of csf, whose changes
were committed as 918b05d to 7d1cfa5. From run 32 on, they are those of the
metal-only ECO layout of release 1.6 of csf_c3, whose changes were committed
as 20301a8 to 7fd1cfa. From run 34 on, they are those of the speed grade
csf_g11 at 909 ps, whose changes were committed as 41d3b0b to 8556e7d. Run 38
gives the flow's figures of the grade's overrun hold ECO for release 1.8,
run 39 its sign-off figures, run 40 its release run and run 41 the checks
added after it. From run 42 on, the figures are those of the block's layout
of release 1.9, laid out again from synthesis in its copy: run 42 gives the
layouts of the three products and their sign-off on the working build, and
run 43 the release run of all three on a clean clone.

===  ============================  =========  ======  =========  ==========  =====  ===========  ==========
Run  Stage reached                 WNS (ps)   TNS     Hold (ps)  Overflow    DRC    Area (um2)   Commit
===  ============================  =========  ======  =========  ==========  =====  ===========  ==========
01   synthesis, both sizes         \-         \-      \-         \-          \-     5,864        72c33c2
02   clock tree, SRAM balance      +21.8      0       +6.7       \-          \-     6,777        72c33c2
03   route, fill and GDS           +21.1      0       +4.4       0           0      6,777        72c33c2
04   whole sign-off (FAIL)         +27.4      0       +4.7       0           0      6,777        72c33c2+
05   drop study, bump pitch        \-         \-      \-         \-          \-     6,777        72c33c2+
06   whole sign-off (FAIL, ir)     +27.4      0       +4.7       0           0      6,777        72c33c2+
07   route, leaf clock gates       +19.0      0       +5.7       0           0      6,682        f18d4bc+
08   route, grid over the SRAMs    +20.4      0       +4.6       0           0      6,673        fa2a5e5+
09   whole sign-off (FAIL, hold)   +32.1      0       -2.0       0           0      6,673        fa2a5e5+
10   whole sign-off (PASS)         +35.1      0       +5.5       0           0      6,675        fa2a5e5+
11   drop study, slow corner       \-         \-      \-         \-          \-     6,675        3367cf3
12   whole sign-off (PASS)         +28.9      0       +4.8       0           0      6,675        21a6845+
13   ECO, unknown start, gating    +27.2      0       +8.3       0           0      6,725        e88ede8+
14   whole sign-off, clean clone   +27.2      0       +8.3       0           0      6,725        dda62fe
15   release 1.0 (PASS)            +27.2      0       +8.3       0           0      6,725        dda62fe
16   ECO, overrun flag             +27.2      0       +8.3       0           0      6,728        d9302b2+
17   whole sign-off, 1.0 and 1.1   +27.2      0       +8.3       0           0      6,728        f5b8adf
18   release 1.1 (FAIL, faults)    +27.2      0       +8.3       0           0      6,728        f5b8adf
19   release 1.1 (PASS)            +27.2      0       +8.3       0           0      6,728        02aedb6
20   ECO, leakage recovery         +14.3      0       +8.3       0           0      6,728        e3355b7+
21   release 1.2 (PASS)            +14.3      0       +8.3       0           0      6,728        e37863d
22   derivative, layouts, trials   +22.3      0       +7.6       0           0      5,786        b603f5f+
23   derivative, sign-off (FAIL)   +13.2      0       +7.5       0           0      5,786        7fa3c99
24   derivative, release (FAIL)    +13.2      0       +7.5       0           0      5,786        e4b3ba3
25   release 1.3 (PASS)            +13.2      0       +7.5       0           0      5,786        627ba25
26   derivative, spare islands     +24.5      0       +5.7       0           0      5,824        28126ce+
27   release 1.4 (FAIL, csf_c3)    +13.6      0       +5.3       0           0      5,824        bf03dac
28   derivative, open items fixed  +14.4      0       +7.7       0           0      5,880        b5539df+
29   release 1.4 (PASS)            +14.4      0       +7.7       0           0      5,880        e4a62b6
30   ECO, port reset outputs       +14.3      0       +8.3       0           0      6,729        7d1cfa5
31   release 1.5 (PASS)            +14.3      0       +8.3       0           0      6,729        e2771a4
32   ECO, csf_c3 overrun hold      +14.4      0       +7.7       0           0      5,880        7fd1cfa
33   release 1.6 (PASS)            +14.4      0       +7.7       0           0      5,880        cc23646
34   grade, trial and layout       +21.0      0       +5.3       0           0      6,849        8556e7d
35   grade sign-off (FAIL)         +26.9      0       +4.7       0           0      6,849        8556e7d+
36   release 1.7 (PASS)            +26.9      0       +4.7       0           0      6,849        a660194
37   seven layouts of 1.7 (PASS)   +26.9      0       +4.7       0           0      6,849        e614e04
38   ECO trial, csf_g11 hold       +20.6      0       +5.3       0           0      6,851        5eeeced
39   ECO sign-off, csf_g11 (PASS)  +26.9      0       +4.7       0           0      6,851        0d2aab9
40   release 1.8 (PASS)            +26.9      0       +4.7       0           0      6,851        edd39cb
41   1.8 checks after release      +26.9      0       +4.7       0           0      6,851        4e35dca
42   layouts of 1.9 (PASS)         +13.4      0       +7.7       0           0      6,712        638418b+
43   release 1.9 (PASS)            +13.4      0       +7.7       0           0      6,712        5fe757f
===  ============================  =========  ======  =========  ==========  =====  ===========  ==========

The records are these:

* ``01_first_synthesis.rst``, the first synthesis and the choice of
  ``COLUMNS``;
* ``02_sram_clock_balance.rst``, the early SRAM clock pins;
* ``03_first_route.rst``, the first route to GDS;
* ``04_first_signoff.rst``, the first whole sign-off run;
* ``05_drop_study.rst``, the static drop against the bump pitch, the M7
  straps and the SRAM power;
* ``06_second_signoff.rst``, the whole sign-off run with the reset crossings
  listed;
* ``07_leaf_clock_gates.rst``, the leaf clock gates and the idle power;
* ``08_macro_grid.rst``, the grid over the SRAMs and the static drop;
* ``09_shift_hold.rst``, the whole sign-off run on that grid and the hold
  repair in the shift mode;
* ``10_fourth_signoff.rst``, the whole sign-off run with the own checks;
* ``11_drop_at_slow_corner.rst``, the static drop of the final layout at the
  slow corner;
* ``12_wide_mesh_signoff.rst``, the wider M8 and M9 straps and the whole
  sign-off run on them;
* ``13_eco_and_closure_fixes.rst``, the post-route ECO stage, the core reset
  after a stop of the register clock and the clock gate of the register
  port's settings;
* ``14_closing_signoff.rst``, the closing sign-off run from a clean clone,
  with the worst paths of each class;
* ``15_release.rst``, the release run of version 1.0 on the same clone;
* ``16_overrun_eco.rst``, the overrun flag ECO on the routed 1.0 database,
  with its netlist edits, a picture of the new cells and the worst paths
  through them;
* ``17_release_1_1_signoff.rst``, the whole sign-off run of both releases
  from a clean clone;
* ``18_release_1_1_faults.rst``, the first release run of version 1.1, which
  failed on a fault entry;
* ``19_release_1_1.rst``, the whole sign-off and the release run of version
  1.1 on one clean clone, and its hand-off views;
* ``20_leakage_eco.rst``, the threshold-voltage swap on the finished 1.1
  layout, its attempts and two sign-off runs, leakage by flavour and the
  worst paths against the margins;
* ``21_release_1_2.rst``, the whole sign-off of the three releases and the
  release run of version 1.2 on one clean clone, and its hand-off views;
* ``22_derivative_layouts.rst``, the outline and first layouts of the
  three-column derivative, the 1.0 layout rebuilt unchanged by the shared
  scripts, and the leakage trials that set its goals;
* ``23_derivative_signoff.rst``, the first sign-off run of the derivative,
  which failed only on its missing record;
* ``24_derivative_release_trial.rst``, the release run of the derivative on
  the working build, which caught 12 of its 13 faults, and the fix of the
  placement check's target;
* ``25_release_1_3.rst``, the whole sign-off of the four layouts and the
  release run of the derivative on one clean clone, and its hand-off views;
* ``26_spare_cells.rst``, the derivative's layout with its spare islands,
  the trial round that set its leakage goals, its equivalence job proving,
  and releases 1.0 to 1.2 rebuilt unchanged with the setting off;
* ``27_release_1_4.rst``, the whole sign-off of the four layouts, the
  release run of the derivative and its hand-off views on one clean clone,
  with CI's wall time;
* ``28_derivative_fixes.rst``, the cause of the derivative's gate-level
  failure from start state seed3 and its fix, the spare flops' clocks, the
  spares' setup reserve and the zones, over four layouts of the derivative;
* ``29_release_1_4.rst``, the whole sign-off of the four layouts, the
  release run of the derivative and its hand-off views on one clean clone,
  with CI's wall time;
* ``30_port_reset_eco.rst``, the register port reset ECO on the finished
  1.2 layout after its review, the fill supply fault, the paths through the
  new logic, the bench and random starts, and its sign-off on the working
  build;
* ``31_release_1_5.rst``, the whole sign-off of the five layouts, the
  release run of version 1.5 and the hand-off views on one clean clone, with
  CI's wall time;
* ``32_c3_overrun_hold_eco.rst``, the metal-only overrun hold ECO on the
  finished 1.4 derivative: the first route on the full database, the scratch
  route among held wires, the review's fixes, the paths, bench, random
  starts, equivalence and sign-off on the working build;
* ``33_release_1_6.rst``, the whole sign-off of the six layouts, the
  release run of version 1.6 of csf_c3 and the hand-off views on one clean
  clone, with CI's wall time;
* ``34_g11_plan_and_layout.rst``, the speed grade's timing at 909 ps for
  its plan, the rebuild of the earlier layouts, the placement trial of the
  two candidate netlists and the first layout;
* ``35_g11_signoff.rst``, the grade's sign-off, own checks and drop study
  on the working build;
* ``36_release_1_7.rst``, the grade's sign-off with its record and its
  release run on a clean clone, and CI on another;
* ``37_seven_layouts_1_7.rst``, the whole sign-off of the seven layouts of
  release 1.7 and their views on one clean clone;
* ``38_g11_overrun_hold_trial.rst``, the trial of the grade's overrun hold
  ECO for its plan: the edit, the paths and the first checks;
* ``39_g11_overrun_hold_signoff.rst``, the sign-off, release run with its
  faults, views and bench of the grade's overrun hold ECO on the working
  build;
* ``40_release_1_8.rst``, the whole sign-off of the eight layouts, the
  release run of version 1.8 of csf_g11 and the hand-off views on one clean
  clone, with CI's wall time;
* ``41_g11_hold_after_release.rst``, the held-wire check, the patched
  copy's comparison and the gate-level ``fill_strobe`` run of the 1.8 ECO,
  added after its release run;
* ``42_release_1_9_layouts.rst``, the layouts of release 1.9 from synthesis:
  the pins that a new netlist moved, the lock on the released files, the
  goals of the leakage stage, the starting utilization and the runs that
  the design description could not take;
* ``43_release_1_9.rst``, the release run of version 1.9 of the three
  products on one clean clone, the first try that ran the sign-off command
  ahead of the own checks, and CI's wall time;
* ``rtl_freeze.rst``, the RTL freeze and the state of verification at it.
