# Pulsatilla-CSF

Pulsatilla-CSF is the blocker-adaptive channel selection filter of one receive
chain of a handset modem. It decimates 245.76 Msps complex samples in a shared
half-band cascade and filters them in two paths of four tap columns each. One
path drives the output while the other runs the next coefficient set, so that
a change of filter is a crossfade between two warm filters or, when the
decimation ratio changes, a cut at a symbol boundary. Two adjacent-band power
detectors pick the set, and the switch follows a handshake with the gain loop.
The block is one flat level, `csf`, with 24 SRAM macros and about 36,800
standard cells from synthesis (41,279 placed), built in ASAP7 for 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C).

Its derivative product `csf_c3` has three tap columns in each path: 48 taps at
the 100 MHz setting, 192 at 20 MHz and below, 18 SRAM macros and about 36,000
standard cells, laid out from its own synthesis in an outline of its own at
the same targets. Its speed grade `csf_g11` is the block of release 1.5
closed at 1.1 GHz in the block's die, pins and pin order, a new layout from
synthesis that replaces the block on the chip.

![Layout of csf](doc/layout.png)

## Targets

Release 1.7 is the speed grade `csf_g11` ([plan](grade/g11/README.rst),
specification section 10). It keeps the block's function and pipeline cycle
for cycle, with one copy of the accumulate loop's load select for each
accumulator, and runs the core clock at 909 ps and the register clock at
1818 ps. A third multiply stage was planned and dropped, since it gained
nothing at placement (run 34). On a clean clone of commit a660194,
`make g11-signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** with every
own check passing, and the release run gave **SIGNOFF PASS** with 16 of 16 faults caught (run 36). CI passed
27 of 27 steps on a second clean clone in 967 s. The whole sign-off of all
seven layouts on one clone was not run for this release (see the open
items). The table gives the figures of run 36, equal to those of run 35,
and [doc/g11_layout.png](doc/g11_layout.png) shows the layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes, 909 and 1818 ps | 0 ps or more | +26.9 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | 0 ps or more | +17.1 ps (SS), +10.3 ps (TT), +4.7 ps (FF) | sign-off `slack` |
| Ports, pins, pin order, outline against 1.5 | unchanged | 0 changes | sign-off `frozen` |
| Pipeline cycles at ratios 1, 2, 4, 8 | 27, 40, 61, 66 (specification 5.6) | 27, 40, 61, 66 | `make g11-bench` |
| Cycles per output, 100 MHz and 20 MHz settings | 8 and 32 | 8.0 and 32.0 | testbench |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 31.3 ps (SS), 47.3 ps (FF) | `make g11-checks` |
| Insertion delay, clk_core and clk_reg | 350 ps and 420 ps | 292.6 ps and 289.5 ps (SS) | `make g11-checks` |
| Hold buffers | under 10% of cell area | 0.75% | `make g11-checks` |
| Idle over full-load standard-cell power, workload at 0.909 ns | 15% at each corner | 9.0% (TT), 11.9% (SS), 8.8% (FF) | `make g11-checks` |
| SLVT cells | 32% | 9.4% | `make g11-checks` |
| Static drop per rail, SS, analysed bump lattice | 3% | 2.78% VDD, 2.44% VSS | sign-off `ir` |
| Static drop, lattice moved 25 um | study | 3.43% VDD | `make g11-drop-moved`, run 35 |
| Power at the workload, SS | none | 141.1 mW (126.4 mW SRAMs) | sign-off `power` |
| Cells | 80,000 | 38,919 from synthesis, 42,804 placed | sign-off `size` |
| Die area | 19,719 to 19,720 um2 | 19,719.2 um2 | sign-off `goals` |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make g11-checks` |
| Gate-level runs from the command's starts | pass | 24 of 24 | sign-off `gatesim` |
| Unknown control outputs after reset, unknown start | none | 0 cycles (RTL and synthesized), workload passes on the routed netlist | `make g11-checks` |
| Equivalence of the layout | proved | 8,655 registers and 81 outputs | sign-off `equiv` |
| Equivalence job on the finished netlist | proved | proved | `make g11-equiv` |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 100% and 90% | sign-off `mutants` |
| Release faults | all caught | 16 of 16 caught | release run |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off |

