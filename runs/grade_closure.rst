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

Stage slack
-----------

Setup slack at SS in ps. *1.1* is release 1.1's final database at 941 ps,
*GR* the route stage's database after its repair on global route, and
*routed* the grade's final database on the views' extraction, which equals
the route stage's own.

=======  =========  =======  =======  =======  ===========
stage    endpoints  1.1      GR       routed   routed hold
=======  =========  =======  =======  =======  ===========
I0       194        334.5    224.9    228.1    38.2
I1       387        516.0    304.8    330.1    39.6
F1       1722       54.2     5.4      28.3     37.1
F2       1594       60.9     5.0      26.2     35.3
F3       1274       35.1     3.8      23.6     36.4
F4       538        41.7     3.4      24.8     38.0
R1       530        176.5    14.5     57.8     37.1
D1       391        36.6     5.0      20.3     39.4
D2       83         40.1     7.7      30.0     36.1
A1       503        104.3    5.6      25.9     40.2
A2       77         86.7     3.3      19.5     36.0
C1       90         36.5     5.6      26.6     40.1
C2       117        35.7     5.1      26.1     40.3
C3       123        40.9     4.9      36.4     40.8
C4       123        37.0     5.9      35.6     39.3
C5       123        47.5     5.4      35.3     40.0
C6       123        46.1     5.7      34.8     40.3
C7       123        48.1     4.9      30.8     41.1
C8       91         40.5     5.0      31.0     40.3
C9       35         125.1    53.5     82.7     40.9
L1       193        34.6     5.1      27.1     39.9
L2       216        33.2     5.0      30.9     39.6
N1       161        53.3     5.3      28.9     41.8
N2       97         55.9     8.9      33.3     40.2
B1       194        194.8    88.7     155.3    37.3
B2       306        107.2    36.9     104.2    40.1
slips    68         44.3     7.5      48.7     40.8
CDC      224        149.6    94.5     148.6    37.9
APB      312        793.4    670.4    676.7    38.0
resets   8          816.4    707.4    709.2    36.9
ports    176        226.3    130.6    153.6    98.7
=======  =========  =======  =======  =======  ===========

Hold is at SS in this table. The worst stage at SS is A2 (+19.5 ps).

Threshold voltage by unit
-------------------------

=====================  ===============  =======
unit                   SLVT of cells    share
=====================  ===============  =======
clock tree and other   542 of 559       96.96%
output ports           0 of 346         0.00%
u_apb                  2 of 763         0.26%
u_apb_reset            0 of 7           0.00%
u_average              48 of 2295       2.09%
u_cdc                  2 of 376         0.53%
u_cordic               555 of 9834      5.64%
u_core_reset           0 of 7           0.00%
u_detector             652 of 7817      8.34%
u_farrow               208 of 40821     0.51%
u_input                1 of 1178        0.08%
u_loop_filter          638 of 3724      17.13%
u_nco                  21 of 1661       1.26%
u_output               0 of 1243        0.00%
all                    2669 of 70631    3.78%
=====================  ===============  =======

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each chain of hold buffers to the
endpoints behind it and times their hold paths at FF on the views'
extraction. An endpoint counts as skew-driven when its path without the
buffers would meet hold if the launch and capture clocks arrived together,
and as a short path otherwise. Skew is the capture clock's arrival less the
launch clock's, less the reconvergence credit.

===========================  =======  =========  =========  ===========  ====  =====
class and unit               buffers  endpoints  skew med   skew max     skew  short
===========================  =======  =========  =========  ===========  ====  =====
scan, u_farrow               596      514        9.5        37.5         512   2
scan, u_nco                  181      150        11.7       33.1         150   0
scan, u_input                131      85         19.7       33.2         85    0
scan, other units            320      296        5.1-14.5   13.6-35.9    296   0
functional, u_input          400      169        13.1       33.2         96    73
functional, u_farrow         115      177        11.5       37.8         177   0
functional, other units      45       83         10.2-14.1  14.2-19.7    83    0
all                          1,791    1,568                              1,399 75
===========================  =======  =========  =========  ===========  ====  =====

The 1,791 buffers (all ``BUFx2_ASAP7_75t_R``, 130.6 um2) are the 1,768 of
g-trial-2 and the route stage's 23. Two thirds (1,228) sit on scan shift
paths, whose Q-to-SI wires take about 30 ps and cross between clock-gate
branches with up to 37.5 ps of skew. These paths meet hold at zero skew, so
they are buffered because of the skew between branches, not because they are
short. Of the functional buffers, 400 sit on the sample ports' paths into
``u_input``, which have no minimum input delay. The 75 short-path endpoints
are almost all there (73). The tree's skew at SS is 51.7 ps over 4,707
registers against 40.9 ps in release 1.1.

The route stage's 15 ps hold margin on global route left +6.7 ps after
extraction, 8.3 ps lost. A 10 ps margin, which left -2.5 ps in release 1.0
(see the comment in the route script), would leave about +1.7 ps here, so
the margin is still what the grade needs. 357 skew-driven endpoints meet
hold at zero skew by less than the margin, which is where the margin costs
buffers.

Sign-off
--------

