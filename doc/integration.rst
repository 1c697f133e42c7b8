.. ------------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the csf block
.. ------------------------------------------------------------------------------

================================
Pulsatilla-CSF integration notes
================================

1 Placement in the receive chain
================================

The modem carries four instances of ``csf``, one for each receive chain. Each
instance abuts the front-end decimator on its west edge and drives the OFDM
demodulator across a routing channel on its east edge. The AXI4-Lite port,
the gain-loop flags and the symbol strobe enter from the north, and the
clock, the resets and the scan ports from the south, with ``clk_core`` in the
middle of the south edge.

The table gives the outline and the pins of the abstract (``csf.lef`` of the
hand-off views). Macros and pins are placed for the orientation N. The
figures come from the layout of run 14.

==========================  =========================================================
Item                        Value
==========================  =========================================================
Die                         170.64 x 115.56 um (19,719 um2)
Core                        168.48 x 113.40 um, 1.08 um inside the die on each side
Signal layers               M2 to M7, no signal wire or pin above M7
Supply                      M8 and M9 mesh of 2.0 um straps at 6.40 um, VDD and VSS
West edge, M4               ``in_valid``, ``in_i``, ``in_q``
East edge, M4               ``out_valid``, ``out_i``, ``out_q``, ``out_set``
North edge, M5              ``s_axi_*``, ``reg_clk_phase``, ``gl_*``, ``sym_strobe``
South edge, M5              ``clk_core`` (middle), ``rst_core_n``, ``rst_reg_n``,
                            ``test_mode``, ``scan_*``
==========================  =========================================================

2 Port timing
=============

The block's budgets count from the mean clock arrival at its registers. The
table gives the delay that the block leaves to the outside, for the 1.0 GHz
core clock and the 2.0 ns register clock, at the slow corner.

====================================================  ========  =============  ======  =====
Ports                                                 Clock     Outside delay  Driver  Load
====================================================  ========  =============  ======  =====
``in_valid``, ``in_i``, ``in_q``                      clk_core  400 ps         BUFx2
``out_valid``, ``out_i``, ``out_q``, ``out_set``      clk_core  500 ps                 10 fF
``s_axi_*`` inputs                                    clk_reg   1.0 ns         BUFx2
``s_axi_*`` outputs, ``reg_clk_phase``                clk_reg   1.0 ns                 5 fF
``reg_clk_phase``                                     clk_core  500 ps                 5 fF
``gl_switch_ack``, ``gl_gain_req``, ``sym_strobe``    clk_core  550 ps         BUFx2
``gl_switch_req``, ``gl_gain_ack``                    clk_core  550 ps                 5 fF
``scan_*`` (shift mode)                               clk_core  4 ns           BUFx2   5 fF
====================================================  ========  =============  ======  =====

``rst_core_n`` and ``rst_reg_n`` are asynchronous, and ``test_mode`` is
static in each mode.

The input may carry a valid sample (``in_valid`` high) in at most one core
cycle of any four, which is the 245.76 Msps rate of the front-end decimator
at 1.0 GHz with margin. The rule is a requirement on the decimator. From
release 1.1 a faster input sets the sticky bit ``STATUS.OVERRUN`` (section 10),
but the output is still not specified from then until the next core reset.
Release 1.0 has no such flag.

3 Clock entry
=============

``clk_core`` enters at the middle of the south edge, on M5, and drives one
tree for the flops and the SRAMs. The chip's tree must deliver it as an
ideal clock at the pin. The table gives the block's own insertion, from the
pin to the clock pins of its registers, as measured by sign-off (mean) and by
the insertion check (latest) on the layout of run 14.

=================================  ===========  ===========
Figure                             Slow corner  Fast corner
=================================  ===========  ===========
Mean arrival, clk_core registers   253 ps       143 ps
Mean arrival, clk_reg registers    257 ps       146 ps
Latest arrival, clk_core flops     286.1 ps     163.0 ps
Latest arrival, clk_reg flops      283.8 ps     160.0 ps
Skew at the port registers         9.1 ps
=================================  ===========  ===========

