==============================================
Balalaika-FBC Block Clock Gate: Release 1.3
==============================================

1. Change
=========

Release 1.3 is a respin of the block from RTL. It starts from Release 1.2's
function, with the busy table index merged into the RTL and the testbench,
and adds one clock gate (``u_block_gate``) at the root of ``core_clk``.
Every core flop, gate and SRAM clock is behind it except a free branch of 11
flops: the core reset synchronizer, the register crossing's two core
synchronizers, the enable's own two registers, the snapshot responder's two
flags and ``axi_wlast`` (Balalaika-FBC Specification, section 11.1). The
outline, macro and pin placement, power grid, modes and port budgets are
those of Release 1.2. The RTL is commit f6d92f1, the flow commit f4258e2,
and the build is ``make signoff`` from a clean checkout of commit 5914948
in an empty build folder.

The build began at 15:30 and reached GDS at 16:33 (synthesis through
the clock tree 7 minutes, routing 31, the ECO stage 18, final and GDS 7). Its
sign-off run ended in ``SIGNOFF PASS fbc: 30 passed`` (antenna, frozen,
rebuilt and levels not applicable), the record check included, and every own
check of ``make signoff`` passed: floorplan, SLVT share, gating, scan shift,
power at three loads, idle power by group, clock tree, the forced-open
comparison and the four-state reset simulation. The stage figures are
listed below.

===================  ========  ========  =========  ========  ====
Stage                Setup SS  Hold FF   Overflow   DRC       Cells
===================  ========  ========  =========  ========  ====
Clock tree           +0.3 ps   +3.6 ps   n/a        n/a       n/a
Global route         -2.1 ps   +6.4 ps   0          n/a       n/a
Detailed route       +6.8 ps   +4.8 ps   0          0         120,857
ECO stage, final     +25.4 ps  +5.3 ps   n/a        0         120,867
Sign-off             +25.4 ps  +4.1 ps   n/a        0         120,861
===================  ========  ========  =========  ========  ====

The route and ECO rows are the flow's own reports on extracted parasitics,
the sign-off row the whole run, and the cell counts leave out fill and taps.
Some lines of the build's log are quoted below.

::

    eco: latest sink 305.7 ps at SS, 0 gate copies trimmed
    after  slow   setup  wns     25.4 tns       0.0
    after  fast   hold   wns      5.3 tns       0.0
    SS     func        264.7      324.3       59.5
    idle        100.0%     0.356     0.097     0.236     0.689    27.773    28.462      1.7%
    FIGURE gating_gated_pct 96.17
    IDLE 9 block gate copies closed for 101 edges in a row before the shift
    GATE COMPARE PASS
    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release commit efde318 differs from the build's commit only in
documents, run records, the pending list, the layout picture and the
picture script. ``signoff run signoff/fbc.toml --release`` on efde318, on
the same build, ended in ``SIGNOFF PASS fbc: 30 passed``, and ``make
handoff`` on it passed its check (10 views agree, 737 ports, 120,867
cells). ``signoff run --record`` with the checks that give the main figures
then renewed ``runs/signoff.csv`` from the build (cell area 17,000.1 um2,
power 76.25 mW, setup +25.4 ps, hold +4.1 ps, wire length 923,529 um).


2. Idle power by group
======================

The idle power of both releases was split by the part of the clock
network that draws it (``scripts/power_groups.tcl``, Balalaika-FBC Power
Run, sections 8 and 9), at TT with each final database's SPEF and idle
activity. The table below gives the groups side by side, in mW.

===========================  ===========  ===========
Group                        Release 1.2  Release 1.3
===========================  ===========  ===========
Trunk and block gate copies  0.041        0.065
Free branch                  n/a          0.150
Upper tree buffers           1.468        0.084
Balance buffers              2.277        0.001
Buffers of ungated flops     0.781        0.004
Gate copies' clock pins      0.586        0.077
Ungated flops (core_clk)     0.627        0.001
reg_clk domain               0.123        0.164
Data logic and other         0.144        0.143
Standard cells               6.047        0.689
===========================  ===========  ===========

In Release 1.2, 4.53 of the 6.05 mW were drawn by the clock buffers below
the trunk, which switch with every gate closed. In Release 1.3 nothing below
the copies switches at idle, and the 0.45 mW of dynamic power that is left
is the trunk with its last stages, the copies' clock pins, the free branch
and the reg_clk domain. Leakage, 0.24 mW, is a third of the idle figure.
Idle is 1.7% of full load (0.689 of 41.248 mW), against the block's own
target of 5%.


3. Clock tree
=============

