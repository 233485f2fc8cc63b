========================
Balalaika-FBC Interface
========================

Balalaika-FBC (top module ``fbc``) takes 8x8 RGBA8 tiles from the blend unit
on a 256-bit pixel stream, compresses each tile into a 1,024-bit slot and
writes the result to the system cache through an AXI4 write master. Software
controls it through a request/acknowledge register port on its own clock. The
encoding and the internal design are given in the Balalaika-FBC
Specification. Release 1.3 stops the core clock inside the block while it is
idle, and every port behaves exactly as in Release 1.2, cycle for cycle, so
nothing in this document changes with it.

1. Ports
========

Every port of ``fbc`` is listed below, in the order of the module header.
Direction is seen from the block. Every output except ``scan_out`` is driven
from a flip-flop. The valid, ready and acknowledge outputs (``pix_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``reg_ack``) pass through one
AND gate with the reset of their domain (section 6.1).

1.1 Clocks and resets
---------------------

The two clocks are asynchronous to each other, with the periods of the
Balalaika-FBC Specification, section 8.1. Both resets are active low, may be
asserted asynchronously and are released inside the block through a two-flop
synchronizer in their own domain.

==============  ===  =====  ================================================
Port            Dir  Width  Function
==============  ===  =====  ================================================
``core_clk``    in   1      Core clock, pixel stream and AXI
``core_rst_n``  in   1      Core reset, also ARESETn and the stream's reset
``reg_clk``     in   1      Register port clock
``reg_rst_n``   in   1      Register port reset
==============  ===  =====  ================================================

1.2 Pixel stream
----------------

The pixel stream is synchronous to ``core_clk``.

=============  ===  =====  ================================================
Port           Dir  Width  Function
=============  ===  =====  ================================================
``pix_valid``  in   1      Beat offered
``pix_ready``  out  1      Beat can be taken
``pix_data``   in   256    One row of eight pixels
``pix_tile``   in   18     Tile address (section 2.1)
=============  ===  =====  ================================================

1.3 AXI write master
--------------------

The AXI ports are synchronous to ``core_clk``. The block uses the AW, W and B
channels of AXI4 only.

===============  ===  =====  ==============================================
Port             Dir  Width  Function
===============  ===  =====  ==============================================
``axi_awvalid``  out  1      AWVALID
``axi_awready``  in   1      AWREADY
``axi_awaddr``   out  40     AWADDR (byte address)
``axi_awlen``    out  8      AWLEN (beats minus one)
``axi_awsize``   out  3      AWSIZE (5 for payload, 2 for header)
``axi_wvalid``   out  1      WVALID
``axi_wready``   in   1      WREADY
``axi_wdata``    out  256    WDATA
``axi_wstrb``    out  32     WSTRB
``axi_wlast``    out  1      WLAST
``axi_bvalid``   in   1      BVALID
``axi_bready``   out  1      BREADY
``axi_bresp``    in   2      BRESP
===============  ===  =====  ==============================================

The remaining AXI signals are constant and are not ports. The integrator ties
them as given in the Balalaika-FBC Integration Notes, section 3.

1.4 Register port
-----------------

The register port is synchronous to ``reg_clk``.

==============  ===  =====  ===============================================
Port            Dir  Width  Function
==============  ===  =====  ===============================================
``reg_req``     in   1      Request
``reg_ack``     out  1      Acknowledge
``reg_write``   in   1      1 for a write, 0 for a read
``reg_addr``    in   8      Byte address, bits [1:0] ignored
``reg_wdata``   in   32     Write data
``reg_rdata``   out  32     Read data
==============  ===  =====  ===============================================

1.5 Test
--------

The scan ports are used in test only. In functional operation ``scan_en`` and
``scan_mode`` must be 0, and ``scan_in`` is ignored. ``scan_mode`` is not read
by the logic. The chains and the test settings are given in the Balalaika-FBC
Integration Notes, section 8.