The chip's tree should expect the mean arrival as the block's latency at
``clk_core``, because the port budgets of section 2 count from it. The
timing models of the hand-off views give the clock tree path of
``clk_core`` as 240.8 ps at the slow corner, 177.4 ps at the typical and
143.0 ps at the fast corner. The SRAM clock pins are reached earlier than the flops by the
macros' internal latency, so the block's skew against the chip's registers
is that of its port registers.

4 Register clock phase
======================

The register clock is the core clock divided by two inside the block, and its
phase after a release of both resets depends on the core edge at which the
synchronizers release. ``reg_clk_phase`` toggles at every rising edge of the
register clock, except the first two after a stop of the register clock,
at which it is held at 0. It is timed twice: within 1.0 ns against the register clock,
like the AXI outputs, and within 500 ps of output delay against the core
clock, so that it settles before the next core edge.

The AXI master must therefore sample ``reg_clk_phase`` with a core-clock
register at every core edge. The edge at which the sampled value differs from
the value sampled one core cycle earlier is the core edge that follows a
register clock edge. The master launches its AXI inputs on the core edges
that are register clock edges, which are the edges one core cycle after that
change is seen, and every second core edge from there.

5 Resets
========

Each reset may be asserted alone, asynchronously, and must be held for at
least one core cycle. A core reset takes hold at the third clk_core rising
edge after ``rst_core_n`` falls. It then stops the output, drops input
samples and returns every coefficient set to the register port. A register
reset alone leaves the filter running on its active set and clears
``CTRL.ENABLE``. The AXI port holds its ready outputs low until the block's
own reset has ended. The table gives the core cycles from the rising edge of
the reset port to the first cycle in which ``s_axi_arready`` can rise, as
simulated.

========================  =============================================
Reset released            Core cycles
========================  =============================================
``rst_reg_n`` alone       6, or 7 when the reset rises on the other
                          register clock phase
``rst_core_n`` alone      6, or 5 on the other phase
both together             10 on either phase
========================  =============================================

At power-up both resets must be asserted together for at least four core
cycles, so that the register clock and ``reg_clk_phase`` start from a known
state. Both resets held together stop the register clock, and the core then
stays in reset until the first register clock edge after the release, up to
two core cycles longer than after a core reset alone. A simulation that
starts from unknown register states and asserts the core reset alone at
power-up keeps the register port and the core unknown, because the register
clock's divider is never set. The interface document, section 5, gives the
outcome of a reset during a transfer.

6 Scan
======

In release 1.0 the block has eight scan chains of 1,079 or 1,080 flops,
8,637 flops in all, from ``scan_in[k]`` to ``scan_out[k]``. Release 1.1 adds
three flops to chains 0, 1 and 2, which then hold 1,081 flops each, 8,640 in
all. Only the four flops of the two reset
synchronizers are left out, and from release 1.5 the register
``port_open``, which has an asynchronous clear. Each scan flop has only an inverting output, so
every stage of a chain inverts. The table gives the shift mode's settings.

====================  ======================================================
Setting               Value
====================  ======================================================
``test_mode``         1, which also takes the resets directly from their
                      ports, ahead of the retiming registers
``scan_en``           1 while shifting, 0 for capture
``clk_core``          100 MHz
Scan port budgets     40% of the shift period (4 ns) on ``scan_in``,
                      ``scan_en`` and ``scan_out``
Clock gates           open, since every gate's test enable is ``scan_en``
====================  ======================================================

The order of the flops on each chain is written by the scan stitch to
``build/csf/3_scan_stitch/scan_chains.tsv``, and for release 1.1 by the ECO
to ``build/overrun/build/csf/6_edit/scan_chains.tsv``. The test program must
take the chain lengths of the release that it tests.

7 Timing models and derate
==========================

The Liberty models of the hand-off views carry no derate. The top must apply
to them the on-chip variation that the block was signed off with, a late
derate of 1.05 and an early derate of 0.95 on cell and net delays. Paths that
touch the SRAMs rest on the kit's typical-only SRAM views, for which the
block's constraints take a derate of 1.10 and 0.90 on the SRAM cells. Both
SPEF files carry the same parasitics, because the kit has one set of
extraction rules.

