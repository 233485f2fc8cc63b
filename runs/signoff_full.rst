======================================
Balalaika-FBC Second Route and Sign-off
======================================

1. Changes from the first route
===============================

The first routed build of the frozen RTL (the first route run) failed
sign-off on setup (-69 ps at SS, 571 endpoints), hold (-24.9 ps on scan
paths), 453 slews over the SS limit, port skew, clock slew, and on the
rtl check, which found 75 registers that did not match the RTL. Three
changes went into the second build:

* The pass sequencer's length registers were made a packed array (commit
  998ee57). Synthesis had mapped the unpacked array as a memory, dropped its
  two constant low bits and numbered the kept bits from 0, so the register
  named length[0][0] held RTL bit 2.
* Ports get buffers at placement.
* route.tcl repairs slew, setup and hold on the global-route estimate and
  then routes the repaired netlist again from the start.

The first attempt at the repair ran global routing incrementally around
repair_timing and stopped:

.. code-block:: text

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (87, 92) usage=65535 limit=3300

The repair now runs without incremental routing, and a fresh global route
follows it (commit 2929f39).

2. Result
=========

The table below compares the two builds, with extracted parasitics.

===============================  ==============  ==============
Figure                           First route     Second route
===============================  ==============  ==============
Setup WNS, func SS (ps)          -69.0           +2.4
Setup endpoints failing          571             0
Hold WNS, worst corner (ps)      -24.9           -16.4 (FF)
Hold endpoints failing, FF       55              16
Slews over 320 ps at SS          453             358
Clock skew, SS (ps)              88.0            75.6
Port skew, SS (ps)               51.5            47.9
Clock pin slew, TT (ps)          79.6            60.9
Static IR drop, VSS (%)          1.81            5.98
Detailed route violations        0               0
Cell area (um2)                  17,336          17,437
===============================  ==============  ==============

The whole sign-off run (``signoff run signoff/fbc.toml --record``) ended:

.. code-block:: text

    SIGNOFF FAIL fbc (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

with these failing items:

.. code-block:: text

    fail hold/func/FF: -0.016405 ns (at least 0), u_axi_wr.beat_count[2]_reg/QN to free_slot[1]_reg/SI; 16 of 53437 endpoints miss
    fail slew/func/SS: 358 pins over; worst _120000_/B1 0.4498 ns (at most 0.32)
    fail drop/VSS: 5.9769 % (at most 3), 41.8 mV at output497 (177.741, 86.4)
    fail slew/func/TT: 60.863 ps (at most 60), free_buf_reg/CLK; 1 of 17383 pins over

3. Diagnosis and what is open
=============================

Setup is met at every corner. The remaining hold misses are scan shift
paths from one flop's output to the next flop's scan input, which the
repair at global route did not reach. The slews are on the wide fan-out of
the tile buffers' write data. The VSS drop is new: it sits on an output
port buffer that the port buffering placed at the east edge beside the
AXI pins, which the first build did not have. None of these has had an ECO
round on the routed database, because a detailed route takes 17 minutes
and the sign-off run another 15, which did not fit the session. Each is
listed in signoff/pending.