Run g-sign-1 (``signoff run signoff/cowslip_tr_1200.toml -j 6`` on
g-route-2's build) passed 30 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for the grade yet::

  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cowslip_tr_1200: run once with --record, and commit it

Run g-sign-2 repeated it with ``--record`` and gave
``SIGNOFF PASS cowslip_tr_1200: 30 passed``, with the planted fault of the
LEF check caught. Its figures:

=====================================  ===================================
figure                                 g-sign-2
=====================================  ===================================
setup slack, func, SS / TT / FF        +19.5 / +246.6 / +286.8 ps
hold slack, func, SS / TT / FF         +35.3 / +17.6 / +6.7 ps
setup / hold slack, shift, SS / FF     +548.5 / +6.7 ps
output setup at SS                     +156.7 ps
port skew, ``clk``, SS / FF            29.5 / 18.2 ps (limit 41.7 ps)
IR drop, VDD / VSS                     1.25% / 1.30% (estimate)
power, workload at 1.2 GHz             80.4 mW (estimate)
cell area, wire length                 8,947.5 um2, 220,150 um
DRC, LVS                               0 on 40 of 200 windows, pass
bench, gate-level bench at 834 ps      16 of 16, 24 of 24
coverage, mutants                      100% and 100%, 30 of 30 and 20 of 20
=====================================  ===================================

Power and IR drop rest on the SRAM's typical-only view and the
specification's 3 mW per SRAM. Of the 80.4 mW, the four SRAMs take 38.3 mW,
the clock 6.3 mW and leakage 0.6 mW.

Own checks
----------

Run g-checks-1 (``make grade-checks``) on g-route-2's final database, with
the views check's clock period then still fixed at 941.176 ps, and its views
check repeated after commit ``b77a9a0``, which takes the period from the
functional constraints.

=============================  ==========================================================
check                          result
=============================  ==========================================================
four-state                     pass, 4,088 ``clk`` cycles, no unknown output
SLVT share                     pass, 3.78% of 70,631 cells (at most 32%)
broadcast fanout               pass, 560 registers, at most 15 loads through buffers (24)
stage slack                    pass, every stage timed
clock tree                     pass, func and shift at SS and FF
clock slew                     pass, worst 67.3 ps at SS (80 ps), all modes and corners
scan shift                     pass, 8 chains in 2,696 shift cycles
floorplan and scan targets     pass, 0 failed
reserved M7 groups             pass, 10 groups open in the LEF
LEF against release 1.0        pass, byte-identical
timing views, FF               pass, within 3.13 ps
timing views, SS               fail, ``sts_*`` setup +6.24 ps (6 ps allowed)
=============================  ==========================================================

The first views check read 108 to 114 ps on ``in_*`` and ``out_*`` setup,
which was the views side's own ``clk`` period of 941.176 ps. With the period
taken from the constraints, the SS side reads::

  out_*        setup     165.71    139.32      +26.39   +20.60      +5.78
  sts_*        setup    4827.17   4809.24      +17.93   +11.69      +6.24
  in_*         hold       62.84     57.39       +5.45   +11.05      -5.60
  VIEWS SS FAIL: sts_* setup differs from the block by +17.93 ps, +6.24 ps beyond the derate's share

``make views-parts`` on the grade takes the SS remainders apart (ps):

=============  =========  ==========  =====  =====  =====
group          remainder  from mean   clock  data   rest
=============  =========  ==========  =====  =====  =====
``sts_*`` set  +6.24      -           +5.10  0.00   +1.15
``out_*`` set  +5.78      -           +5.43  0.00   +0.36
``in_*`` hold  -5.60      -           +5.43  -10.90 -0.12
=============  =========  ==========  =====  =====  =====

The clock part, the model's ideal clock edge at the pins, is the same as in
both releases (+5.13 ps on ``sts_*`` setup in release 1.0). The rest, model
against block with ideal ports, is 1.15 ps on ``sts_*`` setup, against
0.51 ps in release 1.0. The status outputs' delay tables are nearly linear
around 10 fF (3.26 and 3.20 ps/fF on either side), so the table does not
cause it. With ideal ports, ``sts_lock``'s path is a flop, an inverter and
the port buffer (``BUFx2_ASAP7_75t_R``), and the two sides read::

  block  output293/Y  10.58 fF  slew 85.20  +57.84  219.02
         sts_lock               slew 85.40   +2.40  221.42
  views  u_cowslip_tr/sts_lock  10.58 fF  slew 80.02  220.48

The model reaches the pin 0.94 ps earlier and with a 5.4 ps faster edge, so
it follows the RC of the wire from the port buffer to the pin only in part.
The grade's two status buffers stand 5.2 and 12.2 um from their pins,
against 2.5 and 3.2 um in release 1.0, placed at 941 ps instead of
833 ps. Across all ports the distances are alike (outputs: median 2.7 um
in both, at most 21.0 um in the grade and 15.9 um in release 1.0), so the
status outputs are the worst group by the place of two buffers.

Two further models were written from the grade's database in a scratch
folder and checked at SS. One was characterized with a 17.5 ps transition on
``clk`` and ``pclk``, what the specified driver gives at these pins (14.1 to
19.4 ps measured at SS). It brought ``sts_*`` setup to +2.11 ps and ``out_*``
setup to +1.46 ps, but moved ``in_*`` hold to -9.92 ps. The other added a
9.5 ps transition on the data inputs (9.1 ps measured on ``in_xi[0]``) and
left ``in_*`` hold at -6.61 ps with every other group within 2.2 ps. A
model scalar at its pins can follow the driver's edge either at the clock
or at the data checks, not both, so neither model was kept. A third
attempt follows from the path above: the status port buffers held at their
pins in placement, or a stronger port driver, which would shorten the wire
or the edge that the model follows only in part. Either needs a new
placement or a round of routed repair on the grade, and was not run here, so
the miss stands in ``signoff/pending`` with its figure and cause.

Still open
----------

- The views check at SS (above).
- A fresh-clone ``make signoff`` of all three configurations and the
  grade's release run.
- The incremental routes inside g-trial-2's own global-route stage print
  no congestion table (its script is unchanged). The route stage's full
  global route of the same placement and both of its incremental routes
  show no overflow.
