.. ------------------------------------------------------------------------------
.. README.rst
.. Overrun hold and ID of csf_g11, a functional ECO
.. ------------------------------------------------------------------------------

==========================================
Overrun hold and ID of csf_g11 (ECO)
==========================================

1 Change
========

Release 1.8 of the speed grade ``csf_g11`` holds ``out_valid`` low from the
third cycle after an input overrun to the next core reset, as ``csf_c3``
does from release 1.6 (*Pulsatilla-CSF interface*, section 6.1), and its
``ID`` reads 0x43534611 (interface, section 4.4). The change is made on the
finished 1.7 layout before the grade's masks are made. New cells go into
free sites, and no 1.7 cell moves or goes. The block and ``csf_c3`` keep
their releases.

make applies ``rtl.patch`` and ``tb.patch`` of this folder to a copy of the
grade's patched sources under ``build/g11_hold``, after the patches of
releases 1.1 and 1.5 and of the grade. Synthesis of the patched RTL gives the
netlist against which sign-off proves the ECO layout.

2 Logic
=======

The RTL patch adds one register and two gate terms.

==========================  ===================================================
Signal                      Next value
==========================  ===================================================
``overrun_hold``            ``~core_reset & (overrun_hold | overrun_flag)``
``u_crossfade.out_valid``   the 1.7 next value ``& ~overrun_hold``
``u_regs.s_axi_rdata[4]``   the 1.7 next value, or 1 in the read of address 0
                            in the state R_EXECUTE with both resets low
==========================  ===================================================

The hold register takes the flag, not its set term, so it is set at the end
of cycle n+1 and ``out_valid`` is low from cycle n+3, where cycle n takes
the overrun's second sample. A ``STATUS`` clear takes effect at the end of
cycle n+1 at the earliest, when the hold register already sees the flag, so
only the core reset lifts the hold. The first output that the overrun can
reach comes in cycle n+24 at the earliest (specification, section 10), 21
cycles after the hold has started. ``ID`` differs from the block's value in
bit 4 alone, which the 1.7 read data loads as 0 at that read.

Every register of the layout holds its value inverted on QN, with D taking
the next value. The core reset is ``core_request`` or no restart edge yet,
so the core runs while ``core_request`` is low and either bit of
``restart_edges`` is set. The edit (``edit.tcl``) finds every signal by the
RTL names of the 1.7 register record, and the patched record names the new
register. The table lists the 13 cells that it adds.

===========================  ==============  ==============================================
Cell                         Master (RVT)    Function
===========================  ==============  ==============================================
``overrun_hold``             SDFHx1          the hold register, on a scan chain
``g11_eco_gate_edges_any``   NAND2x1         either restart edge bit set
``g11_eco_gate_core_run``    AND2x2          ``core_running``, the core out of reset
``g11_eco_gate_hold_any``    NAND2x1         hold or flag, from their QN
``g11_eco_gate_hold_in``     AND2x2          the hold's next value
``g11_eco_gate_hold_drive``  BUFx4f          the hold's QN across the block
``g11_eco_gate_valid_gate``  AND2x2          ``out_valid``'s new next value
``g11_eco_gate_id_state``    INVx1           ``read_state[0]``
``g11_eco_gate_id_a`` to     AND5x1 (4)      read state R_EXECUTE, ``core_running``,
``g11_eco_gate_id_term``                     ``reg_reset`` low, ``read_address`` 0
``g11_eco_gate_id_merge``    OR2x2           bit 4's new next value
===========================  ==============  ==============================================

3 Placement
===========

The layout is filled. Each cell takes the nearest run of fill cells that is
at least as wide as itself (``eco/port_reset/fill.tcl``, as in release 1.5),
every 1.7 cell is locked, and the finish stage fills what stays free. The
start points follow the loads and drivers.

* The hold register and its three gates start beside ``overrun_flag`` at
  (28.2, 71.6) um, in the west, whose clock leaf it joins.
