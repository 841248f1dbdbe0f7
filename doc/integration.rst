Cowslip-TR integration notes
============================

Cowslip-TR is delivered as one hard macro, ``cowslip_tr``, for the datapath
row between the deskew stage and the equalizer. The chip holds one instance.
Its ports and registers are specified in *Cowslip-TR interface*. The figures
below come from the signed-off run clean-2 (commit ``7955c85``) unless
another source is named.

Outline and placement
---------------------

The macro is 190.08 um wide and 95.04 um high (18,065 um2), with its origin
at the lower left corner. It was built, extracted and signed off in R0. The
LEF states no symmetry.

===========  ===========================================================  ===========
orientation  pins                                                         use
===========  ===========================================================  ===========
R0           samples enter on the west edge and leave on the east edge,   allowed
             clocks, resets, APB, status and scan on the north edge
MX           north pins move to the south edge, and the X lanes to the    allowed
             south half of the west and east edges, each band with its
             most significant bit to the south. The M7 groups and the M9
             pins keep their x positions.
MY, R180     inputs on the east edge and outputs on the west edge,        not allowed
             against the data flow of the row
R90, R270    sample edges turn north and south                            not allowed
===========  ===========================================================  ===========

The pins and the reserved groups lie on the tracks that the platform's
track script draws from the die origin. The chip keeps them there when the
macro origin lies at an x that is a multiple of 0.192 um (the M5 and M7
pitches, 0.048 and 0.064 um) and a y that is a multiple of 0.048 um (M4). In
MX the y of the origin must be an odd multiple of 0.024 um instead, because
the M4 pins sit 0.012 um above a pitch line and the height is a whole number
of pitches.

The LEF obstructs M1 to M8 over the whole outline, apart from the ten
reserved M7 groups, and M9 apart from a window 1 um wider than each supply
pin on either side. Pad is not obstructed. No chip cell, wire or via may lie
over the macro other than the bus wires in the groups and the supply
connection described under *Power*. No halo is needed around the macro.
The block's cells and rails stay 1.08 um inside the north and south edges and
2.16 um inside the west and east edges, and each of its rows ends in a tap
cell. Chip cells can therefore be placed up to the outline, with end caps and
taps of their own at each row end, and the deskew stage and the equalizer can
abut the west and east edges. This has not been checked in a chip layout.

Pins
----

The samples enter and leave at the height of their interpolator, X
polarization in the north half and Y in the south half. Within each lane
band the I bits come first and then the Q bits, each with the most
significant bit to the north. Each signal pin is 0.48 um long on the edge
and 0.024 um wide. The span is that of the pin centres, in y on the west and
east edges and in x on the north edge (clean-2 LEF).

=============================================  =====  =====  =====  ==================  ==========
ports                                          count  edge   layer  span (um)           pitch (um)
=============================================  =====  =====  =====  ==================  ==========
``in_xi``, ``in_xq``                           48     west   M4     48.060 to 93.420    0.96
``in_valid``                                   1      west   M4     47.532
``in_yi``, ``in_yq``                           48     west   M4     1.596 to 47.004     0.96
``out_xi``, ``out_xq``                         64     east   M4     47.916 to 93.564    0.72
``out_mask[0]`` to ``out_mask[3]``             4      east   M4     48.588 to 46.428    0.72
``out_yi``, ``out_yq``                         64     east   M4     1.500 to 47.100     0.72
``scan_en``, ``test_mode``                     2      north  M5     85.692 to 86.172    0.48
``scan_in[0]`` to ``scan_in[7]``               8      north  M5     86.652 to 90.012    0.48
``scan_out[0]`` to ``scan_out[7]``             8      north  M5     90.492 to 93.852    0.48
``rst_n``                                      1      north  M5     94.332
``clk``                                        1      north  M5     95.052
``pclk``, ``presetn``                          2      north  M5     95.772 to 96.252    0.48
``apb_psel``, ``apb_penable``, ``apb_pwrite``  3      north  M5     96.732 to 97.692    0.48
``apb_paddr[0]`` to ``apb_paddr[11]``          12     north  M5     98.172 to 103.452   0.48
``apb_pwdata``, bit 0 first                    32     north  M5     103.932 to 118.812  0.48
``apb_prdata``, bit 0 first                    32     north  M5     119.292 to 134.172  0.48
``apb_pready``, ``apb_pslverr``                2      north  M5     134.652 to 135.132  0.48
``sts_lock``, ``sts_irq``                      2      north  M5     135.612 to 136.092  0.48
=============================================  =====  =====  =====  ==================  ==========

