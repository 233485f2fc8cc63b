=======================================
Balalaika-FBC SLVT Clock Tree Trial Run
=======================================

1. Purpose
==========

The balanced LVT tree of the clock tree balance run left the engine stage
branches at about 500 ps at SS, against the 350 ps insertion target of the
Balalaika-FBC Specification, section 11. This trial asked how much of that
the cells of the tree account for. It was run once, on a copy of the placed
database of the frozen RTL (commit 8387345), with the flow's flow/cts.tcl
and one change: the tree buffers, the root buffer, the clock gates and the
balance buffers were taken from the SLVT library (BUFx8, BUFx12f, BUFx24,
ICGx4 and BUFx4 of the _SL flavour), and the SLVT views were read for both
corners. The script was a scratch copy under build/, not committed, and the
result was not taken into the flow.

2. Result
=========

The figures below are from the flow's own clock report, 4_cts_clock.txt of
each run, over all 17,230 core_clk sinks, with placement parasitics.

=========================  ==============  ==============
Figure                     LVT tree        SLVT tree
=========================  ==============  ==============
Insertion at SS (ps)       504 to 593      401 to 488
Skew at SS (ps)            89.7            87.0
Insertion at FF (ps)       305 to 373      271 to 334
Skew at FF (ps)            68.3            63.2
Latest branch mean (ps)    536             431
Setup WNS, func SS (ps)    -47.4           -13.4
Hold WNS, func FF (ps)     +7.0            +3.3
=========================  ==============  ==============

The tool's lines of the balance rounds:

.. code-block:: text

    cts: 97 clock gates upsized to ICGx4_ASAP7_75t_SL
    cts: 102 latency buffers of the builder removed
    cts: balance round down, 98 branches, target 431.4 ps, 344 delay buffers
    cts: balance round nearest, 98 branches, target 423.8 ps, 71 delay buffers
    cts: balance round last, 98 branches, target 432.5 ps, 36 delay buffers

3. Diagnosis
============

SLVT cells take about 100 ps off the latest branch and 35 ps off the
worst setup path, but the deepest branches (an engine's coarse gate, then
a stage gate driving up to 846 flops across the engine's band) still sit
near 430 ps at SS. The insertion target therefore needs a different tree
structure, such as stage gates cloned near their sinks, and not only
faster cells. The skew is set by the balance step's 22 ps buffer
granularity and by the branches' own spread, in both trees.

4. What was not done
====================

The SLVT tree was not routed or signed off, and the flow was not changed
to use it, because a rebuild through detailed routing and sign-off did not
fit the session. With the SLVT tree the GDS stream must also merge the
SLVT cell library's GDS, which the flow does not yet do.