Release 1.5 of the block is a functional ECO on the finished 1.2 layout that
holds the register port's five handshake outputs low from the fall of
`rst_reg_n` to the end of the register reset, from any start state, with one
register and nine cells more ([plan](eco/port_reset/README.rst)). On one
clean clone of commit e2771a4, `make signoff` gave **SIGNOFF PASS** on all
five configurations with every own check passing, and the release run gave
**SIGNOFF PASS** with 4 of 4 faults caught (run 31). CI passed on a second
clean clone in 625 s. The table gives the figures, from run 31 unless the
row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Handshake outputs low through the register reset | from the fall of `rst_reg_n` (interface 4.5) | directed case passes, and fails on the 1.2 RTL; 0 of 3,000 random starts fail (400 on the 1.2 RTL) | `make port-reset-bench`, `make port-reset-sweep`, run 30 |
| First ready after `rst_reg_n`, `rst_core_n`, both | 6 or 7, 6 or 5, 10 core cycles | 6 and 7, 6 and 5, 10 | directed case, run 30 |
| Cells added, removed, moved; nets routed again | 16, 0, 0; 40 (ECO plan) | 10, 0, 0; 19 | sign-off `frozen` |
| Ports, pins, pin order, outline, placement against 1.2 | unchanged | unchanged | sign-off `frozen` |
| Leakage, SS, at the workload | 3.40004 mW (1.2 goal and the new cells) | 3.3751 mW (3.375 mW in 1.2) | sign-off `goals` |
| Leakage of the standard cells | 0.28204 mW (1.2 goal and the new cells) | 0.28152 mW (0.2815 mW in 1.2) | sign-off `goals` |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +14.3 ps | sign-off `slack` |
| Hold slack, SS, TT and FF, both modes | 0 ps or more | +7.8 ps (FF, shift), +8.3 ps (FF, functional), +24.5 ps (SS), +15.0 ps (TT) | sign-off `slack` |
| Recovery and removal of the clear of `port_open` | 0 ps or more | +724.5 ps (SS), +33.9 ps (FF) | `make port-reset-paths`, run 30 |
| Handshake outputs against 1.0 ns of output delay on clk_reg | 0 ps or more | +643.0 ps setup (SS), +67.5 ps hold (FF) | `make port-reset-paths`, run 30 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 25.5 ps (SS), 50.3 ps (FF) | `make port-reset-checks` |
| Insertion delay, clk_core and clk_reg | 350 ps and 420 ps | 286.1 ps and 284.0 ps (SS) | `make port-reset-checks` |
| Hold buffers | under 10% of cell area | 1.44% | `make port-reset-checks` |
| Idle over full-load standard-cell power | 15% at each corner | 8.7% (TT), 10.9% (SS), 8.6% (FF) | `make port-reset-checks` |
| SLVT cells | 32% | 4.6% | `make port-reset-checks` |
| Static drop per rail, slow corner | 3% | 2.53% VDD | sign-off `ir` |
| Cycles per output, 100 MHz and 20 MHz settings | 8 and 32 | 8.0 and 32.0 | testbench |
| Coverage of lines and branches | 90% | 100% and 98.5% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 100% and 90%, none drawn on the new lines | sign-off `mutants` |
| Release faults | all caught | 4 of 4 caught | release run |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make port-reset-checks` |
| Gate-level runs from the command's starts, seed3 included | pass | 24 of 24 | sign-off `gatesim` |
| Unknown control outputs after reset, unknown start | none | 0 cycles (RTL and synthesized), workload passes on the routed netlist | `make port-reset-checks` |
| Equivalence of the layout | proved | 8,647 registers and 81 outputs | sign-off `equiv` |
| Equivalence job on the finished ECO netlist | proved | proved | `make port-reset-equiv`, run 30 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off |

The derivative's current release is 1.6, a metal-only ECO on the spare
cells of its finished 1.4 layout that holds `out_valid` low from an input
overrun to the next core reset ([plan](eco/c3_overrun_hold/README.rst),
interface section 2.1). Four spares and ten nets change, on M1 to M5 and V1
to V4 only. On one clean clone of commit cc23646, `make signoff` gave **SIGNOFF PASS**
on all six configurations with every own check passing, and the 1.6 release
run gave **SIGNOFF PASS** with 5 of 5 faults caught (run 33). CI passed on a
second clean clone in 826 s. The table gives the figures, from run 33
unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `out_valid` after an overrun | low from cycle n+3 to the next core reset (interface 2.1) | five directed runs and the hold check of every run pass, and fail on the 1.4 RTL; no output marked at or beyond the first that each of 17 overruns can reach | `make c3-hold-bench`, run 32 |
| Hold start against the first reachable output | ahead of it | 20 cycles ahead (shortest reach 26 cycles at three columns) | `make c3-hold-bench`, run 32 |
| Top's assertion from random starts | none before the first core reset | 0 of 3,000 (41 on the 1.4 RTL) | `make c3-hold-sweep`, run 32 |
| Cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; 10 (ECO plan) | 0, 0, 0, 0; 10 | sign-off `frozen` |
| Base layers, clock tree, V0, V5 to V9, M6 to M9, Pad, ports, pins, outline against 1.4 | unchanged | unchanged; no held net changed | sign-off `frozen`, `wires.py compare` |
| Spares used, and left | plan | 4 (SDFHx1, AOI21x1, BUFx2 in w22; AND2x2 in e02); 604 of 608 left | `make c3-hold-layout` |
| Spare reserve on `out_valid`'s D, SS | 110 ps | 64.4 ps used | `make c3-hold-paths`, run 32 |
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +14.4 ps | sign-off `slack` |
| Hold slack, SS, TT and FF | 0 ps or more | +7.7 ps (FF), +22.4 ps (SS), +14.2 ps (TT); new paths +41.6 ps or more (FF) | sign-off `slack`, `make c3-hold-paths` |
| Skew | 80 ps | 24.5 ps (SS), 42.9 ps (FF) | `make c3-hold-checks` |
| Insertion, clk_core and clk_reg | 350 and 420 ps | 275.6 and 270.1 ps (SS) | `make c3-hold-checks` |
| Hold buffers | under 10% of cell area | 1.49% | `make c3-hold-checks` |
| Idle over full-load power | 15% at TT, SS and FF | 11.4% (TT), 13.8% (SS), 11.3% (FF) | `make c3-hold-checks` |
| SLVT cells | 32% | 4.7% | `make c3-hold-checks` |
| Leakage, SS, with the SRAMs; standard cells | 2.588 and 0.267 mW | 2.5727 and 0.2525 mW | sign-off `goals` |
| Static drop, worst rail | 3% | 2.49% | sign-off `ir` |
| Die area | 15,845 to 15,846 um2 | 15,845.5 um2 | sign-off `goals` |
| Cycles per output, 100 MHz and 20 MHz settings | 8 and 32 | 8.0 and 32.0 | testbench |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make c3-hold-checks` |
| Gate-level runs, synthesized and finished netlists | pass | 24 of 24 | sign-off `gatesim` |
| Unknown control outputs after reset, unknown start | none | 0 cycles (RTL and synthesized), workload passes on the routed netlist | `make c3-hold-checks` |
| Equivalence of the layout | proved | every register proved | sign-off `equiv` |
| Equivalence job on the finished ECO netlist | proved | proved in 18 s | `make c3-hold-equiv`, run 32 |
| Coverage of lines and branches | 90% | 100% and 98.6% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 100% and 100%, none drawn on the new lines | sign-off `mutants` |
| Release faults | all caught | 5 of 5 caught | release run |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off |

