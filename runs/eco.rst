=======================
Balalaika-FBC ECO Run
=======================

1. Purpose
==========

The whole sign-off run of the second routed build (files of commit 2929f39)
failed on hold at 16 scan shift paths, on 358 pins over the slew limit at
SS, and on one clock pin's slew at TT. flow/eco.tcl repairs these on the
routed database with extracted parasitics, as a stage of make
(``make eco``, ``5_3_eco.odb``). It was first run on a copy of the routed
database of that build, and then as part of the third routed build.

2. Causes
=========

The slew misses came from the repair at global route, which ran at no
margin. The worst net drives about 120 um up the west column to the three
tile buffers' write registers. It read 22.1 fF at global route and 34.2 fF
extracted, so its slew rose from 294 ps to 450 ps. Over 108 sampled nets
extraction read only 9% above the estimate, so the excess sits on the long
parallel buses. The route stage now repairs slew with a 20% margin, and the
ECO stage repairs what remains on extracted parasitics with 15%.

The hold misses were left by the route stage, which repairs hold and then
routes the whole block again globally, with no repair afterwards. Its own
report showed -15.3 ps there.

3. Stage
========

The stage reads the routed database and its extraction, made in a session
of its own (extraction in the same session rewrote the routed wires without
the router's patches, and the detailed router then found hundreds of broken
nets and crashed at 28.8 GB). Unchanged nets keep their extracted values,
and nets that the repair changes are estimated from placement with their
capacitance raised to 0.26 fF/um. The stage upsizes the driver of every
clock net whose sink slew at SS is over the TT limit scaled to SS, repairs
slew and capacitance at a 15% margin, then setup, then hold at a 5 ps
margin with both corners loaded. A 10 ps margin would have added 494 hold
buffers instead of 26. Only new and resized cells are placed. Every net
whose pins changed, moved or were resized loses its wires, as do the nets on
which the route stage's router left markers, and the block is routed
globally again for fresh guides; the detailed router keeps the wires that
stand (section 7 gives why incremental global routing did not serve). A
routing attempt fails when a net of two pins or more has no wires. The stage runs in four sessions, each a step
of make: repair and placement (``5_3_eco_placed.odb``), a first routing
pass, a second pass that routes again the nets of the first pass's
violations, and the figures after the repair. Each routing attempt is a
session of its own on the placed database. Where the router stops on a pin
without access point (DRT-1231), on a net the ECO did not touch, the pin is
recorded, and the next attempt destroys the wires of every net whose pins
span a 2 um window around that pin's cell before it routes (section 6).
With nothing repaired, the routed wires stand.

4. Result on the second routed build
=====================================

The table gives the stage's own report before and after, in ps
(``5_3_eco_before.txt`` and ``5_3_eco_after.txt``).

=========================================  =============  ==========
Figure                                     Before         After
=========================================  =============  ==========
Setup WNS at SS                            +14.1          +16.8
Hold WNS at FF                             -16.4          +4.0
Hold WNS at SS                             -3.9           +16.7
Slew, capacitance, fanout violators, SS    358            0
Worst clock pin slew at SS                 74.9           52.2
Worst clock pin slew at TT                 60.9           49.3
Routing violations                         0              185, then 0
=========================================  =============  ==========

