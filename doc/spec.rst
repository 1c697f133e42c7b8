.. ------------------------------------------------------------------------------
.. spec.rst
.. Pulsatilla-CSF block specification
.. ------------------------------------------------------------------------------

=======================================
Pulsatilla-CSF channel selection filter
=======================================

1 Design
========

Pulsatilla-CSF is the blocker-adaptive channel selection filter of one receive
chain of a handset modem. It takes complex samples at 245.76 Msps from the
front-end decimator, decimates them in a shared half-band cascade and filters
them in two identical paths of tap columns. One path is active and drives the
output. The other is incoming and runs the next coefficient set, so that a
change of filter is a crossfade between two warm filters. Two adjacent-band
power detectors feed a controller that picks the coefficient set and the
decimation ratio. The controller switches only on the symbol-boundary strobe,
after the gain loop has acknowledged. The output goes to the OFDM demodulator
as 16-bit I and Q with a set tag. A 32-bit AXI4-Lite port programs the block.

The block is one flat level named ``csf`` with top module ``csf``, built in
ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It holds 24 SRAM
macros and about 50,000 standard cells. The ports and registers are given in
the interface document (*Pulsatilla-CSF interface*), which is the reference
for verification.

The size parameter is ``COLUMNS``, the number of tap columns in each path
(written C below). The plan is 4, and 3 is accepted. At C = 3 the 100 MHz
filter has 48 taps and the block has 18 SRAMs.

2 Rates and throughput
======================

The input may be valid in at most one cycle of any four, which is the filter's
capacity at 1.0 GHz. Two samples taken closer together set the sticky bit
``STATUS.OVERRUN`` (*Pulsatilla-CSF interface*, section 4.3), and the output
is not specified from then until the next core reset. From release 1.6 of
``csf_c3`` and release 1.8 of ``csf_g11``, ``out_valid`` is held low over
that time instead, from the third cycle after the overrun's second sample
(interface, sections 2.1 and 6.1), so that no output that the overrun may
have spoiled is marked valid. The cascade ratio R selects the stream that a path
filters, and the path decimates that stream by two. Each tap column handles one
symmetric tap pair in each cycle, so a column handles P pairs for each output,
with P = min(8R, 32). The tap count is N = 2CP. The table gives the settings.

========  =====  ============  ===================  ===  ============  ============
Setting   R      Output rate   Cycles per output    P    Taps (C = 4)  Taps (C = 3)
========  =====  ============  ===================  ===  ============  ============
100 MHz   1      122.88 Msps   8                    8    64            48
40 MHz    2      61.44 Msps    16                   16   128           96
20 MHz    4      30.72 Msps    32                   32   256           192
10 MHz    8      15.36 Msps    64                   32   256           192
========  =====  ============  ===================  ===  ============  ============

At R = 8 the taps stay at 2C x 32, because a column's coefficient words and
history depth hold 32 tap pairs. A set with fewer taps than its setting allows
is padded with zero coefficients at both ends, so the schedule and the latency
do not change.

3 Arithmetic
============

Every figure below is exact and is reproduced bit for bit by the reference
model in ``model/``. All samples are two's complement. ``floor`` is an
arithmetic right shift. ``sat(x, B)`` clamps x to the range of a signed B-bit
number.

3.1 Stream indices
------------------

Stream s0 is the input: the k-th sample with ``in_valid`` high after the core
reset ends is s0[k], counting from 0. Samples with a negative index are 0.
Every stream and every phase below counts from the core reset, so two paths at
the same ratio always decimate on the same phase.

3.2 Half-band cascade
---------------------

Three equal half-band stages each decimate by two. Stage j (j = 1, 2, 3)
produces sj from s(j-1). The coefficients are the following integers, scaled
by 1/512.

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
h0    h1    h2    h3    h4    h5    h6    h7    h8    h9    h10
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
3     0     -25   0     150   256   150   0     -25   0     3
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

A stage produces its output m when its input 2m+1 arrives::

    sj[m] = sat( floor( (sum over i = 0..10 of h_i * s(j-1)[2m+1-i] + 256) / 512 ), 14 )

I and Q are filtered alike. Stream sj is the cascade output for ratio
R = 2^j, and s0 serves R = 1.

3.3 Filter path
---------------

