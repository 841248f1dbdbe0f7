Cowslip-TR interface
====================

This document gives what is seen at the ports and registers of ``cowslip_tr``,
fully enough to verify the block from them. The function behind them is in
the specification (*Cowslip-TR specification*).

Parameter
---------

==================  =======  ======================================================
name                default  meaning
==================  =======  ======================================================
``DETECTOR_LANES``  2        lanes that feed the timing estimator: 2, 3 or 4
==================  =======  ======================================================

Ports
-----

=================  ====  =====  ======  =====  ============================================
port               dir   width  clock   edge   meaning
=================  ====  =====  ======  =====  ============================================
``clk``            in    1              north  core clock, 941.176 ps
``rst_n``          in    1      async   north  core reset, active low
``in_valid``       in    1      clk     west   the samples of this cycle form a block
``in_xi``          in    24     clk     west   X in-phase, sample ``j`` in bits ``6j+5:6j``
``in_xq``          in    24     clk     west   X quadrature
``in_yi``          in    24     clk     west   Y in-phase
``in_yq``          in    24     clk     west   Y quadrature
``out_xi``         out   32     clk     east   X in-phase, lane ``l`` in bits ``8l+7:8l``
``out_xq``         out   32     clk     east   X quadrature
``out_yi``         out   32     clk     east   Y in-phase
``out_yq``         out   32     clk     east   Y quadrature
``out_mask``       out   4      clk     east   lane ``l`` carries a valid sample
``pclk``           in    1              north  APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in    1      async   north  APB reset, active low
``apb_paddr``      in    12     pclk    north  byte address
``apb_psel``       in    1      pclk    north  APB3 select
``apb_penable``    in    1      pclk    north  APB3 enable
``apb_pwrite``     in    1      pclk    north  APB3 write
``apb_pwdata``     in    32     pclk    north  write data
``apb_prdata``     out   32     pclk    north  read data
``apb_pready``     out   1      pclk    north  transfer completes
``apb_pslverr``    out   1      pclk    north  transfer failed
``sts_lock``       out   1      pclk    north  timing loop in lock
``sts_irq``        out   1      pclk    north  interrupt, level
``scan_en``        in    1              north  scan shift enable
``test_mode``      in    1              north  scan test, bypasses the reset synchronizers
``scan_in``        in    8              north  scan chain inputs (0 to 6 on ``clk``, 7 on ``pclk``)
``scan_out``       out   8              north  scan chain outputs, 0 in the RTL
=================  ====  =====  ======  =====  ============================================

All samples are two's complement. Every output is driven by a register of its
own. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Sample interface
----------------

A block is taken in every cycle in which ``in_valid`` is 1 and the core is out
of reset. There is no back-pressure. In RTL simulation the first block taken
after ``rst_n`` rises is the one presented before the third ``clk`` edge after
the rise. In silicon the reset synchronizer can release one edge later. The
block leaves 7 cycles later as four output lanes per polarization.
``out_mask[l]`` is 0 for a lane whose position is dropped or repeated, for
every lane of a cycle that carries no block, for the first three blocks after
a core reset, and throughout a core reset. A lane with mask 0 carries 0 in all
four dimensions.

Each wrap clears one mask bit. A forward wrap drops a position whose instant
the next lane delivers, so no instant is lost. A backward wrap blanks the
wrapped position, and one symbol (two consecutive instants) is lost. The valid
output rate per polarization is ``4 - (drops + repeats) / blocks`` samples per
block, 3.9992 at +-200 ppm after lock.

APB transfers
-------------

The register file is an APB3 slave on ``pclk``. Registers are 32 bits wide at
word addresses; ``apb_paddr[1:0]`` is ignored. ``apb_pready`` is 1 only in the
cycle in which a transfer completes, and ``apb_prdata`` is 0 outside the
completion of a read. A transfer starts when ``apb_psel`` is 1 and no other
transfer is in progress, whether or not its setup phase was seen.

* A local access completes in the first access-phase cycle (no wait state).
* An access that needs the core (a write to a configuration register or a
  read of a core status register) waits until the core acknowledges it, about
  five ``pclk`` cycles. A write to WINDOW outside 64 to 512 does not need the
  core. It completes in the first access-phase cycle with ``apb_pslverr``, and
  nothing reaches the core.
