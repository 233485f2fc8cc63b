============================
Balalaika-FBC Specification
============================

1. Design
=========

Balalaika-FBC compresses the render output of one GPU slice into fixed
1,024-bit slots, one slot for each 8x8 tile of RGBA8 pixels (2:1). A tile is
encoded losslessly where it fits, and otherwise re-encoded from its buffer at
coarser quantization steps, up to a raw 4-bit code that always fits. The GPU
carries eight copies. Each is one flat hard macro, top module ``fbc``, on
ASAP7 at 1.0 GHz, with ``NUM_ENGINES`` + 3 SRAM macros.

The engine count is the parameter ``NUM_ENGINES`` (default 3, legal 3 to 5).
It was fixed at the first synthesis as the smallest legal count, which comes
nearest the planned size. Every size in this document that depends on the
engine count is given as a formula and evaluated at three engines. The
rates of section 7 are required and measured at three engines. A build at
four or five engines is verified for its function only. The ports, the
register map, the memory image and the outcome of every reset are
given in the Balalaika-FBC Interface.

At three engines the block has about 112,000 standard cells, 111,899 in the
synthesis of the frozen RTL with its one later change (commit 998ee57). The
block was planned at about 50,000 standard cells, so it is about 2.2 times
the planned size. The difference lies in the engines. Each engine carries a
256-bit row datapath, with the predictor, the alignment shifters, the packers
and their pipeline flops. The flow's synthesis of the early RTL, before the
engine was made smaller, gave 125,892, 163,510 and 201,248 standard cells at
three, four and five engines (Balalaika-FBC Engine Count Run, section 1), so
each engine came to about 37,600 cells. The three engines of the frozen RTL
still make up most of the block.

2. Units and data flow
======================

Data flows from west to east. A beat from the blend unit is written by the
tile writer into one engine's tile buffer. The engine reads the tile back once
for each pass and writes the coded words into a slot of one of two slot
buffers. Once the tile fits, the AXI write master sends the slot's words as
one burst and then the tile's header. The units are listed below with their
instance names.

===============================  ===================  =================================
Instance                         Module               Function
===============================  ===================  =================================
``u_tile_writer``                ``fbc_tile_writer``  Input buffer, engine choice, tile
                                                      buffer writes, busy table
``gen_engine[e].u_engine``       ``fbc_engine``       Pass sequencer (``fbc_pass_seq``),
                                                      pipeline E0 to E6, word queue
``gen_engine[e].u_tile_buffer``  ``fbc_sram_64x256``  Eight tiles of eight rows
``u_pass_ctrl``                  ``fbc_pass_ctrl``    Slot allocation, commit queue,
                                                      counters, idle flag
``gen_slot[s].u_slot_port``      ``fbc_slot_port``    Arbiter of one slot buffer
``gen_slot[s].u_slot_buffer``    ``fbc_sram_64x256``  Sixteen slots of four words
``u_header_queue``               ``fbc_sram_256x32``  Headers waiting for their
                                                      payload's response
``u_axi_wr``                     ``fbc_axi_wr``       AXI4 write master
``u_reg_port``                   ``fbc_reg_port``     Register port and crossings
===============================  ===================  =================================

The tile writer sends each tile to an engine with a free tile place, taking
the engines in round-robin order and skipping those without one. An engine
whose tiles take more passes therefore receives fewer tiles. The tile writer
keeps the free places of every engine itself, and the engine frees a place
when the tile in it is committed.

Each engine holds two tile contexts, and its pass sequencer alternates their
passes. Tiles enter a free context in the order in which they arrived. A tile
then gets a slot, from the slot buffer with more free slots (ties: buffer 0),
before its first read. Every pass writes its words from word 0 of the slot.
The tile is committed once a pass fits, or the raw store is done, and every
word of that pass has left the engine's word queue. The AXI master takes the
commits in order, puts each header into the header queue, reads the payload
words from the slot and frees the slot after the last read. It issues the
header write after the payload's B response.

3. Engine pipeline
==================

3.1 Stages
----------

The engine handles one row of eight pixels a cycle. A pass reads the eight
rows of its tile in order, and each row carries its pass's step, context and
first and last flags down the pipeline. The read address and enable are
registered in the pass sequencer in the cycle before E0. The stages are
listed below.

=====  =====================================================================
Stage  Work
=====  =====================================================================
E0     Tile buffer data out (218 ps after the clock, 10% derated), only
       registered
E1     Quantize at step q with saturation
E2     YCoCg-R
E3     Median edge prediction from this row and the row above, residual
       mapping
E4     Group widths, codes packed within each group
E5     Eight groups merged into two half rows, row size
E6     Running tile size and compare with 1,024 bits, alignment of the row
       at the pass's bit offset, words out to the word queue
=====  =====================================================================

The stages keep about twelve levels of simple gates, or one 8-bit adder and a
little logic, between flops, which is what 1.0 GHz at SS leaves after 30 ps of
uncertainty and the 5% derate.

The raw store uses the same stages. E1 then truncates each channel to its top
four bits, E2 and E3 pass the values through, and E4 forces every group width
to 3. Group g then holds the 16 raw bits of pixel g (R in the width field, the
G, B and A bits in the four 3-bit codes), which is exactly the layout of
section 4.9.

3.2 Turnaround
--------------

The requirements bound the turnaround, from a pass's last tile buffer read to
the next pass's first read, at 10 cycles without contention. It is derived
below, counting from the cycle in which the sequencer's read of row 7 is
presented to the tile buffer.

=====  ======================================================================
Cycle  Event
=====  ======================================================================
0      Read of row 7 presented (address and enable from flops)
1      E0, SRAM data out and registered
2      E1
3      E2
4      E3
5      E4
6      E5
7      E6, tile length compared with 1,024, decision registered
8      Sequencer takes the decision, steps q and marks the context ready
9      Sequencer picks row 0 of the next pass and registers the read
10     First read of the next pass presented
=====  ======================================================================

The turnaround is 10 cycles, exactly the bound, so no stage can be added
between the read and the decision. The compare (cycle 7) and the q update
(cycle 8) fall in separate cycles, and neither shares a cycle with the SRAM
read, but both stay near the critical path.

One context therefore reads 8 rows in every 17 cycles. With two contexts the
other tile's pass fills 8 of the 9 idle cycles, and tile buffer writes can
take the ninth, so the tile buffer port, not the decision, limits the engine.
A pass reads all eight rows even when its length has passed 1,024 bits before
the last one.

3.3 Word queue
--------------

A row codes to 32 to 336 bits, so E6 can complete two words in one cycle, and
a pass's last row can complete three (two full words and the flushed partial
word). For example, a pass whose rows 0 to 6 reach 500 bits ends at 800 bits
when row 7 adds 300, completing words 1, 2 and 3 in that cycle. E6 therefore
writes into a queue of three 256-bit words, whose head requests the slot port
of its buffer.

The queue is a circular buffer with one-hot read and write pointers. The
slot port's grant arrives late in the cycle, so a pop moves only the read
pointer, the valid bits, the count and the head flags, and the entries are
written by pushes alone. A free entry is loaded with its share of every row
in E6, and only its valid bit follows the number of words that the row
pushes. The head's valid and buffer flags have flops of their own, so the
word request leaves the engine from a flop.

