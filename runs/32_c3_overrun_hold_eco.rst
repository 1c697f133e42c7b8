.. ------------------------------------------------------------------------------
.. 32_c3_overrun_hold_eco.rst
.. Metal-only overrun hold ECO on the finished 1.4 derivative
.. ------------------------------------------------------------------------------

=================================================
Run 32: csf_c3 output hold after an overrun (ECO)
=================================================

1 Purpose
=========

Run 32 built the metal-only ECO of release 1.6 of ``csf_c3``
(*Output hold after an input overrun in csf_c3*) on the finished 1.4
derivative layout, after its leakage stage, and judged it with the bench,
the random starts, the equivalence job, the own checks and the sign-off
command. It ran on the working build with 8 threads, in this order:

1. a first route of the ECO's nets on the full 1.4 database, which failed;
2. the edit, the scratch route among held wires and the splice, as a trial
   that measured the wires and layers for the plan, with a partial sign-off
   run (``frozen``, ``equiv``, ``slack``, ``electrical``) on the result;
3. the review of the plan (design review, section 11), before the layout
   that sign-off judged;
4. the review's fixes (commit 7fd1cfa), ``make c3-hold-layout``,
   ``make c3-hold-paths``, ``make c3-hold-bench`` on both RTLs,
   ``make c3-hold-sweep``, ``make c3-hold-equiv`` and ``make c3-hold-checks``;
5. ``make c3-hold-signoff`` at commit 7fd1cfa.

The trial and the final layout are the same: the final DEF's sha256 begins
4df9690502b0e04d in both.

2 First route
=============

The first attempt routed the ten nets on the full 1.4 database with
incremental global routing and ``detailed_route`` bounded to M2 to M5. The
router's top layer bound routes again every net that has wire above it, so
it took up the whole design, laid it on M2 to M5 and stopped after 14 rounds::

    Total wire length on LAYER M6 = 0 um.
    [WARNING DRT-9910] 1187 violations are left after 14 rounds; this layout does not close.

The ECO therefore routes in a scratch design read from DEF, in which the
40,326 other nets are special wiring that the router neither moves nor
routes again (``wires.py scratch``). The ten nets routed there in 2.7 s with
no violation, on 242 um of wire.

3 Edit and wires
================

The edit took the spares of the plan and connected them::

    spare cells used         4
    nets added               3
    nets routed again        10

    hold flop        spare_w22_15           w22         39.23    63.59  SDFHx1_ASAP7_75t_R
    hold next        spare_w22_9            w22         39.10    63.85  AOI21x1_ASAP7_75t_R
    hold drive       spare_w22_13           w22         37.07    63.59  BUFx2_ASAP7_75t_R
    valid gate       spare_e02_7            e02        146.83    63.85  AND2x2_ASAP7_75t_R
    hold flop clock       clknet_leaf_38_clk_core (overrun_flag: clknet_leaf_38_clk_core)
    core reset tap        net3005 (68 nets of the tree in true polarity)

The comparison of the final DEF with the 1.4 DEF found no other change. The
table gives the shapes of the ten nets on each layer before and after, from
``wires.txt``.

=======  ======  ======
Layer    1.4     1.6
=======  ======  ======
M1       40      43
V1       40      43
M2       114     119
V2       29      34
M3       67      107
V3       14      33
M4       32      169
V4       6       76
M5       9       115
=======  ======  ======

No shape changed on V0, V5 to V9, M6 to M9 or Pad, and no held net changed.
The wires of each net, in micrometres before and after, are listed below.

====================  =======  =======  ==============================
Net                   1.4      1.6      1.6 by layer
====================  =======  =======  ==============================
``c3_hold_east``      none     146.3    M4 111.5, M5 34.6
``c3_hold_next``      none     0.2      M3 0.2
``c3_hold_valid_d``   none     15.1     M3 0.2, M4 4.7, M5 10.2
``_05865_`` (flag)    33.0     34.6     M2 0.2, M3 0.3, M4 8.0, M5 26.1
``_32631_`` (1.4 D)   0.9      13.9     M3 0.2, M4 4.6, M5 9.1
``net3005`` (reset)   0.1      11.0     M2 0.1, M3 0.1, M4 7.0, M5 3.8
``spare_w22_15_QN``   3.8      5.9      M2 0.2, M3 0.4, M4 2.9, M5 2.4
three tie nets        14.9     15.2     M2 to M4
====================  =======  =======  ==============================

The long net leaves island w22 east on M4 and steps under the bottoms of the
north macros on M5, since the macros block M4 over them, so it is 146 um
long for 110 um between its ends (``doc/c3_overrun_hold.png``).

4 Paths
=======

``make c3-hold-paths`` timed the same paths on the 1.4 and the ECO layout,
at the full period. The table gives the slack in picoseconds.

