=======================
Balalaika-FBC Run Table
=======================

1. Runs
=======

The table below lists the layout runs that decided something, at three
engines. Slacks are in ps at the functional mode, setup at SS and hold at
FF. TNS is in ns. Before the route they use placement parasitics, and
afterwards extracted ones. Area is the standard-cell area in um2, macros
excluded. The commit is that of the RTL. The sign-off row takes the worst
hold over its corners (SS), and its DRC count is the router's check and
the judged rules of the KLayout deck.

=================  ===========  ======  ======  ======  ========  ====  ======  ============  =======
Run                Stage        WNS     TNS     Hold    Overflow  DRC   Area    Date          Commit
=================  ===========  ======  ======  ======  ========  ====  ======  ============  =======
place (trial RTL)  placement    -19.6   -1.1    -16.0   n/a       n/a   n/a     24 Dec 22:20  ad975d3
cts_trial          clock tree   -396.2  -441.4  -116.9  n/a       n/a   n/a     24 Dec 22:23  ad975d3
place              placement    -25.4   -4.1    -16.0   n/a       n/a   n/a     24 Dec 23:02  8387345
cts_balance        clock tree   -47.4   -158.4  +7.0    n/a       n/a   n/a     24 Dec 23:13  8387345
route              final, GDS   -69.0   -11.0   -35.7   0         0     17,471  24 Dec 23:42  8387345
signoff_1          sign-off     -69     -13.2   -24.9   n/a       0     17,471  24 Dec 23:44  8387345
signoff_2          timing only  -69     -13.2   -24.9   n/a       n/a   17,471  24 Dec 23:58  8387345
route_repair       global rt.   -11.5   -0.8    -15.3   0         n/a   n/a     25 Dec 00:42  998ee57
route_repair       final, GDS   +3.5    0.0     -16.4   0         0     17,437  25 Dec 01:02  998ee57
signoff_full       sign-off     +2.4    0.0     -16.4   n/a       0     17,437  25 Dec 01:20  998ee57
eco_second         ECO          +16.8   0.0     +4.0    n/a       0     n/a     25 Dec 03:40  998ee57
cts_tree_7         clock tree   0.0     0.0     +5.1    n/a       n/a   n/a     25 Dec 03:37  998ee57
trial_route_6      final, GDS   +23.7   0.0     -1.5    0         0     n/a     25 Dec 04:03  998ee57
cts_tree_8         clock tree   +0.3    0.0     +5.3    n/a       n/a   n/a     25 Dec 04:45  998ee57
route_third        global rt.   -3.2    0.0     +6.3    0         n/a   n/a     25 Dec 04:55  998ee57
route_third        final, GDS   +10.3   0.0     -0.6    0         0     17,416  25 Dec 06:12  998ee57
eco_third          ECO          failed  n/a     n/a     n/a       n/a   n/a     25 Dec 06:10  998ee57
signoff_third      sign-off     +10.3   0.0     -0.6    n/a       0     17,416  25 Dec 07:00  998ee57
eco_third_retry    ECO          failed  n/a     n/a     n/a       3255  n/a     25 Dec 08:25  998ee57
cts_tree_9         clock tree   -1.8    0.0     +0.9    n/a       n/a   n/a     25 Dec 07:55  998ee57
trial_route_9      global rt.   -3.4    0.0     +2.1    0         n/a   n/a     25 Dec 09:20  998ee57
trial_route_9      final        -25.4   -0.05   -16.3   0         63    n/a     25 Dec 09:50  998ee57
route_fourth       global rt.   -12.4   -0.23   -1.8    0         n/a   n/a     25 Dec 10:10  998ee57
eco_fourth         ECO          +11.7   0.0     +4.2    n/a       0     n/a     25 Dec 11:25  998ee57
signoff_fourth     sign-off     +11.7   0.0     +4.2    n/a       6     17,379  25 Dec 11:45  998ee57
route_fifth        global rt.   -10.6   -0.17   -9.2    0         n/a   n/a     25 Dec 12:25  998ee57
eco_fifth          ECO          +7.5    0.0     +3.6    n/a       0     n/a     25 Dec 13:34  998ee57
signoff_fifth      sign-off     +7.5    0.0     +3.6    n/a       3     17,380  25 Dec 14:13  998ee57
guard_reroute      sign-off     +8.1    0.0     +3.2    n/a       0     n/a     25 Dec 15:25  998ee57
scan_order         global rt.   -3.7    -0.02   +2.6    0         n/a   n/a     25 Dec 16:02  998ee57
route_release      global rt.   -10.6   -0.17   -9.2    0         n/a   n/a     25 Dec 16:05  998ee57
eco_release        ECO          +7.5    0.0     +3.6    n/a       0     n/a     25 Dec 16:48  998ee57
signoff_release    sign-off     +7.5    0.0     +3.6    n/a       0     17,380  25 Dec 17:14  998ee57
route_reorder      global rt.   -3.7    -0.02   +2.6    0         n/a   n/a     25 Dec 18:49  998ee57
eco_reorder        ECO          +19.3   0.0     +4.9    n/a       0     n/a     25 Dec 19:21  998ee57
signoff_reorder    sign-off     +19.3   0.0     +5.3    n/a       0     16,866  25 Dec 20:03  998ee57
cts_room_60        clock tree   +0.7    0.0     +5.5    n/a       n/a   n/a     26 Dec 02:01  998ee57
cts_room_55        clock tree   0.0     0.0     +5.4    n/a       n/a   n/a     26 Dec 02:07  998ee57
cts_sram_50        clock tree   +1.3    0.0     +5.5    n/a       n/a   n/a     26 Dec 02:10  998ee57
route_sram_50      global rt.   -1.4    -0.001  -4.9    0         n/a   n/a     26 Dec 02:21  998ee57
eco_sram_50        ECO          +23.8   0.0     +4.0    n/a       0     n/a     26 Dec 02:58  998ee57
signoff_sram_50    sign-off     +23.8   0.0     +4.0    n/a       0     16,884  26 Dec 03:50  998ee57
cts_sram_50_bufx2  clock tree   0.0     0.0     +5.4    n/a       n/a   n/a     26 Dec 02:47  998ee57
route_7839ff4      global rt.   -0.1    0.0     -12.5   0         n/a   n/a     26 Dec 03:30  998ee57
eco_7839ff4        ECO          +26.6   0.0     +2.1    n/a       0     n/a     26 Dec 04:06  998ee57
signoff_7839ff4    sign-off     +26.6   0.0     +2.1    n/a       0     16,883  26 Dec 04:23  998ee57
eco_release_1_1    ECO          +24.8   0.0     +2.1    n/a       0     n/a     26 Dec 05:37  998ee57
signoff_rel_1_1    sign-off     +26.6   0.0     +2.1    n/a       0     16,888  26 Dec 05:55  998ee57
busy_index_lvt     ECO, final   -58.8   -0.60   +2.1    n/a       0     n/a     26 Dec 07:40  92eb3d2
busy_index_repair  ECO, final   -23.1   -0.17   +2.5    n/a       0     n/a     26 Dec 08:12  92eb3d2
busy_index_slvt    ECO, final   +24.7   0.0     +2.1    n/a       0     16,909  26 Dec 08:36  92eb3d2
signoff_eco        sign-off     +24.9   0.0     +2.1    n/a       0     16,909  26 Dec 09:00  92eb3d2
signoff_rel_1_2    sign-off     +26.6   0.0     +2.1    n/a       0     16,888  26 Dec 12:10  998ee57
signoff_eco_1_2    sign-off     +24.9   0.0     +2.1    n/a       0     16,909  26 Dec 12:10  92eb3d2
cts_gate_first     clock tree   n/a     n/a     n/a     n/a       n/a   n/a     26 Dec        scratch
cts_round_near     clock tree   n/a     n/a     n/a     n/a       n/a   n/a     26 Dec        f6d92f1
cts_round_up       clock tree   n/a     n/a     n/a     n/a       n/a   n/a     26 Dec        f6d92f1
cts_round_down     clock tree   +0.3    0.0     +3.6    n/a       n/a   n/a     26 Dec 15:37  f6d92f1
route_rel_1_3      global rt.   -2.1    -0.005  +6.4    0         n/a   n/a     26 Dec 15:46  f6d92f1
route_rel_1_3      detail rt.   +6.8    0.0     +4.8    0         0     n/a     26 Dec 16:08  f6d92f1
eco_rel_1_3        ECO, final   +25.4   0.0     +5.3    n/a       0     n/a     26 Dec 16:30  f6d92f1
signoff_rel_1_3    sign-off     +25.4   0.0     +4.1    n/a       0     17,000  26 Dec 17:08  f6d92f1
cts_rel_1_4        clock tree   0.0     0.0     +4.0    n/a       n/a   n/a     27 Dec 00:52  9a7e475
route_rel_1_4      global rt.   +0.2    0.0     +4.6    0         n/a   n/a     27 Dec 01:25  9a7e475
route_rel_1_4      detail rt.   +6.3    0.0     +3.6    0         0     n/a     27 Dec 02:23  9a7e475
eco_rel_1_4        ECO, final   +27.8   0.0     +5.3    n/a       0     n/a     27 Dec 03:13  9a7e475
signoff_1_4_first  sign-off     n/a     n/a     -3.1    n/a       n/a   n/a     27 Dec 03:40  9a7e475
eco_port_hold      ECO, final   +27.8   0.0     +6.1    n/a       0     n/a     27 Dec 05:35  9a7e475
signoff_rel_1_4    sign-off     +27.8   0.0     +5.5    n/a       0     17,020  27 Dec 06:46  9a7e475
release_1_4        sign-off     +27.8   0.0     +5.5    n/a       0     17,020  27 Dec 12:38  9a7e475
=================  ===========  ======  ======  ======  ========  ====  ======  ============  =======