The stall of E1 to E6 is registered, so it is predicted a cycle ahead from
bounds on the rows in E5 and E6. A row is 32 + 4 x (sum of its eight group
widths) bits, so a row whose widths sum to 56 or less (at most 256 bits)
completes at most one word, any other row two, and a pass's last row one more.
E4 flags the row from the sum of the widths that it computes. Without a stall,
the pipeline stalls in the next cycle when the bounds of the two rows add up
to more than the queue's free places. During a stall it stays stalled while
the bound of the row in E6 alone exceeds them. The registered stall never
credits a pop of the same cycle, which keeps the grant out of the stall logic
at the cost of an occasional extra stall cycle. The sequencer issues no read
in a cycle that precedes a predicted stall, and the one row that E0 can still
deliver in a stalled cycle is kept in a holding register until E1 takes it.

From the row at which a pass's running length passes 1,024 bits, E6 pushes no
word, so no word past word 3 of a slot is ever written. The RTL asserts that
no slot write lands past word 3 and that the queue never overflows.

4. Encoding
===========

This section defines the coded tile bit for bit. The reference model in
``model/`` implements it and is the arbiter of any difference.

4.1 Tile
--------

A tile is 8 rows of 8 pixels of four 8-bit channels R, G, B and A. Row r
(0 to 7) is beat r of the tile, and pixel c (0 to 7) of the row is
``pix_data[32c+31:32c]``, as given in the Balalaika-FBC Interface, section 2.

4.2 Quantizer
-------------

