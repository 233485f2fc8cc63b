==============================================
Balalaika-FBC Busy Table Index ECO: Release 1.2
==============================================

1. Change
=========

Release 1.2 changes the busy table index from ``tile[5:0]`` to
``(tile[5:0] + 3 x (tile[11:6] + tile[17:12])) mod 64`` (Balalaika-FBC
Specification, section 7.4). The change is an ECO on the final database of
Release 1.1 (the build of commit 5ac73fb). The RTL, testbench,
constraints, settings and flow of Release 1.1 are not changed, and make
still builds its database first. The RTL and testbench changes are the
patches ``eco/busy_index_rtl.patch`` and ``eco/busy_index_tb.patch``, which
``make eco-copy`` applies to a copy in ``build/busy_index/src``. The copy is
synthesised by the frozen ``flow/synth.tcl`` and settings (112,368 cells
against 111,899 for Release 1.1), and that netlist is the reference of the
sign-off ``equiv`` check.

2. Edit
=======

``eco/busy_index.tcl`` works on Release 1.1's ``6_final.odb``. It builds one
index cone for each register that holds a tile address: the tile writer's
main and input registers and the AXI master's second header stage. Each
cone is the netlist that Yosys maps from the patched package's function
(``eco/busy_index_cone.tcl``), a carry-save stage of five full adders and a
6-bit adder in 54 SLVT cells. It takes the registers' inverted outputs,
since the scan flops have only QN, and gives the inverted index.

Each pin that bits [5:0] of an address register drive is then sorted by
the registers that its fan-out reaches. A pin whose fan-out ends only on
the registers that read the index (the busy flops and the engines' write
registers for the tile writer, the tracking queue for the AXI master) moves
to the cone's output of its polarity. A pin that also reaches other
registers (the tile descriptor, the main register, the header data of the
W channel, the scan chain) stays, and the cell keeps its place in the old
net and gets a copy on the new one. The edit's own check then finds no pin
of the address bits that still reaches an index reader.

====================================  =======  ======  ========
Item                                  Main     Input   Header
====================================  =======  ======  ========
Cone cells                            54       54      54
Sink pins moved                       54       81      6
Cells copied                          6 INV    6 INV,  6 NOR2
                                               5 BUF
====================================  =======  ======  ========

The 23 copies are the 12 inverters that give the true polarity of the main
and input registers' bits, five buffers below the input register's
inverters, and the six NOR2 gates that select each header bit for both the
W data and the tracking queue.
Copying whole fan-in cones of the 259 registers that change would have
added about 350 cells (review row EC-1). The new cells are placed with every
other cell locked, the 283 nets whose pins changed are routed again by the
routing passes of the frozen ECO stage (``flow/eco.tcl``), and the final
stage's script writes the database, netlist, SPEF and GDS in
``build/busy_index``.

3. Trials
=========

Three trials were routed. The slacks through the cones are from
``eco/busy_index_timing.tcl``, at SS, first on the global route estimate
and then on the extracted parasitics of the routed database.

=====================  ===========  ==============  =============  =====
Trial                  Cells added  Header cone,    Header cone,   Cells
                                    estimate        extracted      moved
=====================  ===========  ==============  =============  =====
LVT, each cell at its  185          +75.7 ps        -58.8 ps       0
neighbours' centre                  (kit RC)
LVT, cones compact,    192          +28.7 ps        -23.1 ps       0
setup repair                        (RC x 1.5)
SLVT, cones compact    185          +59.2 ps        +26.6 ps       0
                                    (RC x 1.5)
=====================  ===========  ==============  =============  =====

In the first trial each cone cell stood at the centre of its own
neighbours, and the header cone spread over 59 um between its registers,
which stand in two groups 70 um apart in the AXI master's column (tile
bits 8 to 10 and 12 to 14 near y = 101 um, the rest near y = 170 um). The
worst path ran from ``h2_header[26]`` through ten cone cells and the old
tracking queue fan-out::

    u_axi_wr.h2_header[26]_reg/QN     190.2 ps slew  134.4 ps
    eco_busy_header_52/SN (FAx1)      123.2 ps slew  123.2 ps
    ...
    u_axi_wr.track_queue[12]_reg/D    slack -58.8 ps (VIOLATED)

