.. ------------------------------------------------------------------------------
.. README.rst
.. ECO folders and the commit at which they run
.. ------------------------------------------------------------------------------

====
ECOs
====

The released RTL and testbench (``rtl/`` and ``tb/``) stay as they were
frozen for release 1.0, and every later change of them is a patch in this
folder that make applies to a product's copy. From release 1.9 each product
is laid out again from synthesis in its copy, so the patches of the earlier
ECOs are still applied, but their edit, route and check scripts and their
sign-off configurations are no longer built or run by the Makefile or CI.
They run as released at commit f125c49, where ``make signoff`` rebuilds
releases 1.0 to 1.8. The table lists the folders and what each product's
copy takes from them.

=========================  ========  ======================================  ==================================
Folder                     Release   Change                                  Patches applied from 1.9
=========================  ========  ======================================  ==================================
``overrun``                1.1       ``STATUS.OVERRUN`` flag                 csf, csf_c3, csf_g11
``leakage``                1.2       threshold-voltage swap                  none; its stage is the last of
                                                                             the csf and csf_c3 layouts
``port_reset``             1.5       handshake outputs low through the       csf, csf_g11
                                     register reset
``c3_overrun_hold``        1.6       ``out_valid`` held low after an         csf_c3
                                     overrun, in csf_c3
``g11_overrun_hold``       1.8       the same in csf_g11, and its ``ID``      csf_g11
``load_flag_detector``     1.9       history flag at a load, detectors       csf, csf_c3, csf_g11
                                     at a ratio change
=========================  ========  ======================================  ==================================

The sign-off configurations of the earlier ECOs (``signoff/csf_overrun.toml``,
``csf_leakage.toml``, ``csf_port_reset.toml``, ``csf_c3_overrun_hold.toml``
and ``csf_g11_overrun_hold.toml``) name the copies and layouts of f125c49.