A pass at step q (0 to 4) first quantizes every channel value v (R, G, B
and A) to n = 8 - q bits. At q = 0 the value is kept (v' = v), and at q > 0

    v' = min((v + 2^(q-1)) >> q, 2^(8-q) - 1).

The minimum saturates the values that round up past the top code (for
example v = 255 at q = 1 gives 128, stored as 127). At q = 4 the eight values
from 248 to 255 saturate to 15.

4.3 YCoCg-R
-----------

The quantized R', G', B' are transformed by the reversible YCoCg-R, where
``>>>`` is an arithmetic shift (floor division by 2):

* Co = R' - B'
* t = B' + (Co >>> 1)
* Cg = G' - t
* Y = t + (Cg >>> 1)

Y lies in 0 to 2^n - 1, and Co and Cg in -(2^n - 1) to 2^n - 1. A' passes
unchanged. The four channel planes are taken in the order k = 0 to 3: Y, Co,
Cg, A.

4.4 Median edge predictor
-------------------------

Each plane P[r][c] is predicted from its own values in the same tile, after
quantization and transform. No reconstruction is involved, so a whole row is
predicted at once from itself and the row above. The rules at the first row
and column are these.

* At r = 0 and c = 0, pred = 0.
* At r = 0 and c > 0, pred = P[0][c-1].
* At r > 0 and c = 0, pred = P[r-1][0].

Elsewhere, with a = P[r][c-1] (left), b = P[r-1][c] (above) and
d = P[r-1][c-1] (upper left), the prediction is as follows.

* If d >= max(a, b), pred = min(a, b).
* Otherwise, if d <= min(a, b), pred = max(a, b).
* Otherwise, pred = a + b - d.

4.5 Residual mapping
--------------------

The residual e = P[r][c] - pred is an exact integer and is mapped to
u = 2e for e >= 0 and u = -2e - 1 for e < 0. Because the prediction lies in
the channel's range, u is at most 510 (9 bits) for Y and A, and at most 1,020
(10 bits) for Co and Cg, both at q = 0.

4.6 Groups
----------

Each row is coded as eight groups of four residuals, in this order:

=====  =======  ========
Group  Channel  Pixels
=====  =======  ========
0      Y        0 to 3
1      Y        4 to 7
2      Co       0 to 3
3      Co       4 to 7
4      Cg       0 to 3
5      Cg       4 to 7
6      A        0 to 3
7      A        4 to 7
=====  =======  ========

The width w of a group is the bit length of its largest u (0 when all four
are 0, at most 10). A group is coded as the 4-bit field w, followed by the
four u values in increasing pixel order, each in w bits. A group therefore
takes 4 + 4w bits, and a row 32 + 4 x sum(w) bits. With w at most 9, 9, 10,
10, 10, 10, 9 and 9, a row takes 32 to 336 bits and a tile 256 to 2,688 bits.

4.7 Bit order
-------------

Every field is written least significant bit first at the next free position
of the tile's bit stream, which starts at bit 0. Rows follow in order 0 to 7
and groups in the order of section 4.6. Stream bit i is bit ``i mod 256`` of
slot word ``i / 256`` (integer division).

4.8 Size decision and pass sequence
-----------------------------------

The length of a pass is the sum of its eight row sizes. The pass fits when its
length is at most 1,024 bits. Passes run at q = 0, 1, 2, 3 and 4 until one
fits, each reading the tile again from the tile buffer. When the pass at
q = 4 does not fit either, the tile is stored raw, which is recorded as
q = 5. A tile stored at step q took q + 1 passes, and a raw tile took six, the
raw store included.

4.9 Raw code
------------

The raw code keeps the top four bits of each channel in RGBA order, without
transform or prediction. For row r, pixel c and channel k (R = 0, G = 1,
B = 2, A = 3), the 4-bit value v >> 4 is written at stream bit
128r + 16c + 4k. The length is always 1,024 bits, so the raw store reads the
tile once (eight rows) and always fits.

4.10 Stored payload
-------------------

The stored payload is stream bits [L-1:0], where L is the final pass's length,
followed by zeros up to the end of word ceil(L / 256) - 1. Only those
ceil(L / 256) words (1 to 4) are written to memory. The rest of the tile's
128-byte area is left unwritten, so words that a longer failed pass left in
the slot are never sent. The header word {tile, q, L} and the memory addresses
are given in the Balalaika-FBC Interface, section 3.

4.11 Reconstruction
-------------------

A decoder reverses the prediction and the transform exactly, which returns
the quantized values v'. It reconstructs a channel of a tile stored at
q = 0 to 4 as v' << q. A raw channel v4 is reconstructed as
``(v4 << 4) | 8``, the centre of its 16-code interval. The raw error
v - (((v >> 4) << 4) | 8) = (v mod 16) - 8 lies in -8 to 7, so no channel is
off by more than 8 codes. Rounding to 4 bits with saturation instead would
return 255 as 240.

5. Slots and headers
====================

A slot buffer holds 16 slots of four 256-bit words. Word k of slot s is at
address 4s + k and holds stream bits [256k+255:256k] of the pass being
written. A tile keeps its slot from the grant before its first read until the AXI
master has read its last payload word. The two buffers hold 32 slots, against at most
2 x ``NUM_ENGINES`` tiles in the engines' contexts, so the slots left over
hold committed tiles waiting for the AXI master.

A tile buffer place p (0 to 7) holds row r of its tile at address 8p + r. The
header queue holds one 32-bit header word, in the format of the
Balalaika-FBC Interface, section 3.1, for each tile from the moment the AXI
master takes its commit until its header write is issued. At most 64 tiles are
in the block (one per entry of the busy table), so its 256 entries never fill.

6. Memories
===========

Every memory is a single-port ASAP7 fake RAM behind a wrapper that gates its
clock with the chip enable. The macros have no write mask. Their Liberty is
typical only (218 ps clock to output, 50 ps setup and hold), so the flow and
sign-off derate them by 10%, and every figure that rests on them is an
estimate. The macros are listed below.

============  ===================  ===============  =============  ============
Memory        Macro                Count            Size (um)      Area (um2)
============  ===================  ===============  =============  ============
Tile buffer   ``fakeram7_64x256``  ``NUM_ENGINES``  33.25 x 46.80  1,556.1 each
Slot buffer   ``fakeram7_64x256``  2                33.25 x 46.80  1,556.1 each
Header queue  ``fakeram7_256x32``  1                8.36 x 42.00   351.1
============  ===================  ===============  =============  ============

The macros cover (``NUM_ENGINES`` + 2) x 1,556.1 + 351.1 um2, which is
5 x 1,556.1 + 351.1 = 8,131.6 um2 at three engines. Every
pin of both macros lies on M4 along one long edge (west in R0), and the
macros block M1 to M4 over their whole area, so routes cross them on M5 and
above.

7. Throughput
=============

7.1 Full rate
-------------

Full rate is one tile every 8 cycles, one beat a cycle. With N engines and
tiles averaging P passes, each engine receives a tile every 8N cycles and
spends 8 tile buffer cycles writing it and 8P reading it. Full rate is
required up to P = N / 2 for any tile content, with P the mean over each
block of 64 tiles, in random order, as the workload of section 7.3 queues
them, where the port load is (8 + 4N) / 8N, which is 20
of 24 cycles (83%) at three engines. The two contexts hide the turnaround of
section 3.2, leaving at most one idle cycle in 17 while both hold multi-pass
tiles. The port would saturate at P = N - 1, and the eight places of each
tile buffer absorb runs of hard tiles.

Each slot buffer serves about half the tiles, one every 16 cycles at full
rate. A tile costs up to 4 writes for each failed pass, up to 4 for its final
pass and up to 4 AXI reads, at most 4P + 4 port cycles. The load at P = N / 2
is therefore (2N + 4) / 16, which is 10 of 16 cycles at three engines. The
AXI master reads a word again only after ``axi_wready`` was low, so these
counts hold with a ready slave. The AXI W channel carries at most 5 beats a
tile (4 of payload and the header), 5 of 8 cycles.

Full rate must also hold when tiles of one pass alternate with tiles of
N - 1 passes. That mix averages N / 2 passes, but the round-robin choice of
engine can send the longer tiles to the same engines until their places
fill, so it also tests that the tile writer skips a full engine.

7.2 Six-pass tiles
------------------

When every tile takes all six passes, an engine needs 8 + 6 x 8 = 56 tile
buffer cycles a tile. A context spends 5 x 17 + 8 = 93 cycles on the six
passes and about 16 more to commit the tile and load the next, so two
contexts could take a tile every 55 cycles and the port would stay the limit.
Three engines would then accept a tile every 18.7 cycles. The slot buffers
need 5 x 4 + 4 + 4 = 28 cycles a tile, split over two buffers, which is one
tile every 14 cycles.

The measured figure is 23.289 cycles a tile at three engines (section 7.3),
so each engine takes about 70 cycles a tile, and the contexts do not overlap
the turnarounds and commits as fully as this estimate assumes. The
requirement is one tile every 26 cycles, which leaves a margin of about 2.7
cycles a tile.

7.3 Measurement
---------------

The testbench measures the figures on a pixel source that offers a beat in
every cycle, with consecutive tile addresses and an AXI slave that is ready in
every cycle and returns each B response at once. Tiles are numbered from 1 in
the order in which their first beat is transferred. A window of W tiles opens
at tile 65, after the start-up fill of the tile places, and the figure is
(t_last - t_first) / W, where t_first is the cycle of the first beat of tile
65 and t_last that of the last beat of tile 64 + W. A stream that never
stalls gives (8W - 1) / W, just under 8.0.

The runs are listed below with the figures measured at three engines by the
top-level testbench on commit 788a4bc. Each run draws every tile at random,
for its pass count, from the tiles of the reference model's case files, except
the wide-row sequences, whose two tiles are given below. The workload run
queues its tiles in blocks of 64 that hold 32 x ``NUM_ENGINES`` passes in all.

==========================================  ======================  ===  ========  ========
Figure line                                 Run and tiles           W    Required  Measured
==========================================  ======================  ===  ========  ========
``FIGURE tile_interval_cycles``             ``+test=workload``,     512  8.0 max   7.998
                                            ``NUM_ENGINES`` / 2
                                            passes on average
``INFO alternate_interval_cycles``          ``+test=alternate``,    256  8.0 max   7.996
                                            tiles of 1 and
                                            ``NUM_ENGINES - 1``
                                            passes alternating
``FIGURE six_pass_interval_cycles``         ``+test=six_pass``,     256  26.0 max  23.289
                                            six passes each
``FIGURE wide_rows_alternate_interval``     ``+test=alternate``,    512  8.0 max   7.998
                                            wide-row tiles of 1
                                            and 2 passes
                                            alternating
``FIGURE wide_rows_single_interval``        ``+test=alternate``,    512  8.0 max   7.998
                                            the 1-pass wide-row
                                            tile alone
==========================================  ======================  ===  ========  ========

After its strides, the alternate run queues two tiles of the case files that
are zero except on the diagonal, alpha 255 (one pass, 616 bits, rows of 68 to
104 bits) and red 100 (two passes, 1,096 and 976 bits). Every row of the alpha
tile holds a group of width 9 in at most 104 bits, so the pair runs at full
rate only with the word bound of section 3.3. The Release 1.3 RTL gave 9.148
cycles a tile on the alternating tiles (testbench of commit 1d651b6). The
sign-off tool allows twelve bench runs, so these sequences run inside
``+test=alternate``, as the strides of section 7.4 do.

7.4 Busy table index
--------------------

Each tile in the block holds one entry of the 64-entry busy table from its
acceptance to the response of its header write (Balalaika-FBC Interface,
section 5.2). From Release 1.2 the entry of a tile address ``tile[17:0]`` is::

    index = (tile[5:0] + 3 x (tile[11:6] + tile[17:12])) mod 64

The tile writer computes it from its main and input registers for the mark
and both lookups, and the AXI master computes it from the header's tile
field for the clear that it queues with each header write. Release 1.1 used
``tile[5:0]``. A copy that receives every eighth tile of a frame then used
8 entries, and its ninth tile waited on the first, so full rate was lost at
every stride that is a multiple of 4.

No index spreads every stride. The table below gives the share of tiles
that meet, on one index, one of the 16 tiles sent before them at the same
stride, over 50,000 random bases. The figures are the output of
``scripts/count_busy_strides.py`` (seed 1), kept in
``runs/busy_index_strides.txt``.

===========================  =============  ================  ==============  ==================
Index                        Powers of two  Strides 1 to 60,  Strides 61 to   Adjacent addresses
                             1 to 4,096     worst             256 over 50%    on one entry
===========================  =============  ================  ==============  ==================
``tile[5:0]`` (Release 1.1)  100% from 4    100% (4)          49, the         none
                                                              multiples of 4
Plain sum of the fields      0              97.1% (21)        42              none
Exclusive-or of the fields   0.4% at most   63.8% (42)        13              64 pairs, first
                                                                              2047 and 2048
Weighted sum (Release 1.2)   0              42.7% (49)        31              none
===========================  =============  ================  ==============  ==================

The plain sum loses strides 7, 9 and 63 (96.9%, 97.0% and 97.6%) and the
exclusive-or gives 64 pairs of adjacent addresses one entry, so the weighted
sum was chosen. It loses rate at 31 strides from 61 to 256, which are
listed in the integration notes (Balalaika-FBC Integration Notes, section
5.4). Equal addresses always give equal indexes, so the order rule for one
address is that of Release 1.1.

Release 1.2 added the index to the released layout of Release 1.1 as an
ECO (Balalaika-FBC Busy Table Index ECO: Release 1.2), with one cone of 54
SLVT cells for each of the three registers that hold a tile address. From
Release 1.3 on the index is part of the RTL (``fbc_pkg::busy_index``) and is
synthesized with the rest of the block.

The testbench measures five strides in ``+test=alternate``, each over 576
tiles of the workload's content from base 0x3B6A5 with the window of
section 7.3 (W = 512). The run fails if stride 2, 8 or 64 exceeds 8.0
cycles. The same runs on the Release 1.1 RTL, with the testbench's index
model set to ``tile[5:0]`` (``+busy_index=low``), give the figures of the
old index. Both columns are from the testbench of commit 1d651b6, the first
on the RTL of commit 8816461 and the second on that of commit 9a7e475.

======  ==========================  ==========================  ===========
Stride  Release 1.1, cycles a tile  Release 1.4, cycles a tile  Requirement
        (tiles that waited)         (tiles that waited)
======  ==========================  ==========================  ===========
2       7.998 (0)                   7.998 (0)                   8.0 max
8       12.180 (111)                7.998 (0)                   8.0 max
64      70.156 (575)                7.998 (0)                   8.0 max
49      7.998 (0)                   8.717 (12)                  Recorded
63      7.998 (0)                   7.998 (0)                   Recorded
======  ==========================  ==========================  ===========

8. Clocks, resets and modes
===========================

8.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and two modes,
``func`` and ``shift``. The periods are listed below.

=============  =============  ============  ===========================
Clock          ``func``       ``shift``     Domain
=============  =============  ============  ===========================
``core_clk``   1.000 ns       10.0 ns       Pixel stream, engines, AXI
``reg_clk``    4.000 ns       10.0 ns       Register port
=============  =============  ============  ===========================

The only crossings are in the register port. They are listed below.

* ENABLE to the core, and IDLE and the snapshot responder's ready flag back,
  each a level through a two-flop synchronizer (``fbc_sync``).
* The bases, which the core copies only at the rise of its synchronized
  ENABLE, at the third or fourth ``core_clk`` edge after the write of CTRL and
  before any later register write can land. A base write in the window after
  a core reset is forbidden (Balalaika-FBC Interface, section 4.3).
* The counter snapshot, a four-phase request and acknowledge through two-flop
  synchronizers. The counter select is held with the request, and the data is
  held stable while the acknowledge is high.

The core side of the register port has two clocks. The ENABLE and snapshot
request synchronizers run on ``core_clk`` ahead of the block gate (section
11.1), so they follow the register port while the gate is closed, and a
change at their outputs opens the gate. The last taken copy of ENABLE, the
pending and active bases and the acceptance flag are behind the gate. In the
pass controller the snapshot responder's ready and acknowledge flags, which
the register port samples, run ahead of the gate, and the snapshot data and
IDLE are behind it.

The register port (``u_reg_port``) holds 203 flops in the placed netlist of
Release 1.3 (``3_place.odb`` of the build of commit 5914948). Of these, 157
are on ``reg_clk`` and 46 on the core side, 4 of them the synchronizers on
the free branch. With the two flops of its reset synchronizer, the
``reg_clk`` domain has 159 flops, and the 157 that are not synchronizer
stages form the sixteenth scan chain. Other sections refer to these counts.

Every crossing path is bounded at 1.0 ns of delay, one core cycle in
``func``. Hold is removed only at the data pins of the crossings' first flops
(the synchronizer first stages, the pending bases, the snapshot data and the
register read data), so every other path between the clocks keeps its hold
check.

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.
In ``shift`` neither is held. ``scan_en`` is then timed like the other core
inputs, against the 10 ns clocks with a 5 ns input budget, to every scan
flop and clock gate, and both its rise and its fall are timed. Its paths
into the ``reg_clk`` chain would fall under the 1.0 ns crossing bound, which
leaves no room for the 5 ns budget, so they are bounded at 10 ns instead,
and their hold is checked.
A capture at the 10 ns period is a ``shift`` cycle with ``scan_en`` low, so
the ``shift`` mode covers a slow capture as well.

8.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer (``fbc_reset_sync``) in its own
domain. These four flops are the only ones with an asynchronous reset, so
every other flop can be a scan flop. Control flops have a synchronous reset
from the synchronizer output, and flops that hold only data have none. The
valid, ready and acknowledge outputs are ANDed with the synchronizer output,
so they fall as soon as the reset is asserted.

The register port's synchronizers of the core's snapshot acknowledge and
ready flag are the one exception among control flops and have no reset. They
then carry the core's true levels when a register reset ends, so a counter
read raised right after it is answered with the count (Balalaika-FBC
Interface, section 6.3). With a reset they would show the core unready for
two cycles, and the port would answer 0. The IDLE synchronizer and the core's
ENABLE and snapshot request synchronizers have a synchronous reset.

Every clock gate whose flops have a synchronous reset takes that reset into
its enable, so the flops see clock edges during the reset. These are the
block gate, the coarse gate of each engine, the gates of the SRAM wrappers
and the gates of the pass controller's counters. Every other gate in the RTL
drives flops that hold only data. The gates that synthesis adds are on flops
without a synchronous reset, so none of them can hold off a reset.

The block gate takes the core reset from ``block_reset_q``, a flop ahead of
the gate that samples the synchronizer output (section 11.1). A core reset
that meets a closed gate therefore reaches the flops behind it one edge after
the flops ahead of it. The gate stays open until the second edge after the
synchronizer releases the reset, and closes again once every term is low.
The one-edge lag is never seen at the ports. The valid and ready outputs are
ANDed with the synchronizer output, the data outputs have no reset, IDLE is 1
whenever the gate is closed, and the three flops that a reset changes from
their idle value and that a port or the register port reads (``core_ready``,
``snap_ack`` and ``axi_wlast``) run ahead of the gate.

A register reset alone does not act on the block gate. It clears ENABLE and
the snapshot request in the register port, and the change at the core's
synchronizers opens the gate as a register write does.

8.3 Minimum reset length
------------------------

The minimum low time of each reset, set in the Balalaika-FBC Interface,
section 6.1, is derived here. A port held low for 4 cycles of its clock
contains at least 4 rising edges, and the synchronizer keeps the reset for 2
more after the port rises, so the logic sees the reset at 6 edges. The reset
is asserted asynchronously, so the first edge after it can come too soon for
the reset to reach a flop's input or a clock gate's enable. Every
synchronously reset flop therefore needs two edges with the reset present.
The needs of each domain are these.

* Core. The two edges clear the ENABLE and snapshot request synchronizers
  and the other flops ahead of the block gate. Behind the gate the reset
  comes one edge later, because it opens the gate through ``block_reset_q``.
  The first edge can come too soon for ``block_reset_q``, the second sets it,
  and the third clears the pipeline's valid flags, every queue pointer and
  the busy table. The core reset clears the snapshot request synchronizer, so the
  responder's ready flag rises at the first edge after the release. A read
  that met the reset ends because the register port starts no counter read
  while its acknowledge synchronizer shows high, and leaves its wait when the
  ready flag falls. The SRAMs need no reset,
  because their enables come from reset flops. The pixel source and the AXI
  fabric take the same reset and must meet their own minimum. Three edges are
  needed and six are given.
* Register port. The two edges clear every control flop and the IDLE
  synchronizer, and the unreset synchronizers of the core's acknowledge and
  ready flag flush in the same two edges. A counter read cut by the reset
  leaves the core's acknowledge high until the core sees the request fall,
  within 4 ns. The port starts no counter read while its acknowledge
  synchronizer shows high, so that acknowledge cannot complete a later read.
  ENABLE stays 0 for at least 16 ns, which the core's synchronizer always
  sees, so the core drains. Two edges are needed and six are given.

9. Floorplan
============

9.1 Area and outline
--------------------

The outline is derived from the synthesized area at RTL freeze. The
synthesis of the frozen RTL at three engines (``make synth`` on commit
8387345) is summarized below. The counts exclude the SRAM macros, and the
areas are the Liberty areas of the cells.

=======================  ============
Item                     Value
=======================  ============
Standard cells           111,868
Flops                    17,383
Clock gates              97
Buffers                  8,648
Standard cells (um2)     14,118.1
SRAM macros (um2)        8,131.6
=======================  ============

The core is sized for 48% starting utilization by standard cells and macros,
so its area is (14,118.1 + 8,131.6) / 0.48 = 46,353 um2. The die is 1.5 times
as tall as wide, with a core margin of 3.24 um (12 rows) on every side. The
width is solved from (W - 6.48)(1.5 W - 6.48) = 46,353 um2 and then rounded
to the placement site and the height to the row. The outline at RTL freeze
(``make floorplan`` on commit 8387345) is listed below.

=================  ======================
Item               Value
=================  ======================
Die                181.17 x 271.62 um
Core               174.69 x 265.14 um
Core area          46,317 um2
Utilization        48.0% at the start
=================  ======================

The 52% left over takes the hold delay cells of section 11.5, the buffers of
timing repair and the clock tree.

9.2 Macro placement
-------------------

The tile buffers stand in a column on the west edge, mirrored (MY) so that
their pins face east, each level with its engine. Each engine fills a
horizontal band east of its tile buffer, with E0 at the west end and E6 at
the east. A band is 265.14 / ``NUM_ENGINES`` um tall, 88.38 um at three
engines, and the tile buffer stands at its middle. The tile buffers move into
two columns, alternating by engine, once a band is shorter than
46.8 + 2 x 2.16 + 4 = 55.1 um, which leaves too little room for the halos
and pin access between neighbours. The floorplan script computes the
arrangement from ``NUM_ENGINES``, and at three engines one column is used.

The two slot buffers are stacked at mid-height on the east edge, unmirrored
(R0) so that their pins face west, 2.88 um apart, a gap that their two halos
cover. They span 2 x 46.8 + 2.88 = 96.5 um, from y = 88.56 to 185.04 um, so
the engines' word buses converge on one point. The header queue (R0, pins
west) stands at mid-height 24 um west of them, across the slot buffers' pin
face. The slot ports and the AXI master lie between them. The word buses of
the outer engines run north and south through the east column above and below
the slot buffers.