* The two core-run gates start between the flag and ``core_request`` at
  (53.1, 65.6) um.
* The ``out_valid`` gate starts beside ``out_valid`` at (167.8, 61.0) um in
  the east, so the buffer drives the hold's QN 140 um across the block and
  the flop's D net stays short.
* The six ID gates start beside ``s_axi_rdata[4]`` at (34.7, 86.4) um.

The edit of the trial (section 8) placed every cell within 1.1 um of its
start point and took out 17 fill cells.

4 Clock leaf and scan chain
===========================

The hold register joins ``clknet_leaf_43_clk_core``, the leaf of
``overrun_flag`` itself. The edit follows the leaf to the ``clk_core`` port
and stops with an error at any cell that is not a buffer or an inverter. On
the 1.7 tree the path passes buffers alone, as the table gives from the leaf
up.

===========================  ==================================  ==============
Net                          Driver                              Place (um)
===========================  ==================================  ==============
``clknet_leaf_43_clk_core``  clkbuf_leaf_43_clk_core (BUFx8)     20.20, 60.62
``clknet_4_14__f_clk_core``  clkbuf_4_14__f_clk_core (BUFx4)     20.06, 58.19
``clknet_leaf_16_clk_core``  clkbuf_leaf_16_clk_core (BUFx12f)   24.84, 63.05
``clknet_3_3__f_clk_core``   clkbuf_3_3__f_clk_core (BUFx12f)    34.56, 45.77
``clknet_2_0_0_clk_core``    clkbuf_2_0_0_clk_core (BUFx12f)     91.42, 43.60
``clknet_1_0_0_clk_core``    clkbuf_1_0_0_clk_core (BUFx8)       90.99, 44.69
``clknet_leaf_0_clk_core``   clkbuf_leaf_0_clk_core (BUFx12f)    89.69, 43.34
``clknet_0_clk_core``        clkbuf_0_clk_core (BUFx12f)         89.91, 44.15
===========================  ==================================  ==============

No clock gate lies on the way, so the register takes every edge of
``clk_core``: in idle, in the core reset and in scan capture and shift. It
sees every cycle in which an overrun can set the flag, since the flag has
the same clock, and every cycle of the core reset. The leaf gains one pin
and is routed again. No clock buffer is added, moved or resized.

The register joins the chain whose link passes nearest to it, between two
flops of that chain, and takes over the later flop's scan input and scan
enable. A link is taken only where the earlier flop's output has 60 ps of
setup slack or more in 1.7. The trial put it on chain 1 at position 738,
ahead of ``u_regs.detector_value[76]``, 1.6 um from both flops. Chain 1
grows from 1,081 to 1,082 flops. The edit writes the ECO's chain table, which the scan
check reads.

5 Timing
========

The table gives the slack of the paths that the ECO changes, against the
grade's clock of 909 ps, from ``make g11-hold-paths`` on the 1.7 layout and
on the trial layout of section 8. Setup is at SS and hold at FF, on the
layouts' extracted parasitics, with the flow's 5% derate.

================================================  ==========  ==========  ===========
Path                                              1.7 (ps)    1.8 (ps)    change (ps)
================================================  ==========  ==========  ===========
setup, into ``out_valid``, from the core reset    387.0       325.3       -61.7
setup, ``sum_valid`` to ``out_valid``             661.6       626.3       -35.3
setup, hold QN to ``out_valid``                   none        582.4
setup, into the hold register                     none        586.3
setup, ``out_valid`` to its port                  213.1       213.6       +0.5
hold, ``sum_valid`` to ``out_valid``              40.8        55.6        +14.8
hold, hold QN to ``out_valid``                    none        86.5
hold, into the hold register                      none        37.4
hold, ``out_valid`` to its port                   40.7        40.4        -0.3
hold, other sinks of the clock leaf               8.2         8.6         +0.4
================================================  ==========  ==========  ===========

