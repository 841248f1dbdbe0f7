Scan chains and clock tree
==========================

Run ``cts-1`` took the placed two-lane netlist (RTL freeze ``d9bbb3a``)
through ``make stitch`` and ``make cts`` at commit ``fb59461``, 8 threads.
Figures use parasitics estimated from placement.

Scan chains
-----------

The stitch orders the flops of each clock by location, seven slices of clk
flops by bearing from the scan pins and one pclk chain, each a serpentine
shortened by segment reversals. No chain ends on a synchronizer flop.

=====  =====  =======  =========
chain  clock  flops    wire (um)
=====  =====  =======  =========
0-6    clk    670-671  830-1108
7      pclk   168      248
=====  =====  =======  =========

``scan_en`` had been left as one unbuffered net of 4,920 loads (about 40 ns
of slew), because the placer skips a net that case analysis holds constant.
The stitch releases the case analysis before buffering, which added 110
buffers. The scan shift simulation passes on every chain (2,688 shift cycles,
0 wrong bits, each length as reported). Two swapped links make it fail.

Clock tree
----------

A stock tree on a copy of the placed database gave 324 ps of insertion at SS
and 12 register clock pins over 60 ps of slew, and clocked the SRAMs after the
mean. The designed tree has a BUFx24 root at the north-centre pin, a trunk to
the die centre, an H to four quadrant buffers and a 4 x 4 tap grid. Each of
the 59 clock gates is moved to the centroid of its bank, and every ungated
group gets a balance buffer in its place, so every register sits the same
number of stages from the root. The SRAM clock pins are disconnected before
the build and hang on their own buffers on the south-east quadrant net.

===================================  ===================  ===================
figure                               SS                   FF
===================================  ===================  ===================
clk insertion min / mean / max       166 / 196 / 214 ps   116 / 135 / 151 ps
latest late arrival                  232 ps               164 ps
skew                                 47.8 ps              34.7 ps
port registers about the mean        -17.9 to +13.8 ps    -10.8 to +9.6 ps
SRAM clock pins about the mean       -40.8 to -46.3 ps    -21.5 to -27.3 ps
worst register clock pin slew        36.5 ps
pclk insertion mean / skew           83 / 12 ps           52 / 8 ps
===================================  ===================  ===================

Repair after the tree fixed 44 setup endpoints with 10 swaps to SLVT and 9
buffers, and hold with 897 buffers, most of them on scan-in paths.

::

  slow corner, path delay max       clk     5.3
  slow corner, path delay min       clk    17.7
  fast corner, path delay min       clk     4.8
  SLVT PASS: 0.98% of 63812 standard cells are SLVT (limit 32%)

The lowest stages at SS are A2 +5.3 ps, D1 +5.8 ps, L1 +6.9 ps and C3 and C4
+7.2 ps. The trunk's slew is 111 ps at the quadrant buffer inputs, because the
48 um trunk and the 190 um H form one net. A centre buffer would lower it to
89 ps for 13 ps more insertion. No register pin is affected, and the SDC sets
no clock-path slew limit.

The clock transition limit of 80 ps that the constraints now set led to a
split trunk and split quadrant nets, rebuilt from this stage in run clean-2
(*Closure*).