8 Power
=======

The block's static drop limit of 3% of each rail is its own share. The chip's
grid and bumps add their own drop on top, and the two must be budgeted
together. The block's grid ends in an M8 and M9 mesh of wide straps. The drop
analysis of sign-off fed each rail at bumps over the block, one of each rail
every 50 um in both directions on one lattice, each with a 16 um pad on the
M9 straps, and took every pad as an ideal source. On the layout of run 14 it
read the drop in the table at the slow corner.

====  =====================  ===================  =========
Rail  Bumps over the block   Drop                 Headroom
====  =====================  ===================  =========
VDD   9 (72 feed points)     2.53% (15.9 mV)      0.47%
VSS   8 (80 feed points)     2.14% (13.5 mV)      0.86%
====  =====================  ===================  =========

To keep the block within its share, the chip must land a bump of each rail
every 50 um over each instance, each with a pad of at least 16 um on the
block's M9 straps, or an equivalent feed onto those straps. The bumps must
also stand on the analysed lattice, centred on the block
(``signoff/csf.power.toml`` gives the feed points). The review of the
derivative repeated the analysis with the same solver and the 1.0 power of
each instance, and with the lattice moved 25 um north or south it read 3.11%
on VDD, above the share. The feed points are therefore part of the block's
integration requirement, not only their pitch. Any resistance
between the bump and the M9 straps counts against the headroom in the table,
about 3 mV on VDD. The SRAM power of the analysis (1.5 mW per 256x32 and
1.0 mW per 32x46, added to the power of the kit's views) is an estimate.

9 What sign-off did not check
=============================

The sign-off command passed the block (run 14), but the following was not
checked, each for the reason given.

* The DRC deck ran on 44 of the die's 216 windows, which the command draws,
  because a full run takes too long for a flat block. The SRAMs have no
  layout and are checked as their LEF pins.
* LVS traced the GDS's metal and vias to the cells' pins. ASAP7 has no LVS
  deck, so no device was extracted.
* Paths that touch the SRAMs are estimates, because the kit's SRAM views have
  a typical corner only.
* The slow and fast corners use one set of extraction rules.
* The kit has no antenna rules, so antennas were not checked.
* Activity for power came from a simulation without cell delays, so glitch
  power is left out, and the SRAM power is an estimate.

10 Release 1.1
==============

Release 1.1 adds one status bit, made as an ECO on the routed 1.0 layout.
Ports, pins, outline and every other register and output are as in 1.0. The
chip's software sees the change in ``STATUS`` alone, as the table gives. The
interface document, sections 2, 4.3 and 5, gives the exact rules.

=====  =========  ======  =====  ==========================================================
Bit    Name       Access  Reset  Use
=====  =========  ======  =====  ==========================================================
17     OVERRUN    RO/W1C  0      set when two input samples are taken less than four
                                 cycles apart. Write ``0x00020000`` (byte strobe 2) to
                                 clear it. A set in the cycle of the clear wins. The core
                                 reset clears it and the register reset keeps it.
=====  =========  ======  =====  ==========================================================

The output is not specified from an overrun until the next core reset, so a
driver that finds the bit set discards the output since it last read the bit
clear and resets the core, which also clears the bit. A clear that meets a
register reset may or may not take effect, so the driver reads ``STATUS``
again after a register reset.

The hand-off views of release 1.1 come from the ECO's layout, built by the
same ``make views``, under ``build/overrun/build/csf/handoff/``. The table
states what changed against the 1.0 views of run 14.

==========  ======================================================================
View        Change
==========  ======================================================================
LEF         the same outline, pins and pin shapes. Only the obstructions
            differ where the new cells and wires stand.
Liberty     the same pins and arcs. The setup arc of ``in_valid`` rises from 75
            to 132 ps at the slow corner and from 27 to 49 ps at the fast
            corner, since ``in_valid`` now also feeds the overrun flag. Other
            arcs move by up to 8 ps.
Netlist     23 cells added and none removed.
SDC         the same clocks, budgets and exceptions. The written SDC takes
            another flop as the reference pin of the port budgets.
SPEF, GDS   written from the ECO's layout.
==========  ======================================================================


11 Release 1.2
==============

Release 1.2 is the 1.1 block with 4,411 standard cells of the data path moved
to a higher threshold voltage, made as an ECO on the finished 1.1 layout.
Function, ports, pins, pin order, outline, placement, clock tree, scan chains
and wires are those of 1.1, and every port keeps its budget. The chip's
software sees no change. The table gives the leakage and idle power that the
top can budget, from runs 20 and 21, against release 1.1.

=======================================  ==============  ==============
Figure                                   1.1             1.2
=======================================  ==============  ==============
leakage at the workload, slow corner     3.470 mW        3.375 mW
of which the standard cells              0.376 mW        0.2815 mW
of which the 24 SRAM views               3.094 mW        3.094 mW
idle power, slow corner                  1.516 mW        1.389 mW
idle over full load, typical corner      8.8%            8.7%
idle over full load, slow corner         11.7%           10.9%
idle over full load, fast corner         8.6%            8.6%
SLVT cells                               8.9%            4.6%
=======================================  ==============  ==============

The hand-off views of release 1.2 are built by the same ``make views`` under
``build/leakage/build/csf/handoff/``. The table states what changed against
the 1.1 views.

==========  ======================================================================
View        Change
==========  ======================================================================
LEF         the same outline, pins, pin shapes and obstructions on M1 to M9.
            Only the implant layers of the swapped cells differ.
Liberty     the same pins and arcs. The clock-to-output arc of
            ``gl_switch_req`` rises by 119 ps at the slow corner (724 to
            843 ps) and by 34 ps at the fast corner, and that of
            ``gl_gain_ack`` by 25 ps and 7 ps. The setup arcs of
            ``s_axi_wvalid``, ``s_axi_awvalid`` and ``s_axi_bready`` rise by
            10 ps at the slow corner, and the hold arc of ``s_axi_bready``
            falls by 6 ps. The minimum period rises from 977 to 990 ps at the
            slow corner. Other arcs move by less than 1 ps. The model now
            gives the block's leakage (``cell_leakage_power``): 3.330 mW slow,
            3.123 mW typical and 3.112 mW fast, without activity, against
            3.406, 3.135 and 3.119 mW for the 1.1 layout (run 21).
Netlist     4,411 cells change master and none is added or removed.
SDC         unchanged.
SPEF        the same nets and capacitances, extracted again.
GDS         the swapped cells draw their own implant layers.
==========  ======================================================================

From this release the Liberty models of every layout carry the
``cell_leakage_power`` line, those of 1.0 and 1.1 included when they are
built again.

12 Derivative csf_c3
====================

The derivative ``csf_c3`` is the 1.1 block with three tap columns in each
path, laid out in an outline of its own, and with the leakage recovery of
release 1.2. Its ports, port budgets, clocks, modes, resets and scan ports
are those of the block, so it drops into the same place in the receive chain
on a smaller footprint. The table gives what differs for chip integration,
from the 1.4 layout of run 29 and its hand-off views (release 1.3, run 23,
in brackets where it differs).

==================================  ======================  ======================
Item                                csf (1.2)               csf_c3
==================================  ======================  ======================
Die                                 170.64 x 115.56 um      154.44 x 102.60 um
Core                                168.48 x 113.40 um      152.28 x 100.44 um
SRAM macros                         24                      18
Taps at 100 MHz, at 20 MHz          64, 256                 48, 192
``ID``                              0x43534601              0x43534603
Coefficient window                  columns 0 to 3          columns 0 to 2, column
                                                            3 gets SLVERR
``clk_core`` pin, from the west     middle of the south     93.42 um, in the
edge                                gap                     middle south channel
North pins                          over the west zone      over the west zone,
                                                            within 43 um
Mean clk_core arrival, SS / FF      253 / 143 ps            242 / 135 ps (242 /
                                                            139)
Mean clk_reg arrival, SS / FF       257 / 146 ps            245 / 138 ps (254 /
                                                            150)
Skew at the port registers          9.1 ps                  8.7 ps (12.4)
``clk_core`` tree path in the       240.8 / 177.4 /         225.6 / 164.5 /
models, SS / TT / FF                143.0 ps                133.4 ps (250.3 /
                                                            184.8 / 148.0)
Leakage in the models, SS / TT /    3.330 / 3.123 /         2.538 / 2.347 /
FF, no activity                     3.112 mW                2.337 mW (2.542 /
                                                            2.348 / 2.337)
Power at the workload, SS           \-                      97.2 mW, of which
                                                            86.5 mW SRAMs
Idle power, SS                      1.389 mW                1.455 mW (1.513)
Bumps, 50 um lattice per rail       9 VDD, 8 VSS            9 VDD, 8 VSS
Static drop, VDD / VSS              2.53 / 2.14%            2.49 / 1.93% (2.50 /
                                                            1.94)
==================================  ======================  ======================

The west, east and north pins keep their layers (M4 west and east, M5 north
and south), their order and their edges. The pin positions along each edge
differ, since the edges are shorter, so the top's routing to the block
follows the derivative's LEF. The bumps stand on the same lattice, centred on
the die, and six of the nine VDD bumps and four of the eight VSS bumps fall
at the die's edge with half a pad over the block.

Software reads ``ID`` to tell the products apart before it loads a set. A
set written for four columns cannot be loaded into the derivative: the
words of column 3 get SLVERR, and a 48-tap set must be designed for it.

The hand-off views are built by ``make views`` under
``build/c3/leakage/build/csf/handoff/``, with the same files as the block's:
database, DEF, GDS and netlist, SDC of each mode, SPEF, LEF, Liberty models
at the slow, typical and fast corners, and the clock report with the
insertion to each of the 18 SRAM clock pins and the idle power.

12.1 Spare islands
------------------

From release 1.4 the derivative carries 32 islands of spare cells in its base
layers for fixes in the metal layers, on the plan of the derivative's README
(Spare cells). Every island holds the same 19 RVT cells, fixed in place: 3
INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AO22x1, XNOR2x1,
BUFx2, 2 SDFHx1 and 3 TIELOx1. The cells are named ``spare_<island>_<n>``, the
tie cells ``spare_<island>_tie<g>`` and their nets ``spare_<island>_low<g>``.
Gate inputs and flop D pins are tied low, gate outputs are open, and each
spare flop is clocked from the net of its nearest flop on the ungated
``clk_core`` or directly behind a root gate, and sits in a scan chain. A fix
that needs a flop on another branch moves its clock pin in the metal layers,
which the tree's skew must then be checked for. The table gives each island's centre from the die's lower left corner,
as the floorplan writes it (``build/c3/build/csf/2_floorplan/spares.tsv``).
Half of an island stands in the row nearest its centre and half in the next
row with room.

========  =========  ========  ========
Island    Zone       x (um)    y (um)
========  =========  ========  ========
w00       west       8.44      13.63
w01       west       8.44      38.74
w02       west       8.44      63.85
w03       west       8.44      88.96
w10       west       23.17     13.63
w11       west       23.17     38.74
w12       west       23.17     63.85
w13       west       23.17     88.96
w20       west       37.89     13.63
w21       west       37.89     38.74
w22       west       37.89     63.85
w23       west       37.89     88.96
e00       east       146.35    13.63
e01       east       146.35    38.74
e02       east       146.35    63.85
e03       east       146.35    88.96
n00       channel    60.51     70.02
n01       channel    60.51     91.02
n10       channel    91.15     70.02
n11       channel    91.15     91.02
n20       channel    121.79    70.02
n21       channel    121.79    91.02
s00       channel    62.79     11.58
s01       channel    62.79     32.58
s10       channel    93.43     11.58
s11       channel    93.43     32.58
s20       channel    124.07    11.58
s21       channel    124.07    32.58
b0        band       46.33     51.30
b1        band       76.97     51.30
b2        band       107.61    51.30
b3        band       138.25    51.30
========  =========  ========  ========

13 Release 1.5
==============

Release 1.5 is the 1.2 block with the register port's five handshake outputs
held low through the register reset, made as an ECO on the finished 1.2
layout (*Register port outputs in reset (ECO)*). Ports, pins, pin order,
outline, port budgets, scan chains and the placement of every 1.2 cell are
those of 1.2. The table gives what changes for chip integration, from the
ECO layout of run 30 and its hand-off views.

=======================================  ================================================
Item                                     Change
=======================================  ================================================
Handshake outputs in reset               low from the fall of ``rst_reg_n``, asynchronously
                                         through the synchronizer, 0.51 ns after the fall
                                         at SS, to the register clock edge at which the
                                         port leaves its reset (interface, section 4.5).
                                         In 1.2 they fell at the first register clock
                                         edge in reset, or not at all from some starts.
Write taken as ``rst_reg_n`` falls       may take effect with no handshake seen by the
                                         master (interface, section 5)
First access after a reset               unchanged: first ready 6 or 7, 6 or 5 and 10
                                         core cycles after the release
Registers                                one more, ``u_clock_reset.port_open``, on the
                                         register clock, cleared by the register reset's
                                         synchronizer and on no scan chain
Scan                                     chains and lengths of 1.1; the flops off the
                                         chains are the four of the synchronizers and
                                         ``port_open``
Cells                                    10 more (a flop, a tie cell, two inverters, a
                                         buffer and five AND gates)
Leakage at the workload, SS              3.3751 mW, of which standard cells 0.28152 mW
                                         (3.375 and 0.2815 mW in 1.2)
Idle power, SS                           1.390 mW (1.389 mW in 1.2)
=======================================  ================================================

The hand-off views of release 1.5 are built by ``make views`` under
``build/port_reset/build/csf/handoff/``. Against the 1.2 views, the LEF keeps
its outline, pins and obstructions, the SDC is unchanged and the netlist has
the ten cells. In the Liberty models of run 30 the late clock-to-output arcs
of the five outputs rise by 22.6 to 41.3 ps at the slow corner
(``s_axi_arready`` from 453.9 to 487.2 ps at the first table point) and by
11.5 to 20.1 ps at the fast corner. Their early arcs move by -25.4 to +10.1
ps at the slow corner and by -12.9 to +7.3 ps at the fast corner. That of
``s_axi_arready`` falls most (425.0 to 399.6 ps at the slow corner), since
its earliest path now starts at ``port_open``. The arcs of the other outputs
move by less than 2 ps.

14 Release 1.6 of csf_c3
========================

Release 1.6 is the 1.4 derivative with ``out_valid`` held low from an input
overrun to the next core reset (interface, section 2.1), made in the metal
layers alone on the spare cells of the 1.4 layout (*Output hold after an
input overrun in csf_c3*). Every cell, the fill and the clock tree are
those of 1.4, so the base-layer masks are reused. The table gives what
changes for chip integration, from the ECO layout of run 32.

=======================================  ================================================
Item                                     Change
=======================================  ================================================
``out_valid`` after an overrun           low from the third cycle after the overrun's
                                         second sample to the next core reset; a
                                         ``STATUS`` clear or a register reset alone does
                                         not lift it. In 1.4 the output was not specified
                                         and ``out_valid`` went on rising.
``out_i``, ``out_q``, ``out_set``        unchanged: they take the pipeline's outputs,
                                         which are not specified during the hold
Recovery                                 a core reset by ``rst_core_n``; register
                                         settings, coefficient sets and the register
                                         clock are kept
Masks                                    M1, V1, M2, V2, M3, V3, M4, V4 and M5 change;
                                         the base layers, V0 and every mask from V5 up
                                         are those of 1.4
Ports, pins, outline, port budgets       unchanged
Scan                                     chains, lengths and order of 1.4; spare flop
                                         ``spare_w22_15`` (chain 3, position 307) now
                                         captures the hold's next state
Spares left for the next fix             604 of 608: island w22 has no AOI21x1, no BUFx2
                                         and one SDFHx1 left, island e02 no AND2x2; the
                                         other 30 islands are full
=======================================  ================================================

The hand-off views of release 1.6 are built by ``make views`` under
``build/c3_hold/build/csf/handoff/``. Against the 1.4 views, both built on
the working build in run 32, the LEF keeps the outline, the pins and their
shapes, lists the pins in another order and has the new wires in its M4 and
M5 obstructions. The shift-mode SDC is unchanged. The functional SDC names
another register as the reference of the port budgets, the one nearest the
tree's mean arrival on the ECO layout. In the Liberty models no arc moves by
more than 0.15 ps (``out_i[0]`` at the slow corner), and the leakage is
unchanged. Idle power at SS is 1.456 mW (1.455 mW in 1.4).

15 Speed grade csf_g11
======================

The speed grade ``csf_g11`` replaces the block on the chip at 1.1 GHz. Its
die, pins, pin shapes, pin order and port names are those of the block's
1.5 layout, which sign-off shows against the 1.5 final DEF, so the chip's
floorplan and routing to the block do not change. Its function is that of
release 1.5, cycle for cycle (specification, section 10). The table gives
what changes for chip integration, from the layout of run 34 as signed off
in run 35.

=======================================  ================================================
Item                                     Change
=======================================  ================================================
``clk_core``                             909 ps (1.1 GHz), in place of 1000 ps
Register clock                           1818 ps, half the core clock as before
Scan shift clock                         10 ns, unchanged
Latency, cycles                          unchanged: 27, 40, 61 and 66 core cycles at
                                         ratios 1, 2, 4 and 8
Latency, time                            24.5, 36.4, 55.4 and 60.0 ns
Delays outside the block                 unchanged in nanoseconds (section 2)
Power at the workload, SS                141.1 mW, 126.4 mW of it in the SRAMs at the
                                         specification's estimate (128.3 and 115.3 mW
                                         in 1.5)
