.. ------------------------------------------------------------------------------
.. 12_wide_mesh_signoff.rst
.. Wider M8 and M9 straps and the drop at the slow corner
.. ------------------------------------------------------------------------------

==========================================
Run 12: wider mesh, whole sign-off
==========================================

1 Purpose
=========

Run 11 read 3.02% of drop on VDD at the slow corner, just over the 3% limit,
with the largest currents on the M8 and M9 straps that carry the current
sideways from the bumps. The straps were widened from 1.6 um to 2.0 um, the
widest that the ASAP7 rules allow on M8 and M9, with the 1.2 um spacing that
wide metal needs, at the same 6.40 um pitch. A trial in a separate checkout
read 2.53% (VDD) and 2.13% (VSS) at the slow corner. The sign-off
configuration now computes the drop at the slow corner.

``make signoff SIGNOFF_ARGS=--record`` then ran on commit 21a6845 with these
changes uncommitted. Every stage was rebuilt, from synthesis on.

2 Result
========

The verdict was SIGNOFF PASS, with 28 checks passed and six not applicable,
and every own check passed. The table compares the main figures with run 10.

=======================================  ============  ============  ==========
Figure                                   Run 10        Run 12        Limit
=======================================  ============  ============  ==========
Setup slack (SS)                         +35.1 ps      +28.9 ps      0
Hold slack (FF)                          +5.5 ps       +4.8 ps       0
Clock skew (sign-off)                    21.7 ps       23.6 ps
Port skew                                9.8 ps        9.4 ps
Clock-pin slew at typical                29.9 ps       30.0 ps       60 ps
Static drop, VDD                         2.47% (TT)    2.53% (SS)    3%
Static drop, VSS                         2.18% (TT)    2.13% (SS)    3%
Power, workload                          131.8 mW TT   129.0 mW SS
Skew, own check, SS and FF               23.0, 51.2    29.3, 48.2    80 ps
clk_core insertion, SS                   287.6 ps      299.5 ps      350 ps
clk_reg insertion, SS                    283.5 ps      295.0 ps      420 ps
Hold buffer area                         0.69%         0.68%         10%
SLVT cells                               11.6%         11.2%         32%
Idle over full-load power (TT)           11.1%         11.0%         15%
Router violations, DRC                   0, pass       0, pass
=======================================  ============  ============  ==========

The drop lines read::

    pass drop/VDD: 2.5257 % (at most 3), 15.9 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.1278 % (at most 3), 13.4 mV at clkbuf_leaf_26__09637_ (146.664, 2.16)

3 Unchecked
===========

The DRC deck ran on 44 of the die's 216 windows, as the command chooses, so
the wide M8 and M9 straps were checked in those windows only. The idle power
is measured at the typical corner, as the sign-off command's power analysis
is by default, and was not measured at the slow corner.
