==============================================
Balalaika-FBC Sixth Route: V1 Guards, Release
==============================================

1. Cause of the V1.S.2 markers
==============================

The whole sign-off run of the fifth routed build left one open item: three
markers of the deck's rule V1.S.2 (23 nm corner to corner between two V1
cuts that both have a 5 nm M2 end-cap) in its 107 sampled windows. The GDS
around each marker (klayout, layer 21/0) shows the same pair: a V1 cut of
the cell ICGx8DC_ASAP7_75t_SL, at either end of its CLK pin's M2 strap (x
0.248 or 2.332 um in the cell), and a V1 cut of the router on the next M2
track, 18 nm away in y and 4 or 10 nm away in x. The router's cut lands on
the CLK pin's M1 finger, which reaches the next track there. The
technology LEF gives V1 only an 18 nm spacing, which the pair meets, so the
router cannot see the deck's rule.

The diagnostic query ``scripts/v1_corner_pairs.py`` (no make target runs
it; it is no sign-off check and does not test the end-caps) lists every
routed V1 cut that stands diagonally to a cell's own V1 cut closer than
23 nm. On the fifth build's GDS:

.. code-block:: text

   v1_corner_pairs: 275304 cell cuts, 4179958 routed cuts
   v1_corner_pairs: 5 pairs
     ICGx8DC_ASAP7_75t_SL cut at (90.266, 263.358) um, routed cut 4 nm off in x, 18 nm in y
     ICGx8DC_ASAP7_75t_SL cut at (130.312, 240.984) um, routed cut 10 nm off in x, 18 nm in y
     ICGx8DC_ASAP7_75t_SL cut at (52.358, 141.084) um, routed cut 4 nm off in x, 18 nm in y
     ICGx8DC_ASAP7_75t_SL cut at (73.180, 81.918) um, routed cut 10 nm off in x, 18 nm in y
     ICGx8DC_ASAP7_75t_SL cut at (142.538, 37.638) um, routed cut 4 nm off in x, 18 nm in y

Three of the five lie in sampled windows; the other two would have failed a
draw of other windows. No pair stands at a flop or any other cell.

2. The guard
============

``flow/via_guard.tcl`` puts a V1 obstruction on each neighbouring M2 track,
straight above and below every V1 cut of every clock gate (pins and
obstructions of the ICG masters), before each detailed route of the route
stage and of the ECO stage's attempts, and removes them after it, so that
no database that a stage writes holds them. The router keeps its own cuts
18 nm from a guard: a cut on that track then lies at least 18 nm from the
cell's cut in x, 25.5 nm corner to corner, or is not placed there.

Trial on the fifth build (commit 1b1a860's flow/via_guard.tcl, one
OpenROAD session with eight threads): the ECO stage's routed database was
read, 29,070 guards were laid beside the cuts of 765 clock gates, the wires
of the 1,504 nets on clock gate pins were destroyed, and the block was
routed again:

.. code-block:: text

   via guard: 29070 V1 obstructions beside the cuts of 765 clock gates
   exp: wires of 1504 nets on clock gate pins destroyed
   [INFO DRT-0199]   Number of violations = 7689.
   [INFO DRT-0199]   Number of violations = 123.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:32:23, elapsed time = 00:12:52, memory = 19023.66 (MB), peak = 20408.88 (MB)

