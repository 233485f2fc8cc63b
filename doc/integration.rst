==================================
Balalaika-FBC Integration Notes
==================================

Balalaika-FBC is delivered as one hard macro, ``fbc``, with GDS, abstract LEF,
Liberty, netlist, SPEF and SDC. The GPU places eight copies, one per
render-output slice. Each copy connects to the blend unit of its slice on the
west edge, to the cache fabric on the east edge, to the register bus, clocks
and resets on the south edge, and to the test controller on the north edge.
The ports and their protocols are given in the Balalaika-FBC Interface.

1. Clocks and resets
====================

1.1 Clocks
----------

``core_clk`` clocks the pixel stream, the engines and the AXI master, and
``reg_clk`` the register port, at the periods of the Balalaika-FBC
Specification, section 8.1. The two clocks are asynchronous, and the block
synchronizes every crossing between them inside ``fbc_reg_port``, so the
integrator adds no synchronizer and no constraint between them beyond
declaring them asynchronous. Both clocks must run whenever either reset is
low or released, because every flop beyond the reset synchronizers is reset
synchronously.

1.2 Reset sequence
------------------

``core_rst_n`` resets the core, the pixel stream and the AXI interface
together. The same signal must reach the blend unit's stream logic and be the
ARESETn of the fabric port, because a core reset abandons every beat and
every outstanding AXI transfer. ``reg_rst_n`` resets the register port alone.
Both are asserted asynchronously and released through a two-flop
synchronizer in their own domain, so the two resets need no order between
them and no alignment to a clock edge. The reset inputs are constrained by a
maximum delay only. The power-up sequence is listed below.

====  =========================================================  ==========================
Step  Action                                                     Minimum
====  =========================================================  ==========================
1     Start ``core_clk`` and ``reg_clk``, resets low             Clocks stable
2     Hold ``core_rst_n`` low                                    4 ``core_clk`` cycles
3     Hold ``reg_rst_n`` low                                     4 ``reg_clk`` cycles
4     Release both, in any order                                 None
5     Program and enable (section 6.1)                           None
====  =========================================================  ==========================

