==========================================================
Balalaika-FBC Wide Rows and Scan Enable Hold: Release 1.4
==========================================================

1. Change
=========

Release 1.4 is a respin of Release 1.3 from RTL with two repairs. The
engine's stall bound counts a row by its coded size, and the hold removal
between the two clocks is narrowed to the crossings' first flops. Nothing
else in the design changed. The outline, macro and pin placement, power
grid, clock tree flow, modes and port budgets are those of Release 1.3. The
RTL is commit 9a7e475, the testbench commit 788a4bc, the flow commit
f4c2403, and the build is described in section 4.

A new run was judged right over an ECO on Release 1.3's database. The change
is a small cone in each of the three engines, the flow is deterministic at
eight threads, and a respin needs no ECO machinery, which the head has not
held since Release 1.3.


2. Word bound of a row
======================

The stall of E1 to E6 is registered and predicted from bounds on the rows
in E5 and E6 (Balalaika-FBC Specification, section 3.3). Release 1.3 took a
row as one word only when every group width was below 8, and as two words
otherwise. A row of 68 bits with one group of width 9 therefore counted as
two. With the word queue empty (three free places), two such rows in E5 and
E6 predicted four words and stalled the next cycle, and in the stalled cycle
E6 alone released it, so such rows advanced every other cycle. Tiles of one
and two passes built of such rows fell behind at 1.5 passes a tile, and
``pix_ready`` fell.

A row is 32 + 4 x (sum of the eight widths) bits, so widths that sum to 56 or
less give at most 256 bits, which completes at most one word at any offset.
``fbc_group_pack`` now sets the flag from that sum in E4, so the stall logic
and its timing path are unchanged, and the bounds of both rows and of a
pass's last row take the new flag. The word queue's overflow assertion held
in every run.

The testbench measures two tiles of the case files that are zero except on
the diagonal: alpha 255 (one pass, 616 bits, rows of 68 to 104 bits) and red
100 (two passes, 1,096 and 976 bits). It queues them alternating and the
alpha tile alone, 576 tiles each, over W = 512 from the 65th tile of each
sequence, and both figures are goals of 8.0 in the sign-off configuration.
The sequences were first a run of their own, ``+test=wide_rows``. Sign-off
allows twelve bench runs, and its design check failed on thirteen, so they
now follow the strides inside ``+test=alternate``. The table below gives
the bench figures on the RTL of Release 1.3 (``rtl/`` of efde318) and on
9a7e475, both with the testbench of 1d651b6.

================================  ================  ================
Figure                            Release 1.3 RTL   Release 1.4 RTL
================================  ================  ================
wide_rows_alternate_interval      9.148 (fails)     7.998
wide_rows_single_interval         7.998             7.998
tile_interval_cycles              7.998             7.998
six_pass_interval_cycles          24.488            23.289
stride 2 / 8 / 63 / 64            7.998             7.998
stride 49 (tiles that waited)     8.555 (20)        8.717 (12)
================================  ================  ================

The six-pass figure improved by 1.2 cycles a tile, because rows of the
coarser passes hold wide groups in few bits as well. Stride 49 lost 0.16
cycles a tile. It is recorded without a bound, and its tiles meet held
busy table entries at other moments now that the engines run faster.

The testbench also had a measurement fault. The stride runs reported their
figure right after the last beat was sent, before the monitor had counted
it, so each stride window was one cycle short, and read 7.996 at W = 512
where a stream that never stalls takes (8W - 1) / W = 7.998. The interval
report now fails when the window's last tile is incomplete, and the runs
wait for it. Without the wait the report failed at all five strides and at
both wide_rows figures:

::

    ERROR 7567.501 ns: stride2_interval: the window ends at tile #895 (address 0x3bb23, case 162, 1 passes), which holds 7 of 8 beats, no figure taken

The Release 1.3 column of the table above was measured with the mended
testbench, so its stride figures are one cycle a window above those of the
Release 1.3 record. Moved into ``+test=alternate`` (commit 788a4bc), the
sequences give the same figures, and the twelve runs take 5.0 s on the
RTL.


3. Hold from scan_en into the register chain
============================================

``fbc_common.sdc`` removed hold on every path from ``core_clk`` to
``reg_clk``. In ``shift`` the input delay of ``scan_en`` is on ``core_clk``,
so its paths to the SE pins of the 157 flops of chain 15 had no hold check in
any mode. The exception now names the data pins of the crossings' first
flops: 35 on ``reg_clk`` (the IDLE and snapshot acknowledge synchronizers'
first stages and ``reg_rdata``) and 105 on ``core_clk`` (the ENABLE and
snapshot request synchronizers' first stages, the pending bases and the
snapshot data). On the floorplan of this RTL no other path crosses between
the clocks. The clock check no longer lifts a case analysis on ``scan_en``
in ``shift``, which that mode does not set.

