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

   Run lp-route-2, the routed revision. Registers are coloured by unit:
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
fix.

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
