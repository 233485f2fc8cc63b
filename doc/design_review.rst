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
SP-1 to SP-4 were found while the specification was written, CR-1 to CR-5
come from the review of the clock plan, EC-1 to EC-4 from the review of
the busy table index change of Release 1.2, and BG-1 to BG-5 from the review
of the block clock gate of Release 1.3. The specification contains every
fix, and the RTL frozen at commit 8387345, the testbenches and the flow follow
them. The cases of the second review were already handled by the design as
it stood and needed no change. The severity is high where a tile is lost or
written wrong, and among the clock rows where the insertion limit is out of
reach.

Runs named ``+test=NAME`` are runs of the top-level testbench. The engine
unit testbench runs every case tile through one engine with randomly
throttled tile buffer writes, slot port grants and commits, and its directed
runs fill the word queue (``queue_fill_*``) and end passes with rows of three
words (``last_row_*``) under random, periodic, starved and burst grants. The
table names the test or check that holds each case, and a case marked not yet
covered has none in the repository. A result marked pending needs a run
that has not yet been made on the present clock tree. The findings are
listed below.

+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| ID      | Failing case                               | Severity | Fix, or reason for none                  | Covered by                         |
+=========+============================================+==========+==========================================+====================================+
| DR-1    | At q = 0 rows 0 to 6 code to 432 bits and  | High     | A word queue of three words behind E6,   | +test=directed (tiles 0 and 1),    |
|         | row 7 to 336, so the last stage completes  |          | with E1 to E6 stalled while it may not   | engine unit testbench (queue_fill  |
|         | words 1 and 2 in one cycle while a slot    |          | take the words of the rows in E5 and E6. | and last_row runs), RTL assertions |
|         | port takes one word a cycle. A word was    |          | From the row at which a pass passes      | on slot word and queue overflow    |
|         | lost, and a pass ending at 1,352 bits      |          | 1,024 bits no word is pushed, and a tile |                                    |
|         | wrote a fifth word into the next slot.     |          | is committed only after its last word    |                                    |
|         |                                            |          | has left the queue.                      |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-2    | A tile of 1,100 bits at q = 0 and 700 at q | Medium   | The burst has ceil(L / 256) beats, the   | +test=directed (tile 2), comparing |
|         | = 1 left q = 0 bits in word 3 of its slot, |          | last word is zero past L, and the rest   | the whole 128-byte area            |
|         | which a four-beat burst sent to memory.    |          | of the 128-byte area is not written.     |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-3    | Software cleared ENABLE and wrote new      | High     | The core captures the bases only at the  | +test=reenable, +test=registers    |
|         | bases while about 650 cycles of six-pass   |          | rise of its synchronized ENABLE, drains  | (IDLE after the drain)             |
|         | tiles were held, so the old frame's last   |          | every held tile on a fall, and reports   |                                    |
|         | tiles went to the new addresses. No status |          | STATUS.IDLE.                             |                                    |
|         | showed the drain, and a base write during  |          |                                          |                                    |
|         | a core reset was lost.                     |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-4    | At two passes a tile an engine used at     | Medium   | The window opens at tile 65 and spans    | +test=workload, +test=six_pass     |
|         | most two of its eight places, so a window  |          | 512 tiles (workload) or 256 (six         |                                    |
|         | that waited for full tile buffers never    |          | passes).                                 |                                    |
|         | opened and no figure was printed.          |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-5    | With one tile context every pass waits for | High     | Each pass sequencer holds two tiles and  | +test=workload, +test=alternate    |
|         | its size decision, 14 cycles a pass. Tiles |          | alternates their passes, so the tile     |                                    |
|         | alternating one and three passes then need |          | buffer port (20 of 24 cycles at three    |                                    |
|         | 2 x 8 + 4 x 14 = 72 cycles a pair in one   |          | engines) is the limit.                   |                                    |
|         | engine, 36 a tile against the 32 of full   |          |                                          |                                    |
|         | rate.                                      |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-6    | A fixed mapping put engines 0 to 2 on slot | Medium   | A tile takes its slot in the buffer with | +test=workload at three engines.   |
|         | buffer 0 at five engines. At 2.5 passes a  |          | more free slots. Every engine is wired   | Five engines is not yet covered.   |
|         | tile that buffer needed 42 port cycles in  |          | to both buffers, which stand together on |                                    |
|         | every 40.                                  |          | the east edge.                           |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-7    | Five tile buffers of 46.8 um need 234 um   | Medium   | The tile buffers form two columns at     | Not yet covered. No floorplan at   |
|         | of a core about 245 um tall, leaving no    |          | five engines, computed from NUM_ENGINES. | five engines has been built, and   |
|         | room for halos or pin access.              |          |                                          | three engines use one column.      |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-8    | An SRAM input needs 65 ps of hold at FF    | Medium   | Each SRAM clock pin is scheduled up to   | Sign-off timing at FF for hold.    |
|         | and a flop gives 43 ps. Clocking the SRAMs |          | 42 ps ahead of the flops at SS, the room | Clock script                       |
|         | early enough would take 42 to 47 ps of the |          | that the skew limit leaves               | (scripts/check_clock.tcl) for      |
|         | 80 ps skew at SS.                          |          | (Balalaika-FBC Specification, section    | skew. Release 1.1 build: 1,002     |
|         |                                            |          | 11.5), and hold repair adds delay cells  | hold cells on SRAM inputs, against |
|         |                                            |          | where the lead falls short.              | 1,672 in Release 1.0               |
|         |                                            |          |                                          | (Balalaika-FBC Seventh Route:      |
|         |                                            |          |                                          | Release 1.1).                      |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-9    | Valid and ready outputs from synchronously | Low      | The valid, ready and acknowledge outputs | +test=core_reset, +test=reg_reset, |
|         | reset flops stayed high until the first    |          | are ANDed with the reset synchronizer    | +test=both_resets (checked at both |
|         | edge after the reset was asserted, so      |          | output.                                  | clock edges in every reset cycle)  |
|         | AWVALID, WVALID and pix_ready were high    |          |                                          |                                    |
|         | inside ARESETn.                            |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| DR-10   | The tile buffers block M1 to M4 over most  | Low      | Pin layers are given by edge, and the    | CI floorplan check                 |
|         | of the west edge, and the AXI pin span     |          | pin spans are derived from the pin       | (scripts/check_floorplan.tcl): pin |
|         | overlapped the slot buffers.               |          | counts.                                  | edges and layers, AXI pins within  |
|         |                                            |          |                                          | the slot buffers' span, macro      |
|         |                                            |          |                                          | orientation                        |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2-1    | Tile X is accepted, then a second tile     | High     | None needed. The design already holds    | +test=directed (equal addresses,   |
|         | with address X on another engine. The      |          | such a tile with its busy table of 64    | an index match), +test=random      |
|         | second takes fewer passes and is written   |          | bits indexed by tile[5:0]. A tile whose  |                                    |
|         | first, then the first overwrites it, so    |          | entry is set waits at its first beat     |                                    |
|         | memory ends with the older tile.           |          | until the earlier tile's header response |                                    |
|         |                                            |          | clears the entry.                        |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2-2    | Rows of about 200, 200, 200, 200, 52, 52,  | High     | None needed. The design already stalls   | Engine unit testbench, queue_fill  |
|         | 52 and 52 bits at q = 0 with the slot port |          | E1 to E6 a cycle ahead on bounds of the  | runs under random, periodic,       |
|         | busy. The read was held only on the        |          | words of the rows in E5 and E6. No read  | starved and burst grants.          |
|         | queue's free places, not on the words of   |          | is issued ahead of a predicted stall,    | +test=directed (tile 3). Queue     |
|         | rows already in the pipeline, so the queue |          | and the row that E0 delivers in a        | overflow assertion, seen to fire   |
|         | overflowed.                                |          | stalled cycle waits in a holding         | in the overflow_check run.         |
|         |                                            |          | register.                                |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2-3    | Rows 0 to 6 reach about 500 bits and row 7 | High     | None needed. The design's queue already  | Engine unit testbench, last_row    |
|         | adds about 300, so the last row completes  |          | holds three words, and the stall bound   | runs under random, periodic,       |
|         | three words in one cycle, against a queue  |          | of a pass's last row counts its flushed  | starved and burst grants.          |
|         | check of two free places.                  |          | word.                                    | +test=directed (tile 4).           |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| R2-4    | ENABLE falls and rises again before the    | High     | None needed. The design already keeps    | +test=reenable                     |
|         | block has drained. The core captured the   |          | the captured bases as a pending set and  |                                    |
|         | new bases at the rise and wrote the old    |          | accepts no tile until the core is idle.  |                                    |
|         | frame's held tiles to them.                |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| SP-1    | ENABLE is 1 and a core reset occurs.       | Low      | None in the block, since the bases are   | +test=reenable (bases written      |
|         | Software writes PAYLOAD_BASE_LO at the     |          | captured as a quasi-static level.        | during a core reset with ENABLE 0, |
|         | reg_clk edge at which the core's           |          | Software writes the bases only while     | then enabled)                      |
|         | synchronized ENABLE rises after the reset, |          | ENABLE is 0, as the Interface and the    |                                    |
|         | so the core copies some old and some new   |          | Integration Notes require.               |                                    |
|         | bits and the payloads go to neither        |          |                                          |                                    |
|         | address.                                   |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| SP-2    | A copy receives every eighth tile of a     | Medium   | Release 1.2 changes the busy table index | +test=alternate, strides 8 and 64: |
|         | frame (slice = tile[2:0]), so its tiles    |          | to (tile[5:0] + 3 x (tile[11:6] +        | 7.998 cycles a tile on Release     |
|         | use 8 of the 64 busy entries. A single-    |          | tile[17:12])) mod 64 by ECO              | 1.4, against 12.180 and 70.156 on  |
|         | pass tile's header response returns about  |          | (Balalaika-FBC Specification, section    | the Release 1.1 RTL with           |
|         | 70 cycles after acceptance at a 16-cycle B |          | 7.4), which spreads every power-of-two   | +busy_index=low (testbench of      |
|         | latency, and the ninth tile, 64 cycles     |          | stride. The Integration Notes list the   | commit 1d651b6)                    |
|         | later, waits on it, so full rate is lost.  |          | strides that still lose rate.            |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| SP-3    | The workload run queues tiles averaging    | Medium   | The workload run queues blocks of 64     | +test=workload, +test=alternate    |
|         | 2.0 passes whatever the engine count. If   |          | tiles holding 32 x NUM_ENGINES passes,   |                                    |
|         | trial synthesis fixes five engines, the    |          | which average NUM_ENGINES / 2.           |                                    |
|         | required load is 2.5 passes, and the       |          |                                          |                                    |
|         | figure no longer measures the requirement. |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| SP-4    | A counter read is raised in the first      | Low      | The register port's synchronizers of the | +test=reg_reset (counter read      |
|         | cycle after a register reset. The port's   |          | core's acknowledge and ready flag have   | right after the reset)             |
|         | synchronizer of the core's ready flag      |          | no reset, so the read returns the count. |                                    |
|         | restarts at 0, so the read is answered at  |          |                                          |                                    |
|         | once with 0 instead of the count.          |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| CR-1    | With LVT cells the trunk alone costs about | High     | The gates and the tree buffers are SLVT, | Balalaika-FBC Clock Tree Structure |
|         | 0.84 ps/um, and the balanced LVT tree      |          | a BUFx24 at the clock pin drives the     | Run: latest branch 503 to 300 ps   |
|         | reached 504 to 593 ps at SS (Balalaika-FBC |          | trunk, and gate copies near their loads  | at clock tree synthesis. Clock     |
|         | Clock Tree Balance Run, section 1) against |          | take the place of buffer levels          | script (scripts/check_clock.tcl)   |
|         | the cap of 350 ps.                         |          | (Balalaika-FBC Specification, section    | on the final database of the fifth |
|         |                                            |          | 11.2).                                   | routed build: 331.2 / 265.2 /      |
|         |                                            |          |                                          | 231.9 ps at SS / TT / FF, met.     |
|         |                                            |          |                                          |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| CR-2    | A leaf gate with 64 sinks exceeds 60 ps of | Medium   | Each leaf gate is cloned into copies of  | Sign-off clocks check on the final |
|         | clock-pin slew at TT (81 ps for ICGx4).    |          | at most 32 sinks, each an ICGx8DC at the | database of the fifth routed       |
|         |                                            |          | centre of its cluster.                   | build: passed, worst clock pin     |
|         |                                            |          |                                          | slew 54.7 ps at TT, after the ECO  |
|         |                                            |          |                                          | stage split one leaf gate copy     |
|         |                                            |          |                                          | whose 29 sinks read 77.4 ps at SS. |
|         |                                            |          |                                          | A trial route before the 50 um     |
|         |                                            |          |                                          | cluster span rule had 91 pins over |
|         |                                            |          |                                          | 60 ps.                             |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| CR-3    | Gate delays range from 29 to 85 ps at SS.  | Medium   | The balance is at the mean arrival of    | Skew of the clock script on the    |
|         | With the balance point at the gates'       |          | the flop pins, with each gate's delay    | final database of the fifth routed |
|         | inputs, that spread lies below it and eats |          | counted, because each branch starts at a | build: 64.5 / 53.0 / 48.7 ps at SS |
|         | most of the 80 ps skew.                    |          | gate's clock pin.                        | / TT / FF, met. Branch reports of  |
|         |                                            |          |                                          | the balance at clock tree          |
|         |                                            |          |                                          | synthesis (Balalaika-FBC Clock     |
|         |                                            |          |                                          | Tree Structure Run).               |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| CR-4    | An SRAM input needs 65 ps of hold at FF,   | Medium   | Hold is met by delay cells, inserted by  | Count of hold cells by path class  |
|         | plus OCV and the local skew. Scan links    |          | hold repair at clock tree synthesis, at  | (scripts/count_hold_cells.tcl) on  |
|         | between gate copies of unequal load miss   |          | the route stage and in the ECO stage,    | the final database of the Release  |
|         | hold by about 21 ps.                       |          | each with a setup margin. The SRAM       | 1.1 build: 1,002 on SRAM inputs,   |
|         |                                            |          | clocks lead the flops, and the scan      | 669 on scan, 771 functional        |
|         |                                            |          | chains are stitched again by leaf clock  | (2,442), against 8,479 in Release  |
|         |                                            |          | net after the clock tree.                | 1.0. Sign-off hold: +2.1 ps at FF  |
|         |                                            |          |                                          | in func and shift, met.            |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| CR-5    | Without a gate for each engine, the        | Medium   | The engine gates are kept, as cloned     | Power script                       |
|         | buffers that drive an idle engine's leaf   |          | copies that share the enable and drive   | (scripts/check_power.tcl) on the   |
|         | gates keep switching, and idle power could |          | the leaf gates directly.                 | final database of the fifth routed |
|         | reach 15 to 22% of full load against the   |          |                                          | build, with the balance buffers    |
|         | limit of 15%.                              |          |                                          | shared across branches: idle 13.5% |
|         |                                            |          |                                          | and quarter load 30.2% of full     |
|         |                                            |          |                                          | load, met. The third routed build, |
|         |                                            |          |                                          | with a chain at each branch head,  |
|         |                                            |          |                                          | read 15.4%.                        |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| EC-1    | The new index changes the next state of    | High     | The ECO adds one index cone of 54 cells  | Frozen check of the ECO's sign-off |
|         | 259 registers (64 busy flops, three write  |          | for each address register and moves to   | in make signoff: 185 cells added,  |
|         | registers and 32 x 6 tracking queue bits). |          | it only the readers of tile bits [5:0]:  | 0 removed, resized or moved,       |
|         | Their fan-in cones, copied whole from the  |          | the mark decoder, both lookups and the   | against a goal of 185 (the first   |
|         | resynthesised netlist, bring about 350     |          | tracking queue's write data. The 23      | trial's count). Sign-off equiv of  |
|         | cells against a goal of 300.               |          | cells that also feed other registers are | the ECO's netlist with the patched |
|         |                                            |          | copied (Balalaika-FBC Busy Table Index   | copy's synthesis: passed.          |
|         |                                            |          | ECO, section 2).                         |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| EC-2    | The plain sum of the three fields maps     | High     | The index is (tile[5:0] + 3 x            | +test=alternate on Release 1.4:    |
|         | tiles 63 apart to one entry at 97.6% of    |          | (tile[11:6] + tile[17:12])) mod 64,      | 7.998 cycles a tile at strides 2,  |
|         | bases, and strides 7 and 9 at about 97%,   |          | which meets a held index at no           | 8 and 64, 8.717 at 49, 7.998 at    |
|         | all of which Release 1.1 runs at full      |          | power-of-two stride and at most 42.7% at | 63. On the Release 1.1 RTL: 7.998, |
|         | rate.                                      |          | strides 1 to 60. The integration rule is | 12.180, 70.156, 7.998 and 7.998    |
|         |                                            |          | replaced by the strides that lose rate.  | (testbench of commit 1d651b6).     |
|         |                                            |          |                                          | scripts/count_busy_strides.py for  |
|         |                                            |          |                                          | the shares.                        |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| EC-3    | Engines finish out of order, so a six-pass | Medium   | Each strided sequence prints, at each    | +test=alternate on Release 1.2: no |
|         | tile can stay held while younger tiles     |          | acceptance, the age in tiles of the      | wait at strides 2, 8, 63 and 64,   |
|         | finish, and a count of held tiles does not |          | oldest held tile and whether the tile    | and 20 of 576 tiles at stride 49.  |
|         | show why a tile waited.                    |          | waited on an index hit, and a count of   | On Release 1.1: 111 at stride 8    |
|         |                                            |          | waits at its end.                        | and 575 at stride 64.              |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| EC-4    | Beat 0 at 0x00040 and beats 1 to 7 at      | Low      | The interface states that any differing  | Balalaika-FBC Interface, section   |
|         | 0x00000. Bits [5:0] agree, so Release 1.1  |          | address bit can leave an entry set. The  | 2.1. A testbench check fails a run |
|         | left nothing set. With the new index the   |          | rule that the eight beats of a tile      | in which a tile's beats carry two  |
|         | mark and the clear go to different         |          | carry one address is unchanged.          | addresses, seen to fail with       |
|         | entries, and the marked entry stays set    |          |                                          | +beat_address_fault on             |
|         | until a core reset.                        |          |                                          | +test=directed.                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| BG-1    | A counter read arrives while the gate is   | High     | The gathered register block_active_q     | Forced-open comparison             |
|         | closed. The request synchronizer opens     |          | also samples pix_valid, each             | (tests/gate_compare) on the 12     |
|         | edge k+1, but in cycle k+1 the difference  |          | synchronizer difference and the reset    | bench runs and 10 wake runs: no    |
|         | is gone and the gathered register still    |          | term, so every wake opens at least two   | difference. Dropping pix_valid     |
|         | holds the terms of cycle k, so edge k+2    |          | edges (Balalaika-FBC Specification,      | from the gathered register alone   |
|         | stays closed and the acknowledge slips a   |          | section 11.1). The snapshot responder's  | is caught by the wake pixel run.   |
|         | cycle. A first beat followed by a one-     |          | flags run on the free branch.            | Dropping request_change from it    |
|         | cycle gap in pix_valid loses its write-    |          |                                          | alone is caught by nothing,        |
|         | data load the same way.                    |          |                                          | because the responder's flags are  |
|         |                                            |          |                                          | on the free branch (listed as      |
|         |                                            |          |                                          | redundant in the run record).      |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| BG-2    | The enable is cleared in mid-frame and the | High     | The specification derives the settle     | Wake run +test=disable: IDLE read  |
|         | last header B response is taken at edge m. |          | count from the longest chain still       | as 1 after the last B response     |
|         | A gated IDLE flop fed from the gathered    |          | changing after a unit falls idle. Every  | with the gate closed. Forced-open  |
|         | register would load 1 at m+2, which never  |          | chain ends within the edge that          | comparison on every run. A trial   |
|         | comes, so software waits on an idle block. |          | block_active_q keeps open, the engine's  | with the gate held one more edge   |
|         |                                            |          | through the pass controller's term, so   | let the drops of pass_active and   |
|         |                                            |          | the count is 0. IDLE stays behind the    | reg_core_active go uncaught, so    |
|         |                                            |          | gate.                                    | the count stays 0.                 |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| BG-3    | One ICGx8DC copy in place of each first-   | Medium   | Each first-level buffer becomes a BUFx24 | Clock tree synthesis: latest sink  |
|         | level BUFx16f takes 39 to 65 ps into 46 to |          | last trunk stage, and each second-level  | 315.1 ps and skew 43.6 ps at SS on |
|         | 92 fF at SS against 32 to 49 ps for the    |          | buffer is replaced by two copies at no   | placement parasitics (stage        |
|         | buffer, with 61 to 118 ps of output slew,  |          | more than 46 fF each. Copies in the      | report). Final database (make      |
|         | and either form of the gate spends 10 to   |          | first level, driven from the trunk's     | check-clock): insertion 324.3 /    |
|         | 20 ps of the 20.8 ps left under the cap.   |          | repeater, saw 197 ps of slew at SS and   | 268.6 / 243.4 ps and skew 59.5 /   |
|         |                                            |          | cost about +23 ps. The budget is derived | 51.6 / 61.2 ps at SS, TT and FF,   |
|         |                                            |          | level by level in the specification,     | release build of 5914948.          |
|         |                                            |          | section 11.4.                            |                                    |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| BG-4    | The reset synchronizer's output is         | Low      | The reset term enters the enable from    | Wake runs at the minimum length    |
|         | asserted asynchronously. If it fed the     |          | block_reset_q, a free-branch flop that   | from a closed gate, core reset     |
|         | enable directly and core_rst_n fell near a |          | samples the synchronizer's output. The   | alone, register reset alone and    |
|         | copy's clock edge while the gate was       |          | core reset needs three edges instead of  | both, also at 3 and 2 cycles.      |
|         | closed, the latch could resolve late and   |          | two, within the six that the 4-cycle     | Four-state reset simulation        |
|         | send a runt pulse down every gated branch, |          | minimum gives, so the interface's        | (tests/xcheck), which fails with   |
|         | the SRAM clock pins included.              |          | minimum does not change.                 | block_reset_q dropped.             |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+
| BG-5    | At one single-pass tile per 32 cycles the  | Low      | Quarter-load and full-load standard-cell | make check-power on the final      |
|         | gate never closes, while the copies'       |          | power are each held within 2% of Release | database: full load 41.25 mW (0.7% |
|         | heavier clock pins, the free branch's      |          | 1.2's (12.96 and 41.56 mW).              | under Release 1.2), quarter 12.64  |
|         | buffers and the gather add a little power, |          |                                          | mW (2.5% under, outside the band   |
|         | so a goal of no more than 31.2% had no     |          |                                          | on the low side), idle 0.69 mW     |
|         | tolerance.                                 |          |                                          | (1.7% of full), release build of   |
|         |                                            |          |                                          | 5914948.                           |
+---------+--------------------------------------------+----------+------------------------------------------+------------------------------------+

