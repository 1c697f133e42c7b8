.. ------------------------------------------------------------------------------
.. 05_drop_study.rst
.. Static drop against bump pitch and SRAM power
.. ------------------------------------------------------------------------------

======================================
Run 05: static drop study
======================================

1 Purpose
=========

Run 04 read 3.87% (VDD) and 4.24% (VSS) of static drop against the 3% limit.
The plan's fallback is a bump pitch of 35 um, to be given to integration as a
requirement. This study ran sign-off's ``ir`` check alone on the layout of run
04, from a copy of the configuration under ``build/study``, once with the
feed points of a 35 um pitch and once with the 50 um feeds but SRAM views
stripped of their internal power, so that the SRAMs draw only the
specification's 1.5 mW and 1.0 mW. A copy of the project with the M7 straps
at half their pitch (5.40 um) was also taken to GDS and analysed the same
way.

2 Result
========

With the full SRAM power the worst points were history macros of path 1, as
in this run at 35 um::

    fail drop/VDD: 3.3347 % (at most 3), 23.3 mV at u_path1.g_column[0].u_column.u_front_ram.u_macro (54.06, 9.336)
    fail drop/VSS: 3.4907 % (at most 3), 24.4 mV at u_path1.g_column[0].u_column.u_front_ram.u_macro (54.06, 10.104)

The table compares the four analyses.

===============================  ===========  ============  ==========  ==========
Analysis                         Bump pitch   SRAM power    VDD drop    VSS drop
===============================  ===========  ============  ==========  ==========
Run 04, as configured            50 um        115 mW        3.87%       4.24%
Closer bumps                     35 um        115 mW        3.33%       3.49%
M7 straps at 5.40 um             50 um        115 mW        3.06%       3.59%
Specification's SRAM power only  50 um        28 mW         0.96%       1.31%
===============================  ===========  ============  ==========  ==========

3 Diagnosis
===========

Sign-off adds the locked SRAM power to the internal power that the SRAM
timing views carry (1.345 pJ at each edge of each clock pin), which at the
workload's activity comes to 87 mW, three times the specification's 28 mW.
The drop then gathers at the history stacks, each drawing 4 to 5 mA through
its own M5 macro straps. Closer bumps shorten only the path in M8 and M9, and
twice the M7 straps only the path down to M6, so neither brings the drop
under 3%. The denser M7 routed clean, but left 1.6 ps of hold slack at FF in
the flow's own extraction.

With the specification's SRAM power alone, the worst points move to the
standard cells (6.7 mV on VDD at a register of path 1, 9.2 mV on VSS at a
leaf clock buffer), and the block has more than half of its limit to spare
at the planned 50 um pitch.

4 Open
======

Whether the SRAM views' internal power is part of the SRAM power of the
specification is not settled here, and the configuration was not changed.
A stronger grid below M7 over the history stacks (wider M5 macro straps, or
M6 straps of their own) is the layout's remaining remedy, and was not tried.
