.. ------------------------------------------------------------------------------
.. releases.rst
.. Release history of csf, csf_c3 and csf_g11
.. ------------------------------------------------------------------------------

==============================
Pulsatilla-CSF release history
==============================

The csf block was released as 1.0 from its first layout. Releases 1.1 and 1.2
are ECOs on that layout, which keep its ports, pins, outline and placement,
and release 1.5 is an ECO on the 1.2 layout. Releases 1.3 and 1.4 are those
of the three-column derivative csf_c3, which is laid out by the block's own
flow scripts in an outline of its own, and release 1.6 is a metal-only ECO
on the 1.4 derivative. Release 1.7 is the speed grade csf_g11, the 1.5
block laid out again from synthesis at 1.1 GHz in the block's die and pins,
and release 1.8 is a functional ECO on the finished 1.7 layout. Release 1.9
lays out all three products again from synthesis, with two fixes, in their
pins and outlines. The table lists each release with its release run and
the commit that the run built.

=======  =======  ==============================================  =======  ======
Release  Design   Change                                          Commit   Run
=======  =======  ==============================================  =======  ======
1.9      csf,     history flag at a load, detectors at a ratio    5fe757f  43
         csf_c3,  change; every product laid out again
         csf_g11
1.8      csf_g11  ``out_valid`` held low after an overrun and     edd39cb  40
                  the grade's own ``ID``, a functional ECO on
                  the 1.7 layout
1.7      csf_g11  the block at 1.1 GHz, laid out again in its     a660194  36
                  die and pins
1.6      csf_c3   ``out_valid`` held low after an overrun, in     cc23646  33
                  the metal layers on the 1.4 spares
1.5      csf      handshake outputs low through the register      e2771a4  31
                  reset
1.4      csf_c3   spare cells, coefficient read and reset fixes   e4a62b6  29
1.3      csf_c3   three tap columns per path, own outline         627ba25  25
1.2      csf      threshold-voltage swap for leakage              e37863d  21
1.1      csf      ``STATUS.OVERRUN`` flag                         02aedb6  19
1.0      csf      first layout                                    dda62fe  14, 15
=======  =======  ==============================================  =======  ======


1 Releases 1.5 to 1.9
======================

Release 1.9 of the block, the derivative and the speed grade (section 1.5)
is the current release, and the README gives its figures against the
targets that every release shares. It replaces release 1.5 of the block,
release 1.6 of the derivative and release 1.8 of the grade. This section
gives the targets that belong to one release only, the figures of release
1.7, which 1.8 replaced, and the detail of the open items. The 1.4
derivative's table is in section 2.


1.1 Release 1.7, the speed grade csf_g11
-----------------------------------------

Release 1.7 is the speed grade csf_g11 (1.1 GHz speed grade csf_g11, and the
specification, section 10). It keeps the block's function and pipeline cycle
for cycle, with one copy of the accumulate loop's load select for each
accumulator, and runs the core clock at 909 ps and the register clock at
1818 ps. Setup and hold are timed at those periods, and the idle ratio is
taken with the workload at 0.909 ns. A third multiply stage was planned and
dropped, since it gained nothing at placement (run 34).

On a clean clone of commit a660194, ``make g11-signoff SIGNOFF_ARGS=--record``
gave **SIGNOFF PASS** with every own check passing, and the release run gave
**SIGNOFF PASS** with 16 of 16 faults caught (run 36). CI passed 27 of 27
steps on a second clean clone in 967 s. The figures of run 36 equal those of
run 35. The picture shows the layout.

.. image:: g11_layout.png
   :alt: Layout of csf_g11 1.7

Release 1.7 closed the open item of release 1.6 on the idle power check's
count of spare outputs. The count now follows each spare's connections (109
counted and 499 left out on the 1.6 layout), and every counted spare output
must be annotated.

The table gives the targets that belong to 1.7 alone. Figures are from run 36
unless the row says otherwise.

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Ports, pins, pin order and     | unchanged              | 0 changes                        | sign-off ``frozen``, run 36  |
| outline against 1.5            |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Pipeline cycles at ratios 1,   | 27, 40, 61, 66         | 27, 40, 61, 66                   | ``make g11-bench``, run 36   |
| 2, 4 and 8                     | (specification,        |                                  |                              |
|                                | section 5.6)           |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Static drop, bump lattice      | study                  | 3.43% VDD                        | ``make g11-drop-moved``, run |
| moved 25 um                    |                        |                                  | 35                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+

Release 1.8 replaced the 1.7 column of the README. The figures of 1.7
against the targets that every release shares are these, from run 36 unless
the row says otherwise.

=========================================  ==============================  ==================================
Target                                     Limit                           csf_g11 1.7, run 36
=========================================  ==============================  ==================================
Setup slack, SS, both modes                0 ps or more                    +26.9 ps
Hold slack, SS, TT and FF                  0 ps or more                    +17.1, +10.3, +4.7 ps
Skew, SS and FF                            80 ps                           31.3 and 47.3 ps
Insertion, clk_core and clk_reg            350 and 420 ps                  292.6 and 289.5 ps
Hold buffers, of cell area                 under 10%                       0.75%
Idle ratio, TT, SS and FF                  15%                             9.0, 11.9, 8.8%
SLVT cells                                 32%                             9.4%
Static drop per rail, SS                   3%                              2.78% VDD, 2.44% VSS
Power at the workload, SS                  none                            141.1 mW (126.4 mW SRAMs)
Cells                                      80,000                          38,919 synthesized, 42,804 placed
Utilization at the start                   54%                             53.9% (run 35)
Die area, um2                              19,719 to 19,720                19,719.2
Scan chains failing, of 8                  none                            0
Unknown control-output cycles after reset  none                            0
Gate-level runs                            pass                            24 of 24
Equivalence of the layout                  proved                          8,655 registers, 81 outputs
Equivalence job, finished netlist          proved                          proved (run 35)
Cycles per output, 100 and 20 MHz          8 and 32                        8.0 and 32.0
Coverage, lines and branches               90%                             100% and 98.5%
Mutants caught, all and control            85% and 70%                     100% and 90%
Release faults caught                      all                             16 of 16
Router, DRC and LVS                        clean                           0 violations, pass
=========================================  ==============================  ==================================

1.1.1 Open items
~~~~~~~~~~~~~~~~

- The whole sign-off of all seven layouts on one clean clone
  (``make signoff SIGNOFF_ARGS=--record``) and ``make views`` of all seven
  were not run for this release, because run 36 ended before them. They
  ran after it, on a clean clone of e614e04 (run 37): all seven passed with
  every own check, and every final DEF rebuilt identical.
- ``ID`` reads the block's value in the grade, because the released
  testbench checks it, so software cannot tell the grade from the block
  through the register port (design review, section 12, finding G7).
  Release 1.8 reads 0x43534611.
- The drop leaves 1.4 mV of VDD's 3% share with the bumps on the analysed
  lattice, and reads 3.43% with the lattice moved 25 um (run 35). The M8 and
  M9 straps are at the kit's largest width, so the grid cannot take that
  back, and the feed points stay a requirement on the chip.
- Hold at FF is +4.7 ps, on a scan path into ``held_odd``, against +7.8 ps
  in the block (run 36).
- The sign-off command's mutation draw put no mutant on the lines that the
  grade's patch changes. The two faults of the load select copies stand in
  as release faults.
