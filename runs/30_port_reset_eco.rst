.. ------------------------------------------------------------------------------
.. 30_port_reset_eco.rst
.. Register port reset ECO on the finished 1.2 layout
.. ------------------------------------------------------------------------------

============================================
Run 30: register port outputs in reset (ECO)
============================================

1 Purpose
=========

Run 30 built the ECO of release 1.5 (*Register port outputs in reset (ECO)*)
on the finished 1.2 layout, checked its bench and its random starts, and ran
the sign-off command and the own checks on the result. It ran on the working
build with 8 threads, in this order:

1. the review of the plan, before any ECO layout (design review, section 10);
2. ``make port-reset-layout``, after the review's changes to the edit and the
   repair (commit 918b05d with the working tree of 638f924), which first
   rebuilt the 1.0 and 1.1 layouts because the tool settings had changed;
3. a first sign-off run of the layout checks, which failed the grid check;
4. the repair stage's fix and ``make port-reset-layout`` again;
5. ``make port-reset-paths``, ``make port-reset-bench`` on both RTLs,
   ``make port-reset-sweep`` and ``make port-reset-equiv``;
6. ``make port-reset-signoff`` at commit 7d1cfa5.

The rebuilt 1.0 and 1.1 layouts kept their final DEFs (sha256 ac7bce4b1e2f2d52
and 23b2e984000fb146), and the 1.2 layout, which the rebuild did not reach,
kept 7698b4921d10e2cb.

2 Edit and repair
=================

The edit added the ten cells of the plan and routed 18 nets again. Each cell
took the nearest run of fill wide enough for it. The repair found no new net
below its margins, so it changed nothing::

    cells added                  10
    nets added                   10
    nets routed again            18
    fill cells taken out         21
    func   before  new-cell setup 642.965942 ps  hold 33.861473 ps  electrical 0  leaf clknet_leaf_1__09634_ hold 12.660950 ps
    shift  before  new-cell setup 8650.859375 ps  hold 33.861454 ps  electrical 0  leaf clknet_leaf_1__09634_ hold 7.906326 ps
    repairs run                  none

The cells landed as the table gives. The register joined the clk_reg leaf
``clknet_leaf_1__09634_``, whose driver stands 6.6 um away.

===================================  ===========  ============  =============
Cell                                 x, y (um)    From start    Master
                                                  point (um)
===================================  ===========  ============  =============
``u_clock_reset.port_open``          13.9, 113.4  5.09          DFFASRHQNx1
``port_reset_tie``                   19.9, 114.2  1.15          TIEHIx1
``port_reset_open_inv``              17.7, 113.7  1.58          INVx2
``port_reset_next_buf``              16.5, 112.3  4.15          BUFx2
``port_reset_gate_awready``          16.4, 112.9  3.92          AND2x2
``port_reset_gate_wready``           14.4, 113.7  0.35          AND2x2
``port_reset_gate_arready``          16.1, 114.2  5.05          AND2x2
``port_reset_gate_bvalid``           16.1, 113.1  6.83          AND2x2
``port_reset_gate_rvalid``           15.9, 112.6  3.10          AND2x2
``port_reset_clear_inv``             75.1, 3.0    0.27          INVx2
===================================  ===========  ============  =============

3 Fill and the grid check
=========================

The first layout failed the sign-off command's grid check::

    FAIL  grid         6 of 7 items passed, 46 s
            fail pins: 30 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_413_266/VDD, ...

The repair stage had marked every 1.2 cell and net untouchable, the supply
nets included, and the database kept the marks. The finish stage's global
connection then skipped VDD and VSS, so the 15 fill cells that it placed in
the freed sites had no supply. The repair stage now notes the marks that the
database held before (none in 1.2), clears its own and gives those back
before it writes the database. The layout built again passed the check.

4 Paths through the new logic
=============================

``make port-reset-paths`` timed the finished ECO layout with its extracted
parasitics. The table gives the worst paths against the 1.2 layout, whose
figures come from a session on the 1.2 database made for the plan.

=====================================  ============  ==============  ==============
Path                                   Check         1.2             1.5
=====================================  ============  ==============  ==============
handshake outputs                      setup, SS     +677.0 ps       +643.0 ps
handshake outputs                      hold, FF      +65.7 ps        +67.5 ps
``reg_reset`` to ``port_open`` D       setup, SS     \-              +657.0 ps
``reg_reset`` to ``port_open`` D       hold, FF      \-              +49.4 ps
clear to ``port_open`` RESETN          recovery, SS  \-              +724.5 ps
clear to ``port_open`` RESETN          removal, FF   \-              +33.9 ps
clear net at RESETN                    slew, SS      \-              198.9 ps (limit
                                                                     320 ps)
``rst_reg_n`` to the outputs through   delay, SS     \-              513.8 ps
the clear arcs
=====================================  ============  ==============  ==============

The output arrival rose by 23.1 to 36.1 ps at SS (``s_axi_arready`` 530.5 to
564.5 ps). The last row is reported with the timer's clear arcs turned on
and is not a sign-off check::

    1    22.0  136.0   64.6  232.5 v port_reset_clear_inv/Y (INVx2_ASAP7_75t_R)
    1     1.6   44.6  167.1  399.6 ^ u_clock_reset.port_open$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
    1     5.2   34.7   46.0  513.2 v output2880/Y (BUFx2_ASAP7_75t_R)

5 Bench and random starts
=========================