The macro has 334 signal pins and the two supply pins. The south edge holds
no pin.

Reserved M7 groups
------------------

Ten groups of 99 vertical M7 tracks each, 990 of the 2,970 tracks, cross
the macro from the north edge to the south edge for the chip's ADC buses.
The block draws no wire or via in them. M7 track ``i`` lies at
x = 0.016 + 0.064 i um from the macro origin.

=====  ==================  ============  ==========
group  x (um)              tracks        width (um)
=====  ==================  ============  ==========
0      6.336 to 12.640     99 to 197     6.304
1      25.344 to 31.648    396 to 494    6.304
2      44.352 to 50.656    693 to 791    6.304
3      63.360 to 69.664    990 to 1088   6.304
4      82.368 to 88.672    1287 to 1385  6.304
5      101.376 to 107.680  1584 to 1682  6.304
6      120.384 to 126.688  1881 to 1979  6.304
7      139.392 to 145.696  2178 to 2276  6.304
8      158.400 to 164.704  2475 to 2573  6.304
9      177.408 to 183.712  2772 to 2870  6.304
=====  ==================  ============  ==========

The LEF opening of each group is 0.032 um wider on either side than the
x range above, so that a chip wire on the outer track meets the spacing rule
to the obstruction. Because M6 and M8 are obstructed over the macro, a bus
bit cannot change layer over it. It enters at the north edge and leaves at
the south edge on the same M7 track, and its jogs are made outside the
outline.

OpenROAD's default global router (FastRoute) treats an M7 column between the
obstructed M6 and M8 as blocked and sends the bus bits around the macro. A
layer or region adjustment cannot reopen the groups, because an adjustment
only removes capacity. The recommended remedy is a route guide for each bus
bit:

* Run ``global_route`` as usual and ``write_guides``.
* Replace each bus bit's guides over the macro with M7 guides along one
  gcell column that lies wholly inside its group, from the gcell row north
  of the outline to the row south of it. A jog from the bit's column to the
  group is guided on M6 in those two rows.
* Give the guides one gcell per rectangle, then ``read_guides`` and
  ``detailed_route``. A single rectangle over the full height stalled the
  detailed router.

``global_route -use_cugr`` is the alternative. It plans the crossings
through the groups without guides. Both ways were run on a test chip that
holds the macro by its route-2 LEF alone, which equals that of clean-2 (OpenROAD 26Q2), with 218 nets
across the groups, 20 in each and 18 whose pins lie between two groups.
Both routed all nets with no violation and no wire over the macro outside
a group. FastRoute without guides routed ten such nets around the macro.

Power
-----

The supply pins are on M9 only. Each of the nine spans between two reserved
groups holds one VDD and VSS pair, and the two outer spans hold none.

=====  ====================  ==========  ==========  ===============
net    x of the west edge    width (um)  pitch (um)  y (um)
       (um)
=====  ====================  ==========  ==========  ===============
VDD    16.192 + 19.008 k     1.6         19.008      1.071 to 93.969
VSS    18.592 + 19.008 k     1.6         19.008      1.071 to 93.969
=====  ====================  ==========  ==========  ===============

Here ``k`` runs from 0 to 8 (clean-2 LEF). M8 carries the block's
horizontal straps under the pins and is obstructed in the LEF. They are
1.6 um wide at a pitch of 10.8 um for each net, VDD from y = 2.28 um and VSS
from y = 7.68 um, and they join all M9 pins of their net.

The chip feeds the block from above, on horizontal Pad straps that cross the
macro and drop a V9 via array on each M9 pin that they pass. The
recommended pitch is 10.8 um for each net, the pitch of the block's M8
straps. In OpenROAD the chip takes the Pad straps into its core grid and
adds a macro grid for the instance with ``add_pdn_connect -layers {M9 Pad}``.
On the test chip above, Pad straps 2.0 um wide at that pitch connected all
18 pins (81 VDD and 72 VSS vias), and ``check_power_grid`` passed on both
nets. pdngen cuts the chip's M9 straps at the macro, and they do not reach
the pins.

The static IR drop limit is 3% on each rail for the chip and the block
together, since their drops add. Sign-off held each M9 pin shape at the
ideal supply over its whole length and fed the block through those 9 shapes
on each net, at the typical corner (0.7 V) and the workload's power.

======  ======================  ==============  ======================
rail    block drop (clean-2)    share of 3%     left to the chip
======  ======================  ==============  ======================
VDD     1.16% (8.09 mV)         39%             1.84% (12.9 mV)
VSS     1.20% (8.39 mV)         40%             1.80% (12.6 mV)
======  ======================  ==============  ======================