The stage added 603 cells (550 slew buffers, 26 hold buffers and one setup
buffer), resized 92 and upsized one clock driver (a BUFx8 to a BUFx12f).
It routed 406 nets again. The router stopped on DRT-1231 at a flop that the
ECO had not touched, so every signal net was routed again. That pass left
185 violations (55 shorts and 82 V6 cut-spacing among them, 138 on the new
buffers' nets), which stayed at 185 from iteration 5 to 30. A fresh session
that destroyed the wires of the 159 nets in the report and routed them
again reached 0 violations in four iterations (470, 14, 8, 0), in about
10 minutes. The stage took 47 minutes on six threads, at a peak of 23.4 GB.

On a final database made from the first pass, the sign-off timing,
electrical and clock checks passed: setup +16.8 ps, hold +4.0 ps, clock pin slew 49.3 ps
at TT.

5. Result on the third routed build
===================================

On the routed database of the third routed build (commit b6d3546, the
cloned clock tree) the stage read before its repair:

.. code-block:: text

   before slow   setup  wns     10.3 tns       0.0
   before fast   hold   wns     -0.6 tns      -1.1
   before slow   slew, cap and fanout violators 49
   before slow   worst clock sink slew 61.3 ps at axi_wdata\[23\]_reg/CLK

It added 236 cells and destroyed the wires of 160 nets. The detailed router
then stopped at once on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_axi_wr.job_word\[20\]_reg/SE does not have access point
   eco: detailed route stopped (DRT-1231), every signal net is routed again

The reroute of every signal net stayed at 1,224 violations from about the
sixth iteration to the thirtieth (647 shorts, 312 end-of-line keep-outs,
140 cut spacing). The second pass destroyed the wires of 683 nets and
stopped on DRT-1231 at ``u_axi_wr.job_queue[126]_reg/SE``, so the stage
failed and left no database. A further run that kept a site of padding on
each new and resized cell stopped on the same pin as the first, and was
ended by hand, so the padding was not kept. Why that scan enable pin loses
its access points after the ECO, while the route stage reached it, was not
found. The final database of the third routed build was therefore made from
the route stage (``make gds ROUTED=build/fbc/5_route.odb``), and its hold
and slew misses stand in the pending list.

6. Retries on the third routed build
====================================

The stage was run twice more on the routed database of the third routed
build, first as the run eco_third_retry and then with the flow files of
commits 4c65a1e and ed36d7c. The repair was the same each time: 192 slew
buffers in 86 nets, 19 cells resized and 5 hold buffers (236 cells), 160
nets to route again.

With the retries inside one session (the router's pin named in the log,
the wires of that cell's nets destroyed, the router run again), the first
attempt stopped on DRT-1231 at ``u_axi_wr.job_word[20]_reg/SE`` at about
65% of the first iteration, the second at ``u_axi_wr.job_queue[126]_reg/SE``
at 90%, and the third routed through, but every failed attempt had left its
partial routing in the session. The iterations read 5,971, 3,313, 3,293,
3,256 and then 3,255 violations to the thirtieth (1,867 shorts, 780
end-of-line keep-outs, 302 cut spacing), clustered at x of about 8 um and
36 um, in the west column's channels, mostly on the new buffers' nets. The
second pass, started from the same session, was ended by hand: the first
session still held 23 GB while its child routed.

The stage now runs each routing attempt in a fresh session from the placed
database, so a failed attempt leaves nothing behind (section 3). With only
the stopped cell's own nets destroyed, the second attempt stopped at the
same pin again. With the wires of every net whose pins span a 2 um window
around the cell destroyed (265 nets), the attempt passed that pin and
stopped at ``u_axi_wr.job_queue[126]_reg/SE``, as the old second pass had,
with 2,481 violations at 90% of the first iteration. Neither flop nor any
cell within 1 um of it had moved or changed in the ECO's placement (only
the filler order differed), so the access seems lost to the wires that
other nets laid beside the pin in the full route. That trial was not run
further, since a larger build needed the memory; each further pin costs
one more attempt, up to eight.

7. Result on the fourth routed build
====================================

On the fourth routed build (Balalaika-FBC Fourth Route and Sign-off) the
stage read before its repair setup -25.0 ps at SS (reset paths from
``core_rst_n_sync_reg`` to AXI outputs), hold -4.3 ps at FF, 3 slew
violators and a worst clock sink slew of 65.1 ps at SS; the route stage's
slew repair on scaled capacitance had left 3 slew violators where the third
build left 49.

Its first run stopped in ``repair_timing -setup`` on GRT-0703 (no routing
segment at a pin) with incremental global routing active. Started after the
repair instead, with the changed nets marked by connecting a pin again, it
added 37 cells (8 slew buffers, 3 hold buffers, one buffer removed and 8
cells resized) and routed 91 nets. The first routing attempt stopped on
DRT-1231 at ``gen_engine[2].u_engine.u_slot_align.pending[239]_reg/SE``, and
the second, with 145 nets around that cell routed again, reached 0
violations. After the repair: setup +11.7 ps at SS, hold +4.2 ps at FF, no
slew, capacitance or fanout violator.

Sign-off then found the 38 new nets open: the incremental global route had
given them no guides, and the router reports no violation for a net that it
never routes. The stage now routes the whole block globally after the
repair, and each routing attempt fails when a net of two pins or more has
no wires; that count read 38 on this database and 0 on the route stage's.

8. Open points
==============

The figures after the repair are read from the first routing pass. The
clock slew threshold scales the TT limit by 1.23, the ratio measured at
free_buf_reg, while the worst pin after the ECO read 52.2 ps at SS and
49.3 ps at TT (1.06), so the threshold is conservative. The stage reports
routing violations that remain after the second pass but does not stop on
them, and the sign-off DRC and routing checks judge them.

9. Command
==========

.. code-block:: sh

   make eco