* ``apb_pslverr`` is 1 with the completion of a transfer to an unmapped
  address, a write to a read-only register, a write to WINDOW outside 64 to
  512, and an access that needs the core while core-ready is 0 or that is cut
  short by a core reset. Such a transfer has no lasting effect and reads 0.

Register map
------------

=======  ===============  ======  ========  =======================================================
address  name             access  needs     fields
                                  core
=======  ===============  ======  ========  =======================================================
0x000    ID               RO      no        ``0x43545231``
0x004    CONTROL          RW      write     bit 0 ``freeze``: hold the loop filter and frequency word
0x008    KP               RW      write     bits 7:0 ``kp_mantissa``, bits 11:8 ``kp_shift``
0x00C    KI               RW      write     bits 7:0 ``ki_mantissa``, bits 11:8 ``ki_shift``
0x010    WINDOW           RW      write     bits 9:0 window ``W`` in valid blocks, 64 to 512 (other bits ignored)
                                  in range
0x014    LOCK_THRESHOLD   RW      write     bits 15:0 threshold on the mean phase magnitude, 2^-16 turn
                                            (on each phase's ``|e|`` before release 2.1)
0x018    IRQ_STATUS       RW1C    no        bit 0 lock acquired, bit 1 lock lost (sticky)
0x01C    IRQ_ENABLE       RW      no        bits 1:0 enable of each IRQ_STATUS bit
0x020    CORE_READY       RO      no        bit 0 synchronized core-ready
0x030    STATUS           RO      read      bit 0 lock, bit 1 refill complete
0x034    FREQ_OFFSET      RO      read      integrator bits 39:8, signed, 2^-39 sample per sample
0x038    PHASE            RO      read      ``e`` of the last valid phase to reach L2, frozen or not, sign-extended, 2^-16 turn
                                            (0 for an empty sum in release 2.1)
0x03C    SLIPS            RO      read      bits 15:0 drops, bits 31:16 repeats
=======  ===============  ======  ========  =======================================================

Fields not listed read 0 and ignore writes. Reads of configuration registers
return the value that the core has acknowledged, from the APB domain's own
copy, and need no core access. After a reset the two copies differ until the
configuration sent again has been loaded (*Resets against transfers*).

.. include:: register_defaults.rst

A write to IRQ_STATUS or IRQ_ENABLE acts at the ``pclk`` edge at which the
transfer starts (``S``), and a read returns the value held before ``S``. A
lock event sets its IRQ_STATUS bit at the fourth ``pclk`` edge after the
``clk`` edge that follows the change of lock. ``sts_irq`` is 1 when a bit of
IRQ_STATUS is set and the same bit of IRQ_ENABLE is set. It comes from a port
register, so it follows either register at the next ``pclk`` edge.
``sts_lock`` follows the core's lock within four ``pclk`` cycles
without any register access.

Lock rises on the 12,543rd consecutive valid phase inside and falls on the
15th consecutive phase outside (*Lock detector* in the specification). In
release 2.1 a phase is inside when the mean of ``|e|`` over about 2,048
phases, itself included, is below LOCK_THRESHOLD. Lock therefore holds
through a brief swing of the phase or a cycle slip that the loop follows,
and it falls some hundreds of blocks after the signal's timing is lost. A
phase from an empty sum, such as all-zero input gives, counts as outside and
leaves FREQ_OFFSET as it is, so lock falls 15 phases after the sum has
emptied and comes back once the signal returns. At the default
configuration the lock study (*Lock qualification*) saw lock within
29,494 blocks of a core reset (18,151 at 0 ppm), with one
lock-acquired event and no lock-lost event, on raised-cosine QPSK (roll-off
0.2, symbols at 14 LSB) over ten symbol tables, all 32 start timings and
offsets up to 200 ppm. Over 5,030 pull-ins on other signals of the
same kind at two to four lanes, lock rose once and never fell, the latest at
block 28,321. These are the longest times seen, not bounds.

Releases 1.0 to 2.0 compare each phase's ``|e|`` with the threshold, whose
reset value there is 1/4 turn. Releases 1.1 and 2.0 set lock on the 4,351st
phase and release 1.0 on the 255th, and with either rule lock can rise and
fall during pull-in. Those releases integrate an empty sum as a phase of
18,183, so a long run of all-zero input drives their frequency word hundreds
of ppm off, and lock need not return until a core reset.

Most testbench cases that wait for lock use the fast-lock settings below.
They do not assure lock on every signal, at any lane count. At two lanes
with the fast-lock settings the loop slipped by a symbol after lock rose in
55 of 560 runs (run lm-fast-1), and lock held.

==============  ==========  ==========  ==========  ==============
DETECTOR_LANES  WINDOW      KP          KI          LOCK_THRESHOLD
==============  ==========  ==========  ==========  ==============
2 or 3          0x00000100  0x00000DDD  0x000002BF  0x00002000
4               0x00000040  0x00000F9E  0x000005C2  0x00001000
==============  ==========  ==========  ==========  ==============

Where requests meet
-------------------

================================================  ============================================
case                                              outcome
================================================  ============================================
event sets an IRQ_STATUS bit in the cycle that    the bit is set
a write of 1 clears it
two events of one source before the first is      one sticky bit; the second is lost as an
cleared                                           event but the bit stays set
configuration write while the resend after a      the resend completes first, then the write
core reset is outstanding                         takes effect on top of it
configuration write while core-ready is 0         ``apb_pslverr``, no effect; the resend later
                                                  carries the old value
core reset while an access waits for the core     ``apb_pslverr``, unless core-ready is still 1
                                                  at the second ``pclk`` edge after the core
                                                  takes the request, which lets the access
                                                  complete (*Resets against transfers*)
APB reset before the edge at which a transfer     the transfer is lost, also when
would complete                                    ``apb_pready`` is already 1 in its last
                                                  cycle. A request that has left is still
                                                  taken by the core, and its answer is ignored
access that needs the core in the first cycles    the defaults are sent first, then the access
after an APB reset
first access that needs the core after both       ``apb_pslverr``, unless core-ready rose
resets                                            before the first ``pclk`` edge after
                                                  ``presetn`` rose
status read in the cycle that a counter or the    the word holds the value registered before
lock changes                                      that cycle's update
SRAM read and write of one word in a cycle        cannot happen, since ``W >= 64``
================================================  ============================================

Configuration load
~~~~~~~~~~~~~~~~~~

A write to CONTROL, KP, KI, WINDOW or LOCK_THRESHOLD sends the whole
configuration with that field replaced, and the core loads it into its
configuration register at one ``clk`` edge, called the load edge ``L`` here.
The request leaves at the ``pclk`` edge after the one at which the transfer
starts (the edge that ends the first access-phase cycle), or, when it waits
behind the resend after a reset, at the fifth ``pclk`` edge after the resend's
load edge. Its toggle passes three synchronizer flip-flops and the register
loads at the next edge, so in RTL simulation with ideal clocks the load edge
is the fourth ``clk`` rising edge strictly later than that ``pclk`` edge, and
in silicon the synchronizer adds up to one ``clk`` cycle of uncertainty (the
fourth or the fifth edge).

Edges are counted from ``L`` in every cycle, gaps included, because the stages
from D1 to L2 never wait. A write changes one field. The resend after a reset
can change several at once, and each then follows its own row, so a new freeze
reaches the update at ``L + 1`` while new gains and a new threshold first reach
the update at ``L + 2``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - field
     - first use of the new value
     - state in flight
   * - ``freeze``
     - The L2 updates at ``L + 1`` and later, the first being that of the
       phase in L1 at the load edge. Updates up to ``L`` obey the old value.
     - Setting freeze holds ``integ`` and the frequency word as the last
       update before ``L + 1`` left them, its proportional term included,
       and the NCO keeps running at that word. L1, the lock detector and
       PHASE carry on. Clearing freeze lets the update at ``L + 1`` start
       from the held ``integ`` with the products in L1, so the word moves
       at once to that update's value.
   * - ``kp_mantissa``, ``kp_shift``
     - The gain products that L1 registers at ``L + 1`` and later, so the
       first L2 update with the new Kp is at ``L + 2`` or later.
     - The phase in L1 at the load edge keeps its products and updates at
       ``L + 1`` with the old Kp. Mantissa and shift change at the same
       edge.
   * - ``ki_mantissa``, ``ki_shift``
     - As for Kp.
     - As for Kp. Kp and Ki are written separately, so the updates between
       their two load edges use one new and one old gain. Both gains changed
       while the loop is frozen take effect together at the update that
       follows the clear.
   * - ``W``
     - The first tone to reach A1 at or after ``L + 1`` is the first tone of
       the new window. At ``L + 1`` both sums restart, at that tone when one
       arrives at that edge and at 0 otherwise, and the refill restarts at
       the new ``W``. The first phase from a new sum reaches L2 at
       ``L + 13`` or later.
     - The sums in A1 and A2 at the load edge, the values in C1 to C9 and
       the phase in L1 come from the old window and carry on, so up to 12
       updates, at ``L + 1`` to ``L + 12``, still use it. No history word
       written before ``L + 1`` is read again. The new sums subtract nothing
       for their first ``W`` tones, and STATUS bit 1 reads 0 until the last
       of them has been added. A second change of ``W``, during the refill
       or after it, restarts again from its own load edge and drops the
       tones added since the first. A write of the ``W`` already in force
       restarts nothing.
   * - ``LOCK_THRESHOLD``
     - The comparisons that L1 registers at ``L + 1`` and later, so the
       first counter step with the new threshold is at ``L + 2`` or later.
     - The phase in L1 at the load edge was compared with the old threshold
       and counts at ``L + 1`` with that result. The lock counters and lock
       keep their values, so counting goes on across the load.

Resets against transfers
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain can meet a transfer that needs the core at any point of
its handshake. The outcome is set by the edges below, counted as rising edges
in RTL simulation with ideal clocks. An edge after an event is strictly later
than it.

=============  ===================================================================
edge           definition
=============  ===================================================================
``S``          ``pclk`` edge at which the transfer starts. Its request leaves at
               ``S + 1``, the next ``pclk`` edge, unless it waits behind the
               configuration sent after a reset.
``A``          ``clk`` edge at which the core takes the request, the fourth after
               the ``pclk`` edge at which the request leaves (the load edge ``L``
               of a write, the capture of the status word for a read)
``p1``, ...    ``pclk`` edges after ``A``
``R``          ``clk`` edge at which core-ready falls, the first after ``rst_n``
               falls
``q1``, ...    ``pclk`` edges after ``R``
``C``          ``clk`` edge at which core-ready rises, the 34th after ``rst_n``
               rises
``E``          first ``pclk`` edge after ``presetn`` falls
``F1``, ...    ``pclk`` edges after ``presetn`` rises
=============  ===================================================================

At a ``pclk`` edge the APB domain acts on core-ready as the core held it at the
second ``pclk`` edge before, and on an acknowledge that the core sent before
the third ``pclk`` edge before. Without a reset an access therefore has
``apb_pready`` at 1 from ``p4`` and completes at ``p5``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - outcome
   * - core reset, ``R`` at or before the edge at which the core would take
       the request
     - The core takes no request from ``R`` until ``C``. The transfer ends with
       ``apb_pslverr``, which is 1 with ``apb_pready`` from the later of ``S``
       and ``q3``, and a read returns 0.
   * - core reset, ``R`` after ``A`` and at or before ``p2``
     - Core-ready falls in the APB domain no later than the acknowledge
       arrives, and the transfer ends with ``apb_pslverr`` from ``q3``, which
       is no later than ``p4``. A write is in force in the core from ``A`` until the reset
       loads the defaults at ``R``. The APB copy keeps the old value, and the
       configuration sent again after the reset carries it. A read returns 0.
   * - core reset, ``R`` after ``p2``
     - The acknowledge wins, and the transfer completes as without a reset,
       with ``apb_pready`` at 1 from ``p4``. A write is committed to the APB
       copy at ``p4``. The core runs on the defaults from ``R`` and holds the
       written value again from the load edge of the configuration sent after
       the reset, which carries it. A read returns the status word captured
       at ``A``.
   * - ``presetn`` falls before the edge at which a transfer would complete
     - The transfer is lost. The APB registers take their reset values at
       ``E``, so ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from
       ``E`` until the domain leaves reset, and the APB copy holds the
       defaults. ``sts_lock`` and ``sts_irq`` are 0 from ``E``, and
       ``sts_lock`` shows the core's lock again from ``F3``. Note that a
       transfer whose ``apb_pready`` was set at the edge before ``E`` still
       drives ``apb_pready`` (and the read data) at 1 in the cycle that ends
       at ``E``. The master is in reset at that edge and
       must treat the transfer as lost.
   * - the same, with the request sent before ``E``
     - The core takes the request at ``A``, because its copy of APB-ready
       falls only at the second ``clk`` edge after ``E``, and its acknowledge
       is dropped. A write is in force in the core from ``A`` until the load
       edge of the defaults sent after the release. When ``E`` comes at or
       before the edge at which the request would leave, nothing reaches the
       core.
   * - access in the first cycles after ``presetn`` rises
     - The domain leaves reset at ``F3``. A transfer whose ``apb_psel`` is 1
       there starts at ``F3``, and a local one has ``apb_pready`` at 1 from
       ``F3``. The defaults always go before any access. They leave at the
       later of ``F4`` and the third ``pclk`` edge after ``C``, and are loaded
       at the fourth ``clk`` edge after that. An access that needs the core
       leaves at the later of ``S + 1`` and the fifth ``pclk`` edge after that
       load edge, which is ``F9`` when the defaults leave at ``F4``, and a
       write carries the defaults with its own field replaced. An access that
       starts at ``F3`` has ``apb_pready`` at 1 from ``F13``.
   * - first access that needs the core after both resets
     - The access ends with ``apb_pslverr`` at once, with ``apb_pready`` at 1
       from ``S``, unless ``C`` is before the second ``pclk`` edge before
       ``S``. For an access that starts at ``F3`` that edge is ``F1``. With
       ``d`` the time from the rise of ``rst_n`` to that of ``presetn``, a
       ``d`` of 21 ns or less always gives ``apb_pslverr`` and one of 32 ns
       or more never does. Both resets at their minimum length, starting
       together, give ``d`` = 18.1 ns and ``apb_pslverr``. At the 1.2 GHz
       grade's ``clk`` of 833.333 ps the bounds are about 17.5 ns and
       28.4 ns, and both resets at their minimum length give either outcome,
       depending on the phase of ``clk`` against ``pclk``.

From the first ``pclk`` edge after a reset of either domain until the load
edge of the configuration sent after it, the configuration registers read the
APB copy, which the core does not hold yet. After an APB reset that copy is
the defaults, and after a core reset it is the configuration last committed.
After a core reset alone the configuration leaves at the fourth ``pclk`` edge
after ``C`` and is loaded at the fourth ``clk`` edge after that. While the
defaults of an APB reset are still waiting to leave, the edges of the row for
an access after ``presetn`` rises apply instead.

In silicon each crossing is bounded only by its maximum delay of one ``clk``
cycle, and the two clock trees differ in insertion delay. A toggle, a ready
level or a reset pin that changes less than two ``clk`` cycles before an edge
of the receiving clock can therefore be taken at that edge or at the next.
``R`` and ``C`` can then be one ``clk`` edge later than counted above, and
``E`` and ``F1`` one ``pclk`` edge later. The outcome is free in the windows
below and follows the rules above outside them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - either outcome when
   * - core reset after ``A``
     - ``R`` is less than two ``clk`` cycles before ``p2``, or ``A`` is less
       than two ``clk`` cycles before ``p1`` and ``R`` lies between two
       ``clk`` cycles before ``p2`` and ``p3``
   * - ``presetn`` against a transfer
     - ``presetn`` falls less than two ``clk`` cycles before ``S + 1``, which
       decides only whether the core takes the request. The loss of the
       transfer is exact.
   * - access after ``presetn`` rises
     - never. The defaults have priority inside the APB domain, so the order
       is fixed. Only the counts move, by one ``pclk`` edge when ``presetn``
       rises less than two ``clk`` cycles before ``F1``.
   * - first access after both resets
     - ``C`` is less than two ``clk`` cycles before ``F1``, or ``presetn``
       rises less than two ``clk`` cycles before ``F1`` and ``C`` lies between
       ``F1`` and ``F2``. Whatever the phase of the clocks, a ``d`` of 19 ns
       or less gives ``apb_pslverr`` and one of 35 ns or more never does.
