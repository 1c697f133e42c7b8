.. ------------------------------------------------------------------------------
.. 02_sram_clock_balance.rst
.. Early SRAM clock pins on the clock tree
.. ------------------------------------------------------------------------------

========================================
Run 02: early SRAM clock pins
========================================

1 Purpose
=========

The SRAM clock pins must be reached earlier than the flops by their internal
latency (70 ps for ``fakeram7_256x32``, 40 ps for ``fakeregfile_32x46``), so
that the skew over flops and SRAM internal clock points stays within 80 ps.
Three ways of doing this were tried on the placed database of commit 72c33c2.
All figures are arrivals at the slow corner with the late derate, from wires
estimated on the placement.

2 Trials
========

The tree was first built for the flops alone, with the 40 SRAM clock pins
taken off their nets. The flops then arrived between 237 and 257 ps, and the
root gate outputs of the paths at 112 ps.

Hanging each macro on a buffer fed from the tree net of the right arrival
failed. The only nets early enough were the root gate's output and the first
level of its tree, both some 80 um from the north row. The extra load on the
weak root gate (``ICGx2``) delayed the whole path subtree, and the SRAM pins
ended between 373 and 418 ps with slews up to 460 ps.

A trunk of its own for each path, a buffer beside the root gate that drives
one buffer beside each macro, kept the gate's load small. The long trunk
itself was too slow, as these lines of the run show::

    sram_trunk_03984             A  121.2 Y  156.6  slewA   73.9
    sram_clock_03972             A  224.3 Y  279.7  slewA  209.3
    sram_clock_03973             A  224.8 Y  288.1  slewA  210.5

The internal clock points then lay between 288 and 358 ps against flops at
238 to 268 ps, about 120 ps of skew.

The tree builder balances sinks by the internal clock latency that their
timing view gives, and the kit's SRAM views carry none. Run-time copies of
both views with clock tree path arcs of 70 and 40 ps were read instead, and
the tree was built once with every sink connected.

3 Result
========

The table compares the trials. The last row is the flow as it stands
(``flow/sram_views.tcl``), after timing repair.

=================================  ==============  ==============  ===========  =========
Trial                              Flops (ps)      SRAM points     Skew (ps)    SRAM pin
                                                   (ps)                         slew (ps)
=================================  ==============  ==============  ===========  =========
Buffers on tree nets               237 to 257      413 to 488      over 200     up to 460
Trunk per path, buffer per macro   238 to 268      288 to 358      about 120    26 to 44
Tree with SRAM latency in views    276 to 295      279 to 294      19.0         26 to 34
=================================  ==============  ==============  ===========  =========

The balanced tree costs about 35 ps of insertion, which stays well inside
the 350 ps limit of clk_core. Hold repair then inserted 425 buffers, of which
14 stand at SRAM inputs. The trunk trials were not repaired, so their hold
buffer counts are not known.
