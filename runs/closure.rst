Closure
=======

The block is signed off by one ``make signoff THREADS=8`` in a fresh clone of
commit ``7955c85``, run ``clean-2``. It built every stage from synthesis to
the views in 49 minutes, and the sign-off command and every own check passed
on its final database, with ``signoff/pending`` empty::

  SIGNOFF PASS cowslip_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  figures: ... synth_cells=62376 die_area_um2=18065 core_area_um2=17253 cell_area_um2=8452.7
    wire_length_um=2.1444e+05 power_mw=71.023 period_ns=0.94118 setup_slack_ns=0.033044
    hold_slack_ns=0.007938 ...
  FOURSTATE PASS: 4088 clk cycles, 12164 valid lanes, 33 APB transfers, no unknown output
  SLVT PASS: 1.10% of 64914 standard cells are SLVT (limit 32%)
  FANOUT PASS: 560 broadcast registers, the worst drives 15 loads through buffers (limit 24)
  STAGE SLACK PASS: every stage has timed endpoints
  CLOCK TREE func SS PASS, func FF PASS, shift SS PASS, shift FF PASS
  CLOCK SLEW func SS PASS, func TT PASS, func FF PASS, shift SS PASS, shift TT PASS, shift FF PASS
  SCAN SHIFT PASS: 8 chains, 2688 shift cycles
  VIEWS SS PASS, VIEWS FF PASS
  floorplan check: 0 failed

The scan shift line above came from the stitch stage's database, which
``make checks`` read for release 1.0 whatever database it was given, so the
hold buffers that the tree and route stages add (680 and 1,223) and the
unloaded buffers that the route stage removes were never shifted there. The
check now reads the final database with the stitch stage's chain list. Run
r10-checks (``make -k checks`` on a fresh build of release 1.0's final
database and views, ``make final views THREADS=8`` in this checkout, then
``make check-views check-floorplan``) passed every own check, the scan
shift on the final database included::

  SCAN SHIFT PASS: 8 chains, 2688 shift cycles
  SLVT PASS: 1.10% of 64914 standard cells are SLVT (limit 32%)
  VIEWS SS PASS, VIEWS FF PASS
  CLOCK SLEW worst 70.7 ps at SS (clk_quadrant2_03507/A)

The same check with chain 2's length listed one longer fails
(``SCAN SHIFT FAIL: 1 of 8 chains``, chain 2 with 1,675 of 2,021 bits
wrong, run r10-badlist).

Sign-off's planted fault ``swapped_scan_links`` (``tests/faults/swap_scan_links.tcl``)
swaps the tails of chains 0 and 1 in the final database, after flop 100 of
chain 0 and flop 300 of chain 1, and runs the same check on that database,
which ``CHECK_ODB`` names. On the final database of run clean-10 the check
passes on the undamaged copy (``SCAN SHIFT PASS: 8 chains, 2688 shift
cycles``) and fails on the damaged one (``SCAN SHIFT FAIL: 2 of 8 chains``,
run scanfault-1). Without ``CHECK_ODB`` the check reads the placed
database, whose chains are not yet stitched, and fails all 8 chains (run
scanfault-0), so every caller names the database.

The die goal of the locked limits (at most 18,066 um2) is met by the frozen
outline, 190.08 x 95.04 um (18,065.2 um2). The stage-slack and fanout record
of this run is *Stage slack and broadcast fanout*, and the release run on the
same build is *Release 1.0*.

Runs
----

========  =======  =====================================================  =================
run       commit   what it built                                          verdict
========  =======  =====================================================  =================
clean-1   b5ab1da  ``make signoff`` in a fresh clone, flow of route-2     SIGNOFF PASS
trial     6dba499  new clock tree on route-2's stitched database, 4       SIGNOFF PASS
                   threads, the stages run by hand
clean-2   7955c85  ``make signoff`` in a fresh clone, new clock tree,     SIGNOFF PASS
                   new bench cases, 8 threads
clean-10  91e286c  ``make signoff`` in a fresh clone, all four            SIGNOFF PASS
                   configurations, 8 threads
========  =======  =====================================================  =================

Clock transition limit
----------------------