2. Records
==========

The runs are described in their records: Balalaika-FBC Engine Count Run,
Balalaika-FBC Clock Tree Balance Run, Balalaika-FBC SLVT Clock Tree Trial
Run (not adopted), Balalaika-FBC First Route Run, and Balalaika-FBC Second
Route and Sign-off (repair at global route and the whole sign-off run). The
route_repair rows were built from the files of commit 2929f39.

The later runs are described in Balalaika-FBC Clock Tree Structure Run (the
cts_tree rows, and the trial route of tree build 6, whose sign-off found the
clock pin slews and the IR drop at the east edge), Balalaika-FBC IR Drop
Run, Balalaika-FBC ECO Run (eco_second on a copy of the second routed
build, eco_third on the third, where the detailed route stopped on
DRT-1231), Balalaika-FBC Power Run and Balalaika-FBC Third Route and
Sign-off. The third routed build was made from the files of commit 8a60df3
with the final database taken from the route stage, and signed off on
commit 4e64af5.

The runs cts_tree_9 and eco_third_retry on the third build's placement are
in Balalaika-FBC Clock Tree Structure Run (balance buffers shared and the
upper tree rule, with the power at clock tree synthesis) and Balalaika-FBC
ECO Run (the retries that ended at 3,255 stuck violations, and the stage in
sessions of its own). trial_route_9 routed build 9 with double width on M4
to M7. Its router left 63 rect-only markers on M4 and M5, all on the upper
tree's nets, so the rule was narrowed to M6 and M7 (commit c08a428). Its
final database (no ECO) read 338.5 / 275.9 / 242.5 ps of insertion and
69.0 / 61.8 / 57.3 ps of skew at SS / TT / FF (``scripts/check_clock.tcl``
with its SPEF), setup -25.4 ps on reset paths from ``core_rst_n_sync_reg``
to AXI outputs, and hold -16.3 ps at an SRAM input and at port registers.