Every macro has a halo of 2.16 um (eight cell rows). The gaps between stacked
macros are placement blockages, to avoid stranded cells. Each macro is also
placed on a row at which its M4 pins lie on the M4 routing tracks, because
the detailed router cannot reach a pin between the tracks. The pin face of a
64x256 macro carries 264 inputs with two hold delay cells each (31 um2), a
256-bit write register (93 um2) and a 256-bit read register (93 um2). That is
217 um2 along 46.8 um, a strip of about 7 um at 65% density, which is kept
free of other macros.

9.3 Pins
--------

Pins on the west and east edges use M6, where the tile and slot buffers leave
only M6 free. Pins on the south and north edges use M5 or M7. Pins are spaced
every fourth track, which is 0.256 um on M6 and M7 and 0.192 um on M5. Each
interface is placed within a region of its edge, and the AXI region is the
span of the slot buffers. The pins as placed at RTL freeze (``make
floorplan`` on commit 8387345) are listed below.

========================  =====  ====  =====  ================  =========
Interface                 Edge   Pins  Layer  Region (um)       Span (um)
========================  =====  ====  =====  ================  =========
Pixel stream              West   276   M6     80.0, centred     70.4
AXI write                 East   348   M6     88.56 to 185.04   88.8
Register, clocks, resets  South  79    M7     40.0, centred     20.0
Scan                      North  34    M5     20.0, centred     6.3
========================  =====  ====  =====  ================  =========

