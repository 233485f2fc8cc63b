==========================================
Balalaika-FBC Clock Tree Structure Run
==========================================

1. Result
=========

The clock tree of ``core_clk`` was rebuilt with cloned clock gates, SLVT tree
cells and a buffer at the clock pin. Each build below was judged at clock
tree synthesis (``make cts``) on the placed database of the RTL of commit
998ee57, with placement parasitics and M5 clock wires. The figures are the
flow's own report, ``4_cts_clock.txt``, over all 17,230 sinks of
``core_clk`` at SS. A sink's latency is the mean of its early and late
arrival, over both edges, with the derates in, as in the sign-off port
budgets. The latest branch is the branch mean before balance, from
``4_cts_branches_down.txt``.

The first table compares the tree of the second routed build with the one
adopted.

=============================  ==================  ==================
Figure at CTS, SS              LVT, two gate       Cloned gates, SLVT
                               levels (before)     (adopted)
=============================  ==================  ==================
Latest branch before balance   503 ps              299.6 ps
Insertion, min to max          509.9 to 551.7 ps   276.9 to 320.1 ps
Skew                           41.8 ps             43.2 ps
Insertion at FF, max           340.9 ps            226.9 ps
Clock gates                    97                  709 (562 leaf,
                                                   147 engine)
Balance buffers                601                 1,089
Setup WNS, func, SS            -47.4 ps            0.0 ps
Hold WNS, func, FF             +7.0 ps             +5.1 ps
=============================  ==================  ==================

The insertion limit of 350 ps is judged on the final database with
extracted parasitics. The third routed build (commit b6d3546) carries the
adopted tree with one more rule, a leaf cluster of at most 50 um of
half-perimeter (build 8 below), and ``scripts/check_clock.tcl`` read on its
final database with its SPEF:

======  ==================  =========  ===========
Corner  Insertion, min-max  Skew       Limit
======  ==================  =========  ===========
SS      300.1 to 364.4 ps   64.3 ps    350 / 80 ps
TT      238.7 to 291.1 ps   52.4 ps    350 / 80 ps
FF      206.0 to 252.3 ps   46.3 ps    350 / 80 ps
======  ==================  =========  ===========

Insertion at SS misses by 14.4 ps, and every other figure is met. The
sign-off clocks check passed, with a worst clock pin slew of 54.7 ps at TT
against 60 ps. The tree of the second routed build read 569.9, 436.9 and
359.7 ps.

2. Cause
========

The old tree had, below the ``core_clk`` pin, a root buffer reached at
120 ps, three buffers, the engine gate, three buffers, a stage gate driving
up to 846 flops across the engine's band, and three more buffers. With the
balance, every branch came to the depth of the engine stages. Faster cells
alone took about 100 ps off that structure (Balalaika-FBC SLVT Clock Tree
Trial Run) and still missed.

3. Structure
============

flow/cts.tcl now builds the tree as follows:

- every clock gate is an ICGx8DC SLVT cell;
- each leaf gate is cloned after placement, one copy for each cluster of at
  most 32 sinks, cut across the longer side of the sinks' spread, and
  placed at the cluster's centre; the builder skips these nets, so each copy
  drives its sinks with no buffer;
- each engine gate is cloned over its band's leaf gates and free flops, one
  copy for at most 6 loads, with gate loads and flop loads in separate
  copies so that a flop branch can be balanced alone;
- the upper tree is built by the builder with BUFx12f and BUFx16f SLVT
  buffers, the clock gates clustered 8 at a time within 40 um;
- a BUFx24 SLVT buffer stands at the ``core_clk`` pin, the builder's root
  buffers are taken out, and the pin buffer drives the first level over a
  trunk that the wire repair repeats once;
- branches are balanced at SS with BUFx4 delay buffers at the head of each
  branch, in three rounds.

4. Builds
=========

Eight builds were made in turn, each from the one before, on the same
placement (build 8 on the placement of the third routed build, whose grid
had changed).

====  ===================================================  ========  ==============  =====
No.   Change                                               Latest    Insertion       Skew
                                                           branch    min to max
====  ===================================================  ========  ==============  =====
1     leaf gates cloned (40 sinks), SLVT tree, pin         429       446.6 to 487.5  40.9
      buffer
2     engine gates cloned (16 loads), escaped names        338       224.4 to 416.1  191.7
      passed to the builder's skip list
