.. ------------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ------------------------------------------------------------------------------

============================
Pulsatilla-CSF design review
============================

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

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================
R1    The register clock's phase after a        high      ``reg_clk_phase`` gives the phase at the  run ``phase``, and the sign-
      release of both resets was not fixed. A             boundary, timed like the AXI outputs.     off output budget of
      master one core cycle off misses both               The integration notes state how the       ``reg_clk_phase``
      directions by at least the 60 ps                    master aligns to it.
      uncertainty.
R2    A switch that changes the ratio cannot    high      Each path has its own stream select and   runs ``crossfade`` and
      run in lockstep or be crossfaded (8                 schedule. A same-ratio switch is a        ``cut``
      against 16 cycles per output, about 389             crossfade, a ratio change a cut with the
      ns of group delay apart). Writes of both            latency step stated per ratio pair. Each
      coefficient copies in one cycle could               copy is written in its own path's free
      stall.                                              cycle.
R3    A switch started only on a change of      high      A switch starts whenever the target       runs ``workload`` (first
      class, so after reset, or after software            differs from the active set and is        start) and ``ownership``
      remapped the active set's class, no                 eligible. No set is active after reset.   (remap of the active set)
      switch came.
R4    A missing strobe held a switch forever.   medium    A programmed strobe timeout drops the     run ``timeout``
                                                          request, keeps the active set and sets
                                                          ``STATUS.TIMEOUT``.
R5    The output register on the crossfade's    medium    The port registers stand on ungated       every run (one ``out_valid``
      gated branch would repeat the last                  branches.                                 per output), and the idle
      sample in every cycle of an idle window.                                                      window of ``workload``
R6    Static drop with one feed point per bump  high      Wide M8 and M9 straps, fed over the bump  sign-off ``ir`` check, runs
      every 50 um exceeds 3% at about 3 W/mm2.            pad. A 35 um pitch goes to integration    04 to 06 in ``runs/``
                                                          if the first pass reads more.
R7    The band between the macro rows cannot    medium    Column logic fills the cluster channels   placement and routing runs
      hold the column logic of both paths (93             and the band. The root gap is narrow.     02 and 03 in ``runs/``
      to 120% full).
====  ========================================  ========  ========================================  ============================

3 Second review
===============

The second review's cases all held for the plan as it stood. They are listed
below with the fix now in the specification.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================
S1    A same-ratio crossfade could start into   high      Every switch raises its request only      run ``crossfade`` (the
      a path that had just run another ratio              once the incoming path holds a full       ratio-8 fade right after a
      and held about 31 of its 256 samples,               history at the target ratio. Each         cut from ratio 4)
      and on the opposite decimation phase.               stream's decimation phase counts from
                                                          the core reset, so two paths at one
                                                          ratio are always in step.
S2    A ratio change could cut over thousands   high      The history is filled before the request  runs ``cut`` and
      of cycles after the strobe, within a                rises, so the cut follows the strobe at   ``crossfade``
      symbol.                                             the incoming path's next output.
S3    An asynchronously asserted reset drives   high      Each synchronizer is followed by two      timing of the retiming
      synchronous reset inputs and can clear a            clk_core registers, so assertion is also  registers in every sign-off
      request flop a cycle late, corrupting               aligned and timed.                        run, the ``reset`` crossing
      the live domain.                                                                              entries, runs ``core_reset``
                                                                                                    and ``reg_reset``
S4    ``reg_clk_phase`` within 1.0 ns of a 2.0  medium    A second output delay of 500 ps against   sign-off timing of the
      ns clock can be seen on either core                 clk_core. The integration notes give the  ``func`` mode
      edge.                                               sampling rule.
S5    The register clock is stopped while both  high      The register clock stops only after both  run ``phase`` (both resets
      resets are asserted, so the register                resets have been asserted together for    together, released on both
      port is never reset.                                four cycles. The register reset is then   core-edge phases) and the
                                                          held for at least two register clock      four-state reset check
                                                          edges after the clock restarts, and the
                                                          AXI valid and ready outputs stay low
                                                          until it ends. The root gates open
                                                          during the core reset.
S6    A core reset after an accepted            high      The register port holds the access and    runs ``core_reset`` and
      coefficient write could leave the AXI               repeats both writes after the core        ``reg_reset``
      port without a response. Which reset                reset. Only a core reset returns the
      returns set ownership was not stated.               sets to the register port.
====  ========================================  ========  ========================================  ============================

4 Review of the late changes
============================

The leaf clock gates, the grid over the SRAMs and the hold repair in the
shift mode were added after the first sign-off run, and were reviewed in the
same way from the requirements and the specification alone. The findings are
listed below. The review found reset, scan, the macro hold margins and the
routing resources over the clusters sound.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ============================
T1    Leaf gates add up to about 88 ps at the   medium    The tree balances every sink, leaf-gated  sign-off ``clocks`` (port
      slow corner in front of 16 flops. An                or not. The specification states the      registers within 9.4 ps of
      output register behind one could be                 leaf gates, their size and that port      the mean) and ``slack``
      clocked 88 ps after ``out_valid``, past             budgets lose any latency above the mean.  (+28.9 ps), own skew check
      the skew target, and the output budget                                                        (29.3 and 48.2 ps), run 12
      never counted clock latency.
T2    The drop figure did not state its corner  medium    The specification states the SRAM power   sign-off ``ir`` at the slow
      or its SRAM power. The kit's SRAM views             counted. The slow corner read 3.02% on    corner, run 12 (2.53% and
      carry power, and a fixed power at 0.63 V            VDD (run 11), so the M8 and M9 straps     2.13%)
      draws more current than at 0.70 V.                  were widened to 2.0 um and the drop is
                                                          now judged at the slow corner.
T3    The hold repair under the shift           low       The specification describes the second    sign-off ``slack`` in the
      constraints was not in the plan, and the            repair and why the misses are repaired    ``shift`` mode, runs 09 and
      miss it mended ends at a data pin that a            rather than excepted.                     12
      scan flop ignores in the shift mode.
====  ========================================  ========  ========================================  ============================

5 Review of the closure changes
===============================

The change to the core reset after a stop of the register clock and the
post-route ECO stage were reviewed together from the requirements and the
specification alone, and the clock gate of the register port's settings in a
second review of the same kind. The first review drove random reset
sequences into the old and new reset logic side by side, reran the testbench
runs on the changed RTL, and compared the routed databases before and after
the ECO. Its findings are listed below with what was done.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ============================
U1    The changes edit the frozen RTL and       medium    None. The changes were asked for as       whole sign-off, run 14
      flow instead of an ECO patch applied to             fixes at the cause with a rebuild, and
      a copy with its own sign-off                        the ECO stage as a stage of the flow.
      configuration.                                      The rule for a patch applies to a change
                                                          asked for as an ECO. Each RTL change is
                                                          named in the RTL freeze record.
U2    The reviewed database was routed from     medium    Rebuilt from the reviewed RTL, with the   equivalence and whole
      an earlier form of the reset change.                ECO run again.                            sign-off, run 14
U3    ``core_reset`` is now an OR of a          low       None needed. Both inputs are registers    sign-off ``slack``, run 14
      register and a decode of the restart                of clk_core, and the reset tree is timed
      count, driving every core reset and the             like any path.
      root gate enables.
U4    The specification did not say that the    low       The specification states that the core    run ``phase`` (arready
      core leaves reset up to two cycles                  leaves reset up to two cycles later       figures unchanged); the two
      later after a stop of the register                  after a stop, and the integration notes   cycles themselves are not
      clock, which moves the stream phases.               repeat it.                                checked by a run
U5    A four-state simulation that asserts the  low       None in the RTL. The integration notes    \-
      core reset alone at power-up keeps the              state it beside the power-up rule.
      core unknown.
U6    The first retiming stage also drives the  low       None. The scan path is idle while         sign-off ``crossings``, run
      scan input of the next flop of its                  ``scan_en`` is low, and the crossing      14
      chain.                                              check finds one functional load.
U7    The ECO pads endpoints that already meet  medium    None. The flow's hold margin is 5 ps,     ``check-hold`` (1.44%) and
      hold (885 buffers, hold buffer area                 and the stage repairs hold below it, as   sign-off ``slack``, runs 13
      0.70% to 1.66%).                                    the clock tree stage does. The present    and 14
                                                          layout missed hold in both modes before
                                                          the ECO.
U8    A database that needs nothing was still   medium    Each repair runs only where its target    second pass of the stage,
      changed by a second pass.                           is missed.                                run 13 (nothing repaired)
U9    A repair that only rewires nets could     medium    The router runs after any repair, and     the stage's own checks, run
      skip the route and save open nets.                  the stage fails on an unwired net.        14
U10   Setup repair may change the routed clock  medium    Setup repair runs with the tree's         clock summary before and
      tree unseen.                                        changes left out, unchanged cells are     after in the stage, run 14
                                                          locked, and the clock summary is part
                                                          of the figures.
U11   The shift figures loaded the shift        medium    The shift constraints are read as a       shift figures equal those
      constraints on top of the functional                named mode, which replaces the            of the finish stage
      ones.                                               functional ones.
U12   Nets changed by the first mode's repair   low       None. The repair's own timing of those    figures after the ECO, from
      are timed on stale parasitics in the                nets is an estimate, and the figures      a new extraction
      second.                                             after the route come from a new
                                                          extraction in a session of its own.
U13   The stage never failed.                   medium    It fails on router violations, unwired    the stage, runs 13 and 14
                                                          nets, negative slack and electrical
                                                          violations after the route.
U14   The stage unlocked the taps that the      low       Only the cells that the stage locked are  the stage
      floorplan had locked.                               unlocked.
U15   The incremental global route ran without  low       The stage sets the route stage's          the stage
      the route stage's layer adjustment.                 adjustment.
====  ========================================  ========  ========================================  ============================

The review of the settings clock gate found no functional fault. It ran the
old and new register port side by side on random traffic with resets and
ownership races for 2.8 million core cycles without a mismatch, and proved
the new register port equal to the old one with the gate taken as an enable.
Its findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ============================
V1    The settings branch is deeper than the    medium    Measured after the tree: the register     own insertion check and
      rest of the register clock. Left later,             clock's flops span 273.7 to 286.5 ps at   sign-off ``clocks`` (port
      it moves the mean that the AXI budgets              the slow corner, the port registers lie   skew 9.1 ps), runs 13 and
      count from; balanced, it adds insertion.            within 9.1 ps of the mean, and the        14
                                                          latest clk_reg flop is at 283.8 ps
                                                          against 420 ps.
V2    No functional check sees the gate's       low       None. The data inputs keep their write    the register clock domain
      enable: a gate stuck open changes no                condition, so a gate stuck open shows     line of the idle power
      value, only power.                                  only as power. The idle power report      report
                                                          gives the register clock domain's power
                                                          (0.114 mW idle at the slow corner, 0.324
                                                          mW before the gate), and the loss is
                                                          listed as a weakness.
V3    The specification did not describe the    low       Section 8 describes the gate, its         \-
      gate, the buffers behind it and its                 buffers and the balance with the rest of
      effect on the port budgets.                         the register clock.
====  ========================================  ========  ========================================  ============================

6 Review of the overrun flag ECO
================================

The ECO of release 1.1, which adds ``STATUS.OVERRUN``, was reviewed from the
requirements, the specification and the ECO plan before its RTL patch was
written. The review worked the cases by hand and ran the plan's logic as a
model beside the 1.0 RTL in a simulation, against a model of the interface
text. The fastest legal input, a sample in the first cycle after each kind of
core reset, a register reset alone, a set meeting a clear, the read path, the
clock domains of the new paths and the idle power showed no fault. The
findings are listed below with what was done.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ============================
O1    A register reset that falls in the core   medium    None in the logic, since ``TIMEOUT``      \-
      cycle before or after the handshake of a            behaves so in 1.0 and the clear is
      clearing ``STATUS`` write still clears              already in the core. The interface now
      the bit, without a response. The text               states that the order is free for a
      said that an access is dropped and that             register reset during a ``STATUS``
      the bit is kept through a register                  clear, and that software reads
      reset.                                              ``STATUS`` after the reset.
O2    The interface did not give the cycle in   medium    The interface gives the edge of the       run ``core_reset`` (first
      which the first sample after a core                 first sample after each order of          cycle after the reset)
      reset is taken, on which the new rule               release, as measured: the 4th edge
      for that cycle depends. After a stop of             after the core reset alone, the 4th,
      the register clock it is the 4th, 5th               5th or 6th after both.
      or 6th edge after the release, by the
      release order.
O3    Chains 5 to 7, the short ones, run in     medium    Each new flop joins the chain that        ECO record, run 16 (chain
      the east, and the new flops stand in the            passes nearest to it, one to a chain.     table and the longest new
      west. Joining them there adds about                 The chains then differ by up to two       scan link), own scan shift
      0.65 mm of scan wire across the filter              flops, and the specification states       check of the ECO layout
      columns and breaks the placement rule of            it.
      the chains.
O4    The plan wrote no new chain table, so     medium    The edit writes the ECO's chain table     own scan shift check of the
      the scan shift check of the ECO would               and the ECO's scan check reads it.        ECO layout
      pass the 1.0 lengths and fail on three
      chains.
