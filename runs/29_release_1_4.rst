.. ------------------------------------------------------------------------------
.. 29_release_1_4.rst
.. Release run of 1.4 on a clean clone
.. ------------------------------------------------------------------------------

==========================================
Run 29: release 1.4
==========================================

1 Purpose
=========

Run 29 is the release run of version 1.4 on one clean clone of commit
e4a62b6 under ``/var/cache/csf-rel14b``, with 8 threads. It ran, in this
order:

1. ``make signoff SIGNOFF_ARGS=--record`` (21:31 to 22:50, 79 minutes)
2. ``signoff run signoff/csf_c3.toml --release`` (22:50 to 23:07, 986 s)
3. ``make views``, which builds the views of all four layouts (155 s), and
   ``make c3-views``, which then found them up to date

CI ran on a second clean clone of the same commit, with an empty HOME, at
the same time: ``.ci/run`` passed all 19 steps in 518 s.

2 Sign-off of the four layouts
==============================

Every configuration passed, and every own check passed on every layout::

    SIGNOFF PASS csf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_overrun: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csf_c3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable on a clone outside the project's tree; on
the working build at the same scripts it passed (3 of 3, run 28).

The block's final DEFs have the sha256 of runs 25 to 27, so releases 1.0,
1.1 and 1.2 rebuild byte for byte with the 1.4 scripts:

============== ===================
Layout         sha256 (first 16)
============== ===================
csf (1.0)      ac7bce4b1e2f2d52
csf_overrun    23b2e984000fb146
csf_leakage    7698b4921d10e2cb
============== ===================

The derivative's figures, from its sign-off and own checks:

=================================== ===================================
Figure                              Value
=================================== ===================================
setup slack, SS                     +14.4 ps
hold slack, FF, SS, TT              +7.7, +22.4, +14.2 ps
skew, SS and FF                     24.5 and 42.9 ps
insertion, clk_core and clk_reg, SS 275.6 and 270.1 ps
hold buffers                        1,159, 1.49% of cell area
SLVT cells                          4.7%
cell leakage, SS                    0.2525 mW (goal 0.267)
leakage with SRAMs                  2.573 mW (goal 2.588)
cells resized                       3,360 (goal 3,590)
static drop                         2.49%
idle ratio, TT, SS, FF              11.4, 13.8, 11.3%
cells: synthesis, finished          31,820; 36,290 (35,682 without
                                    spares)
gate-level runs                     24 of 24
coverage, lines and branches        100%, 98.5%
mutants, all and control            100%, 100%
=================================== ===================================

The record of ``runs/signoff.csv`` changed in these rows of csf_c3::

    -csf_c3,cell_leakage_power_mw,0.272515      +csf_c3,cell_leakage_power_mw,0.252479
    -csf_c3,hold_slack_ns,0.005347              +csf_c3,hold_slack_ns,0.007666
    -csf_c3,setup_slack_ns,0.0136               +csf_c3,setup_slack_ns,0.014369
    -csf_c3,synth_cells,31749                   +csf_c3,synth_cells,31820
    -csf_c3,cell_area_um2,5823.76               +csf_c3,cell_area_um2,5879.94

3 Release run of the derivative
===============================

The release run passed with every fault caught, the record unchanged from
step 1 and nothing open::

    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       15 of 15 items passed, 436 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS csf_c3: 30 passed; not applicable: lock, antenna, rebuilt, levels

The 15 faults include ``c3_spare_island_removed`` (the placement check with
island b1 taken out) and ``c3_idle_window_at_load``, whose clean run had
stopped in run 27.

4 Views
=======

Every view check passed for every layout. The derivative's, with the
spares::

    VIEW csf.lef                PASS (154.44 x 102.60 um against a die of 154.44 x 102.60 um, 201 signal pins, supplies VDD VSS, obstructions on M1 to M9)
    VIEW corner order           PASS (clk_core tree path 225.55, 164.52 and 133.35 ps at slow, typical and fast)
    VIEW csf.v                  PASS (36308 cells, 0 without a timing view, 201 ports, equal to the LEF pins)
    VIEW csf_slow.spef          PASS (697 drivers without a load left out, 0 loaded nets and 0 partial nets unannotated)
    VIEW csf_func.sdc           PASS (clocks clk_core, clk_reg, 0 warnings or errors)

The block's views leave out 361 drivers without a load, the derivative's
697; their make-up was not read. The integration notes, section 12, give
the derivative's figures from these views.
