Speed grade closure
===================

The 1.2 GHz grade continues from run g-trial-2's repaired global route
(*Speed grade trials*) through the release's route, routed-repair and final
scripts. ``make grade`` passes them the grade's build folder, its functional
constraints, the stage to start from (``ROUTE_FROM=groute``) and the
threshold-voltage plan (``REPAIR_VT_PLAN=lvt_first``): design and hold repair
in LVT only, setup repair in LVT first and then with SLVT. Every run below
used ``THREADS=8`` on this machine in ``build/cowslip_tr_1200``. Each
incremental global route now prints its congestion table into a report of
its own (``route/incremental_repair.rpt``, ``route/incremental_timing.rpt``
and, when the routed repair changes cells, ``eco/incremental.rpt``).

Run g-route-1
-------------

The route stage's global route, repair and filler ran, and detailed routing
stopped before its first pass::

  [ERROR DRT-0222] Pin place10038/Y is not visited by any guide
  [ERROR DRT-0222] Pin place10055/Y is not visited by any guide
  ...
  Error: route.tcl, 82 DRT-0222

All 20 pins belong to placement buffers (``BUFx2_ASAP7_75t_R``) whose output
nets hold that pin alone. Each had driven the scan input of one flop before
the chains were stitched, and stitching after placement moved the scan input
to the chain and left the buffer without a load. Their nets still carried
route guides from an earlier stage, at the cells' old places, and the new
global route, which skips one-pin nets, did not replace them. Release 1.0's
tree database holds no unloaded buffer, only 17 unloaded inverters from
synthesis, whose nets have no guides.

The route stage now removes every buffer whose output has no load, with its
net, before the global route. The release's route database came out
byte-identical with the change (run rebuild-1 below).

Run g-route-2
-------------

Commit ``74a8d15``, the same stages after the fix. The route stage removed
the 20 buffers. Its repair on global-route wires and both incremental routes
gave::

  RSZ-0062 Unable to repair all setup violations.   (LVT: WNS -2.9 to +1.3 ps, 22 endpoints left)
  RSZ-0051 Resized 63 instances: 3 up, 0 up match, 0 down, 60 VT
  RSZ-0032 Inserted 23 hold buffers.
  Total  1901923  382417  20.11%  0 / 0 / 0        (after wire repair)
  Total  1901923  382533  20.11%  0 / 0 / 0        (after timing repair)

On global route the stage ends at setup +3.3 ps, TNS 0 and hold +15.0 ps at
FF, with no overflow. Detailed routing took 10 minutes and ended with no
violation, and ``check_antennas`` found none. On the route stage's own
extraction setup read +19.5 ps and hold +6.7 ps at FF, with no slew,
capacitance or fanout miss, so the routed repair stage found nothing to
repair and kept the routed database as it was::

  eco start: setup 19.5 ps, hold 6.7 ps, 0 slew, capacitance and fanout misses
  eco: nothing to repair, the routed database is kept as it is

The extraction gained 3 to 66 ps on every stage against the global-route
estimate, instead of the loss that the trial saw between placement and
global route (table below). The global-route estimate takes the platform's
resistance and capacitance per unit length over each guide, while the
extraction reads the drawn wires with the platform's extraction rules, so
the estimate is the more pessimistic of the two here. Hold lost 1 to 4 ps a
stage at SS and 8.3 ps at its worst at FF (+15.0 to +6.7 ps).

The final database has 70,631 cells (9,028.1 um2, 58.8% of the core with
the SRAMs), 2,669 of them SLVT (3.78%), and 319,139 um of global route. Its
LEF is byte-identical to release 1.0's.

Sign-off of g-route-2
---------------------

