==============================================
Balalaika-FBC Seventh Route: Release 1.1
==============================================

1. Changes
==========

Release 1.1 keeps the RTL of commit 998ee57, the outline, the modes and the
port budgets of Release 1.0. Its flow (commit 5ac73fb) differs from that of
Release 1.0 (commit 48e0ee2) in the clock tree and repair stages only:

- the scan chains are stitched again by leaf clock net after the clock tree
  (commit 149269d, described in Balalaika-FBC Sixth Route: V1 Guards,
  Release, section 3);
- each SRAM branch is scheduled up to 42 ps ahead of the flop branches at
  SS, in steps of a ``BUFx2_ASAP7_75t_L`` (specification, section 11.5);
- leaf gate copies drive at most 28 sinks within 30 um (width plus height)
  in place of 32 sinks within 50 um (specification, section 11.2);
- hold repair at clock tree synthesis and at the route stage leaves a
  driver alone where its setup slack would fall under 20 ps, and the ECO
  stage under 10 ps, so that hold delay goes on the hold endpoint's own
  branch;
- the ECO stage repairs setup up to a margin of 25 ps on extracted
  parasitics (0 before), its clock slew backstop aims at 57 ps at TT (60
  before), and it trims the clock skew on extracted parasitics (section 6).

The trials below were run on the placement of the build of commit 149269d,
which a clean build of the new flow repeats exactly (same synthesized
netlist and placed DEF, compared byte for byte), with the clock tree stage
alone and then a global route of the result (``grt_clock`` in the tables,
parasitics from the global route, derates removed). The schedule of 50 ps
in BUFx4 steps was also taken through the route, ECO and final stages.

2. SRAM clock schedule
======================

The offset that the SRAM inputs need and the room that the skew limit
leaves are derived in the specification, section 11.5. The need is 48 to
61 ps at SS, and the room is 42 ps at clock tree synthesis. Five schedules
were tried. The first two bound each SRAM branch by the latest sink of the
tree, and the other three by its lead on the balance target.

======================  ============  ===========  ===========  ==============
Schedule                SRAM hold     Skew at SS,  Skew at SS,  Outcome
                        cells, clock  clock tree   global
                        tree                       route
======================  ============  ===========  ===========  ==============
Within 60 ps of latest  340           79.7 ps      86.6 ps      Over the limit
Within 55 ps of latest  677           70.8 ps      83.0 ps      Over the limit
50 ps, BUFx4 steps      930           59.3 ps      62.1 ps      75.4 ps on the
                                                                final database
50 ps, BUFx2 steps      809           60.3 ps      63.4 ps      Not routed
42 ps, BUFx2 steps      930           53.3 ps      not run      Released
======================  ============  ===========  ===========  ==============

The first two schedules gave the fewest hold cells but a skew over 80 ps at
SS on global-route parasitics, before extraction adds to it. The third was
taken through the route, ECO and final stages (the trial of commit
e2b4d64). Its final database read 75.4 ps of skew at SS
(``scripts/check_clock.tcl`` with its SPEF), 13 ps more than on the global
route, and its earliest sink was the SRAM branch that led the target by
41 ps at clock tree synthesis. That fixed the offset at 42 ps
(specification, section 11.5). The BUFx2 steps of 25 ps had brought the
slot buffer of ``gen_slot[0]`` 23 ps earlier, which at 50 ps would have
left under 2 ps of skew margin, so that schedule was not routed. At 42 ps
the SRAM branches land as with the third schedule, and the SRAM hold cells
stay above the target of half of Release 1.0's 1,672 (section 5).

The setup into the SRAM inputs at SS loses the lead of their clock, and
keeps wide margins. The slot buffers' write data come from the engines'
word queues through the slot ports' write registers, the longest of those
wires. Slacks at SS on the final databases, from a diagnostic timing
session that no make target runs:

===========================================  ============  ============
Path at SS                                   Release 1.0   Release 1.1
===========================================  ============  ============
Word queue to ``gen_slot[0].sram_wdata``     139.8 ps      224.7 ps
Word queue to ``gen_slot[1].sram_wdata``     182.1 ps      230.7 ps
``gen_slot[0]`` write data to its SRAM       492.6 ps      573.2 ps
``gen_slot[1]`` write data to its SRAM       455.5 ps      537.0 ps
Worst SRAM input, any macro                  455.5 ps      506.8 ps
Worst SRAM input hold at FF                  9.3 ps        2.1 ps
===========================================  ============  ============

Every SRAM input keeps over 500 ps of setup slack with the lead, and the
word queue paths gained 48 to 85 ps. Their causes were not traced further.
The worst SRAM input hold slack at FF, 2.1 ps at the header queue, is met.

3. Clock pin slew
=================