O5    "The clear takes effect in the core       low       The interface states that the bit is      run ``registers``
      cycle before the response" read as the              cleared at the end of that cycle, and
      bit being 0 in that cycle, while a read             that a read captured at the edge at
      captured at the edge at which the                   which ``s_axi_bvalid`` rises still
      response rises returns 1.                           returns 1.
O6    The integration notes said that no flag   low       Sections 2 and 6 of the integration       \-
      marks a fast input and gave the 1.0                 notes are updated for release 1.1.
      chain lengths.
====  ========================================  ========  ========================================  ============================

7 Review of the leakage recovery ECO
====================================

The threshold-voltage swap of release 1.2 was reviewed from the requirements,
the plan of the stage and its scripts at the stage's first commit, on the
finished 1.1 layout and the swapped layout built from it. Sessions of the
layout tool timed chosen endpoints at the slow and fast corners on both
layouts, traced their worst paths and fan-in cones against the swap table, and
tried swaps back. The stage's endpoint tables and survey were compared with
the 1.1 sign-off results and with a trial sign-off run of the swapped layout.
The idle-power check was run on the swapped layout with the 1.1 workload
activity, and the merged GDS was counted cell by cell against the DEF. The
rules and goals were read and recomputed, and the hand-off Liberty was not
built. The crossfade product path carries no swap, and sign-off reads 27.16 ps
on it in 1.1 and 27.10 ps after. The SRAM reads are registered beside the
macros with no logic in between, so no swap lies on a path that starts at an
SRAM, the pre-adder registers keep 31.5 ps, and no SRAM endpoint comes near
the 90 ps margin (lowest 100.5 ps). No endpoint lost hold with a swapped cell
on its worst hold path, and the hold-buffered paths lost at most 0.92 ps. The
merge places each master as often as the DEF does, LVS passes, DRC keeps the
68,939 stock markers of 1.1, and the static drop stays at 2.53% on VDD and
2.14% on VSS. The idle-power ratio falls to 11.0%, 8.7% and 8.6% at the slow,
typical and fast corners (11.7%, 8.8% and 8.6% in 1.1), and hold at the
typical corner, which the stage does not time, stays at 15.0 ps. These cases
showed no fault.

The findings are listed below with what was done.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ============================
L1    Sign-off of the swapped layout reads      high      The goal stays. An SLVT cell that misses  sign-off ``goals`` on the
      0.2859 mW for ``cell_leakage_power_mw``             setup at RVT now steps back to LVT, and   swapped layout (runs 20 and
      against the goal of 0.282 mW, 24.0%                 the setup margin was derived again (L7).  21)
      below 1.1 rather than 25%. The 27%                  The stage then reads 24.3% and sign-off
      estimate gives every cell the whole                 0.2815 mW, 25.1% below 1.1. An estimate
      slack of its worst path, so cells in                path by path is left for a later ECO.
      series spend one path's slack many
      times. Round 1 took back 3,457 of its
      7,782 swaps for setup, and the stage's
      own timer reads 23.1%.
L2    The two leakage goals disagree. The       low       The goals were fixed before the first     sign-off ``goals`` on the
      stated basis of ``leakage_power_mw``                sign-off run and are not moved. The plan  swapped layout
      (3.470 less 27% of 0.376 mW) gives 3.37             now states the 0.03 mW added to the
      mW, not 3.40 mW. The 3.40 mW goal allows            estimate, and the goal of the cells is
      a cut of 18.6%, so the swapped layout               the one that binds.
      passes it at 3.3795 mW while it fails
      the goal of the cells.
L3    Five endpoints end below the 20 ps setup  medium    A settling round after the hold checks    own slack check
      margin although their 1.1 slack was                 times setup again against the 1.1 bounds  (``compare.py``) without the
      above it. The lowest,                               and takes back swaps of any round until   setup allowance
      ``partial_high_q[21]`` of path 0 column             every endpoint meets them. The 0.25 ps
      2, reads 19.89 ps (38.58 ps in 1.1). The            allowance is for hold alone.
      hold check at the fast corner took back
      ten swaps of loads on its path's nets,
      whose higher input capacitance slows the
      path's drivers, and setup is not timed
      again. The next round takes its bound
      from the lowered slack, and
      ``compare.py`` passes it with the 0.25
      ps that the plan allows for hold only.
L4    Hold of the SI pin of                     medium    The 0.25 ps now apply only where no swap  stage hold checks, own slack
      ``g_stage[1].odd_q[2][1]`` in the                   lies in the searched cone, and near       check (``compare.py``), fast
      cascade falls at the fast corner from               swaps are taken back otherwise.           corner in both modes
      14.549 to 14.292 ps in both modes. The              ``compare.py`` reads endpoint tables
      loss comes from two swapped loads on the            only, so the rule for an endpoint with a
      path's one net (``_55903_`` and                     swapped cell on its hold path and the
      ``_55905_``, FAx1 SLVT to LVT). The plan            SRAM margin rest on the stage alone.
      allows 0.25 ps only for swaps more than
      four cells back, but the hold repair and
      ``compare.py`` allow 0.26 ps on every
      endpoint without a swap on its path.
      Four SI endpoints below the floor pass
      in this way.
L5    At the stage's first commit, ``leakage-   medium    Each target now has its rule in the       ``make signoff`` and ``make
      checks``, ``leakage-views`` and                     copy, as for release 1.1. ``make          views`` (run 21)
      ``leakage-signoff`` are declared but                signoff`` runs the ECO's sign-off and
      have no rule, so make finds nothing to              checks, and ``make views`` builds the
      do and exits 0. ``make signoff`` does               1.2 views.
      not run the ECO, so the idle-power
      figure, the scan shift simulation and
      the hand-off views of release 1.2 are
      never made.
L6    The hand-off Liberty changes for the top  low       The integration notes list the changed    sign-off ``slack`` (output
      level, which the plan does not state.               arcs of the 1.2 Liberty, as for release   setup), hand-off Liberty of
      Sign-off reads the output slack of                  1.1. Every port keeps its budget.         the swapped layout
      ``gl_switch_req`` 62.5 ps lower than in
      1.1 (177.4 to 114.9 ps at the slow
      corner) and that of ``gl_gain_ack`` 24.9
      ps lower, so their clock-to-output arcs
      rise by about as much.
L7    The 20 ps setup margin is not derived,    low       The margin is now 10 ps, derived in the   trial sign-off against the
      and its reason runs the wrong way. Sign-            plan from that difference and twice the   stage's endpoint tables (run
      off reads more slack than the stage's               flow's repair margin.                     20)
      timer, 2.7 to 26.4 ps more on the 424
      endpoints that the stage leaves below 40
      ps, so that difference needs no margin.
      The effects of the top level are given
      no figure.
L8    The comment above the candidate loop of   low       The comment now refers to the settings.   \-
      ``swap.tcl`` takes registers as
      candidates and half of the slack in a
      round. The settings allow the data class
      alone and 35%.
====  ========================================  ========  ========================================  ============================


8 Review of the three-column derivative
=======================================

The derivative csf_c3 was reviewed from the requirements, its plan
(*Three-column derivative csf_c3*), the floorplan and clocking sections of the
specification, the integration notes and the flow scripts that the plan relies
on, together with the first complete layout of the derivative and the 1.0
layout for comparison. The placed and finished DEF files were measured by
script, the clock tree was traced through the finished netlist, and sessions of
the layout tool timed the SRAM paths and the root gate enables at the slow and
fast corners on the extracted parasitics. The static drop analysis of sign-off
was repeated with the same solver, first on the 1.0 layout, where it gave the
sign-off figures again, and then on the derivative. A short simulation of the
RTL made register and coefficient accesses at three and four columns. The
sign-off command, the testbench and the own checks were not run on the
derivative. Distances below are Manhattan.

The pins fit their edges at the flow's minimum distance of two tracks (96 nm
on M4 and M5). The 114 north pins have 43.2 um over the west zone (899 M5
tracks, 228 needed) and were placed within 12.8 um. The 20 south pins other
than ``clk_core`` have the 15.8 um of the middle channel (329 tracks, 40
needed) and were placed within 3.3 um, with ``clk_core`` at x = 93.42 um. The
29 west and 37 east pins take 16.9 and 39.6 um of their 100.4 um edges.

Each cluster is 30.64 um wide (6.08 um history stack, 16.2 um channel and
8.36 um coefficient macro). The band between the coefficient macros of the two
rows is 100.44 - 2 x 42 = 16.44 um high (29.40 um in csf) and widens to
33.24 um between the history stacks. The column logic of both paths was
placed. Over the rows outside the macros and their halos, the placed
utilization is 55.2% in the band (56.2% in csf), 54.9% over the clusters,
24.9% to 61.0% in the three south channels and 52.1% over the core, and the
band reaches 56.5% after the clock tree and repair. Four of 127 bins of 10 by
10 um exceed 70%, the highest 78% in the west zone. Global routing ends with
one overflow on M6 and detailed routing with no violation.

The tree places its root buffer at the clock pin, and a 42 um trunk up the
middle channel reaches the root gates at y = 43.74 um (x = 89.4 to 95.9 um),
two buffer levels from the pin for the path and cascade gates and three for
the crossfade and register clock gates. At the slow corner the clk_core flops
see 255.7 to 284.9 ps and the SRAM internal clock points (pin arrival plus 40
or 70 ps) 263.1 to 283.0 ps, so the skew is 29.2 ps against 80 ps and the
insertion 284.9 ps against 350 ps. The clk_reg flops see 264.5 to 279.1 ps
against 420 ps. The root gate enables keep at least 231.6 ps of setup and
172.8 ps of hold.

The drop analysis gives the 1.0 layout 2.53% on VDD and 2.14% on VSS, as its
sign-off did. With the derivative's feed points and the 1.0 power of each
instance of the same name, or else of the same master (98.4 mW, of which
86.5 mW in the 18 SRAMs, against 128.5 mW), the derivative reads 2.48% on VDD
(15.6 mV, over the front history macro of path 1 column 1) and 1.91% on VSS.
The lattice of the plan puts six of the nine VDD bumps (rows at y = 1.3 and
101.3 um) and four of the eight VSS bumps (x = 2.2 and 152.2 um) at the die
edge with half a pad over the block. Moved by 12.5 or 25 um in either
direction, the lattice gives at most 2.84% (VSS). These figures are estimates,
because the activity is that of the 1.0 workload and the SRAM power rests on
the estimates of the specification.

The SRAM reads are registered at the macros. At the slow corner the 218 ps
access reads 239.8 ps with the SRAM derate of 1.10, the wire to the read
register adds 0.3 ps, and the slack is at least 707.6 ps. From the read
registers to the pre-adders the slack is at least 74.2 ps (path 0 column 1,
17.6 um), and the longest spread (52.2 um in path 1 column 0) keeps 193.9 ps.
At the fast corner the macro outputs meet hold at their read registers by at
least 131.0 ps, the flops that drive the macro inputs by at least 16.0 ps, and
the read registers at their next flops by at least 13.7 ps. The SRAM path
figures are estimates, because the SRAM views have a typical corner only. The
whole layout meets setup by 22.98 ps and hold by 7.72 ps.

At three columns the RTL decodes column 3 of the coefficient window as outside
the map. The simulation read ``ID`` as 0x43534601, wrote and read back a word
of column 2 with OKAY, and got SLVERR with data 0 for a read and SLVERR for a
write at column 3, after which the column 2 word was unchanged. The same
accesses at four columns got OKAY.

The 7,544 scan flops form eight chains of exactly 943, and no chain ends on a
flop of the reset logic. Both ends of every chain lie within 16.6 um of the
south edge and 4 to 94 um from their pins (13 to 100 um in 1.0). The longest
chain runs 1.70 mm, and hold in the shift mode is met by 7.72 ps at the fast
corner.

The findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Failing case                              Severity  Fix or reason for none                    Covered by
====  ========================================  ========  ========================================  ============================
D1    The testbench patch of the plan keeps     medium    The testbench patch moves those accesses  runs ``core_reset`` and
      the accesses of runs ``core_reset`` and             to column C-1 and indexes the words by    ``registers`` at three
      ``registers`` to column 3                           C. The ``registers`` run reads and        columns (``make
      (``coef_address(3, 5, 2)``,                         writes column 3 and expects SLVERR, data  c3-function``), vector check
      ``coef_address(3, 13, 9)`` and                      0 and no change in columns 0 to 2, and    in CI
      ``core_reset_during_write(3, 2, 2)``)               ``core_reset`` writes column 3 of set 5
      and the word index of four columns (``64            and runs the set. The vectors are
      * set``). csf_c3 answers each access                generated at three columns into
      with SLVERR, so both runs fail. The plan            ``tests/cases/c3``.
      lists a fourth-column access that the
      patch does not hold, and no vectors at
      three columns are in the checkout.
D2    ``ID`` reads 0x43534601 in both           low       The derivative's RTL patch sets ``ID``    runs ``registers`` and
      products, so software can tell them                 to 0x43534603, and the interface states   ``phase`` at three columns,
      apart only by an access that gets SLVERR            both values. The block's ``ID`` stays as  which read ``ID``
      (a read at 0x1C00), which many hosts                released.
      take as a bus fault. A driver that
      trusts ``ID`` and loads a 64-tap set
      into csf_c3 gets SLVERR on the 16 words
      of column 3 and a 48-tap filter of the
      outer 24 tap pairs, whose mirror taps
      fall at other ages.
