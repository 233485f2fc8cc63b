==============================
Balalaika-FBC Engine Count Run
==============================

1. Result
=========

The block was synthesized once for each legal engine count with the flow's
own script (LVT, SS corner, clock gates inferred, mapped for delay at
1,000 ps). The counts below exclude the SRAM macros, and the cell area is the
Liberty area of the standard cells.

=======  ===============  ======  ===========  ==========  ===========  ============
Engines  Standard cells   Flops   Clock gates  Buffers     Cells (um2)  Macros (um2)
=======  ===============  ======  ===========  ==========  ===========  ============
3        125,892          16,436  44           10,107      14,986       8,132
4        163,510          20,775  56           13,145      19,337       9,688
5        201,248          25,114  68           16,116      23,813       11,244
=======  ===============  ======  ===========  ==========  ===========  ============

Each engine adds about 37,600 cells and 4,350 um2, against the 1,200 um2 that
the floorplan estimate of the Balalaika-FBC Specification, section 9.1,
assumes. Three engines come nearest the planned 50,000 cells, at 2.5 times
that figure.

2. Command
==========

The three runs were made side by side from the project's root, each in a
build folder of its own, with the RTL as it stood at the time:

.. code-block:: sh

   for n in 3 4 5; do
       make synth NUM_ENGINES=$n BUILD=build/flow/engines/$n &
   done
   wait

Each folder then holds ``1_synth.v``, ``reports/synth_stat.txt`` and the
summary ``reports/synth_summary.txt`` from which the table was copied. The
RTL was still being changed, and later runs at three and four engines
differed from these by under 0.2%.