- The sign-off draw on the grade has the two control survivors of the 1.5
  draw. The one on the multiply flags is proved to change no output of the
  grade's path (``make g11-check-mutant-proofs``, 6.7 s, run 35). The one on
  the read data step stays a miss, as in the block.
- The grade's runs ``fill_edges`` and ``fill_strobe`` do not run ratio 4,
  and a fill delay up to eight cycles short is masked at the ports. The
  testbench's reset task lets the block take samples after the reset while
  the input stays enabled, which the epoch does not count.
  Release 1.8's runs take ratio 4 and catch the eight-cycle case (section
  1.4).
- The idle power check reads the idle window's activity file after the load
  window's, and a pin that the second file lacks keeps the first file's
  activity. Its idle annotation count is therefore not independent of the
  load window's.


1.2 Release 1.6, output hold after an overrun in csf_c3
--------------------------------------------------------

Release 1.6 of the derivative is a metal-only ECO on the spare cells of its
finished 1.4 layout that holds ``out_valid`` low from an input overrun to the
next core reset (Output hold after an input overrun in csf_c3, and the
interface, section 2.1). Four spares and ten nets change, on M1 to M5 and V1
to V4 only. On one clean clone of commit cc23646, ``make signoff`` gave
**SIGNOFF PASS** on all six configurations with every own check passing, and
the 1.6 release run gave **SIGNOFF PASS** with 5 of 5 faults caught
(run 33). CI passed on a second clean clone in 826 s.

The table gives the targets that belong to 1.6 alone. Figures are from run 33
unless the row says otherwise.

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| ``out_valid`` after an overrun | low from cycle n+3 to  | five directed runs and the hold  | ``make c3-hold-bench``, run  |
|                                | the next core reset    | check of every run pass, and     | 32                           |
|                                | (interface, section    | fail on the 1.4 RTL. No output   |                              |
|                                | 2.1)                   | is marked at or beyond the first |                              |
|                                |                        | that each of 17 overruns can     |                              |
|                                |                        | reach.                           |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold start against the first   | ahead of it            | 20 cycles ahead (shortest reach  | ``make c3-hold-bench``, run  |
| reachable output               |                        | 26 cycles at three columns)      | 32                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Top's assertion from random    | none before the first  | 0 of 3,000 (41 on the 1.4 RTL)   | ``make c3-hold-sweep``, run  |
| starts                         | core reset             |                                  | 32                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells added, removed, moved,   | 0, 0, 0, 0 and 10 (ECO | 0, 0, 0, 0 and 10                | sign-off ``frozen``, run 33  |
| resized, and nets rerouted     | plan)                  |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Base layers, clock tree, V0,   | unchanged              | unchanged, and no held net       | sign-off ``frozen`` and      |
| V5 to V9, M6 to M9, Pad,       |                        | changed                          | ``wires.py compare``, run 33 |
| ports, pins and outline        |                        |                                  |                              |
| against 1.4                    |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Spares used, and left          | plan                   | 4 (SDFHx1, AOI21x1 and BUFx2 in  | ``make c3-hold-layout``, run |
|                                |                        | w22, AND2x2 in e02), 604 of 608  | 33                           |
|                                |                        | left                             |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Spare reserve on the D input   | 110 ps                 | 64.4 ps used                     | ``make c3-hold-paths``, run  |
| of ``out_valid``, SS           |                        |                                  | 32                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold slack of the new paths,   | 0 ps or more           | +41.6 ps or more                 | ``make c3-hold-paths``, run  |
| FF                             |                        |                                  | 32                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage, SS, with the SRAMs,   | 2.588 and 0.267 mW     | 2.5727 and 0.2525 mW             | sign-off ``goals``, run 33   |
| and of the standard cells      |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+

1.2.1 Open items
~~~~~~~~~~~~~~~~

- Release 1.4 of the derivative keeps the unspecified output after an
  overrun in its own RTL.
- The sign-off command's mutation draw put no mutant on the new RTL lines.
  Four planted faults of the hold and the 1.4 RTL stand in as release
  faults.
- The five hold runs are not in sign-off's bench, which takes at most 12
  runs. Its runs carry the hold check, and ``make c3-hold-bench`` runs the
  five in CI.
- The router judged the new wires against special stand-ins of the held
  wires. KLayout found two M4.S.5 markers between the end of the long net
  and a held net, a class that the sign-off deck does not judge and of which
  the 1.4 layout has 660 in the same window (run 32, and design review,
  section 11, finding C10).
- The long net is 146 um for 110 um between its ends, since it steps under
  the north macros on M5. Its slew is 206 ps at SS against 320 ps (run 32).
- ``out_i``, ``out_q`` and ``out_set`` go on changing during the hold, with
  values that are not specified.
- The project's equivalence job proves the ECO netlist only with the hold
  register renamed in its copy to the synthesis name (``EQUIV_NAMES``).
  Without that the job gives no answer (run 32).


1.3 Release 1.5, register port outputs in reset
------------------------------------------------

Release 1.5 of the block is a functional ECO on the finished 1.2 layout that
holds the register port's five handshake outputs low from the fall of
``rst_reg_n`` to the end of the register reset, from any start state, with
one register and nine cells more (Register port outputs in reset). On one
clean clone of commit e2771a4, ``make signoff`` gave **SIGNOFF PASS** on all
five configurations with every own check passing, and the release run gave
**SIGNOFF PASS** with 4 of 4 faults caught (run 31). CI passed on a second
clean clone in 625 s. Hold at FF is +8.3 ps in the functional mode and
+7.8 ps in the shift mode, and the gate-level runs include start state seed3.

The table gives the targets that belong to 1.5 alone. Figures are from run 31
unless the row says otherwise.

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Handshake outputs low through  | from the fall of       | directed case passes, and fails  | ``make port-reset-bench``    |
| the register reset             | ``rst_reg_n``          | on the 1.2 RTL. 0 of 3,000       | and ``make                   |
|                                | (interface, section    | random starts fail (400 on the   | port-reset-sweep``, run 30   |
|                                | 4.5)                   | 1.2 RTL).                        |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| First ready after              | 6 or 7, 6 or 5, and 10 | 6 and 7, 6 and 5, and 10         | directed case, run 30        |
| ``rst_reg_n``, ``rst_core_n``  | core cycles            |                                  |                              |
| and both                       |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells added, removed, moved,   | 16, 0, 0 and 40 (ECO   | 10, 0, 0 and 19                  | sign-off ``frozen``, run 31  |
| and nets routed again          | plan)                  |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Ports, pins, pin order,        | unchanged              | unchanged                        | sign-off ``frozen``, run 31  |
| outline and placement against  |                        |                                  |                              |
| 1.2                            |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage, SS, at the workload   | 3.40004 mW (1.2 goal   | 3.3751 mW (3.375 mW in 1.2)      | sign-off ``goals``, run 31   |
|                                | and the new cells)     |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage of the standard cells  | 0.28204 mW (1.2 goal   | 0.28152 mW (0.2815 mW in 1.2)    | sign-off ``goals``, run 31   |
|                                | and the new cells)     |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Recovery and removal of the    | 0 ps or more           | +724.5 ps (SS), +33.9 ps (FF)    | ``make port-reset-paths``,   |
| clear of ``port_open``         |                        |                                  | run 30                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Handshake outputs against 1.0  | 0 ps or more           | +643.0 ps setup (SS), +67.5 ps   | ``make port-reset-paths``,   |
| ns of output delay on clk_reg  |                        | hold (FF)                        | run 30                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+