A path runs one coefficient set, whose descriptor gives its ratio R. The path
filters the stream s at that ratio with the N-tap symmetric filter h[0..N-1],
h[k] = h[N-1-k], and produces its output m when s[2m+1] arrives::

    acc[m] = sum over k = 0..N/2-1 of h[k] * ( s[2m+1-k] + s[2m+1-(N-1-k)] )
    y[m]   = sat( floor( (acc[m] + 8192) / 16384 ), 16 )

The coefficients are signed 16-bit (Q1.15). A set whose taps sum to 32768
has a DC gain of 2, which maps the 14-bit input onto the 16-bit output with
one bit of headroom. The pre-add is 15 bits, each
product 31 bits, each column's accumulator 36 bits and the path's sum 38 bits,
so no intermediate value can overflow. I and Q use the same coefficients.

Column c (c = 0 .. C-1) handles the pairs k = cP .. cP+P-1. Its coefficient
macro holds, for each set, the coefficient of local pair i = k - cP in word
i/2, bits 15:0 for even i and bits 31:16 for odd i. Word addresses within a
column macro are ``16 * set + i/2``. Words at and above P/2 are not read at
that set's ratio.

A path's output is defined once it holds a full history: N samples of its
stream written since the set was loaded. The model gives y[m] for every m,
with s at negative indices taken as 0, and the path's output equals it from
that point on.

3.4 Crossfade
-------------

A same-ratio switch ramps from the active path's output a to the incoming
path's output b over 2^F outputs, where F is ``CTRL.XFADE_SHIFT`` (0 to 8;
larger values act as 8). The j-th output of the ramp (j = 0 .. 2^F-1) uses the
weight w = (j+1) * 2^(8-F)::

    out = a + floor( (b - a) * w / 256 )

F is taken at the first output of the ramp and holds for the whole ramp.
The last output of the ramp has w = 256 and equals b. The result always lies
between a and b, so it needs no saturation. I and Q use the same weight.

3.5 Band detectors
------------------

Each detector takes the stream at ratio ``DET_CFG.RATIO`` and shifts it by a
quarter of that stream's rate, which needs no multiplier. The upper detector
moves the upper adjacent band to 0 Hz and the lower detector the lower one::

    upper:  u[n] = s[n] * (-j)^n        lower:  u[n] = s[n] * (+j)^n

Here n is the stream's own sample index since the core reset. The shift of
-8192 gives +8192, so u is 15 bits wide and is not saturated. A short filter
then decimates by two, producing output m when u[2m+1] arrives::

    v[m] = floor( (u[2m+1] + 3 u[2m] + 3 u[2m-1] + u[2m-2]) / 8 )

The power of an output is p = vI^2 + vQ^2 (29 bits, unsigned). A window sums
2^W powers, with W = ``DET_CFG.WINDOW`` (0 to 15), and its energy is
E = floor(sum / 2^W). Windows follow each other without a gap, from the first
output after the core reset. Each detector keeps a level L of 0, 1 or 2, which
is updated at the end of every window from its two thresholds T1 and T2 and
its hysteresis H::

    up   = 2 if E >= T2, else 1 if E >= T1, else 0
    down = 2 if E + H >= T2, else 1 if E + H >= T1, else 0
    L    = up if up > L, else down if down < L, else L

The sum E + H is formed at full width. The levels are 0 after a core
reset, and the samples of a stream before its first count as 0.

A detector takes sample n of the stream at ratio code R at core edge
k + 3 + 5R, where k is the edge that starts the cycle in which its completing
input sample, input sample 2^R (n+1) - 1, is taken. With u[2m+1] taken at
edge c, output m enters its window at edge c+8, and the level update of a
window that it ends is made at edge c+11. That update compares with the
thresholds as they stand in the cycle before edge c+11, and adds the
hysteresis as it stands in the cycle before edge c+10.

``DET_CFG`` is meant to be written before samples arrive after a core
reset. A write of ``DET_CFG``, of a threshold or of a hysteresis takes effect
at core edge t, the third clk_core rising edge after the register clock edge
that accepts it, one core cycle after ``s_axi_bvalid`` rises. At a change of
``DET_CFG`` the levels keep their values and a new window starts. The table
gives what becomes of an output by the edge c at which its u[2m+1] is
taken.

