=======================
Balalaika-FBC Power Run
=======================

1. Run
======

The power check (``make check-power`` with ``SPEF`` set) was run on the final
database of the second routed build, built from the files of commit 2929f39,
with its extracted parasitics, at TT (0.7 V, 25 C), the corner at which
sign-off judges power. Full load is the testbench's workload run
(``+test=workload``) over its own interval window, tiles 65 to 576, which ran
from 683.0 to 4,778.8 ns (4,096 cycles). The run was recorded at the block's
ports on the RTL and replayed on the final netlist, which matched every
output in every cycle. Quarter load (one single-pass tile every 32 cycles)
and idle (enabled, no tiles) are the power bench's own runs, each over 1,000
cycles after 1,000 cycles of warm-up. The quarter-load window took 31 tiles.

2. Result
=========

The table below gives the power at each load in mW. Cells are the standard
cells (internal, switching and leakage), and the SRAM column counts the six
macros as sign-off does, their Liberty power plus the locked 5 mW for each
64x256 macro and 2 mW for the 256x32 (27 mW in all). Every pin of the design
(449,253) took its activity from the runs.

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       25.390    15.958     0.152    41.500  38.386  79.885
Quarter  100%       6.386     3.424      0.167    9.977   29.970  39.947
Idle     100%       1.935     0.596      0.163    2.695   27.773  30.468
=======  =========  ========  =========  =======  ======  ======  ======

The ratios of standard-cell power, from the check's report:

.. code-block:: text

    idle     standard cells at   6.5% of full load, target at most 15%  PASS
    quarter  standard cells at  24.0% of full load, target at most 40%  PASS

Before this run the check took its full load from the power bench's own
mix of blocks of 64 tiles over a 1,000-cycle window. The testbench's workload
window carries more passes, and the ratios fall accordingly.

================================  ===================  ==================
Figure                            Power bench mix      Testbench workload
================================  ===================  ==================
Full load, standard cells (mW)    38.16                41.50
Idle / full                       7.1%                 6.5%
Quarter / full                    26.1%                24.0%
================================  ===================  ==================

3. Third routed build
=====================

The same check on the final database of the third routed build (files of
commit 8a60df3, the cloned clock tree) gave the table below, in mW.

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       25.176    17.377     0.211    42.765  38.386  81.150
Quarter  100%       8.482     4.960      0.222    13.664  29.970  43.634
Idle     100%       4.332     2.038      0.217     6.587  27.773  34.360
=======  =========  ========  =========  =======  ======  ======  ======

.. code-block:: text

    idle     standard cells at  15.4% of full load, target at most 15%  FAIL
    quarter  standard cells at  32.0% of full load, target at most 40%  PASS

Idle power rose from 2.70 to 6.59 mW with the new tree. The upper tree now
reaches 763 gate clock pins instead of the engine gates and a few dozen
unit gates, and the 1,089 balance buffers sit at the branch heads, ahead of
the gates, so all of them switch while the block is idle. This is the case
of the review row CR-5, and it stays open. Balance buffers placed below the
gates would stop with them, but were not built.

4. Fifth routed build
=====================

The same check on the final database of the fifth routed build
(Balalaika-FBC Fifth Route and Sign-off), whose tree shares the balance
buffers across branches (700 at clock tree synthesis instead of 1,738),
gave the table below, in mW.

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       23.214    17.043     0.212    40.470  38.386  78.855
Quarter  100%       7.261     4.722      0.223    12.207  29.970  42.177
Idle     100%       3.390     1.840      0.218    5.449   27.773  33.222
=======  =========  ========  =========  =======  ======  ======  ======

.. code-block:: text

    idle     standard cells at  13.5% of full load, target at most 15%  PASS
    quarter  standard cells at  30.2% of full load, target at most 40%  PASS

5. Release build
================

The check of ``make signoff`` on the release build (commit 48e0ee2,
Balalaika-FBC Sixth Route: V1 Guards, Release) read, in mW:

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       23.214    17.044     0.212    40.470  38.386  78.856
Quarter  100%       7.261     4.722      0.223    12.207  29.970  42.177
Idle     100%       3.390     1.840      0.218    5.449   27.773  33.222
=======  =========  ========  =========  =======  ======  ======  ======

Idle is 13.5% and quarter load 30.2% of full-load standard-cell power, so
both ratios meet their targets. The figures agree with the fifth build's to
0.001 mW.

6. Release 1.1 build
====================

The check of ``make signoff`` on the build of Release 1.1 (commit 5ac73fb,
Balalaika-FBC Seventh Route: Release 1.1) read, in mW:

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       23.813    17.505     0.225    41.543  38.386  79.929
Quarter  100%       7.647     5.069      0.236    12.952  29.970  42.922
Idle     100%       3.676     2.138      0.230    6.044   27.773  33.818
=======  =========  ========  =========  =======  ======  ======  ======

Idle is 14.5% and quarter load 31.2% of full-load standard-cell power, so
both ratios meet their targets, idle with 0.5 points to spare against 1.5
in Release 1.0. Idle power rose by 0.60 mW, mostly internal power (+0.29
mW) and switching (+0.30 mW). The release build has 920 clock gate copies
against 763, since the leaf clusters are smaller, and their clock pins
switch while the block is idle and enabled. That cause was read from the
gate counts and was not measured gate by gate.

7. Release 1.2 build
====================

The check of ``make signoff`` on the ECO database of Release 1.2 (commit
d6d4a1b, Balalaika-FBC Busy Table Index ECO: Release 1.2), with its SPEF
and the activity of the patched copy, read, in mW:

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       23.816    17.513     0.226    41.556  38.386  79.941
Quarter  100%       7.650     5.074      0.238    12.961  29.970  42.931
Idle     100%       3.676     2.139      0.231    6.047   27.773  33.820
=======  =========  ========  =========  =======  ======  ======  ======

Idle is 14.6% (14.551%) and quarter load 31.2% of full-load standard-cell
power, so both ratios meet their targets. Against Release 1.1 the cells'
power rose by 0.013 mW at full load and 0.003 mW when idle: the index cones
switch only when a tile address register loads, and their 162 SLVT cells
add 0.001 mW of leakage.

8. Estimates and what was not checked
=====================================

The SRAM figures rest on the macros' typical-only Liberty and on the fixed
figures of the locked limits, so the SRAM and total columns are estimates.
The standard-cell figures are at TT only. The netlist simulation has no
delays, so glitch power is not counted, as in sign-off. Sign-off's own power
figure takes the whole workload run, reset and drain included (5,023 ns),
and is lower than the window above for that reason.

The check was seen to fail on swapped activity files, once with the idle
activity given as full load (no pin annotated under the replay's scope) and
once with the quarter-load and idle files exchanged (idle at 24.0% of full
load).
