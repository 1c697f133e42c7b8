.. ------------------------------------------------------------------------------
.. checks.rst
.. Own checks of the csf targets
.. ------------------------------------------------------------------------------

=============================
Pulsatilla-CSF own checks
=============================

1 Checks
========

The sign-off command measures timing, the layout, power and the drop, but not
every target of the specification. The scripts in ``checks/`` measure the
rest on the outputs of the flow, and ``make checks`` runs all of them.
``make signoff`` runs them after the sign-off command, and fails when either
fails. Each check prints one line for each figure, in the form
``FIGURE skew_slow_ps 24.6 limit 80 PASS (...)``, and exits with a non-zero
status on a miss. A check also fails when an input is missing, a report
lacks a section or a line cannot be read. The checks read the flow's outputs
and never rebuild them, so the layout must be finished first.

The table lists the checks. The input is the finished layout
(``build/csf/7_finish``) unless stated otherwise. The last column gives the
bad input on which each check was seen to fail.

=====================  ==============================  =============  ======================  ===============================
Target                 Figure                          Limit          Input                   Seen to fail on
=====================  ==============================  =============  ======================  ===============================
``check-utilization``  cells, taps and macros over     54% +- 1 at    floorplan outline,      an outline copy at 60%
                       the core, at the start, placed  the start,     placed and routed DEF
                       and routed                      70% placed
                                                       and routed
``check-skew``         spread of the clock arrivals    80 ps          DEF, extracted SPEF,    the placed DEF with propagated
                       at the core-clock flops and                    slow and fast corner    clocks and no tree (5,577 ps)
                       the SRAM internal clock points
``check-insertion``    latest arrival at a flop of     350 ps,        DEF, extracted SPEF,    the same (11,385 ps)
                       clk_core and of clk_reg, with   420 ps         slow and fast corner
                       the clock report of the SRAMs
``check-hold``         area of the hold repair's       under 10%      DEF                     a DEF copy that keeps only the
                       buffers over the standard-cell                                         hold buffers (100%)
                       area
``check-slvt``         SLVT cells over all standard    32%            DEF                     a DEF copy with every RVT cell
                       cells                                                                  made SLVT (79.7%)
``check-power``        idle over full-load standard-   15% at each    netlist, DEF, SPEF,     the load window's activity
                       cell power at the typical,      corner         workload activity       given as the idle window (100%)
                       slow and fast corners
``check-scan``         chains that fail a shift        0              netlist, chain table    a netlist copy with the SI pin
                       pattern                                                                of one flop of chain 3 tied
                                                                                              low (1 chain)
``check-reset``        cycles in which a control       0              RTL and synthesized     an RTL copy without the reset
                       output is unknown after reset                  netlist                 of ``s_axi_bvalid`` (768)
``check-xstart``       testbench errors of the         0              netlist                 a netlist whose core leaves
                       workload from an all-unknown                                           reset before the register
                       start                                                                  port's first clock edge (12)
check-mutant-proofs    a proof that the surviving      proved         RTL of the filter path  a mutant that changes the
                       mutant that keeps the last-                                            path's outputs (refuted in
                       product flag changes no output                                         cycle 6)
=====================  ==============================  =============  ======================  ===============================

A check of an earlier stage names its files, for example
``make check-skew FINAL_DEF=build/csf/4_place/csf.def FINAL_SPEF= CHECK_CLOCKS=ideal``.
Parasitics are then estimated from the placement, and with ideal clocks every
clock pin arrives at zero, so that skew is the SRAMs' internal latency alone.

2 Layout figures
================

The start figure of utilization is the floorplan's, which sizes the core from
the first synthesis, and it must lie within one point of 54%. The placed and
routed figures count cells, taps and macros over the core, without fill and
decap cells, and are held to the flow's own ceiling of 70%
(``placed_util_max`` in the layout settings).

