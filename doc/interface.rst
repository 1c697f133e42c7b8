.. ------------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access rules of csf
.. ------------------------------------------------------------------------------

========================
Pulsatilla-CSF interface
========================

1 Ports
=======

The ports of ``csf`` are grouped by edge and interface. Every port is
single-ended CMOS. The table gives each port with its width, direction and
clock.

==================  =====  =====  ==========  ========================================
Port                Width  Dir    Clock       Function
==================  =====  =====  ==========  ========================================
``clk_core``        1      in                 core clock, 1.0 GHz
``rst_core_n``      1      in     async       core reset, active low
``rst_reg_n``       1      in     async       register port reset, active low
``test_mode``       1      in     static      0 in function, 1 in scan
``scan_en``         1      in     clk_core    scan shift enable
``scan_in``         8      in     clk_core    scan chain inputs
``scan_out``        8      out    clk_core    scan chain outputs
``in_valid``        1      in     clk_core    input sample valid
``in_i``            14     in     clk_core    input I, two's complement
``in_q``            14     in     clk_core    input Q, two's complement
``out_valid``       1      out    clk_core    output sample valid
``out_i``           16     out    clk_core    output I, two's complement
``out_q``           16     out    clk_core    output Q, two's complement
``out_set``         4      out    clk_core    set that produced the output
``s_axi_awvalid``   1      in     clk_reg     write address valid
``s_axi_awready``   1      out    clk_reg     write address ready
``s_axi_awaddr``    13     in     clk_reg     write byte address
``s_axi_wvalid``    1      in     clk_reg     write data valid
``s_axi_wready``    1      out    clk_reg     write data ready
``s_axi_wdata``     32     in     clk_reg     write data
``s_axi_wstrb``     4      in     clk_reg     write byte strobes
``s_axi_bvalid``    1      out    clk_reg     write response valid
``s_axi_bready``    1      in     clk_reg     write response ready
``s_axi_bresp``     2      out    clk_reg     write response (0 OKAY, 2 SLVERR)
``s_axi_arvalid``   1      in     clk_reg     read address valid
``s_axi_arready``   1      out    clk_reg     read address ready
``s_axi_araddr``    13     in     clk_reg     read byte address
``s_axi_rvalid``    1      out    clk_reg     read data valid
``s_axi_rready``    1      in     clk_reg     read data ready
``s_axi_rdata``     32     out    clk_reg     read data
``s_axi_rresp``     2      out    clk_reg     read response (0 OKAY, 2 SLVERR)
``reg_clk_phase``   1      out    clk_reg     toggles at every register clock edge
``gl_switch_req``   1      out    clk_core    filter change request to the gain loop
``gl_switch_ack``   1      in     clk_core    gain loop's acknowledge of the change
``gl_gain_req``     1      in     clk_core    gain step request from the gain loop
``gl_gain_ack``     1      out    clk_core    class frozen for the gain step
``sym_strobe``      1      in     clk_core    symbol boundary, acted on at its rising edge
==================  =====  =====  ==========  ========================================

The west ports carry the samples, the east ports the output, the north ports
the AXI port, ``reg_clk_phase``, the gain-loop flags and the strobe, and the
south ports the clock, resets and scan. The timing budgets are listed in the
integration notes. ``reg_clk_phase`` is held at 0 for the first two register
clock edges after a stop of the register clock (*Pulsatilla-CSF
specification*, section 6.1).

2 Sample ports
==============

A sample is taken in every cycle in which ``in_valid`` is high. ``in_valid``
may be high in at most one cycle of any four. Samples are dropped while the
core reset lasts. Two samples taken less than four cycles apart set
``STATUS.OVERRUN`` (4.3). Both are still taken, but the output is not
specified from the first of them until the next core reset.

The first sample after a core reset is taken in the cycle that starts at a
fixed rising edge of ``clk_core``. Edge 1 is the first edge at which the port
sees ``rst_core_n`` high. The table gives the edge for each order of release.
The last three rows hold where both resets were asserted together long enough
to stop the register clock (specification, section 6.2).

