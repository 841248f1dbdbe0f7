Low-power revision: closure
===========================

``make lp`` continues from the repaired global route of run lp-trial-2
through the release's route, routed-repair and final scripts, as the grade
does, and writes the views under ``build/cowslip_tr_1200_lp/views/``.

Run lp-route-1
--------------

The first route of lp-trial-2's database stopped in detailed routing::

  route: 15 buffers without a load removed
  [ERROR DRT-0222] Pin rebuffer13781/Y is not visited by any guide

The route script removes the placement buffers that chain stitching leaves
without a load, so that the router reads no stale guides. Here the new scan
order had left a chain of two: ``place10148`` drove nothing, and the repair
on global route had put ``rebuffer13781`` in front of it. Removing
``place10148`` left ``rebuffer13781`` driving a net of one pin, which the
incremental global route skips, while the net kept its old guides. The
search for unloaded buffers now repeats until it finds none (commit
``5117274``), which removed 16 buffers in lp-route-2.

Run lp-route-2
--------------

The route stage at commit ``5117274`` routed lp-trial-2's database with 0
router violations, at +14.5 ps setup at SS and +6.6 ps hold at FF on its own
extraction, and the routed-repair stage found nothing to repair. The final
database has 69,865 cells, 8,979.0 um2 of cells (58.6% of the core with the
SRAMs), 3.86% SLVT cells and 1,394 LVT hold buffers. Its LEF is
byte-identical to release 1.0's.

