Low-power revision of the 1.2 GHz grade
=======================================

Release 2.1 is the 1.2 GHz grade with the clocks of the four history banks
gated to the cycles in which each bank is used, and with its scan chains
ordered by clock arrival. Its limits are the sign-off level
``cowslip_tr_1200_lp``, which are the grade's with a goal of at most 64 mW on
the workload. Its loop holds on empty sums, and lock takes a longer run of
phases whose mean magnitude lies inside the threshold (*Loop repair* and
*Lock on the mean* below). The ``clk`` period, port budgets, latencies, SLVT cap,
footprint and pins are release 2.0's, and releases 1.0, 1.1 and 2.0 build
unchanged beside it.

=====================================  ===========================  ==============================
item                                   release 2.0                  release 2.1
=====================================  ===========================  ==============================
sign-off level                         ``cowslip_tr_1200``          ``cowslip_tr_1200_lp``
build folder                           ``build/cowslip_tr_1200``    ``build/cowslip_tr_1200_lp``
RTL                                    release 1.1's                release 1.1's with bank gates,
                                                                    the loop repair and the lock
                                                                    on the mean
macro clock pins                       ``clk`` through a buffer     a gate per pin
scan order                             by location                  by location, then by arrival
workload power at 1.2 GHz (goal)       80.4 mW (estimate)           at most 64 mW
hold buffers on scan shift paths       1,229                        at most 400
=====================================  ===========================  ==============================

Loop repair
-----------

The patch ``eco/loop_repair.patch`` is applied after the bank clock gating
patch. A2 flags a sum that is 0 in both parts, the flag travels through the
CORDIC with its phase, and L2 neither integrates nor counts inside a flagged
phase (*Normalization*, *Loop filter* and *Lock detector* in the
specification). The extension count grows to 14 bits and ends at 12,287, so
lock takes 12,543 consecutive phases inside (*Lock qualification*). The
patch also carries the model, the cases and the testbench's larger case
arrays. The bench's ``release`` run plays release 1.0's cases, which the
patch ``eco/loop_repair_release.patch`` generates with the same hold on
empty sums, since every core reset gives three empty phases and the loop of
release 2.1 leaves release 1.0's from there.

Lock on the mean
----------------

The patch ``eco/lock_mean.patch`` is applied after the loop repair patch.
Stage L1 keeps a running mean of ``|e|`` over about 2,048 phases, 27 scan
flops behind a clock gate of their own, and a phase counts inside when the
mean is below LOCK_THRESHOLD, whose reset value becomes 0x00002000 (*Lock
detector* in the specification). The run of 12,543 and the fall on 15
outside phases stay. The patch also carries the model, the cases, the
testbench's case of its own symbol table (``phase_swing``) and the lock
study. The patch ``eco/lock_mean_release.patch`` generates release 1.0's
cases for the ``release`` run with the new reset value.

Bank clock gates
----------------

The patch ``eco/sram_clock_gating.patch`` is applied after the lock
qualification patch to a copy of the sources (``make lp-source``). In
``tr_history_ram`` the macro's ``wclk`` comes from a ``tr_clock_gate``
enabled by the bank's write enable, and its ``rclk`` from a second one
enabled by the read enable. These are the enables that the macro samples on
the same edge, and the macro does nothing on an edge whose enable is low, so
the bank's contents and read data are those of release 2.0 in every cycle,
and the read data is still held between reads. ``scan_en`` opens both gates,
as it opens every other gate. One gate for both pins would clock the write
bank and the read bank in each valid cycle, which saves half as much.

A gate left open changes no output, so the wrapper holds a simulation check,
which synthesis ignores (``read_slang --ignore-assertions``), that each
macro clock pin pulses in exactly the cycles whose enable (or ``scan_en``)
was high at the rising edge. Pulses are counted by a toggle and compared in
the low phase, from the second falling edge of ``clk`` on.

Bank clock tree
---------------

The macro's clock pins take about 50 ps of input hold from a typical-only
view, so they are clocked ahead of the registers, as in the releases. An
ICGx1 on the 25 fF pin would rise in about 150 ps with near 300 ps of slew,
so each gate is an ICGx5 placed beside its pin. The half nets of the tree
reach the south edge too late, so the gates of each facing pair of macros
hang from a buffer of their own, and both pair buffers from a feed buffer on
the root net at the die centre, beside the half buffers. An ICGx5 with its
pin takes about 46 ps at SS, and the pins come about 50 ps ahead of the
registers. The clock tree check keeps the macro pins in its slew limit and fails
a macro pin that is clocked after the register mean.

Scan order
----------

The chains are stitched by location after placement, as in the releases.
After the tree, each ``clk`` chain is ordered again from the fast corner's
clock arrivals (``flow/scan_order.tcl``, ``flow/scan_order.py``), which
changes scan nets only. A chain keeps its flops, its first and last flop and
its pins, so the eight chains stay balanced. The new order minimizes the sum
of step lengths and a charge on every picosecond by which a step's capture
clock comes later than its launch clock. The skew of a step is the capture flop's late arrival less the launch
flop's early arrival, each with the 5% derate below the last tree cell that
the two share, as the timer takes it for hold. The charge is the highest of
0 to 8 um/ps that keeps each chain's wire within 10% of its stitched length,
so that the chains step between clock-gate branches less often and more
often from later branches to earlier ones.

Closure
-------

``make lp`` runs the grade's trial stages and then the release's route,
routed-repair and final scripts, and writes the views. The trial judged the
bank clocks, the gate enables, the hold buffers by class, the scan wire and
the power before routing (run record *Low-power revision: trials*). The
routed revision with lock on the mean meets setup with +20.2 ps at SS and
hold with +8.7 ps at FF, draws 61.2 mW on the workload against release
2.0's 80.4 mW (estimate), and keeps 557 hold buffers on scan paths against
1,229 (runs lm-route-1 and lm-sign-1, *Lock on the mean phase magnitude* in
the run records). The macro clock pins arrive at 145.3 to 147.6 ps at SS,
46 to 49 ps ahead of the register mean, with at most 68.4 ps of slew on any
tree pin. A first layout fed the pair buffers
from a second buffer at the ``clk`` pin (run lp-route-2), which left 98 ps
of slew at the far end of its net and loaded the clock port, so the clock
slew and timing view checks failed; the feed from the root net replaced it.
