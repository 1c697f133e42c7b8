.. ------------------------------------------------------------------------------
.. integration.rst
.. Integration notes for the csf block
.. ------------------------------------------------------------------------------

================================
Pulsatilla-CSF integration notes
================================

1 Placement in the receive chain
================================

The modem carries four instances of ``csf``, one for each receive chain. Each
instance abuts the front-end decimator on its west edge and drives the OFDM
demodulator across a routing channel on its east edge. The AXI4-Lite port,
the gain-loop flags and the symbol strobe enter from the north, and the
clock, the resets and the scan ports from the south, with ``clk_core`` in the
middle of the south edge.

2 Port timing
=============

The block's budgets count from the mean clock arrival at its registers. The
table gives the delay that the block leaves to the outside, for the 1.0 GHz
core clock and the 2.0 ns register clock, at the slow corner.

====================================================  ========  =============  ======  =====
Ports                                                 Clock     Outside delay  Driver  Load
====================================================  ========  =============  ======  =====
``in_valid``, ``in_i``, ``in_q``                      clk_core  400 ps         BUFx2
``out_valid``, ``out_i``, ``out_q``, ``out_set``      clk_core  500 ps                 10 fF
``s_axi_*`` inputs                                    clk_reg   1.0 ns         BUFx2
``s_axi_*`` outputs, ``reg_clk_phase``                clk_reg   1.0 ns                 5 fF
``reg_clk_phase``                                     clk_core  500 ps                 5 fF
``gl_switch_ack``, ``gl_gain_req``, ``sym_strobe``    clk_core  550 ps         BUFx2
``gl_switch_req``, ``gl_gain_ack``                    clk_core  550 ps                 5 fF
``scan_*`` (shift mode)                               clk_core  4 ns           BUFx2   5 fF
====================================================  ========  =============  ======  =====

``rst_core_n`` and ``rst_reg_n`` are asynchronous, and ``test_mode`` is
static in each mode.

3 Register clock phase
======================

The register clock is the core clock divided by two inside the block, and its
phase after a release of both resets depends on the core edge at which the
synchronizers release. ``reg_clk_phase`` toggles at every rising edge of the
register clock. It is timed twice: within 1.0 ns against the register clock,
like the AXI outputs, and within 500 ps of output delay against the core
clock, so that it settles before the next core edge.

The AXI master must therefore sample ``reg_clk_phase`` with a core-clock
register at every core edge. The edge at which the sampled value differs from
the value sampled one core cycle earlier is the core edge that follows a
register clock edge. The master launches its AXI inputs on the core edges
that are register clock edges, which are the edges one core cycle after that
change is seen, and every second core edge from there.

4 Resets
========

Each reset may be asserted alone. A core reset stops the output at once,
drops input samples and returns every coefficient set to the register port.
A register reset alone leaves the filter running on its active set and
clears ``CTRL.ENABLE``. The AXI port holds its ready outputs low until the
block's own reset has ended. The table gives the core cycles from the rising
edge of the reset port to the first cycle in which ``s_axi_arready`` can rise,
as simulated.

========================  =============================================
Reset released            Core cycles
========================  =============================================
``rst_reg_n`` alone       6, or 7 when the reset rises on the other
                          register clock phase
``rst_core_n`` alone      6, or 5 on the other phase
both together             10 on either phase
========================  =============================================

At power-up both resets must be asserted together for at least four core
cycles, so that the register clock and ``reg_clk_phase`` start from a known
state. The interface
document, section 5, gives the outcome of a reset during a transfer.

5 Power
=======

The block's static drop limit of 3% is its own share. The chip's grid and
bumps add their own drop on top, and the two must be budgeted together.
The block's grid ends in an M8 and M9 mesh of wide straps and is fed at bump
sites over the block, a bump of each rail every 50 um. The SRAM power used for
the drop analysis (1.5 mW per 256x32 and 1.0 mW per 32x46) is an estimate,
since the abstract models carry no power.
