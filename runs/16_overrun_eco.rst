.. ------------------------------------------------------------------------------
.. 16_overrun_eco.rst
.. Overrun flag ECO on the routed 1.0 database
.. ------------------------------------------------------------------------------

==================================
Run 16: overrun flag ECO
==================================

1 Purpose
=========

Run 16 made the ECO of release 1.1, which adds ``STATUS.OVERRUN``, on the
routed database of release 1.0, and signed it off once from the working tree
at d9302b2, whose ECO files were then committed as b8dea2c. The 1.0 database was the one that make builds from the released
scripts, equal to that of run 14. The figures below are those of run 17,
which rebuilt the same ECO from a clean clone of the release commit and gave
the same netlist, placement and figures.

2 Netlist edits
===============

The patched RTL adds two history flops behind ``sample_valid``, the flag and
its set, clear and read terms (``eco/overrun/README.rst``). The edit script
added the cells below to the routed database, found the registers that they
read by the 1.0 register record, named the new flops by the patched one, and
put the new cells in free sites with every 1.0 cell locked.

============================  ========  ===============  ==================================
Cells                         Master    Place (um)       Role
============================  ========  ===============  ==================================
``taken_history[0]``          SDFHx1    13.50, 52.11     sample one cycle before
``taken_history[1]``          SDFHx1    14.20, 52.38     sample two cycles before
``overrun_flag``              SDFHx1    23.92, 89.37     the flag
history inputs (2)            INVx1     13.1 to 13.4,    from the QN outputs
                                        50.2 to 52.4
``recent_any``, ``set_term``  NAND3x1,  14.2 to 17.7,    a taken sample with any of the
                              AND2x2    54.0 to 60.2     three before
``edges_any``, ``core_run``   NAND2x1,  36.1 to 40.8,    core out of reset
                              AND2x2    67.8 to 76.7
clear terms (6)               AND5x1,   22.9 to 25.0,    ``W_EVENT``, address 0x008,
                              AND4x1,   98.6 to 108.5    strobe 2, bit 17, ``reg_edge``
                              OR5x1,
                              NAND3x1,
                              NOR2x1
``flag_keep``, ``flag_in``    NOR2x1,   24.9 to 27.5,    next value of the flag
                              OA21x2    78.3 to 88.8
read terms (6)                AND5x1,   22.9 to 25.0,    ``R_EXECUTE``, address 0x008,
                              NOR3x1,   98.0 to 108.8    resets, flag, ORed into the D
                              AND4x1,                    input of ``s_axi_rdata[17]``
                              OR2x2
============================  ========  ===============  ==================================

The legalizer moved the new cells by 6.3 um at most from their starting
points, and no 1.0 cell. The history flops joined the clock leaf of
``sample_valid`` (``clknet_leaf_17_clk_core``) and the flag the nearest other
ungated leaf. The chain stitch put them into chains 0, 1 and 2, at links 2.2,
1.7 and 23.6 um long in sum, each behind a flop whose scan output had more
than 60 ps of setup slack in 1.0.

The picture shows the area of the new cells in the finished layout, with the
new cells and their nets highlighted (``make overrun-picture``). The history
flops are at the bottom left, beside ``sample_valid``, and the decoders at the
top, beside the address registers of the register port.

.. image:: ../doc/overrun_area.png

3 A first edit that failed
==========================

The first edit put each new flop into one of the three shortest chains, 5 to
7, at the link nearest to it, to keep the chains within one flop of each
other. Those chains run in the east, so the links were 89 to 127 um long, and
one new flop took the scan output of ``u_regs.detector_value[119]``, which
starts the worst path of 1.0 (16 ps of flow slack). After the edit the flow
read setup at the slow corner as -8.4 ps on that path::

    Startpoint: u_regs.detector_value[119]$_DFFE_PP_ (clk_reg)
    Endpoint: u_detector_lower.level[1]$_SDFFE_PP0P_ (clk_core)
         2    3.6   57.4   85.7  372.2 ^ u_regs.detector_value[119]$_DFFE_PP_/QN
                                  -6.3   slack (VIOLATED)

