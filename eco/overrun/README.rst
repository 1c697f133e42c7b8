.. ------------------------------------------------------------------------------
.. README.rst
.. Input overrun flag, a functional ECO on release 1.0
.. ------------------------------------------------------------------------------

==========================
Input overrun flag (ECO)
==========================

1 Change
========

Release 1.1 adds the sticky bit ``STATUS.OVERRUN`` (bit 17, RO/W1C). It is
set when two input samples are taken less than four cycles apart, cleared by
a write of 1 and by the core reset, and kept through a register reset. The
interface document (*Pulsatilla-CSF interface*, sections 2, 4.3 and 5) gives
its exact rules. Samples are taken as in release 1.0, no port is added or
moved, and every other register and output behaves as in 1.0.

The change is made on the routed 1.0 database. The 1.0 RTL, testbench,
scripts and database stay as they are, so that make rebuilds 1.0 unchanged.
This folder holds the RTL patch and the testbench patch, which make applies to
a copy under ``build/overrun/``.

2 Logic
=======

The input port register ``sample_valid`` already holds a taken sample of the
cycle before, and it is 0 after every cycle in reset. Two new flops delay it
by one and two more cycles, so that the three of them cover the three cycles
before the current one. The flag is set when ``in_valid`` is high, the core is
out of reset and any of the three is 1.

=====================  ===============================================================
Register (clk_core)    Next value
=====================  ===============================================================
``taken_history[0]``   ``sample_valid``
``taken_history[1]``   ``taken_history[0]``
``overrun_flag``       0 in core reset, else 1 on a set, else 0 on a clear, else held
=====================  ===============================================================

The history flops have no reset, since ``sample_valid`` is held at 0 through
every core reset and flushes them. The clear is decoded in the cycle in which
the write channel hands its event to the core: the write state is
``W_EVENT``, the write address is ``STATUS``, byte strobe 2 and data bit 17
are set, and ``reg_edge`` marks the last core cycle of the register clock
cycle. This is the cycle in which ``TIMEOUT`` is cleared. No register clock
flop is added. The read port returns the flag through bit 17 of the status
word, which is 0 in 1.0.

3 Netlist edits
===============

The edit script finds every object by query on the routed 1.0 database:
existing registers by instance name, and the taken sample as the net on the D
pin of ``sample_valid``. Every existing register has only an inverted output
(QN), so the gates take the inverted values. The table lists the new cells.

=====  ====================  ============================================================
Group  Cells                 Function
=====  ====================  ============================================================
core   3 SDFHx1              ``taken_history[1:0]``, ``overrun_flag``
core   2 INVx1               history inputs from the QN outputs
core   NAND3x1, AND2x2       set: taken sample and any of the three before
core   NAND2x1, AND2x2       core out of reset: ``core_request`` low and
                             ``restart_edges`` not 0
core   NOR2x1, OA21x2        flag input: core out of reset and (set, or flag and no clear)
clear  AND5x1, AND5x1,       write state ``W_EVENT`` (binary 010), write address 0x008,
       AND4x1, OR5x1,        strobe 2, data bit 17 and ``reg_edge``
       NAND3x1, NOR2x1
read   AND5x1 x 3, NOR3x1,   read state ``R_EXECUTE`` (binary 01), read address 0x008,
       AND4x1                core and register port out of reset, and the flag
read   OR2x2                 the term above, ORed into the D input of
                             ``s_axi_rdata[17]``
=====  ====================  ============================================================

The OR into ``s_axi_rdata[17]`` is exact in every state: where the new term is
1, the 1.0 logic loads a 0 into that bit, and elsewhere the term is 0.

That makes 3 flops and 20 gates. The patched RTL is synthesized too, and the
sign-off command proves the edited netlist equal to that netlist, register by
register, and to the patched RTL.

4 Placement, clock and scan
===========================

Every cell of the 1.0 database is locked, and each new cell starts at the
centre of the cells that it serves, the driver of each input and the loads of
its output. The legalizer then puts the new cells in free sites nearby, so no
1.0 cell moves. The history flops and the set gates stand beside
``sample_valid`` in the west, the clear and read decoders beside the address
registers of the register port in the north-west, the reset term beside
``core_request``, and the flag between them.

Each new flop joins the nearest leaf of the ungated clk_core tree. The leaf
buffers run in every cycle whatever the clock gates do, and the three clock
pins add about 1.5 fF to them, so the idle power changes by under 0.1 point.

The chains are stitched by placement. Each new flop goes into a chain of its
own, between the two flops of that chain nearest to it, and takes over the
scan input net and scan enable of the flop behind it. A link is taken only
where the scan output of the flop ahead of it has at least 60 ps of setup
slack in 1.0, since the new flop adds wire to that output. The chains of
1,079 and 1,080 flops then differ by up to two flops, which the specification
allows for release 1.1 (section 6.3). Joining the three short chains in the
east instead would add about 0.65 mm of scan wire across the filter columns.
The edit writes the ECO's chain table, which the scan shift check of the ECO
reads.

5 Route, repair and finish
==========================

The changed nets are routed incrementally, and the edit fails on a router
violation, an unwired net, or a new net without exactly one driver. The 1.0
post-route stage then runs unchanged on the edited database: it extracts the
block, times both modes at both corners, and repairs setup, hold and
electrical misses below the 5 ps margin with every placed cell locked. Fill
and the GDS follow as in 1.0.

6 Targets
=========

The ECO has the limits of release 1.0 and these targets of its own, fixed
from the plan above before the first run.

=================  ======  ======================================================
Figure             Target  Reason
=================  ======  ======================================================
cells_added        <= 40   23 cells of logic, and up to 17 repair buffers
cells_removed      0       nothing of 1.0 is taken out
cells_moved        0       every 1.0 cell is locked
nets_rerouted      <= 120  about 30 new nets, some 45 nets with a new pin, repairs
=================  ======  ======================================================

7 Build
=======

``make overrun-layout`` copies the released RTL and testbench to
``build/overrun``, applies ``rtl.patch`` and ``tb.patch`` there, and links the
rest of the checkout, so that the 1.0 targets and scripts run in the copy on
its own build folder. Synthesis of the patched RTL gives the register record
by which ``edit.tcl`` names the new flops and the netlist against which
sign-off proves the ECO. ``start.tcl`` writes the 1.0 routed database as the
start of the ``[frozen]`` comparison. ``make overrun-signoff`` runs the
sign-off command on ``signoff/csf_overrun.toml`` and the own checks on the
ECO layout, and ``make overrun-paths`` reports the worst paths through the
new logic. ``picture.tcl`` draws the area around the new cells.
