.. ------------------------------------------------------------------------------
.. 14_closing_signoff.rst
.. Closing sign-off run from a clean clone
.. ------------------------------------------------------------------------------

======================================
Run 14: closing sign-off, clean clone
======================================

1 Purpose
=========

Run 14 is the closing run of the closure work. ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of commit dda62fe, with nothing
uncommitted and an empty build folder, so that every stage was rebuilt from
synthesis on at eight threads. Its layout equals the last one of run 13, and
the figures of both agree to the last digit.

2 Result
========

The verdict was SIGNOFF PASS, with 27 checks passed and ``lock``, ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not
applicable (the clone stands apart from the locked files, faults are planted
only at a release, and this run wrote the record). Every own check passed in
the same run. The table compares the main figures with run 12.

=======================================  ============  ============  ==========
Figure                                   Run 12        Run 14        Limit
=======================================  ============  ============  ==========
Setup slack (SS, both modes)             +28.9 ps      +27.2 ps      0
Hold slack (FF, both modes)              +4.8 ps       +8.3 ps       0
Clock skew (sign-off)                    23.6 ps       18.8 ps
Port skew                                9.4 ps        9.1 ps
Clock-pin slew at typical                30.0 ps       30.0 ps       60 ps
Static drop, VDD and VSS (SS)            2.53%, 2.13%  2.53%, 2.14%  3%
Power, workload (SS)                     129.0 mW      128.5 mW
Skew, own check, SS and FF               29.3, 48.2    25.5, 50.3    80 ps
clk_core insertion, SS                   299.5 ps      286.1 ps      350 ps
clk_reg insertion, SS                    295.0 ps      283.8 ps      420 ps
Hold buffer area                         0.68%         1.44%         10%
SLVT cells                               11.2%         8.9%          32%
Idle over full-load power, TT            11.0%         8.8%          15%
Idle over full-load power, SS and FF     \-            11.7%, 8.6%   15%
Workload from an all-unknown start       fails         0 errors      0
Coverage, lines and branches             100%, 98.7%   100%, 98.5%   90%
Mutants caught, all and control          96.7%, 90%    100%, 90%     85%, 70%
Router violations, DRC, LVS              0, pass       0, pass
Die area                                 19,719 um2    19,719 um2    19,719 to
                                                                     19,720
=======================================  ============  ============  ==========

The drop lines read::

    pass drop/VDD: 2.5275 % (at most 3), 15.9 mV at u_path1.g_column[2].u_column.u_front_ram.u_macro (120.74, 9.336)
    pass drop/VSS: 2.1449 % (at most 3), 13.5 mV at clkbuf_leaf_25__09638_ (146.664, 2.16)

The ECO stage found hold missed at the fast corner in both modes (-1.6 ps in
the functional mode, -8.3 ps in the shift mode) and repaired it with 659
buffers. ``runs/signoff.csv`` holds the recorded figures.

3 Mutants
=========

The mutation test drew 30 mutants of the whole design and 20 of the control
logic, with two of each proved equivalent by the command. It caught all 30
and 18 of the 20. The two survivors are the tap column's reset mutants that
``tb/README.rst``, section 6, describes. A proof that the one on the
last-product flag changes no output of the filter path was added after this
run (``make check-mutant-proofs``, PASS), and the other stays a miss.

4 Worst paths by class
======================

``make worst-paths`` on this run's timing tables gives the five worst
endpoints of each class. The excerpt below keeps the worst two of each, with
setup in the functional mode at SS and hold in both modes at FF, and the
paths that start at a registered SRAM read. Cell suffixes and
``u_column.`` are cut from the names.

