=========================================
Balalaika-FBC Third Route and Sign-off
=========================================

1. Build
========

The third routed build carries the cloned clock tree of the Balalaika-FBC
Clock Tree Structure Run (build 8), the power grid fix of the Balalaika-FBC
IR Drop Run, the fixed outline and the scan enable treatment by mode. It
was made from the files of commit 8a60df3 with ``make route`` and, because
the ECO stage stopped on a pin without access point (Balalaika-FBC ECO Run,
section 5), ``make gds ROUTED=build/fbc/5_route.odb``, at 8 threads.

==============  =======  ===========================================================
Stage           Minutes  Figures
==============  =======  ===========================================================
Grid, placement 3        111,899 cells from synthesis, die 181.224 x 271.890 um, 48.0%
Clock tree      4.5      763 gates after cloning, insertion 296.9 to 340.6 ps at SS
Global route    12       0 overflow, 26.3% of resources, WNS -3.2 ps, hold +6.3 ps
Detailed route  16       0 violations, peak 22.5 GB
Final, GDS      2        WNS +10.3 ps at SS, 49 slew violators at SS
==============  =======  ===========================================================

The global route row includes the repair on its estimate and the second
global route.

2. Sign-off
===========

The whole run ``signoff run signoff/fbc.toml -j 8 --record`` on commit
4e64af5 gave:

.. code-block:: text

   SIGNOFF OPEN fbc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but two, and both failures are on the pending list:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 49 pins over; worst _120124_/B1 0.3964 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.000593 ns (at least 0),
             gen_engine[1].u_engine.e5_group[177]_reg/QN to
             gen_engine[1].u_engine.e6_upper_half[1]_reg/D; 2 of 36881 endpoints miss

The figures of the run:

=============================  ======================
Figure                         Value
=============================  ======================
Setup slack, SS                +10.3 ps
Hold slack, FF / SS / TT       -0.6 / +14.2 / +8.1 ps
Clock pin slew, TT             54.7 ps
Clock latency, SS              314.4 ps (mean arrival)
IR drop                        2.11% (14.7 mV)
Power, TT, workload            77.9 mW (SRAM 37.9 mW)
Standard-cell area             17,416 um2
Die area                       49,273 um2
Wire length                    920,247 um
=============================  ======================

The crossings check first failed in shift mode, on the two reset
synchronizers. Shift mode no longer holds scan_en, so their reset inputs
are crossings there as well, and they now have entries of their own.

3. Own checks
=============

The project's own checks were run on the final database with its SPEF.

====================  ==========================================  ======
Check                 Result                                      Status
====================  ==========================================  ======
Floorplan             48.0% at the start, 51.4% placed, 16 chains  PASS
Clock insertion       364.4 / 291.1 / 252.3 ps at SS / TT / FF    FAIL
Clock skew            64.3 / 52.4 / 46.3 ps                       PASS
Gated flops           96.18%                                      PASS
SLVT share            0.70% (881 cells)                           PASS
Idle, quarter power   15.4%, 32.0% of full load                   FAIL
Scan shift            16 chains, no wrong bit                     PASS
Hold cells by class   1,845 SRAM, 6,462 scan, 784 functional      PASS
====================  ==========================================  ======

4. Not done
===========

The ECO stage, which repaired hold and slew on the second routed build,
did not complete here, so the hold and slew misses stand. No release run
was made.

The hand-off views were written from this build (``make handoff
ROUTED=build/fbc/5_route.odb``), and their check passed:

.. code-block:: text

   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_64x256 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: NOTE build/handoff/fbc.gds: fakeram7_256x32 has no layout in the kit and is an empty cell; its layout must be merged at integration
   check_handoff: 10 views agree; 737 ports, 126350 cells, 160936 physical-only cells, clocks core_clk reg_clk
