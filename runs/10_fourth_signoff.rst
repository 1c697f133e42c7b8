.. ------------------------------------------------------------------------------
.. 10_fourth_signoff.rst
.. Whole sign-off and own checks on the final layout
.. ------------------------------------------------------------------------------

==========================================
Run 10: fourth whole sign-off
==========================================

1 Purpose
=========

``make signoff SIGNOFF_ARGS=--record`` was run on the layout with the leaf
clock gates (run 07), the grid over the SRAMs (run 08) and the hold repair
in the shift mode (run 09), from commit fa2a5e5 with these changes
uncommitted. The target now runs the own checks after the sign-off command.
It took 23 minutes, 15 for the sign-off command and 8 for the checks.

2 Result
========

The verdict was SIGNOFF PASS, with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults and record, whose
figures were written to ``runs/signoff.csv``). Every own check passed, so
``signoff/pending`` holds no row. The table gives the main figures of the
sign-off command.

=======================================  ============  ==========
Figure                                   Value         Limit
=======================================  ============  ==========
Setup slack (func, SS)                   +35.1 ps      0
Hold slack (func and shift, FF)          +5.5 ps       0
Hold slack (func, SS)                    +15.1 ps      0
Port skew (func, SS, clk_core)           7.4 ps        50 ps
Clock-pin slew at typical                29.9 ps       60 ps
Static drop, VDD                         2.47%         3%
Static drop, VSS                         2.18%         3%
Router violations                        0
Power at typical, workload               131.8 mW
=======================================  ============  ==========

The drop lines read::

    pass drop/VDD: 2.4653 % (at most 3), 17.3 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.1781 % (at most 3), 15.2 mV at clkbuf_leaf_26__09637_ (146.664, 2.16)

The next table gives the own checks on the same layout, against run 06.

=====================================  ==========  ==========  ==========
Figure                                 Run 06      Run 10      Limit
=====================================  ==========  ==========  ==========
Utilization at the start               53.9%       53.1%       54 +- 1
Utilization, routed                    59.4%       58.8%       70%
Skew, slow                             23.0 ps     23.0 ps     80 ps
Skew, fast                             45.9 ps     51.2 ps     80 ps
clk_core insertion, slow               282.4 ps    287.6 ps    350 ps
clk_reg insertion, slow                265.8 ps    283.5 ps    420 ps
Hold buffer area                       0.48%       0.69%       10%
SLVT cells                             10.8%       11.6%       32%
Idle over full-load power              17.6%       11.1%       15%
Scan chains failing                    0           0           0
Unknown cycles after reset             0           0           0
=====================================  ==========  ==========  ==========

The idle window drew 1.790 mW of standard-cell power (0.868 sequential,
0.800 clock tree) against 16.200 mW at full load.

3 Unchecked
===========

The SRAM paths and the SRAM power rest on typical-only abstract views and
are estimates. The DRC deck ran on the windows that the command chooses.
