Runs
====

Timing is at SS with the func constraints. WNS and TNS are setup, hold is the
worst hold slack (ideal clocks before the clock tree). Area is the core.

===========  =======  ===============  ========  ========  =========  ========  =====  ====================
run          commit   stage reached    WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC    area
===========  =======  ===============  ========  ========  =========  ========  =====  ====================
place-1      6337702  placement        -40.2     -1.14     +18        0         n/a    191.16 x 95.58 um
place-2      2b16d54  placement        -42.4     -1.76     +18.5      0         n/a    185.76 x 92.88 um
place-3      d9bbb3a  placement        -28.0     -1.01     +18        0         n/a    185.76 x 92.88 um
cts-1        fb59461  clock tree       +5.3      0         +4.8 FF    n/a       n/a    185.76 x 92.88 um
route-1      bf0c80e  sign-off FAIL    +22.3     0         +2.4 FF    0         0      185.76 x 92.88 um
route-2      db11fa3  SIGNOFF PASS     +22.5     0         +10.3 FF   0         0      185.76 x 92.88 um
clean-1      b5ab1da  SIGNOFF PASS     +22.5     0         +10.3 FF   0         0      185.76 x 92.88 um
trial        6dba499  SIGNOFF PASS     +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
clean-2      7955c85  SIGNOFF PASS     +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
release      fddaec5  SIGNOFF PASS     +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
eco-1        f3da659  FAIL: record     +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
clean-3      65a3184  SIGNOFF PASS     +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
rel-1.1      601f04f  SIGNOFF PASS     +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
clean-4      cf46ed9  SIGNOFF PASS     +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
rel-1.1b     feafcbe  SIGNOFF PASS     +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
g-bench      66bb83b  bench PASS       n/a       n/a       n/a        n/a       n/a    n/a
g-trial-1    e3efd15  global route     -33.7     -11.52    +3.1 FF    0         n/a    185.76 x 92.88 um
g-trial-2    47212cd  global route     -2.9      -0.003    +14.8 FF   -         n/a    185.76 x 92.88 um
g-trial-2b   e68e5a7  global route     -2.9      -0.003    +14.8 FF   -         n/a    185.76 x 92.88 um
g-route-1    n/a      detailed route   +3.3      0         +15.0 FF   0         n/a    185.76 x 92.88 um
g-route-2    74a8d15  routed           +19.5     0         +6.7 FF    0         0      185.76 x 92.88 um
rebuild-1    74a8d15  views            +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
g-sign-1     74a8d15  FAIL: record     +19.5     0         +6.7 FF    0         0      185.76 x 92.88 um
g-sign-2     74a8d15  SIGNOFF PASS     +19.5     0         +6.7 FF    0         0      185.76 x 92.88 um
clean-5      abb2c8f  stopped          +33.2     0         +7.9 FF    0         0      185.76 x 92.88 um
g-route-3    6347cca  routed           +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
g-sign-3     0a2a6b9  SIGNOFF PASS     +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
rel-2.0      1926853  SIGNOFF PASS     +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
rebuild-2    6347cca  placement        n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
clean-7      0a2a6b9  SIGNOFF PASS     +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
clean-8      520b387  SIGNOFF PASS     +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
rel-2.0b     520b387  SIGNOFF PASS     +22.2     0         +6.2 FF    0         0      185.76 x 92.88 um
rebuild-3    6be0dc1  views            +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
lp-function  6be0dc1  bench PASS       n/a       n/a       n/a        n/a       n/a    n/a
lp-fault-o   6be0dc1  bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
lp-fault-s   6be0dc1  bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
lp-cts-1     n/a      clock tree       n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
lp-cts-2     n/a      clock tree       n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
lp-cts-3     6dfbc9f  clock tree       -118.5    -23.00    n/a        n/a       n/a    185.76 x 92.88 um
lp-cts-4     5ed51eb  clock tree       n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
g-trial-3    6dfbc9f  global route     -2.9      -0.004    +14.8 FF   0         n/a    185.76 x 92.88 um
lp-trial-1   6dfbc9f  global route     +0.7      0         +14.6 FF   0         n/a    185.76 x 92.88 um
lp-trial-2   e3ecc5a  global route     -0.2      -0.0002   +14.6 FF   0         n/a    185.76 x 92.88 um
lp-trial-3   n/a      global route     n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
lp-route-1   ce9c279  detailed route   n/a       n/a       n/a        0         n/a    185.76 x 92.88 um
lp-route-2   5117274  routed           +14.5     0         +6.6 FF    0         0      185.76 x 92.88 um
lp-sign-1    5117274  SIGNOFF PASS     +14.5     0         +6.6 FF    0         0      185.76 x 92.88 um
lp-checks-1  5117274  checks FAIL      +14.5     0         +6.6 FF    0         0      185.76 x 92.88 um
lp-4state-2  f42013c  four-state PASS  n/a       n/a       n/a        n/a       n/a    n/a
lp-4state-o  f42013c  four-state FAIL  n/a       n/a       n/a        n/a       n/a    n/a
lp-4state-s  f42013c  four-state FAIL  n/a       n/a       n/a        n/a       n/a    n/a
lp-fault-o2  f42013c  bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
lp-fault-s2  f42013c  bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
ci-10        932eb57  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
lp-route-3   f42013c  routed           +20.8     0         +4.9 FF    0         n/a    185.76 x 92.88 um
lp-checks-2  f42013c  checks PASS      +20.8     0         +4.9 FF    0         n/a    185.76 x 92.88 um
lp-sign-2    f42013c  SIGNOFF PASS     +20.8     0         +4.9 FF    0         0      185.76 x 92.88 um
clean-9      8a67455  SIGNOFF PASS     +20.8     0         +4.9 FF    0         0      185.76 x 92.88 um
rel-2.1      8a67455  SIGNOFF PASS     +20.8     0         +4.9 FF    0         0      185.76 x 92.88 um
r10-build    f01f901  views            +33.0     0         +7.9 FF    0         n/a    185.76 x 92.88 um
r10-checks   929a963  checks PASS      n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
r10-badlist  929a963  checks FAIL      n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
lr-zero-1    db5868f  model            n/a       n/a       n/a        n/a       n/a    n/a
lr-study-1   db5868f  model            n/a       n/a       n/a        n/a       n/a    n/a
lr-study-2   db5868f  model            n/a       n/a       n/a        n/a       n/a    n/a
lr-study-3   db5868f  model            n/a       n/a       n/a        n/a       n/a    n/a
lr-bench-1   db5868f  bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
lr-bench-2   db5868f  bench PASS       n/a       n/a       n/a        n/a       n/a    n/a
lr-function  db5868f  bench PASS       n/a       n/a       n/a        n/a       n/a    n/a
lr-route-1   db5868f  routed           +20.9     0         +9.6 FF    0         0      185.76 x 92.88 um
lr-sign-1    b4e1017  SIGNOFF PASS     +20.9     0         +9.6 FF    0         0      185.76 x 92.88 um
lr-checks-1  b4e1017  checks PASS      +20.9     0         +9.6 FF    0         0      185.76 x 92.88 um
lr-rel-1     b4e1017  SIGNOFF PASS     +20.9     0         +9.6 FF    0         0      185.76 x 92.88 um
ci-11        89e2f98  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
ci-12        e853e96  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
lr-fresh     c0e9e99  synthesis        n/a       n/a       n/a        n/a       n/a    n/a
ls-fast-1    05b5b69  model            n/a       n/a       n/a        n/a       n/a    n/a
ls-tables-1  05b5b69  model            n/a       n/a       n/a        n/a       n/a    n/a
ls-random-1  05b5b69  model            n/a       n/a       n/a        n/a       n/a    n/a
ls-zero-1    05b5b69  model            n/a       n/a       n/a        n/a       n/a    n/a
ls-long-1    05b5b69  model            n/a       n/a       n/a        n/a       n/a    n/a
ci-13        9907e96  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
lm-cases-0   n/a      model            n/a       n/a       n/a        n/a       n/a    n/a
lm-route-0   n/a      stopped          n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
lm-function  n/a      bench PASS       n/a       n/a       n/a        n/a       n/a    n/a
lm-fail-1    n/a      bench FAIL       n/a       n/a       n/a        n/a       n/a    n/a
lm-route-1   783f497  routed           +20.2     0         +8.7 FF    0         0      185.76 x 92.88 um
lm-sign-1    783f497  SIGNOFF PASS     +20.2     0         +8.7 FF    0         0      185.76 x 92.88 um
lm-checks-1  783f497  checks PASS      +20.2     0         +8.7 FF    0         0      185.76 x 92.88 um
lm-pulses-1  783f497  pulses PASS      n/a       n/a       n/a        n/a       n/a    n/a
lm-rel-1     783f497  SIGNOFF PASS     +20.2     0         +8.7 FF    0         0      185.76 x 92.88 um
lm-named-1   645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-random-1  645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-mt-1      645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-long-1    645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-fast-1    645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-loss-1    645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-jump-1    645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-noise-1   645e866  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-slip-1    783f497  model            n/a       n/a       n/a        n/a       n/a    n/a
lm-study-1   783f497  model            n/a       n/a       n/a        n/a       n/a    n/a
ci-14        645e866  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
ci-15        80a4572  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
scanfault-0  91e286c  checks FAIL      n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
scanfault-1  91e286c  fault caught     n/a       n/a       n/a        n/a       n/a    185.76 x 92.88 um
clean-10     91e286c  SIGNOFF PASS     +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
rel-1.0c     91e286c  SIGNOFF PASS     +33.0     0         +7.9 FF    0         0      185.76 x 92.88 um
ci-16        91e286c  CI PASS          n/a       n/a       n/a        n/a       n/a    n/a
===========  =======  ===============  ========  ========  =========  ========  =====  ====================

