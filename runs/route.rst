=============================
Balalaika-FBC First Route Run
=============================

1. Result
=========

The frozen RTL was taken from synthesis to GDS in one pass of the flow
(make place, cts, route, final, gds, image) at 8 threads. The stage times
and figures were:

===============  =======  =============================================================
Stage            Minutes  Figures
===============  =======  =============================================================
Synthesis        2        111,868 cells, 17,383 flops, 97 clock gates, 14,118 um2
Floorplan, grid  1.5      die 181.17 x 271.62 um, six macros on the M4 pin tracks
Placement        8        WNS -25.4 ps, TNS -4.1 ns, hold -16.0 ps (ideal clocks)
Clock tree       10.5     WNS -47.4 ps, TNS -158.4 ns, hold +7.0 ps, 8,612 hold buffers
Global route     1        0 overflow, 25.5% of resources, 1,122,318 um
Detailed route   17       5 iterations, 0 violations, 891,093 um, peak 22.7 GB
Final, GDS       2        extracted SPEF, 6_final.gds and 6_final.png
===============  =======  =============================================================

With the extracted SPEF the final timing is:

==================================  =============
Figure                              Value
==================================  =============
Setup WNS, func SS                  -69.0 ps
Setup TNS, func SS                  -11.0 ns
Hold WNS, func FF                   -35.7 ps
Hold TNS, func FF                   -0.84 ns
Design area (cells and macros)      25,603 um2
Utilization                         55%
==================================  =============

2. Routing failure of the trial database
========================================

A routing trial on the earlier clock-tree database stopped in detailed
routing:

.. code-block:: text

    [ERROR DRT-0255] Maze Route cannot find path of net gen_slot\[1\].sram_addr\[1\]
    in worker of routeBox ( 143640 175560 ) ( 147630 179550 ).

The fakeram pins are 24 nm tall M4 shapes at the 48 nm M4 pitch on the
macro's west edge, with M1 to M4 blocked over the macro. The floorplan put
the macros on the row grid only, and four of the six had their pins
between two M4 tracks (the upper slot buffer 36 nm off), so some pins had
no access. The floorplan now puts every macro on a row where its pins lie
on the M4 tracks (every eighth row, 2.16 um), and check_macros fails a
macro whose pins are off the tracks. It was seen to fail on the old
placement, with four macros. Snapping the two slot buffers apart then
left a 5.04 um gap and two rows of taps inside their keep-out
(DPL-0033), so the upper slot buffer is now stacked on the lower at
2.88 um, which the halos cover.

detailed_route in this OpenROAD stops on -bottom_routing_layer
(DRT-0509). The layers come from set_routing_layers.

3. Open items
=============

The setup misses at the end are inside the engines. The worst is
gen_engine[1].u_engine.u_slot_align.offset[1]_reg to pending[125], at
-69.0 ps. The hold misses are on inputs (pix_data into
u_tile_writer.skid_data, scan_in into the engines) at -14 to -36 ps, where
the routed tree moved away from the placement estimate. Both need an ECO
round on the routed database (flow/eco.tcl). It was not run, because a
detailed route of this block takes 17 minutes. The sign-off results are
in section 4.

4. Sign-off
===========

The first sign-off run read 6_final.odb and 6_final.gds of this route:

.. code-block:: sh

   signoff run signoff/fbc.toml --only timing,layout,decks

It passed placement, grid, macros, routing (0 router markers, no opens or
shorts), power (75.7 mW), IR drop, parasitics, corners, sdc, drc and lvs,
and found no antenna rules to check. It failed these:

.. code-block:: text

    fail setup/func/SS: -0.069 ns, gen_engine[1].u_engine.u_slot_align.offset[1]_reg/QN
         to gen_engine[1].u_engine.u_slot_align.pending[125]_reg/D; 571 of 53596 endpoints miss
    fail hold/func/FF: -0.01861 ns, scan_in[8] to gen_engine[1].u_engine.e3_plane[296]_reg/SI;
         55 of 53594 endpoints miss
    fail hold/func/SS: -0.024868 ns, scan_in[6] to gen_engine[1].u_tile_buffer.wdata[70]_reg/SI
    fail slew/func/SS: 453 pins over; worst _121558_/A3 0.4315 ns (at most 0.32)
    fail port_buffers: 20 ports meet logic with no buffer or pad between
    fail port_skew/func/SS/core_clk: 0.051495 ns (at most 0.05), free_slot[0]_reg/CLK
    fail slew/func/TT: 79.637 ps (at most 60), u_axi_wr.h2_header[25]_reg/CLK; 15 pins over
    fail crossings/func: core_clk to reg_clk: no bound on the paths to reg_rdata[0]_reg/SE ...
    fail paths: 2 of 10 exceptions match no path in any mode (fbc_func.sdc:66, 67)

The hold misses are the same in shift mode. The causes are these:

- Nothing was repaired after placement parasitics. The routed wires broke
  the SS slew limit on 453 pins of weak gates driving long nets, and moved
  setup and hold by up to 40 ps.
- No port buffers were inserted, so 20 AXI and pixel ports meet logic
  directly.
- The two false paths on scan_en across the clocks took away the
  crossing bound and matched no path in sign-off's reading. They are
  replaced by a set_max_delay of 2,000 ps from scan_en to reg_clk. That
  change was checked by a second run with --only timing (section 5).
- Four port registers are 1.5 ps outside the 50 ps window about the mean,
  and 15 clock pins behind the AXI header gate reach 80 ps of slew at TT.
  Both come from the tree and need the next tree build.

The flow now has buffer_ports at placement, a repair of slew, setup and
hold at global route (route.tcl), and flow/eco.tcl for a repair round on
the routed database. None of these was run here. An ECO round needs a
second detailed route of about 17 minutes, then the final stage and a
sign-off run.

5. Sign-off of the constraints
==============================

The changed SDC was checked on the same database with a second run:

.. code-block:: sh

   signoff run signoff/fbc.toml --only timing

It passed exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21).
Slack, clocks and electrical failed as before, with the same figures.

===========  ==========  ==========
Check        First run   Second run
===========  ==========  ==========
exceptions   FAIL        PASS
constrained  FAIL        PASS
sdc          PASS        PASS
clocks       FAIL        FAIL
electrical   FAIL        FAIL
slack        FAIL        FAIL
===========  ==========  ==========

The hand-off views in build/handoff were written before this change and
carry the earlier SDC. The Liberty views were written from an SDC with
set_driving_cell on every input, clock ports included.
