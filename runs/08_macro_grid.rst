.. ------------------------------------------------------------------------------
.. 08_macro_grid.rst
.. Denser grid over the SRAMs and the static drop
.. ------------------------------------------------------------------------------

======================================
Run 08: grid over the SRAMs
======================================

1 Purpose
=========

Sign-off read a static drop of 3.87% (VDD) and 4.24% (VSS) on the layout of
run 06, against the 3% limit, at the history stack of path 1, column 0::

    fail drop/VDD: 3.8734 % (at most 3), 27.1 mV at u_path1.g_column[0].u_column.u_mirror_ram.u_macro (54.06, 26.136)
    fail drop/VSS: 4.2366 % (at most 3), 29.7 mV at u_path1.g_column[0].u_column.u_front_ram.u_macro (54.06, 10.104)

Run 05 showed that closer bumps (35 um) and M7 straps at half pitch each
leave the drop over 3%, because the SRAMs draw 115 mW in the analysis and
each history macro takes its 4 to 5 mA through its own M5 macro straps. A
history macro carried three pairs of 0.120 um M5 straps, which reached M7
only through the core's M6 straps, 5.40 um apart. The analysis takes M5 at
0.463 ohm a square and a V5 cut at 11.8 ohm, so this path below M7 held
most of the drop.

2 Change
========

The grid below M7 over the macros was made stronger, on the layout of run 07
(commit fa2a5e5 with the changes of run 07 uncommitted):

* M5 macro straps of 0.216 um at 1.08 um, twice as dense and nearly twice as
  wide, over the M4 supply bars of every SRAM;
* M6 macro straps of 0.288 um at 2.16 um over every SRAM and its halo,
  joined to the M5 macro straps below and to the M7 straps above, with the
  M6 to M7 cut pitch of the core grid;
* M7 straps at 5.40 um instead of 10.80 um, so that each macro is crossed by
  a strap of each rail.

The bump pitch stays at 50 um, and the feed points of ``make power-feeds``
did not change, because the M9 straps did not move.

3 Result
========

The flow ran to GDS in 58 s. Global routing ended with two edges over the
adjusted capacity, both with free tracks, and the detailed route with no
violation. ``signoff run signoff/csf.toml --only ir --out build/signoff_ir``
ran on a copy of the working tree, whose layout the project's own build then
gave again figure for figure. It took 7 minutes and read::

    pass drop/VDD: 2.4654 % (at most 3), 17.3 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.1786 % (at most 3), 15.2 mV at clkbuf_leaf_26__09637_ (146.664, 2.16)

The only failing item was the pending row ``csf:ir``, under which nothing
failed any more, and the row was removed. The worst VSS point has moved from
the SRAMs to a leaf clock buffer. The table compares the analyses at the
workload's power.

===============================  ==========  ==========  ===========
Layout                           VDD drop    VSS drop    Bump pitch
===============================  ==========  ==========  ===========
Run 06, core grid                3.87%       4.24%       50 um
Run 05, closer bumps             3.33%       3.49%       35 um
Run 05, M7 straps at 5.40 um     3.06%       3.59%       50 um
Macro grid and M7 at 5.40 um     2.47%       2.18%       50 um
===============================  ==========  ==========  ===========

The flow's own figures of the routed layout are these.

=================================  ==========  ==========
Figure                             Run 07      Run 08
=================================  ==========  ==========
Setup WNS, slow                    +19.0 ps    +20.4 ps
Hold WNS, fast                     +5.7 ps     +4.6 ps
Clock buffers                      670         580
Hold buffers                       646         584
Signal wire                        \-          228,319 um
Standard-cell area                 6,682 um2   6,673 um2
=================================  ==========  ==========

4 Unchecked
===========

The macro straps and the M7 straps were changed together, so their shares
of the gain were not measured apart. The fallback bump pitch is not needed
and is not given to integration.