Leakage, SS                              3.520 mW, 0.427 mW of it in the standard cells
                                         (3.375 and 0.282 mW in 1.5)
Static drop, analysed lattice            2.78% (17.5 mV) on VDD and 2.44% on VSS
Static drop, lattice moved 25 um         3.43% on VDD, above the 3% share
``ID``                                   the block's value
=======================================  ================================================

The slack that the grade leaves at each port group, at the slow corner for
setup and the fast corner for hold, after the outside delays of section 2,
is given below from the sign-off run's endpoint tables. Input setup of the
register port is not separated there, because a register path is the worst
at every endpoint that a ``s_axi_*`` input reaches.

====================================================  ==========  ==========
Ports                                                 Setup, SS   Hold, FF
====================================================  ==========  ==========
``in_valid``, ``in_i``, ``in_q``                      +239.1 ps   +11.0 ps
``out_valid``, ``out_i``, ``out_q``, ``out_set``      +215.9 ps   +48.8 ps
``s_axi_*`` outputs                                   +539.0 ps   +57.1 ps
``s_axi_*`` inputs                                    \-          +24.0 ps
``reg_clk_phase``                                     +210.0 ps   +60.8 ps
``gl_switch_ack``, ``gl_gain_req``, ``sym_strobe``    +128.4 ps   +9.6 ps
``gl_switch_req``, ``gl_gain_ack``                    +102.5 ps   +80.1 ps
====================================================  ==========  ==========

