================================
Balalaika-FBC Releases Compared
================================

1. Releases
===========

Releases 1.0 to 1.4 are each the layout of one ``make signoff`` from a
clean checkout in an empty build folder. The table below gives the release
commit, the commit of the build, and how each release is rebuilt.

=======  ==============  =============  ==============================================
Release  Release commit  Build commit   Rebuilt by
=======  ==============  =============  ==============================================
1.0      d566c1e         48e0ee2        ``make signoff`` in a clean checkout of d566c1e
1.1      8816461         5ac73fb        ``make signoff`` in a clean checkout of 8816461
1.2      9cf6850         d6d4a1b        ``make signoff`` in a clean checkout of 9cf6850
1.3      efde318         5914948        ``make signoff`` in a clean checkout of efde318
1.4      a589064         c119304        ``make signoff`` in a clean checkout of a589064
=======  ==============  =============  ==============================================

Release 1.2 is the busy table index ECO on Release 1.1's final database,
and its checkout builds both. From Release 1.3 on, the head holds no ECO
machinery, and the ECO scripts of Release 1.2 stay at its commit.

2. Release 1.0 against Release 1.1
==================================

Release 1.1 recovers hold cells, area and margin on the same RTL (998ee57),
outline, modes and port budgets as Release 1.0. Its flow stitches the scan
chains by leaf clock net after the clock tree, clocks the SRAMs up to 42 ps
ahead of the flops, cuts the leaf clusters at 28 sinks within 30 um, keeps
a setup margin in every hold repair, repairs setup in the ECO stage to
25 ps, and trims the clock skew there (Balalaika-FBC Seventh Route: Release
1.1). The figures below are from the ``make signoff`` of each build, the
hold cells from ``make check-hold-cells`` on it.

=========================================  ==========================  ==========================
Figure                                     Release 1.0 (48e0ee2)       Release 1.1 (5ac73fb)
=========================================  ==========================  ==========================
Cells without fill and taps                125,889                     120,105
Standard-cell area, utilization            17,380 um2, 55.3%           16,888 um2, 54.2%
Hold cells, SRAM / scan / functional       1,672 / 5,798 / 1,009       1,002 / 669 / 771
Setup SS / hold FF                         +7.5 / +3.6 ps              +26.6 / +2.1 ps
Clock pin slew, TT                         54.7 ps                     35.1 ps
Insertion SS / TT / FF                     331.2 / 265.2 / 231.9 ps    329.1 / 269.8 / 241.2 ps
Skew SS / TT / FF                          64.5 / 53.0 / 48.7 ps       72.7 / 65.4 / 63.9 ps
Cell power full / quarter / idle, TT       40.47 / 12.21 / 5.45 mW     41.54 / 12.95 / 6.04 mW
Idle / quarter of full                     13.5% / 30.2%               14.5% / 31.2%
Power, workload (sign-off)                 75.65 mW                    76.70 mW
IR drop                                    1.95%                       2.33%
=========================================  ==========================  ==========================

3. Release 1.1 against Release 1.2
==================================

Release 1.2 changes the busy table index to
``(tile[5:0] + 3 x (tile[11:6] + tile[17:12])) mod 64`` by an ECO on
Release 1.1's final database (Balalaika-FBC Busy Table Index ECO: Release
1.2). The stride figures of Release 1.1 are the patched testbench on its
RTL with the Release 1.1 index rule (commit 92eb3d2). The other figures are
from the ``make signoff`` of each build, the hold cells from
``make check-hold-cells``.

=========================================  ==========================  ==========================
Figure                                     Release 1.1 (5ac73fb)       Release 1.2 (d6d4a1b)
=========================================  ==========================  ==========================
Stride 2 / 8 / 64, cycles a tile           7.996 / 12.178 / 70.154     7.996 / 7.996 / 7.996
Stride 49 / 63, cycles a tile              7.996 / 7.996               8.553 / 7.996
Cells without fill and taps                120,105                     120,290 (185 added)
Standard-cell area, utilization            16,888 um2, 54.2%           16,909 um2, 54.3%
SLVT cells                                 1,054 (0.88%)               1,216 (1.01%)
Hold cells, SRAM / scan / functional       1,002 / 669 / 771           1,002 / 669 / 771
Setup SS / hold FF                         +26.6 / +2.1 ps             +24.9 / +2.1 ps
Clock pin slew, TT                         35.1 ps                     35.1 ps
Insertion SS / TT / FF                     329.1 / 269.8 / 241.2 ps    329.2 / 269.8 / 241.2 ps
Skew SS / TT / FF                          72.7 / 65.4 / 63.9 ps       72.7 / 65.4 / 63.8 ps
Cell power full / quarter / idle, TT       41.54 / 12.95 / 6.04 mW     41.56 / 12.96 / 6.05 mW
Idle / quarter of full                     14.5% / 31.2%               14.6% / 31.2%
Power, workload (sign-off)                 76.70 mW                    76.71 mW
IR drop                                    2.33%                       2.33%
=========================================  ==========================  ==========================

4. Release 1.2 against Release 1.3
==================================

Release 1.3 is a respin from RTL with a block clock gate at the root of
``core_clk``. Its figures against Release 1.2 are given in Balalaika-FBC
Block Clock Gate: Release 1.3, section 6.


5. Release 1.3 against Release 1.4
==================================

Release 1.4 is a respin from RTL that counts a row's words by its coded size
in the stall bound and narrows the hold removal between the clocks to the
crossings' first flops. Its figures against Release 1.3 are given in
Balalaika-FBC Wide Rows and Scan Enable Hold: Release 1.4, section 4.