.. figure:: lp_routed.png

   The routed revision with lock on the mean, run lm-route-1
   (``flow/layout_image.tcl``; the pictures of lp-route-2, lp-route-3 and
   lr-route-1 stay in the file's history). Registers are coloured by unit:
   green the X interpolators (north), yellow the Y interpolators (south),
   turquoise the NCO, brown the detector, orange the averager, pink the
   CORDIC, olive the loop filter and blue the input, output, APB and
   crossing registers. The four SRAMs stand at the south edge as two facing
   pairs, each pair's bank gates in the channel between them.

Bank clocks
-----------

``scripts/bank_clocks.tcl`` on the final database with the views'
extraction (``build/cowslip_tr_1200_lp/final/bank_clocks.rpt``):

=============================  ==================  ==================
figure                         SS                  FF
=============================  ==================  ==================
register mean                  201.0 ps            135.9 ps
gate ``CLK``                   95.5 to 98.0 ps     70.2 to 72.7 ps
macro clock pin                140.8 to 143.7 ps   95.8 to 98.6 ps
pin about the register mean    -60.1 to -57.3 ps   -40.1 to -37.3 ps
pin slew                       44.5 to 46.0 ps     23.4 to 24.9 ps
gate enable setup slack        +142.3 ps (read)    +443.6 ps
=============================  ==================  ==================

The pins land where the plan put them (about 142 ps at SS). No macro input
carries a hold buffer. The clock slew check fails, however, on the inputs
of the two pair buffers ``clk_bank``, at the far end of the 90 um net from
the buffer at the ``clk`` pin: 97.1 and 91.5 ps at SS, 97.7 and 91.5 ps at
TT and 96.1 and 90.2 ps at FF, against 80 ps. The tree stage's reports
measured the macro pins and not that net. A repeater halfway along it is the
fix, or a feed that does not start at the pin (run lp-cts-4, *Low-power
revision: trials*).

Workload pulses
---------------

``scripts/bank_pulses.sh`` runs the workload at RTL with counters in a
measurement copy of the bank wrapper (``tests/bank_pulses.patch``). In the
23,232 ``clk`` cycles after the reset release, every pin pulses exactly in
its enabled cycles:

====  ====  ======  ===============  =====================  ===========
bank  pin   pulses  enabled cycles   share of the cycles    release 2.0
====  ====  ======  ===============  =====================  ===========
0     wclk  5,504   5,504            23.7%                  23,232
0     rclk  5,378   5,378            23.1%                  23,232
1     wclk  5,504   5,504            23.7%                  23,232
1     rclk  5,376   5,376            23.1%                  23,232
2     wclk  5,473   5,473            23.6%                  23,232
2     rclk  5,283   5,283            22.7%                  23,232
3     wclk  5,376   5,376            23.1%                  23,232
3     rclk  5,248   5,248            22.6%                  23,232
====  ====  ======  ===============  =====================  ===========

All eight pins together pulse in 23.2% of the pin-cycles, so gating removes
76.8% of the macro clock edges. With the write gate planted stuck open
(``BANK_PULSES_FAULT=tests/faults/bank_gate_stuck_open.patch``) the script
ends with ``BANK PULSES FAIL``.

Hold buffers
------------

``scripts/hold_buffers.tcl`` at FF on the views' extraction, in the form of
release 2.0's table (*Speed grade closure*):

==========================  =================  =================
class and unit              release 2.0        release 2.1
==========================  =================  =================
scan, ``u_farrow``          594 on 514 ends    296 on 285 ends
scan, ``u_nco``             181 on 150 ends    69 on 71 ends
scan, ``u_input``           131 on 85 ends     54 on 37 ends
scan, other units           323 on 299 ends    164 on 159 ends
functional, ``u_input``     402 on 170 ends    529 on 185 ends
functional, ``u_farrow``    116 on 178 ends    186 on 214 ends
functional, other units     47 on 83 ends      93 on 102 ends
all                         1,797              1,394
==========================  =================  =================

The scan buffers fell from 1,229 to 583, short of the aim of 400 (see
*Low-power revision: trials* for the three orders tried). The functional
buffers rose from 568 to 808, 127 of them on the sample inputs, whose
minimum input delay is 0 ps, since this placement and tree clock the input
registers later at FF.

Scan wire
---------

The chains keep their lengths (672 flops in chains 0 to 5, 673 in chain 6,
168 on ``pclk``), so loading a pattern still takes 673 shift cycles and the
chain outputs keep their polarity. Their wire from pin to pin, summed over
the eight chains, is 7,428 um against 7,008 um for release 2.0 (6.0% more;
stitch stages of lp-trial-2 and g-trial-3). The scan shift check passes
through every chain in 2,696 shift cycles.

Sign-off
--------

Run lp-sign-1 (``signoff run signoff/cowslip_tr_1200_lp.toml -j 7
--record`` on lp-route-2's build at commit ``5117274``) gave::

  SIGNOFF PASS cowslip_tr_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote its figures to ``runs/signoff.csv``. The column clean-9 is the
sign-off that ``make signoff`` made in a fresh clone of commit ``8a67455``
on that clone's own build of the revision, whose tree feeds the bank gates
from the root net (run clean-9, below)::

  SIGNOFF PASS cowslip_tr_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its record check compared its 18 main figures with lp-sign-1's, within 2%.
Run lp-sign-2 (``signoff run signoff/cowslip_tr_1200_lp.toml -j 4
--record`` on lp-route-3's build at commit ``f42013c``) gave ``SIGNOFF PASS
cowslip_tr_1200_lp: 30 passed`` (record not applicable when recording) with
the same figures as clean-9, and wrote them to ``runs/signoff.csv`` in place
of lp-sign-1's.

=====================================  ===========================  ===========================  ===========================
figure                                 release 2.0 (g-sign-3)       release 2.1 (lp-sign-1)      release 2.1 (clean-9)
=====================================  ===========================  ===========================  ===========================
setup slack, func, SS / TT / FF        +22.2 / +227.2 / +270.0 ps   +14.5 / +236.7 / +277.1 ps   +20.8 / +239.3 / +277.6 ps
hold slack, func, SS / TT / FF         +35.0 / +16.8 / +6.2 ps      +34.4 / +17.7 / +6.6 ps      +34.0 / +18.6 / +4.9 ps
setup / hold slack, shift, SS / FF     +547.3 / +6.2 ps             +518.7 / +6.6 ps             +516.5 / +4.9 ps
port skew, ``clk`` at SS               29.5 ps (41.7 allowed)       19.0 ps (41.7 allowed)       18.5 ps (41.7 allowed)
clock insertion mean and skew, SS      192.5 ps, 51.7 ps            201.0 ps, 43.6 ps            194.9 ps, 42.7 ps
placed cells, cell area                70,589, 8,941.6 um2          69,865, 8,898.4 um2          70,135, 8,927.9 um2
wire length                            220,122 um                   220,920 um                   221,124 um
IR drop, worst rail (estimate)         1.30%                        0.64%                        0.64%
DRC, LVS                               0, pass                      0 (40 of 200 windows), pass  0 (40 of 200 windows), pass
bench, gate-level bench at 834 ps      16 of 16, 24 of 24           16 of 16, 24 of 24           16 of 16, 24 of 24
coverage, mutants                      100%, 30 of 30 and 20 of 20  100%, 30 of 30 and 20 of 20  100%, 30 of 30 and 20 of 20
=====================================  ===========================  ===========================  ===========================

Power on the workload at 1.2 GHz, from sign-off's parts (estimates on the
SRAM's typical-only view with the specification's 3 mW per SRAM):

=============  ===========  =================  ===============
part           release 2.0  release 2.1        release 2.1
                            (lp-sign-1)        (clean-9)
=============  ===========  =================  ===============
total          80.4 mW      60.5 mW            60.7 mW
SRAMs          38.3 mW      18.5 mW            18.5 mW
clock          6.3 mW       6.4 mW             6.4 mW
internal       not kept     31.9 mW            32.0 mW
leakage        0.6 mW       0.6 mW             0.6 mW
=============  ===========  =================  ===============

The four SRAMs draw 1.61 to 1.64 mW each from their view against about
6.6 mW in release 2.0, which is the 76.8% fewer clock edges, and the eight
bank gates with their three feed buffers draw 0.11 mW. Release 2.0's
internal part was not among the figures kept from g-sign-3, and this
machine holds no sign-off run of it.

Stage slack
-----------

Setup and hold slack at SS on the views' extraction
(``build/cowslip_tr_1200_lp/final/grade_stages.rpt``) beside release 2.0's
final database (g-route-3, *Speed grade closure*):

=======  =========  ===========  ===========  ===========  ===========  ===========
stage    endpoints  2.0 setup    2.1 setup    2.1 hold     clean-9      clean-9
                    (g-route-3)  (lp-r-2)     (lp-r-2)     setup        hold
=======  =========  ===========  ===========  ===========  ===========  ===========
I0       194        225.4        222.1        36.5         224.1        36.3
I1       387        327.7        374.2        37.9         368.7        39.7
F1       1722       25.8         27.0         35.4         29.3         35.0
F2       1594       25.6         25.6         38.5         24.5         38.0
F3       1274       25.1         23.9         37.1         24.9         34.0
F4       538        25.8         24.8         39.2         24.8         39.3
R1       530        56.9         104.8        39.0         96.8         39.0
D1       391        22.2         14.5         38.8         24.0         39.1
D2       83         28.9         27.5         47.6         31.8         47.2
A1       511        30.9         30.3         39.3         35.5         39.8
A2       77         22.2         24.6         43.6         24.0         43.5
C1       90         25.5         25.7         43.7         30.9         43.7
C2       117        24.4         19.9         40.6         20.8         40.6
C3       123        37.4         33.2         41.5         29.1         41.5
C4       123        36.3         36.5         39.9         30.1         39.1
C5       123        28.3         35.0         40.1         36.1         40.0
C6       123        34.9         34.8         41.9         33.7         40.9
C7       123        33.6         29.8         40.0         34.8         39.9
C8       91         30.2         32.5         42.8         27.4         42.5
C9       35         86.7         66.1         43.4         66.3         43.5
L1       193        26.6         29.7         38.5         27.9         38.0
L2       216        29.7         35.4         38.8         46.5         39.1
N1       161        33.9         36.7         41.0         37.5         41.0
N2       97         31.7         37.0         39.3         28.7         39.2
B1       194        147.8        274.0        39.8         275.1        39.8
B2       306        96.6         163.7        40.6         164.8        40.6
slips    68         48.0         38.7         41.2         41.5         41.3
CDC      224        141.2        79.0         38.8         76.7         39.4
APB      312        678.6        679.3        37.4         679.1        37.0
resets   8          709.2        704.9        34.4         704.8        34.4
ports    176        151.5        167.1        104.7        167.0        104.7
=======  =========  ===========  ===========  ===========  ===========  ===========

A1 has 511 endpoints against 503, the eight macro clock pins' gates. The
worst stage is D1 at +14.5 ps in lp-route-2 (lp-r-2) and C2 at +20.8 ps in
the fresh clone's layout (clean-9), whose tree feeds the bank gates from the
root net.

Own checks
----------

Run lp-checks-1 (``make lp-checks`` on lp-route-2's final database and
views):

=============================  ==========================================================
own check                      result
=============================  ==========================================================
four-state                     pass, 4,088 ``clk`` cycles, no unknown output
SLVT share                     pass, 3.86% of 69,865 cells (at most 32%)
broadcast fanout               pass, 560 registers, at most 15 loads through buffers (24)
stage slack                    pass, every stage timed
clock tree                     pass, func and shift at SS and FF
clock slew                     FAIL, 2 pins over 80 ps in every mode and corner (97.7 ps)
scan shift                     pass, 8 chains in 2,696 shift cycles
floorplan and scan targets     pass, 0 failed
reserved M7 groups             pass, 10 groups open in the LEF
LEF against release 1.0        pass, byte-identical
timing views, SS               FAIL, ``out_*`` setup +9.78 ps and ``in_*`` hold +6.87 ps
                               beyond the derate's share (6 ps allowed)
timing views, FF               pass, within 4.26 ps
=============================  ==========================================================

The views check was taken apart with ``make views-parts`` on the
revision's views at SS (``build/views_study/lp/parts.txt``). Of the
``out_*`` setup remainder, +9.51 ps comes from the clock port's driving
cell, against 5.1 to 5.4 ps in the releases and the grade, and the
reference register and the data ports give the rest back. The ``clk`` port
now drives the second buffer of the bank feed beside the root, so the
specified BUFx2 driver sees more load, and the views take the clock pin as
an ideal edge. A feed from the root net removes that load from the port
(run lp-cts-4).

The four-state run passed, but the bank clock assertion reported 32,712
failures in it: in Icarus the assertion's toggles started unknown and never
became known, so its comparison was unknown in every cycle. Verilator's
two-state bench was not affected. Commit ``f42013c`` makes the toggles
two-state and makes the four-state run fail on any assertion error; the
synthesized netlist stays byte-identical (*Low-power revision: function*,
"Four-state run and the bank clock check").

Run lp-route-3: the bank feed from the root net
-----------------------------------------------

Commit ``5ed51eb`` feeds the two pair buffers of the bank gates from a
``BUFx16f`` on the root net at the die centre (``clk_bank_feed``) instead of
a second buffer at the ``clk`` pin (run lp-cts-4, *Low-power revision:
trials*). Run lp-route-3 ran ``make lp THREADS=8`` from the tree stage on,
with the scripts of commit ``f42013c``, on the placement and stitch of
lp-route-2's build, since the synthesized netlist of ``f42013c`` is
byte-identical. The tree took 3 minutes; the stages through the views took
2 hours in all beside other runs.

On global route the setup slack at SS was -30.4 ps before the stage's repair
and +0.7 ps after it, with +14.6 ps of hold at FF and 1,375 hold buffers
(scan 568, functional 805). The route stage gave 0 router violations at
+20.8 ps setup at SS and +4.9 ps hold at FF on its own extraction; the
final database has 70,135 cells, 3.93% of them SLVT.

=============================  ===========================  ===========================
figure, final database         lp-route-2 (feed at pin)     lp-route-3 (feed from root)
=============================  ===========================  ===========================
register mean, SS / FF         201.0 / 135.9 ps             194.9 / 133.9 ps
macro clock pin, SS            140.8 to 143.7 ps            145.4 to 147.6 ps
pin about the mean, SS         -60.1 to -57.3 ps            -49.6 to -47.4 ps
pin about the mean, FF         -40.1 to -37.3 ps            -35.4 to -33.4 ps
pin slew, SS / FF              44.5 to 46.0 / 23.4 to 24.9  44.6 to 46.0 / 23.4 to 24.9
gate enable setup slack, SS    +142.3 ps                    +146.1 ps
worst tree pin slew            97.7 ps (feed buffers)       66.2 ps (a quadrant buffer)
hold buffers, scan / all       583 / 1,394                  577 / 1,388
scan wire, all chains          7,428 um (106.0%)            7,421 um (105.9%)
=============================  ===========================  ===========================

Run lp-checks-2 (``make lp-checks`` on lp-route-3's final database and
views, after ``make lp`` had rebuilt the source copy at ``f42013c`` and
found every stage up to date) passed every own check: four-state with no
assertion error, SLVT 3.93%, broadcast fanout 15, every stage timed, clock
tree in both modes at SS and FF, clock slew in both modes at SS, TT and FF
(worst 66.2 ps at ``clk_quadrant2_011769/A``, 0 pins over 80 ps), scan
shift through 8 chains in 2,696 cycles, views at SS (worst remainder
+5.77 ps, ``out_*`` setup) and at FF, reserved M7 groups, floorplan and
scan targets, and the LEF byte-identical to release 1.0's. Both failures of
lp-checks-1 came from the feed's buffer at the ``clk`` pin, and both are
gone with it. ``scripts/bank_pulses.sh`` at ``f42013c`` gave the same pulse
counts as above (``BANK PULSES PASS``).

No sign-off run was made on lp-route-3's build: the release layout is the
one that ``make signoff`` builds in a fresh clone (below).

All four configurations from a fresh clone
------------------------------------------

Run clean-9 ran ``make signoff THREADS=8`` in a fresh clone of commit
``8a67455`` with an empty build folder and an empty HOME. It ended without an error
(``make signoff rc=0``) after 5 hours 59 minutes, beside runs lp-route-3,
ci-10 and lp-sign-2 for part of that time.
That commit runs the revision in a lane of its own beside the releases once
release 1.0's floorplan has given the outline (``build/lanes/lp.log``).

=============================  ==========================================================
configuration                  result
=============================  ==========================================================
release 1.0                    ``SIGNOFF PASS cowslip_tr: 30 passed``; every own check passed
release 1.1                    ``SIGNOFF PASS cowslip_tr_eco1: 31 passed``; every own check
                               passed, its LEF equal to release 1.0's
release 2.1                    ``SIGNOFF PASS cowslip_tr_1200_lp: 31 passed``; every own check
                               passed, its LEF equal to release 1.0's
the grade (release 2.0)        ``SIGNOFF PASS cowslip_tr_1200: 31 passed``; every own check
                               passed, its LEF equal to release 1.0's
=============================  ==========================================================

Release 1.0's synthesized netlist, placement, tree, routed and final
databases, DEF, netlists, LEF and Liberty and SDC views are byte-identical
to those of run rebuild-3 on this machine, and its SPEF and GDS differ only
in their date records; release 1.1's synthesized netlist equals the one of this machine's earlier
build. Release 1.0's and release 1.1's sign-off figures equal the 16 that
``runs/signoff.csv`` holds for each, so the route script's repeated search
for unloaded buffers changed neither. clean-8's own files are not on this
machine, so the byte comparison with clean-8 itself could not be made. The
grade's floorplan, placement, stitch and tree databases are byte-identical
to those of g-trial-3, and so are its setup-repair, hold-repair and
global-route databases; its 16 recorded sign-off figures equal those in
``runs/signoff.csv``.

The revision's lane gave the same DEF, netlist, LEF and Liberty views as run
lp-route-3 in this checkout. Its placement database differed from
lp-route-3's in one instance's orientation (the detailed placer mirrored
18,306 instances against 18,305), and its later databases differ in bytes,
but the final DEF, netlist and views are equal. The placer's mirroring step
therefore did not repeat exactly at a fixed thread count here.

Run rel-2.1 (``signoff run signoff/cowslip_tr_1200_lp.toml --release -j 6``
on clean-9's build, its own output folder) gave::

  SIGNOFF PASS cowslip_tr_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels

with the release bars applied and ``record`` comparing its 18 figures with
lp-sign-1's within 2%; nothing was open.

The revision was then repaired in its loop and laid out again (runs
lr-route-1, lr-sign-1 and lr-checks-1, *Loop repair*); the figures of that
layout replace these in the README and the integration notes.

Still open
----------

- Scan hold buffers: 577 against the aim of 400, after three orders
  (*Low-power revision: trials*).
- CI took 23.2 minutes (run ci-10) only on a machine that two other runs
  loaded; it was not measured on an idle one.
- Byte-identity with clean-8 itself could not be shown, since clean-8's
  files are not on this machine; it rests on the byte comparisons above and
  on the recorded figures.
