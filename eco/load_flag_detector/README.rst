.. ------------------------------------------------------------------------------
.. README.rst
.. History flag at a load and detectors at a ratio change
.. ------------------------------------------------------------------------------

===================================================
History flag at a load, detectors at a ratio change
===================================================

Release 1.9 mends two faults that csf 1.5, csf_c3 1.6 and csf_g11 1.8 share.
Every product's copy applies the two patches of this folder after its own,
and each product is laid out again from synthesis.

1 Changes
=========

The table lists the two patches.

=============  ==============================================================
Patch          Change
=============  ==============================================================
``rtl.patch``  ``csf_filter_path``: the path's ``history_full`` output is its
               fill register gated by ``load``, so the flag reads 0 in the
               cycle of a load (*Pulsatilla-CSF channel selection filter*,
               section 4.2). ``csf_band_detector``: a change of the ratio
               clears every valid bit from the shift to the power register,
               an output is taken only once the delay line holds three
               samples of the new stream, and the ratio register follows
               ``DET_CFG`` through the core reset (section 3.5).
``tb.patch``   the runs ``load_flag`` and ``detector_ratio``
=============  ==============================================================

The flag was set at the edge of the load and cleared only at the next one,
so ``STATUS.HISTORY_FULL`` and the top's equal-output assertion read the
previous set's flag for one cycle. The detector's delay line and pipeline
kept the old stream's samples and outputs over a ratio change, and its
window took them. The detector now drops them, and the specification gives
which output opens the first window. Without the follow of the ratio
through the reset, a ratio kept over a core reset would be seen as a change,
and the first output after the reset would be dropped.

2 Tests
=======

The runs are described in the testbench's notes (*csf top-level testbench*,
section 13). The design description allows no more runs, so the ``cut``
run goes on with ``load_flag`` and the ``detectors`` run with
``detector_ratio``, and sign-off's bench, gate-level runs and mutants run
them that way. The products' directed runs (``make bench``,
``make c3-bench``, ``make g11-bench``) run both alone. The release faults
``load_flag_stale`` and ``detector_streams_mixed`` and their ``c3_`` and
``g11_`` twins take each fix out of a product's copy again.
