.. ------------------------------------------------------------------------------
.. README.rst
.. Table of the decisive runs of csf
.. ------------------------------------------------------------------------------

==========
Runs
==========

Each run that decided something has its own record in this folder. The table
lists them in order. Setup WNS and TNS are at the slow corner, hold at the
fast corner, both in the functional mode, and area is the standard-cell area
without fill and taps. A dash marks a figure that the run did not produce.

===  ============================  =========  ======  =========  ==========  =====  ===========
Run  Stage reached                 WNS (ps)   TNS     Hold (ps)  Overflow    DRC    Area (um2)
===  ============================  =========  ======  =========  ==========  =====  ===========
01   synthesis, both sizes         \-         \-      \-         \-          \-     5,864
02   clock tree, SRAM balance      +21.8      0       +6.7       \-          \-     6,777
03   route, fill and GDS           +21.1      0       +4.4       0           0      6,777
04   whole sign-off (FAIL)         +27.4      0       +4.7       0           0      6,777
05   drop study, bump pitch        \-         \-      \-         \-          \-     6,777
06   whole sign-off (FAIL, ir)     +27.4      0       +4.7       0           0      6,777
===  ============================  =========  ======  =========  ==========  =====  ===========

The records are these:

* ``01_first_synthesis.rst``, the first synthesis and the choice of
  ``COLUMNS``;
* ``02_sram_clock_balance.rst``, the early SRAM clock pins;
* ``03_first_route.rst``, the first route to GDS;
* ``04_first_signoff.rst``, the first whole sign-off run;
* ``05_drop_study.rst``, the static drop against the bump pitch, the M7
  straps and the SRAM power;
* ``06_second_signoff.rst``, the whole sign-off run with the reset crossings
  listed.