The second trial placed each cone at the centre of the registers and
readers that it connects, repaired setup on the new cells only (every other
cell and net dont_touch) on the global route estimate with the layer
capacitance scaled by 1.5, the route stage's factor, and added seven
buffers. Extraction still read 23.1 ps short. A repair of the routed
database on its extracted parasitics changed nothing: it found no buffering
that helped (RSZ-0075) and no larger cone cell. The cones were then mapped
to SLVT cells, which the specification allows to 35% of the cells, and the
third trial met the target of +20 ps with no repair buffer.

Three faults of the script were found on the way. The patterns of the index
readers, written in a braced Tcl list, lost their backslashes, so the
busy flops were not recognised and 52 cells were copied in place of 23. A
timing report in the session that edited the database ended in a
segmentation fault, so the timing is read in a session of its own. The
full-adder map left one adder with a constant input, which is now mapped as
a half adder in gates.

4. Results
==========

The ECO's whole sign-off run on the third trial's build passed every check
but ``record``, which had no row for the configuration yet. The run with
``--record`` then ended in ``SIGNOFF PASS fbc_busy_index: 29 passed``. The
release build (``make signoff`` from a clean checkout of commit d6d4a1b)
repeated it: ``SIGNOFF PASS fbc: 29 passed`` for the frozen design, the
same figures as Release 1.1's build, and ``SIGNOFF PASS fbc_busy_index: 30
passed`` for the ECO, with every own check of both passing and the same
figures as the trial, whose DEF it repeated line for line. Release 1.1's figures are from its own release
build (commit 5ac73fb), and its stride figures from the patched testbench on
its RTL with the Release 1.1 index rule (``make eco-bench-before``).

The figures before and after are listed below.

=================================  ================  =================
Figure                             Release 1.1       Release 1.2
=================================  ================  =================
Setup at SS (sign-off)             +26.6 ps          +24.9 ps
Hold at FF (sign-off)              +2.1 ps           +2.1 ps
Worst path through a cone, SS      none              +26.6 ps (header)
Hold through a cone, FF            none              +62.7 ps (main)
Cells without fill and taps        120,105           120,290
Cells added / removed / resized /                    185 / 0 / 0 / 0
moved (frozen check)
Nets routed again (frozen check)                     311
Ports, pins, pin order, outline,                     0 changes
clock tree, placement
Router violations                  0                 0
Hold cells (check-hold-cells)      2,442             2,442
Clock skew at SS (check-clock)     72.7 ps           72.7 ps
Power, workload (sign-off)         76.70 mW          76.71 mW
Stride 2 / 8 / 64                  7.996 / 12.178 /  7.996 / 7.996 /
                                   70.154            7.996
Stride 49 / 63                     7.996 / 7.996     8.553 / 7.996
=================================  ================  =================

The patched testbench's check that a tile's eight beats carry one address
was seen to fail once, on ``+test=directed +beat_address_fault``, which
moves beat 5 of the third tile to another address::

    ERROR 373.501 ns: tile #2 (address 0x00102, case 2, 2 passes): beat 5
    carries tile address 0x00142, its first beat 0x00102
    BENCH FAIL

The same testbench on the Release 1.1 RTL with the new index model fails
where the old RTL accepts a tile that the new rule holds back (61 failed
checks at stride 49 in ``+test=alternate``, and failures in
``+test=directed``, ``+test=axi_stress`` and ``+test=random``), which shows
that the model tells the two indexes apart. With ``+busy_index=low`` every
run passes on that RTL.

The release commit 9cf6850 differs from d6d4a1b only in the README,
documents, run records, the pending list and the layout picture. On it, on
the release build, ``signoff run signoff/fbc.toml --release`` ended in
``SIGNOFF PASS fbc: 29 passed`` and ``signoff run
signoff/fbc_busy_index.toml --release`` in ``SIGNOFF PASS fbc_busy_index:
30 passed``. ``make handoff`` wrote the views of the ECO database and its
check passed (10 views agree, 737 ports, 120,290 cells).

5. Not checked
==============

The cones' hold is met with margin (+62.7 ps at FF), so the ECO has no
hold repair. The routing passes of the frozen ECO stage keep the router's
own check, and the deck's DRC judges its sample of windows only. The SLVT
logic cells have timing views only through ``eco/cone_liberty.tcl``, because
the frozen ``flow/open.tcl`` reads the SLVT buffers and flops alone; a
session that times the ECO database without it leaves the cones untimed.

The edit's own check, that no pin of the address bits still reaches an
index reader, was not seen to fail on a bad edit; the sign-off ``equiv``
check, which proves the ECO's netlist equal to the patched copy's synthesis,
stands for it. The floorplan check's layer rule ran on a routed database for
the first time here and was not seen to fail on a wire above M7.