The pixel wires cross the tile buffer column on M6 (about 40 um) to the tile
writer's input register beside the column's pin face. The AXI wires cross the
slot buffers on M6 to the AXI master.

The pixel span is centred on the die's mid-height, which at three engines is
the middle of the centre band, so the pins face the middle tile buffer. The
input register then stands between the write registers of the outer two
tile buffers, about one band from each. The span is wider than the macro's
46.8 um, so the port buffers gather in the west column's channels beside it.
The congestion report of the build of commit 149269d, global route after
repair, shows no overflow on the west edge, and its only two overflowing
tiles (capacity 24, usage 25) lie at x = 138 um, y = 121 um, between the
header queue and the slot buffers.

10. Power grid
==============

The grid has followpins on M1 and M2, straps on M5 and M6 only as dense as
the drop needs, a mesh on M8 and M9, and its pins on M9. Signals use M1 to
M7. The M5 straps also run over the macros, whose power straps are on M4, and
connect them. Static IR drop is at most 3% for each rail, 21 mV at the
nominal 0.7 V. For the analysis each 64x256 macro draws 5 mW and the 256x32
2 mW, 5 x (``NUM_ENGINES`` + 2) + 2 = 27 mW at three engines. The grid is
sized for 100 mW in all (143 mA at 0.7 V), which leaves 73 mW for standard
cells and is checked
against the workload's power at sign-off.

LVT is the main threshold voltage. SLVT is used by the clock tree (section
11.2) and, from Release 1.2, by the three busy table index cones (162
cells, section 7.4), within the share given in section 13. In LVT the cone
of the AXI master's header stage, whose registers stand 70 um apart in two
groups, left its paths 23.1 ps short of setup at SS.

11. Clock tree
==============

11.1 Clock gates
----------------

The gates are instantiated in the RTL (``fbc_clock_gate``, an
``ICGx1_ASAP7_75t_L``), and each gate's test enable is ``scan_en``, so every
gate is open in ``shift``.

The block gate (``u_block_gate``) stands at the root of ``core_clk`` and
stops the whole core tree while the block is idle. Its gated clock
``core_gclk`` drives every core flop, clock gate and SRAM gate except the 11
flops listed below, which run on ``core_clk`` ahead of it (the free branch).

=========================================  =====  ===============================
Flops (RTL names)                          Count  Reason
=========================================  =====  ===============================
``u_core_reset_sync``                      2      Core reset synchronizer, not
                                                  scanned
``u_reg_port.u_enable_sync``,              4      Crossing synchronizers into
``u_reg_port.u_snap_sync``                        the core
``block_reset_q``, ``block_active_q``      2      Registers of the gate's enable
``u_pass_ctrl.core_ready``,                2      Read by the register port, and
``u_pass_ctrl.snap_ack``                          changed by a core reset
``u_axi_wr.axi_wlast``                     1      Port output, changed by a core
                                                  reset
=========================================  =====  ===============================

The gate is open while any of the terms below is high. The wake terms come
from the pixel input and from the crossing's synchronizers. The tile writer,
each engine, the pass controller, the AXI master and the register port each
give one activity term from their own flops.

=====================  ====================  ==========================================
Term                   Source                High while
=====================  ====================  ==========================================
``block_reset_q``      Free branch           The core reset is active, and for one
                                             cycle after
``pix_valid``          Port                  A beat is offered
``enable_change``      ``u_reg_port``        The synchronized ENABLE differs from the
                                             copy that the gated side last took
``request_change``     Free branch           A snapshot request is ready to be taken
``writer_active``      ``u_tile_writer``     A beat is held or written, a tile is
                                             handed over, or a tile has some rows
``engine_active[e]``   ``gen_engine[e]``     A tile is queued in the engine or held in
                                             a context (``busy``)
``pass_active``        ``u_pass_ctrl``       A slot grant, a commit, a queued commit
                                             or a counter event is pending
``axi_active``         ``u_axi_wr``          From the pop of a commit to the done and
                                             error events of its last B response
``reg_core_active``    ``u_reg_port``        A base capture is pending
=====================  ====================  ==========================================