The drop with the bumps on the analysed lattice leaves 0.22% (1.4 mV) of
the 3% share on VDD, against 0.47% in the block, so the chip must land the
bumps on that lattice (``signoff/csf_g11.power.toml``). Moved 25 um north
or south, the lattice is the same set of sites shifted by one step, and
the drop reads 3.43% at an SRAM near the south edge
(``make g11-drop-moved``). The grid cannot take that back: the M8 and M9
straps are at the kit's largest width, 2.0 um, and fill their 6.4 um pitch
with the rule's spacing, and a wider strap stops the grid generator
(PDN-0107). The grade's views are built by ``make views`` under
``build/g11/build/csf/handoff/``.

16 Release 1.8 of csf_g11
=========================

Release 1.8 is the 1.7 grade with ``out_valid`` held low from an input
overrun to the next core reset and ``ID`` at 0x43534611 (interface,
sections 4.4 and 6.1), made as a functional ECO on the finished 1.7 layout
(*Overrun hold and ID of csf_g11 (ECO)*). Thirteen cells are added in free
sites of the fill, and no 1.7 cell moves or goes. The table gives what
changes for chip integration, from the ECO layout signed off in run 39.

=======================================  ================================================
Item                                     Change
=======================================  ================================================
``out_valid`` after an overrun           low from the third cycle after the overrun's
                                         second sample to the next core reset. A
                                         ``STATUS`` clear or a register reset alone does
                                         not lift it. In 1.7 the output was not
                                         specified and ``out_valid`` went on rising.