Route-2 had no clock-path transition limit, and its record gave 111 ps at the
quadrant buffer inputs from placement estimates. Both mode constraints now
set 80 ps with ``set_max_transition -clock_path`` (derived in *Clocks* of the
specification), and ``make check-clock-slew`` reads the slew at every pin of
both trees (1,090 buffer pins, 114 clock gate pins and 4,703 register and SRAM
clock pins of ``clk``) at SS, TT and FF in both modes, on the extracted
parasitics of the views. On route-2's routed database it failed::

  clk  5901 pins (buffers 1084, gates 114, sinks 4703), worst 88.6 ps at
       g_lane[3].u_farrow_x.u_f1_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL), limit 80.0 ps, 5 over
    over: clk_quadrant13510/A (BUFx12f_ASAP7_75t_SL) 81.0 ps
    over: u_input.u_block_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL) 84.9 ps
    over: clk_tap123505/A (BUFx12f_ASAP7_75t_SL) 88.6 ps
    over: clk_tap83502/A (BUFx12f_ASAP7_75t_SL) 83.9 ps
  CLOCK SLEW func SS FAIL: 5 pins of the clk tree are over 80.0 ps

With extracted parasitics the H reached 81 ps, and the worse pins were on
the north-west quadrant net, which drove four taps and three branch gates
across the quadrant. Two changes were made in the clock tree stage. The root
now drives a short trunk to two BUFx16f buffers at the die centre, each
driving one half of the H, and the loads of each quadrant are split into
groups of at most four, each with its own BUFx16f. A first trial that only
split the H and upsized the quadrant buffers to BUFx24 still left 78.9 ps at
the far taps on estimates and added 12 ps of insertion, so it was dropped.
The tree was rebuilt from the clock tree stage, and sign-off and the checks
were run on the result (run ``trial``) before the clean run.

=================================  ======================  ======================
figure (func, extracted)           route-2                 clean-2
=================================  ======================  ======================
worst clock pin slew SS / TT / FF  88.6 / n/a / 83.1 ps    70.7 / 68.6 / 69.3 ps
pins over 80 ps at SS              5                       0
clk insertion mean SS / FF         177.8 / 121.4 ps        191.1 / 130.5 ps
latest late arrival SS             217.7 ps                228.8 ps
skew SS / FF                       47.5 / 35.2 ps          40.9 / 26.3 ps
port registers about the mean, SS  -21.0 to +14.9 ps       -17.2 to +7.7 ps
port skew (sign-off)               21.0 ps                 18.4 ps
SRAM clock pins about the mean SS  -35.7 to -41.2 ps       -32.5 to -38.0 ps
hold buffers, clock tree + route   897 + 1,219             680 + 1,223
setup WNS SS / TT / FF             +22.5 / +287.5 /        +33.0 / +289.8 /
                                   +336.9 ps               +332.4 ps
hold WNS SS / TT / FF              +32.6 / +18.6 /         +33.1 / +19.4 /
                                   +10.3 ps                +7.9 ps
placed cells                       65,128                  64,914
=================================  ======================  ======================

Two more stages in the trunk cost 13 ps of mean insertion at SS, and the
smaller spread of arrivals saved 214 hold buffers. The fast-corner hold
margin fell from 10.3 to 7.9 ps, now on the input port registers
(``u_input.port_xi[5]`` to ``u_input.current_xi[5]``, I0 to I1). The
check was seen to fail on a damaged database (fault ``weak_clock_buffers``,
the quadrant buffers swapped to BUFx2), and the sign-off run lists that fault
as caught. Every figure here comes from the checks' logs of clean-2 and from
the same checks run on route-2's final database with its views' SPEF.

RTL comparison points
---------------------

Sign-off's RTL comparison proves all but 1,137 of 15,925 points, and those
rest on 20,000 random cycles with no difference::

  note: not a full proof: 1137 of 15925 compare points rest on 20000 random cycles
  (g_lane[0].u_farrow_x.g_part[0].f1_k1[2], ... and 1134 more)

=====================================  ====  ==============================================
registers                              bits  next state
=====================================  ====  ==============================================
Farrow ``f1_k1`` [9:2], 16 parts       128   weighted sum of four taps
Farrow ``f1_k2`` [9:4]                 95    ``3 (t0 + t2) - 6 t1``
Farrow ``f1_k3`` [8:2]                 112   ``t3 - t0 + 3 (t1 - t2)``
Farrow ``f2_h1`` [14:2]                213   radix-4 Booth rows of ``f1_k3`` times the
                                             digits, plus ``f1_k2``
