.. ------------------------------------------------------------------------------
.. releases.rst
.. Release history of csf and csf_c3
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
block laid out again from synthesis at 1.1 GHz in the block's die and pins.
The table lists each release with its release run and the commit that the
run built.

=======  =======  ==============================================  =======  ======
Release  Design   Change                                          Commit   Run
=======  =======  ==============================================  =======  ======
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


1 Releases 1.5, 1.6 and 1.7
============================

Release 1.5 of the block, release 1.6 of the derivative and release 1.7 of
the speed grade are described in the README until later releases supersede
them. The 1.4 derivative's table is in section 2. Release 1.7 closed the
open item of release 1.6 on the idle power check's count of spare outputs:
the count now follows each spare's connections (109 counted and 499 left
out on the 1.6 layout), and every counted spare output must be annotated.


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
