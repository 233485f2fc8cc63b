==============================
Balalaika-FBC Design Review
==============================

1. Findings
===========

The plan was reviewed by working concrete cases through it. The cases cover
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only faults shown by
a failing case are kept. Rows DR-1 to DR-10 come from the review of the first
plan, R2-1 to R2-4 from the review of the revised plan, and SP-1 and SP-2
were found while the specification was written. The design as specified
contains every fix. Runs named ``+test=NAME`` are runs of the top-level
testbench, and the severity is high where a tile is lost or written wrong.

The findings are listed below.

+-------+------------------------------------------+----------+------------------------------------+------------------------+
| ID    | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+=======+==========================================+==========+====================================+========================+
| DR-1  | At q = 0 rows 0 to 6 code to 432 bits    | High     | A word queue of at least three     | +test=directed (tiles  |
|       | and row 7 to 336, so E5 completes words  |          | words behind E5, with E1 to E5     | 0 and 1), RTL          |
|       | 1 and 2 in one cycle while a slot port   |          | stalled while it cannot take the   | assertions on slot     |
|       | takes one word a cycle. A word was lost, |          | cycle's words. Words past the      | word and queue         |
|       | and a pass ending at 1,352 bits wrote a  |          | fourth are dropped, and a tile is  | overflow               |
|       | fifth word into the next slot.           |          | committed only after its last word |                        |
|       |                                          |          | is written.                        |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-2  | A tile of 1,100 bits at q = 0 and 700 at | Medium   | The burst has ceil(L / 256) beats, | +test=directed (tile   |
|       | q = 1 left q = 0 bits in word 3 of its   |          | the last word is zero past L, and  | 2), comparing the      |
|       | slot, which a four-beat burst sent to    |          | the rest of the 128-byte area is   | whole 128-byte area    |
|       | memory.                                  |          | not written.                       |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-3  | Software cleared ENABLE and wrote new    | High     | The core captures the bases only   | +test=reenable,        |
|       | bases while about 650 cycles of six-pass |          | at the rise of its synchronized    | +test=core_reset       |
|       | tiles were held, so the old frame's last |          | ENABLE, drains every held tile on  |                        |
|       | tiles went to the new addresses. No      |          | a fall, and reports STATUS.IDLE.   |                        |
|       | status showed the drain, and a base      |          |                                    |                        |
|       | write during a core reset was lost.      |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-4  | At two passes a tile an engine used at   | Medium   | The window opens at tile 65 and    | +test=workload,        |
|       | most two of its eight places, so a       |          | spans 512 tiles (workload) or 256  | +test=six_pass         |
|       | window that waited for full tile buffers |          | (six passes).                      |                        |
|       | never opened and no figure was printed.  |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-5  | With one tile context every pass waits   | High     | Each pass sequencer holds two      | +test=workload,        |
|       | for its size decision, 14 cycles a pass. |          | tiles and alternates their passes, | +test=alternate        |
|       | Tiles alternating one and three passes   |          | so the tile buffer port (24 of 32  |                        |
|       | then need 2 x 8 + 4 x 14 = 72 cycles a   |          | cycles) is the limit.              |                        |
|       | pair in one engine, 36 a tile against    |          |                                    |                        |
|       | the 32 of full rate.                     |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-6  | A fixed mapping put engines 0 to 2 on    | Medium   | A tile takes its slot in the       | +test=workload at the  |
|       | slot buffer 0 at five engines. At 2.5    |          | buffer with more free slots. Every | chosen engine count,   |
|       | passes a tile that buffer needed 42 port |          | engine is wired to both buffers,   | queue overflow         |
|       | cycles in every 40.                      |          | which stand together on the east   | assertion              |
|       |                                          |          | edge.                              |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-7  | Five tile buffers of 46.8 um need 234 um | Medium   | The tile buffers form two columns  | CI floorplan check     |
|       | of a core about 245 um tall, leaving no  |          | at five engines, computed from     |                        |
|       | room for halos or pin access.            |          | NUM_ENGINES.                       |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-8  | An SRAM input needs 65 ps of hold at FF  | Medium   | The SRAM clock pins are balanced   | Sign-off timing at FF  |
|       | and a flop gives 43 ps. Clocking the     |          | with the flops and counted in the  | (hold), clock-skew     |
|       | SRAMs early enough would take 42 to 47   |          | skew. Two hold delay cells are     | script                 |
|       | ps of the 80 ps skew at SS.              |          | planned on each of the 1,626 SRAM  |                        |
|       |                                          |          | inputs.                            |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-9  | Valid and ready outputs from             | Low      | The valid, ready and acknowledge   | +test=core_reset,      |
|       | synchronously reset flops stayed high    |          | outputs are ANDed with the reset   | +test=reg_reset,       |
|       | until the first edge after the reset was |          | synchronizer output.               | +test=both_resets      |
|       | asserted, so AWVALID, WVALID and         |          |                                    | (assertions in every   |
|       | pix_ready were high inside ARESETn.      |          |                                    | reset cycle)           |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| DR-10 | The tile buffers block M1 to M4 over     | Low      | Pin layers are given by edge, and  | CI floorplan check     |
|       | most of the west edge, and the AXI pin   |          | the pin spans are derived from the |                        |
|       | span overlapped the slot buffers.        |          | pin counts.                        |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| R2-1  | Tile X is accepted, then a second tile   | High     | A busy table of 64 bits indexed by | +test=random (equal    |
|       | with address X on another engine. The    |          | tile[5:0] holds a new tile whose   | addresses and index    |
|       | second takes fewer passes and is written |          | entry is set until the earlier     | matches)               |
|       | first, then the first overwrites it, so  |          | tile's header response returns.    |                        |
|       | memory ends with the older tile.         |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| R2-2  | Rows of about 200, 200, 200, 200, 52,    | High     | E1 to E5 stall on the words that   | +test=directed (tile   |
|       | 52, 52 and 52 bits at q = 0 with the     |          | E5 will produce in the cycle, and  | 3), queue overflow     |
|       | slot port busy. The read was held only   |          | the row already read waits in a    | assertion              |
|       | on the queue's free places, not on the   |          | holding register.                  |                        |
|       | words of rows already in E1 to E5, so    |          |                                    |                        |
|       | the queue overflowed.                    |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| R2-3  | Rows 0 to 6 reach about 500 bits and row | High     | The queue holds at least three     | +test=directed (tile   |
|       | 7 adds about 300, so the last row        |          | words and the stall counts the     | 4)                     |
|       | completes three words in one cycle,      |          | flushed last word.                 |                        |
|       | against a queue check of two free        |          |                                    |                        |
|       | places.                                  |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| R2-4  | ENABLE falls and rises again before the  | High     | The captured bases wait as a       | +test=reenable         |
|       | block has drained. The core captured the |          | pending set, and no tile is        |                        |
|       | new bases at the rise and wrote the old  |          | accepted, until the core is idle.  |                        |
|       | frame's held tiles to them.              |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| SP-1  | ENABLE is 1 and a core reset occurs.     | Low      | None in the block, since the bases | +test=core_reset       |
|       | Software writes PAYLOAD_BASE_LO at the   |          | are captured as a quasi-static     | (bases written during  |
|       | reg_clk edge at which the core's         |          | level. Software writes the bases   | the reset with ENABLE  |
|       | synchronized ENABLE rises after the      |          | only while ENABLE is 0, as the     | 0)                     |
|       | reset, so the core copies some old and   |          | Interface and the Integration      |                        |
|       | some new bits and the payloads go to     |          | Notes require.                     |                        |
|       | neither address.                         |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
| SP-2  | A copy receives every eighth tile of a   | Medium   | None in the block, whose table     | +test=workload         |
|       | frame (slice = tile[2:0]), so its tiles  |          | index is fixed. The Integration    | (consecutive           |
|       | use 8 of the 64 busy entries. A          |          | Notes require the tiles of one     | addresses). The        |
|       | single-pass tile's header response       |          | copy to differ in address bits     | strided case is not    |
|       | returns about 70 cycles after acceptance |          | [5:0] over any run of 64.          | run.                   |
|       | at a 16-cycle B latency, and the ninth   |          |                                    |                        |
|       | tile, 64 cycles later, waits on it, so   |          |                                    |                        |
|       | full rate is lost.                       |          |                                    |                        |
+-------+------------------------------------------+----------+------------------------------------+------------------------+