1.3.1 Open items
~~~~~~~~~~~~~~~~

- The handshake outputs fall asynchronously with ``rst_reg_n``, 513.8 ps
  after it at SS on the ECO layout (run 30). The path is reported by
  ``make port-reset-paths``, not timed against a limit (design review,
  section 10, finding R6).
- A write whose ready is high when ``rst_reg_n`` falls in the core cycle
  before the handshake edge is taken and takes effect, although the master
  sees no handshake. The interface states it. The derivative's 1.6 bench
  checks it (``hold_reg_reset``), and the block's bench has no case for it
  (finding R7).
- The sign-off command's mutation draw put no mutant on the new RTL lines.
  Three planted faults of the new register stand in as release faults.
- The directed case runs in the four-state simulator only and was not run on
  a netlist. In two-state runs the bench judges the power-up reset from the
  first marked register clock edge, so the stopped-clock start is judged by
  the directed case alone (csf top-level testbench, section 9).
- ``port_open`` is on no scan chain. A test program that takes it as unknown
  cannot observe it, its inverter, the five AND gates or the five output
  buffers behind them.
- The worst hold slack fell from +8.3 ps in 1.2 to +7.8 ps, on the path from
  ``s_axi_awaddr[0]`` to ``u_regs.write_address[0]`` in the shift mode at FF
  (run 30). That register is a sink of the register clock leaf that
  ``port_open`` joined, which the repair may not touch.


1.4 Release 1.8 of csf_g11, output hold and ID
-----------------------------------------------

Release 1.8 of the grade holds ``out_valid`` low from an input overrun to
the next core reset and reads ``ID`` 0x43534611 (interface, sections 4.4 and
6.1). It is a functional ECO on the finished 1.7 layout (*Overrun hold and
ID of csf_g11 (ECO)*) that adds 13 cells in free sites and moves or removes
none. On one clean clone of commit edd39cb, ``make signoff
SIGNOFF_ARGS=--record`` gave **SIGNOFF PASS** on all eight configurations
with every own check passing on every layout (10,324 s), and every final DEF
rebuilt identical. ``signoff run signoff/csf_g11_overrun_hold.toml
--release`` then gave **SIGNOFF PASS** with 19 of 19 faults caught (1,130 s),
and ``make views`` built and checked the views of all eight (309 s, run 40).
CI passed 30 of 30 steps on a clean clone of 4e35dca in 1,094 s. After the
release, the held-wire check and the copy comparison were added (run 41),
and the release run on the working build then caught 20 of 20 faults. The
targets that belong to 1.8 alone are given below, from runs 39 and 40.

=================================  ========  ===================================
Target                             Limit     Result
=================================  ========  ===================================
Frozen ports, pins, pin order,     none      0 changes
outline and placement of 1.7
Cells added                        13        13
Cells removed and moved            0         0 and 0
Nets rerouted                      41        41
Hold cases on the 1.8 RTL          pass      12 runs pass, 17 overruns within
                                             reach
Hold cases on the 1.7 RTL          fail      9 of 12 runs and the reach check
                                             fail
Hold start ahead of reach          n+3       21 cycles ahead at ratio 1
Random starts, outputs held        none      0 of 3,000 on 1.7 and on 1.8
without an overrun
=================================  ========  ===================================

1.4.1 Open items
~~~~~~~~~~~~~~~~

* Sign-off's gate-level runs do not exercise the hold, and the mutation
  draw put no mutant on the ECO's lines, so the ECO's bench and its release
  faults stand in (design review, finding H2). The hold runs passed on the
  routed netlist in an own run (run 39), and ``fill_strobe`` passed there in
  3,018 s (run 41). ``port_reset_tb`` forces registers by their RTL names
  and cannot run on a netlist.
* The five other patched copies of the project take a fault left planted
  in them by an interrupted run; the 1.8 copy is compared before use from
  ed59a53 (finding H6).
* The hold of the scan link into ``u_regs.detector_value[76]`` fell from
  39.2 to 11.0 ps at FF, since the chain rule weighs setup only.
* The fill runs pin the fill's timing to the block's cycles, which the
  specification does not give (testbench README, section 12).

1.5 Release 1.9 of csf, csf_c3 and csf_g11
------------------------------------------

Release 1.9 mends two faults that the three products shared. The incoming
path's history flag read its previous set's value in the cycle of a load,
so ``STATUS.HISTORY_FULL`` and the top's equal-output assertion saw it, and
the band detectors counted the old stream's samples and outputs into the
first window after a change of ``DET_CFG.RATIO`` (*History flag at a load,
detectors at a ratio change*). The specification gives the detectors'
timing and which output opens a window after a change (section 3.5). Each
product is laid out again from synthesis in its copy, with the patches of
its earlier releases and those of 1.9, and keeps the pins of its released
layouts, which the new netlists would have moved (run 42). The ECO scripts
of releases 1.1 to 1.8 run at commit f125c49 (*ECOs*).

On one clean clone of commit 5fe757f, ``make signoff SIGNOFF_ARGS=--release``
built the three layouts from synthesis, passed every own check and gave
**SIGNOFF PASS** with the release bars for all three configurations, with 23
of 23, 21 of 21 and 25 of 25 faults caught and every recorded figure within
its bounds (5,612 s, run 43). Each final DEF equals that of the working
build (run 42). The block and the grade keep the die, pins and pin order of
release 1.0, and the derivative those of release 1.4.

The figures of the releases that 1.9 replaces, against the targets that
every release shares, are given below from their release runs (csf 1.5,
run 31; csf_c3 1.6, run 33; csf_g11 1.8, run 40).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - csf 1.5, run 31
     - csf_c3 1.6, run 33
     - csf_g11 1.8, run 40
   * - Setup slack, SS, both modes
     - 0 ps or more
     - +14.3 ps
     - +14.4 ps
     - +26.9 ps
   * - Hold slack, SS, TT and FF
     - 0 ps or more
     - +24.5, +15.0, +7.8 ps (shift)
     - +22.4, +14.2, +7.7 ps
     - +17.1, +10.3, +4.7 ps
   * - Skew, SS and FF
     - 80 ps
     - 25.5 and 50.3 ps
     - 24.5 and 42.9 ps
     - 31.3 and 47.3 ps
   * - Insertion, clk_core and clk_reg
     - 350 and 420 ps
     - 286.1 and 284.0 ps
     - 275.6 and 270.1 ps
     - 292.6 and 289.6 ps
   * - Hold buffers, of cell area
     - under 10%
     - 1.44%
     - 1.49%
     - 0.75%
   * - Idle ratio, TT, SS and FF
     - 15%
     - 8.7, 10.9, 8.6%
     - 11.4, 13.8, 11.3%
     - 9.0, 11.9, 8.8%
   * - SLVT cells
     - 32%
     - 4.6%
     - 4.7%
     - 9.4%
   * - Static drop per rail, SS
     - 3%
     - 2.53% VDD
     - 2.49%, worst rail
     - 2.78%, worst rail
   * - Power at the workload, SS
     - none
     - 128.252 mW
     - 97.1741 mW
     - 141.1 mW
   * - Cells
     - 78,000 (csf_c3 62,000, csf_g11 80,000)
     - 36,841 synthesized
     - 31,900 synthesized, 36,290 finished (run 29)
     - 39,182 synthesized, 42,817 placed
   * - Utilization at the start
     - 54%
     - 53.1% (run 14)
     - 53.7% (run 25)
     - 53.9%
   * - Die area, um2
     - 19,719 to 19,720 (csf_c3 15,845 to 15,846)
     - 19,719.2
     - 15,845.5
     - 19,719.2
   * - Scan chains failing, of 8
     - none
     - 0
     - 0
     - 0
   * - Unknown control-output cycles after reset
     - none
     - 0
     - 0
     - 0
   * - Gate-level runs
     - pass
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - Equivalence of the layout
     - proved
     - 8,647 registers, 81 outputs
     - every register
     - 8,656 registers
   * - Equivalence job, finished netlist
     - proved
     - proved (run 30)
     - proved (run 32)
     - proved (run 38)
   * - Cycles per output, 100 and 20 MHz
     - 8 and 32
     - 8.0 and 32.0
     - 8.0 and 32.0
     - 8.0 and 32.0
   * - Coverage, lines and branches
     - 90%
     - 100% and 98.5%
     - 100% and 98.6%
     - 100% and 98.5%
   * - Mutants caught, all and control
     - 85% and 70%
     - 100% and 90%
     - 100% and 100%
     - 100% and 90%
   * - Release faults caught
     - all
     - 4 of 4
     - 5 of 5
     - 19 of 19
   * - Router, DRC and LVS
     - clean
     - 0 violations, pass
     - 0 violations, pass
     - 0 violations, pass

