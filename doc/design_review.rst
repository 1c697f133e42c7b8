.. ------------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ------------------------------------------------------------------------------

=============================
Pulsatilla-CSF design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the plan followed. Each finding that held is listed with its
failing case, its severity, the fix made to the plan or the specification,
and the testbench run or sign-off run that covers it. Run names refer to
``tb/csf_tb.sv`` (``+test=NAME``) and to the records in ``runs/``.

2 First review
==============

The findings of the first review are listed below.

====  ==========================================  ========  ==========================================  ===========================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================
R1    The register clock's phase after a release  high      ``reg_clk_phase`` gives the phase at the    run ``phase``, and the
      of both resets was not fixed. A master one            boundary, timed like the AXI outputs. The   sign-off output budget of
      core cycle off misses both directions by              integration notes state how the master      ``reg_clk_phase``
      at least the 60 ps uncertainty.                       aligns to it.
R2    A switch that changes the ratio cannot run  high      Each path has its own stream select and     runs ``crossfade`` and
      in lockstep or be crossfaded (8 against 16            schedule. A same-ratio switch is a          ``cut``
      cycles per output, about 389 ns of group              crossfade, a ratio change a cut with the
      delay apart). Writes of both coefficient              latency step stated per ratio pair. Each
      copies in one cycle could stall.                      copy is written in its own path's free
                                                            cycle.
R3    A switch started only on a change of        high      A switch starts whenever the target        runs ``workload`` (first
      class, so after reset, or after software              differs from the active set and is          start) and ``ownership``
      remaps the active set's class, no switch              eligible. No active set after reset.        (remap of the active set)
      came.
R4    A missing strobe held a switch forever.     medium    A programmed strobe timeout drops the       run ``timeout``
                                                            request, keeps the active set and sets
                                                            ``STATUS.TIMEOUT``.
R5    The output register on the crossfade's      medium    The port registers stand on ungated         every run (one ``out_valid``
      gated branch would repeat the last sample             branches.                                   per output), and the idle
      in every cycle of an idle window.                                                                 window of ``workload``
R6    Static drop with one feed point per bump    high      Wide M8 and M9 straps, feeds over the       sign-off ir check, recorded
      every 50 um exceeds 3% at about 3 W/mm2.              bump pad. A 35 um pitch goes to             in ``runs/``
                                                            integration if the first pass reads more.
R7    The band between the macro rows cannot      medium    Column logic fills the cluster channels     placement run, recorded in
      hold the column logic of both paths (93 to            and the band. The root gap is narrow.       ``runs/``
      120% full).
====  ==========================================  ========  ==========================================  ===========================

3 Second review
===============

The second review's cases all held for the plan as it stood. They are listed
below with the fix now in the specification.

====  ==========================================  ========  ==========================================  ===========================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ===========================
S1    A same-ratio crossfade could start into a   high      Every switch raises its request only once   run ``crossfade`` (ratio 8
      path that had just run another ratio and              the incoming path holds a full history at   after a cut from ratio 1)
      held about 31 of its 256 samples, and on              the target ratio. Each stream's decimation
      the opposite decimation phase.                        phase counts from the core reset, so two
                                                            paths at one ratio are always in step.
S2    A ratio change could cut over thousands of  high      The history is filled before the request    run ``cut``
      cycles after the strobe, within a symbol.             rises, so the cut follows the strobe at
                                                            the incoming path's next output.
S3    An asynchronously asserted reset drives     high      Each synchronizer is followed by two        timing of the reset
      synchronous reset inputs and can clear a              clk_core registers, so assertion is also    registers in every sign-off
      request flop a cycle late, corrupting the             aligned and timed.                          run, and runs ``core_reset`` and ``reg_reset``
      live domain.
S4    ``reg_clk_phase`` within 1.0 ns of a 2.0 ns  medium   A second output delay of 500 ps against     sign-off timing of the
      clock can be seen on either core edge.                clk_core. The integration notes give the    ``func`` mode
                                                            sampling rule.
S5    The register clock is stopped while both    high      The register reset is held for at least     run ``phase`` (both resets
      resets are asserted, so the register port             two register clock edges after the clock    together, released on both
      is never reset.                                       starts. The AXI valid and ready outputs     core-edge phases)
                                                            stay low until then. The root gates open
                                                            during the core reset.
S6    A core reset after an accepted coefficient  high      The register port holds the access and      runs ``core_reset`` and ``reg_reset``
      write could leave the AXI port without a              repeats both writes after the core reset.
      response. Which reset returns set                     Only a core reset returns the sets to the
      ownership was not stated.                             register port.
====  ==========================================  ========  ==========================================  ===========================
