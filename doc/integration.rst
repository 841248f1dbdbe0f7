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
FF corners (each written with only that corner loaded), the netlist, SPEF and
the SDC of each mode.

Timing views
------------

``make check-views`` times each corner twice, in separate sessions. The first
session times the block itself from its netlist, the views' SPEF and the
functional constraints. The second reads only the LEF and that corner's
Liberty view, under a wrapper that instantiates ``cowslip_tr`` once and brings
every pin out to a top port of the same name. The wrapper carries the budgets
above, the same driving cell (``BUFx2_ASAP7_75t_L``) and 10 fF load as the
block's constraints, and the clock uncertainties. The clock pins get no
driving cell, because the models' arcs start at the pins.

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

The worst slack of each port group on the clean-2 database is given below in
ps, from the views under the wrapper and from the block's own timing.

=============  ======  ===========  ===========  ==========  ==========
group          corner  setup views  setup block  hold views  hold block
=============  ======  ===========  ===========  ==========  ==========
``in_*``       SS      365.9        334.4        86.6        55.1
``out_*``      SS      319.0        310.9        115.5       106.0
``apb_*`` in   SS      4381.2       4348.8       54.3        35.8
``apb_*`` out  SS      4802.2       4789.7       119.4       113.1
``sts_*``      SS      4829.3       4817.9       128.0       120.3
``in_*``       FF      454.4        434.6        37.4        17.9
``out_*``      FF      407.7        405.0        53.3        48.7
``apb_*`` in   FF      4656.7       4638.3       20.1        11.1
``apb_*`` out  FF      4889.7       4884.6       57.2        53.1
``sts_*``      FF      4901.4       4896.7       61.9        57.4
=============  ======  ===========  ===========  ==========  ==========

The models are written without the timing derates, because OpenSTA sets them
aside while it writes a model. The views therefore give the block's slack
without the 5% derate, and at the inputs they exceed the block's own slack by
the derate's share, which acts there on the port path and on the capture
clock. At SS the share is 25 ps for setup and 22 ps for hold on ``in_*``, and
31 and 11 ps on the APB inputs. At FF it is about 60% of that. The integrator
must keep that share as margin.

The check allows each group 10 ps about the derate's share. The 10 ps cover
what a nominal model can't follow. The block times its reference register's
clock late for setup and early for hold (about 6 ps either side of the mean at
SS), the model's clock starts from an ideal edge at the pin (about 3 ps), and
the model's checks are scalar, so they ignore the input slew. Every group
stays within 9.3 ps of the block's slack without derate at SS and within
4.9 ps at FF. The models are written from the functional constraints without
``set_driving_cell`` and ``set_load``, because the model writer counts the
clock port's driving cell into every arc and the port load a second time into
every output arc. Views written with the load read 30 to 35 ps low for setup
at the outputs.

The models leave out the following.

* The 5% derate inside the block, as above.
* The early clock-to-output delay. Each output has one arc, the late one, and
  hold at the outputs is timed on it. On this block that costs little, since
  hold at every output group lies within 3.5 ps of the block's slack without
  derate.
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
Liberty for SS and FF, netlist, SPEF and the SDC of each mode, written by
release 1.0's scripts. The figures below come from run eco-1 unless another
source is named (*ECO 1* in the run records).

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

Software sees lock about 4,096 blocks later than with release 1.0, and no
lock-acquired event during pull-in that a lock-lost event then follows
(*Cowslip-TR interface*, *Register map*). Registers, fields, resets and
every other output are unchanged.
