Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was shown with a failing case and is fixed in the
specification. No requirement was eased. The last column names the test or
run that covers the finding. Findings DR-15 to DR-18 came from a second
reading of the plan, DR-19 to DR-23 from the reading of the plan for the
lock change of release 1.1, DR-24 to DR-27 from the reading of the plan
for the 1.2 GHz speed grade, DR-28 to DR-30 from the reading of the plan
for its low-power revision (release 2.1), and DR-31 to DR-36 from the
reading of release 2.1's lock rule on the mean phase magnitude.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The Horner-stage copies of ``mu`` were loaded at one edge, so a sample
       met three phases. At a wrap from 0.9997 to 0.0005 the output was about
       ``x[m]`` instead of ``x[m+1]``, and the mask reached the output four
       cycles before its data.
     - high
     - The broadcast ends at F1. ``mu`` and the mask travel with their sample.
     - bench ``slips_plus``, ``slips_minus``
   * - DR-02
     - With ``f = -1e-4`` and lane phases 0.00015, 0.00005, 0.99995, 0.99985
       the instant 1.99995 cannot be produced, the blanked lane held a genuine
       instant, and the parity stepped once for two lost instants.
     - high
     - The parity counts valid lanes only. A repeat blanks its lane, so one
       whole symbol is lost and the pairing holds.
     - bench ``slips_minus``
   * - DR-03
     - Three CORDIC micro-rotations (380 to 420 ps each in LVT at SS) need
       1,130 to 1,260 ps against about 780 ps.
     - high
     - Two per stage, C1 to C9. SLVT is allowed in the CORDIC adders.
     - placed timing, stage-slack record
   * - DR-04
     - With ``presetn`` low for 8 cycles and no write, the write-enabled
       clock gate never opened and the reset registers kept old values. The
       freeze-gated loop filter had the same fault.
     - high
     - Every gate whose registers have a reset is enabled during the reset.
     - four-state reset simulation, bench ``reset_core``, ``reset_apb``
   * - DR-05
     - After an even number of writes a core reset left the core on defaults
       while APB read back the written values. An APB reset loaded defaults
       or not depending on parity. A core reset shorter than a ``pclk``
       period was never seen.
     - high
     - Core-ready level low for at least 32 ``clk`` cycles, ``apb_pslverr``
       while it is low, the whole configuration resent when it rises, edge
       flops reloaded during reset, defaults sent once after an APB reset.
     - bench ``reset_core``, ``reset_apb``, ``sweep_core``, ``sweep_apb``,
       ``reset_sweep``
   * - DR-06
     - Between slips lane 0 keeps its parity, so the lane set {0, 1, 2} adds
       an uncancelled term each cycle and the tone's imaginary part never
       crosses zero.
     - medium
     - 2 lanes use {0, 1}, 4 use all, 3 alternate {0, 1, 2} and {1, 2, 3}.
     - loop design study (all three counts), bench ``workload``
   * - DR-07
     - Taps (-1, 0, 0, -1) at ``mu`` = 0.5 give ``y`` = 1/8, a tie that an
       output gain of 4 and a shift round wrongly.
     - medium
     - Output gain 3: ``6y/2`` rounded with ties away from zero and
       saturated.
     - every bench case (27,599 output ties checked bit-exact)
   * - DR-08
     - The loop latency table left out R1 and counted three CORDIC rotations
       per stage.
     - medium
     - R1, D1, D2, A1, A2, C1 to C9, L1, L2, N1, N2, B1, B2 into F1: 20
       cycles. The gains are designed for it.
     - bench ``workload`` (``FIGURE loop_latency_cycles``)
   * - DR-09
     - With ``rst_n`` low for 16 cycles and then valid input, the first blocks
       used taps from the never-loaded previous block with mask 1, and the
       moving sum went to X. The platform's SRAM model ORs writes.
     - medium
     - Masks 0 until every tap is post-reset, cross products only between
       valid samples, own two-port SRAM model that overwrites.
     - four-state reset simulation, gate-level runs
   * - DR-10
     - With ``W`` = 64 and a 16-cycle gap the held tone was written 16 times,
       a refill counted in cycles ended early, and the NCO drifted in gaps.
     - medium
     - Pointers, refill count, loop filter and NCO advance on valid blocks
       only.
     - bench ``slips_plus``, ``slips_minus`` (random gaps, window changes)
   * - DR-11
     - Status crossed only on a read, so a loss of lock never showed on
       ``sts_lock`` or ``sts_irq``.
     - medium
     - Lock crosses as a synchronized level, events as toggles into sticky
       bits, a set wins over a same-cycle clear.
     - bench ``lock_irq``
   * - DR-12
     - A tap-select bit steered 48 mux inputs, and an F3 ``mu`` bit drove at
       least 26 partial-product gates.
     - medium
     - An offset copy at B2 for each tap of the I and the Q window, Booth
       digits of ``mu`` registered per real interpolator at F1.
     - broadcast fanout script on the routed database
   * - DR-13
     - R1 fed the pins and about 20 detector multiplier inputs, raising the
       port register's clock-to-output.
     - medium
     - Dedicated output port registers and a separate detector copy.
     - sign-off port budgets, skew script
   * - DR-14
     - All 210 signal pins of the SRAM lie on one 33.6 um edge, so an
       unrotated macro faces west or east and a 4 um channel holds no cells.
     - low
     - Two facing pairs (R180 and MX) flush with the south edge, read data at
       the top, channels of at least 10 um.
     - floorplan check, global-route congestion
   * - DR-15
     - The phase pipeline advanced every cycle while the input stage waited
       for valid blocks. At +200 ppm, a forward wrap in a phase set that met a
       gap was spent on a block with no samples, and one instant was then
       sent twice with both samples valid, which broke the even and odd
       pairing for good.
     - high
     - N1, N2, B1 and B2 advance together, only when a valid block loads F1,
       so each phase set meets exactly one block.
     - bench ``slips_plus``, ``slips_minus`` (gaps placed at wraps)
   * - DR-16
     - With no clock offset and the settled phase next to the wrap point,
       loop noise moved it back and forth across the wrap. Each round trip
       lost one symbol without need.
     - high
     - The delay spans two samples through the tap-select bit, and a wrapped
       lane re-enters at mid-range, so a reversal needs a full sample of
       movement.
     - bench ``wrap_noise``
   * - DR-17
     - After an odd number of events, a reset of the sending side alone
       returned its toggle to 0 while the receiver's edge flop held 1. The
       receiver saw a false interrupt event, and a status read could complete
       without ``apb_pslverr`` and with invalid data.
     - high
     - Each sender's ready level is synchronized with two flops and its
       toggles with three. While the level is 0 the receiver ignores edges
       and reloads its edge flops.
     - bench ``one_sided``
   * - DR-18
     - The reserved M7 groups were to be obstructions in the LEF, which closes
       them to the chip router. The ADC buses then have no way across,
       although the tracks are empty in the GDS.
     - medium
     - The groups stay routing blockages in the layout and are left open in
       the LEF, which obstructs the rest of M7.
     - LEF check in ``make views``, which routes one wire through each group
   * - DR-19
     - The frozen table of the change was planned with a start alone, which
       sign-off refuses. Logic, netlist and clock tree change by intent once
       registers are added, release 1.0 fills every row, and its repair
       leaves resized cells free to move in legalization.
     - high
     - Ports, pins, pin order, outline and placement are kept, with reasons
       for the rest. Fill gives way only under the new cells and is put back
       elsewhere, every start cell is locked while the new cells are
       legalized, and goals bound moved, removed and added cells and
       rerouted nets.
     - ``frozen`` and ``goals`` of ``cowslip_tr_eco1``, run eco-1
   * - DR-20
     - An 11-bit inside count for a run of 2,048 gives bits 7:0 of 0x00 at the
       256th inside phase where release 1.0's cells hold 0xFF, so ``equiv``
       fails on registers matched by name and the layout would lose start
       cells.
     - high
     - The 8-bit inside count and its saturation stay. A 12-bit extension
       count steps while it stands at 255 and clears with it, and its
       terminal count joins the set terms of lock and of the lock-acquired
       event.
     - ``equiv`` and ``rtl`` of ``cowslip_tr_eco1``, run eco-1
   * - DR-21
     - Flops added on the routed database would be plain flops in no chain,
       and the scan shift test would still read release 1.0's stitched
       database and pass.
     - high
     - The twelve extension flops are scan flops spliced into the nearest
       ``clk`` chain. The change writes its own chain list, and the scan
       shift test runs on its final database.
     - scan shift on the final database of ``cowslip_tr_eco1`` (chain 2 of
       683), shift-mode hold in sign-off, run eco-1
   * - DR-22
     - A set threshold derived from LOCK_THRESHOLD changes the field's
       meaning. At a threshold of 18,184 and a constant ``|e|`` of 18,183
       release 1.0 locks after 255 phases, while a set threshold of half the
       field never locks.
     - medium
     - The rule counts run length alone, so LOCK_THRESHOLD keeps its meaning
       and its load edge.
     - bench ``lock_rule`` (case ``lock_run``: one phase short of the run,
       the run, and the fall rule) and ``apb_map`` (a phase equal to the
       threshold never locks)
   * - DR-23
     - The bench's lock waits assume 255 phases, the constant-phase case no
       longer reaches lock, and cases regenerated from the patched model
       cannot show that outputs other than lock stayed the same.
     - medium
     - Waits come from the run of 4,351 phases, the lock time at the bench's
       fast-lock settings is bounded, and release 1.0's committed cases are
       played on release 1.1 with only the lock outputs masked.
     - bench ``release`` on the RTL and both gate netlists, ``lock_rule``
       (fails on release 1.0's RTL), mutants of ``cowslip_tr_eco1``, run
       eco-1
   * - DR-24
     - The bench and the case generator accept reset trials only at a 942 ps
       ``clk``, so with the grade's design file the old bench fails at
       834 ps, and no run tests the crossings at 12.0 ``clk`` cycles per
       ``pclk`` cycle. In a Verilator build of the old bench at 834 ps only ``sweep_core``
       failed; ``sweep_apb`` passed.
     - high
     - Both take the period from the design file. Release 1.0's and release
       1.1's cases come out byte-identical at 942 ps, and the grade's cases
       are made at 834 ps.
     - bench of ``cowslip_tr_1200`` at 834 ps (``sweep_core``, ``sweep_apb``,
       ``release``), its coverage and mutants, the case comparison at 942 ps,
       runs g-bench, g-sign-3 and clean-8 (bench and gate-level bench at
       834 ps), CI
   * - DR-25
     - The SLVT cap has no margin by estimate, and moving logic between
       stages cannot close the loop stages, since a chain's total slack stays.
     - high
     - A trial at 833.333 ps through clock tree, repair and global route with
       a written threshold-voltage plan gives every stage's slack and the SLVT
       share by unit, and decides whether a stage needs restructuring.
     - runs g-trial-1 and g-trial-2 (*Speed grade trials*): every stage
       within 3 ps at global route with 3.7% SLVT; runs g-route-3 and
       g-sign-3 (*Speed grade closure*): every stage met after routing,
       +22.2 ps at SS, with 3.90% SLVT, repeated from a fresh clone in run
       clean-8
   * - DR-26
     - The floorplan script sizes the core from the netlist, so a netlist
       0.96% larger moves the die over the locked area and every pin.
     - medium
     - The grade takes its core from release 1.0's floorplan database and keeps
       release 1.1's synthesis settings.
     - the grade's floorplan record in run g-trial-1 (die 190.08 x
       95.04 um, pins and SRAMs as release 1.0); the ``[frozen]`` table of
       ports, pins, pin order and outline against release 1.0's final
       database, passed in runs g-sign-3 and clean-8 on the grade's final
       database, whose LEF is byte-identical to release 1.0's
   * - DR-27
     - Port budgets scaled with the period would hand 43 ps and 49 ps of the
       neighbours' time to the block.
     - medium
     - The grade's limits keep the requirements' 375 ps and 425 ps.
     - sign-off's port budgets of ``cowslip_tr_1200`` (early run on the
       synthesized netlist in CI, the trial's ``in_*`` and ``out_*`` stages,
       and the routed layout in runs g-sign-3 and clean-8)
   * - DR-28
     - An ICGx1 on a 25 fF macro clock pin rises in about 150 ps with near
       300 ps of slew, so the macro pins would lose their early clock and
       break the clock slew limit, and about 320 macro inputs would need
       hold buffers.
     - high
     - Each gate is an ICGx5 beside its pin, fed by a buffer of its pair
       from a feed buffer on the root net at the die centre. The macro pins
       stay in the clock slew check, and macro input hold buffers count in
       the hold-buffer account.
     - runs lp-cts-1 to lp-cts-3 and lp-trial-2 (*Low-power revision:
       trials*): pins 61 to 69 ps ahead of the register mean at SS and 39
       to 45 ps at FF with 44 to 47 ps of slew, no macro input hold buffer;
       run lp-checks-1 (*Low-power revision: closure*), whose clock slew
       check failed at 97.7 ps on the feed from the ``clk`` pin that
       lp-route-2 used; the clock tree and clock slew checks of run
       lp-checks-2 on the routed feed from the root net (lp-route-3): pins
       47.4 to 49.6 ps ahead at SS, 44.6 to 46.0 ps of slew, worst tree pin
       66.2 ps
   * - DR-29
     - A gate stuck open changes no output, so its mutant survives the
       locked bench.
     - medium
     - The wrapper holds a simulation assertion that each macro clock pin
       pulses in exactly the cycles whose enable is high.
     - runs lp-fault-open and lp-fault-shut, and lp-fault-o2 and
       lp-fault-s2 after the check's four-state fix (*Low-power revision:
       function*): the assertion stops all 12 bench runs of each planted
       fault; runs lp-4state-o and lp-4state-s: the four-state run fails on
       each fault's assertion errors; run lp-function: mutants 30 of 30 and
       20 of 20 (the mutant runs simulate the RTL without assertions);
       ``scripts/bank_pulses.sh`` on the workload, pulses equal to enabled
       cycles on every pin
   * - DR-30
     - A stitch made before the tree leaves the direction of each crossing
       between gate branches to chance, which puts the aim of 400 scan hold
       buffers at risk.
     - low
     - The chains are ordered again after the tree from the measured
       arrivals, each step charged with its hold skew as the timer takes it,
       common path included, within 10% more wire. Only scan nets change.
     - runs lp-trial-1 and lp-trial-2 (*Low-power revision: trials*) and the
       hold-buffer account of the final database (*Low-power revision:
       closure*), against release 2.0's 1,229 scan buffers
   * - DR-31
     - A mean cleared on a core reset reads as settled during the first
       1,400 or so phases of a pull-in, so lock can come at the shortest
       possible time on a pull-in whose first phases turn (12,567 blocks at
       -90 to +100 ppm at the fast-lock settings).
     - medium
     - A core reset sets the sum to 2^26, the mean of half a turn that a run
       of empty phases leaves, so the mean must fall below the threshold
       before any phase counts inside.
     - the fast-lock lock times of ``make_cases.py --lock-times`` (runs
       lm-cases-0 and lm-function), the lock study (lm-study-1) and every
       bench case that locks from a core reset
   * - DR-32
     - The mean responds slowly, so a loss of timing that the loop recovers
       from within some hundreds of phases, such as one jump of the signal
       timing by one sample at the fast-lock settings, raises no lock-lost
       event, and lock falls hundreds of blocks after a real loss of timing.
     - medium
     - No change of the rule, since a faster fall brings back the falls on
       the swings of the phase. The specification and interface state when
       lock falls and that it holds through a cycle slip, with the measured
       delays.
     - runs lm-jump-1, lm-noise-1 and lm-loss-1 (lock falls after a jump,
       random samples or zeros at the default configuration, and rises
       again); bench ``lock_irq`` (two jumps 600 blocks apart end lock)
   * - DR-33
     - The lock times, the bench's lock waits and the reason for the run of
       12,543 come from the per-phase rule, and a study signal at +200 ppm
       locks later than the waits allow.
     - medium
     - The lock study and the runs beside it are run again with the mean
       rule, the documents give their figures, and the waits grow to 8,192
       blocks of pull-in at the fast-lock settings and 36,864 blocks at the
       default configuration.
     - runs lm-study-1, lm-random-1, lm-mt-1, lm-long-1 and lm-fast-1; the
       bench's waits (run lm-function)
   * - DR-34
     - Release 1.0's cases in the bench's ``release`` run read LOCK_THRESHOLD
       after a reset and expect 0x00004000.
     - medium
     - Release 1.0's cases for the revision are generated with the new reset
       value (``eco/lock_mean_release.patch``).
     - bench ``release`` (run lm-function)
   * - DR-35
     - Software cannot read the mean that it sets the threshold on, and the
       bench needs over 20,000 blocks to settle it on a constant phase.
     - low
     - No register is added. PHASE still gives ``|e|``, and ``apb_map``
       settles the mean on a frozen loop's constant phase to test the
       comparison at its boundary.
     - bench ``apb_map``
   * - DR-36
     - Release 2.1's layouts with the per-phase rule and with the mean carry
       the same name and ID, and a threshold value means a different thing
       in each.
     - low
     - The documents name the per-phase layout by its commit and run, and
       LOCK_THRESHOLD reads 0x00002000 after a reset only on the layout with
       the mean.
     - README, *Known limitations*; bench ``apb_map`` (reset values read)
