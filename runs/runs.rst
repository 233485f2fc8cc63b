=======================
Balalaika-FBC Run Table
=======================

1. Runs
=======

The table below lists the layout runs that decided something, at three
engines. Slacks are in ps at the functional mode, setup at SS and hold at
FF. TNS is in ns. Before the route they use placement parasitics, and
afterwards extracted ones. Area is the standard-cell area in um2, macros
excluded. The commit is that of the RTL. The sign-off row takes the worst
hold over its corners (SS), and its DRC count is the router's check and
the judged rules of the KLayout deck.

=================  ===========  ======  ======  ======  ========  ===  ======  ============  =======
Run                Stage        WNS     TNS     Hold    Overflow  DRC  Area    Date          Commit
=================  ===========  ======  ======  ======  ========  ===  ======  ============  =======
place (trial RTL)  placement    -19.6   -1.1    -16.0   n/a       n/a  n/a     24 Dec 22:20  ad975d3
cts_trial          clock tree   -396.2  -441.4  -116.9  n/a       n/a  n/a     24 Dec 22:23  ad975d3
place              placement    -25.4   -4.1    -16.0   n/a       n/a  n/a     24 Dec 23:02  8387345
cts_balance        clock tree   -47.4   -158.4  +7.0    n/a       n/a  n/a     24 Dec 23:13  8387345
route              final, GDS   -69.0   -11.0   -35.7   0         0    17,471  24 Dec 23:42  8387345
signoff_1          sign-off     -69     -13.2   -24.9   n/a       0    17,471  24 Dec 23:44  8387345
signoff_2          timing only  -69     -13.2   -24.9   n/a       n/a  17,471  24 Dec 23:58  8387345
route_repair       global rt.   -11.5   -0.8    -15.3   0         n/a  n/a     25 Dec 00:42  998ee57
route_repair       final, GDS   +3.5    0.0     -16.4   0         0    17,437  25 Dec 01:02  998ee57
signoff_full       sign-off     +2.4    0.0     -16.4   n/a       0    17,437  25 Dec 01:20  998ee57
=================  ===========  ======  ======  ======  ========  ===  ======  ============  =======

2. Records
==========

The runs are described in their records: Balalaika-FBC Engine Count Run,
Balalaika-FBC Clock Tree Balance Run, Balalaika-FBC SLVT Clock Tree Trial
Run (not adopted), Balalaika-FBC First Route Run, and Balalaika-FBC Second
Route and Sign-off (repair at global route and the whole sign-off run). The
route_repair rows were built from the files of commit 2929f39.