``out_i``, ``out_q``, ``out_set``        unchanged: they take the pipeline's outputs,
                                         which are not specified during the hold
Recovery                                 a core reset by ``rst_core_n``, which keeps the
                                         register settings, coefficient sets and the
                                         register clock
``ID``                                   0x43534611, in place of the block's 0x43534601
Cells added                              13 (one scan flop, 12 gates), 1.5 um2
Masks                                    every layer may change, since cells are added;
                                         die, pins, pin order and placement of the 1.7
                                         cells are kept
Scan                                     chain 1 takes the hold register at position
                                         738 and grows from 1,081 to 1,082 flops
Power at the workload, SS                141.1 mW, as in 1.7
Idle ratio, TT, SS and FF                9.0, 11.9 and 8.8%, as in 1.7
=======================================  ================================================

The slack at each port group, after the outside delays of section 2, is
given below from the sign-off runs' endpoint tables of 1.7 (run 35) and 1.8
(run 39), at the slow corner for setup and the fast corner for hold. The
change at ``out_*`` is the extraction's, since ``out_valid``'s register and
its port path are those of 1.7.

====================================================  ================  ================
Ports                                                 Setup, SS         Hold, FF
                                                      1.7 / 1.8 (ps)    1.7 / 1.8 (ps)
====================================================  ================  ================
``in_valid``, ``in_i``, ``in_q``                      239.1 / 238.9     11.0 / 10.1
``out_valid``, ``out_i``, ``out_q``, ``out_set``      215.9 / 216.1     48.8 / 49.7
``out_valid`` alone                                   235.4 / 235.5     56.3 / 57.2
``s_axi_*`` outputs                                   539.0 / 536.9     57.1 / 56.7
``s_axi_*`` inputs                                    \-                24.0 / 24.4
``reg_clk_phase``                                     210.0 / 210.1     60.8 / 60.5
``gl_switch_ack``, ``gl_gain_req``, ``sym_strobe``    128.4 / 128.8     9.6 / 8.4
``gl_switch_req``, ``gl_gain_ack``                    102.5 / 101.8     80.1 / 81.4
====================================================  ================  ================