Every term is gathered into one register on the free branch,
``block_active_q``, so that the gather across the die has a whole cycle. The
enable ``block_enable`` is ``block_active_q`` ORed with the reset term and the
wake terms, which thus reach the gate through one level of logic. A wake
therefore opens the edge that captures the beat or the crossing, and
``block_active_q`` opens the next, by which the unit's own term is high.
Every wake opens at least two edges.

A term that is high in cycle n keeps the gate open through the edge that ends
cycle n + 1. The gate needs a settle count only if some flop behind it still
changes later than that after its unit falls idle. The longest chains after
the last cycle n in which a term is high are listed below.

====================  ==============================  ===========================================
Term                  Last high                       Flops that still change, at edge
====================  ==============================  ===========================================
``axi_active``        Done event of a header's        Tile count and busy table (n + 1),
                      B response                      IDLE flag ``core_idle`` (n + 2)
``axi_active``        Slot release                    Slot map (n + 1), free count and lowest
                                                      free slot (n + 2)
``axi_active``        Error event                     Error event (n + 1), error count (n + 2)
``engine_active[e]``  Cycle of the last commit        Place release (n + 1), tile writer's free
                                                      places (n + 2), place choice (n + 3)
``reg_core_active``   Promotion of the bases          Active bases, acceptance (n + 1)
``request_change``    Snapshot request taken          Snapshot data (n + 1)
====================  ==============================  ===========================================

Every chain but the engine's ends by edge n + 2. The engine's ``busy`` falls
only at a commit, which the pass controller holds in its commit queue in
cycle n + 1, so ``pass_active`` keeps the gate open through edge n + 3. The
settle count is therefore 0, and the gate has no counter beyond
``block_active_q``. IDLE stays behind the gate, and the snapshot acknowledge
and ready flags are ahead of it only for the core reset (section 8.2).

The slot ports give no term. A slot port holds an access for one cycle,
between the request of an engine or the AXI master and the edge of the
macro, and the requester's own term is high through that edge. A slot port
term could therefore never be the one that holds the gate open.

Each engine has a coarse gate at its root, open during the core reset, while a
tile is offered to the engine or held in it, and for one cycle after. Behind
it, fine gates clock each of the stages E1 to E6, the holding register, the
running length and pending word of E6, each word queue entry, each of the
eight tile descriptors and the pass sequencer's read and commit registers.
Each SRAM has a gate in front of its clock pin in its wrapper, open with the
chip enable. The tile writer's input, skid, main and tile buffer write
registers, the AXI master's AW and W output registers, AW skid and header
stages, each slot port's write data and the pass controller's counters and
snapshot have gates of their own.

These wide registers are gated in the RTL because the synthesis pass that
infers gates counts a wide register with one enable as a single cell, below
its minimum of four, and leaves it ungated with a feedback multiplexer on
every bit. Synthesis adds 8 gates on narrow banks. The frozen netlist has 97
gates, and 16,719 of its 17,383 flops (96.2%) are behind one (gating script
on ``make synth`` of commit 8387345), against the target of 90%. The
register port's flops (section 8.1) have no gate of their own. The block gate adds a
gate above every ``core_clk`` flop but the 11 of the free branch. It is not
counted toward the target of 90%, because it gates by the block's activity
and not by a register's own enable, so the target is judged on the unit and
engine gates alone. The gating check prints both shares.

11.2 Structure
--------------

The ``core_clk`` tree is built at clock tree synthesis, after placement.
Every clock gate is mapped there to ``ICGx8DC_ASAP7_75t_SL``. The block gate
(``u_block_gate``) stands at the root of the tree, and every sink but the
flops of the free branch lies behind it. The coarse gate of each engine
drives other gates and is called the engine gate. Every other gate drives
flops or an SRAM clock pin only and is called a leaf gate.

Each leaf gate is cloned, one copy for each cluster of at most 28 of its
sinks (``cts_leaf_sinks``). The clusters are cut across the longer side of
the sinks' spread, and a cluster whose width plus height exceeds 30 um
(``cts_leaf_span``) is halved again. Each copy is placed at the centre of
its cluster. A copy drives its sinks with no buffer, because the tree
builder skips the nets of every gate copy. Each engine gate is then cloned
over the leaf gate copies of its band and the flops that it clocks directly,
one copy for at most 6 loads (``cts_engine_loads``). Gate loads and flop
loads go to separate copies. An engine gate copy therefore stands in place
of the buffers that would drive its loads, and it still stops the band in
idle, because every copy of a gate shares the gate's enable and test enable.

The cluster limits hold the clock pin slew at TT to 57 ps, 3 ps under the
limit of section 11.4. On the final database of the build of commit 149269d,
the worst slew at the sinks of the 567 leaf gate copies that drive more than
six sinks is fitted by -3.3 ps + 0.68 ps per sink + 0.51 ps per um of the
sinks' width plus height, with a residual of 3.5 ps (one standard
deviation). The largest residual, +26 ps, is at the worst pin of that build
(59.5 ps on a copy of 30 sinks over 30.5 um), whose net the router laid
mostly on M2 and M3. The copy's input slew adds nothing measurable (0.01 ps
per ps). At 28 sinks and 30 um the fit gives 31 ps, and with the worst
residual 57 ps. The ECO stage upsizes or splits a gate whose sinks still
exceed 57 ps, as a backstop.

A ``BUFx24_ASAP7_75t_SL`` stands at the ``core_clk`` pin on the south edge
and drives the trunk north to the centre of the core. The trunk is repeated
where it is longer than the wire length limit of the clock net repair. The
upper tree is built by the tool on the block gate's output with
``BUFx12f_ASAP7_75t_SL`` and ``BUFx16f_ASAP7_75t_SL``, and the builder's
root buffers on both sides of the gate are taken out. Each first-level
buffer of the upper tree then becomes a last stage of the trunk, upsized to
a ``BUFx24_ASAP7_75t_SL`` and driven from the trunk, and each second-level
buffer below it is replaced by two copies of the block gate at its place,
each taking half of its loads. A further copy is added wherever one would
drive more than 46 fF at SS (``cts_block_load``). The gate therefore takes
the place of a level of the tree instead of adding one. A last stage stands
beside its copies because a copy's clock pin (5.9 fF) is 2.5 times a
buffer's input. On a trial with the copies in place of the first level,
driven from the trunk's repeater about 100 um away, their clock pins saw
197 ps of slew at SS. The subtree of the flops that no unit gate covers
holds no gate and is early, so it keeps its root buffer and takes one copy
ahead of it. Its balance buffers then drive that buffer's light input. Every
copy shares the gate's enable and test enable.

The free branch clocks the flops that must see edges while the block gate
is closed (section 11.1). It leaves the trunk through a
``BUFx24_ASAP7_75t_SL`` of its own at the repeater that drives the last
stages, so that its wire does not load the trunk. Its flops are clustered
like a leaf gate's sinks, at most 28 within 30 um, with one
``BUFx16f_ASAP7_75t_SL`` at the centre of each cluster, because the
builder's clusters put a port flop 80 um from its leaf buffer (49 ps of
slew at TT on placement parasitics). The branch is balanced with the
others.

The nets that the tree's buffers and the block gate copies drive, from the
pin buffer to the leaf buffers, carry a routing rule (``clock_upper``) that
keeps the minimum width on every layer and doubles the spacing on M4 to M7,
which lowers the coupling. The rule is assigned after the repair at clock
tree synthesis. No wider wire is legal on the kit's layers. A double width
on M4 and M5 left 63 rect-only markers where the wide wires meet their vias,
and on M6 and M7 the deck forbids even multiples of the minimum width
(M6.W.3, M7.W.3) and vias narrower than the wire (V5.M6.AUX.2). The levels
from the pin to a flop of an engine stage are listed below.