The final stage and the stream then ran on it as in the Makefile. The query
found ``0 pairs`` in the new GDS, and ``signoff run signoff/fbc.toml --only
drc,slack,electrical`` on it (commit 1b1a860) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 271 s
   PASS  slack        42 of 42 items passed, 272 s
   FAIL  drc          3 of 4 items passed, 633 s
           fail pending/*: nothing fails under the pending row fbc:drc: remove the row
   figures: period_ns=1 setup_slack_ns=0.008114 hold_slack_ns=0.003196

Every rule item of the deck passed (0 judged markers; 36,825 markers in the
15 rules that stock blocks break too). The pending row was removed in
commit 48e0ee2, which leaves the pending list empty. Setup at SS moved from
+7.5 to +8.1 ps and hold at FF from +3.6 to +3.2 ps with the reroute.

3. Scan order by leaf clock net
===============================

The fifth build carried 8,479 hold cells after its ECO stage, 5,798 of them
on scan links (Balalaika-FBC Fifth Route and Sign-off). Its final database
was read for every scan link, from a flop's QN through hold cells and
buffers to the next SI, with the leaf clock nets of both flops compared:

==========================  =======  ==========
Link                        Links    Hold cells
==========================  =======  ==========
Within one leaf clock net   9,305    2
Across two leaf clock nets  8,058    6,299
==========================  =======  ==========

The links across two nets pay for the skew between gate copies of unequal
load (review row CR-4), while the links within one net need no delay. The
chains were stitched in placement order before the gate copies existed. The
clock tree stage (flow/cts.tcl, commit 149269d) now keeps each chain's flops
and stitches them again net by net, the nets in the order of their first
flop along the chain, each synchronizer's stages adjacent, and removes the
buffers that the old links leave without load. The shift simulation
(tests/shift/run.sh) passes on the result.

Trial on the fifth build's placement (the clock tree stage, then the route
stage up to its global route and repair, four threads):

.. code-block:: text

   cts: scan links across leaf clock nets 8058 -> 1130, 31 buffers left without load removed
   [INFO RSZ-0032] Inserted 2933 hold buffers.

====================================  ==============  ===============
After the route stage's repair        Fifth build     Scan reordered
====================================  ==============  ===============
Hold cells, clock tree stage          7,684           2,933
Hold cells inserted at global route   781             512
Hold cells, SRAM / scan / functional  1,672 / 5,790   1,696 / 630
                                      / 1,003         / 1,119
Setup WNS / TNS, SS (estimate)        -10.6 / -173.9  -3.7 / -18.7 ps
Hold WNS / TNS, FF (estimate)         -9.2 / -19.1    +2.6 / 0.0 ps
====================================  ==============  ===============

4. Release build
================

The release build was made by ``make signoff`` in a clean checkout of commit
48e0ee2 whose build folder began empty, with eight threads (six for the ECO
stage's routing). The stages up to the route stage's global route repeat
the fifth build's figures exactly. The route stage laid 28,994 guards beside
the cuts of 763 clock gates, and the ECO stage's attempt 29,070 beside 765
(two split gates).

==============  ========  ===========================================================
Stage           Finished  Figures
==============  ========  ===========================================================
Synthesis       15:29     111,899 cells
Placement       15:33     17,379 scan flops in 16 chains
Clock tree      15:37     700 balance buffers, as on the fifth build
Route           16:23     1,566 slew buffers in 812 nets, 781 hold buffers, WNS -10.6
                          ps and hold -9.2 ps at global route; detailed route 31,939,
                          4,159, 3,169, 94, 3, 3, 0 violations in 19.2 minutes, peak
                          23.0 GB
ECO             16:44     one gate split twice, 25 cells, 57 nets routed again in one
                          attempt (225, 9, 6, 0 violations); setup -14.5 -> +7.5 ps,
                          hold -4.5 -> +3.6 ps
Final and GDS   16:49     125,889 cells without fill and taps
Sign-off        17:14     SIGNOFF PASS, 1,132 s
Own checks      17:33     all pass
==============  ========  ===========================================================

The whole sign-off run of that ``make signoff`` ended in:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 350 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures lie within 2% of the recorded ones of the fifth build (setup
+7.533 ps against +7.529, power 75.651 mW), so runs/signoff.csv was not
written again. The own checks of the same ``make signoff``:

========================================  ============================
Check                                     Release build
========================================  ============================
Insertion, SS / TT / FF                   331.2 / 265.2 / 231.9 ps
Skew, SS / TT / FF                        64.5 / 53.0 / 48.7 ps
Gated flops                               96.18% (16,719 of 17,383)
SLVT cells                                0.70% (883 of 125,883)
Idle / quarter of full-load cell power    13.5% / 30.2%
Full / quarter / idle cell power, TT      40.47 / 12.21 / 5.45 mW
Scan shift                                16 chains, pass
Floorplan                                 pass
Hold cells, SRAM / scan / functional      1,672 / 5,798 / 1,009
========================================  ============================

The sign-off run noted the SRAM paths and power as estimates (typical-only
views), the SRAMs as black boxes in drc and lvs, and the deck's sample of
107 of 532 windows. The diagnostic query on the release GDS read
``275304 cell cuts, 4179951 routed cuts`` and ``0 pairs``.

5. Release run
==============

The release run ``signoff run signoff/fbc.toml --release -j 8`` was made on
the release commit d566c1e, in the release build's checkout, on its build:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 947 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the release build's own run: setup +7.533 ps at
SS, hold +3.609 ps at FF, power 75.65 mW, IR drop 1.95%, 0 judged DRC
markers. What the run left out or estimated, from its notes: the
equivalence and RTL checks compare only with ``scan_en`` and ``scan_mode``
at 0, the SRAMs are black boxes in drc and lvs and typical-only in timing
and power, lvs traces metal and vias to the cells' pins with no device
extracted (the kit has no LVS deck), IR drop is static, power leaves out
glitches, the deck ran on 107 of the die's 532 windows, and the routing
check held the nets with the upper tree's rule to the LEF's spacing.

Four further draws of the deck's windows on the release GDS (``signoff run
signoff/fbc.toml --only drc --seed N`` for N = 2 to 5, 107 windows each) all
passed with 0 judged markers. With the release run's own draw these are
five draws of 107 windows, which may overlap, so not every one of the die's
532 windows was checked.

6. Hand-off views
=================

``make handoff`` in the release build's checkout wrote every view from the
release build's final database, and its check passed:

.. code-block:: text

   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_64x256 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_256x32 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: 10 views agree; 737 ports, 125889 cells, 161285 physical-only cells, clocks core_clk reg_clk

7. Build with the scan order by leaf clock net
==============================================

The same ``make signoff`` was made from a clean checkout of commit 149269d,
which adds the scan reorder of section 3, after the release. Its first
route stage was killed by the kernel for lack of memory while the release
build's sign-off run ran beside it, so the checkout and its build folder
were made anew and ``make signoff`` started again from an empty folder. Its
detailed routes were also held back twice while the release run and further
DRC draws ran (about 45 minutes in all). Its clock tree and global route
repeat the trial of section 3 exactly (8,058 -> 1,130 links across leaf
nets, 512 hold buffers at global route, setup -3.7 ps).

==========================================  =================  ================
Figure                                      Release 1.0        Scan reordered
==========================================  =================  ================
Cells without fill and taps, after the ECO  125,889            120,857
Before the ECO, setup SS / hold FF          -14.5 / -4.5 ps    -5.4 / +3.4 ps
ECO                                         25 cells, 2 gate   14 cells, two
                                            splits, 1 attempt  attempts (one
                                                               DRT-1231 stop)
Sign-off setup SS / hold FF                 +7.5 / +3.6 ps     +19.3 / +5.3 ps
Standard-cell area                          17,380 um2         16,866 um2
Utilization                                 55.3%              54.2%
Clock pin slew, TT                          54.7 ps            59.5 ps
Power, workload                             75.65 mW           75.50 mW
IR drop                                     1.95%              2.10%
==========================================  =================  ================

Its whole sign-off run passed every check but the record, which failed on
the cell area alone:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 16866, recorded as 17380 (within 348)
   SIGNOFF FAIL fbc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The cell area was recorded again from that build (``signoff run
signoff/fbc.toml --record --only placement``, cell_area_um2 16866.1).
A whole sign-off run on that build with the new record (``signoff run
signoff/fbc.toml -j 8``, commit 149269d with the renewed runs/signoff.csv of
commit 6d3d382) ended in:

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of its ``make signoff`` all passed (the target itself ended
in an error, since its sign-off run failed on the record):

========================================  ============================
Check                                     Scan reordered
========================================  ============================
Insertion, SS / TT / FF                   331.1 / 264.2 / 229.8 ps
Skew, SS / TT / FF                        64.9 / 53.5 / 48.2 ps
Gated flops                               96.18%
SLVT cells                                0.73%
Idle / quarter of full-load cell power    13.5% / 30.2%
Scan shift, floorplan                     pass
Hold cells, SRAM / scan / functional      1,696 / 632 / 1,126 (3,454)
========================================  ============================