3     gate and flop loads apart, balance step of 30 ps,    348       310.8 to 361.2  50.4
      clusters of 16 within 60 um
4     builder's root buffers taken out, engine copies      332       284.6 to 353.1  68.6
      of 10 loads
5     engine copies of 6 loads                             313       275.9 to 330.9  55.0
6     leaf clusters of 32 sinks                            313       294.1 to 331.8  37.7
7     gate clusters of 8 within 40 um (adopted)            300       276.9 to 320.1  43.2
8     leaf clusters also at most 50 um of                  310       296.9 to 340.6  43.7
      half-perimeter
9     balance buffers shared, upper tree rule (section 6)  310       285.2 to 335.7  50.5
====  ===================================================  ========  ==============  =====

Build 8 was added after the sign-off of a routed build of build 6 found 91
clock pins over 60 ps at TT, worst 76.6 ps. They sat in four leaf
clusters spread over 58 to 134 um of half-perimeter (30 sinks of
``u_axi_wr.job_queue`` over 67 x 67 um, for one). The rule costs about
10 ps on the latest branch, and the routed build with it passed the clock
pin slew limit.

In the first build the skip list was given as a Tcl list, whose escaped
names (``gen_engine\[2\]...``) lost their backslashes, so the builder still
put two buffer levels below most leaf gates. In the second, engine copies
mixed flops with gates, so those flops had no branch of their own and went
unbalanced, and a balance step of 22 ps against the 25 to 45 ps that a
buffer really adds overshot by two rounds.

5. Latest branch, stage by stage
================================

A late branch of the first build, from the tool's clock path report at SS
(delay in ps, after balance; its two delay buffers came from the balance):

.. code-block:: text

   Fanout  Cap   Slew  Delay  Time  Description
        1  16.2  16.4   25.1  30.8  clkpin_core_clk2305/Y (BUFx24_ASAP7_75t_SL)
        2  16.5  23.3   41.4  72.2  wire2306/Y (BUFx12f_ASAP7_75t_L)
        2  16.5  20.7   45.3 117.5  clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
       13  63.6  67.1   34.6 152.1  clkbuf_1_1_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
        4  23.4  42.9   78.9 231.0  clkbuf_leaf_11_core_clk/Y (BUFx8_ASAP7_75t_SL)
        2   8.2  16.6   24.5 255.5  gen_engine[2].u_engine.u_clock_gate.u_cell/GCLK
        2  11.7  16.1   25.7 281.3  clkbuf_0_gen_engine[2].u_engine.engine_clk/Y
        9  38.4  33.5   32.2 313.4  clkbuf_1_1__f_gen_engine[2].u_engine.engine_clk/Y
        7  24.1  40.7   46.4 359.8  clkbuf_leaf_9_gen_engine[2].u_engine.engine_clk/Y
        1   0.6  12.3   37.6 397.4  clkdelay_1512/Y (BUFx4_ASAP7_75t_L)
        1   6.1  26.9   34.9 432.3  clkdelay_1513/Y (BUFx4_ASAP7_75t_L)
        1   2.6   8.8   16.4 448.8  ..gen_stage_gate[6].u_gate.u_cell_leaf5/GCLK
        4  10.8  15.6   23.3 472.0  clkbuf_0_..._leaf5_gclk/Y (BUFx24_ASAP7_75t_SL)
        8   7.4  14.0   24.8 496.8  clkbuf_2_2__f_..._leaf5_gclk/Y (BUFx24_ASAP7_75t_SL)

The same report for the latest branch of the adopted build. The pin
buffer drives the trunk, the repeater drives the first level, and one
engine copy and one leaf copy stand below the upper tree:

.. code-block:: text

   Fanout  Cap   Slew  Delay  Time  Description
        1  13.7  15.9   22.2  26.4  clkpin_core_clk2239/Y (BUFx24_ASAP7_75t_SL)
        3  26.4  18.6   30.5  56.9  wire2240/Y (BUFx16f_ASAP7_75t_SL)
        2  14.9  22.3   52.9 109.8  clkbuf_1_1_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
       15  69.7  61.8   36.6 146.4  clkbuf_2_2_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        8  18.7  24.2   38.4 184.8  clkbuf_leaf_4_core_clk/Y (BUFx16f_ASAP7_75t_SL)
        6  11.5  20.2   25.7 210.4  gen_engine[1].u_engine.u_clock_gate.u_cell_copy11/GCLK
        1   3.9  20.4   32.2 242.6  clkdelay_795/Y (BUFx4_ASAP7_75t_L)
       29  25.6  39.6   22.3 265.0  gen_engine[1].u_engine.u_hold_gate.u_cell_copy8/GCLK
                  41.2    4.1 269.1  gen_engine[1].u_engine.hold_ctx_reg/CLK