D3    The plan puts the reach of the gated      low       None in the layout. The tree balances     own skew and insertion
      branches at about 60 um and of the                  the branches to 29.2 ps of skew, and the  checks on the derivative
      ungated ones at about 50 um, and the                divider's path to its gate keeps 518 ps.
      register clock divider within a few                 The plan now gives the measured reach.
      micrometres of the entry. In the first
      layout the sinks lie up to 102.7 um
      (path 0), 85.0 um (path 1), 112.5 um
      (cascade) and 94.4 um (crossfade) from
      the root gates, the ungated ones up to
      135.2 um (median 91.1 um against 42.0
      and 46.2 um for the paths), and the
      divider flop 72 um from the register
      clock gate.
====  ========================================  ========  ========================================  ============================

9 Review of the spare cells
===========================

The spare-cell plan (*Three-column derivative csf_c3*, section Spare cells)
was reviewed from the requirements, the plan and the derivative's trial
layout of run 26. The review did not run before the first placement, as it
should have: one trial placement ran while the flow scripts were being
debugged, the trial layout of run 26 followed, and the review worked its
cases on that layout while the first release run of 1.4 (run 27) was under
way. Its findings did not reach that layout. They reached the layout of run
28, which the disposition table at the end of this section gives. Slacks are those of the finished layout after the leakage
stage, from OpenROAD with the slow Liberty, the DEF, the functional SDC and
the slow-corner SPEF. The delay of an added gate was estimated, not timed.
Each wire runs from the flop to the centre of the nearest island and back
at 0.173 fF and 32.3 ohm per micrometre. The gate's delay is read from the
slow RVT Liberty at that load and at 40 ps input slew or the path's slew if
larger. The upstream driver's extra delay is taken at 6.5 ps/fF, and the sum
carries the 1.05 late derate. Zone utilization and static IR drop near the
islands were not computed.

The findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Case                                      Severity  Finding or fix                            Covered by
====  ========================================  ========  ========================================  ============================
P1    An extra term in a register write         none      The fix fits. ``class_override`` keeps    estimate of this review
      enable (``u_regs.class_override``,                  about 142 ps and the worst register
      island w22 at 6.9 um).                              endpoint (``desc_ratio[27]``) about
                                                          34 ps on the 2 ns register clock.
P2    An inverted select in the crossfade       high      An INVx1 at island b3 leaves about        trial layout, timing at SS
      (``u_crossfade.select_set``, 15.9 ps                -46 ps. The held flag at                  after the leakage stage
      slack, island b3 at 14.6 um).                       ``switch_done`` (225.8 ps) fits. The
                                                          plan must keep a stated setup reserve
                                                          on crossfade control endpoints, or
                                                          exclude the leakage swap from them.
P3    One changed threshold compare bit         high      XNOR2 with NAND2 costs about 100 ps       trial layout, timing at SS
      (``u_detector_upper.level[0]`` 15.7 ps,             and leaves -92 and -83 ps. The leakage    after the leakage stage
      ``u_detector_lower.level[0]`` 15.1 ps).             stage took 16 to 23 ps from these
                                                          endpoints. A reserve of about 110 ps
                                                          on the level flops is needed.
P4    Tie cells and their load.                 low       Every one of the 96 tie nets has exactly  placement check, and the
                                                          10 pins and 7.0 to 9.4 fF, so every       SPEF read of the sign-off
                                                          spare input is tied. The review found no  command
                                                          max_capacitance for TIELOx1 in the slow
                                                          Liberty. The platform's slow RVT view
                                                          that the flow reads gives 46.08 fF, so
                                                          the plan's limit stands. Each tie net
                                                          has the name of
                                                          its tie cell, and the SPEF read gives
                                                          more than 1,000 unmatched-pin warnings.
                                                          The nets need names of their own.
P5    A held flag in the controller, register   high      No spare flop is on the ungated branch.   the review's trace of the
      port or detectors, and spare flop                   Of 64 spare flops, 25 are behind          spare flop clocks on run 26's
                                                                                                    layout
      timing and scan.                                    function-enable gates (23 from synthesis
                                                          and the register settings gate), so
                                                          such a flop captures only when an
                                                          unrelated register loads. The flops of
                                                          the west and east islands must be
                                                          clocked from root-gate leaves of the
                                                          branch that they serve, with some on
                                                          the ungated branch.
P6    Utilization of the fullest zone with and  open      Not computed in this review. The static   not covered
      without spares, and static IR drop near             IR drop near the west islands was not
      the islands.                                        computed either.
====  ========================================  ========  ========================================  ============================

The endpoints, islands and estimates are given below.

=========================================  ======  =======  =========  ========  ========
Endpoint                                   Island  Wire um  Slack ps   Added ps  Left ps
=========================================  ======  =======  =========  ========  ========
``u_regs.class_override`` (NAND2)          w22     13.8     193.7      52        142
``u_regs.desc_ratio[27]`` (NAND2)          n01     21.7     95.7       62        34
``u_crossfade.select_set`` (INV)           b3      29.2     15.9       62        -46
``u_crossfade.switch_done`` (AND2)         b3      27.6     225.8      70        156
``u_detector_upper.level[0]`` (2 gates)    w12     22.4     15.7       108       -92
``u_detector_lower.level[0]`` (2 gates)    w12     14.5     15.1       98        -83
=========================================  ======  =======  =========  ========  ========

Before the leakage stage the level flops had 31.0 to 44.5 ps of slack. No
crossfade or detector control endpoint could take even one RVT stage after
that stage, which runs down to a 10 ps setup margin. Note that the crossfade
flops stand in the band, so their nearest island is b3 and not one of the
east zone.

The spare flops have no timing path at D, because D is tied. Their SI pins
are timed, with hold slack of 36.7 ps or more at SS and 11.3 ps or more at
FF, and setup slack above 850 ps. Every spare flop is in a chain. Of the 64,
38 sit on leaves of the path and cascade root gates and 1 on the register
clock gate. The clock pin load added to gated branches was not summed, and
the ungated branch carries none. The spare gates have constant inputs and
never switch. In ``scan_chains.tsv`` each of the 8 chains holds 951 flops,
with 4 to 10 spare flops a chain, so the chains stay balanced.

The table below gives what release 1.4 does with each finding.

====  ===========================================================================
No.   Disposition in release 1.4
====  ===========================================================================
P1    none needed
P2    fixed in run 28: the layout keeps a setup reserve of 110 ps on the
      crossfade's select, set and valid flags and ``switch_done``, and on the
      detectors' level flops (30 endpoints). The flow constrains the paths
      into them to 890 ps, and the leakage stage reads the same constraint
      and keeps its 10 ps margin on top. After the stage the four
      ``select_set`` flops keep 122.1 to 129.0 ps at SS in the flow's timer
      with the flow's parasitics, against 15.9 ps in the review, so the INV
      of P2 (62 ps) fits. A first run of the fix lost the reserve in the
      leakage stage, whose make call did not pass the derivative's setting,
      and left ``select_set[2]`` at 14.2 ps in sign-off's parasitics
      (run 28). The setup reserve is the layout's; sign-off judges the full
      period.
P3    fixed in run 28, as P2: the four level flops keep 122.4 to 127.8 ps,
      against 15.1 to 15.7 ps, so the two gates of P3 (98 to 108 ps) fit.
P4    fixed: the names were more serious than the review rated them. The first
      sign-off run of the 1.4 derivative (run 27) could not read the netlist,
      which held a net and a cell of one name, and found the 96 tie nets
      without parasitics. The tie nets now take names of their own
      (``spare_<island>_low<g>``). The tie load is within the cell's limit.
P5    fixed in run 28: each spare flop takes the clock net of the nearest flop
      on the ungated ``clk_core`` or directly behind a root gate. The
      placement check holds this and counts them: 14 ungated, 16 each on
      path 0 and path 1, 14 on the cascade and 4 on the crossfade. The spare
      flop that sign-off's equivalence left undecided in run 27 sat behind a
      synthesized gate; with these clocks every register is proved.
P6    computed in run 28 (``make c3-zones``): the fullest zone is the channel
      of the third north cluster, at 66.9% of its free row area finished,
      66.2% without the spares; the west zone is at 56.3% and 55.7%. The
      drop with the islands in is sign-off's 2.50% on VDD. The drop near the
      islands alone was not computed.
====  ===========================================================================


10 Review of the register port reset ECO
========================================

The ECO of release 1.5, which adds ``port_open`` and holds the five handshake
outputs low through the register reset, was reviewed before its first layout.
The review read the requirements, the plan (*Register port outputs in reset
(ECO)*), the RTL patch as applied in the patched copy, ``edit.tcl``,
``repair.tcl``, the make rules and sign-off configuration of the ECO, sections
6.1 to 6.3 of the specification, sections 4.1, 4.5 and 5 of the interface
document, section 5 of the integration notes, both sets of constraints and
section 1.1 of *Three-column derivative csf_c3*.

In the simulator, the eleven clk_core registers of the 1.2 clock and reset
unit were set to each of their 2,048 start states, on the 1.2 and on the
patched RTL. A stand-in port register started at 1, both reset ports fell 0.1
ns after time 0 and were held for 16 cycles. A four-state run started from
unknown registers, and one start with the synchronizer output already at 0 was
run in the simulator and in Verilator. The full 1.2 and patched RTL then ran
an AXI master of the review's own. Each reset fell alone at eight points of a
write and of a read whose response was held. The first access after each reset
was made on both register clock phases, and a ``SET_RELEASE`` write was met by
the fall of ``rst_reg_n`` at seven points.

Timing sessions read the finished 1.2 layout, and the finished csf_c3 layout,
which has the same register, at SS and FF with their parasitics. The new cells
were timed on a small netlist of their own with the kit's Liberty, with wires
of 0.173 fF and 32.3 ohm per micrometre, so every figure of a new path is an
estimate. The fill around each start point of the edit was counted on the 1.2
database. The plan's commit was reviewed, and files that reached the working
tree later are named where they change a finding. No edit, placement, route,
repair, sign-off or gate-level simulation was run. Neither the testbench nor
the directed case of the working tree was run on the patched RTL, and the idle
ratio was estimated, not measured. Distances are Manhattan.

Of the 2,048 start states, 16 reach the fault, and all four retiming registers
hold 1 in each of them. ``restart_edges`` may hold any value. The table gives
the three groups.

==============  ============  ===========  ========  ======================================
both_history    reg_toggle    reg_reset    States    Register clock edges before the stop
==============  ============  ===========  ========  ======================================
111             0             0 or 1       8         none
111             1             0            4         one, at core edge 1, without reset
011             1             0            4         one, at core edge 1, without reset
==============  ============  ===========  ========  ======================================

In these states the 1.2 outputs keep their start values from the fall of the
ports to the sixth core edge after the release, 21 core edges for a reset of
16 cycles. In the other 2,032 states they fall at core edge 1 to 5 after the
fall of the ports (512, 672, 340, 320 and 188 states). With ``port_open`` the
outputs are 0 from the fall in all 2,048 states, and ``port_open`` rises at
E1, the tenth core edge after the release, in every one. The four-state run
gives 0 from the fall, where 1.2 gives an unknown level up to core edge 3.

The clock arrivals were timed on the 1.2 layout. The leaf that the register
joins reaches its sinks at 234.6 to 277.4 ps at SS and 136.3 to 159.0 ps at FF
(early to late). The synchronizer is reached at 231.9 to 271.7 ps and 135.8 to
157.7 ps, and ``reg_reset`` at 230.1 to 272.4 ps and 134.5 to 157.4 ps. The
table gives the new paths, timed where the path exists in 1.2 or csf_c3 and
estimated otherwise.

======================================  ============  ================================================
Path                                    Check         Figure
======================================  ============  ================================================
handshake outputs, 1.2                  setup, SS     677.0 to 714.7 ps slack, timed
handshake outputs, 1.2                  hold, FF      65.7 to 82.5 ps slack, timed
the same through the AND gate           setup, SS     about 630 to 670 ps, the gate about 45 ps
the same through the AND gate           hold, FF      about 83 to 100 ps, the gate about 17 ps
``port_open`` to the outputs            setup, SS     about 490 ps arrival, 715 ps slack
``port_open`` to the outputs            hold, FF      about 66 ps
``reg_reset`` to ``port_open`` D        setup, SS     about 690 ps
``reg_reset`` to ``port_open`` D        hold, FF      about 59 ps (57.1 ps timed in csf_c3)
clear to RESETN, 166 um unbuffered      recovery, SS  about 620 ps
clear to RESETN, 166 um unbuffered      removal, FF   about 64 ps (45.8 ps timed in csf_c3, about 80
                                                      um with two buffers)
clear to RESETN, 166 um unbuffered      slew, SS      about 326 ps at RESETN, limit 320 ps
``rst_reg_n`` through both clear arcs   none          about 543 ps at SS, not timed by the flow or by
to the outputs                                        sign-off
======================================  ============  ================================================

The findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Case                                      Severity  Finding or fix                            Covered by
====  ========================================  ========  ========================================  ============================
R1    Start states that reach the fault, from   low       The fix covers all 16 states in two and   directed case of the port
      the 1.2 clock and reset unit (case 1).              in four states. The plan's cause is       reset bench from a forced
                                                          narrower than the states found.           fault state
                                                          ``core_retime`` and ``reg_retime`` must
                                                          also hold 1, or the requests fall at
                                                          edge 1 and the port takes a reset edge
                                                          at edge 2 or 3, and a history of 011
                                                          with ``reg_toggle`` at 1 reaches the
                                                          fault too. The plan should name the 16
                                                          states. The directed case in the working
                                                          tree starts from the first group.
R2    A two-state start with ``reg_sync_n``     low       The fall of ``rst_reg_n`` leaves          directed case of the port
      already 0 and ``port_open`` at 1, in one            ``reg_sync_n`` at 0, so no falling edge   reset bench, random starts
      of the 8 states without a register clock            reaches the clear, and no register clock  in Verilator
      edge (about 0.09% of random starts).                edge comes. The outputs keep their start
                                                          values through the reset, in the
                                                          simulator and in Verilator alike,
                                                          although the cell clears on the level. A
                                                          random-start run must therefore not
                                                          judge the outputs before the first
                                                          register clock edge in reset. The
                                                          testbench change in the working tree
                                                          does so, and the directed case starts
                                                          its other registers unknown, which
                                                          avoids it.
R3    Bench, faults and copy of the ECO as      medium    At that commit ``make                     ``make port-reset-bench``,
      committed with the plan.                            port-reset-bench``, which the four        sign-off ``faults`` of the
                                                          ``[[fault]]`` entries call, had no rule,  ECO
                                                          the three fault patches were missing and
                                                          ``tb.patch`` was not committed, so the
                                                          copy could not be made from a clean
                                                          checkout. The bench judged the outputs
                                                          only after six cycles and two register
                                                          clock edges in reset, so
                                                          ``port_reset_not_cleared`` and
                                                          ``port_reset_output_ungated`` would have
                                                          survived it. The working tree now holds
                                                          ``bench.mk``, a directed case from the
                                                          stopped start of R1 with held responses
                                                          and first accesses, a check from the
                                                          fall in the top-level bench, and the
                                                          three patches, none of them committed.
                                                          They must be committed together, and
                                                          R7's case added.
R4    ``make signoff`` after the ECO is added.  medium    It runs the sign-off of 1.1, 1.2 and      ``make signoff``
                                                          csf_c3 but not ``port-reset-signoff``,
                                                          so the ECO's sign-off, idle ratio and
                                                          scan check are never made by it, as L5
                                                          found for 1.2. The target must call it.
R5    Each reset alone in mid-traffic, at       none      With ``rst_reg_n`` alone the five         simulation of this review
      eight points of a write and of a read               outputs fall with the port in every run
      with the response held (case 2).                    and stay 0 to E1, where 1.2 kept them up
                                                          for one to four core cycles. With
                                                          ``rst_core_n`` alone every level in
                                                          every cycle equals 1.2, and
                                                          ``port_open`` stays 1. No output changed
                                                          at a core edge that is not a register
                                                          clock edge.
R6    Fall of ``rst_reg_n`` shortly before a    medium    The fall reaches the pins through both    ECO layout timing at SS with
      register clock edge (case 2).                       clear arcs, the clear net and the AND     clear arcs on, ``rst_reg_n``
                                                          gates, in about 543 ps at SS. The timer   to the five outputs
                                                          keeps clear arcs off in the flow and in
                                                          sign-off, so no check covers this path,
                                                          and the interface's statement that the
                                                          outputs fall within the same core cycle
                                                          rests on the estimate. A master whose
                                                          register clock edge follows the fall by
                                                          less than that samples a valid or ready
                                                          in transition, where 1.2 changed them
                                                          only at register clock edges. The
                                                          interface or the integration notes must
                                                          say that the five outputs fall
                                                          asynchronously, with a bound, and that
                                                          path should be timed.
R7    A ``SET_RELEASE`` write whose ready is    medium    The fall hides both write readies, so     directed case of the port
      up when ``rst_reg_n`` falls in the core             the master sees no handshake, but the     reset bench
      cycle before the handshake edge (cases 2            port takes the write at that edge and
      and 3).                                             executes it before its first reset edge.
                                                          The release reaches the core, and
                                                          ``SET_OWNER`` bit 5 reads 0 after the
                                                          reset. In 1.2 the master saw the
                                                          handshake. Writes of ``SET_REQUEST``,
                                                          ``STATUS`` and coefficient words act
                                                          alike (reasoned, not simulated). Section
                                                          5 of the interface must state that such
                                                          a write may take effect with no
                                                          handshake, and that software reads
                                                          ``SET_OWNER`` and ``STATUS`` after a
                                                          register reset.
R8    First access after each reset, alone and  none      ``s_axi_arready`` rises at core edge 6    simulation of this review
      together, valids held from the release,             or 7 after ``rst_reg_n`` alone, 6 or 5
      on both phases (case 3).                            after ``rst_core_n`` alone and 10 after
                                                          both, as the interface's table gives.
                                                          The read is taken two core edges after
                                                          the ready and its response four edges
                                                          after that, in 1.2 and in the patched
                                                          RTL alike. ``port_open`` rises at the
                                                          edge at which the port leaves reset, so
                                                          no access is lost or taken twice there.
R9    Scan shift and capture with               low       Shift holds. The scan shift bench ties    own scan shift check,
      ``port_open`` off the chains (case 4).              ``rst_reg_n`` high, the synchronizer      unchanged chains
                                                          releases after two clocks, and
                                                          ``port_open`` loads ``~reg_reset`` from
                                                          the chain at each clock, so the outputs
                                                          stay known. Its clear goes through the
                                                          synchronizer even with ``test_mode`` at
                                                          1, which the shift constraints' comment
                                                          on the reset ports does not say.
                                                          Sign-off has no scan check and the own
                                                          checks skip the register by the
                                                          synchronizer pattern, so nothing trips.
                                                          The loss is wider than the plan states.
                                                          To a full-scan ATPG that takes
                                                          ``port_open`` as unknown, the five AND
                                                          gates and the five 1.2 output buffers
                                                          cannot be observed either.
R10   North output budgets, ``reg_reset`` to    none      Every path fits with the margins of the   sign-off slack at SS and FF
      D, and recovery and removal of the clear            tables above. The removal at FF keeps     on the ECO layout
      (case 5).                                           about 64 ps because the register's leaf
                                                          and the synchronizer are reached within
                                                          1.3 ps of each other. ``port_open`` is
                                                          reached within 4.1 ps of the mean
                                                          arrival of clk_reg at SS and 0.2 ps at
                                                          FF, so the port skew holds.
R11   Slew of the clear net at ``port_open``    medium    ``repair.tcl`` counts an electrical miss  repair summary, sign-off
      RESETN, about 326 ps at SS against 320              only where the reported pin starts with   ``electrical`` at SS
      ps (case 5).                                        ``port_reset_``. The far end of the
                                                          clear and D nets is a pin of
                                                          ``u_clock_reset.port_open$_DFF_PN0_``,
                                                          and the gate nets end at 1.2 output
                                                          buffers, so a miss there does not start
                                                          ``repair_design``, and sign-off's
                                                          ``electrical`` check then fails. The
                                                          count must take every pin of the new
                                                          nets.
R12   Names that the edit writes.               high      The nets ``port_reset_next`` and          sign-off ``rtl`` and
                                                          ``port_reset_open`` have the names of     ``parasitics`` on the ECO
                                                          the cells ``port_reset_next`` and         layout
                                                          ``port_reset_open``. Sign-off could not
                                                          read such a netlist in run 27 and found
                                                          those nets without parasitics. The edit
                                                          must give these nets names of their own
                                                          before the first layout.
R13   Fill taken out around each start point.   low       Around the register's point and four of   edit summary, cell places
                                                          the five gates the fill stands in runs
                                                          of 0.16 to 0.22 um, narrower than an
                                                          AND2x2 (0.324 um) or the register (1.404
                                                          um). After the removal the only wide
                                                          enough runs in the north are at x =
                                                          11.88 to 16.42 um, in the rows from y =
                                                          113.13 to 114.21 um, so the legalizer
                                                          puts all ten north cells there, up to
                                                          about 6 um west of their buffers. Timing
                                                          keeps its margin, but the plan's
                                                          placement does not hold. A window sized
                                                          from the cell, or the nearest fill run,
                                                          would keep the gates beside their
                                                          buffers.
R14   The register clock leaf at (19.0, 111.5)  low       Its sinks include the AXI input           sign-off hold at FF on the
      um is routed again with its 32 sinks.               registers, with hold down to 13.2 ps at   ECO layout
                                                          FF (``write_address[0]``) in 1.2, and
                                                          the repair marks every 1.2 cell and net
                                                          untouchable, so a loss there could not
                                                          be mended. The added pin and wire move
                                                          the leaf by about 1 ps by estimate. The
                                                          edit should report the hold of the sinks
                                                          of the 1.2 nets that it routes again.
R15   Idle ratio with one more clk_reg pin and  none      The clock pin (0.43 fF at SS) and its     idle power check of the ECO
      the new cells (case 6).                             leaf wire, with the register's internal   layout
                                                          clock energy of 0.55 fJ a cycle at 500
                                                          MHz, add about 0.6 uW to the 1.389 mW
                                                          idle power at SS, so 10.9% stays 10.9%.
                                                          TT and FF add about 0.74 and 0.92 uW.
                                                          The ten cells leak about 12 nW at SS,
                                                          under the plan's 18 nW, and the cells'
                                                          goal of 0.28204 mW keeps 0.5 uW over
                                                          1.2's 0.2815 mW.
R16   Targets of the ECO: cells, nets, the      none      The edit adds 10 cells and 10 nets and    sign-off ``frozen`` and
      ``[frozen]`` start with fill, and                   routes 8 nets of 1.2 again, and the 1.1   ``equiv`` on the ECO layout
      register names.                                     edit's 71 nets gave 74 in sign-off, so
                                                          16 and 40 hold with the repair's
                                                          buffers. Fill cells carry no signal pin,
                                                          so the comparison with the 1.2 DEF
                                                          counts none of those taken out as
                                                          removed or moved. The new register takes
                                                          the synthesized name, and the
                                                          synthesized D is ``~reg_reset`` as in
                                                          the edit.
R17   Clock-to-output arcs of the five outputs  low       The AND gate adds about 45 ps at SS and   hand-off Liberty of the ECO
      in the hand-off views.                              17 ps at FF to them, while the plan says  layout
                                                          that no timing figure of the interface
                                                          changes. The integration notes should
                                                          list the changed arcs, as for release
                                                          1.2 (L6).
====  ========================================  ========  ========================================  ============================

R12 and R11 need a change to the edit and the repair before the first layout,
and R13 and R14 are best made there too. R3 and R4 are needed before the ECO's
sign-off, and R6 and R7 need text in the interface and the integration notes.

The disposition of each finding is given below. The first ECO layout was
built after the changes of this table (run 30).

====  ==========================================================  ==============================
No.   Disposition                                                 Where
====  ==========================================================  ==============================
R1    The plan names the 16 states. The directed case starts      plan, section 2; testbench
      from the first group.                                       README, section 9.2
R2    The top-level bench judges a two-state start from the       testbench README, section 9.1
      first marked register clock edge in reset, and a
      four-state start from the fall.
R3    Bench target, directed case, fault patches and the          commit of the 1.5 bench
      testbench patch committed together. The directed case
      covers the held response and the first accesses. R7's
      case is stated in the interface, not simulated by the
      bench.
R4    ``make signoff`` runs ``port-reset-signoff``.               Makefile
R5    None needed.                                                \-
R6    The delay is reported by ``make port-reset-paths``: 513.8   interface, section 4.5; run 30
      ps at SS on the ECO layout. The interface says that the
      outputs fall asynchronously, with that figure, and that
      the path is not timed against a limit.
R7    Stated in the interface's table of requests that meet.      interface, section 5
      Not simulated by the project's bench.
R8    None needed.                                                \-
R9    The plan states the wider loss of observability.            plan, section 5
R10   Timed on the ECO layout: recovery +724.5 ps at SS, removal  run 30
      +33.9 ps at FF, D hold +49.4 ps at FF, outputs +643.0 ps
      setup at SS and +67.5 ps hold at FF.
R11   The repair counts a miss on any pin of a new net. The       ``repair.tcl``; run 30
      clear net's slew at RESETN is 198.9 ps at SS on the ECO
      layout, so no repair ran.
R12   The new inverters and buffer are named ``*_inv`` and        ``edit.tcl``
      ``*_buf``, and the edit fails on a net with a cell's name.
R13   Each cell takes the nearest run of fill wide enough for     ``fill.tcl``; run 30
      it. The gates landed 0.35 to 6.83 um from their start
      points.
R14   The repair's summary gives the hold of the leaf's other     run 30
      sinks: +12.66 ps in the functional mode and +7.91 ps in
      shift at FF, by the flow's timer.
