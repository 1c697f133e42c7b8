.. ------------------------------------------------------------------------------
.. flow.rst
.. Floorplan, grid, scan and clock plan of csf
.. ------------------------------------------------------------------------------

=====================================
Pulsatilla-CSF floorplan and flow
=====================================

1 Outline
=========

The block is a 3:2 rectangle whose core holds the standard cells and the 24
SRAMs of the first synthesis at 54% utilization, as the specification
(section 7) requires. The outline was computed from that netlist and is
frozen in ``core_width`` and ``core_height`` of ``flow/settings.tcl``
(168.48 x 113.40 um), so it no longer follows the netlist. The floorplan step
still writes the cell and macro areas of the present netlist, and their
utilization of the frozen core, to ``build/csf/2_floorplan/outline.txt``.

The core follows from the cell and macro areas of the LEF views::

    A = (A_cells + A_macros) / 0.54
    H = sqrt(A / 1.5), rounded to an odd multiple of 1.08 um (4 rows)
    W = A / H, rounded to a multiple of 1.08 um (20 sites)

The odd multiple puts the core's north edge on the M4 track grid, so that the
pins of the macros flush with it lie on tracks, as those of the flipped macros
on the south edge do. The table gives the figures of the first synthesis
(``COLUMNS`` = 4), from which the outline was frozen.

=============================  ==============
Quantity                       Value
=============================  ==============
Standard cells (synthesis)     5,864.0 um2
Macros (24 SRAMs)              4,443.3 um2
Core area                      19,105 um2
Core, W x H                    168.48 x 113.40 um
Utilization at the start       53.9%
Die margin around the core     1.08 um
Die, W x H                     170.64 x 115.56 um
=============================  ==============

The leaf clock gates that synthesis now adds (section 7) replace the enable
multiplexers of 3,095 register bits. The netlist of run 14 has 5,695.2 um2
of cells, which gives 53.1% of the frozen core at the start.

2 Macro clusters
================

Each tap column of each path is a cluster of its coefficient macro
(``fakeram7_256x32``, 8.36 x 42.0 um) and its stacked front and mirror history
macros (``fakeregfile_32x46``, 6.08 x 16.8 um each). The SRAM pins lie on M4
along one edge, so the macros of a cluster face that edge into a channel
between them, where the read registers and the pre-adders stand. Path 0's
clusters are flush with the north edge of the core and path 1's with the south
edge, and both rows run from column 0 in the west to column 3 in the east. The
script finds the macros by master name and by instance name
(``u_pathP.g_column[C].u_column.u_KIND_ram.u_macro``).

The south row is the north row turned by 180 degrees, so that its
coefficient macro stands west of the channel. The table gives the
orientation of each macro. No macro is rotated by 90 degrees, because the M4
pins must stay horizontal.

=====  =========================  ===================  ===========
Row    Macro                      Side of the channel  Orientation
=====  =========================  ===================  ===========
North  front over mirror history  west                 FN
North  coefficient                east                 N
South  coefficient                west                 S
South  mirror over front history  east                 FS
=====  =========================  ===================  ===========

The widths of the zones follow from the cluster width, as the table shows.
The clusters of one row abut back to back, so that no narrow channel is left
between them.

=============================  =====================================  ==========
Quantity                       Derivation                             Value
=============================  =====================================  ==========
Channel                        14 um of rows + 2 x 1.08 um halo       16.20 um
Cluster width                  6.08 + 16.20 + 8.36                    30.64 um
Macro rows                     4 x 30.64 (+ 5.40 south gap)           122.56 um
East zone                      crossfade and output registers         15.12 um
West zone                      168.48 - 15.12 - 5.40 - 122.56         25.38 um
Band between the rows          113.40 - 2 x 42.0                      29.40 um
=============================  =====================================  ==========

The west zone holds the register port, the controller, the cascade and the
detectors, and the east zone the crossfade and the output registers. The
multipliers and accumulators of a column fill its channel and the band beside
it.

3 Keep-outs and taps
====================

A gap of 5.40 um between columns 1 and 2 of the south row carries the clock
and the south pins to the clock root. It is closed to cells, as is any other
channel under 14 um beside a macro, because its rows would get no tap. The
rows are cut at these keep-outs as at the macros, with a halo of 1.08 um
beside and 0.54 um above and below each macro. ``TAPCELL_ASAP7_75t_R`` stands
at both ends of every row and every 25 um along it, and row pieces under
11.84 um are dropped.