==============  ===  =====  ===============================================
Port            Dir  Width  Function
==============  ===  =====  ===============================================
``scan_en``     in   1      Scan enable, also the test enable of every clock gate
``scan_mode``   in   1      Scan mode
``scan_in``     in   16     Chain inputs
``scan_out``    out  16     Chain outputs (0 before scan insertion)
==============  ===  =====  ===============================================

2. Pixel stream
===============

2.1 Beats and tiles
-------------------

A beat is transferred at a rising edge of ``core_clk`` at which ``pix_valid``
and ``pix_ready`` are both high. Once ``pix_valid`` is high it must stay high,
with ``pix_data`` and ``pix_tile`` unchanged, until the beat is transferred.
``pix_ready`` may be high or low independently of ``pix_valid``.

A tile is eight consecutive beats, row 0 first. The block counts beats, so the
first beat after a core reset is row 0 of a tile, and every eighth beat after
it starts a new tile. ``pix_tile`` must be the same for the eight beats of a
tile. The block marks the busy table (section 5.2) with the index of the
first beat's ``pix_tile`` and takes the memory address, the header and the
busy table's release from the last beat's. The index depends on every
address bit, so a tile whose beats differ in any bit of ``pix_tile`` can
leave a busy entry set until the next core reset, and every later tile with
that index then waits. In Release 1.1 only a difference in bits [5:0] did.

Pixel ``c`` (0 to 7, left to right) of a row occupies ``pix_data[32c+31:32c]``
with its channels laid out as follows.

=======  ============================  ==========
Channel  Bits                          Range
=======  ============================  ==========
R        ``pix_data[32c+7:32c]``       0 to 255
G        ``pix_data[32c+15:32c+8]``    0 to 255
B        ``pix_data[32c+23:32c+16]``   0 to 255
A        ``pix_data[32c+31:32c+24]``   0 to 255
=======  ============================  ==========

2.2 Acceptance
--------------

Beats enter a three-beat input buffer. A tile is accepted when its first beat
leaves that buffer and is written to a tile buffer. The tile's address is then
marked busy (section 5.2) and the tile will be stored. A tile waits in the
input buffer, and ``pix_ready`` falls once the buffer is full, while any of the
following holds.

* ENABLE is 0, or ENABLE has risen but the block is not yet idle (section 4.3).
* No engine has a free tile place (eight per engine).
* The busy table holds the index of the tile's address (section 5.2).

Because of the buffer, up to three beats can be transferred while no tile is
being accepted, for example after ENABLE has fallen. These beats are kept and
belong to the next tile that is accepted. A tile that was begun (its first
beat written to a tile buffer) is always received whole, whatever ENABLE does
meanwhile. With ENABLE set and free places, ``pix_ready`` stays high and the
block takes one beat in every cycle unless the busy table holds a tile's index.

3. AXI write master
===================

3.1 Memory image
----------------

Each stored tile produces one payload burst and one header write. The
addresses wrap modulo 2^40. The tile's length ``L`` (256 to 1,024 bits) and
step ``q`` (0 to 5) are defined in the Balalaika-FBC Specification, section 4.

=================  ===========================  ==========================
Field              Payload burst                Header write
=================  ===========================  ==========================
AWADDR             PAYLOAD_BASE + 128 x tile    HEADER_BASE + 4 x tile
AWLEN              ceil(L / 256) - 1 (0 to 3)   0
AWSIZE             5 (32 bytes)                 2 (4 bytes)
AWBURST (tied)     INCR                         INCR
WSTRB              all ones                     ``4'hF << (4 x AWADDR[4:2])``
WDATA              beat k = payload word k      header word in all 8 lanes
=================  ===========================  ==========================

Byte ``j`` of a beat is ``WDATA[8j+7:8j]``. A payload burst lies inside the
tile's 128-byte area, so it never crosses a 4 KB boundary. Only
``ceil(L / 256)`` words (32 to 128 bytes) are written, and the rest of the
tile's area keeps its earlier contents. The last payload word carries zeros
past bit ``L - 1`` of the tile. The header word is 32 bits.