R15   Measured by the idle power check of the ECO layout.         run 30
R16   None needed.                                                \-
R17   The integration notes list the changed arcs.                integration notes, section 13
====  ==========================================================  ==============================

11 Review of the csf_c3 overrun hold ECO
========================================

The ECO of release 1.6 of ``csf_c3``, which holds ``out_valid`` low from an
input overrun to the next core reset with four spare cells of the finished
1.4 layout, was reviewed before the layout that sign-off judges is built. The
review read the requirements, the plan (*Output hold after an input overrun
in csf_c3*) as committed in 20301a8, the RTL patch as applied in the patched
copy, ``edit.tcl``, ``route.tcl``, ``wires.py``, ``finish.tcl``,
``paths.tcl``, the make rules and sign-off configuration of the ECO, sections
2, 2.1, 4.3 and 5 of the interface document, sections 2, 5.5, 5.6, 6.1 and
6.2 of the specification and section 9 of *Three-column derivative csf_c3*.
Four commits reached the tree while the review ran: d56a7ef and 00efae0
(the hold register's synthesis name for the equivalence job), 3aa5514 (the
interface and specification text, the testbench patch, faults and CI steps)
and 6cf2a75 (a random-start sweep). They were read too, and the findings
name them where they change the outcome.

In the simulator, the twelve runs of the copy's testbench ran on the patched
RTL and on the 1.4 RTL. A directed run of the review's own was added to a
scratch copy of the testbench. It starts set 0 at ratio 1 and makes one
overrun, with an extra sample 1, 2 or 3 cycles after or before a stream
sample, on either sample of an output's pair (12 placements). Further runs
follow the overrun with a register reset alone, a core reset alone, both
resets together, a ``STATUS`` clear whose last core cycle lies from 1 cycle
before to 4 cycles after the set (six offsets), or a late clear. Every run
ends with a core reset and a new start of the set. Each run was compared,
output by output, with a run without the overrun. The 24 runs were repeated
on the finished netlist of the trial layout from unknown registers, and on
the 1.4 RTL and netlist as controls. The reset check and the workload from an
all-unknown start ran on the patched RTL and on the trial netlist, and the
scan shift check on the trial netlist with the derivative's chain table. The
nine runs of ``make c3-hold-bench`` of 3aa5514 were run by hand on the
patched and on the 1.4 RTL, with the reach check on their logs.

Timing sessions in the router's timer read the finished 1.4 layout and the
trial layout of run 32 with their parasitics, at SS and FF, in both modes,
with the flow's 890 ps constraint on the crossfade flags. The trial DEF was
compared with the 1.4 DEF line by line and net by net by a script of the
review's own. The antenna check ran on both layouts, and so did the
platform's KLayout rules for V2 to V4, M4 and M5 within the window x = 29 to
154 um, y = 51 to 88 um, which holds every wire of the ECO, and those for M1
to M3 and V1 in two windows around the ends of the new nets. The steps of
the idle power check ran on both layouts. The project's equivalence job ran
on the trial's finished netlist in five variants, and on the finished 1.4
netlist. Dry make runs were made in clean clones of 20301a8 and 3aa5514. The
edit, route and finish were not run again, and no sign-off check, mutant
run, random-start sweep or DRC of the base layers was run. Every figure
below was measured, not estimated. The layout figures are those of the trial
layout, which the layout that sign-off judges will replace. Cycle n is that
of the interface, the cycle in which the overrun's second sample is taken.

The testbench's latency line gives the pipeline cycles from the input sample
that completes an output to its ``out_valid`` at three columns. They are one
cycle shorter than the specification's figures, which hold at four columns.

=======  ========================  ===========================
Ratio    ``csf_c3``, measured      Specification, ``COLUMNS`` 4
=======  ========================  ===========================
1        26                        27
2        39                        40
4        60                        61
8        65                        66
=======  ========================  ===========================

The first sample of an overrun is taken in cycle n-3 at the earliest, so the
first output that holds it comes in cycle n+23 at the earliest, and the hold
starts 20 cycles ahead of it. In the 12 placements the last output marked
valid came in cycle n-5 to n+1, and every output marked valid up to n+2 was
equal in cycle and data to that of the run without the overrun. The outputs
marked valid in cycle n+3 or later are counted below, up to the final core
reset. A clear in the cycle of the set leaves ``STATUS.OVERRUN`` set, and a
clear 1 to 4 cycles later clears it, as section 4.3 of the interface states.

=====================================  ====  ==========  ==========  ==============
Case                                   Runs  1.6 RTL     1.4 RTL     After the core
                                                                     reset (1.6)
=====================================  ====  ==========  ==========  ==============
overrun alone, 12 placements           12    0           36 to 37    18 outputs
register reset alone                   1     0           121         18 outputs
core reset alone                       1     0           36          18 outputs
both resets together                   1     0           36          18 outputs
clear 1 cycle before to 4 cycles       6     0           73          18 outputs
after the set
clear about 300 cycles after the set   1     0           114         18 outputs
=====================================  ====  ==========  ==========  ==============

The finished netlist of the trial layout gave the same output sequence as
the patched RTL in all 24 runs, and the finished 1.4 netlist marked 36
outputs valid from n+3 on. The reset check counted no unknown control output
in 768 cycles on the patched RTL and on the trial netlist, the workload from
an all-unknown start passed on the trial netlist, and the scan shift check
passed on all 8 chains.

``spare_w22_15`` is clocked from ``clknet_leaf_38_clk_core`` through seven
buffers from the clock port (``clkbuf_0``, ``clkbuf_leaf_0``,
``clkbuf_1_1_0``, ``clkbuf_2_1__f``, ``clkbuf_leaf_10``, ``clkbuf_4_16__f``
and ``clkbuf_leaf_38``) and no clock gate, so it takes every edge in idle, in
the core reset, in capture and in shift. Its clock arrives at 265.2 ps at SS
(late) and 131.2 ps at FF (early), and that of ``out_valid``, also ungated,
at 219.1 ps (early) and 143.4 ps (late). It stays on chain 3 at position 307
with its SI and SE nets unchanged. In capture it now takes
``~core_reset & (hold | flag)``. The core reset tap ``net3005`` is driven
from the OA21 gate of the core reset logic through three inverters and a
buffer, and its other load is the NOR2 of ``out_valid``'s old D.

The table gives the paths of the ECO in both layouts, as slack at SS for
setup and at FF for hold. Setup into ``out_valid`` is against the 890 ps
constraint of the reserve, so the full period adds 110 ps.

=============================================  =====  =========  =========
Path                                           Check  1.4 (ps)   1.6 (ps)
=============================================  =====  =========  =========
core reset logic to ``out_valid``              setup  375.4      311.0
hold QN through the 146 um net to              setup  none       468.5
``out_valid``
into the hold register                         setup  none       474.5
other loads of the core reset tap              setup  484.9      456.9
other loads of the flag's QN (``_05865_``)     setup  420.9      405.7
``sum_valid`` to ``out_valid``                 hold   52.3       77.6
hold QN to ``out_valid``                       hold   none       134.8
hold QN to its own D                           hold   none       41.6
core reset tap to the hold register            hold   none       142.6
flag's QN, worst endpoint                      hold   101.2      106.4
hold QN to the next flop's SI, both modes      hold   22.9       33.4
whole layout, clk_core                         setup  10.09      10.09
whole layout, clk_reg                          setup  22.14      22.02
whole layout, clk_core                         hold   7.75       7.75
=============================================  =====  =========  =========

The figures of the plan's section 4 agree with these where the same path
was timed. The BUFx2 drives 24.7 to 24.9 fF on ``c3_hold_east``, and the
slew at the AND2's B pin is 205.6 ps at SS against the library's 320 ps. The
AND2 then takes 114.8 ps. The timer reports no slew, capacitance or fanout
violator.

The comparison of the DEFs finds every line outside the NETS section equal
(components, pins, special nets and vias) and exactly the ten listed nets
changed. Their shapes before and after lie on the layers below.

======================  ============  ====================  ====================
Net                     Pins          Layers in 1.4         Layers in 1.6
======================  ============  ====================  ====================
``_05865_``             +1            M1 to M5, V1 to V4    M1 to M5, V1 to V4
``_32631_``             +1, -1        M1 to M3, V1, V2      M1 to M5, V1 to V4
``net3005``             +1            M1, M2, V1            M1 to M5, V1 to V4
``spare_w22_15_QN``     +2            M1 to M3, V1, V2      M1 to M5, V1 to V4
``c3_hold_east``        new           none                  M1 to M5, V1 to V4
``c3_hold_valid_d``     new           none                  M1 to M5, V1 to V4
``c3_hold_next``        new           none                  M1 to M3, V1, V2
three tie nets          -7            M1 to M4, V1 to V3    M1 to M4, V1 to V3
======================  ============  ====================  ====================

The antenna check finds no violation in either layout. KLayout's rules for
V2 to V4, M4 and M5 give 805 markers in the window on the trial layout and
803 on 1.4, most of them of classes that the router does not model. Its
rules for M1 to M3 and V1 give the same 632 markers on both layouts in the
two smaller windows (x = 30 to 45 um, y = 55 to 87 um, and x = 142 to 153
um, y = 52 to 66 um).

The idle power check's steps gave the ratios below, with the workload's
activity on each layout's own netlist. The AND2 and its wire switch with
every output under load, and nothing new switches in idle.

=========  ==============================  ==============================
Corner     1.4, idle / load                1.6, idle / load
=========  ==============================  ==============================
typical    11.4% (1.479 / 13.005 mW)       11.4% (1.480 / 13.006 mW)
slow       13.8% (1.463 / 10.626 mW)       13.8% (1.463 / 10.626 mW)
fast       11.2% (1.898 / 16.896 mW)       11.2% (1.898 / 16.897 mW)
=========  ==============================  ==============================

The project's equivalence job, which ``make c3-hold-equiv`` runs, gave the
results below. The rows with the finished 1.4 netlist against the patched
RTL are controls whose netlist lacks the hold and must not pass. Renamed
means that ``spare_w22_15`` takes the synthesis name
``overrun_hold$_SDFFE_PP0P_`` in the job's copy, as d56a7ef and 00efae0 do.

==================================================  ==============================
Reference and netlist                               Result
==================================================  ==============================
1.4 RTL, finished 1.4 netlist                       equivalent, about 20 s
patched RTL, trial netlist                          no answer (exit 2), about 2 min
the same with the hints of the 1.4 synthesis        no answer (exit 2)
the same in mode ``settled``                        no answer (exit 2)
patched synthesis as reference, trial netlist       no answer (exit 2)
patched RTL, finished 1.4 netlist                   no answer (exit 2)
patched RTL, trial netlist renamed                  equivalent, about 20 s
patched RTL, finished 1.4 netlist renamed           no answer (exit 2)
==================================================  ==============================

The findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Case                                      Severity  Finding or fix                            Covered by
====  ========================================  ========  ========================================  ============================
C1    ``make c3-hold-layout`` from a clean      high      The edit's stamp lists the 1.4 database,  ``make -n c3-hold-edit`` in
      checkout, and so ``make signoff``.                  the 1.4 register record and the patched   a clean clone, and ``make
                                                          record as prerequisites, and the top      signoff`` from a clean
                                                          make has no rule for any of them, since   checkout
                                                          sub-makes build them. Make stops with
                                                          "No rule to make target" on the 1.4
                                                          ``csf.odb`` before it runs
                                                          ``c3-layout``. With the 1.4 files in
                                                          place it stops at the patched record,
                                                          which ``c3-hold-synth`` has not yet
                                                          made. Both hold at 3aa5514. Those files
                                                          must be hashed in the recipe behind
                                                          ``FORCE``, with order-only
                                                          prerequisites on the targets that make
                                                          them, as ``port_reset.mk`` does.
C2    A test of the hold (cases 1 and 2).       high      At 20301a8 ``tb.patch`` was empty, and    ``make c3-hold-bench``, the
                                                          the copy's twelve runs passed on the 1.4  four ``c3_hold_*`` faults
                                                          RTL as on the patched RTL, because the
                                                          testbench stopped judging the output
                                                          after an overrun. 3aa5514 adds five
                                                          hold runs and a check of ``out_valid``
                                                          from n+3 in every run. In the review's
                                                          runs all nine pass on the patched RTL,
                                                          and the five hold runs and ``reg_reset``
                                                          fail on the 1.4 RTL.
C3    The reach check of the bench.             low       The REACH line counts the outputs that    reach check on the logs of
                                                          the testbench recorded, and it records    the 1.4 RTL
                                                          none from n+3 on. The check therefore
                                                          passed on the 1.4 RTL's logs, where
                                                          ``out_valid`` rose up to n+26, and it
                                                          has not been seen to fail. It must
                                                          count every output marked valid up to
                                                          the core reset.
C4    Equivalence of the ECO netlist.           medium    At 20301a8 the job gave no answer on the  ``make c3-hold-equiv``
                                                          trial netlist in four variants, nor on
                                                          a netlist without the hold, so it could
                                                          not tell a right edit from a missing
                                                          one. With the hold register renamed
                                                          (d56a7ef, 00efae0) it proves the trial
                                                          netlist, and the renamed 1.4 netlist
                                                          still gets no answer, which the target
                                                          fails. The 24 gate-level runs above
                                                          agree.