The worst point of both rails lies in SRAM bank 1 (x = 121.8 um,
y = 17.7 um). The chip's share counts from its supply to the worst point
along each M9 pin, including the pin between two Pad feeds.

Timing
------

Every budget counts from the mean clock arrival at the block's registers. The
constraints refer it to the register whose clock arrives nearest that mean,
and the means are given in the clock table below. Each port is driven by
``BUFx2_ASAP7_75t_L`` and loaded with 10 fF. The clocks carry 28 ps setup and
8 ps hold uncertainty. ``pclk`` is asynchronous to ``clk``, and the crossings
between them are synchronized inside the block.

========================================  =====  ========  ==========  ===========
ports                                     mode   clock     input (ps)  output (ps)
========================================  =====  ========  ==========  ===========
``in_*``                                  func   clk       0 to 375
``out_*``                                 func   clk                   0 to 425
``apb_*``                                 func   pclk      0 to 5000   0 to 5000
``sts_*``                                 func   pclk                  0 to 5000
``scan_in[6:0]``, ``scan_out[6:0]``       func   clk       0 to 470    0 to 470
``scan_in[7]``, ``scan_out[7]``           func   pclk      0 to 5000   0 to 5000
other data ports                          shift  each       0 to 5000   0 to 5000
========================================  =====  ========  ==========  ===========

An input must arrive no earlier than its minimum and no later than its
maximum after the mean arrival. The output maximum is the part of the
period, before the next mean arrival, that the chip's wire and the capturing
register's setup may take. An output minimum of 0 leaves the capturing
register's hold to the chip's path. ``rst_n`` and ``presetn`` are bounded
instead of timed, to 941.176 ps in functional mode and 5 ns in shift mode,
with no hold check. ``scan_en`` and ``test_mode`` are constant in both modes
(0 in func, 1 in shift) and are not timed.

The chip's clock tree must reach the deskew stage, this block and the
equalizer with matched latency, counting the block's insertion delay below.
The sign-off figures come from the extracted clean-2 layout and are those
that the budgets use. Each register's figure is the midpoint of its early
and late arrival, as the constraints compute it. The block's own clock tree
check reads the same layout with the same parasitics and gives the same
figures.

=====  ======  =======================  =============
clock  corner  insertion                port skew
               min / mean / max (ps)    (ps)
=====  ======  =======================  =============
clk    SS      170.0 / 191.1 / 210.9    18.4
clk    FF      118.2 / 130.5 / 144.5    11.3
pclk   SS      76.7 / 81.0 / 89.6       8.5
pclk   FF      48.1 / 51.0 / 56.4       5.5
=====  ======  =======================  =============

The port skew is the largest distance of a port register's clock from the
mean, over the 243 port registers on ``clk`` and 148 on ``pclk``. Its limit
is 5% of the period (47.1 ps on ``clk``). Every pin of both clock trees
switches within 80 ps at every corner (70.7 ps at worst, at SS).

Resets
------

``rst_n`` and ``presetn`` may be asserted asynchronously and independently.
Each is released through a synchronizer of its domain inside the block.

===========  ===================  ==========================================
reset        minimum low          after release
===========  ===================  ==========================================
``rst_n``    2 ``clk`` cycles     core-ready rises 32 ``clk`` cycles later,
                                  and the APB domain then sends the whole
                                  configuration again
``presetn``  2 ``pclk`` cycles    APB-ready rises in the next ``pclk`` cycle,
                                  and the register defaults are sent once
===========  ===================  ==========================================

Software needs no action after a core reset. A transfer that needs the core
while it is not ready ends with ``apb_pslverr``, and CORE_READY can be
polled first.

Test
----

Full scan covers all registers except the two reset synchronizers, 4,861
scan flip-flops in eight chains (clean-2 chain report). The ASAP7 scan
flip-flop has only an inverted output, which feeds the scan input of the
next flip-flop. The chain therefore inverts between neighbours, and a chain
of odd length brings out its input inverted.

=====  =================  ==================  ======  ======  ============
chain  input              output              clock   length  ``scan_out``
=====  =================  ==================  ======  ======  ============
0      ``scan_in[0]``     ``scan_out[0]``     clk     670     true
1      ``scan_in[1]``     ``scan_out[1]``     clk     670     true
2      ``scan_in[2]``     ``scan_out[2]``     clk     671     inverted
3      ``scan_in[3]``     ``scan_out[3]``     clk     670     true
4      ``scan_in[4]``     ``scan_out[4]``     clk     671     inverted
5      ``scan_in[5]``     ``scan_out[5]``     clk     670     true
6      ``scan_in[6]``     ``scan_out[6]``     clk     671     inverted
7      ``scan_in[7]``     ``scan_out[7]``     pclk    168     true
=====  =================  ==================  ======  ======  ============