4 Pins
======

Every port lies on the edge of its interface, as the table gives. The
horizontal edges take M5 pins and the vertical edges M4 pins, at least two
tracks apart.

=====  ==================================================  =====  ===========================
Edge   Ports                                               Layer  Span
=====  ==================================================  =====  ===========================
West   ``in_valid``, ``in_i``, ``in_q``                    M4     whole edge
East   ``out_valid``, ``out_i``, ``out_q``, ``out_set``    M4     whole edge
North  ``s_axi_*``, ``reg_clk_phase``, ``gl_*``,           M5     over the west zone
       ``sym_strobe``
South  ``clk_core``                                        M5     middle of the south gap
South  ``rst_core_n``, ``rst_reg_n``, ``test_mode``,       M5     within the south gap
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ==================================================  =====  ===========================

5 Power grid
============

The grid carries VDD and VSS from M1 to M9, with the block's supply pins on
M9. Signals route on M2 to M7, and M8 and M9 carry power alone. The table
gives each layer of the grid.

=====  ============  =====  =======  =====  =======================
Layer  Kind          Width  Spacing  Pitch  Connection
=====  ============  =====  =======  =====  =======================
M1     rails         0.018                  cell rows
M2     rails         0.018                  M1
M5     straps        0.120  0.072    5.40   M2, M6
M5     macro straps  0.216  0.072    1.08   SRAM M4 supply bars, M6
M6     straps        0.288  0.096    5.40   M7, cut pitch 0.078 um
M6     macro straps  0.288  0.096    2.16   M5 macro straps, M7
M7     straps        0.544  0.480    5.40   M8
M8     mesh          2.000  1.200    6.40   M9, cut pitch 0.114 um
M9     mesh          2.000  1.200    6.40   supply pins
=====  ============  =====  =======  =====  =======================

The macro straps cover each SRAM and its halo. They are denser than the
core's because a history macro draws 4 to 5 mA at the workload, which the
narrow M5 straps of the core pitch and single vias to M6 cannot carry within
the drop limit (section 9). Over every macro the M6 macro straps join the M5
macro straps to the M7 straps directly, and at 5.40 um the M7 straps cross
every macro with at least one strap of each rail.

The M8 and M9 straps are 2.0 um wide, the widest that the ASAP7 rules allow
on those layers, with the 1.2 um spacing that wide metal needs. They carry
the current sideways from the bumps, and at 1.6 um they left 3.02% of drop
on VDD at the slow corner (run 11), against 2.53% at 2.0 um (run 12).

The cut pitches keep the via spacing of the ASAP7 rules between M6 and M7,
in the macro grid too, and between M8 and M9. The platform gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm/um for its own drop
analysis.

6 Scan
======

After the floorplan, every flop except the four flops of the two reset
synchronizers is replaced by its SDFH twin of the same drive and threshold
voltage, under its own name. The SDFH cells have a QN output only, so every
stage of a chain inverts. After the first global placement the scan flops are
cut into eight strips of equal count from west to east. Each chain runs north
through the west half of its strip and back south through the east half, so
that both ends lie near the scan pins in the south gap. The chains differ in
length by one flop at most, and no chain ends on a flop of
``u_clock_reset``. Synthesis ties the test enable of the leaf clock gates
low, so the floorplan step takes the SE pin of every clock gate to
``scan_en``, and every flop then shifts with its gate open. ``scan_en``
reaches the SE pins through a buffer tree that the design repair builds. The
chain order is written to ``build/csf/3_scan_stitch/scan_chains.tsv`` for the
shift simulation.

7 Clock tree
============

``clk_core`` enters in the middle of the south gap. The five root gates of
``u_clock_reset`` (both paths, cascade, crossfade and the register clock) are
fixed in one row of the band just north of the gap before global placement,
so that the clock root and its gates lie within a few micrometres. They are
found by instance name, so that the leaf gates are placed with their
registers.

Synthesis adds a leaf gate (``ICGx1``) in front of every set of at least
four register bits that load under one enable, with at most 16 flops behind
one gate, which an ``ICGx1`` drives without a tree of its own. 224 leaf gates
serve 3,095 bits, mostly in the detector pipelines and windows, the cascade,
the crossfade, the controller's counters and the column registers. The
registers of the register file on clk_reg get no leaf gate from synthesis.