The nets of 1.7 that are routed again serve other loads too. Their worst
setup at SS falls by up to 89 ps, to 75.8 ps on ``restart_edges[0]``'s QN at
the least, and their worst hold at FF is 11.4 ps or more. The ID term
starts at ``core_request`` and ``restart_edges`` on ``clk_core`` and ends at
``s_axi_rdata[4]`` on the register clock, so it has one core period, 909 ps,
and its worst path has 202.0 ps of setup. The repair stage
(``eco/port_reset/repair.tcl``) found no new net or cell below the setup
and hold margins, so it added nothing.

Two paths of the ECO cross from ``clk_core`` to the register clock and are
read from the sign-off run's endpoint tables (run 39), which the table below
gives against 1.7 (run 35): the ID term into ``s_axi_rdata[4]`` and the hold
register's QN into the scan input of ``u_regs.detector_value[76]``, the next
flop of chain 1.

==============================================  ==========  ==========
Path, sign-off                                  1.7 (ps)    1.8 (ps)
==============================================  ==========  ==========
setup into ``s_axi_rdata[4]``, SS               248.5       211.5
hold into ``s_axi_rdata[4]``, FF                62.8        59.9
hold into the SI of the next flop, FF, both     39.2        11.0
modes
==============================================  ==========  ==========

The hold of the chain link falls by 28.2 ps, since the hold register's
leaf is earlier than the register clock's leaf at that flop, and it stays
above the layout's worst hold slack of 4.7 ps. The chain
rule weighs the setup of the earlier flop only, and a later ECO should weigh
the hold across clock branches too.

6 Power
=======

The hold register sits on a leaf that runs in idle too, so its clock pin
adds about one flop's clock power to the idle window. The hold and ID
gates switch only at an overrun, a core reset or a read of ``ID``, and the
``out_valid`` gate switches with ``out_valid`` under load. The first ID
gates switch with the read address and state at every register read. The
idle ratio is
therefore expected to stay near the 1.7 figures (9.0, 11.9 and 8.8% at TT,
SS and FF), and the sign-off's own power check measures it on the ECO
layout.

7 Targets
=========

``signoff/csf_g11_overrun_hold.toml`` includes the grade's limits, feed
points and modes, so every grade target applies to the ECO layout. Its
``[frozen]`` table keeps ports, pins, pin order, outline and placement of
the finished 1.7 layout. The ECO's own targets come from the trial.

==================  =====  =====================================================
Figure              Limit  Reason
==================  =====  =====================================================
``cells_added``     13     the cells of section 2, with no repair buffer
``cells_removed``   0      no 1.7 cell goes (fill aside)
``cells_moved``     0      no 1.7 cell moves
``nets_rerouted``   41     13 new nets, 24 nets of 1.7 with a new or moved pin,
                           the clock leaf, and three neighbours that the router
                           moved in the trial (``_10894_``, ``_10923_`` and
                           ``_12242_``, two of them SRAM inputs)
==================  =====  =====================================================

The goal bounds the count of rerouted nets, and the frozen table keeps the
cells, but neither names the nets. ``make g11-hold-check-wires``, one of the
ECO's own checks, fails unless every net of the 1.7 layout outside the
edit's 38 nets and the three neighbours above keeps its entry of the DEF's
``NETS`` section, wires included (``held_wires.py``).

8 Trial and targets of make
===========================

``make g11-hold-layout`` builds the ECO from the finished 1.7 layout: the
edit, the repair on the new nets alone, and the grade's finish stage in the
copy. ``g11-hold-paths`` writes the report of section 5,
``g11-hold-picture`` the picture ``doc/g11_overrun_hold.png``,
``g11-hold-signoff`` runs sign-off and the own checks, and
``g11-hold-bench`` the testbench runs of the ECO. The trial layout of this
plan was built on the working build of the grade (run 38) to give the
figures of sections 3 to 5, ahead of the plan's review. The layout that is
signed off is built again by the same targets after the review.