Figures on the SRAM paths of both designs rest on the kit's abstract SRAM
views, which have a typical corner only, and are estimates. The drop figures
rest on the specification's SRAM power. Earlier releases, their tables and
the items that they closed are in the [release history](doc/releases.rst).

## Open items

These stay open, each with its figure and reason.

- One control mutant of the tap column (the core reset no longer clears the
  read data step of a column) survives the mutation test, and no run found a
  port that it changes. A proof did not conclude. The mutation test caught
  18 of 20 control mutants against a bar of 14 (csf top-level testbench,
  section 6).
- The DRC deck runs on 44 of the die's 216 windows, as the sign-off command
  chooses, so the wide M8 and M9 straps were checked there only.
- The block relies on the input being valid in at most one cycle of any four.
  A faster input sets `STATUS.OVERRUN` from release 1.1, but in csf the
  output is not specified until the next core reset, and `out_valid` may go
  on rising. `csf_c3` holds it low from release 1.6. The integration notes
  state the rule as a requirement on the front-end decimator.
- The mutation test of the 1.1 configuration drew no mutant on the new RTL
  lines, so the new cases were checked against deliberate faults of a model
  of the flag instead (run 16).
- The outcome of a register reset that meets a clearing `STATUS` write is
  left free by the specification, and no case checks it.