::

    setup, func mode, SS: 5 worst endpoints of each class, slack in ps
      SRAM output to register (704 endpoints)
           697.2  u_path1.g_column[0].u_mirror_ram.u_macro/rdata_out[26]  ->  u_path1.g_column[0].u_mirror_ram.read_data[26]/D
           698.2  u_path1.g_column[0].u_mirror_ram.u_macro/rdata_out[27]  ->  u_path1.g_column[0].u_mirror_ram.read_data[27]/D
      register to SRAM input (976 endpoints)
           222.7  u_regs.coef_column[1]/QN  ->  u_path1.g_column[3].u_coef_ram.u_macro/addr_in[6]
           241.7  u_path1.ratio[1]/QN  ->  u_path1.g_column[3].u_front_ram.u_macro/raddr_in[4]
      port (125 endpoints)
           157.0  u_controller.gain_req_q/QN  ->  gl_gain_ack
           177.2  u_controller.gl_switch_req/QN  ->  gl_switch_req
      register to register (16532 endpoints)
            27.2  u_crossfade.difference_weight[5]/QN  ->  u_crossfade.product_high_i[19]/D
            28.9  u_regs.detector_value[89]/QN  ->  u_detector_lower.level[0]/D
      clock-gate enable (228 endpoints)
           194.1  u_path1.ratio[1]/QN  ->  clockgate$_141/ENA
           206.1  u_controller.active_path/QN  ->  clockgate$_132/ENA
      of these, from a registered SRAM read
           113.2  u_path0.g_column[2].u_mirror_ram.read_data[2]/QN  ->  u_path0.g_column[2].preadd_i[13]/D
           129.8  u_path1.g_column[2].u_mirror_ram.read_data[0]/QN  ->  u_path1.g_column[2].preadd_i[13]/D

    hold, func mode, FF: 5 worst endpoints of each class, slack in ps
      SRAM output to register (704 endpoints)
           134.0  u_path1.g_column[2].u_coef_ram.u_macro/rd_out[28]  ->  u_path1.g_column[2].u_coef_ram.read_data[28]/D
           134.1  u_path1.g_column[2].u_coef_ram.u_macro/rd_out[30]  ->  u_path1.g_column[2].u_coef_ram.read_data[30]/D
      register to SRAM input (976 endpoints)
            13.5  u_path1.g_column[2].u_front_ram.read_data[24]/QN  ->  u_path1.g_column[3].u_front_ram.u_macro/wdata_in[24]
            14.3  u_path1.sample_address[3]/QN  ->  u_path1.g_column[0].u_front_ram.u_macro/waddr_in[3]
      port (199 endpoints)
            13.9  scan_in[1]  ->  u_cascade.g_stage[2].even_i[1][2]/SI
            14.9  scan_in[4]  ->  u_path1.g_column[2].issue_valid/SI
      register to register (16449 endpoints)
             8.3  u_path0.g_column[3].operand_second/QN  ->  u_path0.g_column[3].u_front_ram.read_data[3]/SI
             9.3  u_path0.g_column[2].product_first/QN  ->  u_path0.g_column[2].accumulator_q[1]/SI
      clock-gate enable (228 endpoints)
            78.6  u_detector_upper.square_valid/QN  ->  clockgate$_65/ENA
            80.6  u_controller.gain_req_q/QN  ->  clockgate$_4/ENA
      of these, from a registered SRAM read
            11.6  u_path1.g_column[1].u_coef_ram.read_data[12]/QN  ->  u_path1.g_column[1].u_coef_ram.read_data[11]/SI
            12.1  u_path1.g_column[2].u_coef_ram.read_data[4]/QN  ->  u_path1.g_column[2].u_coef_ram.read_data[1]/SI

    hold, shift mode, FF: 5 worst endpoints of each class, slack in ps
      SRAM output to register (704 endpoints)
           134.0  u_path1.g_column[2].u_coef_ram.u_macro/rd_out[28]  ->  u_path1.g_column[2].u_coef_ram.read_data[28]/D
           134.1  u_path1.g_column[2].u_coef_ram.u_macro/rd_out[30]  ->  u_path1.g_column[2].u_coef_ram.read_data[30]/D
      register to SRAM input (976 endpoints)
            13.5  u_path1.g_column[2].u_front_ram.read_data[24]/QN  ->  u_path1.g_column[3].u_front_ram.u_macro/wdata_in[24]
            14.3  u_path1.sample_address[3]/QN  ->  u_path1.g_column[0].u_front_ram.u_macro/waddr_in[3]
      port (202 endpoints)
             8.8  s_axi_awaddr[0]  ->  u_regs.write_address[0]/D
             9.6  s_axi_arvalid  ->  u_regs.read_ready/D
      register to register (16446 endpoints)
             8.3  u_path0.g_column[3].operand_second/QN  ->  u_path0.g_column[3].u_front_ram.read_data[3]/SI
             9.3  u_path0.g_column[2].product_first/QN  ->  u_path0.g_column[2].accumulator_q[1]/SI
      clock-gate enable (228 endpoints)
            78.6  u_detector_upper.square_valid/QN  ->  clockgate$_65/ENA
            80.6  u_controller.gain_req_q/QN  ->  clockgate$_4/ENA
      of these, from a registered SRAM read
            11.6  u_path1.g_column[1].u_coef_ram.read_data[12]/QN  ->  u_path1.g_column[1].u_coef_ram.read_data[11]/SI
            12.1  u_path1.g_column[2].u_coef_ram.read_data[4]/QN  ->  u_path1.g_column[2].u_coef_ram.read_data[1]/SI


