Routing and sign-off
====================

Two routed layouts were built from the clock tree stage and judged by the
whole sign-off run (``signoff run signoff/cowslip_tr.toml --record``, both
modes, SS, TT and FF). The first run failed six checks. Their causes were
fixed in the flow and the bench, the layout was rebuilt from the clock tree
on, and the second run gave SIGNOFF PASS.

First route and run
-------------------

``route-1`` (flow of commit ``bf0c80e``) routed without overflow (M2 51.8%,
M3 41.3%) and detailed routing ended with 0 violations after four passes.
Its own extraction gave +28.6 ps of setup and -2.5 ps of hold, which the ECO
stage repaired on the routed database (30 hold buffers, 136 nets rerouted, 0
violations). The sign-off run then reported::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 381 of 64747 loaded nets have no or partial parasitics (unrouted or open?):
        g_lane[0].u_farrow_y.f1_clk_leaf3385_net, g_lane[0].u_farrow_x.f4_clk_leaf3387, ...
  ERROR power        error run: the parasitics do not fit the layout
        (net u_nco.g_polarization\[0\].b2_clk_leaf3025 not found)
  FAIL  gatesim      0 of 22 items passed
        fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after:
        ERROR 0 cycle 0: apb_pslverr without apb_pready
  FAIL  rtl          5 of 6 items passed
        fail registers: 60 of 5141 registers' next states differ from the RTL: u_cordic.g_stage[2].g_rotate.z_reg[6], ...
        note: 8 registers of the RTL have no partner: u_cordic.g_stage[1].g_rotate.z_reg[6], ...
  ERROR faults       3 of 8 items passed
        error slvt_everywhere: the command fails without the fault

The causes, each fixed at its source:

* Parasitics, power and IR drop. The clock tree stage named each leaf net
  like its buffer and built both names from gate net names with bare
  brackets. A net named like a cell stopped Yosys from reading the netlist at
  all, and the bracketed names were escaped differently in the netlist and the
  SPEF, so 381 clock nets lost their parasitics. The tree now gives its nets a
  suffix of their own and replaces the brackets.
* Gate-level simulation. The bench's clock starts at 1, which a random or
  all-ones start takes as a rising edge before the reset reaches the port
  registers, and the bench judged the APB outputs from that edge. It now arms
  its output checks at the first real edge under reset.
* RTL comparison. The first CORDIC stages leave some angle bits constant
  (every sum of the first table entries has them fixed), so synthesis
  replaced eight registers by constants. They are listed under
  ``[[retimed]]`` with that reason, and what they feed rests on random runs.
* Faults. The damaged databases were written to new files that a clean copy
  of the project does not have, so the commands failed without the fault.
  Each fault now damages the file that its check reads.

Second route and run
--------------------

``route-2`` rebuilt the clock tree with the new names and raised the route
stage's hold margin from 10 to 15 ps, since 10 ps had left -2.5 ps after
extraction. Global-route repair added 1,219 hold buffers, detailed routing
again ended with 0 violations, and the ECO stage found nothing to repair::

  eco start: setup 22.5 ps, hold 10.3 ps, 0 slew, capacitance and fanout misses
  eco: nothing to repair, the routed database is kept as it is

The sign-off run on it::

  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  rtl          7 of 7 items passed
  PASS  faults       9 of 9 items passed
  SIGNOFF PASS cowslip_tr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

====================================  =========================  =========================
figure                                route-1, first run         route-2, second run
====================================  =========================  =========================
verdict                               SIGNOFF FAIL (6 checks)    SIGNOFF PASS
setup slack, SS / TT / FF (func)      +22.3 ps at SS             +22.5 / +287.5 / +336.9 ps
hold slack, SS / TT / FF (func)       +2.4 ps                    +32.6 / +18.6 / +10.3 ps
setup slack, SS (shift)                                          +500.5 ps
TNS                                   0                          0
router violations, DRC violations     0, 0                       0, 0
placed cells                                                     65,128
utilization                                                      56.1%
clock insertion at SS, skew           n/a                        178 ps mean, 47.5 ps
port register skew                                               21.0 ps
power, workload                       not run                    71.1 mW
static IR drop                        not run                    1.20% (8.39 mV)
====================================  =========================  =========================

The worst setup path at SS runs from ``u_average.sum_im[0]`` to
``u_average.y[10]`` (A2, +22.5 ps), and the worst hold path at FF from a B2
``mu`` copy into F1 (+10.3 ps). Power and IR drop are estimates, since the
SRAM has only a typical view and its power is the 3 mW that the
specification assumes. The DRC deck ran on 40 of the die's 200 windows, and
43,049 markers lie in 17 rules that stock blocks also break, which the deck
does not judge. Antenna rules do not exist for this kit. The project's own
checks on the final database passed: four-state reset run, SLVT share
(1.04%), broadcast fanout (worst 15 loads), stage slack, clock tree at both
corners and modes, scan shift and the floorplan check.

Stage slack and fanout
----------------------

Route-2's worst stage was A2 at +22.5 ps and its worst broadcast fanout 15
loads. The record of the signed-off run replaces them (*Stage slack and
broadcast fanout*).