C5    Latency against the start of the hold     none      The hold starts in cycle n+3 in all 12    testbench latency line at
      (case 1).                                           placements, 20 cycles ahead of the        three columns,
                                                          first output that the overrun's first     ``hold_spacing`` and
                                                          sample can reach. Section 2.1 of the      ``hold_boundary``
                                                          interface at 3aa5514 gives the same
                                                          figures.
C6    Each reset alone and the clears (case     none      Only the core reset lifts the hold, and   ``hold_reg_reset``,
      2).                                                 it lifts it in every case. A register     ``hold_clear`` and
                                                          reset, a clear in the cycle of the set    ``hold_restart``
                                                          or up to 4 cycles after it, and a late
                                                          clear leave it, and the restart gives
                                                          18 outputs.
C7    Clock, capture and chain of the hold      none      No clock gate lies on the register's      own scan shift check on the
      register (case 3).                                  branch, and the chain is unchanged. In    ECO netlist, sign-off
                                                          capture the register observes the hold    ``frozen``
                                                          logic in place of a tied 0.
C8    Setup at SS and slew on the long net      low       The gate and wire take 64.4 ps of the     sign-off slack and
      (case 4).                                           110 ps reserve, and the slew keeps 114    electrical on the ECO
                                                          ps under its limit. The other loads of    layout
                                                          the core reset tap lose 28.0 ps and
                                                          those of the flag's QN 15.2 ps, which
                                                          ``make c3-hold-paths`` does not report.
                                                          The report should time the worst path
                                                          through each net routed again, as
                                                          finding R14 asked of release 1.5.
C9    Hold at FF across the clock branches      none      The tightest new path is the register's   sign-off hold at FF on the
      (case 5).                                           own loop, 41.6 ps on one leaf. The        ECO layout
                                                          crossing to ``out_valid``'s leaf keeps
                                                          134.8 ps, and the chain's SI path gains
                                                          10.5 ps.
C10   Layers and the held wires (case 6).       low       Every change lies on M1 to M5 and V1 to   ``wires.py compare`` in
                                                          V4, and no other net or line of the DEF   ``c3-hold-layout``, sign-off
                                                          changed. The route's empty report judges  ``frozen`` and DRC
                                                          the new wires only against stand-ins of
                                                          the held ones. KLayout finds two more
                                                          M4.S.5 (parallel run under 44 nm on
                                                          adjacent tracks) at x = 139.65 um, y =
                                                          58.69 um, between the end of
                                                          ``c3_hold_east`` and held net
                                                          ``_12350_``. The same window holds 660
                                                          of that class in 1.4, which the router
                                                          does not model, so no new class
                                                          appears. M1 to M3 and V1 show no
                                                          change.
C11   Idle ratio (case 7).                      low       The ratio stays at 11.4%, 13.8% and       idle power check of the ECO
                                                          11.2%, as the plan expects. Its reason    layout
                                                          is not right, since
                                                          ``c3_hold_valid_d`` and the longer
                                                          ``_32631_`` switch with every output
                                                          under load (656 times in the load
                                                          window). The idle power check leaves
                                                          spare outputs out of its annotation
                                                          count because they feed only scan
                                                          inputs, which no longer holds for the
                                                          four used here, although the workload
                                                          annotates them.
C12   Run 32 in the records.                    low       The plan cites run 32 four times, and     ``runs/``
                                                          the route on the full database with
                                                          1,187 violations decided the scratch
                                                          design, but ``runs/`` has no record or
                                                          table row of it.
====  ========================================  ========  ========================================  ============================

C1 must be fixed before the layout that sign-off judges is built, and C3
before the ECO's release run. C8, C11 and C12 need text or a comment.

12 Review of the 1.1 GHz speed grade plan
=========================================

This review of the plan of the speed grade ``csf_g11`` (*1.1 GHz speed grade
csf_g11*) took place before its first placement. The review read the plan as
committed in a576e08, the grade's RTL patch as applied in the patched copy,
its functional constraints with those of the block, its make include, its
sign-off configuration and limits, sections 3, 4, 5.6, 6, 8 and 9 of the
specification, the interface document, section 8 of the integration notes and
the trial data of the plan. The grade's testbench patch, which adds the runs
``fill_edges`` and ``fill_strobe`` and three release faults (9e7e9e6), reached
the tree while the review ran and was read too, as were section 10 of the
specification and section 6 of the interface document.

In the simulator, the twelve released runs and the grade's two runs ran on the
patched RTL at 1.0 ns and at 0.909 ns, and on the 1.5 RTL, with a trace of the
gain-loop ports, the strobe and the paths' history flags. Six faults were
planted in scratch copies of the patched RTL, and each ran the twelve released
runs: the fill delay and the activity span left at the block's values, alone
and together, the first or the last flag skipping the new stage, and the
second nibble product of I added one bit too low. The first three also ran the
grade's two runs. The arithmetic of the new stage was checked in a numerical
model with the RTL's widths. Synthesis ran on the 1.5 and on the patched RTL
at 909 ps with the plan's margin of 5%, into a scratch folder. Timing sessions
read the finished 1.0 layout, which predates the leakage stage, with the
flow's parasitics against the grade's constraints. The idle power check ran on
the finished 1.5 layout with the grade's constraints and the 1.5 workload
activity. No placement, layout, sign-off run, equivalence check or drop
analysis was run, so the grade's drop and idle figures below are estimates, as
are all figures of paths that touch an SRAM.

The table gives the budget of each path class at 909 ps in the form of section
9 of the specification, with the worst slack at the slow corner against the
grade's constraints. The 1.0 layout was timed by this review, and the 1.5
figures are those of the plan's trial. "Above 50" means that no endpoint of
the class came within 50 ps.

==============================  ========================  ========================  ==========  ====================
Path                            Derivation                Remaining                 1.0 layout  1.5 layout
==============================  ========================  ========================  ==========  ====================
register to register            909 - 30 ps, less 5% OCV  about 835 ps              -69.9 ps    -76.7 ps
accumulate loop, partial-sum    one cycle                 36-bit and 38-bit adders  -50.8 ps    -76.7 ps
chain
SRAM read to read register      909 - 30 - 240 ps (218    about 640 ps, less setup  above 50    above 50
                                ps x 1.10)
read register to pre-add        one cycle                 select and 15-bit adder   -29.5 ps    -69.3 ps
register port to coefficient    909 - 30 ps               one core cycle            above 50    +25.7 ps
SRAM address
``in_*`` to first register      909 - 400 - 30 ps, less   about 455 ps              above 50    above 50
                                5% OCV
last register to ``out_*``      909 - 500 - 30 ps, less   about 360 ps, less the    above 50    above 50
                                5% OCV                    clock latency above the
                                                          mean
``reg_clk_phase`` on clk_core   909 - 500 - 30 ps, less   as ``out_*``              above 50    above 50
                                5% OCV
``gl_*``, ``sym_strobe``        909 - 550 - 30 ps         about 330 ps              above 50    +22.9 ps
                                                                                                (``gl_switch_req``)
``s_axi_*`` on clk_reg          1818 - 1000 - 60 ps       about 760 ps              above 50    above 50
==============================  ========================  ========================  ==========  ====================

Synthesis at 909 ps with the margin of 5% gave the figures below. The failing
endpoints are those of its timing report, which has no repair and takes wires
from the fan-out. The start is the utilization that the floorplan computes
from the synthesized cells and the 4,443.3 um2 of macros in the 19,105.6 um2
core.

==================================  ========================  ========================
Figure                              1.5 RTL                   Patched RTL
==================================  ========================  ========================
Cells, cell area                    38,910, 5,875.7 um2       41,322, 6,461.1 um2
SLVT share                          16.0%                     13.4%
Layout estimate                     met, 2 ps to spare        met, 5 ps to spare
Failing endpoints, worst            20, -33.3 ps (15x9 and    7, -50.7 ps (15x4
                                    15x8 products)            products)
Accumulate loop, worst              +20.6 ps                  +18.5 ps
Start utilization                   54.0%                     57.1%
==================================  ========================  ========================

The findings are listed below.

====  ========================================  ========  ========================================  ============================
No.   Case                                      Severity  Finding or fix                            Covered by
====  ========================================  ========  ========================================  ============================
G1    Path classes at 909 ps other than the     high      The finished 1.0 layout misses 909 ps by  timing of the 1.0 layout at
      column multiply.                                    69.9 ps on 283 endpoints in 50 classes.   909 ps (this review), slack
                                                          The detectors (-69.9 ps), the             by class after placement of
                                                          crossfade's ramp product (-67.8 ps) and   both netlists, sign-off
                                                          the cascade (-57.5 ps) miss by as much    ``slack``
                                                          as the column multiply (-63.4 ps). The
                                                          accumulate loop and the partial-sum
                                                          chain (-50.8 ps, 46 endpoints) repeat in
                                                          all eight columns, and the loop cannot
                                                          take a stage. The patch reaches the
                                                          multiply alone, and the plan gives the
                                                          other classes no budget and no remedy.
                                                          The load flag ``product_first`` drives
                                                          72 select inputs, and in the trial
                                                          synthesis at 6% the loop missed by 137.6
                                                          ps. The plan must give each class its
                                                          budget and the step that closes it, and
                                                          the load flag should be copied so that
                                                          each copy drives a few bits.
G2    The synthesis margin and the evidence     medium    The plan quotes the runs at a margin of   synthesis at 5% (this
      for the patch.                                      6% (5,867 and 6,444 um2) as results of    review), placement record of
                                                          the 5% that the make include sets. At 5%  both netlists
                                                          the patched RTL still misses by 50.7 ps
                                                          in its 15x4 products, more than the 1.5
                                                          RTL misses in its byte products (33.3
                                                          ps), because synthesis builds both as
                                                          ripple chains. The extra stage therefore
                                                          does not shorten the path by itself. The
                                                          rule of section 9 of the plan decides
                                                          nothing when A is better than B by 0 to
                                                          10 ps. The plan should quote the 5%
                                                          runs, state how the adders are made
                                                          fast, and complete the rule, with the
                                                          slack of each class and the total
                                                          negative slack beside the worst slack.
G3    Starting utilization in the block's       high      The patched RTL starts at (6,461.1 +      utilization and floorplan
      outline.                                            4,443.3) / 19,105.6 = 57.1%. The block's  checks on both placements
                                                          utilization check and the floorplan
                                                          check hold the start to 54% within one
                                                          point, so both fail on the grade, while
                                                          the plan compares the start with the
                                                          placed limit of 70%. The 1.5 RTL starts
                                                          at 54.0%. Over the clusters the 1.5
                                                          layout fills 49.2% of the free rows and
                                                          54.6% of the band. The 680 um2 that the
                                                          patch adds, with the scan swap of its
                                                          flops, raise the clusters to about 57%,
                                                          or the band to about 73% if it took them
                                                          all. The plan must state how the start
                                                          target applies to a product whose
                                                          outline the block has fixed. CI runs no
                                                          floorplan check on the grade.
G4    The grade's latency at the ports, and     medium    The testbench learns each ratio's         the fourteen runs with the
      the activity span.                                  latency from its first output. The runs   planted faults (this
                                                          ``fill_edges`` and ``fill_strobe`` pass   review), run ``fill_edges``
                                                          on the 1.5 RTL (27, 40 and 66 cycles at
                                                          ratios 1, 2 and 8) as on the grade (28,
                                                          41 and 67), so no run checks the figures
                                                          that section 10 of the specification and
                                                          section 6 of the interface document
                                                          give, and a cycle added to both paths
                                                          would pass. With the activity span at
                                                          the block's value the twelve released
                                                          runs pass although each output at ratio
                                                          8 comes 87 cycles after its sample
                                                          instead of 67, and only ``fill_edges``
                                                          fails, on the output before a pause. The
                                                          fill delay at the block's value passes
                                                          all fourteen runs, as the plan states.
                                                          The grade's testbench patch should check
                                                          the pipeline cycles of each ratio
                                                          against the specification.
G5    The idle ratio at the grade's clock.      medium    The block's idle power check simulates    idle power check of the
                                                          the workload at the testbench's 1.0 ns,   grade at the three corners
                                                          and the activity annotates all 46,684
                                                          driver pins, clock buffers included.
                                                          With the grade's constraints on the
                                                          finished 1.5 layout it read 11.6% at SS
                                                          (idle 1.478 mW, load 12.788 mW) against
                                                          10.9%. The idle window gained 6.3% and
                                                          the load window 0.7%, so the windows do
                                                          not scale alike as the plan states. With
                                                          the added registers and an SLVT share of
                                                          13 to 16% from synthesis against 4.6%,
                                                          about 12.5 to 14% is expected at SS.
                                                          Sign-off's power analysis runs the
                                                          testbench at the constraints' period.
                                                          The check should do the same for the
                                                          grade, and the plan's trigger for the
                                                          leakage stage should rest on that
                                                          figure.