===============================================  ==========
Release                                          First edge
===============================================  ==========
``rst_core_n`` alone                             4
``rst_reg_n`` released 2 or more cycles earlier  4
``rst_reg_n`` released 1 cycle earlier           5
``rst_reg_n`` released in the same cycle, or     6
later
===============================================  ==========

``out_valid`` is high for exactly one cycle for each output sample, and
``out_i``, ``out_q`` and ``out_set`` are valid in that cycle. In other cycles
they hold their last values, and they are 0 after a core reset. While a
crossfade runs, ``out_set`` gives the active set for weights below 128 and
the incoming set from weight 128 on. ``out_valid`` stays low until the first
set has started, and falls within the pipeline's latency once the input
stops.

2.1 Output after an overrun in csf_c3
-------------------------------------

From release 1.6 of ``csf_c3`` an overrun holds ``out_valid`` low until the
next core reset, so that no output that the overrun may have spoiled is
marked valid. The block csf keeps the behaviour given above: its output is
not specified after an overrun, and ``out_valid`` may go on rising.

Cycle n below is the cycle in which the sample that sets ``OVERRUN`` is taken
(4.3), the overrun's second sample. Its first sample was taken in cycle n-3,
n-2 or n-1.

================================  ==============================================
Cycle or event                    ``out_valid`` in ``csf_c3`` 1.6
================================  ==============================================
up to n+2                         as without the overrun; outputs that the
                                  pipeline held before the overrun may still be
                                  marked valid
n+3 to the next core reset        0, whatever the pipeline delivers
a write that clears               no change; the hold does not depend on the
``STATUS.OVERRUN``                bit once it has been seen
a register reset alone            no change
the core reset                    0 while it lasts; the hold is cleared with
                                  the core's other registers
after the core reset              as after any core reset: low until the first
                                  set has started, then one cycle for each
                                  output (specification, section 5.5)
================================  ==============================================

The hold register takes ``OVERRUN`` at the end of cycle n+1, and the output
register takes the hold at the end of cycle n+2. A clear of the bit takes
effect at the end of a cycle, at the earliest the end of cycle n+1, in which
the hold register still sees it set. The first output that a sample can
reach is the one that the sample completes or a later one. At three columns
the pipeline takes 26, 39, 60 and 65 core cycles from the sample that
completes an output to its ``out_valid``, at ratios 1, 2, 4 and 8 (one cycle
less than at four columns, specification, section 5.6). The first sample of
the overrun is taken in cycle n-3 at the earliest, so the first output that
it can reach comes in cycle n+23 at the earliest, 20 cycles after the hold
has started. In terms of the output sequence, with the overrun's first
sample the k-th since the core reset (from 0) at cascade ratio R, the first
output of the path that it can reach is output k div 2R (from 0), which the
reference model gives (``first_output_reached``), and no output from that
one on is marked valid.

While the hold lasts, ``out_i``, ``out_q`` and ``out_set`` go on taking the
pipeline's outputs in the cycles in which an output would have been marked.
Their values are not specified then, and they are 0 after the core reset.

Software that finds ``STATUS.OVERRUN`` set, or sees the output stop while
samples are sent, corrects the sample rate and applies a core reset by
``rst_core_n``. A core reset alone keeps the register file, the coefficient
sets and the register clock, but returns every set to the register port.
Software therefore releases the sets again by ``SET_RELEASE``, and the block
then restarts as at its first start. Clearing ``STATUS.OVERRUN`` alone does
not restart the output.

3 Gain-loop ports
=================

The two handshakes are four-phase, and each side holds its level until the
other side answers. The sequences are given in the specification, section 5.
``gl_gain_ack`` follows ``gl_gain_req`` one cycle later in every state of the
switch sequence. From the third ``clk_core`` rising edge after ``rst_core_n``
falls to the end of the core reset it is low. After the reset it stays low
until the cycle in which the first sample can be taken (section 2). A request
that is high in that cycle is answered in the next one, and every later
request one cycle later. A rising edge of ``sym_strobe`` is a symbol
boundary. A strobe that comes when no switch waits for one changes nothing.

4 Register port
===============

4.1 Transfers
-------------

