Loop repair
===========

Release 2.1 as first delivered (commit ``f01f901``) had two faults of the
loop and its lock rule, and release 1.0's own checks shifted the wrong
database. The first two are repaired in release 2.1's RTL by
``eco/loop_repair.patch`` and its layout is built again. Releases 1.0, 1.1
and 2.0 keep both faults (*Known limitations* in the README).

Empty sums
----------

A moving sum of 0 in both parts normalizes to ``x_n = y_n = 0``. Every
micro-rotation then takes the ``y >= 0`` branch, ``z`` ends at the sum of the
eighteen angles, and C9 gives ``e = 18,183`` in every block, which L2
integrated. The three masked blocks after each core reset gave three such
phases, and a run of all-zero input drove the frequency word away for as
long as it lasted. On the reference model of the delivered sources, at the
default configuration, the loop study's source at 0 ppm and timing 8/16,
with 20,000 all-zero blocks from block 12,000 (run lr-zero-1):

=============================  ==================  ================================
figure                         delivered           repaired
=============================  ==================  ================================
lock rises on the signal       block 4,464         not before the zeros (run 12,543)
lock falls in the zeros        block 12,542        (no lock to lose)
``f`` at block 31,999          -1,040,608          +281,757 (held)
``integ`` at block 31,999      -53,527,934,832     274,428,248 (1.95 ppm)
lock after the signal returns  none by 82,000      block 44,563
=============================  ==================  ================================

The repaired loop holds ``integ`` and ``f`` from the last phase before the
sum empties, so ``f`` keeps that update's proportional term (here 131 ppm)
while the outputs carry zeros, and the first phase of the returning signal
replaces it. The repair flags an empty sum in A2, carries the flag through
C1 to C9 and L1 (eleven flops), and there holds the loop, clears the inside
flag and reads the phase as 0.

Lock run
--------

The run of 4,351 phases was chosen over 16 timings of one symbol table.
Runs lr-study-1 and lr-study-2 replayed lock rules from the inside flags of
the repaired model, default configuration, 40,000 blocks from a core reset,
all 32 timings at 21 offsets from -200 to +200 ppm, on tables of seeds 1 to
5 and 6 to 10:

==================================  ==============  ===============
figure                              seeds 1 to 5    seeds 6 to 10
==================================  ==============  ===============
longest inside run that a fall      5,846 (-90      8,327 (-100
undid                               ppm, seed 4)    ppm, seed 6)
runs of 4,351 that rose and fell    24 of 3,360     68 of 3,360
runs of 8,447 that rose and fell    0               0
runs of 12,543 that rose and fell   0               0
longest lock, 8,447                 21,583          23,857
longest lock, 12,543                25,679          27,953
==================================  ==============  ===============

A run of 8,447 was tried first from seeds 1 to 5 and left only 1.4% over
seeds 6 to 10. A run of 16,639 (a full 14-bit extension count) missed lock
in 40,000 blocks on one signal (seed 8, +200 ppm, timing 20/16, lock at
block 40,243 in 80,000), where a single outside phase restarts the run late
in the pull-in. The extension count ends at 12,287 instead, a run of 12,543,
1.51 times the longest lost run, and every one of the 6,720 runs locked with
one rise and no fall, within 27,953 blocks. Run lr-study-3 is the committed
``model/lock_study.py`` over the same 6,720 signals, whose table is in the
specification.

Lock beyond the study
---------------------

``runs/lock_runs.py`` replays both rules on the reference model of release
2.1's sources, as the lock study does, on other signals (commit
``05b5b69``, 14 processes):

- ls-fast-1: the interface's fast-lock settings loaded before the first
  block, 45,000 blocks, the study's ten tables at -200, -100, -90, 0, +90,
  +100 and +200 ppm and timings 0 to 28/16 in steps of 4/16, 560 runs at
  four lanes and 560 at two;
- ls-tables-1: the default configuration, 40,000 blocks, tables of seeds 11
  to 30 at -200, -100, 0, +100 and +200 ppm and timings 0 to 30/16 in steps
  of 2/16, 1,600 runs;
- ls-random-1: the default configuration, 50,000 blocks, 1,000 pull-ins,
  each on a table of its own (seeds 31 to 1,030) at an offset drawn within
  +-200 ppm and a timing drawn from the 32;
- ls-zero-1: the default configuration at 0 ppm, 40,000 blocks, 300 tables
  (seeds 1,031 to 1,330) at drawn timings;
- ls-long-1: the lock study's 6,720 signals over 80,000 blocks.

==================  =====  ==========  =============  ============  ==========  =============
run                 runs   12,543 not  12,543 rose    latest first  4,351 not   4,351 rose
                           locked at   and fell       lock          locked at   and fell
                           the end                                  the end
==================  =====  ==========  =============  ============  ==========  =============
ls-fast-1, 4 lanes  560    51          8              44,827        1           14
ls-fast-1, 2 lanes  560    110         49             43,298        36          109
ls-tables-1         1,600  0           0              25,787        0           27
ls-random-1         1,000  3           6              29,190        1           22
ls-zero-1           300    0           0              14,078        0           0
ls-long-1           6,720  0           0              27,953        0           92
==================  =====  ==========  =============  ============  ==========  =============