The trunk from the pin on the south edge to the first level costs about
110 ps, and the two upper levels about 75 ps. These and the first level's
long wire (52.9 ps into 14.9 fF) are now the largest parts.

6. Shared balance buffers and the upper tree rule (build 9)
===========================================================

Two causes on the third routed build led to build 9.

Insertion: the latest sink at SS on the final database with its SPEF
(``gen_engine[1].u_engine.u_word_queue.data[310]_reg``, a scratch clock path
report) spent 51.3 ps in the first level's stage and 47.8 ps in the leaf
buffer's stage, mostly wire, and 90.3 ps in three balance buffers. A trial
on that build's SPEF, with the resistance of the 118 nets driven by the
tree's buffers halved and their capacitance raised by 15% (what double
width and spacing give), read with ``scripts/check_clock.tcl``:

======  ==================  ==================  ===========
Corner  As extracted        Trial               Limit
======  ==================  ==================  ===========
SS      300.1 to 364.4 ps   273.6 to 340.4 ps   350 / 80 ps
TT      238.7 to 291.1 ps   212.7 to 263.8 ps   350 / 80 ps
FF      206.0 to 252.3 ps   180.4 to 222.9 ps   350 / 80 ps
======  ==================  ==================  ===========

Idle power: the idle activity on the same database, summed by cell class
with ``report_power -instances`` at TT, gave 2.95 mW in the 1,738 balance
buffers and 2.36 mW in the 118 tree buffers, of 6.59 mW of standard-cell
power. The other classes, which the parser read only in part, were below
0.2 mW each. Every balance buffer switched, since the engine gates stay
open while the block is enabled.

Build 9 changes two things in flow/cts.tcl:

- each balance round computes the buffers that each branch needs and puts
  them at the highest pin of the tree above which every sink needs at
  least that many, so that branches under one driver share them (a sink
  outside any branch blocks the hoist above it);
- after the repair, the nets driven by the tree's buffers get a rule of
  double width and spacing on M4 to M7 (``clock_upper``); the router and
  the extraction see it, the placement estimate does not.

At clock tree synthesis on the placement of the third routed build, from
the flow's own reports (``4_cts_clock.txt`` and the stage log):

===================================  ==================  ==================
Figure at CTS                        Build 8             Build 9
===================================  ==================  ==================
Balance buffers                      1,738               700
Insertion at SS, min to max          296.9 to 340.6 ps   285.2 to 335.7 ps
Skew at SS                           43.7 ps             50.5 ps
Insertion at FF, max                 235.7 ps            235.7 ps
Setup WNS, func, SS                  +0.3 ps             -1.8 ps
Hold WNS, func, FF                   +5.3 ps             +0.9 ps
Idle / full standard-cell power      16.4%               14.5%
===================================  ==================  ==================

The power figures come from ``tests/power/run.sh`` and
``scripts/check_power.tcl`` on each CTS database with placement
parasitics (build 8's is the third routed build's own): idle 7.03 of
42.82 mW, and 5.83 of 40.17 mW. The three rounds put 301, 203 and 196
buffers for 676, 330 and 500 branch delays.

7. What was not built
=====================

The upper tree's double-width rule is built from build 9 on, assigned after
the repair, since the builder's own rules have stopped the repair before on
this block (ODB-0445). It is not held to M6 and M7: the router takes the
clock nets on M4 to M7, and the flow has no layer range for one net. The
clock wires are still estimated on M5 at placement. The SRAM clock
pins are not scheduled ahead of the flops. Scan chains are stitched by
placement before the tree, not by gate copy.

8. Command
==========

.. code-block:: sh

   make cts

The build number 7 was run from a copy of flow/ under build/ with the one
clustering change, which then went into flow/cts.tcl. The per-branch
tables are build/fbc/reports/4_cts_branches_*.txt, and the stage reports
above came from a scratch script that prints the clock path of one sink.