The port is an AXI4-Lite slave with 32-bit data and a 13-bit byte address,
on clk_reg. It holds at most one write and one read at a time.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high. The port raises ``s_axi_awready`` and ``s_axi_wready`` together for
  the register clock cycle after the first one in which both valids are high
  and the port holds no write. The write is accepted at the register clock
  edge that ends the ready cycle. The master may raise either valid first.
* A read is accepted in the same way, with ``s_axi_arready`` high in the
  register clock cycle after the first one in which ``s_axi_arvalid`` is
  high and the port holds no read.
* For a register access, ``s_axi_bvalid`` (``s_axi_rvalid`` for a read)
  rises at the next register clock edge after the accepting one, and for a
  write of ``SET_REQUEST``, ``SET_RELEASE`` or ``STATUS``, which the core
  domain takes first, at the edge after that. A coefficient access responds
  once the macro access has been made (both copies for a write).
* A core reset takes hold at the third ``clk_core`` rising edge after
  ``rst_core_n`` falls (specification, section 6.2). From then until the
  core reset ends no ready output rises, whatever the address. An access
  whose ready rose before that edge is still accepted at the next register
  clock edge, then held and completed after the reset like one accepted
  before it.
* An address with bits 1:0 not zero, or outside the map, gets SLVERR. A read
  then returns 0, and a write changes nothing.
* Byte strobes apply to the registers. A coefficient write needs all four
  strobes, or it gets SLVERR and changes nothing, whether or not the
  register port owns the set.
* A write to a read-only register is ignored and gets OKAY. A register
  write with no byte strobe set changes nothing and gets OKAY, except a
  descriptor write to a set that the register port does not own, which gets
  SLVERR.

4.2 Register map
----------------

The registers are listed below. Addresses are byte addresses. Fields not
named read as 0.

=======  ================  ======  ===========  ===========================================
Offset   Name              Access  Reset        Fields
=======  ================  ======  ===========  ===========================================
0x000    ID                RO      by product   product identifier (4.4)
0x004    CTRL              RW      0x00000400   [0] ENABLE, [1] CLASS_OVERRIDE,
                                                [7:4] CLASS_VALUE, [11:8] XFADE_SHIFT
0x008    STATUS            RO/W1C  0x00000000   see 4.3
0x00C    STROBE_TIMEOUT    RW      0x000186A0   [23:0] cycles of clk_core after the
                                                acknowledge
0x010    DET_CFG           RW      0x00000008   [3:0] WINDOW, [5:4] RATIO code
0x014    SET_OWNER         RO      0x0000FFFF   [15:0] 1 where the register port owns
                                                the set
0x018    SET_REQUEST       RW1S    0x00000000   [15:0] write 1 to request a set; reads
                                                the requests still pending
0x01C    SET_RELEASE       WO      0x00000000   [15:0] write 1 to release a set to the
                                                datapath; reads 0
0x020    UPPER_T1          RW      0x1FFFFFFF   [28:0] upper detector threshold 1
0x024    UPPER_T2          RW      0x1FFFFFFF   [28:0] upper detector threshold 2
0x028    UPPER_HYST        RW      0x00000000   [28:0] upper detector hysteresis
0x02C    LOWER_T1          RW      0x1FFFFFFF   [28:0] lower detector threshold 1
0x030    LOWER_T2          RW      0x1FFFFFFF   [28:0] lower detector threshold 2
0x034    LOWER_HYST        RW      0x00000000   [28:0] lower detector hysteresis
0x040    CLASS_MAP0        RW      0x00000000   [4c+3:4c] set for class c, c = 0 to 7
0x044    CLASS_MAP1        RW      0x00000000   [4c-29:4c-32] set for class c, c = 8 to 15
0x080    DESC0 .. DESC15   RW      0x00000000   [1:0] RATIO code, [8] VALID; one word per
                                                set at 0x080 + 4 x set
0x1000   COEF              RW      undefined    coefficient words, see 4.4
=======  ================  ======  ===========  ===========================================

The ratio code is 0, 1, 2 or 3 for a ratio of 1, 2, 4 or 8. ``SET_OWNER``,
``SET_REQUEST`` and ``STATUS`` read the core domain, and a descriptor write
checks ownership there.

4.3 Status
----------

``STATUS`` shows the controller's state. Its fields are as follows.