The tree is built below the port in one pass, which balances the gated
branches against the ungated branch of the detectors, the controller, the
port registers and the reset logic. Root and tree use ``BUFx12f``, ``BUFx8``
and ``BUFx4`` in LVT. The tree routes on M4 to M7, so its wires are estimated
with the resistance and capacitance of M5 rather than the platform's default
for clock wires, which is nearly three times too resistive.

The SRAM clock pins must be reached earlier than the flops by the macros'
internal clock latency, 70 ps for ``fakeram7_256x32`` and 40 ps for
``fakeregfile_32x46``, so that the internal clock points line up with the
flops. The tree builder takes a sink's internal latency from its timing view,
and the kit's SRAM views carry none. The layout stages therefore read
run-time copies of the two views under ``build/csf/views``, to which
``flow/sram_views.tcl`` adds that latency as clock tree path arcs on each
clock pin. The data arcs are unchanged, and sign-off reads the kit's own
views.

The table gives the clock figures of the routed block with extracted
parasitics at the slow corner, late derate included, from the finishing step
of run 14. The skew covers every core-clock flop and the internal clock point
of every SRAM.

=====================================  ==============  =======
Figure                                 Measured        Limit
=====================================  ==============  =======
clk_core insertion                     262 to 291 ps   350 ps
clk_reg insertion                      274 to 287 ps   420 ps
Skew, flops and SRAM internal points   28.6 ps         80 ps
Clock-pin slew at typical (sign-off)   30.0 ps         60 ps
Clock buffers                          617
Clock gates, root and leaf             230
=====================================  ==============  =======

The next table gives the arrival at the SRAM clock pins in the same
analysis. The history macros' ``rclk`` and ``wclk`` pins are given as a
range over both macros of the stack.

====  ======  ========================  ===============================
Path  Column  Coefficient ``clk`` (ps)  History ``rclk``, ``wclk`` (ps)
====  ======  ========================  ===============================
0     0       219.6                     244.7 to 249.3
0     1       218.5                     246.3 to 246.6
0     2       217.2                     246.7 to 250.3
0     3       217.1                     232.6 to 250.5
1     0       210.4                     247.4 to 248.1
1     1       213.7                     245.7 to 247.1
1     2       209.9                     244.7 to 245.3
1     3       218.2                     242.9 to 243.2
====  ======  ========================  ===============================

After the tree, ``::clock_tree_built`` is set to 1 and the constraints are
read again, so that the port budgets count from the mean arrival of the built
tree. ``scan_en`` and ``test_mode`` are then freed, because the scan shift
paths need hold repair too. The repair loads both corners. Setup is repaired
at SS, and hold at SS and FF, each with a margin of 5 ps. The SRAMs' single
typical view serves both corners, with the 10% derate of the constraints.
Because the SRAM pins are clocked early, their inputs mostly meet the 50 ps
hold time unaided. In run 14, 78 of the 1,302 hold buffers drive an SRAM
input, most of them added by the ECO stage against the extracted wires.

The shift mode times the functional ports against the core clock, so the
register port's inputs count from the core clock's mean arrival, about 30 ps
ahead of the register clock's flops at FF. The functional repair does not see
these paths. A stage of its own (``flow/shift_hold.tcl``) therefore reads the
shift constraints alone and repairs hold once more, with the same margin,
before routing.

After detailed routing the ECO stage (``flow/eco.tcl``) times the block on
its extracted parasitics in both modes at both corners, in a session of its
own (``flow/eco_figures.tcl``). Where slew or capacitance limits, setup below
the 5 ps margin or hold below the 5 ps margin are missed, it repairs them
with every placed cell locked, so that only new and resized cells are
legalized. The wires of every net on a changed cell are removed, and the
incremental global route and the detailed route wire them again. The stage
then extracts and times the block once more in a new session, and fails on a
router violation, an unwired net, negative slack or an electrical violation.
A block that misses nothing is kept as it is. Setup repair runs without the
changes to the clock tree that it may make for a near miss. The table gives
the figures of run 14, in which the routed block missed hold at the fast
corner in both modes.

=================================  ============  ============  ==========
Figure                             Before ECO    After ECO     Limit
=================================  ============  ============  ==========
Setup, SS, func                    +16.4 ps      +16.3 ps      0
Hold, FF, func                     -1.6 ps       +8.4 ps       0
Hold, FF, shift                    -8.3 ps       +8.4 ps       0
Hold buffers                       643           1,302
Hold buffer area                   0.73%         1.44%         10%
SLVT cells                         9.01%         8.86%         32%
Cells, without fill and taps       40,620        41,279
=================================  ============  ============  ==========