G6    Static drop and the integration           medium    The plan's scaling holds (2.53% x         sign-off ``ir`` on the
      requirement.                                        141/128.3 = 2.78% on VDD, and 3.42% with  grade's layout, drop
                                                          the lattice moved 25 um). The headroom    analysis with the lattice
                                                          that section 8 of the integration notes   moved
                                                          leaves on VDD for the feed between bump
                                                          and straps falls from 0.47% (3.0 mV) to
                                                          about 0.2% (1.4 mV), which the plan does
                                                          not pass on to the integration notes.
                                                          Wider M8 and M9 straps would change the
                                                          supply shapes of the abstract on which
                                                          the chip's bumps land, while the plan
                                                          keeps the block's grid. The plan should
                                                          say whether the grid may change.
G7    How software tells the grade from the     medium    ``ID`` reads 0x43534601 in both, as       runs ``registers`` and
      block.                                              section 6 of the interface document now   ``phase`` on the grade
                                                          states, while times at the register port
                                                          differ. The reset value of
                                                          ``STROBE_TIMEOUT`` (100,000 cycles)
                                                          lasts 100 us in the block and 90.9 us in
                                                          the grade, and the latency at ratio 1 is
                                                          27.0 ns against 25.5 ns. Software that
                                                          sets the timeout in time, or aligns to
                                                          the latency, must know the product. The
                                                          grade should take an ``ID`` value of its
                                                          own, as ``csf_c3`` did, with its
                                                          testbench patch reading it in runs
                                                          ``registers`` and ``phase``.
G8    Comments and widths of the patch.         low       The patch's comment says that the         \-
                                                          columns multiply in two cycles, one more
                                                          than the block, while they take three
                                                          stages against two. The comment on the
                                                          activity window still gives P + COLUMNS
                                                          + 7 cycles. The three unsigned nibble
                                                          products span -245,760 to 245,745 and
                                                          need 19 bits, so 48 kept flops repeat
                                                          the bit beside them.
G9    Arithmetic of the new stage and its       none      The nibble products are exact in their    numerical check and planted
      flags.                                              widths, both byte halves are exact for    faults of this review
                                                          all 32,768 pre-add values and all 256
                                                          byte values, and the product is exact on
                                                          4.39 million pairs, including all 65,536
                                                          coefficients at the pre-add's extremes.
                                                          The flags pass the new stage with their
                                                          data. A first or last flag that skips
                                                          the stage, or a nibble product one bit
                                                          too low, fails 10 of the twelve runs.
G10   Latency, equal paths and crossfade.       none      The runs measured 28, 41, 62 and 67       runs ``crossfade`` and
                                                          cycles at ratios 1, 2, 4 and 8 (27, 40,   ``cut``
                                                          61 and 66 in 1.5), and a cut from 1 to 8
                                                          keeps its 39 cycles. The RTL's assertion
                                                          of equal path outputs held in all runs.
                                                          Five registers lie between the filter
                                                          output register and the port (select,
                                                          difference, product, sum and output),
                                                          and the accumulate stays in one cycle.
G11   Gain loop and strobe at the ports.        none      All fourteen runs pass at 1.0 and at      runs ``gainloop`` and
                                                          0.909 ns, at 8.0 and 32.0 cycles per      ``fill_strobe``
                                                          output. ``gl_gain_ack`` followed
                                                          ``gl_gain_req`` by one cycle at all 154
                                                          edges (150 in 1.5). The request rises
                                                          one cycle later after the history fills
                                                          and falls one cycle later after the
                                                          strobe, and a first start takes a strobe
                                                          from 22 cycles after the sample that
                                                          completes the history, against 21. No
                                                          figure of the interface fixes these
                                                          cycles.
G12   Port and SRAM budgets, skew, insertion,   none      The table above holds on the 1.0 layout,  skew, insertion and hold
      hold and scan.                                      with no port or SRAM endpoint within 50   checks, sign-off ``clocks``
                                                          ps. Neither the skew and insertion        and ``slack``
                                                          limits nor hold move with the period.
                                                          The block read 25.5 and 50.3 ps of skew
                                                          (80 ps is 8.8% of 909 ps) and 286.1 and
                                                          284.0 ps of insertion. Its worst hold at
                                                          FF is +7.76 ps in the shift mode, where
                                                          the plan quotes the functional +8.3 ps.
                                                          The patch adds 128 flop-to-flop bits
                                                          without logic, as many as the product
                                                          stage has. The eight chains grow to
                                                          about 1,240 flops. The clock tree step
                                                          bounds no skew, so the first tree should
                                                          be checked at FF.
====  ========================================  ========  ========================================  ============================

G1 and G3 must be settled before the first placement, G2 before the choice
between the two netlists, and G4 before the grade's release. G5 to G7 need
text in the plan, the integration notes and the interface document.

12.1 Outcome
------------

The findings were answered as the table gives, ahead of the placement trial
of run 34.

====  ==========================================================================
Id    Outcome
====  ==========================================================================
G1    Every class got a remedy in the plan (section 2). The accumulators took a
      copy of the load select each. Both candidates met 909 ps at placement.
G2    The plan quotes the 5% runs, and its rule is complete. The multiply
      stage gained nothing at placement and was dropped, so the nibble
      products are gone.
G3    Without the multiply stage the grade starts at 53.9%, within the
      block's 54 +- 1%.
G4    The grade's testbench patch checks each learned latency against the
      specification (27, 40, 61 and 66 cycles). A short activity span now
      fails ``crossfade`` and ``cut`` as well as ``fill_edges``.
G5    The grade's power check runs the workload at 0.909 ns.
G6    The grid is the block's. The integration notes give the grade's drop
      and headroom, and the analysis with the lattice moved 25 um.
G7    Open. The released testbench checks ``ID``, and the grade must pass it
      unchanged, so the grade keeps the block's value. Specification section
      10 gives the time of ``STROBE_TIMEOUT`` at the grade's clock.
G8    Gone with the multiply stage.
G12   The first tree read 33.0 ps of skew at SS before routing (run 34), and
      the skew check reads both corners on the finished layout.
====  ==========================================================================

13 Review of the csf_g11 overrun hold ECO
=========================================

The ECO of release 1.8 of ``csf_g11`` holds ``out_valid`` low from the third
cycle after an input overrun to the next core reset and changes ``ID`` to
0x43534611, with 13 new cells in free sites of the finished 1.7 layout. It
was reviewed on its trial layout (run 38), before the layout that sign-off
judges is built. The review read the requirements, the plan (*Overrun hold
and ID of csf_g11 (ECO)*) as committed in 5eeeced, its RTL patch,
``edit.tcl``, ``g11_hold.mk`` and the sign-off configuration of the ECO,
sections 2, 2.1, 4.3, 4.4, 5, 6 and 6.1 of the interface document, sections
2, 5.5, 5.6, 6.2 and 10 of the specification, and the record of run 38.
Four commits reached the tree while the review ran: 69cadb1 (the ECO's
testbench patch, its bench make include and seven release faults), e7e47c2
(CI steps and ``make signoff``), f511060 (the records of runs 37 and 38) and
62054b4 (the placement check on a routed DEF). They were read too, and the
findings name them where they change the outcome.

The shared copy ``build/g11_hold`` had release faults planted in it by bench
runs during the review, so every run below used a scratch copy of the grade's
1.7 RTL with the plan's RTL patch applied. In the simulator, the five hold
runs of the ``csf_c3`` 1.6 testbench patch were ported to a scratch copy of
the grade's testbench, with ``ID_VALUE`` at 0x43534611, and two runs of the
review's own were added: a ``STATUS`` clear whose last core cycle lies 0 to 4
cycles after the overrun's second sample, and an overrun on the first sample
after a core reset followed by a first start. Each ran at 0.909 ns on the
patched RTL and on the trial's finished netlist from unknown registers, with
the 1.7 RTL and the finished 1.7 netlist as controls, and the reach check of
``csf_c3`` on their logs. The twelve released runs and ``fill_edges`` and
``fill_strobe`` ran on the patched RTL with the same testbench. The released
testbench ran ``registers``, ``phase`` and ``core_reset`` on the patched RTL.
The testbench patch of 69cadb1 was applied to another scratch copy, and its
twelve runs of ``make g11-hold-bench`` ran by hand on the patched RTL, on the
1.7 RTL and on two planted variants of the hold register (never set, and
following the flag so that a clear lifts it). The twelve runs of the ECO's
design description also ran on both variants with that testbench.

Standalone timing sessions in OpenROAD read the trial and the 1.7 DEFs with
their finish-stage parasitics, at SS and FF, in both modes, with and without
the constraints' 5% derate. The clock path of ``overrun_flag`` was followed
on the 1.7 DEF, the two DEFs were compared cell by cell and net by net, and
the scan chains of the trial netlist were traced from ``scan_in`` to the end
of each chain against the ECO's chain table. The project's equivalence job
ran on the trial netlist against the patched RTL, with three controls. The
power of both layouts was computed at the three corners from the 1.7
workload's idle and load windows. The reference model's
``first_output_reached`` was evaluated for every ratio and for samples 0 to
259.

No sign-off check, whole or partial, and none of the project's own checks
(scan shift simulation, reset check, idle power check, skew and insertion)
was run by the review. The edit, repair and finish were not run again, and no
DRC, antenna check, LVS, mutant run, random-start sweep or view build was
run. The standalone sessions found no capture clock behind the clock gates in
the shift mode, so the shift-mode hold of the new chain link was not measured.
All layout figures are those of the trial layout. Cycle n is that of the
interface, the cycle in which the overrun's second sample is taken.

The reach of the overrun is given below for each ratio. The overrun's first
sample is taken in cycle n-3 at the earliest, and the first output that it
can reach is the one that it completes or a later one, so that output comes
at least one pipeline latency after it. The model gave output k div 2R for
the k-th sample at every ratio, as section 10 of the specification states.
The last column gives the last output marked valid in ``hold_boundary`` when
an output was due in cycle n+2 and when one was due in cycle n+3.

=====  =============  ========  ===============  ===========  ====================
Ratio  Latency,       Measured  First reachable  After the    Last output marked,
       specification            ``out_valid``    hold starts  n+2 and n+3 due
=====  =============  ========  ===============  ===========  ====================
1      27             27        n+24             21 cycles    n+2, n-5
2      40             40        n+37             34 cycles    n+2, n-13
4      61             61        n+58             55 cycles    n+2, n-29
8      66             66        n+63             60 cycles    n+2, n-61
=====  =============  ========  ===============  ===========  ====================

The runs with an overrun are counted below by the outputs marked valid from
cycle n+3 to the following core reset. The patched RTL and the trial netlist
gave the same output sequence and the same reach lines in every run, and so
did the two 1.7 controls. The reach check passed on all 22 overruns of the
patched RTL and of the trial netlist, and failed on all 22 of both controls.

============================================  =========  ==========  ===============
Case                                          Overruns   1.8 RTL,    1.7 RTL and
                                                         netlist     netlist
============================================  =========  ==========  ===============
``hold_boundary``, four ratios, outputs due   8          0           15 to 17 each
in n+2 and n+3
``hold_clear``, clear in n+1 and 100 cycles   2          0           64 and 79
later
``hold_reg_reset``, register reset alone      1          0           86
``hold_restart``, core reset alone and both   5          0           9 each
resets in four orders
``hold_spacing``, then samples 4 or 5 apart   1          0           9
clear 0 to 4 cycles after the set             5          0           63 to 65
overrun on the first sample after a core      1          0           outputs from
reset, then a first start                                            n+378
============================================  =========  ==========  ===============

A clear in the cycle of the set left ``STATUS.OVERRUN`` set, and a clear 1 to
4 cycles later cleared it, while the hold stayed in all five. With the hold
register following the flag, this run and ``hold_clear`` fail, and the
twelve released runs pass. With a hold register that is never set, only
``reg_reset`` of the twelve fails. The released testbench fails ``registers``
(2 errors) and ``phase`` (11 errors) on the patched RTL, on ``ID`` alone. All
21 runs of the ported testbench passed on the patched RTL, and
``registers``, ``core_reset``, ``reg_reset``, ``phase`` and ``workload``
passed on the trial netlist too.

The testbench of 69cadb1 gave the results below for its twelve bench runs
(the five hold runs, ``registers``, ``core_reset``, ``reg_reset``, ``phase``,
the two fill runs and the register port reset case) and for the twelve runs
of the ECO's design description, which sign-off's bench, gate-level runs and
mutants use. Its reach check passed on the 17 overruns of the patched RTL.

================================  ===================  ===================
RTL                               Bench runs failed    Design description
                                                       runs failed
================================  ===================  ===================
patched RTL                       0 of 12              not run
1.7 RTL                           9 of 12              not run
hold register following the flag  1 (``hold_clear``)   0 of 12
hold register never set           6 of 12              1 (``reg_reset``)
================================  ===================  ===================

On the 1.7 DEF, ``overrun_flag`` is clocked by ``clknet_leaf_43_clk_core``
(20 pins), which reaches the ``clk_core`` port through the eight buffers of
the plan's table and no gate. The shift constraints set ``scan_en`` and
``test_mode`` to 1 and hold no exception on that branch. The hold register's
clock arrives at 139.8 ps at FF and 278.6 ps at SS. In the trial netlist it
takes ``_00285_``, the QN of ``u_regs.detector_value[162]``, on SI and drives
SI of ``u_regs.detector_value[76]`` from its QN, with the scan enable net
``net388`` of its neighbours. Both neighbours are on the settings branch of
the register clock (``clknet_leaf_3__09647_``). All eight chains traced in the
netlist follow the ECO's table, chain 1 with 1,082 flops and the others with
1,081.

