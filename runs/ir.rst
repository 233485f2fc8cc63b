=============================
Balalaika-FBC IR Drop Run
=============================

1. Result
=========

The static drop on VSS read 5.98% (41.8 mV) in the whole sign-off run of
the second routed build, and 6.24% (43.7 mV) in the sign-off run of a trial
route of clock tree build 6 (Balalaika-FBC Clock Tree Structure Run), whose
grid had the M7 and M9 straps moved to reach both core edges. Both peaks sat
at the same place, the port buffer output497 at (177.741, 86.4) um, below
the lower slot buffer at the east edge. The limit is 3% for each rail. The
first build, without port buffers there, read 1.81%.

With the fix of section 3, the whole sign-off run of the third routed build
(commit 4e64af5) read 2.11% (14.7 mV), and the ir check passed on both
rails.

2. Cause
========

The map of the sign-off's drop analysis (``ir/VSS.voltage.csv``) put the
fifteen worst instances in one row, all on the rail at y = 86.4 um between
x = 174.2 and 177.9 um:

.. code-block:: text

   Instance                     Layer  X         Y        Voltage
   output497                    M1     177.7410  86.4000  0.041838
   PHY_EDGE_ROW_307_Right_1220  M1     177.9300  86.4000  0.041837
   output499                    M1     177.4710  86.4000  0.041832
   output502                    M1     177.2010  86.4000  0.041812
   output507                    M1     176.9310  86.4000  0.041797

The slot buffer's SRAM grid has a halo of 2.16 um, which puts its edge at
y = 86.4 um, exactly on that rail. The core M5 straps stop short of the
halo by their spacing, so the VSS straps at x = 166.7 and 177.5 um ended at
y = 85.883 um, and their last via stack sat on the rail below. The rail
that feeds the row of AXI output buffers had no via for the 35 um under the
slot buffer, and its current ran along M1 and M2 from the west. Moving the
M7 and M9 straps did not reach it, which is why the second figure is no
better than the first.

3. Fix
======

flow/pdn.tcl now gives the SRAM grid a halo of its own (``grid_halo``,
1.35 um) instead of the placement halo. The VSS straps then end at
y = 86.423 um and the grid has a via stack on the rail at y = 86.386 um,
read from the power grid database:

.. code-block:: text

   VSS M5 177.48 3.217 177.6 86.423
   VIA VSS VIA45_1_2_58_58 177.48 86.377
   VIA VSS VIA23_1_3_36_36 177.49 86.386

The same edge occurs under every SRAM, and the fix applies to all of them.

4. Command
==========

.. code-block:: sh

   make pdn
   signoff run signoff/fbc.toml --only ir --out build/signoff-ir