The grant path that placement found between the slot ports and the engines'
word queues was a timing path of the implementation, not a fault of the plan,
so it has no row. The circular word queue of the Balalaika-FBC
Specification, section 3.3, and a shorter arbiter in the slot ports removed
it.

2. Surviving mutants
====================

The mutation run of the sign-off simulates the netlist with 30 drawn
mutants, and the release build's run catches 27 of them, against a bar of
26. The three survivors are listed below with the reason that no run of the
testbench catches them.

+------------------------+---------------------------------------------------+
| Mutant                 | Reason                                            |
+========================+===================================================+
| Reset value of the     | The false grant lasts only through the core reset |
| pass controller's slot | and its first cycle, so it shows at no port. The  |
| grant                  | RTL assertion ``slot_granted_while_open`` fires,  |
|                        | but the netlist has no assertions.                |
+------------------------+---------------------------------------------------+
| ``last_started`` of    | It changes only the order of two contexts' passes |
| the pass sequencer     | that become ready in one cycle, which the         |
| stuck at 1             | interface leaves free. Directed sweeps of 350     |
|                        | tile pairs found no tie that moves a burst.       |
+------------------------+---------------------------------------------------+
| Word-queue stall       | A monitor over every run and six random seeds met |
| (``e5_quiet``)         | the mutant's condition 2,063 times and never with |
|                        | two words queued. By reasoning, not a proof, a    |
|                        | word is granted within three cycles at three      |
|                        | engines, AXI back-pressure included.              |
+------------------------+---------------------------------------------------+