=======  ===============  ==================================================
Bits     Name             Meaning
=======  ===============  ==================================================
3:0      ACTIVE_SET       set of the active path
4        ACTIVE_VALID     a set is active and the output runs
11:8     INCOMING_SET     set loaded into the incoming path
12       INCOMING_LOADED  a switch or the first start is in progress
13       HISTORY_FULL     the incoming path's history is full (0 when no
                          switch is in progress, and from the cycle in
                          which a set is loaded until its history is full)
14       SWITCH_REQ       level of ``gl_switch_req``
15       GAIN_FROZEN      level of ``gl_gain_ack``
16       TIMEOUT          a strobe timeout has occurred; write 1 to clear
17       OVERRUN          two input samples were taken less than four cycles
                          apart; write 1 to clear
23:20    CLASS            class in use: the class of the levels, or
                          ``CTRL.CLASS_VALUE``, one core cycle earlier,
                          held while ``gl_gain_ack`` is high. It therefore
                          follows ``UPPER_LEVEL`` and ``LOWER_LEVEL`` one
                          cycle later.
25:24    UPPER_LEVEL      upper detector level
27:26    LOWER_LEVEL      lower detector level
=======  ===============  ==================================================

``TIMEOUT`` and ``OVERRUN`` are sticky. ``OVERRUN`` is set at the end of a
cycle in which ``in_valid`` is high, the core is out of reset, and a sample
was taken in at least one of the three cycles before. A cycle in which the
core reset lasts counts as a cycle without a sample, so a sample in the first
cycle after the core reset never sets the bit. Samples exactly four cycles
apart never set it.

A write of ``STATUS`` with byte strobe 2 set and bit 17 at 1 clears
``OVERRUN``, as bit 16 clears ``TIMEOUT``. The bit is cleared at the end of
the last core cycle before ``s_axi_bvalid`` rises for that write, unless a
set comes in the same cycle. A read of ``STATUS`` returns ``OVERRUN`` as it
stands in the core cycle that ends at the register clock edge at which the
read data are captured, so a read captured at the edge at which
``s_axi_bvalid`` rises still returns 1. The bits are cleared by the core
reset and kept through a register reset that meets no clearing write.

4.4 Coefficient window
----------------------

The coefficient window spans 0x1000 to 0x1FFF. Address bits 11:10 give the
column, bits 9:6 the set and bits 5:2 the word (0 to 15) within the set. The
word layout is given in the specification, section 3.3. The block has four
columns and its derivative ``csf_c3`` three, so the columns in the map differ
as the table shows.

======  ================  ===========  ==============
Column  Addresses         csf (C = 4)  csf_c3 (C = 3)
======  ================  ===========  ==============
0       0x1000 to 0x13FF  in the map   in the map
1       0x1400 to 0x17FF  in the map   in the map
2       0x1800 to 0x1BFF  in the map   in the map
3       0x1C00 to 0x1FFF  in the map   outside
======  ================  ===========  ==============

A column beyond ``COLUMNS`` - 1 is outside the map, whatever its set, word,
byte strobes and set owner. A read of it gets SLVERR and returns 0. A write
gets SLVERR and changes nothing, neither a coefficient of either path's copy
nor a register. Neither reaches a coefficient macro, so each is answered like
a register access (4.1).

The ``ID`` register tells the products apart by its low byte. The upper
three bytes read 0x435346 in every product. The low nibble of the low byte
gives the product line (1 for the block at four columns, 3 for the
three-column derivative) and its high nibble the clock grade (0 for 1.0 GHz,
1 for 1.1 GHz). A driver reads ``ID`` before it loads a set, so that it
knows the column count and the clock.

=============  ========  ==========
Product        Release   ``ID``
=============  ========  ==========
``csf``        all       0x43534601
``csf_c3``     all       0x43534603
``csf_g11``    to 1.7    0x43534601
``csf_g11``    from 1.8  0x43534611
=============  ========  ==========

4.5 Handshake outputs in reset
------------------------------

