# Pulsatilla-CSF

Pulsatilla-CSF is the blocker-adaptive channel selection filter of one receive
chain of a handset modem. It decimates 245.76 Msps complex samples in a shared
half-band cascade and filters them in two paths of four tap columns each. One
path drives the output while the other runs the next coefficient set, so that
a change of filter is a crossfade between two warm filters or, when the
decimation ratio changes, a cut at a symbol boundary. Two adjacent-band power
detectors pick the set, and the switch follows a handshake with the gain loop.
The block is one flat level, `csf`, with 24 SRAM macros and about 41,000
standard cells, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

`csf`, with four tap columns in each path, is the block. Its derivative
product `csf_c3` has three: 48 taps at the 100 MHz setting, 192 at 20 MHz and
below, 18 SRAM macros and about 36,000 standard cells, laid out from its own
synthesis in an outline of its own at the same targets.

![Layout of csf](doc/layout.png)

## Status

Release 1.4 puts 32 islands of spare cells (608 cells) into the derivative
`csf_c3`, fixes its coefficient read past the array's end, holds its register
port's handshake outputs low through the register reset, and makes its
equivalence job prove. The block's releases 1.0 (commit dda62fe), 1.1
(02aedb6) and 1.2 (e37863d) stand as they were: with the spare setting off,
their final DEFs rebuild byte for byte.

On one clean clone of commit e4a62b6, `make signoff SIGNOFF_ARGS=--record`
gave **SIGNOFF PASS** on all four configurations (`signoff/csf.toml`,
`signoff/csf_overrun.toml`, `signoff/csf_leakage.toml` and
`signoff/csf_c3.toml`), with every own check passing on all four layouts,
and `signoff run signoff/csf_c3.toml --release` gave **SIGNOFF PASS** with
15 of 15 faults caught (run 29). The 1.4 derivative is signed off, and
`signoff/pending` is empty. The three final DEFs of the block have the
sha256 of release 1.3. CI passed on a clean clone of the same commit, with
an empty HOME, in 518 s.

### Release 1.4: spare cells in csf_c3

The spare-cell plan is section 9 of `derivative/c3/README.rst`, and the
islands are listed in the integration notes, section 12.1. The picture
below shows the 1.4 layout, the islands highlighted.

![Layout of csf_c3 1.4, spare islands highlighted](doc/c3_layout.png)