8 Routing and finishing
=======================

Signals route on M2 to M7 and clocks on M4 to M7. Global routing takes a
quarter of the tracks of M2 to M7 off its capacity, and stops on overflow,
so that congestion is judged before any detailed route. The detailed route
runs with eight threads. The finishing step fills every gap in the rows with
filler and decap cells of the row's threshold voltage, and writes the
database, the DEF and the netlist before any extraction, because extraction
drops the router's patches. The GDS is merged from the DEF and the kit's cell
layouts with KLayout (``flow/merge_gds.py``). The SRAMs have no layout and
stay empty cells, which sign-off treats as black boxes. The table gives the
results of run 14.

==========================================  =========================
Figure                                      Value
==========================================  =========================
Global route, edges over adjusted capacity  4 on M6, with free tracks
Detailed route violations                   0
Signal wire                                 224,871 um
Vias                                        375,653
Filler and decap cells                      49,520
==========================================  =========================

9 Supply feeds
==============

The block is fed through bumps over its area, a bump of each rail every
50 um in both directions. The bumps of both rails stand on one lattice of
25 um, centred on the die, VDD where both lattice indices are even and VSS
where both are odd. Each bump has a 16 um pad on the M9 straps, and every
strap of its rail under the pad takes a feed point every 4 um along the pad.
``flow/bumps.tcl`` finds the straps in the finished database and writes the
points to ``signoff/csf.power.toml``, which the sign-off configuration
includes. The table gives the present feeds.

=====  =====  ===========
Rail   Bumps  Feed points
=====  =====  ===========
VDD    9      72
VSS    8      80
=====  =====  ===========

Sign-off adds the internal power of the SRAM timing views to the
specification's SRAM power, so the SRAMs draw 115 mW instead of 28 mW, and
most of the drop lies in the grid over the history macros. With the macro
straps of section 5, M7 straps at 5.40 um and the 2.0 um M8 and M9 straps,
sign-off reads a static drop of 2.53% on VDD and 2.14% on VSS at the
workload's power at the slow corner (run 14), within the 3% limit at the
planned 50 um bump pitch. The core grid of the first layout read
3.87% and 4.24%, and neither the fallback bump pitch of 35 um (3.33% and
3.49%) nor the M7 straps at half their pitch alone (3.06% and 3.59%) brought
it under the limit, as the records in ``runs/`` give.

10 Checks
=========

``make check-floorplan`` reads the placed DEF and prints one line for each
check, as the table lists. It fails on any miss.

==============  ==================================================================
Check           Rule
==============  ==================================================================
utilization     outline at 54% of the first synthesis (or as frozen), placed
                cells and macros at 70% of the core or less
orientation     every macro N, S, FN or FS
clusters        flush with their edge, stacked history macros, channel of 14 um
                or more with the pins facing it, columns in order from west to east
keep-outs       no cell in a keep-out, every channel under 14 um closed,
                ``clk_core`` over the south gap
pins            every port on its edge
scan            eight chains, lengths within one flop, no chain ending in
                ``u_clock_reset``, every flop but the synchronizers on a chain
layers          signals on M2 to M7, no pin or signal wire above M7
==============  ==================================================================

11 Hand-off views
=================

``make views`` writes the hand-off views of the finished layout to
``build/csf/handoff``. It reads the outputs of ``build/csf/7_finish`` and
never rebuilds a stage. The database, DEF, netlist and GDS are copied first,
and every other view is made from the copied database, so that all views
belong to one layout even while the flow runs again. The layout tool writes
each timing view in a session of its own, with exactly one corner loaded and
with the kit's SRAM views, as sign-off reads them. OpenROAD then reads the
abstract, the models, the netlist, the parasitics and the constraints back,
and the target fails when a view cannot be made or fails its check.
``views.sha256`` keeps the digest of every file. The table lists the views.

=============  ==========================  ============================  ==================================
View           File                        Made by                       Checked by
=============  ==========================  ============================  ==================================
GDS            ``csf.gds``                 copy of the flow's merge      digest against the flow's file,
                                                                         not older than the DEF
Database       ``csf.odb``                 copy                          digest against the flow's file
DEF            ``csf.def``                 copy                          digest, die area against the LEF
Netlist        ``csf.v``                   copy                          links with the slow cell and SRAM
                                                                         Liberty, every cell but taps, fill
                                                                         and decap timed, ports equal to
                                                                         the LEF pins
