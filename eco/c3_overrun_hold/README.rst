Output hold after an input overrun in csf_c3
============================================

Release 1.6 of ``csf_c3`` holds ``out_valid`` low from an input overrun to
the next core reset (*Pulsatilla-CSF interface*, section 2.1). The base
layers of the 1.4 derivative are kept: the fix uses spare cells of its
islands (*Three-column derivative csf_c3*, section 9) and changes metal and
via masks up to M5 only. The block csf keeps its 1.5 behaviour.

1. Logic
--------

The RTL patch (``rtl.patch``, applied after the derivative's) adds one
register and one gate term.

=========================  ===============================================
Signal                     Next value
=========================  ===============================================
``overrun_hold``           ``~core_reset & (overrun_hold | overrun_flag)``
``u_crossfade.out_valid``  ``~core_reset & sum_valid & ~overrun_hold``
=========================  ===============================================

The hold register takes ``overrun_flag``, not the set term, so that it
needs no new tap on the input logic. It is set one cycle after the flag. A
``STATUS`` clear takes effect at the end of a cycle in which the hold
register still sees the flag, so the clear never lifts the hold, and only the
core reset clears it. The output data registers keep their enables, so
``out_i``, ``out_q`` and ``out_set`` go on taking the pipeline's outputs.

Every register of the layout holds its value inverted on QN, with D taking
the next value. In cells, with QN of the hold flop giving ``~overrun_hold``
and QN of the flag giving ``~overrun_flag``:

* hold D = AOI21(A1 = hold QN, A2 = flag QN, B = core reset);
* out_valid D = AND2(D of 1.4, hold QN), where the D of 1.4 is the NOR2 of
  ``sum_valid``'s QN and the core reset;
* a BUFx2 drives hold QN from the west zone to the AND2 in the east zone.

The patch also holds off the top's assertion on equal outputs of two full
paths until the first core reset, as release 1.5 does for the block, and the
assertion on the output latency while the hold is set.

2. Spare cells
--------------

The edit (``edit.tcl``) finds every cell by query on the 1.4 database. The
registers come from the 1.4 register record. The hold flop is the nearest
free spare flop to ``overrun_flag`` on the ungated branch of ``clk_core``,
with one on the flag's own clock leaf ranked first. The AOI21 and BUFx2 come
from the same island, and the AND2 from the island nearest ``out_valid``. A
spare is free while its inputs are on its island's tie nets and a gate's
output is open. The core reset is tapped on the net of its tree, in true
polarity, that costs least wire: its present wire and the distance from its
nearest pin to the AOI21.

The table gives the cells that the edit chose on the 1.4 layout (run 32).

=================  ============  ======  ==============  ======================
Role               Cell          Island  Master          Place (um)
=================  ============  ======  ==============  ======================
hold register      spare_w22_15  w22     SDFHx1          39.23, 63.59
hold next state    spare_w22_9   w22     AOI21x1         39.10, 63.85
hold drive east    spare_w22_13  w22     BUFx2           37.07, 63.59
out_valid gate     spare_e02_7   e02     AND2x2          146.83, 63.85
=================  ============  ======  ==============  ======================

Island w22 stands in the west zone next to ``overrun_flag`` (37.15, 61.56),
and e02 in the east zone 14.6 um from ``out_valid`` (151.31, 53.73). The
spares left afterwards are listed below. The other 30 islands keep all 19
cells, so 604 of the 608 spares remain.

======  ===================================================================
Island  Spares left
======  ===================================================================
w22     3 INVx1, 2 NAND2x1, 2 NOR2x1, AND2x2, OR2x2, OAI21x1, AO22x1,
        XNOR2x1, 1 SDFHx1 (spare_w22_14) and 3 TIELOx1 (16 of 19)
e02     3 INVx1, 2 NAND2x1, 2 NOR2x1, OR2x2, AOI21x1, OAI21x1, AO22x1,
        XNOR2x1, BUFx2, 2 SDFHx1 and 3 TIELOx1 (18 of 19)
======  ===================================================================

2.1 Hold register clock
~~~~~~~~~~~~~~~~~~~~~~~

spare_w22_15 has been clocked since 1.4 from ``clknet_leaf_38_clk_core``, the
leaf of ``overrun_flag`` itself. The 1.4 tree reaches it through buffers
alone, with no clock gate on the way.

===========================  ==================================  ============
Net                          Driver                              Place (um)
===========================  ==================================  ============
``clknet_0_clk_core``        clkbuf_0_clk_core (BUFx12f)         93.64, 43.20
``clknet_leaf_0_clk_core``   clkbuf_leaf_0_clk_core (BUFx8)      90.88, 44.01
``clknet_1_1_0_clk_core``    clkbuf_1_1_0_clk_core (BUFx4)       91.26, 44.55
``clknet_2_1__f_clk_core``   clkbuf_2_1__f_clk_core (BUFx12f)    91.21, 48.60
``clknet_leaf_10_clk_core``  clkbuf_leaf_10_clk_core (BUFx12f)   41.90, 83.16
``clknet_4_16__f_clk_core``  clkbuf_4_16__f_clk_core (BUFx4)     41.26, 68.58
``clknet_leaf_38_clk_core``  clkbuf_leaf_38_clk_core (BUFx8)     40.34, 65.07
===========================  ==================================  ============

The register therefore takes every edge of ``clk_core``: in idle, in the core
reset, and in scan capture and shift. It sees every cycle in which an
overrun can set the flag and every cycle of the core reset. The clock tree
is not changed. The flop stays on scan chain 3 at position 307, with its SI
and SE as before and QN feeding the next flop. In capture it now takes the
hold's next state instead of a tied 0.

2.2 Ties disconnected
~~~~~~~~~~~~~~~~~~~~~

Seven tie inputs leave their tie nets: A1, A2 and B of spare_w22_9 from
``spare_w22_low1``, A of spare_w22_13 and D of spare_w22_15 from
``spare_w22_low2``, and A and B of spare_e02_7 from ``spare_e02_low1``.
Each tie net keeps other loads, so no tie cell is left open.

3. Wires and layers
-------------------

Ten nets are routed again: the three new ones, the four that gain or lose a
pin (hold QN, flag QN, the core reset tap and the 1.4 D net of
``out_valid``) and the three tie nets. Every other net keeps its wires. The
trial route of run 32 laid them as the table gives.

======================  =========  =========  ========================
Net                     1.4 (um)   1.6 (um)   Layers of the new wire
======================  =========  =========  ========================
``c3_hold_east``        new        146.3      M4 111.5, M5 34.6
``c3_hold_next``        new        0.2        M3
``c3_hold_valid_d``     new        15.1       M4 4.7, M5 10.2
hold QN                 3.8        5.9        M2 to M5
flag QN (``_05865_``)   33.0       34.6       M2 to M5
core reset tap          0.1        11.0       M2 to M5
1.4 D net               0.9        13.9       M3 to M5
three tie nets          14.9       15.2       M2 to M4
======================  =========  =========  ========================

The long net runs 110 um east along the row of island w22 and e02, so it
needs a horizontal layer with free tracks over the band and the macro rows,
which M4 has and M2 lacks among the cells' connections. Its vertical steps
and the short nets' pin access use M3 and M5. The nets that are routed again
used M2 to M5 in 1.4, so those layers change in any case. The plan therefore
lets the router use M2 to M5, with pin access reaching M1 and V1, and keeps
every other layer.

==================  ===============================================
Layers              In 1.6
==================  ===============================================
M1 to M5, V1 to V4  may change (nine masks)
V0                  kept: cell contacts
V5, M6, V6, M7      kept: upper signal routing, clock trunks, grid
V7, M8, V8, M9      kept: supply straps and feeds
V9, Pad             kept
==================  ===============================================

The router lays the ten nets in a scratch design in which every other net is
special wiring that it neither moves nor routes again (``wires.py scratch``,
``route.tcl``). Their wires are then spliced into the edited DEF, and the
comparison with the 1.4 DEF (``wires.py compare``) fails the stage if any
other net or any line outside the nets changed. Sign-off's ``frozen`` check
holds the kept layers, the base layers and the clock tree.

4. Timing and power
-------------------

The setup of ``out_valid``'s D at SS must stay within the 110 ps reserve that
1.4 kept on the crossfade's valid flags. The worst path into it starts in
the core reset logic. The table gives the slack against the full period at
SS and at FF, from ``make c3-hold-paths`` on both layouts (run 32).

========================================  =========  =========  ==========
Path                                      1.4 (ps)   1.6 (ps)   change (ps)
========================================  =========  =========  ==========
setup, core reset to out_valid, SS        485.4      421.0      -64.4
setup, sum_valid to out_valid, SS         736.1      673.8      -62.3
setup, hold QN to out_valid, SS           none       578.5
setup, into the hold register, SS         none       474.5
hold, sum_valid to out_valid, FF          52.3       77.6       +25.3
hold, hold QN to out_valid, FF            none       134.8
hold, into the hold register, FF          none       41.6
========================================  =========  =========  ==========

The nets of 1.4 that were routed again serve other loads too. Through the
core reset tap the worst setup path at SS falls from 484.9 to 456.9 ps, and
through the flag's QN from 420.9 to 405.7 ps. The hold flop's QN, which
feeds the next flop's SI, gains 10.5 ps of hold at FF.

The AND2 and its wire take 64.4 ps of the 110 ps reserve. The hold register
and ``overrun_flag`` share a leaf, and the hold QN path crosses from the
west leaf to ``out_valid``'s leaf through 146 um of wire, so hold at FF has
room on every new path. The BUFx2 drives the long net's 24.9 fF with a slew
of 206 ps at SS, and sign-off's electrical check passed on the trial layout
(run 32).

The hold register's clock pin was loaded in 1.4, so the clock power does not
change. The hold register, the AOI21 and the long net switch only at an
overrun and at a core reset. The AND2 and its output switch with
``out_valid`` under load, as the 1.4 D net did, and are still in the idle
window. The idle ratio is therefore expected to stay at its 1.4 values.
Leakage does not change, since no cell changes.

5. Masks and targets
--------------------

Nine masks change: M1, V1, M2, V2, M3, V3, M4, V4 and M5. The base layers,
V0 and every mask from V5 up are those of 1.4.

The ECO's own targets, in ``signoff/csf_c3_overrun_hold.toml``, are 0 cells
added, removed, moved and resized, at most 10 nets rerouted, and the
``[frozen]`` items above. Every ``csf_c3`` target applies to the new layout.

6. Targets
----------

``make c3-hold-layout`` builds the ECO in the copy under ``build/c3_hold``
from the finished 1.4 layout. ``c3-hold-paths`` writes the report of section
4 and ``c3-hold-picture`` the picture ``doc/c3_overrun_hold.png``.