Figures are from the release run on a clean clone of commit e4a62b6 (run 29)
unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area | 15,845 to 15,846 um2 | 15,845.5 um2 | sign-off `goals`, run 29 |
| Cells, with and without spares | 62,000 | 31,820 synthesized; 36,290 finished with spares, 35,682 without | sign-off `size`, run 29 |
| Spare cells by master | plan | 32 islands: INVx1 96, NAND2x1 64, NOR2x1 64, AND2x2 32, OR2x2 32, AOI21x1 32, OAI21x1 32, AO22x1 32, XNOR2x1 32, BUFx2 32, SDFHx1 64, TIELOx1 96 | `make c3-check-floorplan`, run 29 |
| Spare flops by clock | ungated or root gate | 14 ungated, 16 path 0, 16 path 1, 14 cascade, 4 crossfade | `make c3-check-floorplan`, run 29 |
| Largest distance from a control flop to an island | 22 um | 19.5 um | `make c3-check-floorplan`, run 29 |
| Setup reserve for the spares, crossfade flags and detector levels, SS | 110 ps (plan) | 122.1 ps or more after the leakage stage (flow's timer) | run 28 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +14.4 ps | sign-off `slack`, run 29 |
| Hold slack, SS, TT and FF | 0 ps or more | +7.7 ps (FF), +22.4 ps (SS), +14.2 ps (TT) | sign-off `slack`, run 29 |
| Skew | 80 ps | 24.5 ps (SS), 42.9 ps (FF) | `make c3-checks`, run 29 |
| Insertion, clk_core and clk_reg | 350 and 420 ps | 275.6 and 270.1 ps (SS) | `make c3-checks`, run 29 |
| Hold buffers | under 10% of cell area | 1.49% | `make c3-checks`, run 29 |
| SLVT cells | 32% | 4.7% | `make c3-checks`, run 29 |
| Cell leakage, SS | 0.267 mW (trial round) | 0.2525 mW, of which spares 0.7 uW in the stage's survey | sign-off `goals`, run 29 |
| Leakage, SS, with the SRAMs | 2.588 mW (trial round) | 2.573 mW | sign-off `goals`, run 29 |
| Cells resized by the leakage stage | 3,590 (trial round) | 3,360 | sign-off `frozen`, run 29 |
| Static drop, worst rail | 3% | 2.49% | sign-off `ir`, run 29 |
| Idle over full-load power | 15% at TT, SS and FF | 11.4% (TT), 13.8% (SS), 11.3% (FF); 1.3: 12.0, 14.4, 11.8% | `make c3-checks`, run 29 |
| Utilization of the fullest zone, finished | none | 66.9% with spares, 66.2% without (third north channel) | `make c3-zones`, run 28 |
| Gate-level runs, synthesized and finished netlists | pass | 24 of 24 | sign-off `gatesim`, run 29 |
| Unknown control outputs after reset, unknown start | none | 0 cycles (RTL and synthesized), workload passes on the routed netlist | `make c3-checks`, run 29 |
| Equivalence of the layout | proved | every register proved | sign-off `equiv`, run 29 |
| Equivalence job on the placed netlist | proved | proved | `make c3-equiv`, CI of run 29 |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage`, run 29 |
| Mutants caught, all and control | 85% and 70% | 100% and 100% | sign-off `mutants`, run 29 |
| Release faults | all caught | 15 of 15 caught | release run, run 29 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 29 |

### Release 1.3: the derivative csf_c3

The derivative is built by `make c3-layout` in a patched copy under
`build/c3/`, and signed off by `make c3-signoff`. Its outline was derived from
its first synthesis by the block's rule (3:2, 54% of cells and SRAMs at the
start) and frozen before its first placement. The clock enters through the
channel of the middle south cluster, since with three clusters a cluster
stands at the middle of the south row.

The picture of the derivative in the 1.4 section above replaces that of 1.3.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area, outline from the first synthesis | 15,845 to 15,846 um2 | 15,845.5 um2 (154.44 x 102.60 um), 80.4% of the block's 19,719.2 um2 | sign-off `goals`, run 25 |
| Cells | 62,000 | 31,586 synthesized, 35,426 placed (block: 36,823 and 41,279) | sign-off `size`, run 25 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +13.2 ps | sign-off `slack`, run 25 |
| Hold slack, SS and FF, both modes | 0 ps or more | +7.5 ps (FF), +23.3 ps (SS), +12.9 ps (TT) | sign-off `slack`, run 25 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 26.8 ps (SS), 41.9 ps (FF) | `make c3-checks`, run 25 |
| Insertion delay, clk_core and clk_reg | 350 ps and 420 ps | 275.4 ps and 279.6 ps (SS) | `make c3-checks`, run 25 |
| Hold buffers | under 10% of cell area | 1.68% | `make c3-checks`, run 25 |
| Idle over full-load standard-cell power | 15% at each corner | 12.0% (TT), 14.4% (SS), 11.8% (FF) | `make c3-checks`, run 25 |
| Idle power, SS | none | 1.513 mW (block 1.2: 1.389 mW) | `make c3-checks`, run 25 |
| Leakage, SS, at the workload | 2.593 mW (trial round) | 2.580 mW (block 1.2: 3.375 mW) | sign-off `goals`, run 25 |
| Leakage of the standard cells | 0.272 mW (trial round) | 0.2601 mW | sign-off `goals`, run 25 |
| Cells resized by the leakage stage; added, removed, moved; nets routed again | 4,500; 0, 0, 0; 0 | 4,219; 0, 0, 0; 0 | sign-off `frozen`, run 25 |
| Setup and hold against the layout before the swap, every endpoint, SS, FF and TT | 10 ps or the start slack; not lower on a hold path with a swapped cell, 20 ps or the start slack elsewhere | met, 0 faults | `make c3-check-slack`, run 25 |
| SLVT cells | 32% | 5.2% | `make c3-checks`, run 25 |
| Static drop per rail, bumps every 50 um, slow corner | 3% | 2.50% VDD, 1.94% VSS | sign-off `ir`, run 25 |
| Utilization at the start | 54% | 53.7% of the frozen core | `make c3-checks`, run 25 |
| Cycles per output, 100 MHz (48 taps) and 20 MHz (192 taps) | 8 and 32 | 8.0 and 32.0 | testbench, run 25 |
| Fourth-column access | SLVERR, data 0, no change | as specified | testbench `registers` and `core_reset`, run 25 |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage`, run 25 |
| Mutants caught, all and control | 85% and 70% | 100% and 100% | sign-off `mutants`, run 25 |
| Scan shift through all 8 chains | no failure | 0 chains fail (943 flops each) | `make c3-checks`, run 25 |
| Unknown control outputs after reset, unknown start | none | 0 cycles, 0 errors | `make c3-checks`, run 25 |
| Equivalence with the derivative's netlist | proved | all 7,550 registers | sign-off `equiv`, run 25 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 25 |

### Release 1.2

The swapped layout is built by `make leakage-layout` from the finished 1.1
layout, under `build/leakage/`, and signed off by `make leakage-signoff`. Of
the 3.470 mW of leakage that sign-off reads on 1.1, 3.094 mW is that of the
24 SRAM views, which no swap reaches, so the goal of a quarter less is set on
the standard cells' part (`cell_leakage_power_mw`).

![Cells by threshold voltage, 1.1 left and 1.2 right: SLVT red, LVT yellow](doc/leakage_flavours.png)

| Target | Limit | Measured | Source |
|---|---|---|---|
| Leakage, SS, at the workload | 3.40 mW (ECO plan) | 3.375 mW (3.470 mW in 1.1) | sign-off `goals`, run 21 |
| Leakage of the standard cells | 0.282 mW, a quarter below 1.1 (ECO plan) | 0.2815 mW (0.376 mW in 1.1) | sign-off `goals`, run 21 |
| Cells resized by the ECO | 6,000 (ECO plan) | 4,411 | sign-off `frozen`, run 21 |
| Cells added, removed, moved; nets routed again | 0, 0, 0; 0 | 0, 0, 0; 0 | sign-off `frozen`, run 21 |
| Ports, pins, pin order, outline, placement, clock tree, logic, every routing layer and via | unchanged | unchanged | sign-off `frozen`, run 21 |
| Every changed cell a flavour of equal geometry, no clock cell changed | no fault | 0 faults | `make leakage-check-swap`, run 21 |
| Setup at SS against 1.1, every endpoint | 10 ps or the 1.1 slack (ECO plan) | met, 0 faults | `make leakage-check-slack`, run 21 |
| Hold at SS and FF against 1.1, both modes | not lower on a path with a swapped cell; 20 ps or the 1.1 slack elsewhere (ECO plan) | met, 0 faults | `make leakage-check-slack`, run 21 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +14.3 ps | sign-off `slack`, run 21 |
| Hold slack, SS and FF, both modes | 0 ps or more | +8.3 ps (FF), +24.5 ps (SS) | sign-off `slack`, run 21 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 25.5 ps (SS), 50.3 ps (FF) | `make leakage-checks`, run 21 |
| Insertion delay, clk_core and clk_reg | 350 ps and 420 ps | 286.1 ps and 284.0 ps (SS) | `make leakage-checks`, run 21 |
| Hold buffers | under 10% of cell area | 1.44% | `make leakage-checks`, run 21 |
| Idle over full-load standard-cell power | 15% at each corner | 8.7% (TT), 10.9% (SS), 8.6% (FF) | `make leakage-checks`, run 21 |
| Idle power, SS | none | 1.389 mW (1.516 mW in 1.1) | `make leakage-checks`, run 21 |
| SLVT cells | 32% | 4.6% (8.9% in 1.1) | `make leakage-checks`, run 21 |
| Static drop per rail, slow corner | 3% | 2.53% VDD | sign-off `ir`, run 21 |
| Cycles per output, 100 MHz and 20 MHz settings | 8 and 32 | 8.0 and 32.0 | testbench, run 21 |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage`, run 21 |
| Mutants caught, all and control | 85% and 70% | 100% and 90% | sign-off `mutants`, run 21 |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make leakage-checks`, run 21 |
| Unknown control outputs after reset, unknown start | none | 0 cycles, 0 errors | `make leakage-checks`, run 21 |
| Equivalence with the 1.1 netlist | proved | all 8,644 registers | sign-off `equiv`, run 21 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 21 |

Standard-cell leakage by flavour, from the stage's survey at the slow corner
without activity (run 20): SLVT 3,659 cells and 171.7 uW before, 1,892 and
104.5 uW after; LVT 8,972 and 89.8 uW before, 7,169 and 77.7 uW after; RVT
28,671 and 50.8 uW before, 32,241 and 54.1 uW after. `make leakage-paths`
lists the worst endpoints of each class against the ECO's margins, and run 20
gives them beside those of 1.1.

### Release 1.1

The ECO layout is built by `make overrun-layout` in a patched copy of the
checkout under `build/overrun/`, from the routed 1.0 database, and signed off
by `make overrun-signoff`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Cells added, removed, moved by the ECO | 40, 0, 0 (ECO plan) | 23, 0, 0 | sign-off `frozen`, run 19 |
| Nets routed again by the ECO | 120 (ECO plan) | 74 | sign-off `frozen`, run 19 |
| Ports, pins, pin order, outline and 1.0 placement | unchanged | unchanged | sign-off `frozen`, run 19 |
| Die area, frozen outline | 19,719 to 19,720 um2 | 19,719.2 um2 | sign-off `goals`, run 19 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +27.2 ps | sign-off `slack`, run 19 |
| Hold slack, SS and FF, both modes | 0 ps or more | +8.3 ps (FF), +24.5 ps (SS) | sign-off `slack`, run 19 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 25.5 ps (SS), 50.3 ps (FF) | `make overrun-checks`, run 19 |
| Insertion delay, clk_core and clk_reg | 350 ps and 420 ps | 286.1 ps and 284.0 ps (SS) | `make overrun-checks`, run 19 |
| Hold buffers | under 10% of cell area | 1.44% | `make overrun-checks`, run 19 |
| Idle over full-load standard-cell power | 15% at each corner | 8.8% (TT), 11.7% (SS), 8.6% (FF) | `make overrun-checks`, run 19 |
| SLVT cells | 32% | 8.9% | `make overrun-checks`, run 19 |
| Static drop per rail, slow corner | 3% | 2.53% VDD, 2.14% VSS | sign-off `ir`, run 19 |
| Cycles per output, 100 MHz and 20 MHz settings | 8 and 32 | 8.0 and 32.0 | testbench, run 19 |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage`, run 19 |
| Mutants caught, all and control | 85% and 70% | 100% and 90% | sign-off `mutants`, run 19 |
| Scan shift through all 8 chains | no failure | 0 chains fail (1,079 to 1,081 flops) | `make overrun-checks`, run 19 |
| Unknown control outputs after reset, unknown start | none | 0 cycles, 0 errors | `make overrun-checks`, run 19 |
| Equivalence with the patched RTL's netlist | proved | all 8,646 registers | sign-off `equiv`, run 19 |
| Equivalence with the patched RTL | pass | 923 of 28,055 points by random runs, as in 1.0 | sign-off `rtl`, run 19 |
| Overrun cases of the testbench (spacings 1 to 4, clear, set against clear, resets, first cycle after each reset release) | pass, and fail on the 1.0 RTL | pass; 24 checks fail on the 1.0 RTL | sign-off `bench` and `faults`, run 19 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 19 |

### Release 1.0

The 1.0 layout is built by `make gds` and signed off by
`signoff run signoff/csf.toml`. Its figures below are those of release 1.0
(commit dda62fe, runs 14 and 15), and runs 17 and 19 rebuilt the same layout
with the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Die area, frozen outline | 19,719 to 19,720 um2 | 19,719.2 um2 (170.64 x 115.56 um) | sign-off `goals`, run 14 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +27.2 ps | sign-off `slack`, run 14 |
| Hold slack, SS and FF, both modes | 0 ps or more | +8.3 ps (FF), +24.5 ps (SS) | sign-off `slack`, run 14 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 25.5 ps (SS), 50.3 ps (FF) | `make check-skew`, run 14 |
| Insertion delay, clk_core | 350 ps | 286.1 ps (SS) | `make check-insertion`, run 14 |
| Insertion delay, clk_reg | 420 ps | 283.8 ps (SS) | `make check-insertion`, run 14 |
| Hold buffers | under 10% of cell area | 1.44% (1,302 buffers) | `make check-hold`, run 14 |
| Idle over full-load standard-cell power | 15% at each corner | 8.8% (TT), 11.7% (SS), 8.6% (FF) | `make check-power`, run 14 |
| SLVT cells | 32% | 8.9% | `make check-slvt`, run 14 |
| Static drop per rail, bumps every 50 um, slow corner | 3% | 2.53% VDD, 2.14% VSS | sign-off `ir`, run 14 |
| Utilization at the start | 54% | 53.1% of the frozen core | `make check-utilization`, run 14 |
| Cells | 78,000 | 36,823 synthesized, 41,279 placed | sign-off `size`, run 14 |
| Cycles per output, 100 MHz setting, 64 taps | 8 | 8.0 | testbench `workload`, run 14 |
| Cycles per output, 20 MHz setting, 256 taps | 32 | 32.0 | testbench `bw20`, run 14 |
| Equal path latency, crossfade within 7 cycles of the path outputs | by architecture | met (5 cycles), asserted in `rtl/csf.sv` | testbench runs, run 14 |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage`, run 14 |
| Mutants caught, all and control | 85% and 70% | 100% and 90% | sign-off `mutants`, run 14 |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make check-scan`, run 14 |
| No unknown control output after reset | none | 0 cycles | `make check-reset`, run 14 |
| Workload from an all-unknown start, gate netlist | no error | 0 errors | `make check-xstart`, run 14 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 14 |

Figures on the SRAM paths rest on the kit's abstract SRAM views, which have a
typical corner only, and are estimates. The SRAM power of the drop analysis
is the specification's estimate added to the power of those views. The
records of every run are in `runs/`, and the main figures in
`runs/signoff.csv`.

## Closed and open

The closure work fixed these at their cause:

- The routed block is repaired on its extracted parasitics by a post-route
  ECO stage before fill (`flow/eco.tcl`). In run 14 it took hold at the fast
  corner from -1.6 ps (func) and -8.3 ps (shift) to +8.4 ps.
- The workload on the gate netlist failed from an all-unknown start, because
  the core left reset before the register port's first clean clock edge. The
  core reset now lasts through that edge, and `make check-xstart` holds it.
- Synthesis adds no leaf clock gate behind the register clock, which the
  constraints define as a generated clock. The register port's settings now
  have a clock gate of their own, which took the idle ratio at the slow
  corner from 14.0% to 11.7% (run 13).
- Idle power is measured at the typical, slow and fast corners, each split by
  part and threshold voltage.
- The mutant that moved the cycle at which the register clock stops is
  caught, and the specification now states that cycle exactly. A surviving
  mutant that no port can show is proved to change no output of its path.
- Each own check's bad input is replayed as a fault at every release.
- Release 1.1 flags an input faster than one sample in four cycles in
  `STATUS.OVERRUN`, made as an ECO of 23 cells on the routed 1.0 layout with
  no 1.0 cell moved or removed. Its new testbench cases fail on the 1.0 RTL,
  and four faults of the flag planted in the patched RTL (clear winning over
  set, a history one cycle short, a register reset that clears the bit, a
  late read) each fail them at every release of 1.1.
- Release 1.2 recovers a quarter of the standard cells' leakage with a
  threshold-voltage swap that changes no cell place and no wire, checked
  endpoint by endpoint against 1.1 at both corners and in both modes.
- Release 1.3 lays out the three-column derivative with the block's own
  flow scripts, which take the column count, while the 1.0 layout rebuilds
  with the same DEF and netlist (run 22). The review of its plan (design
  review, section 8) found a testbench patch that still addressed column 3,
  an identifier that did not tell the products apart, and a wrong reach of
  the clock branches in the plan. Each was fixed, and the derivative reads
  `ID` 0x43534603.

These stay open, each with its figure and reason:

- One control mutant of the tap column (the core reset no longer clears the
  read data step of a column) survives the mutation test, and no run found
  a port that it changes. A proof did not conclude, so it stays a miss. The
  other survivor, on the last-product flag, is proved to change no output of
  the filter path (`make check-mutant-proofs`, added after the release
  commit). The mutation test caught 18 of 20 control mutants against a bar
  of 14 (`tb/README.rst`, section 6).
- The DRC deck runs on 44 of the die's 216 windows, as the sign-off command
  chooses, so the wide M8 and M9 straps were checked there only.
- The block relies on the input being valid in at most one cycle of any
  four. From release 1.1 a faster input sets `STATUS.OVERRUN`, but the output
  is still not specified until the next core reset, and release 1.0 has no
  flag. The integration notes state the rule as a requirement on the
  front-end decimator.
- The mutation test of the ECO's configuration drew no mutant on the new RTL
  lines, so it did not measure the new cases. They were checked against
  deliberate faults of a model of the flag instead (runs/16).
- The outcome of a register reset that meets a clearing `STATUS` write is
  left free by the specification, and no case checks it.
- The hand-off timing models carry no derate, and the slow and fast SPEF are
  equal, since the kit has one set of extraction rules. The integration notes
  give the derate that the top must add.
- A settings clock gate stuck open would change no value, only power. Only
  the register clock domain line of the idle power report shows it (0.114 mW
  idle at the slow corner, against 0.324 mW without the gate).
- The other 142 register port flops stay on the register clock and are
  clocked in the idle window.
- A quarter below the 1.1 figure of `leakage_power_mw` (2.60 mW) is out of
  reach of any threshold swap, because the 24 SRAM views alone leak
  3.094 mW. The goal of a quarter less is met on the standard cells' part
  (0.2815 against 0.282 mW), with little to spare.
- The registers (94 uW of the cells' 236 uW after the swap, at the slow
  corner without activity) and the clock tree (22 uW) were not swapped. A
  trial that swapped the registers recovered less (run 20).
- The hold rule of the leakage ECO is read as follows: no endpoint with a
  swapped cell on its hold path loses hold, and other endpoints keep 20 ps or
  their 1.1 slack. A swapped cell's lower input capacitance speeds up the
  driver ahead of it, so 3,008 endpoints without a swapped cell on their path
  lost up to 1.2 ps at the fast corner and 3.3 ps at the slow corner (run 20).
  Holding every endpoint at its 1.1 slack kept fewer than half of the swaps.
- The swap stage itself does not time the typical corner. From release 1.3
  the own slack check times both layouts itself at the slow, fast and
  typical corners, finds the swapped cells on each endpoint's worst hold
  path and holds the whole rule. On the 1.2 layout it passes with 0 faults,
  and hold at the typical corner stays at 15.1 ps.
- Setup slack at SS fell from +27.2 ps to +14.3 ps, since the swap spends
  slack down to its 10 ps margin in the stage's timer.
- The plan's estimate of the swaps charged each cell the whole slack of its
  worst path, so it overstated the saving (27% against 25.1% reached,
  design review section 7). The derivative's goals came from a trial round
  of the stage instead.
- The derivative's idle ratio at the slow corner, 14.4% against 15%, has
  little margin. With three columns the gated filter paths are a smaller
  share of the full load, and leakage is 0.326 mW of its 1.513 mW of idle
  power there.
- The derivative's leakage goals were set twice before its first sign-off
  run: from the trial on its first layout, and again from the trial on the
  layout with its own identifier, which held 428 more SLVT cells after
  repair (run 22).
- In release 1.3 the equivalence checker's own job on the derivative's
  placed netlist (`make c3-equiv`) ended after 13 minutes with no proof:
  288 registers had no partner and 1,172 reference registers stayed unknown
  (`tools/README.rst`). The cause was the read past the coefficient array's
  end below. With it fixed in 1.4 the unchanged, strict job proves the
  derivative's placed netlist in 10 s, and it runs in CI (run 26).
- At three columns the filter path read `coef_word` with the register
  port's two-bit column field, so a column field of 3 read past the array's
  three entries in release 1.3. From 1.4 the read selects among the existing
  columns only, and a field of 3 reads 0 at either column count
  (`derivative/c3/rtl.patch`). The four-state check `make c3-xcheck`, in CI,
  runs fourth-column register accesses in mid-traffic and, in a second pass,
  forces the field to 3 through one read. It failed on the 1.3 patch (18
  unknown samples of the word) and passes on 1.4. Its plain pass alone never
  failed on 1.3, because the register decode refuses column 3, so only the
  forced pass shows the fault.
- Fixed in 1.4 (run 28): from an unknown start the register clock can stop
  before the register port takes a clock edge in reset, and the port's ready
  and valid outputs then keep their start values while both resets last.
  The finished netlist of the first 1.4 layout failed every gate-level run
  from start state seed3 on this. The derivative holds the five handshake
  outputs low through the register reset with a register that the reset's
  synchronizer clears asynchronously (`port_open`, off the scan chains like
  the synchronizers). A first fix that held the clock's stop instead failed
  the four-state reset check and was dropped. The derivative's testbench
  lets the reset ports fall 0.1 ns after time 0, since a port low from time
  0 gave the simulator no falling edge and failed the bench's phase check
  from 346 of 3,000 random starts.
- Open: the block's RTL, unchanged in its releases, keeps that weakness,
  and its testbench keeps the reset ports low from time 0. In RTL runs of
  the derivative's patches of run 27 from 3,000 random starts, 1 showed the
  handshake outputs high in reset and 346 the bench's phase failure; the
  block's sign-off runs passed from the command's fixed starts.
- Open: the top's RTL assertion that two full paths at one ratio give their
  outputs in the same cycle fires at the first clock edge from 1.5% of
  random starts (46 of 3,000), before the core reset has acted, since the
  reset that disables it is still at its start value. Gate-level runs have
  no RTL assertions.
- Fixed in 1.4, from the review of the spare-cell plan (design review,
  section 9): the crossfade's flags and the detectors' level flops keep a
  110 ps setup reserve for spare gates through the leakage stage (122 to
  129 ps at SS, against 15 to 16 ps in the first 1.4 layout), and the spare
  flops take leaves of the ungated clock or the root gates. The review ran
  after the first placement, not before it. The reserve binds the layout
  only; a later layout change must keep it by the same setting.
- Open: spare flops on a root gate's leaf capture only while that branch
  runs, and the 14 on the ungated clock toggle in the idle block (the idle
  ratio at SS rose from 13.3% to 13.8% with them and the other changes).
- The drop limit holds only with the bumps on the analysed lattice, centred
  on the block. The review of the derivative's plan repeated the drop
  analysis on the 1.0 layout with the lattice moved 25 um north or south and
  read 3.11% on VDD, and at most 2.84% on the derivative with its lattice
  moved by 12.5 or 25 um. The integration notes make the feed points a
  requirement on the chip.
- The derivative's SRAM path figures, like the block's, rest on typical-only
  SRAM views and are estimates. Its drop figures rest on the specification's
  SRAM power.

## Hand-off views

`make views` builds the hand-off views of the finished layout under
`build/csf/handoff/` from a clean checkout, after `make gds` and
`make checks`: the database, DEF, GDS and final netlist, the SDC of each mode
with the port budgets resolved, SPEF, LEF, Liberty timing models at the slow,
typical and fast corners, and the clock report with the insertion to every
SRAM clock pin and its internal clock point at both corners, the skew and
insertion figures and the idle power at each corner. Each view is checked
against the database that it came from. `doc/flow.rst`, section 11, lists how
each was made and what it leaves out. The same target builds the views of the
release 1.1 layout under `build/overrun/build/csf/handoff/`, and the
integration notes, section 10, say what changed in them. It also builds the
views of release 1.2 under `build/leakage/build/csf/handoff/`, whose changes
are in section 11 of the integration notes. From release 1.2 every Liberty
model carries the block's leakage at its corner. The views of the derivative
are built under `build/c3/leakage/build/csf/handoff/`, and section 12 of the
integration notes gives its outline, pins and what differs for the chip.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, units, schedule, switching, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | outline, pins, port timing, clock entry, resets, scan, derate and power for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings on the plan and on later changes, and their fixes |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, scan, clock tree, ECO and the hand-off views |
| [doc/checks.rst](doc/checks.rst) | the project's own checks of the targets that sign-off does not measure |
| [eco/overrun/README.rst](eco/overrun/README.rst) | the overrun flag ECO of release 1.1: logic, netlist edits, placement, targets |
| [eco/leakage/README.rst](eco/leakage/README.rst) | the leakage recovery of release 1.2: survey, variants, rules, margins and goals |
| [derivative/c3/README.rst](derivative/c3/README.rst) | the three-column derivative csf_c3: patches, size, outline, floorplan, clock entry, grid and scan |
| [tb/README.rst](tb/README.rst) | testbench runs and the answer to every surviving mutant |
| [runs/README.rst](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and the step each runs |

## Building

The flow needs the machine's EDA tools (see `tools/README.rst`), OpenROAD,
Verilator, KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off and is required.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model, vectors, testbench with mutants, the 1.1 ECO's testbench, the 1.2 configuration, the derivative's function, configuration and early sign-off, flow through placement, placed-design check, equivalence, early sign-off |
| `make place` | synthesis, floorplan, scan and placement under `build/csf/` |
| `make gds` | clock tree, routing, the post-route ECO, fill and GDS |
| `make checks` | the project's own checks |
| `make signoff` | every stage of the four layouts from a clean checkout, the four sign-off runs and the own checks on the four layouts |
| `make worst-paths` | the five worst sign-off endpoints of each path class |
| `make overrun-layout` | the ECO of release 1.1 on the routed 1.0 database, under `build/overrun/` |
| `make overrun-checks` | the own checks on the ECO's layout |
| `make overrun-paths` | the worst paths through the ECO's new logic |
| `make leakage-layout` | the leakage recovery of release 1.2 on the finished 1.1 layout, under `build/leakage/` |
| `make leakage-checks` | the own checks on the swapped layout, with the swap and slack checks against 1.1 |
| `make leakage-survey` | cells and leakage by flavour, class and slack band, before and after |
| `make leakage-paths` | the worst sign-off endpoints of each class of the swapped layout |
| `make c3-layout` | the derivative csf_c3 from synthesis to its swapped layout, under `build/c3/` |
| `make c3-checks` | the own checks on the derivative, with its placement check and the swap and slack checks |
| `make c3-function` | the sign-off command's function checks on the derivative's RTL and testbench |
| `make c3-paths` | the worst sign-off endpoints of each class of the derivative |
| `make views` | the hand-off views of the three releases and of the derivative |
| `signoff run signoff/csf_c3.toml --release` | the release run of the derivative, with every fault replayed |
| `signoff run signoff/csf_leakage.toml --release` | the release run of 1.2, with every fault replayed |
| `signoff run signoff/csf_overrun.toml --release` | the release run of 1.1, with every fault replayed |
| `signoff run signoff/csf.toml --release` | the release run of 1.0 |