Constraints    ``csf_func.sdc``,           ``write_sdc`` after each      read onto the netlist without a
               ``csf_shift.sdc``           mode is read onto the built   warning
                                           tree with slow parasitics
Source         ``source/csf_func.sdc``,    copy of ``flow/``             none
constraints    ``source/csf_shift.sdc``
Parasitics     ``csf_slow.spef``,          ``extract_parasitics`` with   read onto the netlist, no net with
               ``csf_fast.spef``           the kit's rules, a session    a load unannotated
                                           for each corner
Abstract       ``csf.lef``                 ``write_abstract_lef``        read with the technology LEF, size
                                                                         equal to the die, 201 signal pins,
                                                                         VDD and VSS, obstructions on M1
                                                                         to M9
Timing models  ``csf_slow.lib``,           ``write_timing_model``, a     read by OpenROAD, pins equal to
               ``csf_typical.lib``,        session for each corner       the LEF, ``clk_core`` tree path
               ``csf_fast.lib``                                          longest at slow and shortest at
                                                                         fast
Clock report   ``clock_report.txt``        skew, insertion and idle      newer than the finished DEF, nine
                                           figures of the own checks,    figures present
                                           then both corners' tables
Clock tables   ``clock_report_slow.txt``,  copy from                     newer than the finished DEF
               ``clock_report_fast.txt``   ``make check-insertion``
Idle power     ``idle_power_*.txt``, one   copy from                     newer than the finished DEF
               for each corner             ``make check-power``
=============  ==========================  ============================  ==================================

The database is in the layout tool's own format, which OpenROAD cannot read,
so other tools take the DEF. The kit's extraction rules hold a single model,
so both SPEF files carry the same parasitics, and the typical model reads the
slow file. The models are written from the functional constraints without
their ``set_driving_cell`` lines, because the model writer would count the
clock port's driver into every arc. They carry no derate either, since the
model writer leaves out the 5% of the constraints (a late derate of 1.5 gives
the same clock tree path), and the top's own derate applies to them as to any
cell. The written constraints name the reference register of each port budget
and need no helper script, while the source files source the sign-off
command's ``sdc.tcl``.

The clock reports and the idle power come from the block's own checks
(Pulsatilla-CSF own checks, sections 3 and 4), which ``make views`` does not
run. A report that is missing or older than the finished DEF stops the target,
which then names the ``make check-*`` target that writes it. The clock report
gives the insertion to every SRAM clock pin and to its internal clock point
at the slow and fast corners, the skew and insertion figures of both corners,
and the idle power at the typical, slow and fast corners.

The views leave out the following:

* The timing models carry no derate and no on-chip variation, and model the
  SRAM paths from the kit's typical-only SRAM views at every corner.
* Both SPEF files and the typical model carry the parasitics of the kit's one
  set of extraction rules.
* The GDS holds the SRAMs as empty cells, because the kit has no SRAM layout.
* The LEF has no antenna figures, since the kit has no antenna rules.
* The netlist has no power pins.

12 Functional ECO of release 1.1
================================

Release 1.1 adds the overrun flag as an ECO on the routed 1.0 database, which
make rebuilds from the released scripts. The RTL and testbench changes are
patches, applied to a copy of the checkout under ``build/overrun``, in which
the 1.0 synthesis, post-route repair, fill, GDS, checks and views run
unchanged. ``eco/overrun/edit.tcl`` adds and connects 3 flops and 20 gates,
found by query, places them in free sites with every 1.0 cell locked, joins
them to the nearest ungated clock leaves and scan chains, and routes the
changed nets incrementally. ``eco/overrun/README.rst`` gives the edits and
their placement, and the ECO record in ``runs/`` the result.

13 Leakage recovery of release 1.2
==================================

Release 1.2 moves data-path cells of the finished 1.1 layout to a higher
threshold voltage where timing allows, as an ECO that changes only cell
masters. The three flavours of every cell used have the same size, pins and
obstructions but for the implant layer, so no cell moves and no wire
changes, and no placement or routing command runs. ``eco/leakage/swap.tcl``
swaps in rounds at the slow corner, ``eco/leakage/hold.tcl`` checks hold at
the fast corner and in the shift mode, each corner in a session of its own,
and ``eco/leakage/finish.tcl`` writes the database, DEF, netlist and
parasitics, from which the GDS is merged again. ``eco/leakage/README.rst``
gives the survey, the rules and the goals, and the ECO record in ``runs/``
the result.

