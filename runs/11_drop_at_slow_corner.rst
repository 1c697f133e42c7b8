.. ------------------------------------------------------------------------------
.. 11_drop_at_slow_corner.rst
.. Static drop of the final layout at the slow corner
.. ------------------------------------------------------------------------------

======================================
Run 11: static drop at the slow corner
======================================

1 Purpose
=========

The sign-off command computes power, and from it the static drop, at the
typical corner (0.70 V) unless told otherwise, and run 10 passed there with
2.47% on VDD and 2.18% on VSS. A review of the late grid change asked what
the drop is at the slow corner (0.63 V), where the same SRAM power draws more
current. The power and ``ir`` checks alone were run on the layout of run 10
(commit 3367cf3) with ``corner = "SS"`` in a copy of the configuration under
``build/study_ss``. It took 7 minutes.

2 Result
========

The VDD rail is just over the limit at the slow corner::

    fail drop/VDD: 3.0179 % (at most 3), 19 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.4371 % (at most 3), 15.4 mV at clkbuf_leaf_26__09637_ (146.664, 2.16)

The table compares the two corners on the same layout.

==============  ============  ==========  ==========  ==========
Corner          Supply        Power       VDD drop    VSS drop
==============  ============  ==========  ==========  ==========
TT (run 10)     0.70 V        131.8 mW    2.47%       2.18%
SS (this run)   0.63 V        129.1 mW    3.02%       2.44%
==============  ============  ==========  ==========  ==========

3 Diagnosis
===========

The SRAM power is a fixed figure in milliwatts, so its current grows as the
supply falls, and the drop in percent with it. The currents near the worst
history stack are largest on the M8 and M9 straps (up to 4.7 mA and 4.3 mA
per segment), which carry the current sideways from the bumps about 15 um
away, against 2.3 mA on M7 and 1.6 mA in the M6 to M7 vias. Wider or denser
M8 and M9 straps are the remedy that the currents point to.

4 Open
======

Run 12 widened the M8 and M9 straps and moved the sign-off's drop analysis
to the slow corner.