The targets that belong to 1.9 alone are given below, from runs 42 and 43.

=====================================  ===============  ======================================
Target                                 Limit            Result
=====================================  ===============  ======================================
Pins and pin order of the released     unchanged        equal to the pin files in all three;
layouts                                                 the grade's ``frozen`` check against
                                                        the block passes
``load_flag`` and ``detector_ratio``   fail             fail, each on its own fault
on the RTL before the fixes
The same runs on the three products    pass             pass
Leakage of the block's cells, SS       0.2886 mW        0.28379 mW
Cells swapped, block and derivative    6,000 and 4,220  4,495 and 3,955
Leakage of the derivative's cells      0.267 mW         0.24416 mW
=====================================  ===============  ======================================

1.5.1 Open items
~~~~~~~~~~~~~~~~

* The block's leakage goal and the derivative's swap count goal were set
  again on this release's layouts, after the goals of earlier layouts were
  read first and missed (0.28379 against 0.28204 mW, and 3,955 against
  3,590 swaps, run 42). Both follow the rule that set the derivative's first
  goals.
* The block's 1.9 netlist fills 52.9% of the outline that the first
  synthesis sized, and the starting utilization check reads that
  synthesis's 53.1% (*Pulsatilla-CSF own checks*, section 15).
* The runs of the fixes follow ``cut`` and ``detectors``, since the design
  description allows 12 runs. ``load_flag`` catches the load cycle in 8 of
  its 64 rounds, because the sample phase against the register clock is
  fixed within an epoch, and a run in which only the top's assertion fires
  ends with ``BENCH PASS`` in its log, which the simulator's exit status
  then fails (testbench README, section 13).
* Case A of the detector fault gives 1,165,903 for the first window when a
  detector keeps a delay line for each stream. The repaired detector drops
  that window, which takes two samples from before the change, and its
  first window is 1,367,190.
* Three points of the documents were found open while these were written:
  ``gl_gain_ack`` is said to answer in every state (interface, section 3)
  but is held low during a core reset, a switch whose request is raised is
  said to complete through a register reset (specification, section 6.2)
  but can also time out, and ``STATUS.CLASS`` follows the levels one core
  cycle later, so one read can show new levels with the old class. The
  interface (sections 3 and 4.3) and the specification (sections 5.2 and
  6.2) state all three after the release, with no change to the design.

2 Release 1.4, spare cells in csf_c3
=====================================

Release 1.4 puts 32 islands of spare cells (608 cells) into the derivative
csf_c3, fixes its coefficient read past the array's end, holds its register
port's handshake outputs low through the register reset, and makes its
equivalence job prove. The block's releases 1.0 (commit dda62fe), 1.1
(02aedb6) and 1.2 (e37863d) stand as they were. With the spare setting off,
their final DEFs rebuild byte for byte, and the three final DEFs of the block
have the sha256 of release 1.3.

On one clean clone of commit e4a62b6, ``make signoff SIGNOFF_ARGS=--record``
gave **SIGNOFF PASS** on all four configurations (``signoff/csf.toml``,
``signoff/csf_overrun.toml``, ``signoff/csf_leakage.toml`` and
``signoff/csf_c3.toml``), with every own check passing on all four layouts.
``signoff run signoff/csf_c3.toml --release`` then gave **SIGNOFF PASS** with
15 of 15 faults caught (run 29). The 1.4 derivative is signed off, and
``signoff/pending`` was empty. CI passed on a clean clone of the same commit,
with an empty HOME, in 518 s.

The spare-cell plan is section 9 of the derivative's description
(Three-column derivative csf_c3), and the integration notes list the islands
in section 12.1. The picture shows the 1.4 layout with the islands
highlighted.

.. image:: c3_layout.png
   :alt: Layout of csf_c3 1.4, spare islands highlighted