Farrow ``f3_h2`` [14:0]                240   15 x 10 bit Booth multiply-add
Farrow ``f4_h3`` [15:0]                256   15 x 10 bit Booth multiply-add
``u_detector.tone_re``, ``tone_im``    32    sum of eight 20-bit lane sums
CORDIC stage 1 ``x`` [19]              1     sign of the add or subtract
CORDIC stages 2, 4, 7, 8 ``z``         60    differ from the RTL only through the
                                             constant angle bits under ``[[retimed]]``
=====================================  ====  ==============================================

The proof stops at the Farrow coefficient and Horner registers because their
next states are multi-operand sums and Booth multiply-adds, whose middle and
upper bits the comparison's SAT sweep does not settle within its conflict
limits. Synthesis settings were tried in a scratch flow with the sign-off
comparison run on each netlist (register names kept, nothing retimed):

=====================================================  ===========  ========  ==========
synthesis setting                                      open points  cells     logic area
=====================================================  ===========  ========  ==========
flow as committed                                      1,134        62,376    7,805 um2
interpolators kept as hierarchy                        1,135        62,754    7,859 um2
no Sklansky adders, no ``dch``                         1,131        67,414    8,567 um2
techmap without ``dch``, constant flops kept           931          69,330    8,802 um2
constant flops kept (``-keepdc``)                      1,028        63,412    7,930 um2
=====================================================  ===========  ========  ==========

No setting completes the proof. Keeping the constant flip-flops lets the
comparison prove the detector and CORDIC points, but it adds 251 registers
with constant inputs that serve no function and lengthen the scan chains,
and 1,028 Farrow points stay open. The synthesis script is therefore
unchanged, and the 1,137 points rest on the random cycles, as the comparison
intends for restructured arithmetic. A full proof would need a change of the
frozen design, which no report or failing test asks for.

Reproducibility
---------------

Run ``clean-1`` was a ``make signoff`` in a fresh clone of ``b5ab1da``, whose
flow and RTL are those of route-2. Its sign-off report equals route-2's in 96
of its 97 figures (only the simulation time differs), and its final DEF and
synthesized netlist are byte-identical to route-2's. No input outside the
committed files took part.

==========================  ===================  ===================
figure                      route-2              clean-1
==========================  ===================  ===================
setup SS / TT / FF          +22.5 / +287.5 /     +22.5 / +287.5 /
                            +336.9 ps            +336.9 ps
hold SS / TT / FF           +32.6 / +18.6 /      +32.6 / +18.6 /
                            +10.3 ps             +10.3 ps
synthesized / placed cells  62,376 / 65,128      62,376 / 65,128
hold buffers                897 + 1,219          897 + 1,219
wire length                 214,576 um           214,576 um
==========================  ===================  ===================

The ``trial`` run built the new tree at 4 threads by hand, and ``clean-2``
at 8 threads by make. They agree in every layout and timing figure.

Views
-----

``make check-views`` loads the LEF and the Liberty of each corner under a
one-instance wrapper with the port budgets, and compares setup and hold per
port group with the block's own timing of its netlist and SPEF. On route-2's
views it failed at every output group by 14 to 35 ps, because the models were
written with the 10 fF port load in the constraints, which the model writer
adds a second time to every output arc. The views are now written without
``set_load``, and clean-2's views agree within 10 ps of the block at SS and
FF once the derate's share is set aside (*Cowslip-TR integration notes*,
*Timing views*). Fault ``late_output_arcs`` (the ``out_*`` arcs of the SS
view moved by 20 ps) makes the check fail.

Not checked
-----------

* The DRC deck ran on 40 of the die's 200 windows, and 43,007 markers in 16
  rules that stock blocks also break are not judged. The kit has no antenna
  rules.
* Power (71.0 mW) and IR drop (1.20%) are estimates. The SRAM has only a
  typical view, and its power is the 3 mW that the specification assumes.
* The clock slew at TT is read with the SS parasitics, since the kit's
  extraction rules hold one corner. The views are checked in mode ``func``
  only.
* The bench loads configuration at the fourth ``clk`` edge after the
  request leaves. The fifth edge that a synchronizer can give in silicon is
  not simulated.
* The write that a core reset cuts short is in force for at most 17 cycles,
  which no output or status word shows, and a core that ignored APB-ready
  would pass every run.