==========================  ====================================================
Output taken at             Effect
==========================  ====================================================
c <= t-10                   counted in the old window, whose level update
                            follows
c = t-9                     counted in the old window, but a window that it
                            ends updates no level
c = t-8                     dropped
t-7 <= c <= t-1             after a change of ``WINDOW`` alone, counted in the
                            new window; after a change of ``RATIO``, dropped
c >= t                      counted in the new window. After a change of
                            ``RATIO`` the window starts with the first output
                            whose samples u[2m-2] to u[2m+1] are all taken at
                            edge t or later, so no output mixes the two streams.
==========================  ====================================================

An old window that has not ended is dropped.

The class is ``4 * L_upper + L_lower``. ``CTRL.CLASS_OVERRIDE`` replaces it
with ``CTRL.CLASS_VALUE``.

4 Units and pipeline
====================

The RTL has one module per file. The units, the clock branch of each and the
estimated cells at C = 4 are listed in the table.

===================  ==========================================  ====================  =======
Module               Function                                    Clock branch          Cells
===================  ==========================================  ====================  =======
csf_tap_column       history and coefficient reads, pre-add,     path gate             2,900
                     two 15x16 multiplies, two accumulators
csf_filter_path      column schedule, partial-sum chain,         path gate             800
                     rounding and saturation
csf_hb_cascade       three half-band stages, I and Q             cascade gate          6,000
csf_band_detector    shift, decimating filter, power, levels     ungated               4,500
csf_controller       class, set choice, switch sequence,         ungated               800
                     set ownership, gain-loop handshake
csf_crossfade        ramp and output register                    crossfade gate,       2,000
                                                                 output ungated
csf_regs             AXI4-Lite slave, register file,             clk_reg, settings     3,000
                     coefficient access port                     gate
csf_clock_reset      root clock gates, register clock,           root                  50
                     reset synchronizers
csf_history_ram      wrapper of fakeregfile_32x46                path gate
csf_coef_ram         wrapper of fakeram7_256x32                  path gate
csf_clock_gate       wrapper of the integrated clock gate cell
csf_reset_sync       wrapper of the reset synchronizer
===================  ==========================================  ====================  =======

4.1 Tap column schedule
-----------------------

All columns of a path run one schedule in lockstep. An output computation
starts when s[2m+1] has been written into column 0 and takes P cycles. In
cycle t (t = 0 .. P-1) each column handles local pair i = P-1-t, so the front
half is read oldest first and the mirror half newest first. The two history
reads are registered at the macros, added in the pre-adder in the next cycle,
multiplied in two pipeline stages and accumulated in a single-cycle loop. The
accumulator is loaded, not added, in the first cycle of each output, so no
cycle is lost between outputs. At the end the column sums pass west to east in
a registered chain, and the last column's sum is rounded and saturated into
the path's output register.

4.2 History
-----------

Each column has a front half and a mirror half, each a 32-word circular
buffer in one fakeregfile_32x46 (28 of 46 bits used, I in bits 13:0 and Q in
bits 27:14). Front half c holds the ages cP .. cP+P-1 of the present output
(age 0 is s[2m+1]), and mirror half c the ages N-cP-P .. N-1-cP. Between two
outputs every half gains two samples and loses its two oldest:

* column 0's front half takes the two new stream samples as they arrive;
* front half c's two oldest, read in cycles 0 and 1, go to front half c+1;
* the last front half's two oldest go to the last mirror half;
* mirror half c's two oldest, read in cycles P-2 and P-1, go to mirror half
  c-1, and mirror half 0 drops them.

A slot must never be rewritten before its last read, which binds at P = 32,
where a half is exactly full. The mirror halves receive their two newest
samples too late to write and read them back at R = 1, so each mirror half
holds its two newest samples in registers and keeps only the older ones in
its macro.

Both paths take every sample of their own stream, so a loaded path fills its
history while the other path runs. A path's history is full once it has
taken N samples at its present ratio since its set was loaded, and its flag
reads 0 from the cycle in which the set is loaded.

4.3 Coefficients
----------------

The datapath reads a coefficient word in every second cycle of a computation,
because a word holds two coefficients. The other cycles, and all cycles
outside a computation, are free for the register port. A coefficient write
from the register port is written into the same column's macro in both paths,
each in a free cycle of its own path, and the write response follows the
later of the two. A coefficient read returns the word of path 0's copy. Each
path therefore holds a full copy of all 16 sets.