The block gate is cloned into the upper tree. A first trial put two copies
in place of each first-level buffer, as planned, driven from the trunk's
repeater about 100 um away. Their clock pins (5.9 fF each, 2.5 times a
buffer's input) saw 197 ps of slew at SS, and a ``BUFx24_ASAP7_75t_SL``
beside them fixed the slew but added a whole stage, about +23 ps against a
tree without the gate on the same placement. The tree as built makes each
first-level buffer a ``BUFx24_ASAP7_75t_SL`` last trunk stage and replaces
each second-level buffer by two copies at its place, at no more than 46 fF
each, nine copies in all. The latest branch before balance came to 315.8 ps
at SS, 15.7 ps over Release 1.1's 300.1 ps, against the specification's
budget of about +12 ps (section 11.4). The free branch leaves the trunk
through a ``BUFx24_ASAP7_75t_SL`` of its own, and its flops are clustered
like a leaf gate's sinks, because the builder's clusters put a port flop
80 um from its leaf buffer (49 ps of clock pin slew at TT).

The balance rounding traded insertion for hold cells. The table below gives
the three rules tried on one placement of the block gate RTL, at clock tree
synthesis, on placement parasitics.

=========================  ==============  ===============
Last balance round         Latest at SS    Hold cells
=========================  ==============  ===============
Rounds to the nearest      338.8 ps        2,731
Rounds up within 10 ps     323.5 ps        3,036
Rounds down (built)        315.1 ps        3,203
Release 1.1 (reference)    318.5 ps        2,253
=========================  ==============  ===============

Rounding to the nearest took branches up to 17 ps past the target, because a
delay buffer ahead of a gate's clock pin costs 36 to 41 ps at SS where the
count assumed 30. The flow now counts such a buffer at 38 ps and rounds every
round down. The extra hold cells lie mostly on the SRAM inputs (1,601 at
clock tree synthesis against 930 for Release 1.1), since the rounding leaves
the SRAM branches further ahead of the flop branches. Moving the SRAM gates
up one level saved only about 100 of them.

The levels as built, at SS on the final database, are those of the latest
enable path's clock in the final stage's report: the pin buffer at 28.7 ps,
the trunk repeater at 61.7 ps, the last trunk stage at 123.5 ps and the
copy's output at 160.8 ps, against 27.5, 56.7, 115.0 and 139.0 ps in the
budget of the specification, section 11.4 (the report's times carry the
5% derate, the budget's do not). The last trunk stage's wire to its copies
costs more than the 5 ps that the budget allowed. The balance took it back
at the latest sink. The clock script reads the sinks on the final database
with its SPEF, by group, as below.

========  ==========  ====================  ====================  ====================
Corner    Skew        Free branch, 11       SRAM clock pins, 6    Gated flops, 17,215
========  ==========  ====================  ====================  ====================
SS        59.5 ps     279.9 to 298.8 ps     271.3 to 302.1 ps     264.7 to 324.3 ps
TT        51.6 ps     217.3 to 235.9 ps     223.7 to 244.0 ps     217.0 to 268.6 ps
FF        61.2 ps     182.2 to 201.2 ps     201.3 to 215.0 ps     194.0 to 243.4 ps
========  ==========  ====================  ====================  ====================

Insertion is 324.3 ps at SS, 25.7 ps under the cap and 4.9 ps under Release
1.2's 329.2 ps, and the ECO stage's skew trim found no copy to trim (latest
sink 305.7 ps at SS with derates). At FF the free branch is the earliest
group, and its 11 flops spread over 19 ps. The clock pin slew at TT is
36.3 ps (sign-off), against 35.1 ps for Release 1.2.


4. Enable paths
===============

The copies' enables are timed as clock gating checks, at the copies' early
clock, in both modes. The worst setup path of the whole block at SS is
``pix_valid`` to the farthest copy, at +25.4 ps on the final database
(``6_final_block_gate.txt`` of the final stage). Its launch is the port
register's edge at the block's mean latency, 312.3 ps, plus the 400 ps
budget, and it reaches the copy's enable at 982.3 ps through the input
buffer, three gates and two repeaters. The copy sees the clock at 116.0 ps
after the edge, and its ENA setup is 78.3 ps. At clock tree synthesis the
same path read -89.6 ps before repair and +1.6 ps after, and the ECO stage's
setup repair to 25 ps carried it to +25.4 ps. The worst hold at a copy's
enable, from ``block_active_q``, is +143.0 ps at FF. The clock script reads
the gating checks without derates at every corner and mode, as below.

=======  =====  ==============  =============
Corner   Mode   Setup (ps)      Hold (ps)
=======  =====  ==============  =============
SS       func   69.8            303.2
SS       shift  4,469.8         303.2
TT       func   195.1           212.8
TT       shift  4,595.1         212.8
FF       func   255.3           158.3
FF       shift  4,655.3         158.3
=======  =====  ==============  =============

The worst setup at SS in the clock script's session is also ``pix_valid``,
at 69.8 ps. That session removes the derates, and the 44 ps between its
figure and the final stage's was not broken down further. The 20 worst setup paths at SS carry no hold cell (``make
report-setup-paths``).


5. Verification
===============

Every run of the locked testbench and ten directed wake runs are also run
against a copy of the design whose block gate enable is forced open
(``tests/gate_compare``). The two copies are compared at every falling edge
of ``core_clk``: 722 registers (21,585 bits) and 18 arrays, the SRAM
contents included, and every port at both clocks' falling edges. Gated
registers are not compared while the core reset is active, because the
gated copy takes the reset one edge after the forced copy (the reset term
comes from a flop). The table below is the run in CI's script (``.ci/run``) on a clean checkout
of commit f2c50d6, which passed. Closed counts the edges at which the gate was
closed.

=========================  ======  =======  =======
Run                        Result  Closed   Edges
=========================  ======  =======  =======
bench: workload            PASS    158      4,993
bench: six_pass            PASS    160      8,230
bench: alternate           PASS    304      26,849
bench: axi_stress          PASS    158      6,142
bench: pix_stall           PASS    153      3,334
bench: registers           PASS    5,320    6,777
bench: directed            PASS    290      3,550
bench: core_reset          PASS    3,216    10,959
bench: reg_reset           PASS    10,754   16,261
bench: both_resets         PASS    2,389    4,987
bench: reenable            PASS    157      4,644
bench: random, seed 11     PASS    294      4,189
wake: pixel                PASS    597      920
wake: counters             PASS    672      988
wake: enable_fall          PASS    635      1,408
wake: enable_rise          PASS    892      1,132
wake: core_reset           PASS    1,890    2,714
wake: reg_reset            PASS    1,756    3,930
wake: both_resets          PASS    1,469    3,735
wake: late_response        PASS    878      2,040
wake: disable              PASS    504      1,328
wake: scan_shift           PASS    615      1,302
=========================  ======  =======  =======

Each wake run enters idle for at least 100 closed edges in a row before each
wake source alone, 71 wakes in all. The disable run reads IDLE as 1 after
the last B response with the gate closed, and the late response run holds
the last B response of a header back until every other unit has fallen
idle.

Each of the eleven terms of the enable, dropped alone by a patch
(``tests/faults``), fails the comparison. The RTL's assertion that the gate
closes only while the core is idle (``gate_closed_only_idle``) stops six of
them first, and with the assertion deleted from the copy the comparison
catches each of those at the same edge. The sign-off ``faults`` check plants
every patch and passed, 11 of 11 (``signoff run --only faults`` on commit
9ac595c). The first report of each drop is listed below.

=========================  ==========================================================
Term dropped               First difference
=========================  ==========================================================
``writer_active``          ``u_tile_writer.gen_write[0].addr_q`` at 179 ns
``engine_active[0]``       ``e5_valid`` of engine 0
``engine_active[1]``       ``e1_row`` of engine 1
``engine_active[2]``       ``e2_valid`` of engine 2
``pass_active``            ``hq_ce``
``axi_active``             port ``axi_awvalid``
``reg_core_active``        ``u_reg_port.accept_enable``
``pix_valid``              ``u_tile_writer.in_data``
``enable_change``          ``u_reg_port.enable_last``
``request_change``         ``u_pass_ctrl.snap_data``
``block_reset_q``          first comparison after the reset, at 30 ns
=========================  ==========================================================

Two drops that no patch makes were tried as well. Removing ``pix_valid``
from the gathered register alone is caught by the wake pixel run only (a
gap after the first beat), not by the locked testbench. Removing
``request_change`` from the gathered register alone is caught by nothing.
That input is redundant in this RTL, because the snapshot responder's flags
run on the free branch and take the request at the edge that the direct term
opens. A gate held open one edge longer than the derived settle count of 0
let the drops of ``pass_active`` and ``reg_core_active`` go uncaught on all
twelve runs of the locked testbench, so the count stays at 0.

The four-state reset simulation resets the core, the register port and both
from a gate closed for at least 100 edges, and fails with
``block_reset_q`` dropped ("block gate stayed closed through a core
reset"). The scan shift simulation closes the gate for at least 100 edges
before ``scan_en`` rises and shifts through all 16 chains. It fails on
Release 1.2's netlist, which has no block gate, and with the block gate's
test enable tied to 0 (15 core chains read all wrong bits).

The project's own layout checks that changed were each seen to fail once on
a bad input, on the placed or clock tree database of the trial build. The
floorplan check with ``SEED_LAYER=M8``, which adds one signal wire on M8 in
its session, printed "FAIL, net seeded_m8 is routed on M8". The clock check
with one SRAM clock pin cut printed "5 SRAM clock pins reached from
core_clk, 6 macros in the block", and with one copy's enable cut "no clock
gating setup check at u_block_gate.u_cell_copy2/ENA". The gating check with
every gate taken as a block gate copy read 0.00% and failed. The idle power
script failed on a missing activity file, on activity read under the wrong
scope and on a sum that left the reg_clk domain out (Balalaika-FBC Power
Run, section 8).

6. Release 1.2 against Release 1.3
==================================

The table below compares the release builds of Release 1.2 (the ECO
database of the build of d6d4a1b) and Release 1.3 (the build of 5914948),
each from its ``make signoff`` from a clean checkout, the hold cells from
``make check-hold-cells`` on each build.

=========================================  ==========================  ==========================
Figure                                     Release 1.2 (d6d4a1b)       Release 1.3 (5914948)
=========================================  ==========================  ==========================
Synthesized cells                          112,368                     112,256
Cells without fill and taps                120,290                     120,861
Standard-cell area, utilization            16,909 um2, 54.3%           17,000 um2, 54.5%
SLVT cells                                 1,216 (1.01%)               1,110 (0.92%)
Hold cells, SRAM / scan / functional       1,002 / 669 / 771           1,623 / 662 / 1,143
Hold cells in all                          2,442                       3,428
Setup SS / hold FF                         +24.9 / +2.1 ps             +25.4 / +4.1 ps
Clock pin slew, TT                         35.1 ps                     36.3 ps
Insertion SS / TT / FF                     329.2 / 269.8 / 241.2 ps    324.3 / 268.6 / 243.4 ps
Skew SS / TT / FF                          72.7 / 65.4 / 63.8 ps       59.5 / 51.6 / 61.2 ps
Flops behind unit and engine gates         96.18%                      96.17%
Cell power full / quarter / idle, TT       41.56 / 12.96 / 6.05 mW     41.25 / 12.64 / 0.69 mW
Idle / quarter of full                     14.6% / 31.2%               1.7% / 30.6%
Power, workload (sign-off)                 76.71 mW                    76.25 mW
IR drop                                    2.33%                       1.81%
Tile interval, six-pass interval           7.998, 24.488               7.998, 24.488
Strides 2 / 8 / 64 / 49 / 63               7.996 / 7.996 / 7.996 /     7.996 / 7.996 / 7.996 /
                                           8.553 / 7.996               8.553 / 7.996
Mutants, coverage                          27 of 30, 20 of 20, 99.8%   27 of 30, 20 of 20, 99.8%
=========================================  ==========================  ==========================


7. Not met or not checked
=========================

- Hold cells, 3,428 in all against the target of 3,000 and 1,623 on the
  SRAM inputs against 836, are listed as open. The balance rule that keeps
  insertion under the cap leaves the branches below the latest one, and so
  closer to the SRAM clocks. The two other rules tried at clock tree
  synthesis gave fewer cells and more insertion (section 3), and moving the
  SRAM gates up one level saved about 100.
- Quarter-load standard-cell power is 2.5% under Release 1.2's, outside the
  band of 2% on the low side. Its cause was not broken down.
- The slot ports give no activity term. Each holds an access for one cycle,
  and the requester's own term is high through that edge, so a slot port
  term would never be the one that holds the gate open, and a dropped slot
  port term made no difference in any run. The plan asked for one from every
  unit.
- The block gate copies stand at the second level of the upper tree, below
  a last trunk stage, and not at the first as planned (section 3).
- The gathered register's ``request_change`` input is redundant, since the
  snapshot responder's flags run on the free branch, and no test can catch
  its removal (section 5).
- The enable path from ``pix_valid`` passes three gates after the input
  buffer, where the plan asked for one level of logic. Synthesis mapped the
  OR of the enable's five terms as an inverter, shared with the tile writer,
  an AND5 and a NAND2. It meets timing with 25.4 ps.
- The wake runs and the forced-open comparison run on the RTL only. The
  final netlist is simulated by sign-off's gate-level runs of the locked
  testbench and by the scan shift simulation.
- Power is measured at TT only, without glitch power, on typical-only SRAM
  views, so SRAM and total figures are estimates.