The scan enable paths into chain 15 met hold with room, and no hold cell was
needed there. The table below gives the worst of them at FF in ``shift``,
from OpenSTA on the databases named, with the fast corner alone.

==============================================  ===========  ===================================
Database and constraints                        Hold at FF   Worst endpoint
==============================================  ===========  ===================================
Final database, Release 1.3 constraints         no path      n/a
Clock tree, estimated parasitics                +276.4 ps    ``u_reg_port.wdata_q[1]_reg/SE``
Final database, extracted parasitics            +227.6 ps    ``u_reg_port.wdata_q[1]_reg/SE``
==============================================  ===========  ===================================

With the exception of Release 1.3 OpenSTA reports "No paths found" from
``scan_en`` to those pins. ``scan_en`` arrives through its buffer tree after
the core clock's mean latency, which the budget adds, and the ``reg_clk``
tree is short, so the margin is large. Sign-off's hold check in ``shift`` at
FF covers these endpoints with every other one (section 4).


4. Build and sign-off
=====================

The layout was built by make in one build folder, begun empty at 00:31, in
the working checkout. Each stage was built from inputs whose content is
that of the commits named below, which make's content stamps confirm, and a
stage was built again only when its inputs changed.

* Synthesis to routing: the RTL of 9a7e475 and the constraints of 5caef2c,
  with the flow of Release 1.3. Synthesis began at 00:31, the clock tree
  ended at 00:52 and routing at 02:23.
* First ECO stage and final database, 03:13. Its sign-off found hold missed
  by 3.1 ps at FF, in ``func`` and ``shift``, on five pixel inputs
  (``pix_data[220]`` to ``u_tile_writer.skid_data[220]_reg/D``, 9.6 ps in
  all), where the flow had read +5.3 ps, and 13 bench runs against the 12
  that sign-off allows.
* ECO stage again from the same routed database with the input hold step of
  f4c2403 (48 HB1xp67 cells in one round, 67 cells added in all), final
  database and GDS at 05:35, and the testbench of 788a4bc.

An input's budget counts from the register whose clock arrival lies nearest
the mean. The flow picks it with both corners loaded, and sign-off with the
fast corner alone on its own extraction. Both picks had one mean, but
sign-off's (``gen_engine[2].u_engine.e2_level[137]_reg``) arrived 8.4 ps
earlier at FF than the flow's (``gen_engine[2].u_engine.u_word_queue.data[571]_reg``),
at 178.5 against 186.9 ps. Picking sign-off's register in the flow did not
serve, because on the ECO stage's own extraction the nearest register was
another one again. The ECO stage therefore gives every input path under
15 ps of hold at FF one hold cell at its endpoint, unless the endpoint has
under 40 ps of setup slack at SS.

A second build of the same commits, from a clean checkout of 9a7e475 in an
empty build folder, was started at 02:27. Its netlist, placement and clock
tree report equal the working build's byte for byte. Its detailed routing
(23 GB) was ended by the kernel's out-of-memory killer at 03:46, while the
first build's sign-off run and own checks held memory, and the second start,
from its clock tree database with the checkout advanced to f4c2403, was
stopped at 05:23 so that the sign-off of the working build could finish in
the session.

The release build is ``make signoff`` in a clean checkout of commit c119304
(flow inputs those of f4c2403, constraints those of df84fa2) in an empty
build folder, made on 27 Dec from 08:25, with nothing else running beside
its detailed routing. The GDS was written at 11:08. Its synthesized
netlist, placed, clock tree, routed, ECO and final databases, final netlist
and DEF equal the working build's byte for byte (md5 of each file). The
final SPEF differs only in its ``*DATE`` line, and the GDS only in the date
fields of its library and 96 structure headers (record types BGNLIB and
BGNSTR, by a record-by-record comparison of the two streams). The release
figures in this record are therefore those of both builds, and the sign-off
runs of the release build are given after the table below. The layout
picture under ``runs/`` was drawn from the first build's GDS, whose
geometry is the same.

The stage figures are listed below, from the flow's own reports on
extracted parasitics after the route, and from the sign-off run.