4.4 Column count
----------------

The column count C is the number of tap columns in each path. Every column
has the same logic and macros, and the schedule, the coefficient word layout
and the registers outside the coefficient window do not depend on C. The taps
at each setting are given in section 2, and the coefficient window of each
product in *Pulsatilla-CSF interface*, section 4.4. The table compares the
block with its three-column derivative ``csf_c3``.

==================================  ===============  ===============
Quantity                            C = 4 (csf)      C = 3 (csf_c3)
==================================  ===============  ===============
Columns of each path                0 to 3           0 to 2
History macros (fakeregfile_32x46)  16               12
Coefficient macros                  8                6
(fakeram7_256x32)
==================================  ===============  ===============

Front half c and mirror half c exist for c = 0 to C-1, each with the 32
history slots of section 4.2, and the last front half (c = C-1) feeds the
last mirror half. A coefficient macro holds the words ``16 * set + i/2`` of
its own column at every C. The partial-sum chain of section 4.1 has one
stage fewer at C = 3, so the pipeline cycles of section 5.6 are one fewer at
every ratio (26, 39, 60 and 65, as simulated at ``COLUMNS`` = 3). The group
delay follows from the tap count in the same way as at C = 4.

5 Sets, switching and the gain loop
===================================

5.1 Set ownership
-----------------

Each of the 16 sets is owned either by the register port or by the datapath,
following the shared-memory ownership rule of *Design and implementation of a
heterogeneous dual-core microcontroller based on DSP and ARM*, section 2.3. Software requests a set, writes its
coefficients and descriptor, and releases it to the datapath. A write of a
coefficient or descriptor of a set that the register port does not own is
refused with SLVERR and changes nothing, whatever its byte strobes. The
datapath never selects a set owned by the register port. A request for a set
that the datapath is using (the active set, or the set loaded into the
incoming path) stays pending until the datapath stops using it, and is then
granted. A request for any other set is granted at once. Only a core reset
returns every set to the register port.

5.2 Gain-loop handshake
-----------------------

The handshake follows the two independent signalling directions of the same
reference, section 1.6. Both pairs are four-phase: each level is held until
the other side answers.

* The block raises ``gl_switch_req`` when it is ready to change the filter,
  and the gain loop answers with ``gl_switch_ack``. The block lowers the
  request when the switch has ended or timed out, and raises no new request
  until ``gl_switch_ack`` is low.
* The gain loop raises ``gl_gain_req`` before a gain step. The block freezes
  its class and answers with ``gl_gain_ack`` in the next cycle, in every
  state of the switch sequence (a core reset holds it low, section 6.2), so
  the two pairs never wait on each other. The class stays frozen while
  ``gl_gain_req`` is high, and ``gl_gain_ack`` falls in the cycle after
  ``gl_gain_req`` falls.

5.3 Target and switch start
---------------------------

The controller maps the present class through the 16-entry class table to a
target set. A switch starts whenever the block is enabled
(``CTRL.ENABLE``), no switch is in progress, ``gl_switch_ack`` is low, and
the target differs from the active set, is owned by the datapath, has no
pending ownership request and has a valid descriptor. A change of class or of the table can therefore start a
switch, and software frees the active set by mapping its class elsewhere.

5.4 Switch sequence
-------------------

A switch runs in the following order.

1. The controller loads the target into the incoming path, which then takes
   its samples from the target ratio's stream.
2. It waits until the incoming path's history is full. Until the request is
   raised, a new target restarts the switch from step 1, and a target that
   equals the active set or is no longer eligible, or a clear of
   ``CTRL.ENABLE``, ends it.
3. It raises ``gl_switch_req`` and waits for ``gl_switch_ack``. The target is
   fixed from here on.
4. It waits for ``sym_strobe``. If the strobe does not come within
   ``STROBE_TIMEOUT`` cycles after the acknowledge, the request falls without
   a switch, the active set stays and ``STATUS.TIMEOUT`` is set. The switch
   then returns to step 2 with the incoming path loaded, so a new target is
   loaded at once, also while ``gl_switch_ack`` is high.
