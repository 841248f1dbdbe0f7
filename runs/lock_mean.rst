Lock on the mean phase magnitude
================================

Release 2.1 up to commit ``cb3e923`` compared each phase's ``|e|`` with
LOCK_THRESHOLD. With two detector lanes the phase of the moving tone sum
has pattern-dependent self-noise, and while the loop tracks it swings past a
quarter turn for 15 to more than 100 consecutive phases and comes back. The
fall rule then ended lock on a loop that still tracked, and where such
swings recur more often than the run of 12,543 phases, lock never rose. The
patch ``eco/lock_mean.patch``, applied after the loop repair patch, makes
the detector compare a running mean of ``|e|`` over about 2,048 phases
instead (*Lock detector* in the specification), and its layout is built
again.

Rule
----

Stage L1 keeps a 27-bit sum ``S``, which each phase moves to
``S + m - floor(S / 2^11)``, with ``m = |e|``, or half a turn (32,768) for an
empty phase. The phase is inside when it is not empty and
``floor(S / 2^11)`` is below LOCK_THRESHOLD. The run of 12,543 and the fall
on 15 outside phases stay. LOCK_THRESHOLD's reset value becomes 0x2000 (1/8
turn), because a turning phase has a mean magnitude of a quarter turn. The
fast-lock settings take 0x2000 at two or three lanes and keep 0x1000 at
four. The RTL adds 27 scan flops, their clock gate and one adder in L1, and
the loop, both latencies and every register address stay as they were.

A first version cleared ``S`` on a core reset. Its fast-lock lock times came
out at the shortest possible, 12,567 blocks, at -90, -50, +50 and +100 ppm
(run lm-cases-0), because from 0 the mean needs about 1,400
phases to reach 1/8 turn even on a turning phase, so the comparison did not
act during the first part of a pull-in. A core reset now sets ``S`` to 2^26,
the sum that a run of empty phases leaves, and every lock time grows by the
fall of the mean (at least 2,840 phases). The first version's layout was
stopped in the repair on global route when the reset value changed (run
lm-route-0).

Faults of the per-phase rule
----------------------------

``runs/lock_runs.py`` runs the reference model of the new sources and
replays the per-phase rule (``|e|`` below 0x4000, run 12,543, fall on 15)
on the same phases, since the rule does not act on the loop. Blocks count
from 1 at the first block after the reset. The second source draws its
symbols from ``std::mt19937_64`` seeded with S and shapes them with a
tabulated raised cosine (roll-off 0.2) at a timing offset ``tau`` in
samples. Run lm-named-1, 60,000 blocks (120,000 for the last):

=============================  =======  =======  ===========================  ==========
signal                         offset   timing   per-phase rule               mean rule
=============================  =======  =======  ===========================  ==========
seed 2599                      +96.6    17/16    rise 14,487, fall 14,860     rise 18,433
seed 578                       +106.0   27/16    rise 29,190, fall 45,292,    rise 20,376
                                                 rise 57,881
seed 2279                      +155.9   18/16    rise 17,074, fall 19,648,    rise 21,140
                                                 rise 45,329
seed 2813                      -8.3     25/16    rise 14,749, fall 59,545     rise 17,982
S 3225982475552970875          -69.0    1.1875   rise 13,538, fall 15,111     rise 21,926
S 14817165269712282013         +163.2   1.5      no lock by block 120,000     rise 23,118
=============================  =======  =======  ===========================  ==========

The largest mean after the rise was 6,470 (seed 578), against 8,192.

Runs
----