==========  ======  ===========  =============  =============
phase       clocks  ``scan_en``  ``test_mode``  resets
==========  ======  ===========  =============  =============
shift       10 ns   1            1              held at 1
capture     10 ns   0            1              from the pins
functional          0            0
==========  ======  ===========  =============  =============

Loading a pattern takes 671 shift cycles, the length of the longest chain.
``scan_in`` is set up before the rising edge, and ``scan_out`` changes after
it (the block's scan shift test samples it at the falling edge).
``test_mode`` bypasses both reset synchronizers, so the reset pins reach the
synchronous resets directly and must be held through whole shift cycles.
``scan_en`` opens all clock gates.

Neither mode times ``scan_en`` or ``test_mode``. The tester must change them
with the clocks stopped and at least one shift period before the next edge.
Both modes leave hold between ``clk`` and ``pclk`` unchecked, and a capture
must therefore pulse only one of the two clocks, or the patterns must mask
the registers that capture from the other domain.

Estimates
---------

The following clean-2 figures rest on models that are not final.

* Power, 71.0 mW at the typical corner with the workload's activity. The
  activity comes from a run without cell delays, so glitches are left out.
  Each SRAM counts 5.84 mW from its typical-only Liberty view plus the
  3 mW per SRAM of the specification's IR drop target (35.37 mW for the
  four).
* IR drop, computed from that power with ideal sources on the M9 pins.
* Setup and hold on paths that touch an SRAM, which has a typical view only
  and is timed with a 10% derate.

Views
-----

``make views`` writes the GDS, the LEF, Liberty timing models for the SS and
FF corners (each written with only that corner loaded), an early view of each
of the two models, the netlist, SPEF and the SDC of each mode.

The GDS of every release holds the four ``fakeregfile_128x64`` instances as
empty cells, because the kit has no layout for the macro. The chip must merge
the macro's own layout into them before DRC, LVS and fill.

Timing views
------------

Each corner has two Liberty files with the same cell, ``cowslip_tr``.
``cowslip_tr_ss.lib`` and ``cowslip_tr_ff.lib`` carry the late
clock-to-output arcs and serve setup. ``cowslip_tr_ss_early.lib`` and
``cowslip_tr_ff_early.lib`` are the same models with every clocked output
arc made earlier by the block's own difference between its late and early
arrival at that output, without derates (8 to 39 ps at SS and 4 to 21 ps at
FF, run views-1). They serve hold and are read for min analysis, in OpenSTA
with ``read_liberty -min``. A timer that reads only the late model times
hold at the outputs up to 13.4 ps too high at SS. Input checks and clock
insertion are the same in both files.

The budgets count from the mean clock arrival at the block's registers, so an
integrator who times the macro from its Liberty view moves every budget by
that mean. Measured from the clock pins on the clean-2 database, the means are
as follows.

=====  =======  =======
clock  SS (ps)  FF (ps)
=====  =======  =======
clk    184.7    126.6
pclk   74.3     46.9
=====  =======  =======

The Liberty views also give the earliest and the latest clock arrival behind
each clock pin (139.5 and 206.2 ps for a rising ``clk`` edge at SS). The
earliest is the SRAMs' clock, which is reached about 35 ps ahead of the registers' mean, so
the midpoint of the two is not the mean and must not be used in its place.

``make check-views`` times each corner twice, in separate sessions. The first
session times the block itself from its netlist, the views' SPEF and the
functional constraints, with the sample and APB budgets set from the mean
clock arrival instead of the register nearest it. The second reads only the
LEF and that corner's two Liberty views, under a wrapper that instantiates
``cowslip_tr`` once and brings every pin out to a top port of the same name.
The wrapper carries the same budgets from the same mean, the same driving
cell (``BUFx2_ASAP7_75t_L``) and 10 fF load as the block's constraints, and
the clock uncertainties. The clock pins get no driving cell, because the
models' arcs start at the pins.

The constraints that sign-off reads refer the budgets to the register whose
clock arrives nearest the mean, and OpenSTA takes that register's early
arrival for hold and its late one for setup, 6 to 8 ps either side of the
mean at SS even without derates. The views cannot follow that register, so
the check times both sides from the mean. Sign-off keeps the reference
register.