Inside the block, the setup of ``out_valid``'s D input at SS falls from
395.3 to 334.4 ps with the new gate and its wire, and its hold at FF rises
from 38.3 to 53.1 ps. The hold register's D input has 592.2 ps of setup at
SS and 36.5 ps of hold at FF. The drop, the feed points and the bump lattice
are those of 1.7 (section 15). The views of release 1.8 are built by
``make views`` under ``build/g11_hold/build/csf/handoff/``.

17 Release 1.9
==============

Release 1.9 lays out csf, csf_c3 and csf_g11 again from synthesis with two
fixes. ``STATUS.HISTORY_FULL`` reads 0 from the cycle in which a set is
loaded (interface, section 4.3), and the band detectors drop every output of
the old stream at a change of ``DET_CFG.RATIO`` (specification, section
3.5), so the first window after a ratio change holds the new stream's
outputs alone and ends later than the old code did by up to two outputs. Each product keeps the ports, pins, pin order
and die of its earlier releases, and the grade still shares the block's.
The views are built by ``make leakage-views c3-views g11-views`` under
``build/leakage/build/csf/handoff/`` for csf,
``build/c3/leakage/build/csf/handoff/`` for csf_c3 and
``build/g11/build/csf/handoff/`` for csf_g11. ``make views`` also builds
those of the 1.0 layout, which the project's root still builds with
``make gds``, under ``build/csf/handoff/``.