==================  ==========================  ==============================
Level               Cell                        Drives
==================  ==========================  ==============================
Pin buffer          ``BUFx24_ASAP7_75t_SL``     The trunk, repeated where it
                                                is long
Last trunk stage    ``BUFx24_ASAP7_75t_SL``     Two block gate copies for each
                                                second-level node
Block gate copy     ``ICGx8DC_ASAP7_75t_SL``    Half the loads of a second-
                                                level node, at most 46 fF
Upper tree          ``BUFx16f_ASAP7_75t_SL``,   Engine gate copies, other leaf
                    ``BUFx24_ASAP7_75t_SL``     gate copies, ungated flops
Engine gate copy    ``ICGx8DC_ASAP7_75t_SL``    At most 6 leaf gate copies, or
                                                at most 6 flops
Balance buffers     ``BUFx4_ASAP7_75t_L``       The highest pin below the
                                                block gate above which every
                                                sink needs them, none or a
                                                chain
Leaf gate copy      ``ICGx8DC_ASAP7_75t_SL``    At most 28 flops within
                                                30 um, or one SRAM clock pin
==================  ==========================  ==============================

``reg_clk`` drives only the flops of its domain (section 8.1) through a
small tree of its own beside the register pins, built by the tool without
gates.

11.3 Balance
------------

The branches are balanced at SS once the tree is built. A branch starts at
the clock pin of the gate copy nearest its sinks (a leaf gate copy, or an
engine gate copy that drives flops), at the root of the subtree of the flops
that no unit gate covers, or at the free branch's buffer on the trunk. The
figure of a branch is the mean arrival at its sinks' clock pins, so the
delay of its own gate is counted. Each branch is brought up to the latest
one by ``BUFx4_ASAP7_75t_L`` delay buffers, in three rounds, each measured
again. Each round counts the buffers that each branch needs and puts them
at the highest pin of the tree above which every sink needs at least that
many, so that branches under one driver share them; a sink outside any
branch stops the hoist above it. No buffer goes at or above a block gate
copy, where it would switch while the gate is closed. Buffers that every
load of a copy needs go at the copy's output instead. With a chain at each
branch head the third routed build had 1,738 balance buffers, which switch
while the block is enabled; shared, the same placement needs 700. A buffer
costs 25 to 45 ps with its wire, and 36 to 41 ps at SS ahead of a gate's
5.9 fF clock pin. The count therefore takes 30 ps for a buffer at a
buffer's input (``cts_delay_step``) and 38 ps at a gate's clock pin
(``cts_gate_delay_step``), and every round rounds down, so that no branch
is taken past the latest one. The branches then end within one buffer below
it. On the first build of Release 1.3, a last round to the nearest with
30 ps everywhere took 262 branches past the latest, by up to 17 ps, and the
latest sink to 342.7 ps at SS where the latest branch before balance was at
315.1 ps. The builder's own latency buffers are removed before the first
round, because they balance the gated branches wrongly.

The balance reads placement parasitics, and the routed wires leave a few
branches early. The ECO stage therefore trims the skew on the extracted
parasitics of the routed database. Each gate copy with a sink more than
65 ps (``eco_skew_window``) before the latest sink at SS, on the mean
arrival with its derates, takes one ``BUFx4_ASAP7_75t_L`` at its clock pin,
and the stage's timing repair then runs on the result. The build of commit
7839ff4, which had no trim, read 81.7 ps of skew at SS on the clock script,
with the 26 flops of one E2 gate copy of engine 2 lying 10 ps below every
other branch, and 73.6 ps on the mean arrival.

11.4 Budget
-----------

Insertion delay must be at most 350 ps and skew at most 80 ps at SS, TT and
FF on the final database with its extracted parasitics, over every sink of
``core_clk``, the free branch, the port registers and the SRAM clock pins
included. The slew at every clock pin must be at most 60 ps at TT, and the
tree is built for 57 ps. At clock tree synthesis the tree is judged on
placement parasitics against an insertion of 300 to 330 ps at SS, which
leaves 20 to 50 ps for the routed wires. The gates and the tree buffers are
SLVT, because a tree of LVT cells cannot reach 350 ps (Balalaika-FBC Design
Review, CR-1). The balance buffers are LVT.

The block gate's cost was derived before the tree was built, level by
level, from the latest sink of Release 1.2 at SS on its final database
(derates removed, as the clock script reads it) and from the SS Liberty.
Only the trunk's end and the two levels that the gate replaces change. The
last trunk stage drives the clock pins of four copies (23.7 fF) in place
of two buffer inputs (4.7 fF), so it is a ``BUFx24_ASAP7_75t_SL``, which
takes 29 to 34 ps at its 30 fF against 21 to 25 ps for the
``BUFx16f_ASAP7_75t_SL`` at 11 fF. The 19 fF more at the ends of its wires,
about 35 um of M5 each, add about 5 ps. A copy at half the load of a
second-level node (6 fF) takes 17 to 19 ps against 22 to 25 ps for the
``BUFx16f_ASAP7_75t_SL`` at 13 fF. The copy of the ungated flops' subtree
loads the trunk's repeater with 3.6 fF more than that subtree's root buffer
did. The budget is listed below.

=====================  ======================  =======  ===========  =======
Level                  Cell, Release 1.3       1.2 ps   Change (ps)  1.3 ps
=====================  ======================  =======  ===========  =======
Pin buffer             ``BUFx24``              27.5     0            27.5
Trunk repeater         ``BUFx16f``             55.7     +1           56.7
First level            ``BUFx24`` last stage   100.0    +9, +5       115.0
Second level           ``ICGx8DC`` copies      127.0    -3           139.0
Latest sink            unchanged below         329.2    +12          341.2
=====================  ======================  =======  ===========  =======

The gate therefore costs about 12 ps at SS, which leaves about 9 ps under
the cap on the final database, and puts the judgement at clock tree
synthesis near 330 ps, the top of its range.

The block gate's enable is timed as the copies' own clock gating check
(the ``ICGx8DC_ASAP7_75t_SL`` setup and hold on ENA) in both modes, at the
copies' early clock. At SS the copies see the clock at about 115 ps, over
200 ps before the leaf flops, and the ENA setup is 70 to 87 ps for a rising
enable. With 30 ps of uncertainty the enable must arrive by about 1,000 ps
after the edge. The gathered register (``block_active_q``) is on the free
branch, which is balanced to the leaf latency (about 340 ps), and its clock
to output takes about 70 ps, which leaves about 590 ps for its gate and its
wire to the copies. ``pix_valid`` is launched by the blend unit's port
register, whose edge the port budget puts at the block's mean insertion
(about 320 ps), 400 ps before the port. That leaves about 280 ps for the
input buffer, one gate and the wire to the copies, which run up to 130 um
from the west pins, since the copies stand at the second-level nodes. Both
paths are reported by the clock tree and final stages, and the clock script
reads their worst slack at every corner in both modes.

The latest branch of Release 1.3 before balance lies 15.7 ps later at SS
than that of Release 1.1 (315.8 against 300.1 ps), near the derived 12 ps.
The balance of section 11.3, which takes no branch past the latest one, took
that back at the latest sink. On placement parasitics the clock script reads
within 1 ps of the insertion at SS of Release 1.1's placed tree, which that
release carried to 329.1 ps on its final database. The cost moved to the
hold cells. The branches now end up to one balance buffer below the latest,
and so closer to the SRAM clocks, and hold repair at clock tree synthesis
put in 3,203 cells (1,601 on SRAM inputs, 606 on scan links, 996 functional)
against 2,253 (930, 606 and 717). A last round that rounds up where that
takes a branch at most 10 ps past the latest read 323.5 ps and 3,036 cells,
and one that rounds to the nearest 338.8 ps and 2,731 cells.