The post-route repair then changed 83 cells to recover it. The edit now puts
each flop into the chain that passes nearest to it, takes a link only where
the scan output ahead of it has 60 ps of setup slack in 1.0, and lets the
chains differ by two flops, which the specification states. With that, the
edited database met every target of the flow, and the repair stage found
nothing to repair.

4 Result
========

The sign-off run of ``signoff/csf_overrun.toml`` gave SIGNOFF PASS (run 17),
and every own check passed on the ECO's layout. The table compares the main
figures with release 1.0 (run 14).

=======================================  ============  ============  ==========
Figure                                   1.0, run 14   1.1, run 17   Target
=======================================  ============  ============  ==========
Cells added, removed, resized, moved     \-            23, 0, 0, 0   <= 40, 0,
                                                                     \-, 0
Nets routed again                        \-            74            <= 120
Setup slack (SS, both modes)             +27.2 ps      +27.2 ps      0
Hold slack (FF, both modes)              +8.3 ps       +8.3 ps       0
Clock skew, port skew (sign-off)         18.8, 9.1 ps  18.8, 9.1 ps
Static drop, VDD (SS)                    2.53%         2.53%         3%
Power, workload (SS)                     128.5 mW      128.5 mW
Skew, own check, SS and FF               25.5, 50.3    25.5, 50.3    80 ps
clk_core and clk_reg insertion, SS       286.1, 283.8  286.1, 284.0  350, 420
Hold buffer area                         1.44%         1.44%         10%
SLVT cells                               8.9%          8.9%          32%
Idle over full-load power, TT, SS, FF    8.8, 11.7,    8.8, 11.7,    15%
                                         8.6%          8.6%
Idle power, SS                           1.512 mW      1.516 mW
Scan chains, lengths                     1,079-1,080   1,079-1,081
Workload from an all-unknown start       0 errors      0 errors      0
Coverage, lines and branches             100%, 98.5%   100%, 98.5%   90%
Mutants caught, all and control          100%, 90%     100%, 90%     85%, 70%
=======================================  ============  ============  ==========

The worst paths through the new logic, from ``make overrun-paths`` on the
flow's extraction of the ECO's layout, are listed below. None is near a
limit. The setup path runs from ``in_valid`` through the taken sample to the
flag, and the hold path is the new scan link behind ``taken_history[1]``::

    func, setup, slow corner
    overrun_flag$_SDFFE_PP0P_/D              1182.47  935.32  247.14 (MET)
    u_regs.s_axi_rdata[17]$_DFFE_PP_/D       2165.26 1868.67  296.59 (MET)
    func, hold, fast corner
    u_detector_lower.shift_i[4]$_SDFFE_PP0P_/SI  149.57  173.75  24.18 (MET)
    taken_history[1]$_DFF_P_/D               147.33  184.54   37.21 (MET)
    u_regs.s_axi_rdata[17]$_DFFE_PP_/D       154.44  216.47   62.04 (MET)

5 Checks of the ECO's own steps
===============================

The edit fails on a new net without exactly one driver and a load, on router
violations and on unwired nets. A copy of the edit script whose OR gate drove
a history flop's input net stopped with ``net overrun_history0_d has 2
drivers and 1 loads``. The new testbench cases failed on the released RTL (24
checks, 11 in ``registers``, 11 in ``core_reset`` and 2 in ``reg_reset``). A
release fault replays that: it puts the released RTL of the two patched files
into the copy, and ``make overrun-bench`` then fails. A second one cuts a new
flop out of its chain for the ECO's scan shift check.

6 Not checked
=============

* The mutation test draws its mutants from the whole RTL by their text. Its
  draw put none on the new lines, so the new cases were not measured by it.
  Sixteen deliberate faults of a model of the flag (history depth, clear
  priority and timing, resets, decode, read timing) were each caught by the
  new cases, which tests the cases but not the RTL.
* The duplicated core reset term of the edit (``core_request`` and
  ``restart_edges``) is proved equal to the RTL's only by sign-off's ``equiv``
  and ``rtl`` checks. The testbench checks the first sampled cycle after each
  order of reset release, which reaches both of its inputs.
* A register reset that meets a clearing write is left free by the
  specification, and no case checks it.
* The other limits of release 1.0 stand unchanged: the DRC deck ran on 44 of
  216 windows, the models carry no derate, and one set of extraction rules
  serves both corners.
