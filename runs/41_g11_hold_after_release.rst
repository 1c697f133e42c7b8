.. ------------------------------------------------------------------------------
.. 41_g11_hold_after_release.rst
.. Checks of the csf_g11 1.8 ECO added after its release run
.. ------------------------------------------------------------------------------

=============================================================
Run 41: checks of the csf_g11 1.8 ECO after its release run
=============================================================

1 Purpose
=========

Run 41 answered, on the working build of the 1.8 layout (final DEF
987094a025802c7e, that of runs 39 and 40), three items that release 1.8
left open: the held wires (design review, finding H5), a fault left planted
in the ECO's patched copy (finding H6), and the two gate-level runs that
run 39 did not finish. It ran while the release run of run 40 used the
machine, so its times are longer than alone.

2 Held wires
============

``make g11-hold-check-wires`` (0d6b159) compares the ``NETS`` entries of the
1.7 and 1.8 final DEFs. On the 1.8 layout it passed::

    nets of the start             47790
    nets of the final layout      47803
    nets routed by the edit       38 of 38 listed
    nets added                    13
    neighbours moved              3 of 3 allowed (_10894_ _10923_ _12242_)
    held nets changed             0
    nets changed in all           41
    WIRES PASS

With the neighbours left out of the allowed list, it failed on the three
of them; with the first wire of ``_00001_`` moved one metal up in a DEF copy
(``damage_layout.py move-held-wire``, the release fault
``g11_hold_held_wire_moved``), it failed on that net::

    FAIL: 3 held nets changed: _10894_ _10923_ _12242_
    FAIL: 1 held nets changed: _00001_

The release run of run 40, on the commit before the check, has 19 faults.
The same release run on the working build at 4e35dca, with the check,
caught 20 of 20, this fault among them, and passed (1,227 s)::

    PASS  faults       20 of 20 items passed, 631 s
    SIGNOFF PASS csf_g11_overrun_hold: 31 passed; not applicable: antenna, rebuilt, levels

3 Patched copy
==============

``make g11-hold-intact`` (ed59a53) makes a scratch copy from the released
RTL and testbench with all eight patches and compares it with the copy
under ``build/g11_hold``. Synthesis, the equivalence job, sign-off and the
function run of the ECO now depend on it. With the fault
``g11_hold_never_set.patch`` planted in the copy's ``csf.sv``,
``make g11-hold-synth`` failed::

    Files /tmp/tmp.9cgH6pXNzH/rtl/csf.sv and build/g11_hold/rtl/csf.sv differ
    FAIL: build/g11_hold differs from the released files with its patches; remove build/g11_hold/design.json to make it again

With the patch reversed, the file was byte for byte the one before, the
check passed and synthesis found its stamp unchanged. The five other
patched copies of the project keep no such check.

4 Gate-level runs
=================

``fill_strobe`` ran on the routed netlist of the ECO (sha256 of
``csf.v`` bb84ad573b2b52b0), with the cell models and the SRAM models of
the ECO's bench, the copy's testbench, 909 ps and 2 threads, under a limit
of 4 hours. It passed in 3,018 s, and its log equals the log of the RTL run
line for line::

    csf_tb: first strobe taken for set 0 21 cycles after the sample that fills the history
    csf_tb: first strobe taken for set 3 55 cycles after the sample that fills the history
    csf_tb: test fill_strobe ended at cycle 411802 (374739.8 ns)
    BENCH PASS

``port_reset_tb`` cannot run on a netlist: to start from the state of the
case, it forces registers of ``u_clock_reset`` and ``u_regs`` by their RTL
names, which the flattened netlist does not have. The simulator stopped on
the first of them::

    build/g11_hold/tb/port_reset_tb.sv:460: error: u_regs is not declared in the scope that the path reaches

The case stays an RTL case. On netlists, the control outputs after reset
are the own ``check-reset`` (synthesized netlist) and the workload from an
all-unknown start the own ``check-xstart`` (finished netlist), which both
passed on the ECO in runs 39 and 40.

5 CI
====

CI passed on a clean clone of ed59a53 with an empty HOME, 30 of 30 steps,
in 1,232 s, while run 40 held 8 threads on the same machine.