5. At a strobe with the active ratio kept, the crossfade starts at the next
   output of the two paths, which run in lockstep. With the ratio changed, the
   output cuts over to the incoming path at that path's first output after
   the strobe.
6. When the ramp or the cut ends, the paths exchange roles and the request
   falls.

Because the history is full before the request rises, a strobe is never
accepted for a path that is not ready, and the cut always falls within a
symbol of the strobe.

5.5 First start
---------------

After a core reset there is no active set and ``out_valid`` stays low. The
first target after the block is enabled is loaded in the same way and becomes
active at the first strobe after its history is full, without a handshake or
a ramp. Its first output is the first one after that strobe. Until that
strobe is taken, a new target restarts the first start, and an ineligible
target or a clear of ``CTRL.ENABLE`` ends it, as in step 2 of section 5.4.

5.6 Output rate and latency at a cut
------------------------------------

At a cut the output rate changes with the ratio, and the group delay changes
by the difference of the two settings' delays. The delay of a setting, in
input sample periods (4.069 ns), is the cascade's delay up to its stream plus
the path's (N-1)/2 samples at that stream's rate, for C = 4.

=======  ================  ================  ===========
R        Cascade delay     Path delay        Total
=======  ================  ================  ===========
1        0                 31.5              31.5
2        5                 127               132
4        15                510               525
8        35                1020              1055
=======  ================  ================  ===========

The pipeline adds its own cycles, which grow with the schedule length P.
From edge k of the input sample that completes an output (section 3.5) to
the edge from which ``out_valid`` is high for it they are 27, 40, 61 and 66
core cycles at ratios 1, 2, 4 and 8 (as simulated at ``COLUMNS`` = 4). The
latency step of a cut from ratio Ra to Rb is the total of Rb less the total
of Ra, plus the difference of the pipeline cycles. From ratio 1 to 8 it is
+1023.5 sample periods and 39 core cycles, or 4.20 us. Both paths at one
ratio have the same pipeline, so a crossfade sees no step.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has one clock input and derives the register clock from it.

========  ==============================  ========  ==================  =========
Clock     Source                          Period    Uncertainty         Insertion
                                                    (hold / setup)      limit
========  ==============================  ========  ==================  =========
clk_core  port ``clk_core``, mid-south    1.0 ns    8 ps / 30 ps        350 ps
clk_reg   clock gate on clk_core          2.0 ns    8 ps / 60 ps        420 ps
========  ==============================  ========  ==================  =========

