.. ------------------------------------------------------------------------------
.. 07_leaf_clock_gates.rst
.. Leaf clock gates from synthesis and the idle power
.. ------------------------------------------------------------------------------

=====================================
Run 07: leaf clock gates
=====================================

1 Purpose
=========

On the layout of run 06 ``make check-power`` read 17.6% of idle against
full-load standard-cell power, over the specification's 15%::

    FIGURE idle_power_pct 17.6 limit 15 FAIL (idle 3.349 mW, load 19.042 mW, typical corner, propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)

In the idle window the root gates of the paths, the cascade and the
crossfade are closed, so the idle power is that of the ungated branch. The
band detectors took 47% of it, the leaf buffers of the clock tree 25% and
the register port 11%. Most of these registers load only under an enable
(a new sample, a window step, a register write), yet their clock pins
toggled in every cycle.

The run started from commit f18d4bc with the outline frozen in
``flow/settings.tcl`` (168.48 x 113.40 um). ``make finish`` on that commit
with the frozen outline wrote a DEF identical to that of run 06.

2 Change
========

The root gates stay as the plan places them. Synthesis now turns the
enable of every set of at least four register bits into an ``ICGx1`` leaf
gate, with at most 16 flops behind one gate, and ties the gate's SE pin low.
The floorplan step takes the SE pin of every clock gate to ``scan_en``, so
that every flop still shifts in the shift mode. Global placement fixes only
the five root gates beside the clock root, found by instance name, and the
leaf gates are placed with their registers. The gates stay on the layout's
list of cells that repair may not use, since the tree builder buffers behind
each gate and no gate needed resizing.

Synthesis gated 3,095 register bits with 224 leaf gates. The table gives
the gated bits of each unit.

=====================  =========  ==========
Unit                   Registers  Gated bits
=====================  =========  ==========
Input registers        29         28
Cascade                1,602      868
Band detectors (2)     1,316      1,002
Crossfade              364        358
Columns (8)            4,332      576
Path control (2)       334        196
Controller             101        35
Register port          547        32
=====================  =========  ==========

The register port's gated bits are its core-clock read register. Its
registers on clk_reg got no leaf gate.

3 Result
========

The flow ran to GDS in 52 s. Routing ended clean, with no overflow and no
router violation. The own checks on the routed layout read::

    FIGURE idle_power_pct 10.8 limit 15 PASS (idle 1.743 mW, load 16.074 mW, typical corner, propagated clocks, extracted parasitics, build/csf/7_finish/csf.def)
    FIGURE scan_chains_failed 0 limit 0 PASS (8 chains, 3256 shifts at 10 ns)

``make equiv`` proved the placed netlist equal to the RTL with ``scan_en``
held at 0, each leaf gate taken as the enable of its flops. The table
compares the layout of run 06 with this one, both from the own checks and
the flow's summary, power at the typical corner.

=======================================  ==========  ==========  ========
Figure                                   Run 06      Run 07      Limit
=======================================  ==========  ==========  ========
Idle standard-cell power                 3.349 mW    1.743 mW
  sequential                             2.229 mW    0.868 mW
  clock tree                             1.021 mW    0.757 mW
Full-load standard-cell power            19.042 mW   16.074 mW
Idle over full load                      17.6%       10.8%       15%
clk_core insertion, slow                 282.4 ps    294.1 ps    350 ps
clk_reg insertion, slow                  265.8 ps    287.8 ps    420 ps
Skew, slow                               23.0 ps     24.5 ps     80 ps
Skew, fast                               45.9 ps     46.4 ps     80 ps
Clock buffers                            334         670
Hold buffers                             425         646
Hold buffer area                         0.48%       0.73%       10%
Setup WNS, slow (flow)                   +21.1 ps    +19.0 ps
Hold WNS, fast (flow)                    +6.4 ps     +5.7 ps
Standard-cell area                       6,777 um2   6,682 um2
Utilization at the start                 53.9%       53.1%       54 +- 1
=======================================  ==========  ==========  ========

The tree builder buffered behind many leaf gates, so the clock buffers
doubled, but those behind a closed gate do not switch in the idle window.
The gates replace the enable multiplexers, so the cell area fell by 95 um2
and the frozen outline is used at 53.1% at the start.

4 Unchecked
===========

The clock-pin slew at typical comes from sign-off only and was not measured
on this layout. The static drop of this layout was not analysed, because the
grid changed in run 08 before the next whole sign-off run.