Blocks count from 1 at the first block after the reset, as in the study.
At the fast-lock settings, 43 of the 51 runs at four lanes without lock at
the end never locked in 45,000 blocks (71 of 110 at two lanes), the latest
lock came at block 44,827 (seed 1, +200 ppm, timing 28/16), and the falls
include seed 5, +100 ppm, timing 28/16 (rise at 17,002, fall at 24,494) and
seed 10, +100 ppm, timing 0 (rise at 13,026, fall at 25,112). The interface
says that these settings do not assure lock at any lane count.

At the default configuration the study's own signals hold their locks to
block 80,000, so its figures stand, but they are the longest over its ten
tables and not bounds. Of the 1,000 random pull-ins, 6 saw lock fall after
it rose:

======  =======  ======  ==================================================
seed    offset   timing  lock events (blocks)
======  =======  ======  ==================================================
159     -135.5   15/16   rise 18,805, fall 19,672, rise 32,256
210     -103.2   25/16   rise 15,828, fall 19,403, rise 32,036, fall 48,071
532     +187.6   7/16    rise 20,126, fall 29,678, rise 42,229
578     +106.0   27/16   rise 29,190, fall 45,292
742     -64.2    3/16    rise 17,435, fall 20,850, rise 33,484
820     +28.3    20/16   rise 20,553, fall 40,627
======  =======  ======  ==================================================

Four of them rose again, the latest at block 42,229, and three were out of
lock at block 50,000. The documents give these figures beside the study's, and
the miss of one rise and no fall on such tables stands in
``signoff/pending``.

Cases
-----

The repaired model changes three existing cases of the generator, beside
the two new ones:

- ``apb_map`` compared the lock threshold with the phase of zero input, which
  is now empty and outside. It now freezes the loop on a repeated block
  (0x8207DF), whose phase is -16,384 once the window is full, and sets the
  threshold to that magnitude and one above it. Its saturation part drives
  the loop with 0x7E081F and 0x8207DF instead of zeros and 0x8207DF.
- ``workload`` searched 64 positions after its window change for a probe
  block whose loop effect reaches the output 30 cycles after its input. The
  delivered generator found one at the 63rd, and the repaired loop's first at
  the 358th, so the search now covers 512.
- ``config_window`` asked its seventh load, which writes the window in
  force, for an exact refill count that the refill had already passed. It
  now waits for the larger of the two.

The testbench's case arrays grow to 262,144 script words and 524,288
expected rows, since ``config_threshold`` has 396,206 rows with the longer
run. The bench's ``release`` run plays release 1.0's cases; the repaired RTL
leaves release 1.0's loop at the first phase after every reset (mismatch at
cycle 79, run lr-bench-1), so ``eco/loop_repair_release.patch`` generates
those cases with the same hold on empty sums and the same ``apb_map``
change.

``zero_run`` locks on a -75 ppm signal (timing 6/16), plays 20,000 all-zero
blocks and the signal again, and checks lock-lost, the held FREQ_OFFSET and
PHASE 0, and lock again with one event. ``pull_in_default`` is a pull-in at
+100 ppm (timing 6/16, a core reset without blocks) in which the run of
4,351 rises at cycle 4,412, falls at 4,924 and rises at 9,292, and the
repaired rule rises once, at cycle 17,484. Both fail before the repair:

- generated with the delivered model: ``RuntimeError: zero_run: FREQ_OFFSET
  moved by -18.3 ppm as the sum emptied`` and ``RuntimeError:
  pull_in_default: lock 0, IRQ_STATUS 3 at cycle 7544, expected 1 and 1``;
- played on the delivered RTL with the repaired cases: ``ERROR 594873 cycle
  76: output mismatch in cycle 75`` and BENCH FAIL for ``lock_rule``, and
  with a bench that does not stop at the first errors, FREQ_OFFSET at -458.9
  ppm at the end of the zeros with no lock after, and IRQ_STATUS 3 (a
  lock-lost event) in ``pull_in_default``.

Run lr-bench-2 (``make lp-bench``) passed all 12 bench runs of the repaired
revision through ``signoff`` at 834 ps.

Function runs
-------------

Run lr-function (``signoff run signoff/cowslip_tr_1200_lp.toml --only
lock,design,bench,mutants,coverage``) passed the bench (16 of 16), coverage
(lines and branches 100%) and both mutant sets (100%). Before its arrays
grew, the bench stopped in ``config_load`` on ``$readmem file address beyond
bounds of array`` (run lr-bench-1).

Layout and sign-off
-------------------

Run lr-route-1 is ``make lp THREADS=8`` at commit ``db5868f`` from
synthesis, with the scripts of release 2.1. A first start at a run of 8,447
was stopped at placement when the lock study's second set of tables came
in. The tree, repairs and routing behaved as in lp-route-3:

