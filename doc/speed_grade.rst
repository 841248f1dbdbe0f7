Speed grade 1.2 GHz
===================

The 1.2 GHz grade is release 1.1's function at a ``clk`` period of
833.333 ps, on a new placement, clock tree and routing inside release 1.0's
footprint. Its limits are the sign-off level ``cowslip_tr_1200``. The ports,
pins, pin order and outline are release 1.0's, so a chip can take either grade
in the same place.

=======================================  ==========================  ==========================
item                                     release 1.1                 1.2 GHz grade
=======================================  ==========================  ==========================
``clk`` period, uncertainty              941.176 ps, 28 / 8 ps       833.333 ps, 28 / 8 ps
``in_*`` input, ``out_*`` output delay   375 ps, 425 ps              375 ps, 425 ps
scan port delay (``clk`` chains)         470 ps                      417 ps
APB, status, ``pclk``, mode ``shift``    5 ns, 10 ns, 10 ns          unchanged
latencies                                7 and 20 cycles             7 and 20 cycles
SLVT share                               at most 32%                 at most 32%
die                                      190.08 x 95.04 um           190.08 x 95.04 um
build folder                             ``build/cowslip_tr_eco1``   ``build/cowslip_tr_1200``
=======================================  ==========================  ==========================

The scan ports of the ``clk`` chains keep half a ``clk`` period, as in release
1.0. The crossing and reset bounds are one ``clk`` period.

Layout
------

The grade starts from release 1.1's synthesized netlist with release 1.1's
synthesis settings, so its cells are those of release 1.1 before scan. The
floorplan script takes the core size from release 1.0's floorplan database
(``FLOORPLAN_OUTLINE``) instead of sizing it from the netlist, so the die,
the pins, the SRAM places, the reserved M7 groups and the power grid come out
as in release 1.0. Scan flops, placement, chain stitching and the clock tree
are release 1.0's stages. Timing repair then runs as stages of its own after
the tree: setup and hold on placement parasitics, then global route, on whose
parasitics setup and hold are repaired again in the same order.

Threshold-voltage plan
----------------------

At the slow corner an SLVT cell is 15% to 19% faster than its LVT twin at equal
load, so SLVT is the last step of repair, not the first. The share is counted
as in sign-off, over every standard cell except fill, tap and decap.

1. Synthesis maps to LVT only, and the flops are LVT scan flops.
2. Placement is timing-driven at 833.333 ps and repairs slew and capacitance
   only, with the release's list of unused cells (no SLVT buffer, inverter or
   delay cell). Timing-driven placement pulls the registers of failing stages
   towards their logic before any cell is resized.
3. The clock tree uses SLVT buffers and clock gates as in release 1.0, about
   1% of the cells.
4. Setup repair after the tree first runs with every SLVT cell unused:
   sizing, pin swapping, buffering and cloning in LVT. Only then is SLVT
   allowed, and repair swaps to SLVT only on the paths that still fail. SLVT
   buffers, inverters and delay cells stay unused throughout, so that wire
   repair spends none of the share.
5. Hold is repaired at the fast corner with every SLVT cell unused, by LVT
   buffers and delay cells, because a faster cell shortens the hold path
   again.
6. The share is measured after each stage, overall and by unit, with the
   logic counted to the unit of the register that it feeds. A stage that ends
   above 30% leaves too little for hold repair and the routed repair, and its
   SLVT cells on paths with positive slack are swapped back before the next
   stage.

Trial
-----

``make grade-trial`` runs the stages to global route in
``build/cowslip_tr_1200``. Each checkpoint gets the stage-slack table at
833.333 ps and the SLVT share by unit. Sizing and SLVT close the grade: after
repair on global-route parasitics every stage is within 3 ps of its target
(worst -2.9 ps in C5), hold at FF is +14.8 ps and 3.72% of the cells are SLVT
(runs g-trial-1 and g-trial-2 of the run record *Speed grade trials*). No
stage is restructured, and the grade keeps release 1.1's RTL.

Closure
-------

``make grade`` continues from the trial's repaired global route through the
release's route, routed-repair and final scripts, which read the stage to
start from (``ROUTE_FROM``) and the plan above (``REPAIR_VT_PLAN``), and then
writes the views. The grade's placement moves every port buffer to its pin
before legalization (``PORT_BUFFERS_AT_PINS``), because its timing-driven
placement at 833.333 ps left some of them up to 12 um inward, where the
timing views follow the wire to the pin only in part. The route stage
removes the placement buffers that chain stitching left without a load,
repairs once more on global-route wires and routes. The routed layout meets
setup with +22.2 ps at SS and hold with +6.2 ps at FF, so the routed repair
stage changes nothing. The final database has 3.90% SLVT cells and 1,797
LVT hold buffers (run g-route-3, *Speed grade closure*). ``make signoff``
builds and signs off the grade after both releases, and ``make
grade-checks`` runs the own checks on its final database and views. One
``make signoff`` in a fresh clone built all three configurations with SIGNOFF
PASS and every own check passing for each (run clean-8).