place-1 is the four-lane trial netlist, place-2 the built two-lane one, and
place-3 the frozen RTL with the two-lane loop defaults. The records are *Trial
synthesis and first placement* (place-1, place-2) and *Scan chains and clock
tree* (cts-1, on place-3) and *Routing and sign-off* (route-1, route-2).
From cts-1 on, timing is at every corner with propagated clocks, and the
routed figures are sign-off's own, with extracted parasitics. clean-1 repeats
route-2 by ``make signoff`` in a fresh clone, and clean-2 builds the split
clock trunk the same way (*Closure*). The release run judges clean-2's build
(*Release 1.0*). Sign-off's figures of clean-2 are in ``signoff.csv``.
eco-1 rebuilt release 1.0 from an empty build folder, equal to clean-2 in
every recorded figure, and built release 1.1 on it; its row gives release
1.1, which failed only sign-off's record before its figures were written, and
one own check by 0.13 ps (*ECO 1*). clean-3 built and signed off both
releases by ``make signoff`` in a fresh clone, byte-identical to eco-1, and
rel-1.1 is the release run of release 1.1 on that build. Run views-1 is no
flow run and has no row: it measured the timing views' check on both
releases, added the early views and fixed the check (*Timing views check*).
clean-4 repeated clean-3 after the views fix and the bench change, and
ended without an error (*ECO 1*); its row gives release 1.1, and rel-1.1b
is the release run of both releases on its build.
g-bench ran the 1.2 GHz grade's bench, coverage and mutants at RTL with
``clk`` at 834 ps, after the bench and the case generator took the period
from the design file (*Bench at the 1.2 GHz grade*).
g-trial-1 and g-trial-2 are the 1.2 GHz grade's trials at 833.333 ps, timed
on global-route estimates at SS and FF, and g-trial-2b repeats g-trial-2
exactly (*Speed grade trials*). g-trial-2's incremental global routes after
its repair report no overflow figure, shown as -.
g-route-1 ran the grade's route stage with the scripts of ``74a8d15`` less
the removal of unloaded buffers, and stopped in detailed routing (its
figures are the route stage's on global route). g-route-2 is the grade's
layout from that repaired global route to its final database and views, and
g-sign-1 and g-sign-2 are sign-off runs on it, the second with
``--record`` (*Speed grade closure*). rebuild-1 reran release 1.0's route,
routed repair, views and release 1.1's views with the scripts of ``74a8d15``
in the build folder of this machine, and its route and routed-repair databases, DEF, netlists, LEFs,
Liberty and SDC views came out byte-identical to clean-4's.
clean-5 ran ``make signoff THREADS=8`` in a fresh clone of ``abb2c8f``: both
releases came out byte-identical to clean-4 in DEF, netlists, LEFs and
Liberty and SDC views, with SIGNOFF PASS for each and every own check
passing (its row gives release 1.1). It was stopped when it began the grade,
since the port-buffer change of ``6347cca`` had by then replaced the grade's
placement. g-route-3 rebuilt the grade from placement with that change, and
g-sign-3 is its sign-off run with ``--record`` (*Speed grade closure*).
rel-2.0 is ``signoff run signoff/cowslip_tr_1200.toml --release`` on
g-route-3's build, with nothing open and the recorded figures equal.
rebuild-2 reran release 1.0's placement stage with the script of
``6347cca`` in the build folder of this machine; its database is
byte-identical to clean-4's, so the stages after it keep their inputs.
clean-7 ran ``make grade THREADS=8`` (67 minutes), the grade's sign-off and
``make grade-checks`` in a fresh clone of ``0a2a6b9``, with release 1.0's
final database and LEF copied from clean-5's build for the frozen and LEF
comparisons. The grade's databases, DEF, netlists, LEF, Liberty and SDC
views came out byte-identical to g-route-3's, sign-off gave SIGNOFF PASS with
the recorded figures equal, and every own check passed.
clean-8 ran ``make signoff THREADS=8`` in a fresh clone of ``520b387`` with
an empty build folder: all three configurations in 3 hours 17 minutes, ending
without an error. Release 1.0 (30 passed), release 1.1 (31 passed) and the
grade (31 passed) each gave SIGNOFF PASS, and every own check of each passed.
Both releases' DEF, netlists, databases, LEFs and Liberty and SDC views are
byte-identical to clean-4's, and the grade's databases from placement on,
DEF, netlists, LEF and Liberty and SDC views to g-route-3's; SPEF files
differ only in their date line and GDS files only in their date records.
The sign-off figures equal the reference runs' (clean-4, and clean-7 and
g-sign-3 for the grade) in all but the RTL simulation time: 96 of 97 for
release 1.0, 101 of 102 for release 1.1 and for the grade.
rel-2.0b is ``signoff run signoff/cowslip_tr_1200.toml --release`` on
clean-8's build (its row gives the grade); the same build's release runs of
release 1.0 and release 1.1 are in *Speed grade closure*.