============================================  =======  =======
Path                                          1.4      1.6
============================================  =======  =======
setup SS, core reset to ``out_valid``         485.4    421.0
setup SS, ``sum_valid`` to ``out_valid``      736.1    673.8
setup SS, hold register to ``out_valid``      none     578.5
setup SS, into the hold register              none     474.5
setup SS, through the core reset tap          484.9    456.9
setup SS, through the flag's QN               420.9    405.7
hold FF, ``sum_valid`` to ``out_valid``       52.3     77.6
hold FF, hold register to ``out_valid``       none     134.8
hold FF, into the hold register               none     41.6
hold FF, hold QN to the next SI               22.9     33.4
============================================  =======  =======

The ECO takes 64.4 ps of the 110 ps reserve on ``out_valid``'s D.

5 Bench, random starts and equivalence
======================================

``make c3-hold-bench`` passed on the patched RTL and failed on the 1.4
derivative RTL, which has no hold::

    REACH PASS 17 overruns, no output marked valid at or beyond the first that each could reach
    BENCH PASS hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing registers core_reset reg_reset phase (build/c3_hold/rtl)

    ERROR cycle 3781 (3781.0 ns): out_valid 1 in cycle n+26 of the overrun in cycle n = 3755, held low until the core reset
    BENCH FAIL: hold_boundary hold_clear hold_reg_reset hold_restart hold_spacing reg_reset reach (build/c3/rtl)

Before the review's finding C3 the reach check passed on the 1.4 logs as
well, because the testbench stopped counting outputs from cycle n+3. It now
counts the outputs marked during the hold and fails there on all 17
overruns. Each of the four
planted faults failed the target. The latencies at three columns were 26,
39, 60 and 65 cycles at ratios 1, 2, 4 and 8.

``make c3-hold-sweep`` ran the ``phase`` run from 3,000 drawn register
starts with assertions on, each release with its own testbench. The top's
assertion on equal outputs of two full paths fired before the first core
reset from 41 starts on the 1.4 RTL and from none on the 1.6 RTL.

=======  =========  =====  =====
RTL      Assertion  Other  Pass
=======  =========  =====  =====
1.4      41         0      2959
1.6      0          0      3000
=======  =========  =====  =====

The project's equivalence job on the finished netlist first ended
``INCONCLUSIVE (exit 2)`` after 78 s, because the hints of the patched
synthesis name the hold register ``overrun_hold$_SDFFE_PP0P_`` and the layout
keeps the spare's name. With the name list that the edit writes
(``EQUIV_NAMES``) it proved the netlist in 18 s. A copy whose AND2 ignores
the hold ended inconclusive, which the target counts as a failure.

6 Own checks and sign-off
=========================

``make c3-hold-checks`` passed every check with the figures of 1.4 (run
29): utilization 60.9%, skew 24.5 and 42.9 ps, insertion 275.6 and 270.1 ps
at SS, hold buffers 1.49%, SLVT 4.7%, idle ratio 11.4, 13.8 and 11.3% at TT,
SS and FF, all 8 chains shifting, no unknown reset cycle and the workload
passing on the routed netlist from an unknown start.

``make c3-hold-signoff`` at commit 7fd1cfa passed 29 checks of the sign-off
command, with ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not
applicable, and failed ``record`` alone, because ``runs/signoff.csv`` had no
row of the new configuration yet::

    PASS  frozen       18 of 18 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  drc          3 of 3 items passed, 522 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csf_c3_overrun_hold: run once with --record, and commit it
    SIGNOFF FAIL csf_c3_overrun_hold (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The table gives the main figures against those of the 1.4 release run
(run 29).

========================================  =============  =============
Figure                                    1.4 (run 29)   1.6 (run 32)
========================================  =============  =============
cells added, removed, moved, resized      none           0, 0, 0, 0
nets rerouted                             none           10
setup slack, SS                           +14.4 ps       +14.4 ps
hold slack, FF / SS / TT                  +7.7 / +22.4   +7.7 / +22.4
                                          / +14.2 ps     / +14.2 ps
leakage with the SRAMs, cells             2.573, 0.2525  2.5727, 0.2525
                                          mW             mW
power at the workload, SS                 97.2 mW        97.2 mW
static drop, worst rail                   2.49%          2.49%
coverage, lines and branches              100, 98.5%     100, 98.6%
mutants, all and control                  100, 100%      100, 100%
gate-level runs                           24 of 24       24 of 24
========================================  =============  =============

7 Not checked
=============

The route's empty violation report judges the new wires against the special
stand-ins of the held ones. The review's KLayout run found two M4.S.5
markers between the end of ``c3_hold_east`` and held net ``_12350_`` at
(139.65, 58.69) um, a class of which the 1.4 layout holds 660 in the same
window and which the router does not model. The sign-off DRC deck is the
judge. The sign-off command's mutation draw put no mutant on the new lines,
so the planted faults stand in. The five hold runs are not in sign-off's
bench, which takes at most 12 runs; the hold check of every run is.
