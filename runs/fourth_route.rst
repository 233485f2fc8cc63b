=========================================
Balalaika-FBC Fourth Route and Sign-off
=========================================

1. Build
========

The fourth routed build carries clock tree build 9 (balance buffers shared
across branches, Balalaika-FBC Clock Tree Structure Run, section 6) with a
routing rule of double width on M6 and M7 and double spacing on M4 to M7
for the upper tree, the route stage's slew repair on capacitance scaled by
1.5, and the ECO stage in sessions of its own. It was made with
``make signoff`` in a checkout whose build folder began empty, at commit
c08a428. The checkout was brought to commit ed36d7c while the route stage
ran and to e5bcc7e after the first ECO attempt failed; these commits change
only flow/eco.tcl and the ECO section of the settings, so the stages before
the ECO had the same inputs in all three. Eight threads, six for the ECO.

==============  =======  ===========================================================
Stage           Minutes  Figures
==============  =======  ===========================================================
Clock tree      4.5      700 balance buffers, insertion 285.2 to 335.7 ps at SS
Global route    20       1,566 slew buffers in 812 nets, 777 hold buffers; WNS
                         -12.4 ps, hold -1.8 ps on the second global route
Detailed route  25       31,775, 4,151, 3,143, 179, 5, 1, 1, 0 violations; peak
                         22.7 GB
ECO             35       37 cells, 91 nets; setup -25.0 to +11.7 ps at SS, hold
                         -4.3 to +4.2 ps at FF, slew violators 3 to 0
==============  =======  ===========================================================

The clock tree synthesis figures equal those of the trial route of build
9 on the same placement, which the placement database matched byte for
byte. The first ECO attempt stopped in ``repair_timing -setup`` on
GRT-0703 (no routing segment at a pin) with incremental global routing
active; with the repair ahead of the incremental route, the stage ran. Its
first routing attempt stopped on DRT-1231 at
``gen_engine[2].u_engine.u_slot_align.pending[239]_reg/SE``; the second,
with the wires of 145 nets around that cell destroyed, routed with 364, 39,
15 and 0 violations.

2. Sign-off
===========

The whole run of ``make signoff`` on commit e5bcc7e gave:

.. code-block:: text

   SIGNOFF FAIL fbc (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its failures, from the run's output:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 38 of 127549 nets open: net12502 (hold12518/Y on M1 at 87.761 157.446 um does not reach _100788_/A), ...
   FAIL  parasitics   0 of 3 items passed
           fail SS: 38 of 127543 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row fbc:electrical: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row fbc:slack: remove the row
   FAIL  routing      5 of 6 items passed
           fail opens: 38 of 127547 signal nets open
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances ...' at (73.18, 81.91), (52.38, 141.11)
           note: the deck ran on 107 of the die's 532 windows
   FAIL  record       16 of 17 items passed
           fail power_mw: 75.668, recorded as 77.863 (within 1.56)

The 38 open nets were the ECO's new nets: with incremental global routing
started after the repair, they got no guides, and the detailed router
reported no violation for nets that it never routed. A count of
multi-pin nets without wires read 38 on the ECO's database and 0 on the
route stage's, and the stage now fails on it (commit 327d692) and routes the
block globally after the repair. Slack and electrical passed in full: setup
+11.7 ps at SS, hold +4.2 ps at FF, no slew over the limit; only their
stale pending rows failed, and the rows were removed. The M6.W.3 markers
sit on the upper tree's double-width M6 wires: the kit's deck forbids an
even multiple of the minimum width on M6 and M7 and holds a V5 via to the
M6 wire's width, so the rule was changed to double spacing only (commit
219637c). The two V1.S.2 markers were not traced to a cause. The deck ran on
a sample of windows, so a run with other windows may find more. The power
figure fell by 2.8% against the recorded third build, which the record
check allows up to 2%.

3. Clock tree
=============

``scripts/check_clock.tcl`` on this build's final database with its SPEF
(the 38 open nets are data nets, so no clock path misses parasitics):

======  ==================  =========  ===========
Corner  Insertion, min-max  Skew       Limit
======  ==================  =========  ===========
SS      267.2 to 333.5 ps   66.2 ps    350 / 80 ps
TT      213.4 to 266.8 ps   53.4 ps    350 / 80 ps
FF      184.2 to 234.0 ps   49.9 ps    350 / 80 ps
======  ==================  =========  ===========

Insertion at SS fell from 364.4 ps on the third routed build to 333.5 ps,
with the shared balance and the double-width M6 and M7 wires; the trial
route of build 9, double width on M4 to M7 as well, read 338.5 ps. The
wider wires are not legal (section 2), so the next build keeps only the
double spacing.

4. Command
==========

.. code-block:: sh

   make signoff