The rows from rebuild-3 on were run on a replacement machine whose build
folder started empty. rebuild-3 built release 1.0 to its views there, with
no sign-off run, and its route stage read +33.0 ps and +7.9 ps as in
clean-4; its synthesis redone with the script that ignores assertions, and its tree
redone with the scripts of ``6dfbc9f`` and of ``277fd3e``, came out
byte-identical. lp-function, lp-fault-open (lp-fault-o) and lp-fault-shut
(lp-fault-s) are release 2.1's bench, coverage and mutants and its two
planted gate faults (*Low-power revision: function*). lp-cts-1 to lp-cts-3
are three forms of its bank clock feed, of which lp-cts-1 and lp-cts-2 were
not committed, g-trial-3 is the grade rebuilt to global route for
comparison, and lp-trial-1 to lp-trial-3 are release 2.1's trials with three
scan orders; lp-trial-3 ran in a scratch folder with uncommitted settings
and its figures are the scan order's and the hold buffers' only
(*Low-power revision: trials*). lp-route-1 stopped in detailed routing,
lp-route-2 is release 2.1's routed layout, lp-sign-1 its sign-off with
``--record`` and lp-checks-1 its own checks, of which clock slew and the
views at SS failed (*Low-power revision: closure*). lp-cts-4 is the tree
stage alone with the bank feed from the root net, in a scratch folder
(*Low-power revision: trials*). lp-4state-2, lp-4state-o and lp-4state-s are the four-state
run of release 2.1's RTL and of its two planted gate faults, and lp-fault-o2
and lp-fault-s2 the bench fault runs again, after the check's four-state fix
(*Low-power revision: function*). ci-10 is CI (``.ci/run``) in a fresh clone
with the function runs in lanes, 14 passed in 23.2 minutes beside other runs.
lp-route-3 is release 2.1's layout with the bank feed from the root net, its
slack from the route stage's own extraction, and lp-checks-2 its own checks,
all passed, and lp-sign-2 its sign-off with ``--record`` (30 passed), whose
figures equal clean-9's (*Low-power revision: closure*). clean-9 ran
``make signoff THREADS=8`` in a fresh clone of ``8a67455``: all four
configurations with SIGNOFF PASS and every own check passing, in 5 hours 59
minutes (its row gives release 2.1), and rel-2.1 is ``signoff run
signoff/cowslip_tr_1200_lp.toml --release`` on its build.
r10-build rebuilt release 1.0 to its final database and views in an empty
build folder (``make final views THREADS=8``), r10-checks ran its own checks
on that final database, the scan shift now among them, and r10-badlist the
scan shift check with one chain listed a flop too long (*Closure*).
lr-zero-1 is the all-zero input on the delivered and the repaired model,
lr-study-1 and lr-study-2 the first lock studies over seeds 1 to 5 and 6 to
10, lr-study-3 the committed lock study, lr-bench-1 and lr-bench-2 release
2.1's bench before and after the larger case arrays and the release cases
with empty sums held, lr-function its bench, coverage and mutants, lr-route-1
its layout with the loop repair, lr-sign-1 its sign-off with ``--record``,
lr-checks-1 its own checks, lr-rel-1 its release run (``--release``), and
ci-11 and ci-12 CI in fresh clones, beside the layout and on an idle
machine, and lr-fresh release 2.1's sources and synthesis in a fresh clone,
byte-identical to lr-route-1's (*Loop repair*).
ls-fast-1, ls-tables-1, ls-random-1, ls-zero-1 and ls-long-1 are lock runs
on release 2.1's model beside the lock study (``runs/lock_runs.py``): the
fast-lock settings at four and two lanes, tables of seeds 11 to 30, 1,000
random pull-ins, 300 tables at 0 ppm, and the study's signals over 80,000
blocks (*Loop repair*, *Lock beyond the study*). ci-13 is CI in a fresh
clone of ``9907e96``.
The lm runs belong to *Lock on the mean phase magnitude*. lm-cases-0 is the
fast-lock lock times of the first mean rule, whose sum a core reset cleared,
and lm-route-0 its layout, stopped in the repair on global route. lm-function is the
bench, coverage and mutants of the sources of ``783f497`` in a scratch
clone, and lm-fail-1 the new case ``phase_swing`` played on the RTL of
``cb3e923``. lm-route-1 is ``make lp THREADS=8`` from synthesis, whose
netlist is byte-identical to that of ``783f497``, lm-sign-1 its sign-off
with ``--record``, lm-checks-1 its own checks, lm-pulses-1 the bank pulse
count on its sign-off's models, and lm-rel-1 its release run. lm-named-1 to
lm-noise-1 are ``runs/lock_runs.py`` studies, lm-slip-1 a trace of the
two cycle slips of lm-random-1, and lm-study-1 the lock study, all on the
model of ``783f497``'s sources. ci-14 is CI in a fresh clone of
``645e866`` and ci-15 in one of ``80a4572`` on an idle machine.
clean-10 ran ``make signoff THREADS=8`` in a fresh clone of ``91e286c`` with
an empty HOME: all four configurations with SIGNOFF PASS, the recorded
figures equal and every own check passing, in 3 hours 31 minutes (its row
gives release 1.0), and rel-1.0c is ``signoff run signoff/cowslip_tr.toml
--release`` on its build, with nothing open. scanfault-0 is ``make
check-scan-shift`` without ``CHECK_ODB`` on clean-10's build, which reads the
placed database and fails all 8 chains, and scanfault-1 the same check with
``CHECK_ODB`` naming a copy of clean-10's final database, passing, then
failing 2 of 8 chains once ``tests/faults/swap_scan_links.tcl`` has swapped
two chain tails in it (*Closure*). ci-16 is CI in a fresh clone of ``91e286c``.
