# Pulsatilla-CSF

Pulsatilla-CSF is the blocker-adaptive channel selection filter of one receive
chain of a handset modem. It decimates 245.76 Msps complex samples in a shared
half-band cascade and filters them in two paths of four tap columns each. One
path drives the output while the other runs the next coefficient set, so a
change of filter is a crossfade between two warm filters or, when the
decimation ratio changes, a cut at a symbol boundary. Two adjacent-band power
detectors pick the set, and the switch follows a handshake with the gain loop.
The block is one flat level, `csf`, with 24 SRAM macros and about 36,800
standard cells from synthesis (41,279 placed, run 14), built in ASAP7 for
1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The derivative `csf_c3` has three tap columns per path (48 taps at 100 MHz,
192 at 20 MHz and below) and 18 SRAM macros, and is laid out from its own
synthesis in an outline of its own at the same targets. The speed grade
`csf_g11` is the 1.5 block laid out again in the block's die, pins and pin
order with a 909 ps core clock (1818 ps register clock). It replaces the
block on the chip.

![Layout of csf](doc/layout.png)

## Targets and results

The table gives the specification's targets against the current release of
each product. Each column names its release run, which gave **SIGNOFF PASS**
with every own check passing. Release 1.8 of `csf_g11` holds the output low
after an input overrun and reads its own `ID`, as a functional ECO on the
1.7 layout ([plan](eco/g11_overrun_hold/README.rst)).

| Target | Limit | csf 1.5, run 31 | csf_c3 1.6, run 33 | csf_g11 1.8, run 40 |
|---|---|---|---|---|
| Setup slack, SS, both modes | 0 ps or more | +14.3 ps | +14.4 ps | +26.9 ps |
| Hold slack, SS, TT and FF | 0 ps or more | +24.5, +15.0, +7.8 ps (shift) | +22.4, +14.2, +7.7 ps | +17.1, +10.3, +4.7 ps |
| Skew, SS and FF | 80 ps | 25.5 and 50.3 ps | 24.5 and 42.9 ps | 31.3 and 47.3 ps |
| Insertion, clk_core and clk_reg | 350 and 420 ps | 286.1 and 284.0 ps | 275.6 and 270.1 ps | 292.6 and 289.6 ps |
| Hold buffers, of cell area | under 10% | 1.44% | 1.49% | 0.75% |
| Idle ratio, TT, SS and FF | 15% | 8.7, 10.9, 8.6% | 11.4, 13.8, 11.3% | 9.0, 11.9, 8.8% |
| SLVT cells | 32% | 4.6% | 4.7% | 9.4% |
| Static drop per rail, SS | 3% | 2.53% VDD | 2.49%, worst rail | 2.78%, worst rail |
| Power at the workload, SS | none | 128.252 mW | 97.1741 mW | 141.1 mW |
| Cells | 78,000 (csf_c3 62,000, csf_g11 80,000) | 36,841 synthesized | 31,900 synthesized, 36,290 finished (run 29) | 39,182 synthesized, 42,817 placed |
| Utilization at the start | 54% | 53.1% (run 14) | 53.7% (run 25) | 53.9% |
| Die area, um2 | 19,719 to 19,720 (csf_c3 15,845 to 15,846) | 19,719.2 | 15,845.5 | 19,719.2 |
| Scan chains failing, of 8 | none | 0 | 0 | 0 |
| Unknown control-output cycles after reset | none | 0 | 0 | 0 |
| Gate-level runs | pass | 24 of 24 | 24 of 24 | 24 of 24 |
| Equivalence of the layout | proved | 8,647 registers, 81 outputs | every register | 8,656 registers |
| Equivalence job, finished netlist | proved | proved (run 30) | proved (run 32) | proved (run 38) |
| Cycles per output, 100 and 20 MHz | 8 and 32 | 8.0 and 32.0 | 8.0 and 32.0 | 8.0 and 32.0 |
| Coverage, lines and branches | 90% | 100% and 98.5% | 100% and 98.6% | 100% and 98.5% |
| Mutants caught, all and control | 85% and 70% | 100% and 90% | 100% and 100% | 100% and 90% |
| Release faults caught | all | 4 of 4 | 5 of 5 | 19 of 19 |
| Router, DRC and LVS | clean | 0 violations, pass | 0 violations, pass | 0 violations, pass |

Timing is at 5% OCV and insertion at SS. The idle ratio is idle over
full-load standard-cell power. Unknown cycles are counted on the RTL and
synthesized netlists, and the workload passes on the routed netlist from an
unknown start. SRAM path figures rest on the kit's typical-only abstract SRAM
views and are estimates, and the drop on the specification's SRAM power.

Earlier releases, and the targets of one release only (ECO counts, frozen
items, leakage goals, spares), are in the [release history](doc/releases.rst).

## Open items

Each item names the release under whose section the release history gives the detail.

### csf
- A tap column control mutant survives, with 18 of 20 caught against a bar of 14 (1.0).
- A settings clock gate stuck open shows only as 0.114 against 0.324 mW of idle power (1.0, run 13).
- Releases 1.0 to 1.2 keep a power-up fault from 16 of 2,048 start states (1.0, design review).
- The 1.0 to 1.2 RTL fires the top's assertion from 43 of 3,000 random starts (1.0, run 30).
- The output after an input overrun is not specified until the next core reset (1.1).
- No case checks a register reset that meets a clearing `STATUS` write (1.1).
- The handshake outputs fall 513.8 ps after `rst_reg_n`, not timed (1.5, run 30).
- The testbench has no case of a write taken as `rst_reg_n` falls (1.5).
- The power-up directed case runs on the RTL only (1.5).
- `port_open` and the gates behind it are on no scan chain (1.5).
- Hold at FF fell from +8.3 ps to +7.8 ps on a leaf that the repair may not touch (1.5, run 30).

