.. ------------------------------------------------------------------------------
.. README.rst
.. ECO folders and the commit at which they run
.. ------------------------------------------------------------------------------

====
ECOs
====

From release 1.9 each product is laid out from synthesis, and the RTL of
``rtl/`` is that of the block, csf. The RTL of the ECOs of releases 1.1 and
1.5 is part of it, the derivative's and the grade's ECOs are part of their
own patches (``derivative/c3/rtl.patch`` and ``grade/g11/rtl.patch``), and the
scripts, patches and sign-off configurations of those ECOs are no longer
built or run by the Makefile or CI. They run as released at commit f125c49,
where ``make signoff`` rebuilds releases 1.0 to 1.8. The table lists them.

=======================  ========  ======================================  =========================================
Folder                   Release   Change                                  Sign-off configuration
=======================  ========  ======================================  =========================================
``overrun``              1.1       ``STATUS.OVERRUN`` flag                 ``signoff/csf_overrun.toml``
``port_reset``           1.5       handshake outputs low through the       ``signoff/csf_port_reset.toml``
                                   register reset
``c3_overrun_hold``      1.6       ``out_valid`` held low after an         ``signoff/csf_c3_overrun_hold.toml``
                                   overrun, in csf_c3
``g11_overrun_hold``     1.8       the same in csf_g11, and its ``ID``     ``signoff/csf_g11_overrun_hold.toml``
=======================  ========  ======================================  =========================================

The threshold-voltage swap of release 1.2 (``leakage``) is still built. It
is the last stage of the csf and csf_c3 layouts (``make leakage-layout`` and
``make c3-layout``), and its configuration of release 1.2,
``signoff/csf_leakage.toml``, runs at f125c49 alone.