The leaf cluster limits of 28 sinks within 30 um come from the fit of the
clock pin slews of the build of commit 149269d at TT (specification,
section 11.2). The release build has 720 leaf gate copies and 200 engine
gate copies (612 and 151 before), and its worst clock pin slew at TT is the
figure of the ``clocks`` check below. The ECO stage's backstop judged the
clock sinks at SS against (57 - 5) x 1.23 = 64 ps, found the worst at
42.5 ps (``gen_engine[1].u_engine.u_word_queue.data[607]_reg``), and
upsized or split no gate.

4. Hold cells
=============

Hold cells are counted by class with ``scripts/count_hold_cells.tcl`` at
three points of each build: after the clock tree stage's repair, after the
route stage (its repair at global route) and on the final database after
the ECO stage.

==============================  ====================  ===================
Stage                           Release 1.0           Release 1.1
                                SRAM / scan / func.   SRAM / scan / func.
==============================  ====================  ===================
Clock tree synthesis            1,628 / 5,467 / 589   930 / 606 / 717
                                (7,684)               (2,253)
Route stage, global route       1,672 / 5,790 /       952 / 664 / 767
                                1,003 (8,465)         (2,383)
Final, after the ECO stage      1,672 / 5,798 /       1,002 / 669 / 771
                                1,009 (8,479)         (2,442)
==============================  ====================  ===================

The total of 2,442 meets the target of 3,000. The SRAM class (1,002)
misses the target of half of Release 1.0's 1,672 (836) by 166, for the
reason of section 2, and the ECO stage's skew trim of section 6 delayed
the SRAM clock of engine 0's tile buffer, which took 47 of those cells
back. The scan class fell from 5,798 to 669 with the chains stitched
by leaf clock net: the clock tree stage cut the links across leaf clock
nets from 8,386 to 1,254.

The functional class was typed by the start points in the fan-in and the
endpoints in the fan-out of each of its hold cells:

====================================  ===========  ===========
Functional path type                  Release 1.0  Release 1.1
====================================  ===========  ===========
Input port to a flop                  314          295
Register port clock on either side    13           0
Flops on one leaf clock net           0            0
Flops on two or more leaf clock nets  682          476
SRAM output                           0            0
====================================  ===========  ===========