- The hand-off timing models carry no derate, and the slow and fast SPEF are
  equal, since the kit has one set of extraction rules. The integration notes
  give the derate that the top must add.
- A settings clock gate stuck open would change only power, and only the
  register clock domain line of the idle power report shows it (0.114 mW
  idle at the slow corner, against 0.324 mW without the gate). The other 142
  register port flops stay on the register clock and are clocked in the idle
  window.
- Releases 1.0 to 1.2 of the block keep the power-up weakness that release
  1.5 fixes: from 16 of the 2,048 start states of the clock and reset unit
  the register clock stops before the register port takes a clock edge in
  reset, and the handshake outputs keep their start values while both resets
  last. Their RTL and testbench are unchanged in their releases.
- In the 1.0 to 1.2 RTL the top's assertion that two full paths at one ratio
  give their outputs in the same cycle fires at the first clock edge from 43
  of 3,000 random starts (run 30). The 1.5 RTL holds it off until the first
  core reset.
- Spare flops on a root gate's leaf capture only while that branch runs, and
  the 14 on the ungated clock toggle in the idle block. The derivative's idle
  ratio at SS rose from 13.3% to 13.8% with them and the other changes, which
  leaves little margin against 15%.
- The drop limit holds only with the bumps on the analysed lattice, centred
  on the block. With the lattice moved 25 um north or south the 1.0 layout
  reads 3.11% on VDD, and the derivative at most 2.84% with its lattice moved
  by 12.5 or 25 um. The integration notes make the feed points a requirement
  on the chip.

Release 1.5 adds these.

- The handshake outputs fall asynchronously with `rst_reg_n`, 513.8 ps
  after it at SS on the ECO layout. The path is reported by
  `make port-reset-paths`, not timed against a limit (design review,
  finding R6).
- A write whose ready is high when `rst_reg_n` falls in the core cycle
  before the handshake edge is taken and takes effect, although the master
  sees no handshake. The interface states it. The derivative's 1.6 bench
  checks it (`hold_reg_reset`), and the block's bench has no case for it
  (finding R7).
- The sign-off command's mutation draw put no mutant on the new RTL lines.
  Three planted faults of the new register stand in as release faults.
- The directed case runs in the four-state simulator only and was not run on
  a netlist. In two-state runs the bench judges the power-up reset from the
  first marked register clock edge, so the stopped-clock start is judged by
  the directed case alone (testbench README, section 9).