The table gives the targets of 1.4. Figures are from the release run on a
clean clone of commit e4a62b6 (run 29) unless the row says otherwise.

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Die area                       | 15,845 to 15,846 um2   | 15,845.5 um2                     | sign-off ``goals``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells, with and without spares | 62,000                 | 31,820 synthesized; 36,290       | sign-off ``size``, run 29    |
|                                |                        | finished with spares, 35,682     |                              |
|                                |                        | without                          |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Spare cells by master          | plan                   | 32 islands: INVx1 96, NAND2x1    | ``make c3-check-floorplan``, |
|                                |                        | 64, NOR2x1 64, AND2x2 32, OR2x2  | run 29                       |
|                                |                        | 32, AOI21x1 32, OAI21x1 32,      |                              |
|                                |                        | AO22x1 32, XNOR2x1 32, BUFx2 32, |                              |
|                                |                        | SDFHx1 64, TIELOx1 96            |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Spare flops by clock           | ungated or root gate   | 14 ungated, 16 path 0, 16 path   | ``make c3-check-floorplan``, |
|                                |                        | 1, 14 cascade, 4 crossfade       | run 29                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Largest distance from a        | 22 um                  | 19.5 um                          | ``make c3-check-floorplan``, |
| control flop to an island      |                        |                                  | run 29                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup reserve for the spares,  | 110 ps (plan)          | 122.1 ps or more after the       | run 28                       |
| crossfade flags and detector   |                        | leakage stage (flow's timer)     |                              |
| levels, SS                     |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup slack, SS, 5% OCV, both  | 0 ps or more           | +14.4 ps                         | sign-off ``slack``, run 29   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold slack, SS, TT and FF      | 0 ps or more           | +7.7 ps (FF), +22.4 ps (SS),     | sign-off ``slack``, run 29   |
|                                |                        | +14.2 ps (TT)                    |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Skew                           | 80 ps                  | 24.5 ps (SS), 42.9 ps (FF)       | ``make c3-checks``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Insertion, clk_core and        | 350 and 420 ps         | 275.6 and 270.1 ps (SS)          | ``make c3-checks``, run 29   |
| clk_reg                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold buffers                   | under 10% of cell area | 1.49%                            | ``make c3-checks``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| SLVT cells                     | 32%                    | 4.7%                             | ``make c3-checks``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cell leakage, SS               | 0.267 mW (trial round) | 0.2525 mW, of which spares 0.7   | sign-off ``goals``, run 29   |
|                                |                        | uW in the stage's survey         |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage, SS, with the SRAMs    | 2.588 mW (trial round) | 2.573 mW                         | sign-off ``goals``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells resized by the leakage   | 3,590 (trial round)    | 3,360                            | sign-off ``frozen``, run 29  |
| stage                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Static drop, worst rail        | 3%                     | 2.49%                            | sign-off ``ir``, run 29      |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Idle over full-load power      | 15% at TT, SS and FF   | 11.4% (TT), 13.8% (SS), 11.3%    | ``make c3-checks``, run 29   |
|                                |                        | (FF); 1.3: 12.0, 14.4, 11.8%     |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Utilization of the fullest     | none                   | 66.9% with spares, 66.2% without | ``make c3-zones``, run 28    |
| zone, finished                 |                        | (third north channel)            |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Gate-level runs, synthesized   | pass                   | 24 of 24                         | sign-off ``gatesim``, run 29 |
| and finished netlists          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Unknown control outputs after  | none                   | 0 cycles (RTL and synthesized),  | ``make c3-checks``, run 29   |
| reset, unknown start           |                        | workload passes on the routed    |                              |
|                                |                        | netlist                          |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equivalence of the layout      | proved                 | every register proved            | sign-off ``equiv``, run 29   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equivalence job on the placed  | proved                 | proved                           | ``make c3-equiv``, CI of run |
| netlist                        |                        |                                  | 29                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Coverage of lines and branches | 90%                    | 100% and 98.5%                   | sign-off ``coverage``, run   |
|                                |                        |                                  | 29                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Mutants caught, all and        | 85% and 70%            | 100% and 100%                    | sign-off ``mutants``, run 29 |
| control                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Release faults                 | all caught             | 15 of 15 caught                  | release run, run 29          |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Router, DRC and LVS            | clean                  | 0 violations, pass               | sign-off, run 29             |
+--------------------------------+------------------------+----------------------------------+------------------------------+

2.1 Closed items
----------------

Release 1.4 closed these items of the derivative.

- In release 1.3 the equivalence checker's own job on the derivative's placed
  netlist (``make c3-equiv``) ended after 13 minutes with no proof. 288
  registers had no partner and 1,172 reference registers stayed unknown
  (Flow tools, section 4). The cause was the read past the coefficient
  array's end in the next item. With it fixed in 1.4 the unchanged, strict job proves
  the derivative's placed netlist in 10 s, and it runs in CI (run 26).
- At three columns the filter path read ``coef_word`` with the register
  port's two-bit column field, so a column field of 3 read past the array's
  three entries in release 1.3. From 1.4 the read selects among the existing
  columns only, and a field of 3 reads 0 at either column count
  (``derivative/c3/rtl.patch``). The four-state check ``make c3-xcheck``, in
  CI, runs fourth-column register accesses in mid-traffic and, in a second
  pass, forces the field to 3 through one read. It failed on the 1.3 patch
  (18 unknown samples of the word) and passes on 1.4. Its plain pass alone
  never failed on 1.3, because the register decode refuses column 3, so only
  the forced pass shows the fault.
- From an unknown start the register clock can stop before the register port
  takes a clock edge in reset, and the port's ready and valid outputs then
  keep their start values while both resets last. The finished netlist of
  the first 1.4 layout failed every gate-level run from start state seed3 on
  this (run 28). The derivative holds the five handshake outputs low through
  the register reset with a register that the reset's synchronizer clears
  asynchronously (``port_open``, off the scan chains like the
  synchronizers). A first fix that held the clock's stop instead failed the
  four-state reset check and was dropped. The derivative's testbench lets the
  reset ports fall 0.1 ns after time 0, since a port low from time 0 gave the
  simulator no falling edge and failed the bench's phase check from 346 of
  3,000 random starts.
- The review of the spare-cell plan (design review, section 9) asked for a
  setup reserve and for the spare flops' clocks. The crossfade's flags and
  the detectors' level flops keep a 110 ps setup reserve for spare gates
  through the leakage stage (122 to 129 ps at SS, against 15 to 16 ps in the
  first 1.4 layout), and the spare flops take leaves of the ungated clock or
  the root gates. The review ran after the first placement, not before it.
  The reserve binds the layout only, so a later layout change must keep it
  by the same setting.

2.2 Open items
--------------

- Spare flops on a root gate's leaf capture only while that branch runs, and
  the 14 on the ungated clock toggle in the idle block. The derivative's idle
  ratio at SS rose from 13.3% (run 27) to 13.8% (run 29) with them and the
  other changes, which leaves little margin against 15%.


3 Release 1.3, the derivative csf_c3
=====================================

The derivative is built by ``make c3-layout`` in a patched copy under
``build/c3/``, and signed off by ``make c3-signoff``. ``make c3-function``
runs the sign-off command's function checks on its RTL and testbench. Its
outline was derived from its first synthesis by the block's rule (3:2, 54% of
cells and SRAMs at the start) and frozen before its first placement. The
clock enters through the channel of the middle south cluster, since with three
clusters a cluster stands at the middle of the south row.

The picture of the derivative in section 2 replaces that of 1.3.

The table gives the targets of 1.3 with the figures of its release run on
commit 627ba25 (run 25).

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Die area, outline from the     | 15,845 to 15,846 um2   | 15,845.5 um2 (154.44 x 102.60    | sign-off ``goals``, run 25   |
| first synthesis                |                        | um), 80.4% of the block's        |                              |
|                                |                        | 19,719.2 um2                     |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells                          | 62,000                 | 31,586 synthesized, 35,426       | sign-off ``size``, run 25    |
|                                |                        | placed (block: 36,823 and        |                              |
|                                |                        | 41,279)                          |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup slack, SS, 5% OCV, both  | 0 ps or more           | +13.2 ps                         | sign-off ``slack``, run 25   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold slack, SS and FF, both    | 0 ps or more           | +7.5 ps (FF), +23.3 ps (SS),     | sign-off ``slack``, run 25   |
| modes                          |                        | +12.9 ps (TT)                    |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Skew over core-clock flops and | 80 ps                  | 26.8 ps (SS), 41.9 ps (FF)       | ``make c3-checks``, run 25   |
| SRAM internal clock points     |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Insertion delay, clk_core and  | 350 ps and 420 ps      | 275.4 ps and 279.6 ps (SS)       | ``make c3-checks``, run 25   |
| clk_reg                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold buffers                   | under 10% of cell area | 1.68%                            | ``make c3-checks``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Idle over full-load            | 15% at each corner     | 12.0% (TT), 14.4% (SS), 11.8%    | ``make c3-checks``, run 25   |
| standard-cell power            |                        | (FF)                             |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Idle power, SS                 | none                   | 1.513 mW (block 1.2: 1.389 mW)   | ``make c3-checks``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage, SS, at the workload   | 2.593 mW (trial round) | 2.580 mW (block 1.2: 3.375 mW)   | sign-off ``goals``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Leakage of the standard cells  | 0.272 mW (trial round) | 0.2601 mW                        | sign-off ``goals``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells resized by the leakage   | 4,500; 0, 0, 0; 0      | 4,219; 0, 0, 0; 0                | sign-off ``frozen``, run 25  |
| stage; added, removed, moved;  |                        |                                  |                              |
| nets routed again              |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup and hold against the     | 10 ps or the start     | met, 0 faults                    | ``make c3-check-slack``, run |
| layout before the swap, every  | slack; not lower on a  |                                  | 25                           |
| endpoint, SS, FF and TT        | hold path with a       |                                  |                              |
|                                | swapped cell, 20 ps or |                                  |                              |
|                                | the start slack        |                                  |                              |
|                                | elsewhere              |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| SLVT cells                     | 32%                    | 5.2%                             | ``make c3-checks``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Static drop per rail, bumps    | 3%                     | 2.50% VDD, 1.94% VSS             | sign-off ``ir``, run 25      |
| every 50 um, slow corner       |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Utilization at the start       | 54%                    | 53.7% of the frozen core         | ``make c3-checks``, run 25   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cycles per output, 100 MHz (48 | 8 and 32               | 8.0 and 32.0                     | testbench, run 25            |
| taps) and 20 MHz (192 taps)    |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Fourth-column access           | SLVERR, data 0, no     | as specified                     | testbench ``registers`` and  |
|                                | change                 |                                  | ``core_reset``, run 25       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Coverage of lines and branches | 90%                    | 100% and 98.5%                   | sign-off ``coverage``, run   |
|                                |                        |                                  | 25                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Mutants caught, all and        | 85% and 70%            | 100% and 100%                    | sign-off ``mutants``, run 25 |
| control                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Scan shift through all 8       | no failure             | 0 chains fail (943 flops each)   | ``make c3-checks``, run 25   |
| chains                         |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Unknown control outputs after  | none                   | 0 cycles, 0 errors               | ``make c3-checks``, run 25   |
| reset, unknown start           |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equivalence with the           | proved                 | all 7,550 registers              | sign-off ``equiv``, run 25   |
| derivative's netlist           |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Router, DRC and LVS            | clean                  | 0 violations, pass               | sign-off, run 25             |
+--------------------------------+------------------------+----------------------------------+------------------------------+