14 Three-column derivative
==========================

The derivative ``csf_c3`` is laid out by the same scripts as the block, with
the column count that make passes (``COLUMNS``, exported to every stage).
The scripts find the macros, clusters and channels by query, and only the
settings below depend on the count.

==================  =======================  =======================
Setting             ``COLUMNS`` = 4 (csf)    ``COLUMNS`` = 3 (csf_c3)
==================  =======================  =======================
core, W x H         168.48 x 113.40 um       152.28 x 100.44 um
south row           gap of 5.40 um after     no gap
                    column 1
clock entry         middle of the gap        middle of column 1's
                                             channel (x = 93.42 um)
root gates          three rows above the     three rows above the
                    gap                      south macros
supply feed points  ``csf.power.toml``        ``csf_c3.power.toml``
==================  =======================  =======================

The outline of the derivative was derived by the rule of section 1 from its
first synthesis: 4,909.9 um2 of cells and 3,332.4 um2 of SRAMs give
15,263 um2 of core at 54%, a height of 100.44 um and a width of 152.28 um.
With an odd column count a cluster stands at the middle of the south row, so
the clock and the south pins enter through that cluster's channel, which is
16.2 um wide and holds cells. The placement check accepts the clock pin over
the south gap or, with an odd count, over the middle channel.

The flow runs in the patched copy under ``build/c3`` (``derivative/c3/c3.mk``),
and the leakage stage of section 13 then runs in a copy of its own under
``build/c3/leakage``, with the derivative's finished layout as its start.
After the changes to the shared scripts the 1.0 layout was built again, and
its DEF and netlist were byte for byte those of before (run 22).

15 Functional ECO of release 1.5
================================

Release 1.5 adds the register ``port_open`` and five AND gates on the
register port's handshake outputs, as an ECO on the finished 1.2 layout,
fill included. The RTL and testbench patches apply after those of release
1.1 to a copy of the checkout under ``build/port_reset``, in which the 1.0
synthesis, finish, GDS, checks and views run unchanged.
``eco/port_reset/edit.tcl`` adds and connects ten cells found by query. Each
cell takes the nearest run of fill cells at least as wide as itself
(``eco/port_reset/fill.tcl``), every 1.2 cell stays locked, the register
joins the nearest register clock leaf, and the changed nets are routed
incrementally. ``eco/port_reset/repair.tcl`` then repairs only the new nets,
with every 1.2 cell and net marked untouchable, and the 1.0 finish stage
fills the sites that stay free. ``eco/port_reset/README.rst`` gives the plan,
and the ECO record in ``runs/`` the result.

16 Metal-only ECO of release 1.6 of csf_c3
==========================================

Release 1.6 of ``csf_c3`` holds ``out_valid`` low after an input overrun, as
an ECO on the spare cells of the finished 1.4 derivative layout, after its
leakage stage. No cell is added, removed, moved or resized, fill included,
and the clock tree is that of 1.4. The RTL and testbench patches apply after
those of the derivative to a copy of the checkout under ``build/c3_hold``.

``eco/c3_overrun_hold/edit.tcl`` finds the registers by the 1.4 register
record and four free spares by query, takes their inputs off the islands'
tie nets and connects them, and lists the nets whose pins changed. Those
nets are then routed among held wires. ``wires.py scratch`` writes a scratch
DEF in which every other net is special wiring, each wire, patch and via
drawn as a special shape, so that the router neither moves nor routes it
again. ``route.tcl`` routes the listed nets in it on M2 to M5, and ``wires.py
splice`` copies their wires into the edited DEF. The finish stage reads that
DEF, writes the database, netlist and parasitics, and ``wires.py compare``
fails it if any other net, or any line outside the nets, differs from the 1.4
DEF. The GDS is merged as in every other layout. ``eco/c3_overrun_hold/README.rst``
gives the plan, and the ECO record in ``runs/`` the result.

17 Speed grade csf_g11
======================

The speed grade runs the block's flow from synthesis in a patched copy under
``build/g11``, with make's parameters in place of copies of the scripts.

==================  ==========================================================
Parameter           Effect in the grade
==================  ==========================================================
``FUNC_SDC``        ``grade/g11/csf_g11_func.sdc``, which sets the core period
                    to 909 ps and reads ``flow/csf_func.sdc``; synthesis, every
                    stage, the checks and the views read it
