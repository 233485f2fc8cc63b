=========================================
Balalaika-FBC Fifth Route and Sign-off
=========================================

1. Build
========

The fifth routed build differs from the fourth in the upper tree's rule,
which keeps the minimum width and doubles the spacing on M4 to M7, and in
the ECO stage, which routes the block globally after its repair, fails on
unrouted nets and splits a clock gate of the largest size whose sinks
exceed the clock slew target. It was made with ``make signoff`` in the
same checkout as the fourth, from the clock tree stage on, with the flow
of commit 219637c up to the route stage and of ef2e80c for the ECO stage
and after (the commits in between change only flow/eco.tcl, the bench and
records). Eight threads, six for the ECO.

==============  =======  ===========================================================
Stage           Minutes  Figures
==============  =======  ===========================================================
Clock tree      4.5      700 balance buffers, insertion 285.2 to 335.7 ps at SS
Global route    20       1,566 slew buffers in 812 nets, 781 hold buffers; WNS
                         -10.6 ps, hold -9.2 ps on the second global route
Detailed route  24       31,933, 4,154, 3,163, 93, 3, 3, 0 violations; peak
                         23.1 GB
==============  =======  ===========================================================

The ECO stage read before its repair setup -14.5 ps at SS, hold -4.5 ps at
FF, no slew violator, and a worst clock sink slew of 77.4 ps at SS at the
flops of one leaf gate copy of the word queue
(``gen_engine[1].u_engine.u_word_queue.gen_entry[0].u_entry_gate.u_cell_copy2``,
an ICGx8DC with 29 sinks). A first ECO run without the gate split was
stopped during its routing, since that slew would fail the clock pin slew
limit at TT.

With the split, the stage split that gate twice (the estimate read 77.4 and
then 70.2 ps against the 67.7 ps target), added 25 cells in all and routed
57 nets again, in one attempt: 216, then 9, 6 and 0 violations, with no
stop on a pin without access point and no net left unrouted. After the
repair, from the stage's own report on extracted parasitics:

.. code-block:: text

   after  slow   setup  wns      7.5 tns       0.0
   after  slow   hold   wns     20.1 tns       0.0
   after  fast   setup  wns    220.5 tns       0.0
   after  fast   hold   wns      3.6 tns       0.0
   after  slow   slew, cap and fanout violators 0
   after  slow   worst clock sink slew 62.4 ps at axi_wdata\[23\]_reg/CLK

2. Sign-off
===========

The whole run of ``make signoff`` on commit ef2e80c gave:

.. code-block:: text

   SIGNOFF FAIL fbc (not signed off): 26 passed; failed: design, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, LVS, parasitics, slack, electrical and clocks passed. The three
failures, from the run's output:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (130.31, 241.01) in fbc, (73.18, 81.91) in fbc, (52.38, 141.11) in fbc
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
   FAIL  record       16 of 17 items passed
           fail power_mw: 75.651, recorded as 77.863 (within 1.56)

The bench had one run more than the check allows, since the new
register-release sequence had a run of its own; it now follows the
``reg_reset`` run (commit b6652fd). The V1.S.2 markers stand in the
pending list: two lie at the same places as on the fourth build, whose
routing differed above M5, so they seem to follow the placement's pin
access; the router does not check this rule, and no fix was tried. The
power figure moved by 2.8% with the shared balance buffers, so the figures
were recorded again. The figures of the run:

=============================  ======================
Figure                         Value
=============================  ======================
Setup slack, SS / TT           +7.5 / +161.1 ps
Hold slack, FF / TT / SS       +3.6 / +10.2 / +20.1 ps
Clock pin slew, TT             54.7 ps
Clock latency, SS              286.5 ps (mean arrival)
Clock skew                     63.5 ps
IR drop                        1.95%
Power, TT, workload            75.7 mW (SRAM 37.9 mW)
Standard-cell area             17,380 um2
Utilization, final             55.3%
Wire length                    925,000 um
Mutants                        27 of 30, 20 of 20
=============================  ======================

After the bench change and with the V1.S.2 markers in the pending list,
the whole run ``signoff run signoff/fbc.toml -j 8 --record`` on commit
f671aca, on the same build, gave:

.. code-block:: text

   OPEN  drc          3 of 4 items passed
   SIGNOFF OPEN fbc (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv, which that run wrote.

3. Own checks
=============

The project's own checks of the same ``make signoff`` all passed:

=========================  ===============================================
Check                      Result
=========================  ===============================================
Floorplan                  49,273 um2 die, 48.0% start, 51.4% placed
SLVT share                 0.70% (883 cells)
Gated flops                96.18% (16,719 of 17,383)
Scan shift                 16 chains, 15 x 1,148 to 1,149 and 1 x 157
Power, idle / quarter      13.5% / 30.2% of 40.47 mW full load
Clock insertion, SS/TT/FF  331.2 / 265.2 / 231.9 ps
Clock skew, SS/TT/FF       64.5 / 53.0 / 48.7 ps
=========================  ===============================================

The hold cells by path class (``scripts/count_hold_cells.tcl``) on the
final database: 1,672 on SRAM inputs, 5,798 on scan paths and 1,009
functional, 8,479 in all.

4. Hand-off views
=================

``make handoff`` on this build wrote the views and its check passed:

.. code-block:: text

   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_64x256 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: 10 views agree; 737 ports, 125889 cells, 161285 physical-only cells, clocks core_clk reg_clk

5. Release run
==============

``signoff run signoff/fbc.toml -j 8 --release`` on commit cc43b97, on the
same build, applied the release bars, under which an open item fails:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (130.31, 241.01) in fbc, (73.18, 81.91) in fbc, (52.38, 141.11) in fbc; stock blocks have none [open: ...]
   SIGNOFF FAIL fbc (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against the figures written by the run of section
2. The block is therefore not released.

6. Command
==========

.. code-block:: sh

   make signoff
   signoff run signoff/fbc.toml -j 8 --record
   make handoff
   signoff run signoff/fbc.toml -j 8 --release