=========  ======  =====================================================
Bits       Field   Content
=========  ======  =====================================================
[10:0]     length  ``L``, coded length in bits (1,024 for a raw tile)
[13:11]    q       Final step 0 to 4, or 5 for a raw tile
[31:14]    tile    Tile address ``pix_tile``
=========  ======  =====================================================

3.2 Transfer rules
------------------

The block follows AXI4 with one ID. W beats are sent in the order of their
bursts' AW transfers, and ``axi_wlast`` is high on the last beat of each
burst. The AW transfer of a burst may come before, with or after its first W
beat. Once ``axi_awvalid`` or ``axi_wvalid`` is high, it stays high with its
payload unchanged until the transfer. Up to 32 bursts can await their B
response, and no further AW is issued while 32 await. ``axi_bready`` rises
with ``axi_awvalid`` when no other burst awaits its response and falls one
cycle after the last awaited response is taken. A slave offers a response only
for a burst whose AW and last W it has taken (AXI4). At most one response is
taken in a cycle, and responses are matched to the bursts in the order of
their AW transfers.

BRESP values OKAY (0) and EXOKAY (1) are success, and SLVERR (2) and DECERR (3)
are errors, which the block tells apart by ``axi_bresp[1]`` alone. The order
of the writes and the outcome of an error are given in section 5.2.

4. Register port
================

4.1 Handshake
-------------

Accesses use a four-phase handshake on ``reg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds them until ``reg_ack`` is high. The block
   samples them at the first rising edge of ``reg_clk`` at which ``reg_req``
   is high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. A new request can start once ``reg_ack`` is
   low, and must not start before.

The block raises ``reg_ack`` within the bounds below, counted in ``reg_clk``
cycles from the first rising edge at which ``reg_req`` is high, with both
clocks running. ``reg_ack`` falls within 3 cycles of ``reg_req`` falling.

====================================  ===========
Access                                Bound
====================================  ===========
CTRL, STATUS, bases, unmapped         4 cycles
PASS_COUNT, RAW_COUNT, ERROR_COUNT    12 cycles
====================================  ===========

A counter read takes a snapshot of its counter in the core through a
request/acknowledge crossing and returns it. The value includes every event
before the ``reg_clk`` edge that samples the request and none after
``reg_ack`` rises. An event between them may or may not be included.

4.2 Register map
----------------

The registers are 32 bits wide and word addressed by ``reg_addr[7:2]``.
Unused bits read 0 and ignore writes. An address not listed reads 0, ignores
writes and is acknowledged like a local register.

======  ===================  ======  ===========  ============================
Offset  Name                 Access  Reset        Fields
======  ===================  ======  ===========  ============================
0x00    CTRL                 RW      0            [0] ENABLE
0x04    STATUS               RO      section 4.3  [0] IDLE
0x08    PAYLOAD_BASE_LO      RW      0            [31:7] PAYLOAD_BASE[31:7]
0x0C    PAYLOAD_BASE_HI      RW      0            [7:0] PAYLOAD_BASE[39:32]
0x10    HEADER_BASE_LO       RW      0            [31:2] HEADER_BASE[31:2]
0x14    HEADER_BASE_HI       RW      0            [7:0] HEADER_BASE[39:32]
0x18    PASS_COUNT           RO      0            [31:0] passes begun, wraps
0x1C    RAW_COUNT            RO      0            [31:0] tiles stored raw, wraps
0x20    ERROR_COUNT          RO      0            [15:0] AXI error responses,
                                                  saturates at 0xFFFF
======  ===================  ======  ===========  ============================

PAYLOAD_BASE[6:0] and HEADER_BASE[1:0] are always zero. PASS_COUNT adds one
for every pass begun, the raw store included, so a tile stored at step q adds
q + 1 and a raw tile adds 6. RAW_COUNT adds one for each raw tile. The three
counters are in the core domain and are cleared only by the core reset.