From release 1.5 of csf, and in ``csf_c3`` from release 1.4, the five
handshake outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid``) are low from the fall of ``rst_reg_n``
to the register clock edge at which the port leaves its reset, whatever the
start state and whether or not the register clock runs. They are cleared
asynchronously through the register reset's synchronizer and fall without a
clock edge, 0.51 ns after ``rst_reg_n`` at the slow corner on the extracted
1.5 layout. This path is reported, not timed against a limit, so a master
that samples them at a register clock edge soon after the fall may see them
change. The edge at which the port leaves
its reset is called E1 below. The table gives the levels in each interval.

=====================================  ============================  =============================
Interval                               Ready outputs                 Valid outputs
=====================================  ============================  =============================
Power-up, before ``rst_reg_n`` falls   start state                   start state
``rst_reg_n`` low, and up to E1        0                             0
From E1, no core reset                 high for the register clock   high from the response until
                                       cycle after the first one     the master takes it
                                       with both valids (write) or
                                       the address valid (read)
                                       high, so from E1 at the
                                       earliest
``rst_core_n`` alone                   0 from the first register     a response raised before the
                                       clock edge at or after the    reset stays until the master
                                       third ``clk_core`` edge       takes it, and an accepted
                                       after ``rst_core_n`` falls,   access responds after the
                                       to the core reset's end       reset (section 5)
=====================================  ============================  =============================

In release 1.2 and earlier of csf the outputs go low only at the first
register clock edge in the register reset. From a start state in which the
register clock stops before that edge, which the three-cycle history of
both resets allows, they then keep their start values until E1.

The table gives the first core cycle in which a ready output can rise,
counted from the rising edge of the reset port. After a register reset this
is E1. An access whose valids are held from the release on raises its ready
there and is taken at the next register clock edge, two core cycles later,
and answered as section 4.1 states.

=========================  =========================================
Reset released             First ready, core cycles after the release
=========================  =========================================
``rst_reg_n`` alone        6, or 7 on the other register clock phase
``rst_core_n`` alone       6, or 5 on the other phase (the port was
                           not reset, and its ready outputs are low
                           at the end of the core reset)
both together              10 on either phase
=========================  =========================================

5 Requests that meet
====================

The outcome is fixed wherever two requests meet on one address or resource,
as the table states.

==============================================  ========================================================
Case                                            Outcome
==============================================  ========================================================
Read and write of one register in one cycle     The read returns the value from before the write. The
                                                same holds for one coefficient word.
Coefficient write against a datapath read       The datapath reads first. The write waits for a free
                                                cycle of each path and never stalls the datapath. The
                                                two never touch the same set, since the datapath uses
                                                only its own sets.
Request for the active or incoming set          Pending (``SET_REQUEST`` reads 1) until the datapath
                                                stops using the set, then granted. A set with a pending
                                                request is never chosen as a new target, and a switch to
                                                it whose request has not yet risen ends.
Request and release of one set                  A release cancels a pending request. A release of a set
                                                that the register port does not own is otherwise
                                                ignored.
Acknowledge, gain request and strobe together   The strobe is taken for the waiting switch, whose target
                                                is already fixed. The class freezes and ``gl_gain_ack``
                                                rises in the next cycle. A strobe in the same cycle as
                                                the acknowledge is taken.
Class table write during a switch               Before the request rises, the target is evaluated again
                                                (the switch restarts or ends). After, this switch is
                                                unaffected and the new target is evaluated once it ends.
Core reset during an accepted access            The access is held, repeated after the reset (both
                                                copies for a coefficient write) and then answered.
Register reset during an access                 The access is dropped without a response. The master
                                                must treat the register reset as the end of the
                                                transfer. From release 1.5 of csf and in ``csf_c3``,
                                                a write whose ready was high when ``rst_reg_n`` fell
                                                in the core cycle before the handshake edge is taken
                                                by the port and takes effect, although the master
                                                sees no handshake. Software reads ``SET_OWNER`` and
                                                ``STATUS`` after a register reset.
Register reset during a ``STATUS`` clear        The order is free. The clear of ``TIMEOUT`` or
                                                ``OVERRUN`` may take effect with or without a
                                                response, or not at all. Software reads ``STATUS``
                                                after the register reset.
Access in the first cycle after a reset         Held off (ready low) until the block's own reset has
                                                ended, then accepted and completed normally.