3.1 Closed items and notes
--------------------------

- Release 1.3 lays out the three-column derivative with the block's own flow
  scripts, which take the column count, while the 1.0 layout rebuilds with
  the same DEF and netlist (run 22). The review of its plan (design review,
  section 8) found a testbench patch that still addressed column 3, an
  identifier that did not tell the products apart, and a wrong reach of the
  clock branches in the plan. Each was fixed, and the derivative reads ``ID``
  0x43534603.
- The swap stage itself does not time the typical corner. From release 1.3
  the own slack check times both swapped layouts itself at the slow, fast
  and typical corners, finds the swapped cells on each endpoint's worst hold
  path and holds the whole rule of section 4.1. On the 1.2 layout it passes
  with 0 faults, and hold at the typical corner stays at 15.1 ps.
- The derivative's idle ratio at the slow corner, 14.4% against 15%, has
  little margin. With three columns the gated filter paths are a smaller
  share of the full load, and leakage is 0.326 mW of its 1.513 mW of idle
  power there.
- The derivative's leakage goals were set twice before its first sign-off
  run, from the trial on its first layout and again from the trial on the
  layout with its own identifier, which held 428 more SLVT cells after
  repair (run 22).


4 Release 1.2
=============

The swapped layout is built by ``make leakage-layout`` from the finished 1.1
layout, under ``build/leakage/``, and signed off by ``make leakage-signoff``.
Of the 3.470 mW of leakage that sign-off reads on 1.1, 3.094 mW is that of the
24 SRAM views, which no swap reaches, so the goal of a quarter less is set on
the standard cells' part (``cell_leakage_power_mw``). From release 1.2 every
Liberty model of the hand-off views carries the block's leakage at its corner.

The picture shows the cells by threshold voltage, 1.1 on the left and 1.2 on
the right, with SLVT cells red and LVT cells yellow.

.. image:: leakage_flavours.png
   :alt: Cells by threshold voltage, 1.1 left and 1.2 right

The table gives the targets of 1.2 with the figures of its release run
(run 21).

+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Target                         | Limit                  | Measured                         | Source                        |
+================================+========================+==================================+===============================+
| Leakage, SS, at the workload   | 3.40 mW (ECO plan)     | 3.375 mW (3.470 mW in 1.1)       | sign-off ``goals``, run 21    |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Leakage of the standard cells  | 0.282 mW, a quarter    | 0.2815 mW (0.376 mW in 1.1)      | sign-off ``goals``, run 21    |
|                                | below 1.1 (ECO plan)   |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Cells resized by the ECO       | 6,000 (ECO plan)       | 4,411                            | sign-off ``frozen``, run 21   |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Cells added, removed, moved;   | 0, 0, 0; 0             | 0, 0, 0; 0                       | sign-off ``frozen``, run 21   |
| nets routed again              |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Ports, pins, pin order,        | unchanged              | unchanged                        | sign-off ``frozen``, run 21   |
| outline, placement, clock      |                        |                                  |                               |
| tree, logic, every routing     |                        |                                  |                               |
| layer and via                  |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Every changed cell a flavour   | no fault               | 0 faults                         | ``make leakage-check-swap``,  |
| of equal geometry, no clock    |                        |                                  | run 21                        |
| cell changed                   |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Setup at SS against 1.1, every | 10 ps or the 1.1 slack | met, 0 faults                    | ``make leakage-check-slack``, |
| endpoint                       | (ECO plan)             |                                  | run 21                        |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Hold at SS and FF against 1.1, | not lower on a path    | met, 0 faults                    | ``make leakage-check-slack``, |
| both modes                     | with a swapped cell;   |                                  | run 21                        |
|                                | 20 ps or the 1.1 slack |                                  |                               |
|                                | elsewhere (ECO plan)   |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Setup slack, SS, 5% OCV, both  | 0 ps or more           | +14.3 ps                         | sign-off ``slack``, run 21    |
| modes                          |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Hold slack, SS and FF, both    | 0 ps or more           | +8.3 ps (FF), +24.5 ps (SS)      | sign-off ``slack``, run 21    |
| modes                          |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Skew over core-clock flops and | 80 ps                  | 25.5 ps (SS), 50.3 ps (FF)       | ``make leakage-checks``, run  |
| SRAM internal clock points     |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Insertion delay, clk_core and  | 350 ps and 420 ps      | 286.1 ps and 284.0 ps (SS)       | ``make leakage-checks``, run  |
| clk_reg                        |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Hold buffers                   | under 10% of cell area | 1.44%                            | ``make leakage-checks``, run  |
|                                |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Idle over full-load            | 15% at each corner     | 8.7% (TT), 10.9% (SS), 8.6% (FF) | ``make leakage-checks``, run  |
| standard-cell power            |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Idle power, SS                 | none                   | 1.389 mW (1.516 mW in 1.1)       | ``make leakage-checks``, run  |
|                                |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| SLVT cells                     | 32%                    | 4.6% (8.9% in 1.1)               | ``make leakage-checks``, run  |
|                                |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Static drop per rail, slow     | 3%                     | 2.53% VDD                        | sign-off ``ir``, run 21       |
| corner                         |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Cycles per output, 100 MHz and | 8 and 32               | 8.0 and 32.0                     | testbench, run 21             |
| 20 MHz settings                |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Coverage of lines and branches | 90%                    | 100% and 98.5%                   | sign-off ``coverage``, run    |
|                                |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Mutants caught, all and        | 85% and 70%            | 100% and 90%                     | sign-off ``mutants``, run 21  |
| control                        |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Scan shift through all 8       | no failure             | 0 chains fail                    | ``make leakage-checks``, run  |
| chains                         |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Unknown control outputs after  | none                   | 0 cycles, 0 errors               | ``make leakage-checks``, run  |
| reset, unknown start           |                        |                                  | 21                            |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Equivalence with the 1.1       | proved                 | all 8,644 registers              | sign-off ``equiv``, run 21    |
| netlist                        |                        |                                  |                               |
+--------------------------------+------------------------+----------------------------------+-------------------------------+
| Router, DRC and LVS            | clean                  | 0 violations, pass               | sign-off, run 21              |
+--------------------------------+------------------------+----------------------------------+-------------------------------+

