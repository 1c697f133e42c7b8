.. ------------------------------------------------------------------------------
.. README.rst
.. Register port outputs in reset, a functional ECO on release 1.2
.. ------------------------------------------------------------------------------

======================================
Register port outputs in reset (ECO)
======================================

1 Change
========

Release 1.5 holds the five handshake outputs of the register port
(``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``) low from the fall of ``rst_reg_n`` to the register clock
edge at which the port leaves its reset, from any start state. The interface
document gives the levels (*Pulsatilla-CSF interface*, section 4.5). Outside
the register reset every output behaves as in release 1.2, and no port,
register or port budget of the interface changes. The block's timing models
gain the delay of the AND gate on the five outputs' clock-to-output arcs.

The change is made on the finished 1.2 layout, the database of the leakage
stage. The 1.0, 1.1 and 1.2 RTL, testbench, scripts and databases stay as
they are, so that make rebuilds them unchanged. This folder holds the RTL
patch and the testbench patch, which make applies after those of release 1.1
(``eco/overrun/``) to a copy under ``build/port_reset/``.

2 Cause
=======

The register clock stops once both resets have been seen together for four
cycles (*Pulsatilla-CSF specification*, section 6.2). The three-cycle
history ``both_history`` that counts them has no reset. From a start state
in which it holds 111 and the retiming registers ``core_request`` and
``reg_request`` already hold 1, ``clock_hold`` is set at the first core edge
and the clock gate's enable ``reg_toggle`` is cleared there. The register
reset ``reg_reset`` is set one edge later, from ``reg_request``, so the
register port takes no clock edge with its reset set before the clock stops.
Its registers keep their start values until the clock restarts after the
release. The handshake outputs are register outputs (``write_ready`` for
both write readies, ``read_ready``, ``s_axi_bvalid`` and ``s_axi_rvalid``), so
each one that starts at 1 stays at 1 through the whole reset. The AXI rule
that valid outputs are low in reset, and the specification's rule that no
port accepts a transfer while the logic behind it is in reset, are then
broken.

