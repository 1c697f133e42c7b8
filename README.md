# Pulsatilla-CSF

Pulsatilla-CSF is the blocker-adaptive channel selection filter of one receive
chain of a handset modem. It decimates 245.76 Msps complex samples in a shared
half-band cascade and filters them in two paths of four tap columns each. One
path drives the output while the other runs the next coefficient set, so that
a change of filter is a crossfade between two warm filters or, when the
decimation ratio changes, a cut at a symbol boundary. Two adjacent-band power
detectors pick the set, and the switch follows a handshake with the gain loop.
The block is one flat level, `csf`, with 24 SRAM macros and about 40,000
standard cells, built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

![Layout](doc/layout.png)

## Status

The block is signed off. The whole sign-off run (run 12, `make signoff` on
the layout of commit 6c18591) gave **SIGNOFF PASS**, and every one of the
project's own checks passed in the same run. The RTL is frozen at commit
72c33c2 (`runs/rtl_freeze.rst`); the only later RTL change adds assertions and
leaves the netlist unchanged. `signoff/pending` holds no row.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, both modes | 0 ps or more | +28.9 ps | sign-off `slack`, run 12 |
| Hold slack, SS and FF, both modes | 0 ps or more | +4.8 ps (FF), +17.4 ps (SS) | sign-off `slack`, run 12 |
| Skew over core-clock flops and SRAM internal clock points | 80 ps | 29.3 ps (SS), 48.2 ps (FF) | `make check-skew`, run 12 |
| Insertion delay, clk_core | 350 ps | 299.5 ps (SS) | `make check-insertion`, run 12 |
| Insertion delay, clk_reg | 420 ps | 295.0 ps (SS) | `make check-insertion`, run 12 |
| Hold buffers | under 10% of cell area | 0.68% (583 buffers) | `make check-hold`, run 12 |
| Idle over full-load standard-cell power | 15% | 11.0% (1.76 of 16.03 mW, typical corner) | `make check-power`, run 12 |
| SLVT cells | 32% | 11.2% | `make check-slvt`, run 12 |
| Static drop per rail, bumps every 50 um, slow corner | 3% | 2.53% VDD, 2.13% VSS | sign-off `ir`, run 12 |
| Utilization at the start | 54% | 53.9% at the first synthesis, frozen outline | run 01, `make check-utilization` |
| Cycles per output, 100 MHz setting, 64 taps | 8 | 8.0 | testbench `workload`, run 12 |
| Cycles per output, 20 MHz setting, 256 taps | 32 | 32.0 | testbench `bw20`, run 12 |
| Equal path latency, crossfade within 7 cycles of the path outputs | by architecture | met (5 cycles), asserted in `rtl/csf.sv` | testbench runs, run 12 |
| Coverage of lines and branches | 90% | 100% and 98.7% | sign-off `coverage`, run 12 |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90% | sign-off `mutants`, run 12 |
| Scan shift through all 8 chains | no failure | 0 chains fail | `make check-scan`, run 12 |
| No unknown control output after reset | none | 0 cycles | `make check-reset`, run 12 |
| Router, DRC and LVS | clean | 0 violations, pass | sign-off, run 12 |

Figures on the SRAM paths rest on the kit's abstract SRAM views, which have a
typical corner only, and are estimates. The SRAM power of the drop analysis
is the specification's estimate added to the power of those views. The
records of every run are in `runs/`, and the main figures in
`runs/signoff.csv`.

## Known weaknesses

These were found by reviews, probes and studies, and are not covered by a
check that fails.

- The idle power ratio is measured at the typical corner only. Leakage,
  which dominates the idle window, is higher at the slow corner.
- The DRC deck runs on 44 of the die's 216 windows, as the sign-off command
  chooses, so the wide M8 and M9 straps were checked there only.
- Three mutants are not caught from the ports (`tb/README.rst`): one changes
  only the cycle at which the register clock stops while both resets are
  held, and two leave a stale value that the path's output register never
  takes.
- The testbench's workload run on the gate netlist fails from an all-unknown
  start (`s_axi_bvalid` unknown at cycle 51), because the register clock's
  toggle register starts unknown in a four-state simulation. It passes from
  random and all-ones starts, as the sign-off command runs it.
- The block relies on the input being valid in at most one cycle of any
  four. A faster input corrupts the output without a flag.
- The hand-off timing models carry no derate, and the slow and fast SPEF are
  equal, since the kit has one set of extraction rules.
- The register file's registers on the register clock got no leaf clock
  gates, and the reason was not found. Idle power passes without them.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, units, schedule, switching, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | port timing, register clock phase, resets and power for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings on the plan and their fixes |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, scan and clock tree derivation |
| [doc/checks.rst](doc/checks.rst) | the project's own checks of the targets that sign-off does not measure |
| [tb/README.rst](tb/README.rst) | testbench runs |
| [runs/README.rst](runs/README.rst) | table and records of the layout and sign-off runs |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools and the step each runs |

## Building

The flow needs the machine's EDA tools (see `tools/README.rst`), OpenROAD,
Verilator, KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off and is required.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: model, vectors, testbench with mutants, flow through placement, placed-design check, equivalence, early sign-off |
| `make place` | synthesis, floorplan, scan and placement under `build/csf/` |
| `make gds` | clock tree, routing, fill and GDS |
| `make checks` | the project's own checks |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the own checks |
| `make views` | the hand-off views under `build/csf/handoff/` (GDS, DEF, netlist, SDC, SPEF, LEF, Liberty, clock report) |