``make port-reset-bench`` ran the directed case and the ``core_reset``,
``reg_reset`` and ``phase`` runs in the four-state simulator. On the patched
RTL all passed, with the first ready at the figures of the interface (section
4.5)::

    port_reset_tb: rst_reg_n alone released on parity 0: first ready 6 core cycles after the release, expected 6
    port_reset_tb: rst_reg_n alone released on parity 1: first ready 7 core cycles after the release, expected 7
    port_reset_tb: rst_core_n alone released on parity 0: first ready 6 core cycles after the release, expected 6
    port_reset_tb: rst_core_n alone released on parity 1: first ready 5 core cycles after the release, expected 5
    port_reset_tb: both resets released on parity 0: first ready 10 core cycles after the release, expected 10
    port_reset_tb: both resets released on parity 1: first ready 10 core cycles after the release, expected 10
    BENCH PASS directed core_reset reg_reset phase (build/port_reset/rtl)

On the 1.2 RTL all four failed, the directed case with::

    ERROR cycle 0 (0.35 ns): handshake output not low in the register reset a quarter cycle after the fall of rst_reg_n: awready 1 wready 1 arready 1 bvalid 1 rvalid 1
    BENCH FAIL: directed core_reset reg_reset phase (build/overrun/rtl)

``make port-reset-sweep`` ran the ``phase`` run from 3,000 drawn register
starts (seeds 1 to 3,000, two states, RTL assertions on) for each pair of RTL
and bench. A seed counts under its first failure. The 1.2 bench's own check
of the outputs in reset counts as a handshake fault.

=====  =====  =========  =====  =========  =====  =====
RTL    Bench  Handshake  Phase  Assertion  Other  Pass
=====  =====  =========  =====  =========  =====  =====
1.2    1.2    0          308    43         0      2,649
1.2    1.5    400        0      41         0      2,559
1.5    1.2    0          316    0          0      2,684
1.5    1.5    0          0      0          0      3,000
=====  =====  =========  =====  =========  =====  =====

The phase failures come from the 1.2 bench's reset ports, low from time 0
(testbench README, section 8.2). The assertion firings are those of the top's
assertion on two full paths at one ratio, before the first core reset, which
the patch holds off. The 1.2 bench's handshake check judges the outputs only
after two register clock edges in reset, so it counts none of the 400 starts
that the 1.5 bench finds. The two-state monitor judges the power-up reset
from the first register clock edge that ``reg_clk_phase`` marks (testbench
README, section 9.1), so the stopped-clock start is judged by the directed
case alone.

The three planted faults each failed ``make port-reset-bench`` (all four
runs for ``port_reset_not_cleared`` and ``port_reset_output_ungated``; the
directed case, ``reg_reset`` and ``phase`` for ``port_reset_late_open``, with
the first ready at 18 core cycles against 10). These runs were made by hand
with the patches applied to the copy. The sign-off command plants them only
in a release run.

6 Sign-off and own checks
=========================

``make port-reset-signoff`` passed every check but the record, which needs a
run with ``--record``::

    PASS  frozen       5 of 5 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 571 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csf_port_reset: run once with --record, and commit it
    SIGNOFF FAIL csf_port_reset (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures against those of release 1.2 (run 21) are given below.

=====================================  ===================  ===================
Figure                                 1.2 (run 21)         1.5 (run 30)
=====================================  ===================  ===================
cells added, removed, moved            0, 0, 0              10, 0, 0
nets routed again                      0                    19
leakage, SS, at the workload           3.375 mW             3.3751 mW
leakage of the standard cells          0.2815 mW            0.28152 mW
setup slack, SS, both modes            +14.3 ps             +14.3 ps
hold slack, FF, functional / shift     +8.3 ps              +8.30 / +7.76 ps
hold slack, SS and TT                  +24.5 ps (SS)        +24.5, +15.0 ps
skew, SS and FF                        25.5, 50.3 ps        25.5, 50.3 ps
insertion clk_core and clk_reg, SS     286.1, 284.0 ps      286.1, 284.0 ps
hold buffers                           1.44%                1.44%
idle over full load, TT / SS / FF      8.7 / 10.9 / 8.6%    8.7 / 10.9 / 8.6%
idle power, SS                         1.389 mW             1.390 mW
SLVT cells                             4.6%                 4.6%
static drop, worst rail                2.53%                2.53%
mutants, all and control               100% and 90%         100% and 90%
lines and branches covered             100% and 98.5%       100% and 98.5%
=====================================  ===================  ===================

The hold slack of the shift mode at FF fell from +8.30 ps to +7.76 ps. The
register's clock pin loads the leaf whose sinks hold the worst shift-mode
paths, as the repair's summary showed (+7.91 ps by the flow's timer). The
equivalence check proved the next states of all 8,647 registers, the clocks
and resets of all 8,645 flops and the 81 outputs against the synthesized
netlist of the patched RTL. The
scan check shifted all eight chains (3,259 shifts), and the four-state reset
check read no unknown cycle on the RTL or the synthesized netlist (768 cycles
each). The project's own equivalence job (``make port-reset-equiv``) proved
the finished ECO netlist equal to the patched RTL, with scan held off and the
53,727 fill and tap cells of the netlist dropped.

7 Not checked
=============

* The sign-off command's mutation draw put no mutant on the new lines of
  ``csf_clock_reset.sv`` or ``csf.sv``. The planted faults stand in for them.
* The directed case runs in the four-state simulator only. It was not run on
  a netlist.
* The delay from ``rst_reg_n`` to the outputs is reported, not checked
  against a limit.
* The case of a write taken as ``rst_reg_n`` falls (design review, finding
  R7) is stated in the interface and was simulated by the review, not by the
  project's bench.