The fourth routed build (the route_fourth, eco_fourth and signoff_fourth
rows) is described in Balalaika-FBC Fourth Route and Sign-off. Its ECO row
counts the router's violations; sign-off then found the ECO's 38 new nets
unrouted, and its DRC column counts the deck's 6 markers in its sampled
windows.

The fifth routed build (the route_fifth, eco_fifth and signoff_fifth rows) is
described in Balalaika-FBC Fifth Route and Sign-off; its sign-off row is the
whole run with --record, SIGNOFF OPEN with only drc open.

The runs guard_reroute, scan_order and the release build (route_release,
eco_release and signoff_release) are described in Balalaika-FBC Sixth Route:
V1 Guards, Release. guard_reroute is the fifth build with the nets on clock
gate pins routed again under the V1 guards, judged by drc, slack and
electrical alone. scan_order is the clock tree and route stages up to the
repair at global route on the fifth build's placement, with the chains
stitched again by leaf clock net. The release build is ``make signoff``
from a clean checkout of commit 48e0ee2.
The rows route_reorder, eco_reorder and signoff_reorder are the build of
commit 149269d, with the scan chains stitched again by leaf clock net; its
sign-off row is the whole run after the cell area was recorded again.

The rows from cts_room_60 to cts_sram_50_bufx2 are the trials of the SRAM
clock schedule on the placement of commit 149269d, and the rows
route_sram_50, eco_sram_50 and signoff_sram_50 the trial of commit e2b4d64
taken to GDS. The rows route_7839ff4, eco_7839ff4 and signoff_7839ff4 are
``make signoff`` from a clean checkout of commit 7839ff4, whose sign-off run
passed and whose clock script failed on 81.7 ps of skew at SS. The rows
eco_release_1_1 and signoff_rel_1_1 are ``make signoff`` from a clean
checkout of commit 5ac73fb, the build of Release 1.1, whose global route
equals that of 7839ff4. All are described in Balalaika-FBC Seventh Route:
Release 1.1.