4.3 Enable, bases and IDLE
--------------------------

ENABLE crosses to the core as a level. When the core sees it rise, it copies
both bases from the registers into a pending set. The pending set becomes the
active set, and tiles are accepted, once the core is idle, that is when every
earlier tile's header response has been taken. Every tile is written with the
active set that stood when it was accepted.

When the core sees ENABLE fall, it accepts no further tile and writes every
tile it holds, payloads and headers, with the active bases.

STATUS.IDLE is 1 when the core holds no accepted tile and no outstanding AXI
transfer. Beats waiting in the input buffer do not count. IDLE is also 1 while
the core is in reset. It crosses to ``reg_clk`` through a two-flop
synchronizer and lags the core by up to three ``reg_clk`` cycles, so in the
first three cycles after ``reg_rst_n`` rises it can read 0. An IDLE of 1 is
final, that is no tile will be accepted until ENABLE rises again, when the read
request starts at least four ``reg_clk`` cycles after the acknowledge of the
write that cleared ENABLE.

The bases must be stable whenever the core can capture them. A base write
while ENABLE is 1 is therefore allowed only outside a core reset and the 4
``reg_clk`` cycles after ``core_rst_n`` rises, because with ENABLE at 1 the
core captures the bases at the rise of ENABLE that follows its reset.

5. Ordering and contention
==========================

5.1 Internal resources
----------------------

Requests that meet on one memory or arbiter inside the block are resolved as
follows. None of them changes the memory image.

+----------------------------------------+----------------------------------------------+
| Requests                               | Outcome                                      |
+========================================+==============================================+
| Tile writer and engine on the engine's | The write takes the port, announced a cycle  |
| tile buffer in one cycle               | ahead, and the engine reads in a later       |
|                                        | cycle. They never address one tile place,    |
|                                        | because the engine reads only complete tiles |
|                                        | and the writer writes only places freed at   |
|                                        | commit.                                      |
+----------------------------------------+----------------------------------------------+
| Engines and the AXI reader on one slot | One access a cycle, round robin over the     |
| buffer                                 | engines with the AXI reader last in the      |
|                                        | ring. Each engine's words keep their order.  |
|                                        | A slot is written only before its commit and |
|                                        | read only after it, so reads and writes      |
|                                        | never meet on one slot.                      |
+----------------------------------------+----------------------------------------------+
| Engines requesting a slot              | At most one grant a cycle, round robin. The  |
|                                        | tile takes a slot in the buffer with more    |
|                                        | free slots (ties: buffer 0).                 |
+----------------------------------------+----------------------------------------------+
| Engines committing in one cycle        | Order in the commit queue is free.           |
+----------------------------------------+----------------------------------------------+
| Counter event and counter read         | Section 4.1.                                 |
+----------------------------------------+----------------------------------------------+

5.2 Tiles and memory
--------------------

Each tile in the block holds one entry of a 64-entry busy table, from its
acceptance until the response of its header write is taken. The entry of a
tile address ``tile[17:0]`` is its index::

    index = (tile[5:0] + 3 x (tile[11:6] + tile[17:12])) mod 64

Release 1.1 used ``tile[5:0]`` as the index. The outcome of requests that
meet on one memory address, on one index, or on the base registers, is
given below.