Of the 2,048 start states of the eleven clk_core registers of the 1.2 clock
and reset unit, 16 reach the fault (*Pulsatilla-CSF design review*, section
10, finding R1). All four retiming registers hold 1 in each of them, and
``both_history`` holds 111 with any ``reg_toggle`` and ``reg_reset`` (8
states), or 111 or 011 with ``reg_toggle`` at 1 and ``reg_reset`` at 0 (8
states, in which the register clock raises one edge at core edge 1, before
the port's reset). In two-state simulations from random starts the fault was
seen in 1 of 3,000 RTL runs of release 1.3 (run 27, seed 1,173) and in every
gate-level run of the derivative's first 1.4 netlist from the sign-off
command's start state seed3 (run 28). A four-state simulation shows unknown
outputs up to core edge 3 from any start, since the register clock's divider
starts unknown.

3 Logic
=======

The fix is that of the derivative ``csf_c3`` from release 1.4 (*Three-column
derivative csf_c3*, section 1.1), so that both products behave alike. One
register is added to the clock and reset unit.

======================  ===========  =========================================
Register                Clock        Next value
======================  ===========  =========================================
``port_open``           clk_reg      0 asynchronously while the register
                                     reset's synchronizer output
                                     ``reg_sync_n`` is low, else
                                     ``~reg_reset``
======================  ===========  =========================================

Each handshake output is the port's value ANDed with ``port_open``. The
synchronizer asserts as ``rst_reg_n`` falls, so the outputs fall in the same
core cycle, whatever the register clock does, and in a four-state simulation
they are known from the fall. ``port_open`` is set again at the first
register clock edge at which ``reg_reset`` is low, the edge at which the
port's own registers leave their reset. A ready or response that the port
raises at that edge passes at once, so the first access after each reset is
taken in the same cycle as in release 1.2.

Two other forms were weighed and not taken.

* A gate of the outputs by ``reg_sync_n`` and ``reg_reset`` alone, without a
  register, would add no flop. The outputs would then change on clk_core
  edges between register clock edges, and their paths would start at
  clk_core registers far from the north pins, against budgets that the
  interface gives on the register clock.
* Holding the clock's stop until the outputs are low fails the four-state
  reset check, because the stop then depends on the port's unknown outputs
  (run 28).

The RTL patch also starts the top's assertion that two full paths at one
ratio give their outputs in the same cycle only after the first core reset.
Before it, the paths' registers and the core reset register itself hold
their power-up values, and the assertion fired at the first clock edge from
46 of 3,000 random starts in run 28. The flag that records the first core
reset is for simulation only and lies outside synthesis.

4 Cells and placement
=====================

The synthesis of the patched RTL names the new register
(``u_clock_reset.port_open``) in its register record, which the edit reads.
Every other object is found by query on the 1.2 database: the registers that
the logic reads by their RTL names in the 1.1 record, each handshake port's
output buffer as the one driver of the port's net, and the register clock
tree by the output net of the register clock gate. The 1.2 layout drives
each port through an output buffer beside the north pin, and the input net
of that buffer carries the port's value. The table lists the cells that the
ECO adds.

============================  ======================  ===============================================
Cell                          Master                  Function and place
============================  ======================  ===============================================
``u_clock_reset.port_open``   DFFASRHQNx1 (RVT)       the register, at the centre of the five gates
``port_reset_tie``            TIEHIx1                 its set input, beside it
``port_reset_next_buf``       BUFx2                   its D input from the QN of ``reg_reset``, beside it
``port_reset_open_inv``       INVx2                   ``port_open`` from its QN, beside it
``port_reset_gate_*`` (5)     AND2x2                  port value and ``port_open``, each beside its
                                                      output buffer, whose input it then drives
``port_reset_clear_inv``      INVx2                   ``reg_sync_n`` from the synchronizer's QN,
                                                      beside the synchronizer in the south
============================  ======================  ===============================================

The handshake pins lie on the north edge between x = 15.0 and 22.5 um, and
their output buffers in the top three rows below them. The synchronizer
stands beside the ``rst_reg_n`` pin in the south, at about (74.5, 3.2) um,
so the clear net crosses the block, about 165 um of wire from the south edge
to the north-west. It is driven by the new inverter and left to the repair,
which buffers it if its slew or delay misses. The register's D input takes
its own buffer so that the repair can reach it without touching the 1.2 net
of ``reg_reset``.

The layout is filled. Each new cell therefore takes over the nearest run of
adjacent fill cells that is at least as wide as itself, searched up to 12 um
across and six rows up and down from its start point. The fill around the
north pins stands in runs narrower than the gates (finding R13), so the
cells land up to a few micrometres from their start points. Every 1.2 cell
and the remaining fill are locked, and the legalizer only aligns the new
cells. The finish stage fills what stays free. No 1.2 cell is moved, removed
or swapped. The review also moved the names of the new nets apart from those
of the new cells (finding R12), which the cells' names ending in ``_inv`` and
``_buf`` give.

The picture shows the block with the new cells and nets highlighted, the
clear net running from the synchronizer in the south to the north-west
corner (``make port-reset-picture``, run 30).

.. image:: ../../doc/port_reset.png

5 Clock and scan
================

``port_open`` joins the nearest leaf of the register clock tree. In 1.2 the
tree has six leaves, and the one nearest to the pins is driven from about
(19.0, 111.5) um and has 33 sinks. One clock pin adds about 0.6 fF to it.

The register is not on a scan chain, because no scan flop of the kit has an
asynchronous clear, like the four registers of the two synchronizers. The
full-scan claim of the specification (section 6.3) therefore names it as an
exception. In shift mode ``rst_reg_n`` is held high, so the synchronizer's
output is high and ``port_open`` loads ``~reg_reset`` at each clock. The five
outputs then follow the scan data and stay known. Its clock, clear and D inputs can be set from the ports, and its
output is seen only at the five handshake outputs. A test program that takes
``port_open`` as unknown therefore cannot observe the register, its inverter,
the five AND gates or the five output buffers behind them (finding R9). The
chains of release 1.1 are unchanged.

6 Timing
========

The paths of the new logic are timed in the 1.2 constraints with no new
exception. The figures below come from a timing session on the finished 1.2
database with its parasitics, and from the cells' data sheets, before the
ECO was built.

=====================================  ==============  =================================================
Path                                   Check           Expected
=====================================  ==============  =================================================
handshake outputs, 1.2                 setup, SS       arrival 493 to 530 ps, slack 677 to 715 ps
                                                       against 1.0 ns of output delay on clk_reg
handshake outputs, 1.2                 hold, FF        slack 65.7 to 82.5 ps
AND gate and wire added                setup, SS       about 60 ps, slack above 600 ps
``port_open`` to the outputs           setup, SS       about 560 ps arrival, slack above 600 ps
``reg_reset`` to ``port_open`` D       setup, SS       clk_core to clk_reg, one core period; about
                                                       45 um of wire, slack above 400 ps
``reg_reset`` to ``port_open`` D       hold, FF        same edge, clk_reg's insertion against
                                                       clk_core's; the new buffer adds delay, and the
                                                       repair adds more if it is missed
clear to ``port_open`` RESETN          recovery, SS    clk_core to clk_reg, one core period; about
                                                       165 um of wire, slack above 400 ps
clear to ``port_open`` RESETN          removal, FF     same edge, slack above 40 ps expected
=====================================  ==============  =================================================

The clear is released at a clk_core edge at which ``reg_reset`` is still set,
so D is 0 at the release and a recovery or removal miss could not change
``port_open``. The checks are kept all the same, with no exception.

7 Route, repair and finish
==========================

The nets with a new pin are routed again incrementally, and the edit fails
on a router violation, an unwired net, or a new net without exactly one
driver. The repair stage then extracts the edited layout, marks every 1.2
cell and net untouchable, and repairs electrical, setup and hold misses
below the 5 ps margin on the new nets alone, in both modes at both corners.
A cell that it adds or resizes takes over a run of fill, as in the edit. The
repair counts an electrical miss on any pin of a new net, the new register's
included (finding R11), and its summary gives the hold of the other sinks of
the register clock leaf that the register joins, which it may not touch
(finding R14).
Fill, the GDS and the final figures follow as in release 1.0.

8 Idle ratio
============

The register clock runs while the block is idle, so the new clock pin adds
to the idle power. It is one pin among about 150 on the register clock's
leaves, and the register does not toggle while the port is idle, so the
idle ratio is expected to move by under 0.1 point against 10.9% at SS in
release 1.2 (limit 15%).

9 Targets
=========

The ECO has the limits of release 1.0 and these targets of its own, fixed
from the plan above before the first ECO layout.

=========================  ==========  ====================================================
Figure                     Target      Reason
=========================  ==========  ====================================================
cells_added                <= 16       10 cells of logic, and up to 6 repair buffers on the
                                       clear net and the D input
cells_removed              0           nothing of 1.2 is taken out
cells_moved                0           every 1.2 cell is locked
nets_rerouted              <= 40       10 new nets, 8 nets of 1.2 with a new or moved pin,
                                       up to 6 repair nets, and neighbours that the router
                                       moves to clear its rules
cell_leakage_power_mw      <= 0.28204  the 1.2 goal, 0.282 mW, and the SS leakage of the
                                       10 cells (about 18 nW) and 6 BUFx4 (about 20 nW)
leakage_power_mw           <= 3.40004  the 1.2 goal, 3.40 mW, and the same 40 nW
=========================  ==========  ====================================================

10 Build
========

``make port-reset-layout`` copies the released RTL and testbench to
``build/port_reset``, applies the patches of release 1.1 and of this folder,
and links the rest of the checkout, so that the 1.0 targets and scripts run
in the copy on its own build folder. The synthesis of the patched RTL gives
the register record and the netlist against which sign-off proves the ECO.
``edit.tcl`` makes the edit on the 1.2 database, ``repair.tcl`` the repair,
and the 1.0 finish stage runs in the copy. ``make port-reset-signoff`` runs
the sign-off command on ``signoff/csf_port_reset.toml`` and the own checks
on the ECO layout.