===========================  ========  ========  =========  ========  =======
Stage                        Setup SS  Hold FF   Overflow   DRC       Cells
===========================  ========  ========  =========  ========  =======
Clock tree                   0.0 ps    +4.0 ps   n/a        n/a       n/a
Global route                 +0.2 ps   +4.6 ps   0          n/a       n/a
Detailed route               +6.3 ps   +3.6 ps   0          0         121,335
First ECO stage              +27.8 ps  +5.3 ps   n/a        0         n/a
First sign-off               n/a       -3.1 ps   n/a        n/a       n/a
ECO stage with input hold    +27.8 ps  +6.1 ps   n/a        0         n/a
Sign-off                     +27.8 ps  +5.5 ps   n/a        0         121,396
===========================  ========  ========  =========  ========  =======

The sign-off run (``signoff run --record`` with the constraints of f4c2403)
ended in ``SIGNOFF FAIL fbc: 28 passed; failed: exceptions``. Every other
check passed, and the exception check failed only because the two narrowed
hold exceptions had no reason right above them:

::

    fail reasons: 2 of 8 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/fbc_common.sdc:73, set_false_path at constraints/fbc_common.sdc:74

Commit df84fa2 adds one comment line above each. The build was not made
again for it, since every stage after the floorplan hashes the constraint
files whole. ``signoff run --release`` on the same build with the constraints of
df84fa2 then ended in ``SIGNOFF PASS fbc: 30 passed``, the record check
included, and ``signoff run --only exceptions`` on it passed.

The own checks of ``make signoff`` passed on the build (``make
signoff-fbc-checks``), as did ``make handoff-views`` (10 views agree, 737
ports, 121,402 cells). Some lines of their logs are quoted below.

::

    eco: round 1, 48 input endpoints under 15.0 ps at FF, 0 left for their setup slack
    after  slow   setup  wns     27.8 tns       0.0
    after  fast   hold   wns      6.1 tns       0.0
    SS     func        266.6      320.2       53.6
    idle     standard cells at   1.5% of full load, target at most 15%  PASS
    FIGURE gating_gated_pct 96.17
    GATE COMPARE PASS
    check_handoff: 10 views agree; 737 ports, 121402 cells, 160744 physical-only cells, clocks core_clk reg_clk

On the release build, the sign-off run of ``make signoff`` and its own
checks all passed. ``signoff run --release`` on it, with an output folder of
its own, passed with the record check included, and ``make handoff-views``
passed its check. The last line of each of the two sign-off runs (the same
line), and lines of the own checks, of ``make check-hold-cells`` and of the
hand-off check, follow:

::

    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    FIGURE hold_cells 3572
    idle     standard cells at   1.5% of full load, target at most 15%  PASS
    SS     func        266.6      320.2       53.6
    check_handoff: 10 views agree; 737 ports, 121402 cells, 160744 physical-only cells, clocks core_clk reg_clk

The table below compares the release with Release 1.3 (the build of
5914948). Power is at TT from ``make check-power``, and hold cells are from
``make check-hold-cells``.

=========================================  ==========================  ==========================
Figure                                     Release 1.3 (5914948)       Release 1.4 (c119304)
=========================================  ==========================  ==========================
Cells synthesized, placed                  112,256, 120,861            112,586, 121,396
Standard-cell area, utilization            17,000 um2, 54.5%           17,020 um2, 54.5%
Hold cells, SRAM / scan / functional       1,623 / 662 / 1,143         1,927 / 654 / 991
Setup SS / hold FF                         +25.4 / +4.1 ps             +27.8 / +5.5 ps
Insertion SS / TT / FF                     324.3 / 268.6 / 243.4 ps    320.2 / 262.4 / 235.6 ps
Skew SS / TT / FF                          59.5 / 51.6 / 61.2 ps       53.6 / 45.3 / 51.2 ps
Cell power full / quarter / idle, TT       41.248 / 12.635 / 0.689 mW  40.972 / 12.477 / 0.625 mW
Power, workload (sign-off)                 76.25 mW                    76.02 mW
IR drop                                    1.81%                       2.00%
SLVT cells                                 1,110 (0.92%)               1,061 (0.87%)
Excepted endpoints (sign-off)              1,047                       890
=========================================  ==========================  ==========================

The hold cells on the SRAM inputs rose by 304 and stay open in the pending
list with the total. The worst setup path is now inside engine 0's
predictor stage (``e3_plane`` to ``e4_code``), not at the block gate, and
the width sum of the new word bound lies on none of the worst paths.


5. Not checked
==============

The wake runs and the forced-open comparison run on the RTL only, as in
Release 1.3. The rates are measured at three engines only (Balalaika-FBC
Specification, section 1). The timing of the new width sum is not reported
on its own; it lies inside the E4 stage, which met setup with the rest of
the block.