The register clock is clk_core passed by an integrated clock gate whose
enable toggles every core cycle. It rises on every second core rising edge
and is high for half a core period (``create_generated_clock -edges {1 2 5}``
on the gate's output). Both clocks are synchronous, and no synchronizer lies
between them. ``reg_clk_phase`` is a register on clk_reg that toggles at every
register clock rising edge and gives the phase at the boundary, because the
phase after a release of both resets is not fixed. After a stop of the
register clock it is held at 0 for the first two register clock edges of the
restart, and toggles from the third on. The integration notes
state how the AXI master aligns to it.

6.2 Resets
----------

``rst_core_n`` resets the core domain and ``rst_reg_n`` the register port.
Each is asserted asynchronously at its synchronizer, released through it, and
then passed through two further clk_core registers, so that every register
sees its reset asserted and released on a clock edge. All other registers
take the resulting reset as a synchronous input, because ASAP7's scan flops
have no asynchronous reset. The root clock gates are open while the core
reset is asserted.

The register clock stops only while both resets are asserted, at a fixed
number of clk_core rising edges after the later of the two reset ports falls.
The first rising edge after that assertion is counted as edge 1, and the
table gives the stages. The clock gate passes the enable that it held before
each edge, so the last register clock rising edge is edge 6 if that is a
register clock edge and edge 5 if it is not. ``reg_clk_phase`` does not
toggle from edge 7 on while both resets stay asserted. This holds for every
assertion of both resets of at least four core cycles, the minimum at
power-up.

=====  ==================================================================
Edge   Stage
=====  ==================================================================
1      first retiming register set (the synchronizer asserts at the port)
2      second retiming register set, both resets seen together
3-5    three-cycle history of the combined reset filled
6      register clock gate enable low
=====  ==================================================================

After the clock starts to toggle again, the register reset is held for at
least two register clock edges, and the AXI valid and ready outputs stay low
until the register reset has ended. The core reset is also held until the
first register clock edge of the restart, so that the core never reads the
register port before the port has taken its reset. The register port takes
no clean reset edge before the stop in a simulation from unknown register
states, because the register clock's divider is unknown there. After a stop
of the register clock the core therefore leaves reset up to two core cycles
later than after a core reset alone.

The three-cycle history has no reset of its own. From an unknown start it
can read full as soon as both resets are seen, and the register clock then
stops before the register port has taken a clock edge in reset. From release
1.5 of csf, and in the derivative ``csf_c3`` from release 1.4, the AXI ready
and valid outputs are therefore held low from the fall of ``rst_reg_n`` to
the end of the register reset by the register ``port_open``, which the
register reset's synchronizer clears asynchronously and the first register
clock edge after the register reset sets again. In releases 1.0 to 1.2 of
csf those outputs keep their start values in that case while both resets
last. The interface document gives the levels (*Pulsatilla-CSF interface*,
section 4.5).

While only one reset is asserted, the register clock and ``reg_clk_phase``
run on without a break. The table states what each reset does alone.

===================  =======================================================
Reset                Effect
===================  =======================================================
``rst_core_n``       A core reset takes hold at the third clk_core rising
                     edge after ``rst_core_n`` falls. Until then the block
                     runs on, and ``out_valid`` and ``gl_gain_ack`` can
                     still rise at the first and second edge. From the third
                     edge the datapath, cascade, detectors and controller are
                     in reset, ``out_valid`` is low and input samples are
                     dropped. Every set returns to the register port.
                     ``gl_switch_req`` and ``gl_gain_ack`` are low. No AXI
                     ready output rises while the core reset lasts. An
                     access accepted before the third edge, or whose ready
                     rose before that edge, is held and completed after the
                     reset, a coefficient write being written again into
                     both copies before its response. The register file
                     keeps its contents.
``rst_reg_n``        The AXI port and the register file return to reset,
                     which clears ``CTRL.ENABLE``. The core keeps running:
                     the active set keeps filtering, and a switch whose
                     request is raised completes at its strobe or ends at
                     its strobe timeout (section 5.4), which compares with
                     ``STROBE_TIMEOUT`` as it stands, its reset value until
                     software writes it. No new switch starts until
                     software sets ``CTRL.ENABLE`` again. A switch whose
                     request is not yet raised, or a first start whose
                     strobe is not yet taken, ends (section 5.4). The
                     register clock and its phase run on.
===================  =======================================================

6.3 Modes
---------

In ``func`` both clocks run at speed, with ``scan_en`` and ``test_mode`` held
at 0. In ``shift`` clk_core runs at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Every clock gate then passes the clock through its test
enable, so clk_reg is not defined and every flop shifts on clk_core.
``test_mode`` bypasses the reset synchronizers, so that the resets are
controllable from the ports. Every flop is a scan flop except those of the
reset synchronizers and, from release 1.5, ``port_open``, whose asynchronous
clear no scan flop of the kit has. The chains are stitched by placement, balanced within
one flop, and end on no synchronizer stage. The ECO of release 1.1 puts each
of its three flops into the chain that passes nearest to it, one flop to a
chain, so that the chains then differ by up to two flops.

7 Floorplan
===========

The outline is a 3:2 rectangle whose area gives 54% utilization of standard
cells and macros at the first synthesis. It was fixed at RTL freeze from the
measured area, as the table shows.

======================================  ======================
Quantity                                Value
======================================  ======================
Standard-cell area, first synthesis     5,864 um2 (38,691 cells)
Macro area (LEF outlines)               4,443 um2 (24 macros)
Core area at 54%                        19,087 um2
Core, on the row and track grid         168.48 x 113.40 um (19,106 um2)
Die, with a 1.08 um margin              170.64 x 115.56 um (19,719 um2)
Utilization at the start                53.9%
======================================  ======================

The floorplan follows the data flow from west to east:

* the register port, controller, cascade and detectors fill the west zone;
* each column of path 0 is a cluster of its coefficient macro and its stacked
  front and mirror history macros, flush with the north edge, and path 1's
  clusters are flush with the south edge;
* the macros of a cluster face their M4 pins into a channel of at least
  14 um, where the read registers and the pre-adders stand;
* the multipliers and accumulators fill that channel and the band between
  the macro rows;
* a narrow gap at the middle of the south row carries the clock and the south
  pins to the clock root, which stands in the band just north of it;
* the crossfade and the output registers fill the east zone.

Macros are flipped but never rotated (N, FN, FS or S), since their M4 pins
must stay horizontal.

8 Clock, power and test structure
=================================

The clock root stands above the south gap. The root gates (one for each path,
one for the cascade, one for the crossfade and the register clock gate) stand
within a few micrometres of it, so that an idle block stops the clock ahead
of the large subtrees. The detectors, the controller, the register port and
the port registers stay on branches that no root gate stops, so that
``out_valid`` falls when the last sample has left. A path gate also opens for
a pending coefficient access. The SRAM clock pins are balanced earlier than
the flops by their internal latency (40 ps for 32x46, 70 ps for 256x32).

Registers that load under an enable also have leaf clock gates of their own,
which synthesis adds behind the core clock's branches (at least four bits and
at most 16 flops behind one ICGx1). Synthesis adds none behind the register
clock, because it gates no register whose clock the constraints define as a
generated clock inside the block. The register port's settings registers
(326 flops) therefore have a gate of their own in the RTL, an ICGx2 with a
level of tree buffers behind it, which opens for the register reset and for
the execute cycle of a write that changes a setting. The tree balances this
branch against the rest of the register clock, and the port budgets of the
register port count from the mean arrival over both. The other register port
flops (the AXI channel registers and the coefficient and event registers,
142 flops) stay on the register clock. A leaf gate opens whenever its registers
load, reset included, so it changes no register's behaviour. The gate's own
delay (up to about 90 ps at the slow corner) lies inside the tree, which
balances every sink, leaf-gated or not, against the skew, insertion and port
skew limits. The hold on register outputs into a leaf-gated register is
checked at the fast corner like any other. The test enable of every gate,
root and leaf, is ``scan_en``, so that every flop shifts in the shift mode.