The table gives the paths of the ECO in the standalone sessions, with the 5%
derate, at SS for setup and FF for hold. The figures of same-clock paths
equal those of the plan's section 5, which therefore carry the derate
(without it, setup into ``out_valid`` reads 363.2 ps). On paths from
``clk_core`` to ``clk_reg`` at FF the standalone sessions read about 60 ps
below the flow's timer on both layouts (``overrun_flag`` to
``u_regs.detector_value[19]``, -52.2 ps here and 11.1 ps in the flow's
report of 1.7, which was signed off), so those rows are comparable only
between the two layouts.

============================================  =====  ========  =========
Path                                          Check  1.7 (ps)  1.8 (ps)
============================================  =====  ========  =========
core reset logic into ``out_valid``           setup  387.0     325.3
``sum_valid`` to ``out_valid``                setup  661.6     626.3
hold QN through the long net to               setup  none      582.5
``out_valid``
into the hold register                        setup  none      586.3
worst through ``restart_edges[0]``'s QN       setup  108.9     76.1
worst through ``restart_edges[1]``'s QN       setup  120.2     94.0
worst through ``core_request``'s QN           setup  183.4     170.0
into ``s_axi_rdata[4]``, from ``clk_core``    setup  180.1     143.2
sinks of the hold register's clock leaf       setup  18.8      18.5
``sum_valid`` to ``out_valid``                hold   40.8      55.6
hold QN to ``out_valid``                      hold   none      86.4
into the hold register                        hold   none      37.4
sinks of the hold register's clock leaf       hold   8.1       8.6
worst through ``core_request``'s QN           hold   8.6       11.4
into ``s_axi_rdata[4]``, from ``clk_core``    hold   10.2      -1.9
into SI of ``u_regs.detector_value[76]``      hold   40.2      -51.9
============================================  =====  ========  =========

The path into ``s_axi_rdata[4]`` starts at ``reg_reset``, ``core_request``
or ``restart_edges`` on the core clock and is timed from the core edge at
909 ps to the register clock edge at 1818 ps, so it has one core period, not
the 1818 ps that the plan gives. Its shortest path now passes three gates
(``g11_eco_gate_id_a``, ``id_term`` and ``id_merge``). The chain link into
``u_regs.detector_value[76]`` came from a flop of the same branch in 1.7 and
now comes from the core clock leaf, as ``overrun_flag``'s own link does. The
run 38 record gives 11.42 ps as the worst hold of the new cells in both modes
in the flow's timer, but the plan's path report names neither path.

The three held nets that the router changed keep their timing within 1.0 ps.
``_10894_`` and ``_10923_`` are ``waddr_in[3]`` and ``wdata_in[27]`` of the
front history macro of path 0, column 0, with hold 16.9 to 17.2 ps and 25.4
to 25.6 ps at FF, and ``_12242_`` is a 10-pin net beside the hold register.
The comparison of the DEFs finds 13 cells added, none of 1.7 moved or
removed, 10 fill cells removed, 7 refilled with a narrower cell at the same
origin and 14 added, about 6.4 um of decap row taken, and 41 nets changed
(13 new, 25 with changed pins, 3 with wires alone). The clock leaf has 21
pins, is routed on M1 to M6 in place of M1 to M4, and its wire capacitance
falls from 6.85 to 6.54 fF. ``g11_eco_east`` carries 18.7 fF of wire on M1
to M7, and the BUFx4f sees 19.0 to 19.2 fF (limit 184 fF), with a slew of
97.8 ps at the AND2's B pin at SS against 320 ps. No slew, capacitance or
fanout violator was reported.

The idle and load powers of the standard cells are given below, with the 1.7
workload's activity on both layouts and the hold register's QN held static.
The 1.7 ratios differ from those of the idle power check by up to 0.1 point
because the finish-stage parasitics were read. The hold register's clock pin
takes 1.06 uW at SS in both windows, and the first ID gates switch with every
read, not only with reads of ``ID``.

=========  ============================  ============================  ==========
Corner     1.7, idle / load              1.8, idle / load              New cells,
                                                                       idle
=========  ============================  ============================  ==========
typical    8.96% (1.5851 / 17.6880 mW)   8.97% (1.5871 / 17.6906 mW)   1.33 uW
slow       11.80% (1.7217 / 14.5898 mW)  11.81% (1.7233 / 14.5920 mW)  1.08 uW
fast       8.76% (2.0124 / 22.9714 mW)   8.77% (2.0148 / 22.9749 mW)   1.69 uW
=========  ============================  ============================  ==========

The 1.7 read path loads ``BLOCK_ID`` into ``s_axi_rdata`` exactly when the
register reset is low, ``read_state`` is R_EXECUTE (2'b01), the core reset is
low and ``decode`` returns SEL_ID, which it does for the 13-bit address 0
alone. The new term checks all 13 address bits, both state bits, ``reg_reset``
and ``core_request`` with ``restart_edges``, which is the core reset's own
function. Reads during the core reset wait in R_EXECUTE with the term low
and load 0x43534611 after it. Unaligned reads of addresses 1 to 3, the
coefficient map and R_COEF give a low term, and back-to-back reads pass
R_EXECUTE once each. The write port's ``port_value[1]`` feeds only the byte
merge of writable registers, and a write to ``ID`` is ignored. The equivalence
results below confirm that no other path sees the value.

==================================================  ====================================
Reference and netlist                               Result
==================================================  ====================================
patched RTL, trial netlist                          equivalent, 18 s
patched RTL, finished 1.7 netlist                   not equivalent (``s_axi_rdata[4]``)
1.7 RTL, trial netlist                              not equivalent (``s_axi_rdata[4]``)
patched RTL without the ID change, 1.7 netlist      no answer
sign-off ``equiv``, trial against patched           pass, 8,656 of 8,656 next states,
synthesis (run 38)                                  ``scan_en`` at 0
==================================================  ====================================

The findings are listed below.

====  ========================================  ========  ========================================  ============================
Id    Finding                                   Severity  Required                                  Test or run
====  ========================================  ========  ========================================  ============================
H1    At 5eeeced ``tb.patch`` is empty and      high      The testbench patch with the hold runs,   ``make g11-hold-bench`` on
      ``bench.mk`` does not exist, so                     the reach check and ``ID`` 0x43534611,    the patched RTL (pass) and
      ``make g11-hold-bench``, which the six              and its make include, before the          the 1.7 RTL (fail), the
      RTL faults name, has no rule. The                   signed-off layout is built. 69cadb1       ``g11_hold_*`` RTL faults
      released testbench stops judging the                supplies both. Its runs pass on the
      output after an overrun and fails                   patched RTL and fail 9 of 12 on the 1.7
      ``registers`` and ``phase`` on the                  RTL in the review's runs.
      patched RTL on ``ID`` alone.
H2    The ECO's design description lists the    medium    List the hold runs in the ECO's design    ``make g11-hold-function``
      twelve released runs, which sign-off's              description, or state in the plan why     with mutants, sign-off
      bench, gate-level runs and mutants use.             sign-off's bench, gate-level runs and     ``gatesim`` on the ECO
      With the testbench of 69cadb1, a hold               mutants leave the hold to equivalence.    netlist
      register that follows the flag passes
      all twelve, and one that is never set
      fails ``reg_reset`` alone, so mutants
      of the hold survive and no gate-level
      run of sign-off exercises the clear.
H3    The two new paths from ``clk_core`` to    medium    ``g11-hold-paths`` must report hold and   ``make g11-hold-paths``,
      ``clk_reg`` (the ID term into                       setup into ``s_axi_rdata[4]`` and into    sign-off ``slack`` and
      ``s_axi_rdata[4]`` and the hold QN into             the chain link's SI in both modes, and    ``corners`` on the ECO
      SI of ``u_regs.detector_value[76]``) are            the chain rule must weigh hold across     layout
      not in the path report. Their hold at FF            clock branches as well as setup.
      falls by 12.1 ps and 92.1 ps against
      1.7 in the standalone sessions, which
      read this class about 60 ps below the
      flow's timer, so they are not settled
      here.
H4    The plan's text on timing and power.      low       Section 5 should say that its figures     \-
                                                          carry the 5% derate and that the ID
                                                          term has one core period, and section 6
                                                          that the first ID gates switch with
                                                          every read.
H5    Router changes to held nets.              low       The limit of 41 rerouted nets is the      rebuild by ``make
                                                          trial's count. The edit routes on the     g11-hold-layout``, sign-off
                                                          whole database, no wire comparison        ``frozen`` and ``goals``
                                                          names the three held nets, and a rebuild
                                                          may move others. Two of them are SRAM
                                                          inputs. The held nets that may change
                                                          should be compared and named, as the
                                                          ``csf_c3`` 1.6 ECO does.
H6    The shared copy and the fault runs.       low       Release faults plant their patch in       ``make g11-hold-synth`` and
                                                          ``build/g11_hold/rtl``, which synthesis,  ``g11-hold-equiv`` after an
                                                          the equivalence job and sign-off read,    interrupted fault run
                                                          and the copy's stamp hashes only the
                                                          patches. A run started while a fault is
                                                          planted, or after an interrupted one,
                                                          takes the fault without notice. The
                                                          copy's RTL content should be checked
                                                          against the patches before those jobs.
H7    Interface and specification text.         low       The register map of the interface         \-
                                                          (section 4.2) gives ``ID`` as 0x43534601
                                                          for every product, and the table of
                                                          section 10 of the specification heads
                                                          its column "at most" where the cycle is
                                                          the earliest.
H8    Reach against the start of the hold.      none      The hold starts in cycle n+3, 21, 34,     ``hold_boundary`` and the
                                                          55 and 60 cycles ahead of the first       reach check
                                                          output that the overrun can reach at
                                                          ratios 1, 2, 4 and 8.
H9    Each reset alone and the clears.          none      Only the core reset lifts the hold. A     ``hold_clear``,
                                                          clear in the cycle of the set or 1 to 4   ``hold_reg_reset``,
                                                          cycles later, a late clear and the        ``hold_restart`` and a run
                                                          register reset keep it, and an overrun    of the review's clear
                                                          after a core reset holds the first        offsets 0 to 4
                                                          start.
H10   Clock and chain of the hold register.     none      No gate lies on its branch in any mode,   own scan shift check on the
                                                          and the chain follows its table.          ECO netlist
H11   ID read path, equivalence and idle        none      The term is exactly the condition under   ``registers``, sign-off
      power.                                              which 1.7 loads ``ID``. The idle ratio    ``equiv``, idle power check
                                                          rises by 0.01 point at each corner.       of the ECO layout
====  ========================================  ========  ========================================  ============================

H1 is settled by 69cadb1. H2 and H3 must be settled before the ECO's release
run, and H4 to H7 need text or a check.

13.1 Outcome
------------

The findings were answered as the table gives, ahead of the build of the
layout that sign-off judges (run 39), which rebuilt the trial's final DEF
unchanged.

====  ==========================================================================
Id    Outcome
====  ==========================================================================
H1    Settled by the testbench patch, its make include and the seven release
      faults (69cadb1): ``make g11-hold-bench`` passes on the 1.8 RTL and fails
      on 1.7.
H2    Open. Sign-off's bench keeps the twelve released runs, and the ECO's own
      bench and its release faults carry the hold. Equivalence proves the ECO
      netlist against synthesis of the patched RTL. Sign-off's gate-level
      runs do not exercise the hold, and the mutation draw put no mutant on
      the new lines. The ECO's hold runs passed on the routed netlist in an
      own run (run 39).
H3    Read from sign-off's endpoint tables and added to section 5 of the plan:
      hold into the next flop's scan input 11.0 ps at FF (39.2 ps in 1.7),
      into ``s_axi_rdata[4]`` 59.9 ps.
H4    Plan text corrected: the figures carry the 5% derate, the ID term has one
      core period, and the first ID gates switch with every read.
H5    The three nets are named in the plan, and sign-off's ``frozen`` and
      ``goals`` bound the count at 41. After release 1.8 (0d6b159), the own
      check ``make g11-hold-check-wires`` fails unless every 1.7 net outside
      the edit's 38 and the three named neighbours keeps its DEF entry, wires
      included. It passes on the 1.8 layout with 41 nets changed, and fails
      when one held net's first wire moves a metal up (release fault
      ``g11_hold_held_wire_moved``).
H6    Settled for the ECO's copy after release 1.8 (ed59a53): synthesis, the
      equivalence job, sign-off and the function run first compare the copy
      with one made afresh from the released files and all eight patches, and
      fail on any difference. With the never-set fault planted in the copy,
      ``make g11-hold-synth`` failed; with it removed, it passed. The five
      other patched copies (those of 1.1, 1.5, csf_c3, its 1.6 ECO and the
      grade) keep the weakness.
H7    The register map gives ``ID`` as "by product", and the table of
      specification section 10 heads its column "earliest".
====  ==========================================================================