Strobe timeout and strobe in one cycle          The strobe is taken. A strobe is taken from the cycle in
                                                which the acknowledge is seen up to ``STROBE_TIMEOUT``
                                                cycles later. A value of 0 acts as 1. The wait is
                                                compared in every cycle with ``STROBE_TIMEOUT`` as it
                                                stands, so a write of it, or a register reset that
                                                restores its reset value, moves the end of the wait.
                                                After a timeout the incoming path stays loaded, and the
                                                request rises again once ``gl_switch_ack`` is low if
                                                the target is still eligible. A new target is loaded
                                                at once, also while ``gl_switch_ack`` is high.
``STATUS.TIMEOUT`` set and cleared together     The timeout wins and the bit stays set. A core reset
                                                clears the bit, and a register reset does not.
``STATUS.OVERRUN`` set and cleared together     The overrun wins and the bit stays set. A core reset
                                                clears the bit, and a register reset does not.
Sample in the first cycle after a core reset    Taken, and never sets ``OVERRUN``, since cycles in reset
                                                count as cycles without a sample. A second sample up to
                                                three cycles later sets it.
Outputs of both paths in the cycle of a cut     The active path's output is dropped, and the incoming
                                                path's output is the first of the new set.
==============================================  ========================================================

6 Speed grade csf_g11
=====================

The speed grade ``csf_g11`` has the ports, pins, register map and behaviour
given here, cycle for cycle, with ``clk_core`` at 1.1 GHz (909 ps) and the
register clock at half of it (1818 ps). Its budgets at the ports are the
block's delays outside it in nanoseconds (specification, section 10), and
every latency and timeout counted in core cycles takes 0.909 of the block's
time. Up to release 1.7 ``ID`` reads the block's value in the grade, so
software cannot tell the two apart through the register port. From release
1.8 it reads 0x43534611 (4.4).

6.1 Output after an overrun in csf_g11
--------------------------------------

From release 1.8 of ``csf_g11`` an overrun holds ``out_valid`` low until the
next core reset, exactly as section 2.1 gives for ``csf_c3`` 1.6, with the
same cycles. Cycle n is the cycle in which the sample that sets ``OVERRUN``
is taken, the overrun's second sample.

================================  ==============================================
Cycle or event                    ``out_valid`` in ``csf_g11`` 1.8
================================  ==============================================
up to n+2                         as without the overrun; outputs that the
                                  pipeline held before the overrun may still be
                                  marked valid
n+3 to the next core reset        0, whatever the pipeline delivers
a write that clears               no change
``STATUS.OVERRUN``
a register reset alone            no change
the core reset                    0 while it lasts; the hold is cleared with
                                  the core's other registers
after the core reset              as after any core reset: low until the first
                                  set has started, then one cycle for each
                                  output (specification, section 5.5)
================================  ==============================================

The hold register takes ``OVERRUN`` at the end of cycle n+1, and the output
register takes the hold at the end of cycle n+2. A clear of the bit takes
effect at the end of cycle n+1 at the earliest, when the hold register has
already seen it set. At four columns the pipeline takes 27, 40, 61 and 66
core cycles from the sample that completes an output to its ``out_valid``
(specification, section 5.6). The overrun's first sample is taken in cycle
n-3 at the earliest, so the first output that it can reach comes in cycle
n+24 at the earliest, 21 cycles after the hold has started (specification,
section 10). In the output sequence, no output from ``first_output_reached``
of the reference model on is marked valid.

Samples exactly four cycles apart never set ``OVERRUN`` and never start the
hold. A sample in the first cycle after a core reset never sets it, since
cycles in reset count as cycles without a sample (section 5). While the hold
lasts, ``out_i``, ``out_q`` and ``out_set`` go on taking the pipeline's
outputs in the cycles in which an output would have been marked. Their
values are not specified then, and they are 0 after the core reset.

Software that finds ``STATUS.OVERRUN`` set, or sees the output stop while
samples are sent, corrects the sample rate and applies a core reset by
``rst_core_n``. The core reset keeps the register file, the coefficient sets
and the register clock, but returns every set to the register port.
Software therefore releases the sets again by ``SET_RELEASE``, and the block
then restarts as at its first start. Clearing ``STATUS.OVERRUN`` alone does
not restart the output.