Hold is repaired after the clock tree under the functional constraints with
both corners loaded, and again under the shift constraints alone. The second
pass mends shift-mode hold checks that the first does not see. Some of these
end at a scan flop's data pin, which the flop ignores while ``scan_en`` is 1,
but the library still times them, so they are repaired rather than excepted.
After detailed routing an ECO stage times both modes at both corners on the
extracted parasitics, and repairs slew and capacitance, setup below a 5 ps
margin and hold below a 5 ps margin where any of them is missed. Only the
changed nets are routed again. A database that misses nothing is kept as it
is.

The SRAMs draw 28 mW (1.5 mW per 256x32 and 1.0 mW per 32x46), and the
standard cells an estimated 20 to 30 mW. The SRAM figures are estimates. The
kit's SRAM timing views do carry an internal power (1.345 pJ for each edge of
each clock pin), and the drop analysis adds the estimates to it, so it counts
about 115 mW of SRAM power at the workload's activity. It is made at the
slow corner (0.63 V), where a fixed power draws the most current. The grid has M1 and M2 rails, M5 and M6 straps, denser M5 and
M6 straps over the SRAMs that join their M4 supply pins to M7, M7 straps at
5.40 um, and an M8 and M9 mesh of 2.0 um straps that carries power alone.
Signals route on M2 to M7. Each rail is fed at bump sites over the block, a
bump of each rail every 50 um.

9 Budgets
=========

The main timing budgets are derived here for the slow corner. The port
budgets count from the mean clock arrival at the registers, so a port
register whose clock arrives later than the mean loses the difference. The
sign-off command holds the port registers within 30 ps of the mean.

=============================  =================================  ==============================
Path                           Derivation                         Remaining
=============================  =================================  ==============================
``in_*`` to first register     1000 - 400 - 30 ps, less 5% OCV    about 540 ps
last register to ``out_*``     1000 - 500 - 30 ps, less 5% OCV    about 440 ps, less the clock
                                                                  latency above the mean
``gl_*``, ``sym_strobe``       1000 - 550 - 30 ps                 about 400 ps
SRAM read to register          218 ps access plus setup           no logic in between
accumulate                     one cycle                          36-bit adder loop
filter output to ``out_*``     at most 7 cycles                   crossfade pipeline
=============================  =================================  ==============================