========================================  ====================  ======================
figure                                    lp-route-3            lr-route-1
========================================  ====================  ======================
synthesized cells                         62,343                62,519
setup on global route, before repair      -30.4 ps              -34.3 ps
hold on global route, FF, after repair    +14.6 ps              +14.7 ps
router violations                         0                     0
setup, func, SS / TT / FF                 +20.8 / +239.3 /      +20.9 / +232.1 /
                                          +277.6 ps             +274.7 ps
hold, func, SS / TT / FF                  +34.0 / +18.6 /       +34.1 / +19.0 /
                                          +4.9 ps               +9.6 ps
setup / hold, shift, SS / FF              +516.5 / +4.9 ps      +512.8 / +9.6 ps
routed-repair stage                       nothing to repair     nothing to repair
placed cells, SLVT                        70,135, 3.93%         70,277, 3.47%
power, workload (estimate)                60.7 mW               61.1 mW
SRAM power                                18.5 mW               18.6 mW
port skew at SS                           18.5 ps               21.1 ps
hold buffers, scan / all                  577 / 1,388           558 / 1,348
scan flops, chains                        4,873                 4,886, 7 x 674 + 168
scan wire, all chains                     7,421 um (105.9%)     7,644 um (109.1%)
macro pins ahead of the mean, SS          47.4 to 49.6 ps       47.1 to 50.9 ps
worst tree pin slew                       66.2 ps               66.8 ps
timing views, SS / FF                     5.77 / 2.55 ps        5.72 / 2.50 ps
========================================  ====================  ======================

Run lr-sign-1 (``signoff run signoff/cowslip_tr_1200_lp.toml --record``)
gave::

  SIGNOFF PASS cowslip_tr_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

with the 16 figures written to ``runs/signoff.csv``. Run lr-checks-1
(``make lp-checks``) passed every own check but the stage slack check,
which failed on the six endpoints of the three new flag registers
(``unmatched endpoint: u_average.empty_reg/D`` and the like), and passed
once commit ``b4e1017`` placed them in A2, C9 and L1 (``STAGE SLACK PASS``,
worst setup +20.9 ps in A2). The others::

  FOURSTATE PASS: 4088 clk cycles, 12164 valid lanes, 33 APB transfers, no unknown output
  SLVT PASS: 3.47% of 70277 standard cells are SLVT (limit 32%)
  FANOUT PASS: 560 broadcast registers, the worst drives 14 loads through buffers (limit 24)
  CLOCK TREE func SS PASS, func FF PASS, shift SS PASS, shift FF PASS
  CLOCK SLEW func and shift at SS, TT and FF PASS (worst 66.8 ps)
  SCAN SHIFT PASS: 8 chains, 2700 shift cycles
  VIEWS SS PASS, VIEWS FF PASS
  RESERVED M7 PASS: 10 groups open and routed across
  floorplan check: 0 failed
  GRADE LEF PASS: equal to release 1.0's

Run lr-rel-1 (``signoff run signoff/cowslip_tr_1200_lp.toml --release`` on
the same build, its own output folder) gave ``SIGNOFF PASS
cowslip_tr_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels``,
with ``record`` comparing its 18 figures with lr-sign-1's (18 of 18) and
nothing open.

``scripts/bank_pulses.sh`` on lr-function's models gave ``BANK PULSES
PASS`` (run lr-pulses-1). The routed picture ``runs/lp_routed.png`` was
lr-route-1's until the layout with lock on the mean replaced it.

At commit ``c0e9e99``, ``make lp THREADS=8`` and ``make final views
THREADS=8`` in this checkout found every stage of release 2.1 and of release
1.0 up to date, so both builds are those of the committed inputs. Run
lr-fresh (``make lp-synth THREADS=8`` in a fresh clone of ``c0e9e99`` with an
empty build folder) gave a synthesized netlist, cases and release cases
byte-identical to lr-route-1's.

CI
--

Run ci-11 (``.ci/run`` in a fresh clone of ``89e2f98`` with an empty HOME,
at the lowest priority beside lr-route-1) passed, 14 passed and 0 failed, in
908 seconds. Run ci-12 (a fresh clone of ``e853e96``, an empty HOME, nothing
else running) passed, 14 passed and 0 failed, in 1,004 seconds. Run ci-13 (a fresh clone
of ``9907e96``, with the lock runs' documents, an empty HOME, nothing else
running) passed, 14 passed and 0 failed, in 979 seconds.

Still open
----------

- Scan hold buffers: 558 against the aim of 400 (``signoff/pending``).
- The lock time and the run's margin rest on the model and ten symbol
  tables of one kind of signal. On other tables of that kind lock fell after
  it rose in 6 of 1,000 pull-ins (run ls-random-1, ``signoff/pending``), and
  the first lock came up to block 29,190, past the study's 27,953. No RTL
  simulation of such signals was run; the RTL matches the model on every
  bench case.
- Releases 1.0, 1.1 and 2.0 keep both loop faults.
