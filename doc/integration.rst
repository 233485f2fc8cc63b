==================================
Balalaika-FBC Integration Notes
==================================

Balalaika-FBC is delivered as one hard macro, ``fbc``, with GDS, abstract LEF,
Liberty, netlist, SPEF and SDC. The GPU places eight copies, one per
render-output slice. Each copy connects to the blend unit of its slice on the
west edge, to the cache fabric on the east edge, and to the register bus,
clocks and resets on the south edge. The ports and their protocols are given
in the Balalaika-FBC Interface.

1. Clocks and resets
====================

``core_clk`` clocks the pixel stream, the engines and the AXI master, and
``reg_clk`` the register port, at the periods of the Balalaika-FBC
Specification, section 8.1. The two clocks are asynchronous, and the block
synchronizes every crossing between them inside ``fbc_reg_port``, so the
integrator adds no synchronizer and no constraint between them beyond
declaring them asynchronous.

``core_rst_n`` resets the core, the pixel stream and the AXI interface
together. The same signal must reach the blend unit's stream logic and be the
ARESETn of the fabric port, because a core reset abandons every beat and
every outstanding AXI transfer. ``reg_rst_n`` resets the register port alone.
Each reset must stay low for the minimum of the Balalaika-FBC Interface,
section 6.1, with its own clock running, because the block's flops are reset
synchronously and need clock edges. At power-up both clocks must therefore
run before either reset is released. Beyond that the two resets need no order
between them and no alignment to a clock edge, because each is released
through a synchronizer inside the block. The reset inputs are constrained by a
maximum delay only.

The test ports are driven as given in the Balalaika-FBC Interface,
section 1.5.

2. Port timing
==============

2.1 Budgets
-----------

The port budgets below are the share of the clock period taken outside the
block, on the far side's register and wiring. They hold in the ``func`` mode,
with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF loading each output.

=================  ============  ====================  ====================
Interface          Clock         Input delay (max)     Output delay (max)
=================  ============  ====================  ====================
``pix_*``          ``core_clk``  400 ps                400 ps
``axi_*``          ``core_clk``  500 ps                500 ps
``reg_*``          ``reg_clk``   2.0 ns                2.0 ns
Resets, others     ``core_clk``  500 ps                500 ps
All (``shift``)    10 ns clocks  5.0 ns                5.0 ns
=================  ============  ====================  ====================

Inside the block every input goes to a flop, or a clock gate enable, through
at most one level of logic, and every output except ``scan_out`` comes from a
flop. The valid, ready and acknowledge outputs pass through one AND gate with
the reset. On the pixel stream this leaves 1,000 - 400 - 30 = 570 ps for the
pin wire, the one gate and the setup of the input register, of which the
pixel wires across the tile buffers (about 40 um on M6) take under 50 ps.

2.2 Port register latency
-------------------------

The budgets hold from register to register only if the far-side registers are
clocked at the block's clock latency. The blend unit's and the cache fabric's
port registers must therefore be balanced to the insertion delay of the
block's clock tree, whose limit is given in the Balalaika-FBC Specification,
section 11, and whose value for the final layout is reported by the
clock-skew script. A far-side register that is clocked earlier or later than
that eats into its side's budget by the difference.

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

The power pins are straps of VDD and VSS on M9 over the whole block. The
parent grid connects to them from above, and the block uses nothing above M9.
Signals stay on M1 to M7, and the block's own grid uses M1, M2, M5, M6, M8
and M9. The block's share of the static IR drop and the SRAM power assumed for
it are given in the Balalaika-FBC Specification, section 10. The parent's
drop to the M9 pins adds to the block's, so the parent grid must keep its own
share within the chip's budget. For the parent's analysis the block draws its
full-load power from sign-off.

5. Eight copies
===============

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
Scan                Sixteen chains per copy.
==================  ==============================================================

A tile waits while a tile with equal address bits [5:0] is still in the copy
(Balalaika-FBC Interface, section 5.2). The tiles sent to one copy must
therefore differ in those bits over any run of 64, or full rate is lost. A
copy that receives every eighth tile of a frame by its low address bits
(slice = tile[2:0]) would use only 8 entries, and at a B latency of 16 cycles
its ninth tile waits on the first. Either the slices are chosen by address bits above
bit 5, or each copy is given a slice-local tile number (tile >> 3) with bases
of its own. The memory image then follows that number.

6. Software sequence
====================

6.1 Start
---------

After reset, software writes PAYLOAD_BASE_LO, PAYLOAD_BASE_HI,
HEADER_BASE_LO and HEADER_BASE_HI, then writes CTRL.ENABLE = 1. The block
accepts tiles from then on.

6.2 End of frame and new bases
------------------------------

Bases are changed only while ENABLE is 0:

1. Wait until the blend unit has sent the frame's last tile to the copy.
2. Write CTRL = 0.
3. Read STATUS until IDLE is 1. Every tile of the frame, payload and header,
   has then had its B response.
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
macros as empty cells. Their Liberty is typical only, so every figure that
passes through them is an estimate. That covers the Liberty model's arcs and
checks at the SRAM boundaries, the hold margins at FF on the SRAM inputs, the
SRAM share of the power and the IR drop, and the block's area and timing
wherever a real SRAM differs in size, pins or delay.
