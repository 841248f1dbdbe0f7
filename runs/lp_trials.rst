Low-power revision: trials
==========================

The revision's trial synthesizes the patched RTL with release 1.1's
settings, places it on release 1.0's floorplan at 833.333 ps with the
grade's threshold-voltage plan, and runs the grade's stages to the repaired
global route (``make lp-trial``). It is judged before any detailed routing
on the macro clock pins, the gate enables, the hold buffers by class, the
scan wire and the power. ``make lp-trial-reports`` writes the bank clock and
hold buffer reports of the global-route database. Run g-trial-3 is the grade
itself rebuilt to global route by ``make grade`` at the same commit as
lp-trial-1, so that both are read at the same stage with the same scripts.

The patched netlist has 62,347 cells and 8,893.1 um2 against release 1.1's
62,424 and 8,894.5 um2, with eight more clock gates (67 against 59). It
fills 56.0% of release 1.0's core after placement.

Bank clock tree
---------------

Runs lp-cts-1 and lp-cts-2 were the tree stage of the trial with two
earlier forms of the bank feed in ``flow/cts.tcl``, which were not
committed. In lp-cts-1 each gate hung from the half net nearest to it, in
lp-cts-2 each pair's gates hung from a buffer on the root net, and in
lp-cts-3 (commit ``6dfbc9f``) the pair buffers are fed from a second buffer
at the ``clk`` pin. Figures are from ``scripts/bank_clocks.tcl`` on the tree
stage's database with placement parasitics, for the eight macro pins; the
register mean is over the 4,707 ``clk`` registers.

============================  ==============  ==============  ==============  ==============
figure                        g-trial-3       lp-cts-1        lp-cts-2        lp-cts-3
============================  ==============  ==============  ==============  ==============
gate ``CLK`` at SS (ps)       (buffer)        104.9 to 116.6  98.4 to 101.0   100.3 to 102.9
macro pin at SS (ps)          164.5 to 172.7  160.4 to 174.5  143.9 to 147.5  145.6 to 149.3
register mean, SS / FF (ps)   200.2 / 136.2   208.5 / 143.7   220.9 / 154.8   210.4 / 141.9
pin about the mean, SS (ps)   -35.7 to -27.6  -48.1 to -34.0  -77.0 to -73.4  -64.8 to -61.1
pin about the mean, FF (ps)   -19.4 to -12.3  -27.0 to -12.7  -53.0 to -49.3  -42.8 to -39.1
pin slew at SS (ps)           35.2 to 36.1    46.7 to 48.9    44.4 to 46.3    44.4 to 46.3
============================  ==============  ==============  ==============  ==============

The half nets end at the die centre, and their wires to the gates took
about 40 ps at SS, so lp-cts-1 left the pins only 13 to 27 ps ahead at FF,
which would have put hold buffers on many of the macros' 320 inputs. A
branch of the root net to the south edge (lp-cts-2) brought the gates
forward, but it loaded the root and delayed every register by 12 ps. The
buffer at the pin keeps the root's load as it was and puts the pins 61 to
65 ps ahead at SS and 39 to 43 ps at FF, with 45 ps of slew. The gates see
the clock at about 100 ps, not the 55 to 80 ps of the plan, because the
wire from the pin to the south edge is long. An ICGx5 with its pin takes
46 ps at SS against the 60 to 90 ps that the plan assumed, so the pins still
land near the planned 142 ps. The gate enables keep setup
slack at SS on the read gates (+119.6 to +128.6 ps) and +380.9 to +410.0 ps
on the write gates.

Run lp-trial-1
--------------