Hold buffers are found by the name that the timing repair gives them (hold
and a number), and each must be a buffer or delay cell. A layout without any
fails, because that more likely means that the naming has changed. The SLVT
share counts the standard cells without taps, fill, decap and macros.

3 Clock arrivals
================

The skew and insertion checks read the finished DEF and load the slow or the
fast corner's libraries in a session of their own. The DEF is extracted again
(``checks/extract.tcl``) with the kit's extraction rules whenever it changes,
which gives the same SPEF as sign-off's extraction. The SRAMs have a single view, which serves both
corners. The functional constraints are read with the clock tree built, so
the clocks are propagated and the 5% derates apply.

The arrival of a clock pin is the late arrival of the rising edge. The
internal clock point of an SRAM lies behind its pin by the latency that its
abstract view does not carry, as the table gives. A fakeregfile_32x46 has
two clock pins, which both count.

===================  ========================
Macro                Internal clock latency
===================  ========================
fakeram7_256x32      70 ps
fakeregfile_32x46    40 ps
===================  ========================

Skew is taken over the flops of clk_core, gated branches included, and the
SRAM internal clock points. The flops of clk_reg are left out of the skew and
are held to their own insertion limit. The insertion check writes the clock
report of the hand-off, with the arrival at each SRAM clock pin and at its
internal point, to ``build/csf/checks/clock_report_slow.txt`` and
``clock_report_fast.txt``.

4 Idle power
============

The testbench's workload run is simulated on the final netlist with the
kit's cell models and no delays. It prints the times of its full-load window
and of its idle window, in which the input valid is low throughout. Two more
runs of the same simulation write the activity of each window as SAIF, and
the idle window is refused unless ``in_valid`` stays low in it.

The netlist starts from random register states, as in sign-off's gate-level
runs. The run from an all-unknown start is a check of its own (section 7).

The simulator records the activity of a flat netlist by net, and the timer
takes activity only by pin, so ``checks/saif_pins.py`` moves each net's entry
onto the output pin that drives it. Power is then computed at the typical
corner, as in sign-off's power analysis, and at the slow and fast corners,
each in a session of its own with the functional constraints and the
extracted parasitics, and the limit holds at each. The check refuses a window
in which fewer than 99% of the driver pins are annotated. The SRAMs' own
power is left out of both figures. Each corner's report
(``build/csf/checks/idle_power_CORNER.txt``) splits both windows by
sequential, clock tree and combinational cells into internal, switching and
leakage power, gives the power and leakage of the RVT, LVT and SLVT cells,
and the power of the register clock's flops and tree. ``make
check-power-figures`` repeats the power analysis on the activity of the last
simulation.

5 Scan shift
============

The shift test (``tb/scan_shift_tb.sv``) runs the final netlist with
``scan_en`` and ``test_mode`` high and the resets released, at the 100 MHz
shift clock. The chain lengths come from the chain table of the scan stitch.
Random bits enter every chain for three times the longest chain, and every
bit that leaves a chain of L flops is compared with the bit that entered L
cycles before, inverted L times, because the scan flop has only a QN output.
A chain passes when every bit out matches and at least twice its length was
compared.

6 Reset
=======

The reset test (``tb/reset_x_tb.sv``) runs in four states from an unknown
start, with every input but the clock and the resets held low. It asserts
both resets for 16 cycles, then the core reset alone and then the register
reset alone. From 12 cycles after each release, for 256 cycles, none of
``out_valid``, ``gl_switch_req``, ``gl_gain_ack``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and
``reg_clk_phase`` may be unknown. The test runs on the RTL and on the
synthesized netlist.

7 Unknown start
===============

The testbench's workload run is simulated on the final netlist in four states
from an all-unknown start, with the kit's cell models and no delays. The
testbench counts every unknown control output after reset as an error and
stops at its twelfth. The check fails on any error, and also when the run ends
without the testbench's pass line.