+----------------------------------------+----------------------------------------------+
| Case                                   | Outcome                                      |
+========================================+==============================================+
| Header and payload of one tile         | The header AW is issued only after the B     |
|                                        | response of the payload burst has been       |
|                                        | taken.                                       |
+----------------------------------------+----------------------------------------------+
| Writes of different tiles              | Payloads and headers of different tiles can  |
|                                        | be issued in any order.                      |
+----------------------------------------+----------------------------------------------+
| Equal tile addresses                   | A tile whose index equals that of a tile     |
|                                        | accepted earlier whose header response has   |
|                                        | not been taken waits in the input buffer     |
|                                        | until that response is taken. Equal          |
|                                        | addresses have equal indexes, so every write |
|                                        | of the later tile follows every response of  |
|                                        | the earlier one, and memory ends with the    |
|                                        | later tile's header and its ceil(L / 256)    |
|                                        | payload words. Payload words past those keep |
|                                        | the earlier contents. At most 64 tiles are   |
|                                        | in the block.                                |
+----------------------------------------+----------------------------------------------+
| Different tile addresses on one index  | The later tile waits as for equal addresses, |
|                                        | so its writes follow every response of the   |
|                                        | earlier one. This costs time only. The       |
|                                        | strides that lose rate are given in the      |
|                                        | integration notes, section 5.4.              |
+----------------------------------------+----------------------------------------------+
| AXI error response                     | Each adds one to ERROR_COUNT, which stops at |
|                                        | 0xFFFF. No write is retried. A payload with  |
|                                        | an error is still followed by its header     |
|                                        | write, and a header with an error still      |
|                                        | completes its tile and releases its address  |
|                                        | from the busy table.                         |
+----------------------------------------+----------------------------------------------+
| Areas of different tiles overlap in    | Order free. The bytes written by both hold   |
| memory (bases so chosen, or addresses  | either tile's data. Software keeps the       |
| wrapped modulo 2^40)                   | payload area (128 x 2^18 bytes from          |
|                                        | PAYLOAD_BASE) and the header area (4 x 2^18  |
|                                        | bytes from HEADER_BASE) apart.               |
+----------------------------------------+----------------------------------------------+
| Writes of different copies to one      | No order between copies. The GPU gives each  |
| address                                | copy its own areas.                          |
+----------------------------------------+----------------------------------------------+
| Base write while ENABLE is 1           | Kept and read back at once, used only from   |
|                                        | the next rise of ENABLE (section 4.3).       |
+----------------------------------------+----------------------------------------------+
| ENABLE rises before the block is idle  | Bases are captured at the rise. Tiles held   |
|                                        | are written with the old bases. No tile is   |
|                                        | accepted until the block is idle, and then   |
|                                        | the new bases apply.                         |
+----------------------------------------+----------------------------------------------+
| Tile transferred while the core sees   | Whether it belongs to the old or the new     |
| ENABLE change                          | enable period is free (a window of three     |
|                                        | core_clk cycles). The core takes the change  |
|                                        | at the third or fourth rising edge of        |
|                                        | core_clk after the reg_clk edge at which     |
|                                        | reg_ack rises for the write of CTRL.         |
+----------------------------------------+----------------------------------------------+

5.3 Register port
-----------------

The outcome of register accesses that meet the block's own use of a register
is given below.

+----------------------------------------+----------------------------------------------+
| Case                                   | Outcome                                      |
+========================================+==============================================+
| Write to STATUS, a counter or an       | Ignored, acknowledged within the bound of a  |
| unmapped address                       | local register (section 4.1).                |
+----------------------------------------+----------------------------------------------+
| CTRL.ENABLE written with the value it  | No effect. Writing 1 while ENABLE is 1 does  |
| has                                    | not capture the bases again.                 |
+----------------------------------------+----------------------------------------------+
| CTRL written 0 and then 1              | ENABLE stays 0 for at least one reg_clk      |
|                                        | cycle, which the core always sees, so the    |
|                                        | core sees a fall and then a rise. The bases  |
|                                        | are captured at the rise (section 4.3).      |
+----------------------------------------+----------------------------------------------+
| Base write while ENABLE is 1           | Section 5.2.                                 |
+----------------------------------------+----------------------------------------------+
| Counter read while the counter counts  | The value is the count at the snapshot, with |
|                                        | events in the crossing window included or    |
|                                        | not (section 4.1). Two reads of one counter  |
|                                        | never return a smaller value unless it       |
|                                        | wrapped, or a core reset came between them.  |
+----------------------------------------+----------------------------------------------+
| Counter read after a register reset    | Starts only once the core has dropped the    |
| cut short an earlier counter read      | earlier acknowledge, within the bound of     |
|                                        | section 6.3.                                 |
+----------------------------------------+----------------------------------------------+
| STATUS read while IDLE changes         | Old or new value, with the lag of section    |
|                                        | 4.3.                                         |
+----------------------------------------+----------------------------------------------+