The same script ran the rule from a core reset on the signals below, at the
default configuration but for lm-fast-1, with the model's own lock and the
per-phase rule replayed beside it (commit ``645e866`` on the model of
``783f497``'s sources, 3 processes a study):

- lm-random-1: 1,000 pull-ins, each on a table of its own (seeds 31 to
  1,030), at an offset drawn within +-200 ppm and a timing drawn from the
  32, as in ls-random-1;
- lm-mt-1: the second source at two, three and four lanes (3,000, 500 and
  500 pull-ins), seeds drawn at random, offsets within +-200 ppm and ``tau``
  in sixteenths of a sample from 0 to 2;
- lm-long-1: the second source on tables of 16,777,216 symbols, which do
  not repeat within a run, 4,000,000 blocks at each of 16 offsets from -200
  to +200 ppm at two lanes and 8 at four;
- lm-fast-1: the fast-lock settings, the lock study's tables at -200, -100,
  -90, 0, +90, +100 and +200 ppm, timings 0 to 28/16 in steps of 4/16, 560
  runs at two lanes and 560 at four;
- lm-study-1: the lock study, ``model/lock_study.py`` (*Lock
  qualification* in the specification).

The per-phase rule is replayed with its threshold of 0x4000, so at the
fast-lock settings with four lanes, whose threshold was 0x1000, its column
does not apply.

====================  =====  =================  =================  =======================  ================  ===========================  ==================
run                   runs   one rise, no fall  latest first lock  largest mean after lock  slips after lock  per-phase rule not one rise  longest undone run
====================  =====  =================  =================  =======================  ================  ===========================  ==================
lm-random-1, 2 lanes  1,000  1,000              28,055             6,495                    2                 7                            1,631
lm-mt-1, 2 lanes      3,000  3,000              28,321             6,607                    3                 15                           2,120
lm-mt-1, 3 lanes      500    500                26,990             3,619                    0                 0                            107
lm-mt-1, 4 lanes      500    500                24,596             1,224                    0                 0                            0
lm-long-1, 2 lanes    16     16                 24,150             6,545                    2                 11                           1,588
lm-long-1, 4 lanes    8      8                  24,036             757                      0                 0                            0
lm-named-1            6      6                  23,118             6,470                    0                 6                            0
lm-fast-1, 2 lanes    560    560                18,565             6,086                    55                125                          492
lm-fast-1, 4 lanes    560    560                17,672             719                      0                 n/a                          0
lm-study-1, 2 lanes   6,720  6,720              29,494             4,998                    n/a               0                            2,235
====================  =====  =================  =================  =======================  ================  ===========================  ==================

A slip is a range of the unwrapped phase of a turn or more after the rise.
The longest inside run that a fall undid was 2,235 phases (lm-study-1,
seed 6, +175 ppm, timing 14/16), against the run of 12,543.

Disturbances
------------

Lock holds through a swing of the phase that the loop follows, so it also
holds through a disturbance of the timing that the loop recovers from
within a few hundred phases. At the default configuration, 5,000 blocks
after the rise (runs lm-jump-1 and lm-noise-1, 200 pull-ins each):

- a jump of the signal timing by one sample (half a turn) raised the mean
  past 1/8 turn in every run, and lock fell 490 to 1,424 blocks after the
  jump and rose again within 17,801 blocks of it;
- 5,000 blocks of random samples in place of the signal ended lock 631 to
  4,427 blocks after they began, and lock rose again within 20,636 blocks
  of the signal's return;
- 5,000 blocks of zero samples ended lock within 547 blocks of the first
  zero block, 15 phases after the moving sum emptied, and lock rose again
  within 19,476 blocks of the signal's return (run lm-loss-1).

The bench case ``lock_irq`` loses lock with two such jumps 600 blocks
apart at the fast-lock settings, since one jump there lifts the mean to
7,081 only.

The mean rule does not report a cycle slip of the loop. In 2 of the 1,000
random pull-ins the loop slipped by one symbol, 18,548 and 23,537 blocks
after lock rose (seed 742, -64.2 ppm, timing 3/16, and seed 820, +28.3 ppm,
timing 20/16, traced again in run lm-slip-1), with the mean at 3,495 and
3,150, and lock held. The per-phase rule fell at the slip of seed 820. At the fast-lock settings with
two lanes, 55 of the 560 runs slipped by a symbol or more after lock rose,
and lock held in each.

Cases
-----

The new case ``phase_swing`` in the bench run ``lock_rule`` plays seed 2599
at +96.6 ppm and timing 17/16 to block 60,000 from a core reset, from a
table of 8,192 symbols that the testbench now reads from the case's own
file (up to 131,072 points). It checks one lock-acquired event and lock at
the end, and its generator stops unless the replayed per-phase rule rises
and falls. Played on the RTL of ``cb3e923`` it fails at cycle 14,560
(``sts_lock 1, core lock 0``), where the per-phase rule rose, and
``lock_rule`` as a whole fails from cycle 18,383 (run lm-fail-1).

The other cases follow the rule: ``apb_map`` freezes the loop on a constant
phase of -16,384 and streams 20,797 blocks until the mean equals its
magnitude, then shows that a threshold of 16,384 gives no lock and 16,385
does; ``lock_irq`` makes its two jumps; ``zero_run`` plays 24,576 zero
blocks and checks that ``S`` reaches 2^26, so that a sum one bit short
fails; the fast-lock pull-in allowance grows from 4,096 to 8,192 blocks and
the default configuration's from 28,672 to 36,864. Release 1.0's cases for
the ``release`` run are generated with the new reset value of
LOCK_THRESHOLD (``eco/lock_mean_release.patch``), whose workload probe
search widens from 8 to 512 positions as in release 2.1's own generator.

Run lm-function (``signoff run signoff/cowslip_tr_1200_lp.toml --only
lock,design,bench,coverage,mutants -j 4``) passed the bench (16 of 16, all
12 runs), coverage (lines 611 of 611, branches 190 of 190) and both mutant
sets (30 of 30 and 20 of 20), in 4 minutes.

Layout and sign-off
-------------------

Run lm-route-1 is ``make lp THREADS=8`` from synthesis with the RTL of
commit ``783f497``; ``make lp-source`` and ``make lp-synth`` at that commit
give a byte-identical synthesized netlist. Setup on global route before the
stage's repair was -36.4 ps, in L1's integral product (``step``), not in
the new sum, and +0.7 ps after it, with no overflow. The stages through the
views took 1 hour 35 minutes beside the lock runs.

========================================  ======================  ======================
figure                                    lr-route-1              lm-route-1
========================================  ======================  ======================
synthesized cells                         62,519                  62,760
setup on global route, before repair      -34.3 ps                -36.4 ps
hold on global route, FF, after repair    +14.7 ps                +14.7 ps
router violations                         0                       0
setup, func, SS / TT / FF                 +20.9 / +232.1 /        +20.2 / +243.1 /
                                          +274.7 ps               +280.9 ps
hold, func, SS / TT / FF                  +34.1 / +19.0 /         +34.4 / +20.4 /
                                          +9.6 ps                 +8.7 ps
setup / hold, shift, SS / FF              +512.8 / +9.6 ps        +557.6 / +8.7 ps
placed cells, SLVT                        70,277, 3.47%           70,363, 3.98%
power, workload (estimate)                61.1 mW                 61.2 mW
SRAM power                                18.6 mW                 18.7 mW
port skew at SS                           21.1 ps                 19.2 ps
hold buffers, scan / all                  558 / 1,348             557 / 1,184
scan flops, chains                        4,886, 7 x 674 + 168    4,913, 677 + 6 x 678 + 168
scan wire, all chains                     7,644 um (109.1%)       7,827 um (111.7%)
macro pins ahead of the mean, SS          47.1 to 50.9 ps         46.3 to 48.6 ps
worst tree pin slew                       66.8 ps                 68.4 ps
timing views, SS / FF                     5.72 / 2.50 ps          5.72 / 2.50 ps
========================================  ======================  ======================

The scan wire misses its bound of 110% of release 2.0's 7,008 um. The tree
stage orders each chain within 10% of the wire of its own order by
location, and on this placement the chains by location already take
7,271 um, 3.8% more than release 2.0's, so the stage does not hold the
bound against release 2.0. It stands in ``signoff/pending`` beside the scan
hold buffers.

Run lm-sign-1 (``signoff run signoff/cowslip_tr_1200_lp.toml -j 7
--record``) gave::

  SIGNOFF PASS cowslip_tr_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

with the bench 16 of 16, the gate-level bench 24 of 24, coverage 100%,
mutants 30 of 30 and 20 of 20, equivalence of 4,925 registers, and the 16
figures written to ``runs/signoff.csv``. Run lm-checks-1 (``make
lp-checks``) passed every own check::

  FOURSTATE PASS: 4088 clk cycles, 12164 valid lanes, 33 APB transfers, no unknown output
  SLVT PASS: 3.98% of 70363 standard cells are SLVT (limit 32%)
  FANOUT PASS: 560 broadcast registers, the worst drives 15 loads through buffers (limit 24)
  STAGE SLACK PASS: every stage has timed endpoints
  CLOCK TREE func SS PASS, func FF PASS, shift SS PASS, shift FF PASS
  CLOCK SLEW func and shift at SS, TT and FF PASS (worst 68.4 ps)
  SCAN SHIFT PASS: 8 chains, 2716 shift cycles
  VIEWS SS PASS, VIEWS FF PASS
  RESERVED M7 PASS: 10 groups open and routed across
  floorplan check: 0 failed
  GRADE LEF PASS: equal to release 1.0's

The stage slack check places the 27 new flops and their gate in L1, whose
worst setup slack is +27.8 ps at SS. ``scripts/bank_pulses.sh`` on
lm-sign-1's models gave ``BANK PULSES PASS`` with every macro clock pin
pulsing in exactly its enabled cycles, 23.9% of pin-cycles (run
lm-pulses-1). Run lm-rel-1 (``--release``, its own output folder) gave
``SIGNOFF PASS cowslip_tr_1200_lp: 31 passed``, with ``record`` comparing
its 18 figures with lm-sign-1's (18 of 18) and nothing open. The routed
picture ``runs/lp_routed.png`` is lm-route-1's.

Still open
----------

- The lock figures are the reference model's. The RTL equals the model on
  every bench case, ``phase_swing`` among them, but was not simulated on the
  other signals.
- No mutant changes the reset value of ``S``. A wrong value would show on
  every case that locks from a core reset, since the bench compares lock in
  every cycle, but this was not run as a mutant.
- ``pull_in_load`` checks that a core reset clears the inside run, but the
  first three phases after every core reset come from empty sums and count
  outside anyway, so a reset that kept the run would pass it.
- ``phase_swing`` is generated for two lanes only, and the generator stops
  at other lane counts.