The models are written without the timing derates, because OpenSTA sets them
aside while it writes a model. The views therefore give the block's slack
without the 5% derate, and exceed the block's own slack by the derate's
share, which acts on the port path, the launching or capturing clock inside
the block, and the block's clock port. The integrator must keep that share as
margin. The check allows each group 6 ps about the derate's share. The worst
slack of each port group and the share, in ps, from run views-1 on release
1.1 with the early views (release 1.0 differs by 0.1 ps at most):

=============  ======  ===========  ===========  ==========  ==========  =============
group          corner  setup views  setup block  hold views  hold block  share, s / h
=============  ======  ===========  ===========  ==========  ==========  =============
``in_*``       SS      365.8        350.4        86.6        71.1        15.4 / 13.1
``out_*``      SS      319.0        294.9        101.8       90.0        18.3 / 15.2
``apb_*`` in   SS      4381.1       4354.4       54.4        44.9        26.4 / 7.4
``apb_*`` out  SS      4802.2       4784.0       110.9       104.1       12.8 / 10.2
``sts_*``      SS      4829.4       4812.2       118.2       111.2       11.5 / 10.5
``in_*``       FF      454.4        445.1        37.4        28.4        8.9 / 8.3
``out_*``      FF      407.7        394.5        45.9        38.2        10.7 / 9.3
``apb_*`` in   FF      4656.7       4642.3       20.1        15.5        13.9 / 4.2
``apb_*`` out  FF      4889.7       4880.6       52.8        48.7        6.8 / 5.7
``sts_*``      FF      4901.4       4892.7       57.1        53.0        6.2 / 5.9
=============  ======  ===========  ===========  ==========  ==========  =============

The remainder, views minus block without derate, was taken apart by
``make views-parts`` on both releases at both corners. It times the block
and the views in steps that each take one effect away: budgets from the
reference register, then from the mean, then the clock ports without their
driving cell (an ideal edge), then the data ports without theirs. The
parts add up to the remainder of the earlier check, which compared the
reference register with the mean. Positive figures are views that read
better than the block. The parts below are from run views-1
(``build/views_study/parts`` on the views as released, and
``build/views_study/parts_corrected`` with the early views). The clock, data
and rest parts of the two releases agree within 0.01 ps.

=============  =====  =============  =============  =====  =====  =========  =========
group          check  old remainder  reference      clock  data   rest,      rest,
                      1.0 / 1.1      1.0 / 1.1                    late only  early view
=============  =====  =============  =============  =====  =====  =========  =========
SS
``in_*``       setup  +6.2 / +7.0    +6.2 / +7.0    -3.1   +3.0   +0.1       +0.1
``in_*``       hold   +9.2 / +10.1   +6.8 / +7.7    +5.4   -2.9   -0.1       -0.1
``out_*``      setup  -0.4 / -1.2    -6.2 / -7.0    +5.4   0      +0.3       +0.3
``out_*``      hold   +3.5 / +2.6    -6.8 / -7.7    -3.1   0      +13.4      -0.3
``apb_*`` in   setup  +1.8 / +1.8    +1.5 / +1.5    -3.1   +3.2   +0.2       +0.2
``apb_*`` in   hold   +7.4 / +7.3    +5.3 / +5.3    +5.1   -2.9   -0.2       -0.2
``apb_*`` out  setup  +3.9 / +3.9    -1.5 / -1.5    +5.1   0      +0.3       +0.3
``apb_*`` out  hold   -0.1 / -0.1    -5.3 / -5.3    -3.1   0      +8.3       -0.2
``sts_*``      setup  +4.1 / +4.1    -1.5 / -1.5    +5.1   0      +0.5       +0.5
``sts_*``      hold   +1.0 / +1.0    -5.3 / -5.3    -3.1   0      +9.4       -0.4
FF
``in_*``       setup  +4.2 / +3.9    +3.8 / +3.5    -1.3   +1.5   +0.2       +0.2
``in_*``       hold   +4.9 / +4.5    +4.2 / +3.8    +2.2   -1.4   -0.2       -0.2
``out_*``      setup  -1.3 / -0.9    -3.8 / -3.5    +2.2   0      +0.3       +0.3
``out_*``      hold   +1.5 / +1.9    -4.2 / -3.8    -1.3   0      +7.0       -0.3
``apb_*`` in   setup  +1.9 / +1.9    +1.4 / +1.4    -1.3   +1.7   +0.2       +0.2
``apb_*`` in   hold   +2.3 / +2.3    +2.0 / +2.0    +2.1   -1.5   -0.2       -0.2
``apb_*`` out  setup  +0.9 / +0.9    -1.4 / -1.4    +2.1   0      +0.2       +0.2
``apb_*`` out  hold   +0.9 / +0.9    -2.0 / -2.0    -1.3   0      +4.2       -0.2
``sts_*``      setup  +1.2 / +1.2    -1.4 / -1.4    +2.1   0      +0.5       +0.5
``sts_*``      hold   +1.1 / +1.1    -2.0 / -2.0    -1.3   0      +4.4       -0.4
=============  =====  =============  =============  =====  =====  =========  =========