The lengths are the minima of the Balalaika-FBC Interface, section 6.1, and
are derived in the Balalaika-FBC Specification, section 8.3. A register
request raised before ``reg_rst_n`` rises is not lost. It is performed after
the reset within the bounds of the Balalaika-FBC Interface, section 6.3. The
pixel source and the AXI fabric see ``pix_ready``, ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` low from the assertion of ``core_rst_n``
until two ``core_clk`` edges after its release. With the input buffer empty,
``pix_ready`` is high from the third rising edge of ``core_clk`` after
``core_rst_n`` rises.

2. Port timing
==============

2.1 Budgets
-----------

The port budgets below are the share of the clock period taken outside the
block, on the far side's register and wiring, with a ``BUFx4_ASAP7_75t_L``
driving each input and 5 fF loading each output. The constraints
(``fbc_func.sdc`` and ``fbc_shift.sdc``) reference every budget to the block
register whose clock arrival lies nearest the mean of its clock's tree
(section 2.2). Every minimum delay is 0.

=================================  ========  ============  =============  ==============
Ports                              Mode      Clock         Input (max)    Output (max)
=================================  ========  ============  =============  ==============
``pix_*``                          func      ``core_clk``  400 ps         400 ps
``axi_*``                          func      ``core_clk``  500 ps         500 ps
``reg_*``                          func      ``reg_clk``   2.0 ns         2.0 ns
``scan_in``, ``scan_out`` [14:0]   func      ``core_clk``  500 ps         500 ps
``scan_in``, ``scan_out`` [15]     func      ``reg_clk``   500 ps         500 ps
``scan_en``, ``scan_mode``         func      held at 0     not timed      n/a
Resets                             func      none          1.0 ns max     n/a
                                                           delay
Core ports, chains 0 to 14         shift     ``core_clk``  5.0 ns         5.0 ns
                                             (10 ns)
Register ports, chain 15           shift     ``reg_clk``   5.0 ns         5.0 ns
                                             (10 ns)
=================================  ========  ============  =============  ==============

In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis, so the test controller must hold both low in functional operation.
In the ``shift`` mode they count among the core ports, and ``scan_en`` is
timed against the 10 ns clocks with a 5 ns budget, together with its fan-out
to every scan flop and clock gate. The shift mode therefore also covers a
capture at the 10 ns period.

Every output except ``scan_out`` comes from a flop, and sign-off times each
input's path to its first flop or clock gate enable against the budget. The
valid, ready and acknowledge outputs pass through one AND gate with the
reset. On the pixel stream this leaves 1,000 - 400 - 30 = 570 ps for the pin
wire, the logic and the setup of the first flop or gate, of which the pixel
wires across the tile buffers (about 40 um on M6) take under 50 ps.

2.2 Port register latency
-------------------------

The budgets hold from register to register only if the far-side registers are
clocked at the block's clock latency. The blend unit's and the cache fabric's
port registers must therefore be balanced to the insertion delay of the
block's ``core_clk`` tree, measured from the ``core_clk`` pin. The last
measured figures are listed below. They come from the clock check (``make
check-clock``) on the final database of Release 1.4 (the build of commit
f4c2403), with extracted parasitics. Release 1.4 moved the latest sink by
4 to 8 ps against Release 1.3, and the far-side trees must be balanced
again to these figures.

======  ==================  ==========
Corner  Insertion (ps)      Skew (ps)
======  ==================  ==========
SS      320.2               53.6
TT      262.4               45.3
FF      235.6               51.2
======  ==================  ==========

The insertion delay is that of the latest sink, and the sinks spread over the
skew below it. The target of the Balalaika-FBC Specification, section 11
(350 ps) is met at every corner. A far-side register
that is clocked earlier or later than the block's reference register eats
into its side's budget by the difference, and across the corners that
difference moves by up to 320.2 - 235.6 = 84.6 ps unless the far side's
tree tracks the block's. The ``reg_clk`` tree is small and has not been
measured on its own, and its 2.0 ns budgets leave room for it.

3. AXI signals that are not ports
=================================

The block drives only the AXI4 signals listed in the Balalaika-FBC Interface,
section 1.3. The integrator ties the rest of the fabric port as follows.

=============  ==============================  ================================
Signal         Value                           Reason
=============  ==============================  ================================
AWBURST        2'b01 (INCR)                    Every burst is incrementing
AWID           0                               One ID, responses in order
BID            Ignored                         One ID
AWLOCK         0                               No exclusive access
AWCACHE        Chosen for the system cache     Framebuffer data, write only
AWPROT         Chosen for the system cache     Set by the GPU's security model
AWQOS          0                               No QoS inside the block
AWREGION       0                               One region
AR and R       ARVALID 0, RREADY 1             The block never reads
=============  ==============================  ================================

4. Power
========

The block has one supply pair at the nominal 0.7 V. Its pins are straps on M9
over the whole height of the block, as listed below. The parent grid connects
to them from above, and the block uses nothing above M9. Signals stay on M1 to
M7, and the block's own grid uses M1, M2, M5, M6, M8 and M9.

=====  =====  ======  ==========  ================================  ================
Pin    Layer  Straps  Width (um)  Centres x (um)                    y (um)
=====  =====  ======  ==========  ================================  ================
VDD    M9     8       1.6         17.04 to 168.24, every 21.6       3.23 to 268.66
VSS    M9     8       1.6         6.24 to 157.44, every 21.6        3.23 to 268.66
=====  =====  ======  ==========  ================================  ================

The block's grid is sized for a static drop of at most 3% per rail (21 mV)
from the M9 pins to any cell, at 100 mW in all (Balalaika-FBC Specification,
section 10). The parent's drop to the M9 pins adds to the block's, so the
parent grid must keep its own share within the chip's budget, with the
block's 3% assumed. The sign-off run of Release 1.3 measured 1.81%.
For the parent's analysis the block draws the full-load power of the
Balalaika-FBC Power Run, standard cells and SRAMs together.

From Release 1.3 on, a clock gate at the root of ``core_clk`` stops the
whole core clock tree while the block is idle, that is with no beat offered,
no tile held, no AXI transfer queued or outstanding and no register access
under way. Only the trunk, the gate's copies, a free-running branch of 11
flops and the ``reg_clk`` domain then switch. The standard cells draw
0.63 mW at idle against 40.97 mW at full load (1.5%, at TT, on Release
1.4's build), where Release 1.2 drew 6.05 mW. The SRAMs' own idle figure is an
estimate from their typical-only views.

The gate needs no action from the parent. A beat on the pixel stream, a
register access that changes ENABLE or reads a counter, and a core reset
each open it at the edge that takes them, and the block then behaves
exactly as if its clock had never stopped, so the ports show no extra
latency. The block closes the gate by itself once every unit has settled.
Both clocks must keep running while the block is idle, because the free
branch watches for the wake. In ``shift`` the test enable opens the gate. The load that the parent's clock driver sees does not
change with the gate, because the copies stand behind the block's own pin
buffer and trunk.

5. Eight copies
===============

5.1 Outline
-----------

The outline below is that of the placed database. The origin is the lower
left corner of the die, and the block is designed for orientation R0, with
the pixel stream on the west edge and the AXI port on the east edge.

=======================  ======================================
Item                     Value
=======================  ======================================
Die                      181.224 x 271.89 um (49,273 um2)
Core                     Die less 3.24 um on every side
Routing layers           M1 to M7 for signals, M9 for supplies
Obstructions             Every layer that the block occupies
=======================  ======================================

The parent routes over the block only above M9, and connects to it only at
the pins of section 5.2 and the straps of section 4. Every edge carries
pins, so copies placed next to each other need a channel on each facing edge
for the parent's wires to those pins.

5.2 Pins
--------

The signal pins as placed are listed below by edge. Every pin is a rectangle
at the die edge, and the pins of each edge lie every fourth routing track
(0.256 um on M6 and M7, 0.192 um on M5). The positions are the pins' centres
along their edge.

==========================  =====  =====  ====  ====================  ===================
Ports                       Edge   Layer  Pins  Position (um)         Order
==========================  =====  =====  ====  ====================  ===================
Pixel handshakes            West   M6     2     y 100.816, 101.072    Note 1
``pix_data``                West   M6     256   y 101.328 to 166.608  Bit 0 north
``pix_tile``                West   M6     18    y 166.864 to 171.216  Bit 0 north
AXI handshakes              East   M6     7     y 92.112 to 93.648    Note 2
``axi_awaddr``              East   M6     40    y 93.904 to 103.888   Bit 0 north
``axi_awlen``               East   M6     8     y 104.144 to 105.936  Bit 0 north
``axi_awsize``              East   M6     3     y 106.192 to 106.704  Bit 0 north
``axi_bresp``               East   M6     2     y 106.960 to 107.216  Bit 0 north
``axi_wdata``               East   M6     256   y 107.472 to 172.752  Bit 0 north
``axi_wstrb``               East   M6     32    y 173.008 to 180.944  Bit 0 north
Clocks and resets           South  M7     4     x 70.864 to 71.632    Note 3
Register handshakes         South  M7     3     x 71.888 to 72.400    Note 4
``reg_addr``                South  M7     8     x 72.656 to 74.448    Bit 0 east
``reg_rdata``               South  M7     32    x 74.704 to 82.640    Bit 0 east
``reg_wdata``               South  M7     32    x 82.896 to 90.832    Bit 0 east
Test controls               North  M5     2     x 81.180, 81.372      Note 5
``scan_in``                 North  M5     16    x 81.564 to 84.444    Bit 0 east
``scan_out``                North  M5     16    x 84.636 to 87.516    Bit 0 east
==========================  =====  =====  ====  ====================  ===================

The single pins lie in the following order, upwards on the west and east
edges and eastwards on the south and north edges:

1. ``pix_ready``, ``pix_valid``;
2. ``axi_awready``, ``axi_awvalid``, ``axi_bready``, ``axi_bvalid``,
   ``axi_wlast``, ``axi_wready``, ``axi_wvalid``;
3. ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``;
4. ``reg_ack``, ``reg_req``, ``reg_write``;
5. ``scan_en``, ``scan_mode``.

The edges carry 276 pins (west), 348 (east), 79 (south) and 34 (north).

The abstract LEF is the reference for the exact pin shapes. The pins leave
wide gaps on every edge, so the parent's feedthroughs, where needed, pass
over the block above M9 or around it.

5.3 Sharing
-----------

The copies share nothing inside the GPU but their inputs. The table below
lists what each copy has of its own and what may be shared.

==================  ==============================================================
Item                Sharing
==================  ==============================================================
``core_clk``        One GPU clock. Each copy has its own tree inside.
``reg_clk``         One register-bus clock for all copies.
``core_rst_n``      Shared, or one per slice with its blend unit and fabric port.
``reg_rst_n``       Shared.
Register port       One per copy, decoded by the register bus. Each copy has its
                    own ENABLE, bases, STATUS and counters.
Pixel stream        One per copy, from its slice's blend unit.
AXI port            One master port per copy into the cache fabric.
Scan                Sixteen chains per copy (section 8).
==================  ==============================================================

5.4 Tiles of a copy
-------------------

A tile waits while a tile on the same busy table index is still in the copy
(Balalaika-FBC Interface, section 5.2). From Release 1.2 the index mixes every
address bit, and the tiles sent to one copy keep full rate, at three engines,
at every power-of-two stride from 1 to 4,096 (slice = tile[2:0], for one). The
rule of Release 1.1, which asked for slices chosen by address bits above bit 5
or a slice-local tile number, no longer applies.

Some strides still lose rate. The share of tiles that meet a held index,
with 16 tiles held, is 0 at 34 of the strides from 1 to 60 and at most
42.7% (stride 49), and over 50% at the strides from 61 to 256 listed below
(Balalaika-FBC Specification, section 7.4).

  61, 65, 80, 83, 89, 102, 104, 107, 110, 122, 130, 141, 150, 153, 163,
  165, 166, 171, 183, 187, 191, 202, 205, 208, 211, 214, 226, 227, 229,
  244, 252

At three engines the testbench measures 8.717 cycles a tile at stride 49 and
full rate at strides 2, 8, 63 and 64. A GPU that sends one of the listed
strides to a copy should choose another slice mapping for it.

6. Software sequence
====================

6.1 Start
---------

After reset, software writes PAYLOAD_BASE_LO, PAYLOAD_BASE_HI,
HEADER_BASE_LO and HEADER_BASE_HI while ENABLE is 0, then writes
CTRL.ENABLE = 1. The block accepts tiles from then on. The order of the four
base writes is free, and every base write must be acknowledged before the
write of CTRL.

6.2 End of frame and new bases
------------------------------

Bases are changed only while ENABLE is 0:

1. Wait until the blend unit has sent the frame's last tile to the copy.
2. Write CTRL = 0.
3. Read STATUS until IDLE is 1, with the first read starting at least four
   ``reg_clk`` cycles after the acknowledge of the write of CTRL. Every tile
   of the frame, payload and header, has then had its B response.
4. Read ERROR_COUNT. A count above its value at the start of the frame means
   that part of the frame was not written, and the block does not retry.
5. Write the four base registers for the next frame.
6. Write CTRL.ENABLE = 1.

Enabling again before IDLE is safe (Balalaika-FBC Interface, section 5.2),
but only IDLE tells software that the old frame is complete. Beats of the
next frame that the block has already taken while disabled are written with
the new bases.

6.3 After a core reset
----------------------

A core reset alone loses every tile in the copy and clears its counters. If
ENABLE is 1, the copy resumes with the bases in its registers (Balalaika-FBC
Interface, section 6.2). To move to new bases after a core reset, software
follows steps 2 to 6 of section 6.2.

6.4 Counters
------------

PASS_COUNT and RAW_COUNT wrap, so software takes them as differences between
two reads. The difference of PASS_COUNT divided by the tiles sent is the mean
pass count, and that of RAW_COUNT the number of tiles that lost precision to
the raw code.

7. Hand-off views
=================

The views are built by ``make handoff`` from the final database and its GDS,
which the target brings up to date first, and are written to
``build/handoff/``. The target stops when a view cannot be written or copied.
The views are listed below.

==================  ===========================================================
File                Content
==================  ===========================================================
``fbc.gds``         Layout of ``fbc``, with the standard cells merged from the
                    kit's layout
``fbc.lef``         Abstract with the outline, the pins and obstructions over
                    the layers that the block occupies
``fbc_slow.lib``    Timing model of ``fbc`` at the SS sign-off corner
``fbc_fast.lib``    Timing model of ``fbc`` at the FF sign-off corner
``fbc.v``           Netlist of the final database, without fill, decap and tap
                    cells
``fbc.spef``        Parasitics of the routed block
``fbc_*.sdc``       Constraints of the ``func`` and ``shift`` modes and the
                    part common to both
==================  ===========================================================

The kit has one set of extraction rules, so one SPEF serves both corners.
The kit has no layout of the fake RAMs either, so the GDS holds the SRAM
macros as empty cells.

8. Scan and test mode
=====================

The block has sixteen scan chains of muxed scan flops. Each chain takes its
flops in placement order and is stitched again by leaf clock net after the
clock tree. Every flop is scanned except the four of the two reset
synchronizers. The chains as traced by the shift check (``make check-
shift``) on the final database of Release 1.3 are listed below. Every scan
flop (``SDFHx1_ASAP7_75t_L``) passes its data on from its inverting output,
so a chain of odd length (parity 1) presents its input inverted at
``scan_out``.

=======  ============  =======  ======  ====================================
Chain    Clock         Flops    Parity  Ports
=======  ============  =======  ======  ====================================
0 to 2   ``core_clk``  1,148    0       ``scan_in[n]``, ``scan_out[n]``
3        ``core_clk``  1,149    1       ``scan_in[3]``, ``scan_out[3]``
4 to 6   ``core_clk``  1,148    0       ``scan_in[n]``, ``scan_out[n]``
7        ``core_clk``  1,149    1       ``scan_in[7]``, ``scan_out[7]``
8 to 10  ``core_clk``  1,148    0       ``scan_in[n]``, ``scan_out[n]``
11       ``core_clk``  1,149    1       ``scan_in[11]``, ``scan_out[11]``
12, 13   ``core_clk``  1,148    0       ``scan_in[n]``, ``scan_out[n]``
14       ``core_clk``  1,149    1       ``scan_in[14]``, ``scan_out[14]``
15       ``reg_clk``   157      1       ``scan_in[15]``, ``scan_out[15]``
=======  ============  =======  ======  ====================================

Each chain keeps to one clock, so no chain needs a lock-up latch. The test
mode settings are listed below.

=========================  ===============================================
Item                       Setting
=========================  ===============================================
``scan_en``                1 to shift, 0 to capture; 0 in functional use
``scan_mode``              1 in test, 0 in functional use (not read by the
                           logic)
``core_clk``, ``reg_clk``  10 ns or slower in shift and capture
Both resets                High (inactive) during shift
Clock gates                Opened by ``scan_en`` through their test enable
Functional inputs          Any value, timed at 5 ns in the ``shift`` mode
=========================  ===============================================

A core chain takes 1,149 cycles, 11.5 us at 10 ns, to shift. The shift check
traces the chains in the netlist and shifts a pattern through each of them.
The chain order and lengths change with every placement, so the test program
takes them from the hand-off netlist.

9. Estimates
============

The SRAM macros' Liberty is typical only and the kit has no layout of them.
Every figure that passes through them is therefore an estimate:

* the Liberty model's arcs and checks at the SRAM boundaries and the hold
  margins at FF on the SRAM inputs;
* the SRAM share of the power (a fixed 5 mW for each 64x256 macro and 2 mW
  for the 256x32, added to the Liberty figure) and with it the IR drop;
* the block's area and timing wherever a real SRAM differs in size, pins or
  delay.

The clock insertion delay of section 2.2 is that of Release 1.3.
The power and IR figures of section 4 are at the typical corner only.