- `port_open` is on no scan chain. A test program that takes it as unknown
  cannot observe it, its inverter, the five AND gates or the five output
  buffers behind them.
- The worst hold slack fell from +8.3 ps in 1.2 to +7.8 ps, on the path
  from `s_axi_awaddr[0]` to `u_regs.write_address[0]` in the shift mode at
  FF. That register is a sink of the register clock leaf that `port_open`
  joined, which the repair may not touch.


Release 1.6 of `csf_c3` adds these.

- The sign-off command's mutation draw put no mutant on the new RTL lines.
  Four planted faults of the hold and the 1.4 RTL stand in as release
  faults.
- The five hold runs are not in sign-off's bench, which takes at most 12
  runs. Its runs carry the hold check, and `make c3-hold-bench` runs the
  five in CI.
- The router judged the new wires against special stand-ins of the held
  wires. KLayout found two M4.S.5 markers between the end of the long net
  and a held net, a class that the sign-off deck does not judge and of which
  the 1.4 layout has 660 in the same window (design review, finding C10).
- The long net is 146 um for 110 um between its ends, since it steps under
  the north macros on M5. Its slew is 206 ps at SS against 320 ps.
- `out_i`, `out_q` and `out_set` go on changing during the hold, with values
  that are not specified.
- The project's equivalence job proves the ECO netlist only with the hold
  register renamed in its copy to the synthesis name (`EQUIV_NAMES`). Without
  that the job gives no answer.
- Release 1.4 of the derivative keeps the unspecified output after an
  overrun in its own RTL.

Release 1.7 of `csf_g11` adds these.

- The whole sign-off of all seven layouts on one clean clone
  (`make signoff SIGNOFF_ARGS=--record`) and `make views` of all seven were
  not run for this release. The six earlier configurations were last signed
  off together in run 33 (commit cc23646), and their final DEFs rebuilt
  identical after the flow's changes (runs 34 and 36).
- `ID` reads the block's value in the grade, because the released testbench
  checks it, so software cannot tell the grade from the block through the
  register port (design review, finding G7).
- The drop leaves 1.4 mV of VDD's 3% share with the bumps on the analysed
  lattice, and reads 3.43% with the lattice moved 25 um. The M8 and M9
  straps are at the kit's largest width, so the grid cannot take that back,
  and the feed points stay a requirement on the chip.
- Hold at FF is +4.7 ps, on a scan path into `held_odd`, against +7.8 ps in
  the block.
- The sign-off command's mutation draw put no mutant on the lines that the
  grade's patch changes. The two faults of the load select copies stand in
  as release faults.
- The sign-off draw on the grade has the two control survivors of the 1.5
  draw. The one on the multiply flags is proved to change no output of the
  grade's path (`make g11-check-mutant-proofs`, 6.7 s). The one on the read
  data step stays a miss, as in the block.
- The grade's runs `fill_edges` and `fill_strobe` do not run ratio 4, and a
  fill delay up to eight cycles short is masked at the ports. The testbench's
  reset task lets the block take samples after the reset while the input
  stays enabled, which the epoch does not count.
- The idle power check reads the idle window's activity file after the load
  window's, and a pin that the second file lacks keeps the first file's
  activity, so its idle annotation count is not independent of the load
  window's.

## Building and sign-off

