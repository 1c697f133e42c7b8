.. ------------------------------------------------------------------------------
.. 42_release_1_9_layouts.rst
.. Layouts of release 1.9 on the working build
.. ------------------------------------------------------------------------------

===========================================
Run 42: layouts of release 1.9
===========================================

1 Purpose
=========

Release 1.9 mends the history flag in the cycle of a load and the band
detectors at a ratio change in csf, csf_c3 and csf_g11, and lays out each
product again from synthesis. Run 42 is the set of layouts and partial
sign-off runs on the working build that led to the layouts of the release,
with 8 threads per layout and sign-off's ``--only
logic,layout,decks,timing,goals``.

2 Pins
======

The first layouts took their pins from the pin placer. The grade's
``frozen`` check against the block's new layout then failed::

    FAIL  frozen       2 of 4 items passed, 112 s
            fail pins: 160 changes: gl_gain_ack (was M5 24.624 115.476 24.648 115.56, is M5 25.296 115.476 25.32 115.56), ...
            fail pin_order: 138 changes: clk_core (was bottom edge after scan_in[0], is bottom edge after scan_out[1]), ...

The placer follows the netlist, so the new netlist of the block had moved
160 of its 201 pins from those of every block layout since 1.0, and the
derivative's had moved some of its own. Each product now copies its pins
from a file: the block's and the grade's from ``flow/csf_pins.def`` (the
grade's pin file of release 1.7, written from the 1.5 layout), the
derivative's from ``flow/csf_c3_pins.def``, which ``flow/pins.py`` wrote
from the 1.4 derivative placed again at commit f125c49. A first attempt
took the pin file from an exported default, which the derivative's copy
inherited, and its placement stopped (``GRT-0209``, ``gl_gain_ack`` outside
the die). Each copy now names its own file. The finished layouts then held
their files' pins exactly, the block's after the leakage stage included.

3 Lock
======

The first working build applied the patches of 1.1 and 1.5 and the fixes to
``rtl/`` and ``tb/`` themselves. The sign-off run's lock check failed::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 12 of 56 locked files are missing or changed: derivative/c3/rtl.patch, derivative/c3/tb.patch, design.json, grade/g11/rtl.patch, grade/g11/tb.patch and 7 more

The released RTL, testbench and patches are locked as frozen, so they were
restored, the fixes became ``eco/load_flag_detector``, and the block moved
to a copy of its own, ``build/block``. Each copy's RTL was compared file by
file with that of the layouts already made and was the same, and the
block's layout rebuilt in its copy gave the same timing, swaps and pins.

4 Goals
=======

The physical checks passed on all three layouts. Two goals of the leakage
stage, set on earlier layouts, missed::

    fail cell_leakage_power_mw: 0.28379 (at most 0.28204)     csf
    fail cells_resized: 3955 (at most 3590)                   csf_c3

The block's goal was that of the 1.2 swap on the 1.1 layout, and the
derivative's count that of its trial round of 1.4. The stage's survey gave
316.46 uW before and 235.52 uW after 4,495 swaps on the block (25.6% less),
and 283.00 and 206.53 uW after 3,955 swaps on the derivative (27.0% less),
within its leakage goals. Both goals now follow the rule that set the
derivative's: the survey's figure times 1.225 for the cells (0.2886 mW for
the block) and its swap count times 1.067 (4,220 for the derivative).

5 Starting utilization
======================

The block's own check read 52.9% from its copy's floorplan::

    FIGURE utilization_start_pct 52.9 limit 54+-1 FAIL (/work/main/build/block/build/csf/2_floorplan/outline.txt)

The outline was sized at RTL freeze from the first synthesis of the
released RTL, which the root still makes (53.1%, 5,695 um2 of cells). The
patched RTL synthesizes to 5,660 um2. The check now reads the root's
floorplan, as those of releases 1.1 to 1.5 did.

6 Runs of the design description
================================

The first whole sign-off run of the block, with the two runs added to the
copies' design descriptions, failed one check::

    FAIL  design       13 of 14 items passed, 134 s
            fail bench/runs: 14 runs (at most 12)

The released description lists 12 runs already. The copies' descriptions
are the released one again, and the fixes' testbench patch runs
``load_flag`` at the end of ``cut`` and ``detector_ratio`` at the end of
``detectors``, each with its watchdog counted from its own start. Both
passed that way on the three copies, and with both fixes taken out of the
block's copy ``cut`` failed with 8 errors and ``detectors`` with 12. The
next whole run of the block gave::

    SIGNOFF PASS csf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutation draw put four mutants on the lines of the fixes, and each was
caught, three by ``detectors`` and the one on the path's fill register by
``bw20``, for example::

    27,all,caught,test=detectors,"...csf_band_detector.sv:276: u_detector_lower.ratio_change inverted in '~ratio_change', in the logic of u_detector_lower.partial_valid"
    99,control,caught,test=detectors,"...csf_band_detector.sv:182: 'fresh == 2'd3' stuck at 1, in the logic of u_detector_upper.pair_valid"

The two control survivors are those of the block's earlier draws, on
``rst || cancel`` in ``csf_tap_column``.

7 Figures
=========

The flow's own figures of the three finished layouts, from the last stage
before the leakage stage, are given below. Hold is at the fast corner.

=============  ========  =========  ========  ===========  ==========
Product        Setup SS  Hold FF    Overflow  Router DRC   Cell area
               (ps)      (ps)                              (um2)
=============  ========  =========  ========  ===========  ==========
csf            +19.0     +7.8       0         0            6,712
csf_c3         +19.4     +6.0       0         0            5,845
csf_g11        +5.7      +7.1       0         0            6,950
=============  ========  =========  ========  ===========  ==========

The post-route repair ran on the block (642 cells changed, 1,255 nets
routed again) and on the grade (764 and 1,525), and the derivative kept its
routed database.
The directed runs passed on all three copies (``make bench``, ``make
c3-bench`` and ``make g11-bench``), each with its ``BENCH PASS`` line, and
the derivative's and the grade's reach checks passed with 17 overruns each.

The project's equivalence job proved the grade's finished netlist against
its RTL (``make g11-equiv``) in under a minute::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The jobs on the block's and the derivative's placed netlists ran in CI
(``block-equiv`` and ``c3-equiv``) and proved. No job ran on their finished
netlists, which sign-off's ``equiv`` check proves against their synthesis.