The rows busy_index_lvt, busy_index_repair and busy_index_slvt are the three
trials of the busy table index ECO on Release 1.1's final database, each
taken through the ECO's routing passes and extraction, and signoff_eco is
the ECO configuration's whole sign-off run on the third, SIGNOFF FAIL on the
record alone, which had no row yet; the run with --record then passed. Hold
is at FF over the whole block, unchanged from Release 1.1. The commit is
that of the RTL patch. They are described in Balalaika-FBC Busy Table Index
ECO: Release 1.2.
The rows signoff_rel_1_2 and signoff_eco_1_2 are ``make signoff`` from a
clean checkout of commit d6d4a1b in an empty build folder, the build of
Release 1.2: the frozen design's sign-off (``SIGNOFF PASS fbc: 29 passed``)
and the ECO's (``SIGNOFF PASS fbc_busy_index: 30 passed``).

The rows cts_gate_first to cts_round_down are the clock tree trials of
Release 1.3 on one placement of the block gate RTL, the first on a scratch
copy of the RTL with the gate added by hand: copies in place of the
first-level buffers (about +23 ps), then three rules for the last balance
round, to the nearest (338.8 ps at SS, 2,731 hold cells), up within 10 ps
(323.5 ps, 3,036) and down (315.1 ps, 3,203), which was kept. Only the kept
rule's slacks were recorded. The rows route_rel_1_3 to signoff_rel_1_3 are
``make signoff`` from a clean checkout of commit 5914948 in an empty build
folder, the build of Release 1.3 (``SIGNOFF PASS fbc: 30 passed``). All are
described in Balalaika-FBC Block Clock Gate: Release 1.3.

The rows cts_rel_1_4 to signoff_rel_1_4 are the build of Release 1.4 in
one build folder, begun empty, with the flow of commit f4c2403 and the RTL
of 9a7e475. signoff_1_4_first is the sign-off of the first ECO stage, which
missed hold at five pixel inputs (its other figures were not kept, as the
run was stopped once the miss was read), eco_port_hold the ECO stage run
again from the same routed database with the input hold step, and
signoff_rel_1_4 the whole run on it with --record, SIGNOFF FAIL on the
exception check alone (two exceptions without a reason above them).
release_1_4 is ``make signoff`` from a clean checkout of commit c119304 in an
empty build folder, the build of Release 1.4, whose databases equal those
of the rows above (``SIGNOFF PASS fbc: 30 passed``, and the same with
--release). All are described in Balalaika-FBC Wide Rows and Scan Enable
Hold: Release 1.4.
