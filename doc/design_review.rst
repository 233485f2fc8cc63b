==============================
Balalaika-FBC Design Review
==============================

1. Findings
===========

The plan was reviewed by working concrete cases through it. The cases cover
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults shown by a failing case are kept. Rows DR-1 to DR-10 come from the
review of the first plan, R2-1 to R2-4 from the review of the revised plan,
and SP-1 to SP-4 were found while the specification was written. The
specification contains every fix, and a row says so where the RTL or the
testbench does not yet follow it. The severity is high where a tile is lost or
written wrong.

Runs named ``+test=NAME`` are runs of the top-level testbench, and
``tests/engine`` is the engine's unit testbench, which runs every case tile
through one engine with randomly throttled tile buffer writes, slot port grants
and commits. A case marked not yet covered has no test or check in the repository
that holds it. The findings are listed below.

+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| ID      | Failing case                               | Severity   | Fix, or reason for none              | Covered by                 |
+=========+============================================+============+======================================+============================+
| DR-1    | At q = 0 rows 0 to 6 code to 432 bits and  | High       | A word queue of three words behind   | +test=directed (tiles 0    |
|         | row 7 to 336, so the last stage completes  |            | E6, with E1 to E6 stalled while it   | and 1), tests/engine, RTL  |
|         | words 1 and 2 in one cycle while a slot    |            | may not take the words of the rows   | assertions on slot word    |
|         | port takes one word a cycle. A word was    |            | in E5 and E6. From the row at which  | and queue overflow         |
|         | lost, and a pass ending at 1,352 bits      |            | a pass passes 1,024 bits no word is  |                            |
|         | wrote a fifth word into the next slot.     |            | pushed, and a tile is committed only |                            |
|         |                                            |            | after its last word has left the     |                            |
|         |                                            |            | queue.                               |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-2    | A tile of 1,100 bits at q = 0 and 700 at q | Medium     | The burst has ceil(L / 256) beats,   | +test=directed (tile 2),   |
|         | = 1 left q = 0 bits in word 3 of its slot, |            | the last word is zero past L, and    | comparing the whole        |
|         | which a four-beat burst sent to memory.    |            | the rest of the 128-byte area is not | 128-byte area              |
|         |                                            |            | written.                             |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-3    | Software cleared ENABLE and wrote new      | High       | The core captures the bases only at  | +test=reenable,            |
|         | bases while about 650 cycles of six-pass   |            | the rise of its synchronized ENABLE, | +test=registers (IDLE      |
|         | tiles were held, so the old frame's last   |            | drains every held tile on a fall,    | after the drain)           |
|         | tiles went to the new addresses. No status |            | and reports STATUS.IDLE.             |                            |
|         | showed the drain, and a base write during  |            |                                      |                            |
|         | a core reset was lost.                     |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-4    | At two passes a tile an engine used at     | Medium     | The window opens at tile 65 and      | +test=workload,            |
|         | most two of its eight places, so a window  |            | spans 512 tiles (workload) or 256    | +test=six_pass             |
|         | that waited for full tile buffers never    |            | (six passes).                        |                            |
|         | opened and no figure was printed.          |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-5    | With one tile context every pass waits for | High       | Each pass sequencer holds two tiles  | +test=workload,            |
|         | its size decision, 14 cycles a pass. Tiles |            | and alternates their passes, so the  | +test=alternate            |
|         | alternating one and three passes then need |            | tile buffer port (24 of 32 cycles)   |                            |
|         | 2 x 8 + 4 x 14 = 72 cycles a pair in one   |            | is the limit.                        |                            |
|         | engine, 36 a tile against the 32 of full   |            |                                      |                            |
|         | rate.                                      |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-6    | A fixed mapping put engines 0 to 2 on slot | Medium     | A tile takes its slot in the buffer  | +test=workload at the      |
|         | buffer 0 at five engines. At 2.5 passes a  |            | with more free slots. Every engine   | chosen engine count        |
|         | tile that buffer needed 42 port cycles in  |            | is wired to both buffers, which      |                            |
|         | every 40.                                  |            | stand together on the east edge.     |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-7    | Five tile buffers of 46.8 um need 234 um   | Medium     | The tile buffers form two columns at | CI floorplan check, not    |
|         | of a core about 245 um tall, leaving no    |            | five engines, computed from          | yet covered                |
|         | room for halos or pin access.              |            | NUM_ENGINES.                         |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-8    | An SRAM input needs 65 ps of hold at FF    | Medium     | The SRAM clock pins are balanced     | Sign-off timing at FF      |
|         | and a flop gives 43 ps. Clocking the SRAMs |            | with the flops and counted in the    | (hold). Clock-skew script, |
|         | early enough would take 42 to 47 ps of the |            | skew. Two hold delay cells are       | not yet covered            |
|         | 80 ps skew at SS.                          |            | planned on each of the 1,626 SRAM    |                            |
|         |                                            |            | inputs.                              |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-9    | Valid and ready outputs from synchronously | Low        | The valid, ready and acknowledge     | +test=core_reset,          |
|         | reset flops stayed high until the first    |            | outputs are ANDed with the reset     | +test=reg_reset,           |
|         | edge after the reset was asserted, so      |            | synchronizer output.                 | +test=both_resets (checked |
|         | AWVALID, WVALID and pix_ready were high    |            |                                      | at both clock edges in     |
|         | inside ARESETn.                            |            |                                      | every reset cycle)         |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| DR-10   | The tile buffers block M1 to M4 over most  | Low        | Pin layers are given by edge, and    | CI floorplan check, not    |
|         | of the west edge, and the AXI pin span     |            | the pin spans are derived from the   | yet covered                |
|         | overlapped the slot buffers.               |            | pin counts.                          |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| R2-1    | Tile X is accepted, then a second tile     | High       | A busy table of 64 bits indexed by   | +test=directed (equal      |
|         | with address X on another engine. The      |            | tile[5:0]. A tile whose entry is set | addresses, an index        |
|         | second takes fewer passes and is written   |            | is held at its first beat until the  | match), +test=random       |
|         | first, then the first overwrites it, so    |            | earlier tile's header response       |                            |
|         | memory ends with the older tile.           |            | clears the entry.                    |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| R2-2    | Rows of about 200, 200, 200, 200, 52, 52,  | High       | E1 to E6 stall a cycle ahead on      | +test=directed (tile 3),   |
|         | 52 and 52 bits at q = 0 with the slot port |            | bounds of the words of the rows in   | tests/engine with          |
|         | busy. The read was held only on the        |            | E5 and E6. No read is issued ahead   | throttled slot grants,     |
|         | queue's free places, not on the words of   |            | of a predicted stall, and the row    | queue overflow assertion   |
|         | rows already in the pipeline, so the queue |            | that E0 delivers in a stalled cycle  |                            |
|         | overflowed.                                |            | waits in a holding register.         |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| R2-3    | Rows 0 to 6 reach about 500 bits and row 7 | High       | The queue holds three words, and the | +test=directed (tile 4),   |
|         | adds about 300, so the last row completes  |            | stall bound of a pass's last row     | tests/engine               |
|         | three words in one cycle, against a queue  |            | counts its flushed word.             |                            |
|         | check of two free places.                  |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| R2-4    | ENABLE falls and rises again before the    | High       | The captured bases wait as a pending | +test=reenable             |
|         | block has drained. The core captured the   |            | set, and no tile is accepted, until  |                            |
|         | new bases at the rise and wrote the old    |            | the core is idle.                    |                            |
|         | frame's held tiles to them.                |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| SP-1    | ENABLE is 1 and a core reset occurs.       | Low        | None in the block, since the bases   | +test=reenable (bases      |
|         | Software writes PAYLOAD_BASE_LO at the     |            | are captured as a quasi-static       | written during a core      |
|         | reg_clk edge at which the core's           |            | level. Software writes the bases     | reset with ENABLE 0, then  |
|         | synchronized ENABLE rises after the reset, |            | only while ENABLE is 0, as the       | enabled)                   |
|         | so the core copies some old and some new   |            | Interface and the Integration Notes  |                            |
|         | bits and the payloads go to neither        |            | require.                             |                            |
|         | address.                                   |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| SP-2    | A copy receives every eighth tile of a     | Medium     | None in the block, whose table index | +test=workload             |
|         | frame (slice = tile[2:0]), so its tiles    |            | is fixed. The Integration Notes      | (consecutive addresses).   |
|         | use 8 of the 64 busy entries. A single-    |            | require the tiles of one copy to     | The strided case is not    |
|         | pass tile's header response returns about  |            | differ in address bits [5:0] over    | yet covered.               |
|         | 70 cycles after acceptance at a 16-cycle B |            | any run of 64.                       |                            |
|         | latency, and the ninth tile, 64 cycles     |            |                                      |                            |
|         | later, waits on it, so full rate is lost.  |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| SP-3    | The workload run queues tiles averaging    | Medium     | The workload mix must average        | Not yet covered            |
|         | 2.0 passes whatever the engine count. If   |            | NUM_ENGINES / 2 passes, as the       |                            |
|         | trial synthesis fixes five engines, the    |            | Specification, section 7.3 defines   |                            |
|         | required load is 2.5 passes, and the       |            | the run. The testbench does not yet  |                            |
|         | figure no longer measures the requirement. |            | follow it.                           |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+
| SP-4    | A counter read is raised in the first      | Low        | The Interface, section 6.3 requires  | +test=reg_reset (counter   |
|         | cycle after a register reset. The port's   |            | the count. The RTL does not yet      | read right after the       |
|         | synchronizer of the core's ready flag      |            | follow it.                           | reset)                     |
|         | restarts at 0, so the read is answered at  |            |                                      |                            |
|         | once with 0 instead of the count.          |            |                                      |                            |
+---------+--------------------------------------------+------------+--------------------------------------+----------------------------+