Paths between flops of different leaf gate copies dominate (476 of 771).
Read on the reordered build, one such path runs from an E2 register
(``gen_engine[2].u_engine.e2_level[57]_reg``, clock at 171.4 ps at FF) to
an E3 register (``e3_plane[251]_reg``, clock at 220.2 ps) through one
inverter. The branch balance brings each gate copy's mean arrival within
half a balance buffer of the target at SS, and the flops of one copy spread
about its mean. OCV derates on the part of the two clock paths that they do
not share widen that gap at FF. This cause was not removed in Release 1.1:
a finer balance step for every branch would move about 600 balance buffers
and was not tried. The input ports need hold because their minimum input
delay is 0 ps after the mean clock arrival, and a capturing flop clocked
later than the mean then needs delay (on the reordered build, the tile
writer's ``skid_data[23]_reg`` was clocked at 215.9 ps at FF).

5. The worst setup paths
========================

In Release 1.0 the five worst ``core_clk`` paths at SS ran from
``gen_engine[1].u_engine.u_slot_align.offset[0]_reg`` through the hold
cell ``hold12516`` (``scripts/report_setup_paths.tcl`` on the release
build, commit 48e0ee2):

====  =======  =======  =======  =======  ====================================
Rank  Slack    Launch   Capture  Skew     Path
====  =======  =======  =======  =======  ====================================
1     +7.5     304.3    253.3    +51.0    ``offset[0]`` to ``pending[135]``,
                                          through ``hold12516``
2     +8.0     304.3    251.8    +52.5    to ``pending[129]``, the same cell
3     +8.5     304.3    252.0    +52.3    to ``pending[130]``, the same cell
4     +9.0     304.3    251.0    +53.3    to ``pending[131]``, the same cell
5     +14.2    304.3    267.1    +37.2    to ``pending[144]``, the same cell
6     +16.2    315.8    264.4    +51.4    ``e3_plane[200]`` to ``e4_code[201]``
====  =======  =======  =======  =======  ====================================

Times are in ps at SS; launch is the late clock arrival at the start
register and capture the early one at the end register, both derated. Five
of the 20 worst paths carried a hold cell. With the setup margin of 20 ps
in the hold repair, no hold cell of Release 1.1 lies on any of its 20
worst paths, and the worst setup slack at SS rose to the figure of section
7. Of its 20 worst paths, 16 run from an E3 to an E4 register of one
engine, with 34 to 80 ps of launch minus capture skew, two from E6 to the
word queue and two from the ``axi_wready`` input:

====  =======  =======  =======  =======  ====================================
Rank  Slack    Launch   Capture  Skew     Path
====  =======  =======  =======  =======  ====================================
1     +24.8    port     261.2    n/a      ``axi_wready`` to
                                          ``u_axi_wr.room_reg``
2     +26.6    281.0    246.8    +34.2    E0 ``e3_plane[210]`` to
                                          ``e4_code[225]``
4     +27.2    292.2    235.5    +56.7    E1 ``e3_plane[201]`` to
                                          ``e4_code[212]``
5     +27.6    314.1    233.9    +80.2    E1 ``e3_plane[191]`` to
                                          ``e4_code[195]``
8     +27.7    299.5    244.3    +55.2    E1 ``e6_row_size[1]`` to a word
                                          queue entry's valid flag
====  =======  =======  =======  =======  ====================================

The E3 and E4 registers of one engine hang from different leaf gate copies
under different engine gate copies, so their clock paths part high in the
tree and the derates count on most of both. Keeping such pairs under one
engine gate copy was not built: the engine gate copies are cut by location
alone (specification, section 11.2), and a cut by timing pairs would need
the setup paths before the tree exists. With the target of +20 ps met
without it, it stays open.

6. First build: clock skew over the limit
=========================================

``make signoff`` was first made from a clean checkout of commit 7839ff4
whose build folder began empty (eight threads, six for the ECO stage). Its
synthesized netlist and placed DEF equal those of the build of commit
149269d byte for byte.

==============  ========  ===========================================================
Stage           Finished  Figures
==============  ========  ===========================================================
Synthesis       03:10     111,899 cells
Placement       03:13     17,379 scan flops in 16 chains
Clock tree      03:16     720 leaf and 200 engine gate copies, 256 balance buffers in
                          the last round, links across leaf nets 8,386 -> 1,254,
                          2,253 hold buffers, skew 53.3 ps at SS on placement
                          parasitics
Route           03:49     1,591 slew buffers in 816 nets, 62 hold buffers (143
                          endpoints found), WNS -0.1 ps and hold -12.5 ps at global
                          route; detailed route 31,889, 4,500, 3,061, 171, 4, 0
                          violations in 18.1 minutes, peak 22.8 GB
ECO             04:06     30 cells, 78 nets routed again in one attempt; setup
                          +13.6 -> +26.6 ps, hold -16.2 -> +2.1 ps
Final and GDS   04:09     120,055 cells without fill and taps
Sign-off        04:23     SIGNOFF PASS fbc: 29 passed
Own checks      04:40     all pass but the clock script
==============  ========  ===========================================================

Its whole sign-off run passed (setup +26.6 ps at SS, hold +2.1 ps at FF,
clock pin slew 35.1 ps at TT, IR drop 2.33%), and the gating, SLVT, scan
shift, power and floorplan checks passed. The clock script failed:

.. code-block:: text

   SS     func        247.4      329.1       81.7
   TT     func        200.1      269.8       69.6
   FF     func        172.8      241.2       68.4
   check_clock: SS func: skew 81.7 ps over 80 ps
   FAIL

The mean arrivals at SS on its extracted parasitics, derates included, put
the earliest sinks at the 26 flops of one E2 gate copy of engine 2
(``gen_engine[2].u_engine.gen_stage_gate[2].u_gate.u_cell_copy3``, 239.9
ps), 10 ps below any other branch, and the latest at the word queue flops
of engine 1 (313.5 ps). The SRAM branches were not the earliest. The trial
of section 2 had read 75.4 ps with the same clock tree stage, so the flops'
spread, not the SRAM lead, moved by a few ps between two builds whose
balance differs only in the SRAM branches. No skew margin was left for it.

The ECO stage now trims the skew on the extracted parasitics (commit
5ac73fb, specification, section 11.3): each gate copy with a sink more than
65 ps before the latest at SS takes one balance buffer. Run on this build's
routed database, the stage trimmed three gate copies, the E2 copy above,
one word queue entry copy of engine 2 (244.5 ps) and the clock gate of the
tile buffer of engine 0 (its SRAM clock, which led by more than the window),
and then read setup +24.8 ps and hold +2.1 ps after its repair, with 19
hold buffers (the repair's last endpoint an input of that SRAM).

7. Release build
================

``make signoff`` was made again from a clean checkout of commit 5ac73fb
whose build folder began empty. Its clock tree and route databases equal
those of the first build byte for byte, and its ECO stage repeated the run
of section 6: the same three gate copies trimmed, 80 cells added, 178 nets
routed again in one attempt, setup +13.6 -> +24.8 ps and hold -16.2 ->
+2.1 ps.

==============  ========  ===========================================================
Stage           Finished  Figures
==============  ========  ===========================================================
Placement       04:47     as in section 6
Clock tree      04:50     as in section 6
Route           05:20     as in section 6, the database equal byte for byte
ECO             05:37     three gate copies trimmed, 80 cells, 178 nets routed again
                          in one attempt, setup +24.8 ps and hold +2.1 ps on the
                          stage's own figures
Final and GDS   05:40     120,105 cells without fill and taps
Sign-off        05:55     SIGNOFF PASS fbc: 29 passed, 804 s
Own checks      06:11     all pass
==============  ========  ===========================================================

The whole sign-off run of that ``make signoff`` ended in:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 579 s
   PASS  routing      6 of 6 items passed, 624 s
   PASS  drc          3 of 3 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +26.6 ps at SS, hold +2.1 ps at FF, clock pin slew
35.1 ps at TT, IR drop 2.33%, power 76.70 mW for the workload (SRAM
37.91 mW, an estimate), cell area 16,888 um2 at 54.2% utilization. The
record check compared them with the figures recorded from the build of
commit 149269d, within 2%. ``runs/signoff.csv`` was then recorded again
from this build (``signoff run signoff/fbc.toml --record``), after its own
``make signoff`` and not before it, since a second clean build after the
record would not have finished in time. The own checks of the same
``make signoff``:

========================================  ============================
Check                                     Release 1.1 build
========================================  ============================
Insertion, SS / TT / FF                   329.1 / 269.8 / 241.2 ps
Skew, SS / TT / FF                        72.7 / 65.4 / 63.9 ps
Gated flops                               96.18% (16,719 of 17,383)
SLVT cells                                0.88% (1,054 of 120,099)
Idle / quarter of full-load cell power    14.5% / 31.2%
Scan shift                                16 chains, pass
Floorplan                                 pass
Hold cells, SRAM / scan / functional      1,002 / 669 / 771 (2,442)
20 worst setup paths with a hold cell     0
========================================  ============================

The hold cells and the setup paths come from ``make check-hold-cells`` and
``make report-setup-paths`` on the same build, which no make target of
``make signoff`` runs. The report's session reads the worst setup path at
+24.8 ps, from the input ``axi_wready`` to ``u_axi_wr.room_reg``, where the
sign-off run reads +26.6 ps at worst. Both exceed the target of +20 ps.

8. Area and power
=================

The table below compares the release builds of Release 1.0 and 1.1. Power
is that of the standard cells at TT with the extracted parasitics and the
activity of the project's own workload, quarter-load and idle runs
(``scripts/check_power.tcl``, Balalaika-FBC Power Run).

==========================================  ============  ============
Figure                                      Release 1.0   Release 1.1
==========================================  ============  ============
Cells without fill and taps                 125,889       120,105
Standard-cell area                          17,380 um2    16,888 um2
Utilization                                 55.3%         54.2%
Full-load cell power, TT                    40.47 mW      41.54 mW
Quarter-load cell power, TT                 12.21 mW      12.95 mW
Idle cell power, TT                         5.45 mW       6.04 mW
Quarter / full                              30.2%         31.2%
Idle / full                                 13.5%         14.5%
Workload power, sign-off                    75.65 mW      76.70 mW
IR drop                                     1.95%         2.33%
==========================================  ============  ============

The hold cells fell by 6,037 and the area by 492 um2 (2.8%). Cell power
rose by 1.07 mW at full load and 0.60 mW when idle, where the 157 more
clock gate copies of the smaller leaf clusters switch. Idle stays under its
target of 15% of full load with 0.5 points to spare (Balalaika-FBC Power
Run, section 6). The IR drop rose with the power and stays under 3%.

9. Release run and hand-off views
=================================

The release run ``signoff run signoff/fbc.toml --release -j 8`` was made on
the release commit 8816461, in the release build's checkout, on its build:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 209 s
   PASS  clocks       16 of 16 items passed, 612 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the build's own run: setup +26.6 ps at SS, hold
+2.1 ps at FF, power 76.70 mW, IR drop 2.33%, 0 judged DRC markers, and the
record check compared them with the figures recorded from this build.

``make handoff`` in the same checkout wrote every view from the release
build's final database, and its check passed:

.. code-block:: text

   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_64x256 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_256x32 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: 10 views agree; 737 ports, 120105 cells, 161369 physical-only cells, clocks core_clk reg_clk

10. What is open
================

- The SRAM hold cells (1,002) miss the target of 836 (section 2), and the
  item stands in the pending list with that figure.
- The E3 to E4 register pairs of one engine are not kept under one engine
  gate copy (section 5), and the functional hold cells across leaf clock
  nets keep their cause (section 4).
- ``runs/signoff.csv`` was renewed from the release build after its own
  ``make signoff``, not before it (section 7).
- The SRAM figures rest on typical-only views and are estimates, the SRAMs
  are empty cells in the GDS, and the deck judges 107 of the die's 532
  windows.
