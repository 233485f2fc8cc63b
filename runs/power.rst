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

8. Release 1.2 idle power by clock tree group
=============================================

The idle power of Release 1.2 was split by the part of the clock network
that draws it, ahead of the block clock gate of Release 1.3. The groups
follow the network as traced from the core_clk and reg_clk ports. The trunk
is the pin buffer and the repeaters that lie above every clock gate. Below
it, a buffer with a gate beneath it belongs to the upper tree, or to the
balance buffers when its cell is one of the flow's delay cells, and a buffer
that leads to ungated flops alone counts with those flops' buffers. Gate
copies are grouped by the RTL path of the original gate, except that the
engine gates (those with gates below them) and the gates that clock an SRAM
have rows of their own. The reg_clk row holds that clock's whole network,
flops included.

The table below was made by ``scripts/power_groups.tcl`` on the Release 1.2
final database (build of d6d4a1b) with its SPEF and idle activity, at TT,
in mW. Its total equals the standard-cell figure of section 7.

===========================  =======  ========  =========  =======  =====
Group                        Cells    Internal  Switching  Leakage  Total
===========================  =======  ========  =========  =======  =====
Pin buffer and trunk         2        0.025     0.015      0.000    0.041
Upper tree buffers           73       0.716     0.748      0.004    1.468
Balance buffers above gates  714      1.175     1.101      0.001    2.277
Buffers of ungated flops     44       0.525     0.255      0.002    0.781
Engine gates                 200      0.224     0.000      0.018    0.242
Leaf gates, tile writer      71       0.099     0.000      0.006    0.105
Leaf gates, engines          494      0.000     0.000      0.039    0.039
Leaf gates, pass controller  11       0.015     0.000      0.001    0.016
Leaf gates, slot ports       20       0.024     0.000      0.002    0.026
Leaf gates, AXI master       118      0.139     0.000      0.011    0.150
Leaf gates, SRAM             6        0.007     0.000      0.001    0.008
Flops behind gates           16,719   0.000     0.000      0.049    0.049
Ungated flops (core_clk)     505      0.625     0.000      0.001    0.627
reg_clk domain               177      0.102     0.020      0.001    0.123
Data logic                   262,358  0.000     0.000      0.095    0.095
Standard cells               281,512  3.676     2.139      0.231    6.047
===========================  =======  ========  =========  =======  =====

At idle, 4.53 of the 6.05 mW is drawn by the clock buffers below the trunk,
which switch while every gate is closed, and the clock pins of the 505
ungated flops and of the 920 gate copies add 0.63 and 0.59 mW. Only the
trunk (0.04 mW), the reg_clk domain (0.12 mW) and the leakage (0.23 mW) lie
outside what a gate at the end of the trunk would stop, so a block gate
there should bring idle to about 0.4 mW plus its own copies and the free
branch, which the Release 1.3 database will show.

The block gate copies and the free branch are empty on this database, and
the register port has no clock gate on core_clk. Both groups were exercised
on a scratch copy of the database with two block gate copies and a free
branch of ten flops added, where they held 2 and 11 cells. The same script
with the quarter-load and full-load activity summed to 12.961 and 41.556 mW,
the figures of section 7. It was seen to fail on a missing activity file, on
the idle activity read under the replay's scope (no pin annotated), and on a
trial copy that left the reg_clk domain out of the sum (5.923 against 6.047
mW).

9. Release 1.3 build
====================

The check of ``make signoff`` on the final database of Release 1.3 (a clean
checkout of commit 5914948, Balalaika-FBC Block Clock Gate: Release 1.3),
with its SPEF and activity, read, in mW:

=======  =========  ========  =========  =======  ======  ======  ======
Load     Annotated  Internal  Switching  Leakage  Cells   SRAM    Total
=======  =========  ========  =========  =======  ======  ======  ======
Full     100%       23.457    17.562     0.229    41.248  38.386  79.634
Quarter  100%       7.285     5.109      0.241    12.635  29.970  42.605
Idle     100%       0.356     0.097      0.236     0.689  27.773  28.462
=======  =========  ========  =========  =======  ======  ======  ======

Idle is 1.7% (1.670%) of full-load standard-cell power, against the block's
own target of 5% and the specification's 15%, and quarter load is 30.6%.
Full load is 0.7% under Release 1.2's 41.556 mW, within the band of 2%.
Quarter load is 2.5% under Release 1.2's 12.961 mW, outside that band on
the low side. The band was set to catch a rise from the gate's copies and
the free branch (Balalaika-FBC Design Review, BG-5). The quarter-load power
was not broken down by group, so the cause of the fall is not measured. The
gate can close between tiles once a tile's last B response is in.

The same script as in section 8, on this database with the idle activity,
gave the groups below, in mW.

===========================  =======  ========  =========  =======  =====
Group                        Cells    Internal  Switching  Leakage  Total
===========================  =======  ========  =========  =======  =====
Pin buffer and trunk         2        0.025     0.019      0.000    0.044
Block gate copies            9        0.021     0.000      0.001    0.021
Free branch                  23       0.128     0.022      0.000    0.150
Upper tree buffers           69       0.043     0.033      0.007    0.084
Balance buffers above gates  333      0.000     0.000      0.001    0.001
Buffers of ungated flops     43       0.000     0.000      0.004    0.004
Engine gates                 210      0.000     0.000      0.017    0.017
Leaf gates, all units        749      0.000     0.000      0.060    0.060
Flops behind gates           16,719   0.000     0.000      0.049    0.049
Ungated flops (core_clk)     496      0.000     0.000      0.001    0.001
reg_clk domain               185      0.139     0.023      0.002    0.164
Data logic                   262,225  0.000     0.000      0.094    0.094
Standard cells               281,063  0.356     0.097      0.236    0.689
===========================  =======  ========  =========  =======  =====

Below the copies nothing switches at idle. The remaining 0.45 mW of dynamic
power is the trunk and the copies' clock pins (0.07 mW), the free branch's
flops and buffers (0.15 mW), the trunk's last stages ahead of the copies,
which the grouping counts with the upper tree (0.08 mW), and the reg_clk
domain (0.16 mW). Leakage, 0.24 mW, is now a third of the idle figure. The table
below sets the groups of the two releases side by side.

===========================  ===========  ===========
Group                        Release 1.2  Release 1.3
===========================  ===========  ===========
Trunk and block gate copies  0.041        0.065
Free branch                  n/a          0.150
Upper tree buffers           1.468        0.084
Balance buffers              2.277        0.001
Buffers of ungated flops     0.781        0.004
Gate copies' clock pins      0.586        0.077
Ungated flops (core_clk)     0.627        0.001
reg_clk domain               0.123        0.164
Data logic and other         0.144        0.143
Standard cells               6.047        0.689
===========================  ===========  ===========

10. Estimates and what was not checked
======================================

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