Run g-sign-1 (``signoff run signoff/cowslip_tr_1200.toml -j 6`` on
g-route-2's build) passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the grade yet::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cowslip_tr_1200: run once with --record, and commit it

Run g-sign-2 repeated it with ``--record`` and gave
``SIGNOFF PASS cowslip_tr_1200: 30 passed`` (setup +19.5 ps at SS, hold
+6.7 ps at FF, 80.4 mW). Run g-checks-1 (``make grade-checks``) then passed
every own check but the timing views at SS.

Timing views
------------

The first views check read 108 to 114 ps on ``in_*`` and ``out_*`` setup,
which was the views side's own ``clk`` period of 941.176 ps. Commit
``b77a9a0`` takes the period from the functional constraints. The SS side
then read::

  out_*        setup     165.71    139.32      +26.39   +20.60      +5.78
  sts_*        setup    4827.17   4809.24      +17.93   +11.69      +6.24
  in_*         hold       62.84     57.39       +5.45   +11.05      -5.60
  VIEWS SS FAIL: sts_* setup differs from the block by +17.93 ps, +6.24 ps beyond the derate's share

``make views-parts`` on the grade takes the SS remainders apart (ps):

=============  =========  =====  ======  =====
group          remainder  clock  data    rest
=============  =========  =====  ======  =====
``sts_*`` set  +6.24      +5.10  0.00    +1.15
``out_*`` set  +5.78      +5.43  0.00    +0.36
``in_*`` hold  -5.60      +5.43  -10.90  -0.12
=============  =========  =====  ======  =====

The clock part, the model's ideal clock edge at the pins, is the same as in
both releases (+5.13 ps on ``sts_*`` setup in release 1.0). The rest, model
against block with ideal ports, is 1.15 ps on ``sts_*`` setup, against
0.51 ps in release 1.0. Three attempts followed.

1. A model characterized with a 17.5 ps transition on ``clk`` and ``pclk``,
   what the specified driver gives at these pins (14.1 to 19.4 ps measured
   at SS), written in a scratch folder. It brought ``sts_*`` setup to
   +2.11 ps and ``out_*`` setup to +1.46 ps, but moved ``in_*`` hold to
   -9.92 ps.
2. The same with a 9.5 ps transition on the data inputs as well (9.1 ps
   measured on ``in_xi[0]``). Every group came within 2.2 ps but ``in_*``
   hold, at -6.61 ps. A model scalar at its pins can follow the driver's
   edge either at the clock or at the data checks, not both, so neither
   model was kept.
3. The status outputs' own path. With ideal ports, ``sts_lock`` runs from a
   flop through an inverter and the port buffer, and the two sides read::

     block  output293/Y  10.58 fF  slew 85.20  +57.84  219.02
            sts_lock               slew 85.40   +2.40  221.42
     views  u_cowslip_tr/sts_lock  10.58 fF  slew 80.02  220.48

   The model reaches the pin 0.94 ps earlier and with a 5.4 ps faster edge,
   so it follows the wire from the port buffer to the pin only in part. The
   grade's timing-driven placement had left the two status buffers 5.2 and
   12.2 um from their pins, against 2.5 and 3.2 um in release 1.0. Commit
   ``6347cca`` therefore has the grade's placement move every port buffer to
   its pin before legalization (``PORT_BUFFERS_AT_PINS``, which the release
   leaves unset). Run g-route-3 rebuilt the grade from placement with it:
   all 293 port buffers stand within 2.6 um of their pins, and the views
   check passes at both corners.

=============  ==============  ==============
SS remainder   g-route-2       g-route-3
=============  ==============  ==============
``in_*`` set   +0.07           -0.01
``in_*`` hold  -5.60           +2.85
``out_*`` set  +5.78           +5.72
``sts_*`` set  +6.24           +5.32
``apb_*`` out  +5.39           +5.32
=============  ==============  ==============

At FF the largest remainder is +2.51 ps (``out_*`` setup). ``out_*`` setup at
SS stays within 0.3 ps of the tolerance, as in both releases (5.77 ps), since
its clock part alone is 5.43 ps.

Run g-route-3
-------------

Commit ``6347cca``, ``make grade THREADS=8`` from placement. Placement moved
the 293 port buffers, and the internal paths did not change: after the tree
the worst setup path was again -118.9 ps with TNS -26.2 ns, and after the
repair on global route -2.9 ps with 70,544 cells and 3.79% SLVT. The route
stage removed the same 20 unloaded buffers, ended on global route at
+2.3 ps setup and +15.0 ps hold at FF with no overflow in its full and both
incremental routes, and detailed routing ended with no violation. On the
extraction setup read +22.2 ps and hold +6.2 ps at FF, so the routed repair
stage again changed nothing. The final database has 70,589 cells
(9,022.2 um2, 58.8% of the core with the SRAMs), 2,756 of them SLVT (3.90%),
and its LEF is byte-identical to release 1.0's.

Layout picture
--------------

.. figure:: grade_routed.png

   Run g-route-3, the routed grade. Registers are coloured by unit: green
   the X interpolators (north), yellow the Y interpolators (south),
   turquoise the NCO, brown the detector, orange the averager, pink the
   CORDIC, olive the loop filter and blue the input, output, APB and
   crossing registers. The four SRAMs stand at the south edge as two facing
   pairs.

Stage slack
-----------

Setup slack at SS in ps for the release database, g-route-3's final
database. *1.1* is release 1.1's final database at 941 ps, *GR* the route
stage's database after its repair on global route, and *routed* the final
database on the views' extraction, which equals the route stage's own. The
last column is hold at SS.

=======  =========  =======  =======  =======  ===========
stage    endpoints  1.1      GR       routed   routed hold
=======  =========  =======  =======  =======  ===========
I0       194        334.5    223.4    225.4    38.3
I1       387        516.0    304.8    327.7    39.6
F1       1722       54.2     5.3      25.8     37.6
F2       1594       60.9     5.1      25.6     35.0
F3       1274       35.1     3.6      25.1     35.7
F4       538        41.7     4.2      25.8     37.3
R1       530        176.5    14.9     56.9     37.4
D1       391        36.6     4.0      22.2     39.2
D2       83         40.1     7.6      28.9     36.4
A1       503        104.3    13.0     30.9     40.2
A2       77         86.7     5.5      22.2     35.8
C1       90         36.5     5.6      25.5     40.2
C2       117        35.7     5.2      24.4     40.2
C3       123        40.9     5.8      37.4     40.8
C4       123        37.0     6.7      36.3     40.8
C5       123        47.5     2.3      28.3     40.1
C6       123        46.1     5.8      34.9     40.3
C7       123        48.1     3.0      33.6     41.3
C8       91         40.5     5.2      30.2     40.3
C9       35         125.1    53.4     86.7     39.4
L1       193        34.6     5.4      26.6     39.9
L2       216        33.2     5.1      29.7     39.7
N1       161        53.3     5.3      33.9     41.8
N2       97         55.9     7.1      31.7     39.5
B1       194        194.8    88.7     147.8    35.8
B2       306        107.2    36.9     96.6     39.0
slips    68         44.3     5.6      48.0     40.8
CDC      224        149.6    94.2     141.2    37.7
APB      312        793.4    670.4    678.6    38.9
resets   8          816.4    707.4    709.2    36.9
ports    176        226.3    129.0    151.5    98.0
=======  =========  =======  =======  =======  ===========

The extraction gained 2.0 to 59.1 ps a stage against the global-route
estimate, as in g-route-2, and the worst stages at SS are D1 and A2 at
+22.2 ps. Hold at FF went from +15.0 ps on global route to +6.2 ps.

Threshold voltage by unit
-------------------------

=====================  ===============  =======
unit                   SLVT of cells    share
=====================  ===============  =======
clock tree and other   542 of 559       96.96%
output ports           0 of 346         0.00%
u_apb                  2 of 763         0.26%
u_apb_reset            0 of 7           0.00%
u_average              45 of 2289       1.97%
u_cdc                  2 of 377         0.53%
u_cordic               588 of 9826      5.98%
u_core_reset           0 of 7           0.00%
u_detector             725 of 7818      9.27%
u_farrow               209 of 40784     0.51%
u_input                1 of 1180        0.08%
u_loop_filter          621 of 3725      16.67%
u_nco                  21 of 1663       1.26%
u_output               0 of 1245        0.00%
all                    2756 of 70589    3.90%
=====================  ===============  =======

Broadcast registers
-------------------

The own fanout check counts each broadcast register's loads through
buffers. The worst is an ``f1_code`` register with 15 loads, against 24
allowed.

===============  =========  ==========
registers        count      most loads
===============  =========  ==========
``f1_code``      256        15
``b2_offset_i``  32         13
``b2_offset_q``  32         13
``b1_offset``    8          9
``b2_mu``        80         8
``n2_offset``    4          3
``n2_mu``        40         3
others           108        2
===============  =========  ==========

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each chain of hold buffers to the
endpoints behind it and times their hold paths at FF on the views'
extraction. An endpoint counts as skew-driven when its path without the
buffers would meet hold if the launch and capture clocks arrived together,
and as a short path otherwise. Skew is the capture clock's arrival less the
launch clock's, less the reconvergence credit (ps below).

========================  =======  =========  =========  =========  =====  =====
class and unit            buffers  endpoints  skew med   skew max   skew   short
========================  =======  =========  =========  =========  =====  =====
scan, ``u_farrow``        594      514        9.4        38.4       512    2
scan, ``u_nco``           181      150        11.8       33.4       150    0
scan, ``u_input``         131      85         19.5       33.3       85     0
scan, other units         323      299        5.0-14.1   12.8-36.0  299    0
functional, ``u_input``   402      170        12.0       33.0       102    68
functional, ``u_farrow``  116      178        11.3       38.0       178    0
functional, other units   47       83         10.5-14.2  14.5-19.2  83     0
all                       1,797    1,573                            1,409  70
========================  =======  =========  =========  =========  =====  =====

The 1,797 buffers (all ``BUFx2_ASAP7_75t_R``, 131.0 um2) compare with 611 in
g-trial-1, 1,768 in g-trial-2 and 1,791 in g-route-2. Two thirds (1,229)
sit on scan shift paths, whose Q-to-SI wires take about 30 ps and cross
between clock-gate branches with up to 38 ps of skew. These paths meet hold
at zero skew, so they are buffered because of the skew between branches,
not because they are short. Of the functional buffers, 402 sit on the sample
ports' paths into ``u_input``, which have no minimum input delay, and 68 of
the 70 short-path endpoints are there. The tree's skew at SS is 51.7 ps over
4,707 registers, against 40.9 ps in release 1.1.

The route stage's 15 ps hold margin on global route left +6.2 ps after
extraction, 8.8 ps lost. A 10 ps margin, which left -2.5 ps in release 1.0
(see the comment in the route script), would leave about +1.2 ps here, so
the margin is still what the grade needs. 357 skew-driven endpoints meet
hold at zero skew by less than the margin, which is where the margin costs
buffers.

Sign-off and own checks of g-route-3
------------------------------------

Run g-sign-3 (``signoff run signoff/cowslip_tr_1200.toml -j 6 --record``)
gave ``SIGNOFF PASS cowslip_tr_1200: 30 passed`` with the planted fault of
the LEF check caught, and run g-checks-2 (``make grade-checks``) passed every
own check.

=====================================  ===================================
figure                                 g-sign-3
=====================================  ===================================
setup slack, func, SS / TT / FF        +22.2 / +227.2 / +270.0 ps
hold slack, func, SS / TT / FF         +35.0 / +16.8 / +6.2 ps
setup / hold slack, shift, SS / FF     +547.3 / +6.2 ps
port skew, ``clk``, SS / FF            29.5 / 18.2 ps (limit 41.7 ps)
clock insertion, ``clk`` at SS         192.5 ps mean, 51.7 ps skew
IR drop, VDD / VSS                     1.25% / 1.30% (estimate)
power, workload at 1.2 GHz             80.4 mW (estimate)
cell area, wire length                 8,941.6 um2, 220,122 um
DRC, LVS                               0 on 40 of 200 windows, pass
bench, gate-level bench at 834 ps      16 of 16, 24 of 24
coverage, mutants                      100% and 100%, 30 of 30 and 20 of 20
=====================================  ===================================

Power and IR drop rest on the SRAM's typical-only view and the
specification's 3 mW per SRAM. Of the 80.4 mW, the four SRAMs take 38.3 mW,
the clock 6.3 mW and leakage 0.6 mW.

=============================  ==========================================================
own check (g-checks-2)         result
=============================  ==========================================================
four-state                     pass, 4,088 ``clk`` cycles, no unknown output
SLVT share                     pass, 3.90% of 70,589 cells (at most 32%)
broadcast fanout               pass, 560 registers, at most 15 loads through buffers (24)
stage slack                    pass, every stage timed
clock tree                     pass, func and shift at SS and FF
clock slew                     pass, worst 68.6 ps at SS (80 ps), all modes and corners
scan shift                     pass, 8 chains in 2,696 shift cycles
floorplan and scan targets     pass, 0 failed
reserved M7 groups             pass, 10 groups open in the LEF
LEF against release 1.0        pass, byte-identical
timing views, SS and FF        pass, within 5.72 and 2.51 ps
=============================  ==========================================================

Release run
-----------

Run rel-2.0 (``signoff run signoff/cowslip_tr_1200.toml --release -j 6`` on
g-route-3's build at commit ``1926853``) gave
``SIGNOFF PASS cowslip_tr_1200: 31 passed``, with ``record`` comparing all
18 recorded figures equal and nothing open in ``signoff/pending``.

Fresh clone
-----------

Run clean-7 repeated the grade in a fresh clone of ``0a2a6b9``:
``make grade THREADS=8`` (67 minutes, release 1.0's synthesis, scan and
floorplan and release 1.1's synthesis included), then sign-off and
``make grade-checks``. Release 1.0's final database and LEF, which the
frozen comparison and the LEF check read, were copied from clean-5's build.
The grade's databases, DEF, netlists, LEF, Liberty and SDC views are
byte-identical to g-route-3's, sign-off gave ``SIGNOFF PASS cowslip_tr_1200:
31 passed`` with the recorded figures equal, and every own check passed.

All three configurations from a fresh clone
-------------------------------------------

Run clean-8 ran ``make signoff THREADS=8`` in a fresh clone of ``520b387``
with an empty build folder. It built release 1.0, release 1.1 and the grade,
signed off each and ran each one's own checks in 3 hours 17 minutes, and
ended without an error:

=============================  ==========================================================
configuration                  result
=============================  ==========================================================
release 1.0                    ``SIGNOFF PASS cowslip_tr: 30 passed``; every own check passed
release 1.1                    ``SIGNOFF PASS cowslip_tr_eco1: 31 passed``; every own check
                               passed, its LEF equal to release 1.0's
the grade                      ``SIGNOFF PASS cowslip_tr_1200: 31 passed``; every own check
                               passed, its LEF equal to release 1.0's
=============================  ==========================================================

Both releases' DEF, netlists, databases, LEFs and Liberty and SDC views are
byte-identical to clean-4's, and the grade's databases from placement to the
final one, DEF, netlists, LEF and Liberty and SDC views to g-route-3's. The
SPEF files differ from the references only in their ``*DATE`` line, and the
GDS files only in their date records. Each configuration's sign-off figures
equal the reference run's in all but the RTL simulation time (96 of 97 for
release 1.0, 101 of 102 for release 1.1 and for the grade).

On clean-8's build, run rel-2.0b (``signoff run signoff/cowslip_tr_1200.toml
--release -j 8``) gave ``SIGNOFF PASS cowslip_tr_1200: 31 passed`` with
``record`` comparing all 18 recorded figures equal and nothing open, and
``signoff run signoff/cowslip_tr_eco1.toml --release -j 7`` gave
``SIGNOFF PASS cowslip_tr_eco1: 31 passed`` with its 18 recorded figures
equal. After it, ``signoff run signoff/cowslip_tr.toml --release -j 7`` gave
``SIGNOFF PASS cowslip_tr: 30 passed`` with its 18 recorded figures equal.
The grade's and release 1.1's release runs took 24 minutes each side by side,
and release 1.0's 22 minutes after them.

Still open
----------

- The incremental routes inside the trial's own global-route stage print no
  congestion table (its script is unchanged). The route stage's full global
  route of the same placement and both of its incremental routes show no
  overflow.