6. Resets
=========

6.1 Minimum lengths
-------------------

Each reset must be held low for at least the length below. Both resets may be
asserted and released in any order and at any time relative to each other and
to traffic.

===============  ========================
Reset            Minimum low time
===============  ========================
``core_rst_n``   4 ``core_clk`` cycles
``reg_rst_n``    4 ``reg_clk`` cycles
===============  ========================

Inside the block each reset stays active until the second rising edge of its
clock after the port rises. No port accepts a transfer in that time.
``pix_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low
while the core reset is active inside the block, and ``reg_ack`` is low while
the register reset is. With the input buffer empty, ``pix_ready`` is high from
the third rising edge of ``core_clk`` after ``core_rst_n`` rises.

6.2 Core reset alone
--------------------

A core reset abandons every tile, beat, slot and AXI transfer in the block.
The fabric takes ``core_rst_n`` as its ARESETn, so no response to an earlier
burst is expected afterwards. The counters, the busy table and the active and
pending bases are cleared, and the core's copy of ENABLE restarts from 0. If
ENABLE is still 1 in the register port, the core sees it rise after the reset,
captures the bases from the registers and resumes. The register port keeps
working. Accesses that meet a core reset end as follows.

+----------------------------------------+----------------------------------------------+
| Access                                 | Outcome                                      |
+========================================+==============================================+
| CTRL, STATUS, bases, unmapped          | Normal. A base write is kept.                |
+----------------------------------------+----------------------------------------------+
| Counter read during the reset or in    | Acknowledged within 12 reg_clk cycles of the |
| the first cycle after it               | request or of core_rst_n rising, whichever   |
|                                        | is later. It returns 0 or the count from     |
|                                        | before the reset (0 during the first core    |
|                                        | reset after power-up).                       |
+----------------------------------------+----------------------------------------------+
| STATUS read during or after the reset  | IDLE reads 1 once the synchronizer has       |
|                                        | caught up (section 4.3).                     |
+----------------------------------------+----------------------------------------------+

6.3 Register reset alone
------------------------

A register reset returns every register of the register port to its reset
value, so ENABLE falls. The core is not reset. It finishes every tile it holds
with its active bases and then idles, and its counters keep their counts.
Accesses that meet a register reset end as follows.

+----------------------------------------+----------------------------------------------+
| Access                                 | Outcome                                      |
+========================================+==============================================+
| Any access while the reset is asserted | Not acknowledged. ``reg_ack`` is low.        |
+----------------------------------------+----------------------------------------------+
| Request still high when the reset ends,| Performed after the reset on the reset       |
| or raised in the first cycle after it  | register values, and acknowledged within 6   |
|                                        | reg_clk cycles after ``reg_rst_n`` rises.    |
+----------------------------------------+----------------------------------------------+
| Counter read still high when the reset | Returns the count, acknowledged within 14    |
| ends, or raised in the first cycle     | reg_clk cycles after ``reg_rst_n`` rises.    |
| after it                               |                                              |
+----------------------------------------+----------------------------------------------+
| STATUS read right after the reset      | IDLE can read 0 until the synchronizer has   |
|                                        | caught up (section 4.3).                     |
+----------------------------------------+----------------------------------------------+

6.4 Both resets
---------------

When both resets are asserted, each domain behaves as in sections 6.2 and 6.3.
After both have ended, the block is idle with ENABLE 0 and every register at
its reset value.