### csf_c3
- Spare flops took the idle ratio at SS from 13.3% to 13.8% (1.4, runs 27 and 29).
- Release 1.4 keeps the unspecified output after an overrun (1.6).
- The five hold runs are not in sign-off's bench (1.6).
- The new long net has two M4.S.5 markers (660 in 1.4) and a slew of 206 ps against 320 ps (1.6, run 32).
- The data outputs change during the hold (1.6).
- The equivalence job needs `EQUIV_NAMES` to prove the ECO netlist (1.6).

### csf_g11
- Sign-off's gate-level runs do not exercise the 1.8 hold and its mutants miss its lines; the hold runs and `fill_strobe` pass on the routed netlist in own runs, and the port reset case runs on the RTL only (1.8, runs 39 and 41).
- The 1.8 scan link into `detector_value[76]` keeps 11.0 ps of hold at FF, down from 39.2 ps (1.8, run 39).
- The 1.8 fill runs pin the fill's timing to the block's cycles, which the specification does not give (1.8).
- The drop leaves 1.4 mV of VDD's share, and 3.43% with the bumps moved 25 um (1.7, run 35).
- Hold at FF is +4.7 ps, against +7.8 ps in the block (1.7, run 40).
- The block's read data step mutant survives (1.7, run 35).
- The idle annotation count is not independent of the load window's (1.7).

### Project
- The mutation draws of 1.1, 1.5, 1.6, 1.7 and 1.8 put no mutant on the new lines, so planted faults stand in.
- Five patched copies (1.1, 1.5, csf_c3 1.4 and 1.6, csf_g11 1.7) take a fault left planted in them by an interrupted run; 1.8's copy is compared before use (1.8, run 41).
- The DRC deck runs on 44 of the die's 216 windows (1.0, run 14).
- The drop needs the bumps on the analysed lattice, and 1.0 reads 3.11% with it moved 25 um (1.0).
- The timing models carry no derate, and the slow and fast SPEF are equal (1.0).

## Building and sign-off

The flow needs the tools that [tools/](tools/README.rst) lists, OpenROAD,
Verilator, KLayout, Python 3, the ASAP7 platform under `$FLOW_HOME` and the
machine's sign-off command `signoff`. A layout is signed off only when its run gives **SIGNOFF PASS**.

| Command | Result |
|---|---|
| `bash .ci/run` | CI: models, testbenches with mutants, the derivative's and grade's checks, flow through placement, equivalence and early sign-off |
| `make place` | synthesis, floorplan, scan and placement under `build/csf/` |
| `make gds` | clock tree, routing, the post-route ECO, fill and GDS |
| `make checks` | the project's own checks |
| `make signoff` | the eight layouts from a clean checkout, their sign-off and own checks |

The 1.0 layout has `make gds`, `make checks` and `make worst-paths`. Each
later layout has `make PREFIX-layout`, `PREFIX-checks` and `PREFIX-paths`, and
its release run is `signoff run signoff/CONFIG.toml --release`.

| Layout | PREFIX | CONFIG |
|---|---|---|
| csf 1.0 | | `csf` |
| csf 1.1 | `overrun` | `csf_overrun` |
| csf 1.2 | `leakage` | `csf_leakage` |
| csf 1.5 | `port-reset` | `csf_port_reset` |
| csf_c3 1.4 | `c3` | `csf_c3` |
| csf_c3 1.6 | `c3-hold` | `csf_c3_overrun_hold` |
| csf_g11 1.7 | `g11` | `csf_g11` |
| csf_g11 1.8 | `g11-hold` | `csf_g11_overrun_hold` |

## Hand-off views

`make views` builds the views of the eight layouts after `make gds` and
`make checks`: database, DEF, GDS, final netlist, SDC of each mode, SPEF, LEF,
Liberty at three corners and the clock report. Those of 1.0 are in
`build/csf/handoff/`. The floorplan and flow document, section 11, says how
each is made, and the integration notes, sections 10 to 16, give the folders
of the later layouts and what changed in each release.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/spec.rst) | function, floorplan, clocks and budgets |
| [Interface](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [Integration notes](doc/integration.rst) | pins, port timing, derate and power for the chip |
| [Design review](doc/design_review.rst) | review findings and their fixes |
| [Floorplan and flow](doc/flow.rst) | grid, scan, clock tree, ECO and views |
| [Own checks](doc/checks.rst) | targets that sign-off does not measure |
| [Release history](doc/releases.rst) | releases 1.0 to 1.8 |
| [ECOs](eco/) | releases 1.1, 1.2, 1.5, csf_c3 1.6 and csf_g11 1.8 |
| [csf_c3](derivative/c3/README.rst), [csf_g11](grade/g11/README.rst) | the derivative and the speed grade |
| [Testbench](tb/README.rst) | runs and surviving mutants |
| [Runs](runs/README.rst) | layout and sign-off runs |

Other pictures: [placed block](doc/layout_placed.png),
[1.1](doc/overrun_area.png), [1.2](doc/leakage_flavours.png),
[1.5](doc/port_reset.png), [csf_c3 1.4](doc/c3_layout.png),
[csf_c3 1.6](doc/c3_overrun_hold.png), [csf_g11 1.7](doc/g11_layout.png),
[csf_g11 1.8](doc/g11_overrun_hold.png).

## Tools

[tools/README.rst](tools/README.rst) names the synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs. The
machine's `signoff` command is needed as well, and only **SIGNOFF PASS**
counts as signed off.