The stage's survey at the slow corner without activity (run 20) gives the
standard-cell leakage by flavour in the next table. ``make leakage-survey``
repeats it, and ``make leakage-paths`` lists the worst endpoints of each class
against the ECO's margins. Run 20 gives them beside those of 1.1.

=======  ============  =============  ===========  ============
Flavour  Cells before  Leakage (uW)   Cells after  Leakage (uW)
=======  ============  =============  ===========  ============
SLVT     3,659         171.7          1,892        104.5
LVT      8,972         89.8           7,169        77.7
RVT      28,671        50.8           32,241       54.1
=======  ============  =============  ===========  ============

4.1 Closed items and notes
--------------------------

- Release 1.2 recovers a quarter of the standard cells' leakage with a
  threshold-voltage swap that changes no cell place and no wire, checked
  endpoint by endpoint against 1.1 at both corners and in both modes.
- A quarter below the 1.1 figure of ``leakage_power_mw`` (2.60 mW) is out of
  reach of any threshold swap, because the 24 SRAM views alone leak
  3.094 mW. The goal of a quarter less is met on the standard cells' part
  (0.2815 against 0.282 mW), with little to spare.
- The registers (94 uW of the cells' 236 uW after the swap, at the slow
  corner without activity) and the clock tree (22 uW) were not swapped. A
  trial that swapped the registers recovered less (run 20).
- The hold rule of the leakage ECO is read as follows. No endpoint with a
  swapped cell on its hold path loses hold, and other endpoints keep 20 ps or
  their 1.1 slack. A swapped cell's lower input capacitance speeds up the
  driver ahead of it, so 3,008 endpoints without a swapped cell on their path
  lost up to 1.2 ps at the fast corner and 3.3 ps at the slow corner
  (run 20). Holding every endpoint at its 1.1 slack kept fewer than half of
  the swaps.
- Setup slack at SS fell from +27.2 ps to +14.3 ps, since the swap spends
  slack down to its 10 ps margin in the stage's timer.
- The plan's estimate of the swaps charged each cell the whole slack of its
  worst path, so it overstated the saving (27% against 25.1% reached, design
  review, section 7). The derivative's goals came from a trial round of the
  stage instead.


5 Release 1.1
=============

The ECO layout is built by ``make overrun-layout`` in a patched copy of the
checkout under ``build/overrun/``, from the routed 1.0 database, and signed off
by ``make overrun-signoff``. ``make overrun-paths`` lists the worst paths
through the ECO's new logic.

The table gives the targets of 1.1 with the figures of its release run
(run 19).

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Cells added, removed, moved by | 40, 0, 0 (ECO plan)    | 23, 0, 0                         | sign-off ``frozen``, run 19  |
| the ECO                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Nets routed again by the ECO   | 120 (ECO plan)         | 74                               | sign-off ``frozen``, run 19  |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Ports, pins, pin order,        | unchanged              | unchanged                        | sign-off ``frozen``, run 19  |
| outline and 1.0 placement      |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Die area, frozen outline       | 19,719 to 19,720 um2   | 19,719.2 um2                     | sign-off ``goals``, run 19   |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup slack, SS, 5% OCV, both  | 0 ps or more           | +27.2 ps                         | sign-off ``slack``, run 19   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold slack, SS and FF, both    | 0 ps or more           | +8.3 ps (FF), +24.5 ps (SS)      | sign-off ``slack``, run 19   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Skew over core-clock flops and | 80 ps                  | 25.5 ps (SS), 50.3 ps (FF)       | ``make overrun-checks``, run |
| SRAM internal clock points     |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Insertion delay, clk_core and  | 350 ps and 420 ps      | 286.1 ps and 284.0 ps (SS)       | ``make overrun-checks``, run |
| clk_reg                        |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold buffers                   | under 10% of cell area | 1.44%                            | ``make overrun-checks``, run |
|                                |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Idle over full-load            | 15% at each corner     | 8.8% (TT), 11.7% (SS), 8.6% (FF) | ``make overrun-checks``, run |
| standard-cell power            |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| SLVT cells                     | 32%                    | 8.9%                             | ``make overrun-checks``, run |
|                                |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Static drop per rail, slow     | 3%                     | 2.53% VDD, 2.14% VSS             | sign-off ``ir``, run 19      |
| corner                         |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cycles per output, 100 MHz and | 8 and 32               | 8.0 and 32.0                     | testbench, run 19            |
| 20 MHz settings                |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Coverage of lines and branches | 90%                    | 100% and 98.5%                   | sign-off ``coverage``, run   |
|                                |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Mutants caught, all and        | 85% and 70%            | 100% and 90%                     | sign-off ``mutants``, run 19 |
| control                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Scan shift through all 8       | no failure             | 0 chains fail (1,079 to 1,081    | ``make overrun-checks``, run |
| chains                         |                        | flops)                           | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Unknown control outputs after  | none                   | 0 cycles, 0 errors               | ``make overrun-checks``, run |
| reset, unknown start           |                        |                                  | 19                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equivalence with the patched   | proved                 | all 8,646 registers              | sign-off ``equiv``, run 19   |
| RTL's netlist                  |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equivalence with the patched   | pass                   | 923 of 28,055 points by random   | sign-off ``rtl``, run 19     |
| RTL                            |                        | runs, as in 1.0                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Overrun cases of the testbench | pass, and fail on the  | pass; 24 checks fail on the 1.0  | sign-off ``bench`` and       |
| (spacings 1 to 4, clear, set   | 1.0 RTL                | RTL                              | ``faults``, run 19           |
| against clear, resets, first   |                        |                                  |                              |
| cycle after each reset         |                        |                                  |                              |
| release)                       |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Router, DRC and LVS            | clean                  | 0 violations, pass               | sign-off, run 19             |
+--------------------------------+------------------------+----------------------------------+------------------------------+

5.1 Closed items
----------------

- Release 1.1 flags an input faster than one sample in four cycles in
  ``STATUS.OVERRUN``, made as an ECO of 23 cells on the routed 1.0 layout
  with no 1.0 cell moved or removed. Its new testbench cases fail on the 1.0
  RTL, and four faults of the flag planted in the patched RTL (clear winning
  over set, a history one cycle short, a register reset that clears the bit,
  a late read) each fail them at every release of 1.1.

5.2 Open items
--------------

- The block relies on the input being valid in at most one cycle of any
  four. A faster input sets ``STATUS.OVERRUN`` from release 1.1, but in csf
  the output is not specified until the next core reset, and ``out_valid``
  may go on rising. csf_c3 holds it low from release 1.6. The integration
  notes state the rule as a requirement on the front-end decimator.
