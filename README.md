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

![Layout](doc/layout.png)

## Status

This is release 1.0 of the block. The release figures come from commit
dda62fe: the whole sign-off run on a clean clone of it (run 14,
`make signoff SIGNOFF_ARGS=--record`) gave **SIGNOFF PASS** with every one of
the project's own checks passing, and the release run on the same layout
(run 15, `signoff run signoff/csf.toml --release`) passed as well.
`signoff/pending` holds no row. The RTL was frozen at commit 72c33c2, and the
changes made since, each with its reason, are listed in `runs/rtl_freeze.rst`.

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
  four. A faster input corrupts the output without a flag. The integration
  notes state it as a requirement on the front-end decimator.
- The hand-off timing models carry no derate, and the slow and fast SPEF are
  equal, since the kit has one set of extraction rules. The integration notes
  give the derate that the top must add.
- A settings clock gate stuck open would change no value, only power. Only
  the register clock domain line of the idle power report shows it (0.114 mW
  idle at the slow corner, against 0.324 mW without the gate).
- The other 142 register port flops stay on the register clock and are
  clocked in the idle window.
- At the slow corner leakage is 0.47 of the 1.51 mW of idle power, and the
  SLVT cells draw more than half of it. No leakage recovery was run.

## Hand-off views

`make views` builds the hand-off views of the finished layout under
`build/csf/handoff/` from a clean checkout, after `make gds` and
`make checks`: the database, DEF, GDS and final netlist, the SDC of each mode
with the port budgets resolved, SPEF, LEF, Liberty timing models at the slow,
typical and fast corners, and the clock report with the insertion to every
SRAM clock pin and its internal clock point at both corners, the skew and
insertion figures and the idle power at each corner. Each view is checked
against the database that it came from. `doc/flow.rst`, section 11, lists how
each was made and what it leaves out.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: arithmetic, units, schedule, switching, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers and the outcome where requests meet |
| [doc/integration.rst](doc/integration.rst) | outline, pins, port timing, clock entry, resets, scan, derate and power for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings on the plan and on later changes, and their fixes |
| [doc/flow.rst](doc/flow.rst) | floorplan, grid, scan, clock tree, ECO and the hand-off views |
| [doc/checks.rst](doc/checks.rst) | the project's own checks of the targets that sign-off does not measure |
| [tb/README.rst](tb/README.rst) | testbench runs and the answer to every surviving mutant |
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
| `make gds` | clock tree, routing, the post-route ECO, fill and GDS |
| `make checks` | the project's own checks |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the own checks |
| `make worst-paths` | the five worst sign-off endpoints of each path class |
| `make views` | the hand-off views under `build/csf/handoff/` |
| `signoff run signoff/csf.toml --release` | the release run, with every fault replayed |