The check covers what the random start of the power check hides. Four-state
simulation cannot resolve the register clock's divider before the clock stops
in reset, so the register port first takes its reset at the first register
clock edge of the restart. The core must stay in reset through that edge, or it
takes unknown events and settings from the port. A netlist in which the core
left reset two cycles before that edge failed with 12 errors, the first an
unknown ``s_axi_bvalid`` at cycle 52, after the set ownership had become
unknown at the first register clock edge.

8 Worst paths
=============

``make worst-paths`` reads the timing tables of the last whole sign-off run
(``build/signoff/csf/timing``) and lists the five worst endpoints of each
path class: setup in the functional mode at the slow corner, and hold in both
modes at the fast corner. The classes are SRAM output to register, register
to SRAM input, port, register to register and clock-gate enable, told apart
by the start and end pins. It is a report and judges nothing, and it stops
when a table is missing or a slack line cannot be read.

9 Faults replayed at release
============================

Each bad input of the table in section 1 is entered as a fault in the sign-off
configuration, with ``release = true``, so that every release run plants it
in a copy of the project and shows that its check fails on it again. The
faults damage a built file of the copy (``tests/faults/damage_layout.py``
and one-line commands) or patch the RTL (``tests/faults/*.patch``). The
check of the placed design against the layout settings (Pulsatilla-CSF flow,
section 10) has a fault of its own, a coefficient SRAM turned by 180 degrees.
The unknown-start fault runs on the synthesized netlist of the patched RTL,
so that it needs no layout.

10 Mutant proof
===============

``make check-mutant-proofs`` proves that one surviving mutant of the mutation
test changes no output of the filter path (testbench document, section 6.1).
It makes a mutated copy of the path from the RTL, builds a miter of the copy
and the original, and proves with ABC's property directed reachability that
all outputs are equal in every cycle, from a zero start with free inputs.
Only a proof counts: a refuted or undecided run fails. The check is not part
of ``make checks``, because it judges the RTL and not the layout.

11 ECO of release 1.1
=====================

``make overrun-checks`` runs every check of section 1 on the ECO's layout, in
the patched copy under ``build/overrun``, with the patched RTL and testbench.
The starting utilization is read from the 1.0 placement, which the ECO keeps,
and the scan shift check reads the ECO's chain table. ``make overrun-bench``
runs the testbench runs that carry the overrun cases, and fails on the
released RTL (``OVERRUN_BENCH_RTL=rtl``, or the released files copied into
the copy). Two faults of the ECO's sign-off configuration replay that failure
and a new flop cut out of its chain at every release.

12 ECO of release 1.2
=====================

``make leakage-checks`` runs every check of section 1 on the swapped layout,
in the folder ``build/leakage``, which links to the patched 1.1 RTL,
testbench and synthesis. The starting utilization is read from the 1.0
placement and the scan shift check reads the 1.1 chain table, since the swap
keeps both. Two checks of the swap itself run beside them, and the table
lists them.

=========================  ==============================  ==========  =================================  ================================
Target                     Figure                          Limit       Input                              Seen to fail on
=========================  ==============================  ==========  =================================  ================================
``leakage-check-swap``     cells of the swapped layout     0           DEF of 1.1 and 1.2, the kit's      a DEF copy with one clock tree
                           that moved, were added or                   three cell LEFs                    buffer swapped to RVT
                           removed, changed to another
                           cell or to a variant of other
                           geometry, or are clock cells
``leakage-check-slack``    endpoints that miss their       0           DEF and SPEF of 1.1 and 1.2,       a DEF copy with one more logic
                           setup or hold bound against                 timed at the slow, fast and        cell on a hold path made SLVT
                           1.1, in either mode                         typical corners                    (12 faults), and a SPEF copy
                                                                                                          with a tenth of the capacitance
                                                                                                          on one hold path (6 faults)
=========================  ==============================  ==========  =================================  ================================

Both are replayed as faults of ``signoff/csf_leakage.toml`` at every release,
the slack check twice.

12.1 Slack check
----------------

The slack check times both layouts itself and reads none of the stage's
tables or its swap list. Each layout is read from its DEF, with the kit's
LEFs and its own SPEF, in a session for each corner and mode. Setup is timed
at the slow corner, and hold at the slow, fast and typical corners. The
typical corner reads the kit's TT cell views and the slow corner's
parasitics, because the extraction rules have a single model, and the SRAMs
keep their single view. The twelve sessions run one after the other with the
make run's threads and take about 30 s in all at four threads. Their tables
are written to ``checks/slack`` in the stage's build folder. Every path is
taken from the stage's make variables (``START_FINISH``, ``START_SPEF``,
``LEAKAGE_FINISH`` and ``LEAKAGE_BUILD``), so the derivative checks its own
layouts by naming others.

A swapped cell is an instance whose master differs between the two DEF
files. For each endpoint the table lists the cells of its worst hold path in
the swapped layout, from the clock pin of the launching register, or the
input port, to the capture register. The clock paths are not searched,
because clock cells are never swapped, which the swap check holds. Each
endpoint is then held to the bound that the table gives. The margins are
read from the stage's settings.

=================================  ===========================================
Endpoint                           Bound against 1.1
=================================  ===========================================
setup, functional mode             setup margin, or the 1.1 slack where that
                                   was lower
setup, shift mode                  0 ps, or the 1.1 slack where that was lower
hold, swapped cell on the path     the 1.1 slack
hold, no swapped cell on the path  hold floor, or the 1.1 slack where that was
                                   lower, less the far-change allowance
=================================  ===========================================

The check writes its report to ``checks/slack.log`` and fails on an endpoint
that misses its bound, on an endpoint timed in one layout only, and on a
missing or unread table or a session that stops. The table gives the
figures of the 1.2 layout, in which 4,411 cells differ from 1.1. No endpoint
misses its bound.

=====  =========  ===============  ===========  ===========  ========  ============
Mode   Corner     Swapped cell     Worst hold   Worst hold   Hold      Largest hold
                  on the path      before (ps)  after (ps)   lower     loss (ps)
=====  =========  ===============  ===========  ===========  ========  ============
func   slow       1,688            24.311       24.311       2,802     3.328
func   fast       1,691            8.392        8.392        3,008     1.229
func   typical    1,691            15.109       15.109       2,958     1.848
shift  slow       1,689            24.311       24.311       2,802     3.328
shift  fast       1,692            6.887        6.887        3,008     1.229
shift  typical    1,692            15.109       15.109       2,958     1.848
=====  =========  ===============  ===========  ===========  ========  ============

Of the 18,562 hold endpoints, every one with a swapped cell on its path kept
or gained hold, by at least 0.093 ps at the fast corner. The losses fall on
endpoints without one, and the nearest to its bound is
``u_cascade.g_stage[2].middle_q[1]$_DFF_P_/D`` at the fast corner, 19.071 ps
before and 19.062 ps after. At the typical corner 26 endpoints in the
functional mode and 25 in the shift mode lie below the hold floor, all of
them as in 1.1. Worst setup at the slow corner falls from 16.001 ps to
9.998 ps in the functional mode, which meets the margin within the rounding
of the tables.

The layouts differ in eight cells more than the stage's own swap list holds,
each taken from SLVT to LVT. They lie on the hold paths of three to five
endpoints at each corner, which keep their 1.1 slack.

The two faults damage the swapped layout. One takes an unswapped logic cell
on the tightest fast-corner hold path between 25 and 50 ps, found in the
check's own table, to its SLVT flavour (``_42235_``, OA332x1 from RVT). Its
endpoint falls from 25.002 ps to 16.899 ps at the fast corner, and a second
endpoint behind the same cell from 40.833 ps to 37.904 ps, which only the
swapped-cell bound catches. The other keeps a tenth of the capacitance of
the nets on the hold path below the floor that carries the most, with no
swapped cell on it, and its endpoint falls from 18.034 ps to -0.143 ps at
the fast corner.

13 Derivative csf_c3
====================

``make c3-checks`` runs every check of the block on the derivative. The
placement check (``flow/check_placed.tcl``) reads the placed layout under
``build/c3/build/csf``. With an odd column count it requires ``clk_core``
over the channel of the middle south cluster, since that row has no gap.
The checks of section 1 and the swap and slack checks of section 12 then run
on the swapped layout in the folder ``build/c3/leakage``, with the
derivative's outline, placement and chain table, and against its layout
before the swap. ``signoff/csf_c3.toml`` replays a bad input for each of
them at every release, the same bad inputs on which each check was first
seen to fail on the block. The mutant proof of section 10 is not run on the
derivative, since its miter is written for four columns.

The derivative's figures of run 23 are these: utilization 53.7% at the
start and 60.3% routed, skew 26.8 ps (SS) and 41.9 ps (FF), insertion
275.4 ps (clk_core) and 279.6 ps (clk_reg) at the slow corner, hold buffers
1.68%, SLVT 5.2%, idle over full load 12.0%, 14.4% and 11.8% at the typical,
slow and fast corners, 0 chains failing, 0 unknown cycles, 0 errors from an
unknown start, 0 swap faults and 0 slack faults.

14 ECO of csf_g11 1.8
=====================

``make g11-hold-checks`` runs the checks of section 1 on the ECO's layout
in the copy under ``build/g11_hold``, with the grade's outline and placement
for the starting utilization and the ECO's chain table, the placement check
on the finished layout, and one check of the ECO itself, which the table
lists. It was added after release 1.8 (0d6b159).

=========================  ==============================  ==========  =================================  ================================
Target                     Figure                          Limit       Input                              Seen to fail on
=========================  ==============================  ==========  =================================  ================================
``g11-hold-check-wires``   1.7 nets outside the edit's     0           final DEFs of 1.7 and 1.8, the     a DEF copy in which the first
                           net list and the plan's three               edit's net list, the plan's        wire of one held net moves one
                           neighbours whose DEF entry                  neighbours                         metal up (1 net)
                           changed
=========================  ==============================  ==========  =================================  ================================

On the 1.8 layout of run 39 it passes with 41 nets changed: the edit's 38,
of which 13 are new, and the three neighbours. ``signoff/csf_g11_overrun_hold.toml``
replays the bad input as the release fault ``g11_hold_held_wire_moved``.

15 Release 1.9
==============

From release 1.9 the own checks of the block run on its finished layout
after the leakage stage, with ``make block-check-floorplan`` on its placed
layout in ``build/block`` and ``make leakage-checks`` on the swapped layout
in ``build/leakage``. Those of the derivative and the grade run by
``make c3-checks`` and ``make g11-checks`` on their new layouts, as in
section 13. The checks of sections 11 and 14, which belong to the ECOs of
releases 1.1 and 1.8, run at commit f125c49.

The block's outline was sized at RTL freeze from the first synthesis of the
released RTL, and ``check-utilization`` reads the starting utilization from
that synthesis's floorplan, which the project's root still makes
(``make floorplan``, 53.1%). The block's 1.9 netlist fills 52.9% of the
same outline, because synthesis of the patched RTL gives 5,660 um2 of cells
against 5,695 um2 for the released RTL. The derivative and the grade read
their own synthesis, which starts at 53.9% in both.

``make bench``, ``make c3-bench`` and ``make g11-bench`` run each product's
directed runs (*csf top-level testbench*, section 13). Each passes only with
``BENCH PASS`` from every run and, where the product has the overrun hold,
``REACH PASS`` from the reach check, and each was seen to fail: the new runs
on the RTL before the fixes of release 1.9, and the hold runs and reach
check on the derivative's and the grade's RTL before their holds (sections
13 and 14).