Idle standard-cell power is held to 15% of full load at the typical, slow
and fast corners, each from the same workload activity. The typical corner is
the one of the sign-off power analysis. Leakage, which does not fall when the
block is idle, is about seven times higher at the slow corner (100 C) than at
the typical one, so the slow corner gives the highest ratio. The fast corner
is measured as well, because its higher supply raises both powers.

The other targets are SLVT at most 32% of cells, hold buffers under 10% of
standard-cell area, static drop at most 3% per rail, skew at most 80 ps over
core-clock flops and SRAM internal clock points, and the insertion limits of
section 6.1.

10 Speed grade csf_g11
======================

The speed grade ``csf_g11`` is the block of release 1.5 closed at 1.1 GHz.
It keeps the block's function, register map, ports, pins, pin order and die,
and replaces the block on the chip. This section gives what differs. Every
other section holds for it as written for ``csf`` at ``COLUMNS`` = 4.

The core clock runs at 909 ps and the register clock at 1818 ps, half the
core clock as before, at SS 0.63 V 100 C with the same uncertainties, 5% OCV
and the same scan shift clock of 10 ns. The grade keeps the block's
pipeline, so the cycle counts of section 5.6 hold unchanged, and the times
shrink with the clock.

=====  ==============  ==================  ==================
R      Core cycles     csf at 1000 ps      csf_g11 at 909 ps
=====  ==============  ==================  ==================
1      27              27.0 ns             24.5 ns
2      40              40.0 ns             36.4 ns
4      61              61.0 ns             55.4 ns
8      66              66.0 ns             60.0 ns
=====  ==============  ==================  ==================

The latency step of a cut from ratio 1 to 8 stays at 39 core cycles, 35.5 ns
at the grade's clock. The crossfade, the gain-loop handshake and the symbol
strobe keep their cycle counts. Times that software sets in cycles shrink
with the clock, for example the reset value of ``STROBE_TIMEOUT``, 100,000
cycles, is 90.9 us. The port delays outside the block are those
of the block in nanoseconds, so the grade's budgets inside the block are
shorter by the difference of the periods.

=============================  =================================  ==============================
Path                           Derivation                         Remaining
=============================  =================================  ==============================
``in_*`` to first register     909 - 400 - 30 ps, less 5% OCV     about 455 ps
last register to ``out_*``     909 - 500 - 30 ps, less 5% OCV     about 360 ps, less the clock
                                                                  latency above the mean
``gl_*``, ``sym_strobe``       909 - 550 - 30 ps                  about 330 ps
``s_axi_*`` on ``clk_reg``     1818 - 1000 - 60 ps                about 760 ps
=============================  =================================  ==============================

The SRAMs' power at full rate scales with the clock to 1.65 mW for each
256x32 and 1.1 mW for each 32x46 macro. The limits of section 9 on skew,
insertion, hold buffers, SLVT share, idle ratio and static drop hold for the
grade unchanged.

Up to release 1.7 the register ``ID`` keeps the block's value, so software
cannot tell the grade from the block through the register port. From
release 1.8 it reads 0x43534611 (interface, section 4.4), and the output is
held invalid after an input overrun until the next core reset, as in
``csf_c3`` (interface, section 6.1).

At four columns the hold starts in cycle n+3, where cycle n takes the
overrun's second sample. The overrun's first sample is taken in cycle n-3 at
the earliest, and the shortest latency from a sample to the ``out_valid`` of
the first output that it completes is 27 cycles (ratio 1), so the first
output that the overrun can reach comes in cycle n+24 at the earliest, 21
cycles after the hold has started. The table gives that margin at each
ratio.

=====  =======  ===============================  =============
R      Latency  Earliest reachable output         Margin
=====  =======  ===============================  =============
1      27       n+24                             21 cycles
2      40       n+37                             34 cycles
4      61       n+58                             55 cycles
8      66       n+63                             60 cycles
=====  =======  ===============================  =============

The margin is the same in the output sequence. With the overrun's first
sample the k-th since the core reset (from 0), the first output that it can
reach is output k div 2R of the path, which the reference model gives
(``first_output_reached``) and checks at four columns against the path's
outputs with each sample set to both ends of the input range.
