Floorplan and clocking
----------------------

The block is a 2:1 rectangle in the datapath row between the deskew stage and
the equalizer. Samples enter on the west edge and leave on the east edge, with
X polarization in the north half and Y polarization in the south half. The
four history SRAMs stand on the south edge under the averager. Every size
below is computed by ``flow/floorplan.tcl`` from the scan netlist, so the
figures follow the netlist until the outline is frozen at RTL freeze. Those
given here are for the frozen two-lane netlist (62,392 cells after
synthesis), whose outline is the frozen one.

Core and outline
~~~~~~~~~~~~~~~~

The core is sized so that standard cells and macros fill 54% of it. The cell
area is the sum of the LEF areas of all cells in the scan netlist, and the
macro area is that of the four ``fakeregfile_128x64`` (8.36 x 33.6 um each).

=====================================  ==========================
quantity                               value
=====================================  ==========================
cell area ``Ac``                       8,159 um2
macro area ``Am``                      1,124 um2
core area ``(Ac + Am) / 0.54``         17,191 um2
core height ``sqrt(area / 2)``         92.71 um, rounded to 92.88 um
core width, twice the height           185.76 um
utilization at floorplan               53.8%
die                                    190.08 x 95.04 um
=====================================  ==========================

The height is rounded to an even number of 0.27 um rows, so that the rails
at the top and bottom of the core belong to the same net, and the width is
then a whole number of sites. The margin between core and die is 1.08 um on
the north and south edges and 2.16 um on the west and east edges, which keeps
the die at 2:1 as well. A south margin of 1.08 um also puts the pins of a
flipped SRAM on the M4 track grid (offset 0.012 um, pitch 0.048 um). The
floorplan check accepts a utilization of 54 +-0.5% and a ratio of 2 +-0.01
for both die and core.

Pins
~~~~

The sample pins are spread over eight bands of equal height, one for each
interpolator. X lanes 0 to 3 run from the north edge down to the midline and
Y lanes 0 to 3 from the midline down to the south edge, so each lane's bits
enter and leave at the height of its interpolator. Input sample ``j`` is
placed in band ``j``. Within a band the I bits come first and then the Q bits,
each with the most significant bit to the north.

====================================  =====  =====  ================================
pins                                  edge   layer  place
====================================  =====  =====  ================================
``in_xi``, ``in_xq``, sample ``l``    west   M4     band X ``l``, 0.96 um apart
``in_yi``, ``in_yq``, sample ``l``    west   M4     band Y ``l``, 0.96 um apart
``in_valid``                          west   M4     midline
``out_xi``, ``out_xq``, lane ``l``    east   M4     band X ``l``, 0.72 um apart
``out_yi``, ``out_yq``, lane ``l``    east   M4     band Y ``l``, 0.72 um apart
``out_mask``                          east   M4     about the midline, 0.72 um apart
``clk``                               north  M5     centre of the edge
``rst_n``, scan, ``test_mode``        north  M5     west of ``clk``, 0.48 um apart
APB, ``pclk``, ``presetn``, status    north  M5     east of ``clk``, 0.48 um apart
====================================  =====  =====  ================================

A band is 11.95 um high. The input pitch is the band height over its 12 pins
and the output pitch the band height over its 16 pins, each rounded down to
whole M4 tracks (20 and 15 tracks). The north pins are 10 M5 tracks apart.
Every pin is 0.48 um long and lies on the die edge. The floorplan stage stops
with an error if any port is left without a place.

Macros
~~~~~~

All 210 signal pins of ``fakeregfile_128x64`` lie on one 33.6 um edge on M4,
and the read data sits at one end of it. The four macros therefore form two
facing pairs. In each pair the west macro is rotated by 180 degrees, so that
its pins face east, and the east macro is mirrored about the X axis, so that
its pins face west. Both turns put the read data at the top of the macro,
next to the averager. The two middle macros stand back to back.

=====  ===========  ======  ===============
bank   orientation  x (um)  pins face
=====  ===========  ======  ===============
0      R180         97.25   east, channel 1
1      MX           117.67  west, channel 1
2      R180         126.03  east, channel 2
3      MX           146.39  west, channel 2
=====  ===========  ======  ===============

Banks are taken in instance name order from west to east. Every macro stands
on the south core edge (y = 1.08 um). A channel is 12 um, rounded up to the
site grid, against the required 10 um. It takes the vertical escape of about
150 signals from each of its two macros and the hold buffers and tie cells
that belong next to the pins. The cluster is centred at two thirds of the core
width, under the averager, and leaves 35 um to the east core edge for the
last stages of the Y band and its output registers.

Rows are cut 1.08 um away from the west, east and north sides of each macro,
so no cell lies within 1 um of a macro. Each channel carries a soft placement
blockage over the macro height. Global placement leaves it empty, while
legalization and repair can still put the cells that serve the pins there.
Tap cells stand at both ends of every row segment and 40 um apart along each
row, offset by 20 um between neighbouring rows. Along each well, which two
rows share, a tap then lies within 10 um of every cell against the 30 um that
the kit allows. Row segments shorter than 4 um are removed.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

