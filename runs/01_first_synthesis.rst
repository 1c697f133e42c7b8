.. ------------------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis and the choice of COLUMNS
.. ------------------------------------------------------------------------------

=====================================
Run 01: first synthesis and COLUMNS
=====================================

1 Purpose
=========

The size parameter ``COLUMNS`` is set at the first synthesis to the value
that comes nearest 50,000 cells. Both accepted values were synthesized from
the RTL of commit 72c33c2 with the project's synthesis script, at the slow
corner and a 1.0 ns clock, with registers kept.

2 Result
========

The table gives the counts from ``build/*/1_synth/summary.txt`` of the two
runs.

=========  ==============  =======  ==========  ===================  ==================
COLUMNS    Standard cells  Flops    SLVT share  Cell area (um2)      Macro area (um2)
=========  ==============  =======  ==========  ===================  ==================
4          38,691          8,641    9.2%        5,864                4,443 (LEF)
3          33,461          7,545    8.5%        5,063                3,333 (LEF)
=========  ==============  =======  ==========  ===================  ==================

``COLUMNS`` = 4 comes nearer 50,000 and is kept. It also keeps the 64-tap
filter at the 100 MHz setting. Placement adds taps, scan and repair, and the
placed design holds 41,509 cells besides 4,227 tap cells.

3 Outline
=========

With 5,864 um2 of cells and 4,443 um2 of macros, 54% utilization asks for a
core of 19,087 um2, which the floorplan script rounds to the row and track
grid as 168.48 x 113.40 um (die 170.64 x 115.56 um, 19,719 um2). The start
utilization is 53.9%.

4 Not checked
=============

The synthesis estimate of timing was not recorded for the run at
``COLUMNS`` = 3, which was not placed.
