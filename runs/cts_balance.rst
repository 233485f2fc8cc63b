====================================
Balalaika-FBC Clock Tree Balance Run
====================================

1. Result
=========

The clock tree of core_clk was rebuilt with its gated branches balanced by
the flow instead of by the tree builder. The figures below are taken over
all 17,230 sinks of core_clk (flops and the clock pins of the six SRAM
macros), with each sink at the mean of its early and late arrival, corner
by corner, and placement parasitics with M5 clock wires. The first column
is the trial tree of the RTL of 22:10, the second the tree of the frozen
RTL.

=========================  ==============  ==============
Figure                     Builder's tree  Balanced tree
=========================  ==============  ==============
Insertion at SS (ps)       469 to 579      504 to 593
Skew at SS (ps)            110             90
Insertion at FF (ps)       289 to 372      305 to 373
Skew at FF (ps)            83              68
Latency buffers            107 BUFx24      601 BUFx4
Setup WNS, func SS (ps)    -396            -47.4
Hold WNS, func FF (ps)     -117            +7.0
=========================  ==============  ==============

Neither tree meets the targets of 350 ps of insertion and 80 ps of skew at
SS. The skew at FF is met. The setup figure of the builder's tree was taken
before the constraint fixes of section 4, and the remaining setup misses
of the balanced tree are all on the scan enable (section 5).

2. Diagnosis
============

The earlier report of 267 to 620 ps and 352 ps of skew set the earliest
sink at FF against the latest at SS. Corner by corner the builder's tree
spread 110 ps at SS. Traced per sink, the late and early groups were these:

.. code-block:: text

     n  slow min  max  fast min  max  dly  ICG chain
    46       565  579       358  372   11  _194087_
   262       555  573       351  366    9  u_tile_writer.gen_write[0].u_write_gate.u_cell
   506       489  533       304  336   13  (none)
   846       491  497       303  308    0  gen_engine[1].u_engine.gen_stage_gate[4] < gen_engine[1].u_engine.u_clock_gate

Each engine has two levels of gating (the engine gate, then one of 21
stage and entry gates), and each gated net gets an H-tree of its own, three
buffers deep. These branches are the deepest in cells, yet they were the
earliest in time. The builder had padded every shallower branch with chains
of BUFx24 (up to 13 in a row in front of the free flops) and overshot by up
to 100 ps. An ICGx1 at the head of each engine branch drove its subtree's
root wire at 86 ps of slew and took 59 ps.

Without the builder's chains the branches spread from 242 ps (the free
flops) to 503 ps (the engine stages), which is the floor of this tree: the
port reaches the root buffer at 120 ps, and below it sit three buffers, an
engine gate, three buffers, a stage gate and three buffers.

3. Fix
======

flow/cts.tcl now

- upsizes every clock gate to ICGx4 before the tree is built,
- builds the tree with BUFx8 and BUFx12f and a BUFx24 root, M5 clock wires,
- removes the builder's latency buffers (delaybuf_*),
- groups the sinks by branch, a branch being the largest subtree above them
  that holds no clock gate, and measures the mean latency of each,
- puts BUFx4 chains (22 ps a stage at SS) at the head of each branch to bring
  it up to the latest one, in three rounds, and
- rereads the SDC with the tree built, then repairs setup and hold.

The three rounds added 399, 135 and 67 buffers. The branch means, 242 to
503 ps before, were 511 to 536 ps before the third round. The tree is
balanced at SS only. Its FF skew follows from the buffers scaling alike.

4. Constraint fixes found on the way
====================================

The SDC of the functional mode had two faults that only showed once port
budgets counted from the built tree:

.. code-block:: text

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_reg_port.payload_lo[14]_reg (clocked by reg_clk)
     500.0 1032.6 v input external delay
       -382.7   slack (VIOLATED)

The scan enable also feeds the reg_clk chain, and was budgeted against
core_clk only. The crossing bound of 1,000 ps then counted the 530 ps
reference latency of the core tree. It is now budgeted against reg_clk as
well, and each chain's flops take it under their own clock.

The test enables of the 97 clock gates missed by up to 310 ps: the gates sit
about 300 ps up the tree from the flops, inside the scan enable's 500 ps
input budget. They are held low by case analysis in the functional mode,
where scan_en is low. The flops' scan enables stay timed.

5. Open items
=============

After repair at this stage the scan enable still missed at the flops'
scan enables, worst -47.4 ps and TNS -158 ns (every one of the 20 worst
paths starts at scan_en). Its pin is on the north edge and engine 0 lies at
the south end of a 272 um die, and the fan-out tree built at placement
(fan-out 24, BUFx6f) is slow. After routing these paths no longer led the
setup report (Balalaika-FBC First Route Run, section 1).

Hold repair inserted 8,612 buffers at 8,579 endpoints, which was not
analysed by path type.

6. Command
==========

.. code-block:: sh

   make cts

The reports are build/fbc/reports/4_cts_clock.txt, 4_cts_timing.txt and
4_cts_branches_*.txt (the branch means before each round). The per-sink
trace of the builder's tree came from a scratch script in build/flow.