The parts are these.

* Reference register. The block timed the budgets from one register's early
  or late arrival, and the views from the mean. At the inputs this made the
  views read up to 7.7 ps better than the block, and at the outputs it hid
  as much. The twelve registers of release 1.1 chose another register and
  moved it by 0.9 ps. The check no longer has this part.
* Clock edge. The model's clock tree starts from an ideal edge at the pin,
  the block's from the slew of the clock port's driving cell, and its early
  and late arrivals spread less. This is up to 5.4 ps at SS and 2.2 ps at FF.
* Data slew. The model's checks are scalar and were found with an ideal edge
  at each input, so they ignore the driving cell's slew. This is up to 3.2 ps
  at SS and always acts against the clock part at the same inputs.
* Rest. With ideal ports on both sides, the late model alone timed hold at
  the outputs on its late arc, 4.2 to 13.4 ps high. With the early views the
  rest is within 0.5 ps everywhere, and nothing else is left unexplained.

After the correction the largest remainder is +5.8 ps (``out_*`` setup at SS,
the clock part and 0.3 ps of rest), against 6 ps allowed. The clock and data
parts are left in the views, since a scalar model cannot follow the slew at
its pins. The views read better than the block for setup at the outputs and
for hold at the inputs by up to 5.8 ps at SS, which the integrator keeps as
margin together with the derate's share.

The models are written from the functional constraints without
``set_driving_cell`` and ``set_load``, because the model writer counts the
clock port's driving cell into every arc and the port load a second time into
every output arc. Views written with the load read 30 to 35 ps low for setup
at the outputs.

The models leave out the following.

* The 5% derate inside the block, as above.
* The slew at the pins, as above.
* The SRAMs' timing. The platform gives the macro a typical view only, and the
  block times it with a 10% derate. Neither reaches the views, because no port
  path passes through an SRAM (its read data is registered at once) and the
  derate is set aside with the others. Only the block's own sign-off carries
  them, and its figures on SRAM paths are estimates.
* A separate RC corner. The platform's extraction rules hold a single process
  corner, so the SS and FF parasitics are the same (the sign-off command's two
  SPEF files are identical, and those of the views differ only in their date
  line). The FF views therefore carry the same wire delays as the SS views,
  with FF cells.

Release 1.1
-----------

Release 1.1 changes only the rule that sets lock (*Lock detector* and *Lock
qualification* in the specification). It is built by the scripted change
``flow/eco1.tcl`` on release 1.0's final database, and ``make eco`` writes
its database, GDS and views under ``build/cowslip_tr_eco1/``: ``final/``
holds the database, DEF, netlist and GDS, and ``views/`` the GDS, LEF,
Liberty for SS and FF with their early views, netlist, SPEF and the SDC of
each mode, written by release 1.0's scripts. The figures below come from run
eco-1 unless another source is named (*ECO 1* in the run records).

Nothing that an integrator places or connects changes. Outline, pins, pin
order, reserved M7 groups, supply pins and the orientation rules are those of
release 1.0, and no start cell moved: sign-off's frozen comparison with
release 1.0's final database keeps ports, pins, pin order, outline and
placement. The LEF of release 1.1 is byte-identical to release 1.0's
(``make check-eco-lef``), so a chip floorplan built on release 1.0's
abstract takes release 1.1 unchanged. The ports' timing budgets stay; the
timing views differ from release 1.0's only by the clock arrival that twelve
more registers bring to the mean, and agree with the block's own timing as
*Timing views* describes.

The twelve flip-flops of the extension count are scan flip-flops spliced into
chain 2, ahead of ``u_loop_filter.inside_count[3]_reg``, the nearest chain
flip-flop on the same clock. Chain 2 grows from 671 to 683, which keeps an
odd length, so its output stays inverted. The block then has 4,873 scan
flip-flops, and loading a pattern takes 683 shift cycles. The other chains
are those of release 1.0.