Commit ``6dfbc9f``, with the chains ordered after the tree to keep steps
from going to a later clock, as the tree's nominal fast-corner arrivals give
it. The chains kept their flops and ends, and the clk chains' wire grew from
6,684 to 7,031 um (the stitch stage's order, 5.2%). Setup and hold repair
went as in the grade:

=======================================  =============  =============
figure                                   g-trial-3      lp-trial-1
=======================================  =============  =============
setup after the tree, SS (ps)            (not read)     -118.5
setup after repair, placement (ps)       (not read)     +1.6
setup on global route before repair      (not read)     -30.1
setup after repair on global route       -2.9           +0.7
hold after repair on global route, FF    +14.8          +14.6
SLVT share                               3.79%          3.51%
placed cells                             70,544         70,314
global-route overflow                    0              0
=======================================  =============  =============

Every stage met setup on global-route parasitics, the worst being F4 at
+0.7 ps, and no stage needs restructuring. Hold buffers by class at global
route (``scripts/hold_buffers.tcl``, FF, 15 ps margin):

==========================  =====================  =====================
class                       g-trial-3              lp-trial-1
==========================  =====================  =====================
scan shift                  1,209 on 1,033 ends    724 on 667 ends
functional, ``u_input``     404 on 170 ends        524 on 186 ends
functional, other units     156 on 254 ends        259 on 319 ends
all                         1,771                  1,510
==========================  =====================  =====================

The scan buffers fell by 40%, short of the aim of 400. Their endpoints show
a median skew of 8.0 ps, although nearly every step of the new order goes
to a clock that is no later by nominal arrival. The timer takes the launch
clock early and the capture clock late, each with the 5% derate, and gives
back only the common path's share, so a step from one tree branch to another
pays about a tenth of the capture flop's own path below the last shared tree
cell: about 2 ps between leaves of one gate, 4 to 6 ps between gates of one
tap and up to 10 ps between quadrants. The scan paths have about 30 ps of
data path and meet hold at zero skew by 19 ps at the median, so with the
15 ps margin a step between branches needs a buffer unless its capture clock
is earlier by more than that share. The order of lp-trial-1 counted nominal
arrival only, and 500 of its steps have more than 4 ps of such skew.

The functional buffers rose by 223, most of them on the sample inputs,
whose minimum input delay is 0 ps. The revision's registers see the clock
6 ps later at FF than the grade's after the tree (141.9 against 136.2 ps),
and already 8 ps later at SS with the bank feed on the half nets, so the
placement and tree of the new netlist rather than the bank feed move the
register mean. Each later picosecond at the input registers costs hold
buffers there.

Run lp-trial-2
--------------

Commit ``e3ecc5a`` charges each step with its hold skew as the timer takes
it: the capture flop's late arrival less the launch flop's early arrival,
less the common path's share, from the fast corner's arrivals at every cell
of the tree. Steps inside a leaf are left free up to 2 ps, and each chain's
wire may grow by 10% over the stitch. Steps with more than 4 ps of such skew
fell from 897 in the stitched order to 319, and the clk chains' wire grew
from 6,684 to 7,199 um (7.7%). With the ``pclk`` chain the chains hold
7,428 um against release 2.0's 7,008 um (6.0%, the stitch stage of
g-trial-3).

=======================================  =============  =============  =============
figure                                   g-trial-3      lp-trial-1     lp-trial-2
=======================================  =============  =============  =============
setup after repair on global route (ps)  -2.9           +0.7           -0.2
hold after repair on global route, FF    +14.8          +14.6          +14.6
SLVT share                               3.79%          3.51%          3.85%
placed cells                             70,544         70,314         69,836
hold buffers after the tree's repair     611            524            478
hold buffers, scan shift                 1,209          724            571
hold buffers, functional ``u_input``     404            524            527
hold buffers, functional other           156            259            271
hold buffers, all                        1,771          1,510          1,372
scan wire, all chains (um)               7,008          7,261          7,428
=======================================  =============  =============  =============

On global-route parasitics the register mean is 218.2 ps at SS and
147.8 ps at FF, and the macro pins sit 66.0 to 68.8 ps ahead of it at SS
and 42.6 to 45.4 ps at FF, with 44.9 to 46.5 ps of slew. The gate enables
keep +100.8 ps of setup slack at SS. No macro input needed a hold buffer.