A third of the M7 tracks is kept for the ADC buses that cross the block from
north to south. The die holds 2,970 vertical M7 tracks (pitch 0.064 um). They
are divided into 10 periods, the die width over 20 um rounded to a whole
number, and a group of 99 tracks (6.3 um) is centred in each 19.0 um period.
This reserves 990 tracks or 33.3%. Each group is a routing blockage on M7
over the full die height, drawn on the footprints of its tracks. In the LEF
the groups stay open and the rest of M7 is obstructed, so that the chip router
can use them. No signal wire, supply wire or via of the block may touch M7
inside a group.

Signals route on M2 to M7, and M1 serves pin access only. Clocks route on M4
to M7. M8 and M9 carry only the supply.

Power grid
~~~~~~~~~~

=======  ==========  ==========================  ==============================
layer    width (um)  pitch (um)                  remark
=======  ==========  ==========================  ==============================
M1, M2   0.018       0.54                        rails on the rows
M5       0.12        1.35, VDD and VSS 0.675     crosses the SRAMs
M6       0.288       2.7, VDD and VSS 1.35       crosses the SRAMs
M7       0.544       under each M9 strap         outside the reserved groups
M8       1.6         10.8, VDD and VSS 5.4
M9       1.6         one pair in each span       block pins
=======  ==========  ==========================  ==============================

Supply reaches the core from the M9 pins. Each of the nine spans between two
reserved groups holds one VDD and VSS pair of M9 straps, and the narrow spans
at the west and east core edges hold none. Every M9
strap stands on an M7 strap of its own, because the grid generator cannot
connect M6 to M9 past the parallel M8 straps. All stacks from M6 to M9 land
in the spans, so no via touches M7 inside a group. The widest gap without a
feed on M6 is then a group width plus about 1.5 um. The via arrays use a cut
pitch of 0.078 um on V6 and 0.114 um on V8, since the default arrays break the
spacing rules there. The SRAMs bring their supply on M4 stripes, which the M5
straps over the macros pick up.

The static drop must stay within 3% of the supply on each rail, with 3 mW for
each SRAM. The M5 pitch matters most, because it sets the length of the rail
between two stacks and the number of stacks that feed the rails. With M5 and
M6 at 5.4 um, an earlier placed netlist of 332 mW dropped 8.5% on VDD and
10.8% on VSS. The grid above dropped 1.90% on VDD and 2.05% on VSS at 267 mW
on that netlist, and 2.51% on the frozen one. These are estimates at the slow
corner with the default switching activity and the typical-only view of the
SRAM. With the workload activity on the routed grid of run clean-2, sign-off
measured 1.16% on VDD and 1.20% on VSS at 71.0 mW.

Placement
~~~~~~~~~

The ports are buffered, and every tie cell is split so that each tied pin has
one of its own. Placement is timing-driven and routability-driven, with one
site of padding on each side of every cell and a target density 0.05 above
the uniform density. Timing is taken at the slow corner with the functional
constraints, their 5% derates and setup uncertainty, ideal clocks and wires
from the global route. Repair buffers may not use SLVT cells, so that the
SLVT share is spent where synthesis chose it.

The placer finds the data flow without guides. The X interpolators fill the
north half and the Y interpolators the south half, the detector and output
registers sit at the east edge, and the averager sits over the SRAMs. The
CORDIC goes to the north-east corner and the loop filter and the NCO core to
the centre of the north half, from where the broadcast copies reach west into
the interpolators.

Clock structure
~~~~~~~~~~~~~~~

The clock enters at ``clk`` in the centre of the north edge. A BUFx24 root
at the pin drives a trunk to the die centre, where two BUFx16f buffers each
drive one half of an H. The ends of the H are the quadrant buffers (BUFx16f),
which feed a grid of 4 x 4 tap buffers. A quadrant's loads are split into
groups of at most four, each with a quadrant buffer of its own, because one
net over a quadrant with branch gates reached 88 ps of slew at its far taps.
Splitting the trunk at the centre and the quadrants by load keeps every pin
of the tree under the 80 ps clock transition limit (*Cowslip-TR
specification*, *Clocks*). Each of the 59 clock gates is moved to
the centroid of its bank, and each ungated group of registers gets a balance
buffer in its place, so every register sits the same number of stages from
the root. Leaves are BUFx8, each driving at most 24 registers within 20 um.
Because the tree starts at the centre, the port registers on the west and east
edges sit at the same distance from the root and stay within 30 ps of the
mean arrival. Clock wires are estimated on M5 and route on M4 to M7, and the
tree cells are SLVT, which saves about 35 ps of insertion.

The SRAM clock pins are disconnected before the tree is built and each hangs
on a buffer of its own on the south-east quadrant net, which reaches them
about 35 ps ahead of the registers at SS and covers most of the macro's 50 ps input
hold. ``pclk`` has a small tree of its own for the APB register file (two
gates, one balance buffer and seven leaves).

=====================================  ===================  ===================
figure (run clean-2, extracted)        SS                   FF
=====================================  ===================  ===================
insertion min / mean / max             170 / 191 / 211 ps   118 / 131 / 145 ps
skew                                   40.9 ps              26.3 ps
port registers about the mean          -17.2 to +7.7 ps     -11.3 to +3.2 ps
SRAM clock pins about the mean         -32.5 to -38.0 ps    -15.1 to -20.7 ps
worst clock pin slew                   70.7 ps              69.3 ps
=====================================  ===================  ===================