The flow needs the machine's EDA tools (see Tools below), OpenROAD,
Verilator, KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`. It
also needs the sign-off command `signoff`, which is the project's sign-off and
is required. A layout counts as signed off only when its run gives
**SIGNOFF PASS**.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command that CI runs: model and vectors, testbenches with mutants, configurations, the derivative's checks and its 1.6 hold cases, the grade's runs and early checks, flow through placement, placed-design check, equivalence and early sign-off |
| `make place` | synthesis, floorplan, scan and placement under `build/csf/` |
| `make gds` | clock tree, routing, the post-route ECO, fill and GDS |
| `make checks` | the project's own checks |
| `make signoff` | every stage of the seven layouts from a clean checkout, the seven sign-off runs and the own checks on the seven layouts |
| `make views` | the hand-off views of the four block releases, the derivative's 1.4 and 1.6 layouts and the speed grade |

Each release layout has make targets of its own.

| Layout | Build | Own checks | Worst paths | Release run |
|---|---|---|---|---|
| 1.0 | `make gds` | `make checks` | `make worst-paths` | `signoff run signoff/csf.toml --release` |
| 1.1 | `make overrun-layout` | `make overrun-checks` | `make overrun-paths` | `signoff run signoff/csf_overrun.toml --release` |
| 1.2 | `make leakage-layout` | `make leakage-checks` | `make leakage-paths` | `signoff run signoff/csf_leakage.toml --release` |
| 1.5 | `make port-reset-layout` | `make port-reset-checks` | `make port-reset-paths` | `signoff run signoff/csf_port_reset.toml --release` |
| `csf_c3` 1.4 | `make c3-layout` | `make c3-checks` | `make c3-paths` | `signoff run signoff/csf_c3.toml --release` |
| `csf_c3` 1.6 | `make c3-hold-layout` | `make c3-hold-checks` | `make c3-hold-paths` | `signoff run signoff/csf_c3_overrun_hold.toml --release` |
| `csf_g11` 1.7 | `make g11-layout` | `make g11-checks` | `make g11-paths` | `signoff run signoff/csf_g11.toml --release` |

## Hand-off views

`make views` builds the hand-off views of each finished layout after
`make gds` and `make checks`: the database, DEF, GDS and final netlist, the
SDC of each mode, SPEF, LEF, Liberty models at three corners and the clock
report. The floorplan and flow document, section 11, says how each was made,
and the integration notes, sections 10 to 15, say what changed in each
release.

| Layout | Folder |
|---|---|
| 1.0 | `build/csf/handoff/` |
| 1.1 | `build/overrun/build/csf/handoff/` |
| 1.2 | `build/leakage/build/csf/handoff/` |
| 1.5 | `build/port_reset/build/csf/handoff/` |
| `csf_c3` 1.4 | `build/c3/leakage/build/csf/handoff/` |
| `csf_c3` 1.6 | `build/c3_hold/build/csf/handoff/` |
| `csf_g11` 1.7 | `build/g11/build/csf/handoff/` |

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, units, schedule, switching, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | outline, pins, port timing, clock entry, resets, scan, derate and power for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings on the plan and on later changes, and their fixes |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, scan, clock tree, ECO and the hand-off views |
| [doc/checks.rst](doc/checks.rst) | the project's own checks of the targets that sign-off does not measure |
| [doc/releases.rst](doc/releases.rst) | release history from 1.0 to 1.7, with the targets and closed items of each release before the current ones |
| [eco/overrun/README.rst](eco/overrun/README.rst) | the overrun flag ECO of release 1.1 |
| [eco/leakage/README.rst](eco/leakage/README.rst) | the leakage recovery of release 1.2 |
| [eco/port_reset/README.rst](eco/port_reset/README.rst) | the register port reset ECO of release 1.5 |
| [eco/c3_overrun_hold/README.rst](eco/c3_overrun_hold/README.rst) | the metal-only overrun hold ECO of `csf_c3` 1.6 |
| [derivative/c3/README.rst](derivative/c3/README.rst) | the three-column derivative `csf_c3` |
| [grade/g11/README.rst](grade/g11/README.rst) | the 1.1 GHz speed grade `csf_g11` |
| [tb/README.rst](tb/README.rst) | testbench runs and the answer to every surviving mutant |
| [runs/README.rst](runs/README.rst) | table and records of the layout and sign-off runs |

## Tools

[tools/README.rst](tools/README.rst) names the synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs.