The classes are read as follows.

* SRAM output to register. The SRAM wrappers register the read data at the
  macro, so the 218 ps access (240 ps under the SRAMs' 10% derate) meets a
  flop with no logic between, and setup leaves +697 ps. Hold leaves +134 ps
  at the macros' typical clock-to-output. Nothing needs to be tried.
* Registered SRAM read to the pre-adder. This is the known risk of the
  block, moved one stage on by the wrapper's register. The worst path,
  from a mirror history read of column 2 to its pre-adder, has +113 ps: an
  RVT read register with a 130 ps clock-to-output, a hold buffer that the
  ECO placed on the shared operand, and a 14-stage full-adder carry chain,
  with the read register clocked 56 ps after the pre-adder under the
  derate. An SLVT read register and carry chain would be tried first, then
  placing the read registers beside the pre-adders.
* Register to SRAM input. Setup is limited by the coefficient address that
  the register port sends to the farthest column (+223 ps, five buffers on
  the way across the die). Hold is the second known risk: the history data
  that a column's read register passes to the next column's SRAM meets the
  macro's 50 ps hold time at +13.5 ps, because the SRAM clock pins are
  clocked early by their internal latency. The ECO's hold repair holds these
  at its 5 ps margin. A margin of its own for SRAM inputs, about 15 ps,
  would be tried next.
* Port. Setup is limited by the gain-loop outputs against their 550 ps
  budget (+157 ps). Hold is worst at the scan inputs in the functional mode
  (+13.9 ps) and the register port's inputs in the shift mode (+8.8 ps),
  where the minimum input delay of 0 counts from the mean clock arrival and
  the port register is clocked later. Both were repaired to the flow's
  margin, and a larger hold margin at port registers would be tried next.
* Register to register. Setup is the worst of the block: the crossfade's
  weight times difference product (+27.2 ps), 24 levels of a carry-save
  multiplier in LVT with a few SLVT cells, and the threshold compare of the
  detectors, which reads the register port's settings (+28.9 ps). An SLVT
  carry chain, or a product split over two of the crossfade's seven
  cycles, would be tried next. Hold is worst on scan shift paths from a
  flop's output straight to its neighbour's scan input on one leaf buffer
  (+8.3 ps), which the flow repaired to its 5 ps margin.
* Clock-gate enable. The leaf gates' enables have +194 ps of setup and
  +79 ps of hold, and limit nothing.

5 Unchecked
===========

The DRC deck ran on 44 of the die's 216 windows, as the command chooses. LVS
traced metal and vias to the cells' pins, since ASAP7 has no LVS deck. Paths
through the SRAMs rest on their typical-only views and are estimates, and
the slow and fast corners share one set of extraction rules. No proof covers
the surviving mutant of the read data step.