=====  =================  ==================  ======  ======  ============
chain  input              output              clock   length  ``scan_out``
=====  =================  ==================  ======  ======  ============
0      ``scan_in[0]``     ``scan_out[0]``     clk     670     true
1      ``scan_in[1]``     ``scan_out[1]``     clk     670     true
2      ``scan_in[2]``     ``scan_out[2]``     clk     683     inverted
3      ``scan_in[3]``     ``scan_out[3]``     clk     670     true
4      ``scan_in[4]``     ``scan_out[4]``     clk     671     inverted
5      ``scan_in[5]``     ``scan_out[5]``     clk     670     true
6      ``scan_in[6]``     ``scan_out[6]``     clk     671     inverted
7      ``scan_in[7]``     ``scan_out[7]``     pclk    168     true
=====  =================  ==================  ======  ======  ============

Software sees lock about 4,096 blocks later than with release 1.0, and far
fewer lock-acquired events during pull-in that a lock-lost event then
follows. The run was chosen on one symbol table, and on some signals at
offsets near 100 ppm lock still rises and falls (*Lock qualification* in the
specification). Registers, fields, resets and every other output are
unchanged.

1.2 GHz grade
-------------

The 1.2 GHz grade, ``cowslip_tr_1200``, is release 1.1's function at a
``clk`` period of 833.333 ps (*Speed grade 1.2 GHz*). ``make grade`` writes
its database, DEF, netlist and GDS under ``build/cowslip_tr_1200/final/`` and
the same set of views as the releases under ``build/cowslip_tr_1200/views/``.
The figures below come from run g-route-3 (commit ``6347cca``), its sign-off
run g-sign-3 and its own checks g-checks-2 unless another source is named.

Nothing that an integrator places or connects changes. The grade's LEF is
byte-identical to release 1.0's (``make check-grade-lef``), so outline, pins,
pin order, reserved M7 groups, supply pins and the orientation rules are
those of release 1.0, and sign-off's frozen comparison with release 1.0's
final database keeps ports, pins, pin order and outline. Registers, fields,
resets, latencies in ``clk`` cycles and the lock rule are those of release
1.1. The placement, clock tree, scan chains and routing inside the macro are
new, and every port buffer stands within 2.6 um of its pin.

==============================  ===========================  ===========================
item                            release 1.1                  1.2 GHz grade
==============================  ===========================  ===========================
``clk`` period                  941.176 ps                   833.333 ps
``in_*``, ``out_*`` budgets     375 ps, 425 ps               375 ps, 425 ps
scan ports of ``clk`` chains    470 ps                       417 ps
``rst_n`` bound                 941.176 ps                   833.333 ps
``clk`` insertion at SS         170.0 / 191.2 / 210.9 ps     163.0 / 192.5 / 214.8 ps
``clk`` insertion at FF         118.2 / 130.5 / 144.5 ps     113.4 / 131.6 / 147.7 ps
``clk`` skew at SS / FF         40.9 / 26.3 ps               51.7 / 34.3 ps
port registers about the mean   -17.2 to +7.6 ps (SS)        -29.5 to +15.6 ps (SS)
``pclk`` insertion at SS        76.7 / 81.0 / 89.6 ps        77.5 / 83.7 / 95.7 ps
``in_*`` setup constraint, SS   -50.7 to -14.0 ps            -50.6 to -13.7 ps
``in_*`` hold constraint, SS    49.6 to 77.9 ps              50.0 to 84.0 ps
``out_*`` clock to output at    311.4 to 358.1 ps            317.2 to 408.2 ps
SS, 10 fF
``out_*`` early clock to        182.2 to 200.7 ps            186.6 to 227.7 ps
output at FF, 10 fF
power, workload (estimate)      71.4 mW                      80.4 mW
scan chains                     670 to 683, and 168          672 (six), 673, and 168
==============================  ===========================  ===========================

Insertion is given as minimum, mean and maximum over the registers, from
the block's own clock-tree check. The Liberty figures are the ranges over
the ``in_*`` and ``out_*`` pins in the SS views and the FF early view
(``scripts/views_summary.py`` on release 1.1's and the grade's views). The
grade's ``out_*`` outputs leave up to 50 ps later at SS than release 1.1's,
since the placement and the clock tree are new. The budgets, which count
from the mean clock arrival as for the releases, are met with at least
152.3 ps of output setup slack at SS. The chip's clock tree matches the
grade's mean ``clk`` insertion as it does the releases', which are within
1.3 ps of it.