On the same build, the path from ``pix_valid`` to the farthest copy is the
worst setup path of the block once the tree is built (-89.6 ps at SS), and
the stage's repair closes it at +1.6 ps. Its input buffer and gates then
take 207 ps, one of them an inverter that also drives the tile writer's
input registers (77 ps), and two repeaters on the way to the copy take 75
ps, against the 280 ps derived above. The paths from the registers of the
free branch keep 299 ps or more, 502 ps from the gathered register.

The figures at clock tree synthesis (``make cts``) are listed below with
those of the build of Release 1.1 (commit 5ac73fb, Balalaika-FBC Seventh
Route: Release 1.1), whose tree Release 1.2 kept. The clock script reads
the late arrival without derates, and the stage report the mean arrival
with them.

=========================================  =============  =================  =================
Figure                                     Limit          Release 1.1        Release 1.3
=========================================  =============  =================  =================
Latest branch before balance at SS         none           300.1 ps           315.8 ps
Insertion at SS, stage report              300 to 330 ps  265.2 to 318.5 ps  271.6 to 315.1 ps
Insertion at SS, TT and FF, clock script   350 ps max     330.2 / 263.5 /    330.7 / 270.6 /
on placement parasitics                                   229.1 ps           241.3 ps
Skew at SS, TT and FF, clock script on     80 ps max      57.5 / 47.4 /      48.1 / 42.1 /
placement parasitics                                      42.8 ps            49.4 ps
Insertion at SS, TT and FF, final          350 ps max     329.1 / 269.8 /    324.3 / 268.6 /
                                                          241.2 ps           243.4 ps
Skew at SS, TT and FF, final               80 ps max      72.7 / 65.4 /      59.5 / 51.6 /
                                                          63.9 ps            61.2 ps
Clock pin slew at TT, placement and final  57 ps max      26.9 / 35.1 ps     29.8 / 36.3 ps
Worst enable setup slack at SS, stage      0 ps min       none               +1.6 / +25.4 ps
report and final                                                             (``pix_valid``)
=========================================  =============  =================  =================

The final figures of Release 1.3 are those of ``make signoff`` from a clean
checkout of commit 5914948: the clock script on the final database with its
SPEF, sign-off's clock pin slew, and the final stage's report of the
enable paths.

11.5 SRAM clocks and hold
-------------------------

Each SRAM clock pin is scheduled ahead of the flops at clock tree synthesis,
so that its inputs meet their hold at FF with fewer delay cells. An SRAM
input needs 50 ps x 1.1 + 10 ps = 65 ps of hold at FF after its clock. Its
data comes from a write register beside the macro's pin face through one
inverter. On the final database of the build of commit 149269d the
register's clock to output at FF is 30 to 50 ps and the inverter 5 to
26 ps, and with the SRAM clock at about the arrival of its write registers
the fastest input of each macro falls 23 to 32 ps short of its hold. Hold
repair adds its margin of 10 ps, so the SRAM clock pin needs to lead by 33
to 42 ps at FF, which is 48 to 61 ps at SS, since a balance buffer's delay
at FF is 0.69 of that at SS.

The lead is bounded by the skew limit of 80 ps at SS, which holds over every
sink, the SRAM clock pins included. The balance (section 11.3) measures on
placement parasitics, where the latest sink lies 14 ps after the latest
branch (the balance target). The routed wires then delay the flop branches
more than the short SRAM clock nets. On the trial of the flow of commit
e2b4d64, the SRAM branch that led the target most at clock tree synthesis,
by 41 ps, was the earliest sink of the final database, whose skew at SS was
75.4 ps, so the latest sink lies about 34 ps after the target there. With
4 ps of margin an SRAM branch may lead by at most 42 ps, which is the SRAM
offset (``cts_sram_offset``). That covers the lower end of the need and
falls short of the upper end by 19 ps at SS.

Each SRAM branch is balanced to the target less that offset with delay
buffers of its own at its entry, ``BUFx2_ASAP7_75t_L`` at about 25 ps each
at SS (``cts_sram_step``) in place of the balance buffers' 30 ps, rounded up
so that it never leads by more than the offset. A branch therefore lands
between 42 and 17 ps ahead of the target. The hold cells left on the SRAM
inputs cover the rest.
Synthesis does not use the HB delay cells, and hold repair after clock tree
synthesis inserts them. The SRAM inputs are counted below, at three
engines.

=====================  ========================================  =====  ======
Macro                  Inputs besides the clock                  Count  Inputs
=====================  ========================================  =====  ======
``fakeram7_64x256``    256 data, 6 address, write and chip       5      1,320
                       enable (264 each)
``fakeram7_256x32``    32 data, 8 address, write and chip        1      42
                       enable (42)
Total                                                                   1,362
=====================  ========================================  =====  ======

In general the count is 264 x (``NUM_ENGINES`` + 2) + 42.

Each scan chain takes its flops leaf clock net by leaf net (section 12), so
few scan links join flops of two gate copies with unequal loads. Hold on
those links is also met by delay cells.

12. Scan
========

There are sixteen scan chains. Fifteen hold the 17,224 scanned ``core_clk`` flops of Release 1.3,
1,148 or 1,149 to a chain, and the sixteenth holds the scanned ``reg_clk``
flops (section 8.1),
so no chain changes clock. The four reset synchronizer flops are not scanned.
A core chain takes 11.5 us to shift at 100 MHz. The chains are stitched in
placement order after global placement (``make place`` on commit 8387345).
After the clock tree is built, each chain keeps its flops and is stitched
again leaf clock net by leaf clock net, the nets in the order of their first
flop along the chain. A synchronizer's two stages stay adjacent. On the
fifth build's placement this cut the links between leaf nets from 8,058 to
1,130 and the hold cells on scan links at global route from 5,790 to 630.

13. Targets
===========

The targets of the requirements are listed below with the check that
measures each. Where a target is given elsewhere in this document, the table
names the section. Power is for standard cells only. Full load is the activity
of ``+test=workload``, idle is the block enabled with no tiles, and quarter
load is one single-pass tile every 32 cycles.

=====================  ========================================  ================================
Target                 Value                                     Measured by
=====================  ========================================  ================================
Clocks                 Section 8.1, at SS 0.63 V 100 C with 5%   Sign-off timing
                       OCV, hold also at FF
Clock uncertainty      30 ps setup, 10 ps hold                   Sign-off timing
Port budgets           Integration Notes, section 2.1            Sign-off port budgets
Insertion delay, skew  Section 11.4                              Clock-skew script
Clock pin slew         Section 11.4                              Sign-off clocks check
Gated flops            Section 11.1                              Gating script
Scan                   Section 12                                Shift simulation, CI scan check
Throughput             Section 7.3                               ``+test=workload``,
                                                                 ``+test=alternate``,
                                                                 ``+test=six_pass``
Strided tiles          Section 7.4, strides 2, 8 and 64          ``+test=alternate``
Results                Bit-exact against the model               Every bench run
Idle power             15% of full load max                      Power script
Quarter-load power     40% of full load max                      Power script
SLVT cells             35% max                                   Threshold script
Outline, pins          Sections 9.1 and 9.3                      CI floorplan check
Layers, IR drop        Section 10                                CI floorplan check, sign-off IR
Size                   About 50,000 standard cells planned,      Synthesis report
                       111,899 measured (section 1)
=====================  ========================================  ================================