- The outcome of a register reset that meets a clearing ``STATUS`` write is
  left free by the specification, and no case checks it.
- The mutation test of the 1.1 configuration drew no mutant on the new RTL
  lines, so the new cases were checked against deliberate faults of a model
  of the flag instead (run 16).


6 Release 1.0
=============

The 1.0 layout is built by ``make gds`` and signed off by
``signoff run signoff/csf.toml``. Its figures below are those of release 1.0
(commit dda62fe, runs 14 and 15), and runs 17 and 19 rebuilt the same layout
with the same figures.

The table gives the targets of 1.0 and their figures.

+--------------------------------+------------------------+----------------------------------+------------------------------+
| Target                         | Limit                  | Measured                         | Source                       |
+================================+========================+==================================+==============================+
| Die area, frozen outline       | 19,719 to 19,720 um2   | 19,719.2 um2 (170.64 x 115.56    | sign-off ``goals``, run 14   |
|                                |                        | um)                              |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Setup slack, SS, 5% OCV, both  | 0 ps or more           | +27.2 ps                         | sign-off ``slack``, run 14   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold slack, SS and FF, both    | 0 ps or more           | +8.3 ps (FF), +24.5 ps (SS)      | sign-off ``slack``, run 14   |
| modes                          |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Skew over core-clock flops and | 80 ps                  | 25.5 ps (SS), 50.3 ps (FF)       | ``make check-skew``, run 14  |
| SRAM internal clock points     |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Insertion delay, clk_core      | 350 ps                 | 286.1 ps (SS)                    | ``make check-insertion``,    |
|                                |                        |                                  | run 14                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Insertion delay, clk_reg       | 420 ps                 | 283.8 ps (SS)                    | ``make check-insertion``,    |
|                                |                        |                                  | run 14                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Hold buffers                   | under 10% of cell area | 1.44% (1,302 buffers)            | ``make check-hold``, run 14  |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Idle over full-load            | 15% at each corner     | 8.8% (TT), 11.7% (SS), 8.6% (FF) | ``make check-power``, run 14 |
| standard-cell power            |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| SLVT cells                     | 32%                    | 8.9%                             | ``make check-slvt``, run 14  |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Static drop per rail, bumps    | 3%                     | 2.53% VDD, 2.14% VSS             | sign-off ``ir``, run 14      |
| every 50 um, slow corner       |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Utilization at the start       | 54%                    | 53.1% of the frozen core         | ``make check-utilization``,  |
|                                |                        |                                  | run 14                       |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cells                          | 78,000                 | 36,823 synthesized, 41,279       | sign-off ``size``, run 14    |
|                                |                        | placed                           |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cycles per output, 100 MHz     | 8                      | 8.0                              | testbench ``workload``, run  |
| setting, 64 taps               |                        |                                  | 14                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Cycles per output, 20 MHz      | 32                     | 32.0                             | testbench ``bw20``, run 14   |
| setting, 256 taps              |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Equal path latency, crossfade  | by architecture        | met (5 cycles), asserted in      | testbench runs, run 14       |
| within 7 cycles of the path    |                        | ``rtl/csf.sv``                   |                              |
| outputs                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Coverage of lines and branches | 90%                    | 100% and 98.5%                   | sign-off ``coverage``, run   |
|                                |                        |                                  | 14                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Mutants caught, all and        | 85% and 70%            | 100% and 90%                     | sign-off ``mutants``, run 14 |
| control                        |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Scan shift through all 8       | no failure             | 0 chains fail                    | ``make check-scan``, run 14  |
| chains                         |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| No unknown control output      | none                   | 0 cycles                         | ``make check-reset``, run 14 |
| after reset                    |                        |                                  |                              |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Workload from an all-unknown   | no error               | 0 errors                         | ``make check-xstart``, run   |
| start, gate netlist            |                        |                                  | 14                           |
+--------------------------------+------------------------+----------------------------------+------------------------------+
| Router, DRC and LVS            | clean                  | 0 violations, pass               | sign-off, run 14             |
+--------------------------------+------------------------+----------------------------------+------------------------------+

Figures on the SRAM paths rest on the kit's abstract SRAM views, which have a
typical corner only, and are estimates. The SRAM power of the drop analysis is
the specification's estimate added to the power of those views. The records
of every run are in ``runs/``, and the main figures in ``runs/signoff.csv``.

6.1 Closed items
----------------

The closure work before 1.0 fixed these at their cause.

- The routed block is repaired on its extracted parasitics by a post-route
  ECO stage before fill (``flow/eco.tcl``). In run 14 it took hold at the fast
  corner from -1.6 ps (func) and -8.3 ps (shift) to +8.4 ps.
- The workload on the gate netlist failed from an all-unknown start, because
  the core left reset before the register port's first clean clock edge. The
  core reset now lasts through that edge, and ``make check-xstart`` holds it.
- Synthesis adds no leaf clock gate behind the register clock, which the
  constraints define as a generated clock. The register port's settings now
  have a clock gate of their own, which took the idle ratio at the slow corner
  from 14.0% to 11.7% (run 13).
- Idle power is measured at the typical, slow and fast corners, each split by
  part and threshold voltage.
- The mutant that moved the cycle at which the register clock stops is
  caught, and the specification now states that cycle exactly. A surviving
  mutant that no port can show is proved to change no output of its path.
- Each own check's bad input is replayed as a fault at every release.
- That proof covers the surviving control mutant on the last-product flag,
  which changes no output of the filter path (``make check-mutant-proofs``,
  added after the release commit). The other survivor, in the tap column,
  stays open.

6.2 Open items
--------------

- One control mutant of the tap column (the core reset no longer clears the
  read data step of a column) survives the mutation test, and no run found a
  port that it changes. A proof did not conclude. The mutation test caught
  18 of 20 control mutants against a bar of 14 (csf top-level testbench,
  section 6).
- The DRC deck runs on 44 of the die's 216 windows, as the sign-off command
  chooses, so the wide M8 and M9 straps were checked there only (run 14).
- The hand-off timing models carry no derate, and the slow and fast SPEF are
  equal, since the kit has one set of extraction rules. The integration
  notes give the derate that the top must add.
- A settings clock gate stuck open would change only power, and only the
  register clock domain line of the idle power report shows it (0.114 mW
  idle at the slow corner, against 0.324 mW without the gate, run 13). The
  other 142 register port flops stay on the register clock and are clocked
  in the idle window.
- The drop limit holds only with the bumps on the analysed lattice, centred
  on the block. With the lattice moved 25 um north or south the 1.0 layout
  reads 3.11% on VDD, and the derivative at most 2.84% with its lattice
  moved by 12.5 or 25 um (design review, section 8). The integration notes
  make the feed points a requirement on the chip. The grade's figure is in
  section 1.1.1.
- Releases 1.0 to 1.2 keep the power-up weakness that release 1.5 fixes.
  From 16 of the 2,048 start states of the clock and reset unit the register
  clock stops before the register port takes a clock edge in reset, and the
  handshake outputs keep their start values while both resets last (design
  review, section 10). Their RTL and testbench are unchanged in their
  releases.
- In the 1.0 to 1.2 RTL the top's assertion that two full paths at one ratio
  give their outputs in the same cycle fires at the first clock edge from 43
  of 3,000 random starts (run 30). The 1.5 RTL holds it off until the first
  core reset.