The scan buffers fell to 571 on 542 endpoints, still short of 400. The
stage before repair on global route shows where they come from. Of the
4,698 scan steps, 3,625 stay inside a leaf, and 25 of those have less than
the 15 ps margin. The 1,073 steps between leaves account for the other 421:

=====================================  =====  ===============  ===============
last tree cell the two flops share     steps  skew median      below margin
=====================================  =====  ===============  ===============
leaf buffer                            3,625  0.1 ps           25
gate or balance buffer                 574    2.0 ps           157
tap buffer                             247    3.6 ps           118
quadrant buffer                        154    4.9 ps           90
half buffer                            82     7.7 ps           45
root                                   16     13.4 ps          11
=====================================  =====  ===============  ===============

Half of the steps with 2 to 4 ps of skew already fall below the margin, so
the 2 ps left free inside a leaf is too much between leaves, and within the
wire allowed most chains took a charge of only 0.5 to 2 um/ps. The route
went ahead on lp-trial-2, since every other figure was on course, with the
scan buffers as the open item.

Run lp-trial-3
--------------

The third order left steps inside a leaf free only up to 0.5 ps and chose
each chain's charge from a finer ladder (0 to 8 um/ps in eleven steps), so
that no chain fell back to no charge when the next step broke the wire
limit. It ran from lp-trial-2's stitched database to the repaired global
route in a scratch build folder (``build/lp_t3``, scripts as commit
``e3ecc5a`` with those two changes, not committed). Steps with more than
2 ps of skew fell from 671 to 606, but the global route's repair left 575
scan buffers on 524 endpoints against lp-trial-2's 571, and 1,368 hold
buffers in all.

The plan's own order, each gate branch's flops together and the branches in
falling arrival, was laid out offline on lp-trial-2's stitched chains: it
leaves 260 steps above 4 ps of skew but needs 140% more wire, against the
10% allowed. Within that wire a chain still steps between leaves about
1,000 times, and each such step carries 2 to 10 ps of derate below the
common tree cell, while the repair on global route buffers every scan path
with less than 15 ps of hold slack. The scan aim of 400 is therefore missed
with lp-trial-2's order (571 at global route, 583 in the final database).

Run lp-cts-4
------------

The routed revision (run lp-route-2, *Low-power revision: closure*) showed
what the tree stage's reports had not measured: the net from the feed
buffer at the ``clk`` pin to the two pair buffers left 97.7 ps of slew at
their inputs, and the extra buffer on the ``clk`` port moved the timing
views at SS by 9.51 ps. The tree script now hangs the pair buffers from a
feed buffer at the die centre on the root net, beside the half buffers
(commit ``5ed51eb``). Run lp-cts-4 ran that tree stage alone on
lp-trial-2's stitched database in a scratch folder (``build/lp_t4``),
figures on placement parasitics beside lp-cts-3's:

=============================  ==================  ==================
figure                         lp-cts-3            lp-cts-4
=============================  ==================  ==================
register mean, SS / FF         210.4 / 141.9 ps    203.8 / 139.8 ps
gate ``CLK`` at SS             100.3 to 102.9 ps   107.1 to 109.9 ps
macro pin at SS                145.6 to 149.3 ps   152.0 to 155.9 ps
pin about the mean, SS         -64.8 to -61.1 ps   -51.9 to -48.0 ps
pin about the mean, FF         -42.8 to -39.1 ps   -36.6 to -32.8 ps
worst slew in the tree, SS     103.3 ps (feed)     78.4 ps (quadrant)
latest late arrival, SS        245.7 ps            238.0 ps
=============================  ==================  ==================

The pins come about 50 ps ahead of the registers at SS as planned, the
registers see the clock 6.6 ps earlier, and no tree pin is over 80 ps on
placement parasitics, although the worst, a quadrant buffer's input, is
within 1.6 ps of it. The layout with this tree has not been routed yet.