The scan chains are stitched anew. Chains 0 to 5 hold 672 flip-flops each
and keep their outputs true, chain 6 holds 673 and its output is inverted,
and chain 7 on ``pclk`` holds 168 as before. Loading a pattern takes 673
shift cycles.

Power of the workload at 1.2 GHz is 80.4 mW at the typical corner, against
71.4 mW for release 1.1. The static IR drop is 1.25% on VDD and 1.30% on VSS
(release 1.0: 1.16% and 1.20%), which leaves 1.70% of the 3% to the chip.
Both rest on the SRAM's typical-only view and the specification's 3 mW per
SRAM, so they are estimates.

The grade's timing views agree with the block within 5.72 ps at SS and
2.51 ps at FF in every port group, the derate's share aside, as *Timing
views* describes for the releases.

Release 2.1
-----------

Release 2.1, ``cowslip_tr_1200_lp``, is the 1.2 GHz grade with the clocks of
the history banks gated inside the macro (*Low-power revision of the 1.2 GHz
grade*). ``make lp`` writes its database, DEF, netlist and GDS under
``build/cowslip_tr_1200_lp/final/`` and the same set of views as the grade
under ``build/cowslip_tr_1200_lp/views/``. The figures below come from the
layout with lock on the mean phase magnitude (run lm-route-1), on which
sign-off and every own check passed (runs lm-sign-1 and lm-checks-1).

Nothing that an integrator places or connects changes. The LEF is
byte-identical to release 1.0's, so outline, pins, pin order, reserved M7
groups, supply pins and the orientation rules are those of release 1.0 and
of the grade. The ``clk`` period, the port budgets, registers, resets and
latencies are the grade's. The gates and their feed sit inside the macro and
add no port, constraint or mode.

Three changes of the loop reach software. A block of all-zero samples, as a
deskew stage gives during a loss of signal or a flush, no longer moves the
frequency word: the loop holds, lock falls after 15 such phases with a
lock-lost event, and it rises again with one lock-acquired event once the
signal returns. A phase counts inside when the mean of ``|e|`` over about
2,048 phases is below LOCK_THRESHOLD, whose reset value is 0x00002000 (1/8
turn). A driver that writes LOCK_THRESHOLD must write a threshold on that
mean, not on each phase. Lock rises on the 12,543rd consecutive phase inside
instead of the 4,351st, so it comes some 8,000 to 12,000 blocks later than
in release 2.0, and it holds while the loop tracks. At the default
configuration the lock study saw lock within 29,494 blocks of a core
reset (18,151 at 0 ppm), and other signals of the same kind up to
28,321 blocks, each with one lock-acquired event and no lock-lost
event. These are the longest times seen, not bounds (*Cowslip-TR
interface*, *Register map*, and *Lock qualification* in the specification).

==============================  ===========================  ===========================
item                            1.2 GHz grade                release 2.1
==============================  ===========================  ===========================
``clk`` insertion at SS         163.0 / 192.5 / 214.8 ps     161.8 / 193.9 / 219.9 ps
``clk`` insertion at FF         113.4 / 131.6 / 147.7 ps     113.6 / 133.3 / 153.0 ps
``clk`` skew at SS / FF         51.7 / 34.3 ps               58.2 / 39.4 ps
port registers about the mean   -29.5 to +15.6 ps (SS)       -18.1 to +13.4 ps (SS)
power, workload (estimate)      80.4 mW                      61.2 mW
static IR drop, worst rail      1.30%                        0.64%
scan chains                     672 (six), 673, and 168      677, 678 (six) and 168
==============================  ===========================  ===========================

The chip's clock tree matches release 2.1's mean ``clk`` insertion, 1.4 ps
later at SS than the grade's. The scan chains keep their pins. The loop
repair and the mean add 40 scan flops, so ``clk`` chain 0 holds 677 flops
and inverts, as the grade's 673-flop chain does, while chains 1 to 6 hold
678 and pass data uninverted. The flops are ordered anew, so test patterns
are generated for release 2.1's own chains. The power and IR figures rest on the
SRAM's typical-only view and the specification's 3 mW per SRAM. That view
charges every clock edge, while a real macro gates its own clock on its
enables, so the saving in silicon would be smaller than the view shows. The
timing views at SS differ from the block by up to 5.72 ps beyond the
derate's share (``out_*`` setup), and at FF by up to 2.50 ps, within the
own check's 6 ps as in the releases and the grade (run lm-checks-1,
*Lock on the mean phase magnitude* in the run records).