``PIN_DEF``         ``grade/g11/pins.def``: the floorplan copies every signal
                    pin, shape and place, from the 1.5 layout, in place of the
                    pin placer, which follows the netlist
``SYNTH_DERATE``    0.05: synthesis times register paths 5% late on top of the
                    constraints' derate
``PRODUCT``         ``csf_g11``: the feed point file ``signoff/csf_g11.power.toml``
``POWER_PLUSARGS``  ``+period_ns=0.909``: the power check's workload runs at the
                    grade's clock
==================  ==========================================================

With none of them set, the flow builds the earlier layouts byte for byte
(run 34). The outline, macros, channels, grid, taps, scan, clock tree and
repairs are the block's, and no stage needed another setting at 909 ps.
``flow/bumps.tcl`` can move the bump lattice north or south
(``BUMP_SHIFT_UM``) for the drop study of ``make g11-drop-moved``, which
writes its feed points and a copy of the configuration under
``build/g11/trial``.

18 Functional ECO of release 1.8 of csf_g11
===========================================

The grade's ECO runs in the copy ``build/g11_hold``, which holds the grade's
patched sources with the ECO's patches applied after them, and takes the
grade's make parameters. The scripts of releases 1.5 and 1.6 serve it by
parameters, as the table gives.

=====================================  ===============================================
Script                                 Use in the grade's ECO
=====================================  ===============================================
``eco/g11_overrun_hold/edit.tcl``      the ECO's own edit: cells by the register
                                       records, fill taken for each cell, the hold
                                       register on ``overrun_flag``'s leaf and on a
                                       chain, the new and changed nets routed
``eco/port_reset/fill.tcl``            the nearest run of fill wide enough for a cell
``eco/port_reset/repair.tcl``          repair on the new nets alone, with
                                       ``ECO_PREFIX=g11_eco`` and
                                       ``ECO_REGISTER=overrun_hold*``
``eco/c3_overrun_hold/paths.tcl``      the path report, with ``ECO_PREFIX`` and the
                                       hold register's leaf in ``PATHS_LEAF``
``eco/c3_overrun_hold/picture.tcl``    the picture, with ``ECO_PREFIX``
=====================================  ===============================================

With the parameters unset, the scripts act as in their own releases, and the
1.5 layout rebuilt byte for byte after the change (run 38). The grade's
finish stage then fills the layout and writes the GDS in the copy. The
placement check reads the ECO's finished DEF, wires included, and the other
own checks take the grade's placed DEF for the starting utilization and the
ECO's chain table.

19 Layouts of release 1.9
=========================

From release 1.9 every product is laid out from synthesis in a patched copy
of the checkout, and no ECO script runs. The released RTL and testbench
stay as frozen, and the project's root still builds the 1.0 layout from
them. Each copy takes the released files, the patches of its earlier
releases and the two patches of release 1.9 (``eco/load_flag_detector``),
and names its pin file, as the table gives.

===========  ==================  ==========================================  =========================
Product      Copy                Patches, in order                           Pins
===========  ==================  ==========================================  =========================
csf          ``build/block``     ``eco/overrun``, ``eco/port_reset``,        ``flow/csf_pins.def``
                                 ``eco/load_flag_detector``
csf_c3       ``build/c3``        ``eco/overrun``, ``derivative/c3``,         ``flow/csf_c3_pins.def``
                                 ``eco/c3_overrun_hold``,
                                 ``eco/load_flag_detector``
csf_g11      ``build/g11``       ``eco/overrun``, ``eco/port_reset``,        ``flow/csf_pins.def``
                                 ``grade/g11``, ``eco/g11_overrun_hold``,
                                 ``eco/load_flag_detector``
===========  ==================  ==========================================  =========================

The pin placer follows the netlist, so the new netlists moved 160 of the
block's pins, in place and order, and some of the derivative's. The chip
takes the pins of the released layouts, so each copy copies its pins shape
for shape from a file that ``flow/pins.py`` writes from a finished layout
(``make pins`` and ``make c3-pins``). The block's file holds the pins that
every block layout has had since release 1.0, which the grade shares, and
the derivative's those of its 1.4 layout, rebuilt at commit f125c49. The
block and the derivative then run the leakage stage of section 13 on their
finished layouts, the block in ``build/leakage`` and the derivative in
``build/c3/leakage``.
