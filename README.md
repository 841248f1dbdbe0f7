# Cowslip-TR

Cowslip-TR is the symbol timing recovery block of a dual-polarization QPSK
modem for an inter-satellite optical terminal (2.125 GBd, two samples per
symbol). Eight cubic Lagrange interpolators in Farrow form resample the
deskewed stream, Lee's estimator measures the timing phase of the output, and
a moving average over four SRAMs, a CORDIC, a proportional-integral filter and
a 32-bit NCO close the loop. It is one flat hard macro, `cowslip_tr`, on
ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), built from hand-written
SystemVerilog with the project's own Yosys and OpenROAD scripts.

![routed block](runs/routed.png)

Release 1.1 changes only the rule that sets lock: lock now rises on the
4,351st consecutive phase inside the threshold instead of the 255th, so that
it seldom rises and falls during pull-in (*Lock qualification* in the
specification). The change is a scripted ECO (`flow/eco1.tcl`) on release
1.0's final database, with the RTL, model and bench changes as a patch under
`eco/`, and release 1.0 still builds and passes as it was. Release 1.1 is
signed off: one `make signoff THREADS=8` in a fresh clone of commit
`cf46ed9` (run clean-4, 109 minutes) built both releases, gave SIGNOFF PASS
for each, passed every own check on both final databases and their views,
and ended without an error. Its DEF, netlists, LEFs and the late Liberty and
SDC views of both releases are byte-identical to those of the earlier
clean-checkout run clean-3, and its GDS files differ from clean-3's only in
their date records. The release runs on clean-4's build at commit
`feafcbe` (`signoff run signoff/cowslip_tr_eco1.toml --release` and the same
for `signoff/cowslip_tr.toml`, run rel-1.1b) gave SIGNOFF PASS for both
releases, with the planted faults caught and the records equal; the only
open row in `signoff/pending` then was the 1.2 GHz grade's. Since clean-3, the timing views'
own check compares like with like within 6 ps, and each corner's Liberty
view has an early view beside it for hold (`runs/views_check.rst`). The
figures below come from run eco-1, to which both clean runs are equal
(`runs/eco1.rst`).

| release 1.1 target | required | measured (eco-1) | source |
|---|---|---|---|
| cells moved, removed, resized | 0 | 0, 0, 0 | sign-off, frozen |
| ports, pins, pin order, outline, placement of release 1.0 | kept | 0 changes each | sign-off, frozen |
| cells added | <= 90 | 75 (12 scan flops, 63 gates) | sign-off, frozen |
| nets rerouted | <= 150 | 106 | sign-off, frozen |
| LEF | equal to release 1.0's | byte-identical | own check |
| early lock rises, default configuration, +-200 ppm | 0 | 0 of 32 runs (release 1.0: 30) | model, *Lock qualification* |
| longest lock time, -200 / 0 / +200 ppm | <= 16,384 blocks | 11,728 / 5,413 / 12,773 | model, *Lock qualification* |
| input to output and loop latency | 7 and 20 cycles | 7 and 20, RTL and gate level | bench `workload` |
| setup slack, func, SS / TT / FF | >= 0 | +33.2 / +289.9 / +332.0 ps | sign-off |
| hold slack, func, SS / TT / FF | >= 0 | +28.4 / +16.3 / +7.9 ps | sign-off |
| setup / hold slack, shift, SS / FF | >= 0 | +498.6 / +7.9 ps | sign-off |
| scan chains | every register in a chain | 4,873 scan flops, chain 2 now 683 | own check, scan shift |
| equivalence with the patched RTL | pass | pass (1,136 of 15,961 points on random cycles) | sign-off |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 100%, 100% | sign-off |

The lock figures above were measured on the loop study's symbol table. On
other tables release 1.1's lock can come later than 16,384 blocks, and at
offsets near 100 ppm it can still rise, fall and rise again during pull-in;
like release 1.0 it also integrates blocks of zeros as a phase error (*Known
limitations*). Release 2.1 repairs both.

Release 1.0 is signed off. One `make signoff THREADS=8` in a fresh clone of
commit `7955c85` (run clean-2) built every stage and gave SIGNOFF PASS in
modes `func` and `shift` at SS, TT and FF, and every own check passed on its
final database, except that the scan shift simulation then read the stitched
database, before the tree and route stages had added their hold buffers. It
now reads the final database with the stitch stage's chain list, as for the
other configurations, and passes there: 8 chains in 2,688 shift cycles (run
r10-checks, with every other own check of release 1.0 passing again on a
rebuild of the same final database). The release run (`signoff run signoff/cowslip_tr.toml
--release`, commit `fddaec5`, which adds only records) gave SIGNOFF PASS on
the same build with nothing open. The RTL is frozen at commit `d9bbb3a`.
Every measured figure below comes from clean-2 and its release run, and the
rebuild of release 1.0 in run eco-1 equals clean-2 in all 16 recorded
figures.

| target | required | measured | source |
|---|---|---|---|
| throughput, valid samples per polarization per cycle | >= 3.999 | 3.9992 | bench `workload` |
| input to output latency | <= 10 cycles | 7 | bench `workload`, gate level too |
| loop latency | <= 22 cycles | 20 | bench `workload`, gate level too |
| setup slack, func, SS / TT / FF | >= 0 | +33.0 / +289.8 / +332.4 ps (TNS 0) | sign-off |
| hold slack, func, SS / TT / FF | >= 0 | +33.1 / +19.4 / +7.9 ps | sign-off |
| setup / hold slack, shift, SS / FF | >= 0 | +498.6 / +7.9 ps | sign-off |
| clock insertion at SS, skew | about 250 ps or less | 191 ps mean, 40.9 ps skew | sign-off |
| clock transition on every tree pin, SS / TT / FF | <= 80 ps | 70.7 / 68.6 / 69.3 ps | own check |
| port registers about the mean clock arrival | within 30 ps | 18.4 ps port skew | sign-off |
| router violations, DRC, LVS | 0, clean, clean | 0, 0 (40 of 200 windows), pass | sign-off |
| antennas | 0 | no rules in the kit | sign-off |
| global-route overflow | 0 | 0 | route stage |
| utilization at floorplan | 54% | 53.8% (56.0% placed) | sign-off |
| die, frozen outline | 2:1, at most 18,066 um2 | 190.08 x 95.04 um, 18,065 um2 | sign-off |
| cells | about 50,000 placed | 62,376 synthesized, 64,914 placed | sign-off |
| SLVT share | <= 32% | 1.10% | own check |
| broadcast fanout through buffers | <= 24 loads | 15 | own check |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 1.20% (estimate, typical-only SRAM) | sign-off |
| power, workload | | 71.0 mW (estimate) | sign-off |
| coverage, lines and branches | >= 90% | 100%, 100% | sign-off |
| mutants caught | 85% and 70% | 100%, 100% | sign-off |
| reserved M7 groups open in the LEF | 10 groups | 10 routed across | `make views` |
| timing views against the block | | within 6 ps per port group, SS and FF (run views-1) | own check |

The design is larger than the first estimate: 62,376 synthesized cells at
two detector lanes against about 50,000 (68,013 at four lanes), with
nothing cut or padded. The specification's size section gives the corrected
planned size and the ceiling. The run table and the records are in `runs/`
(*Closure*, *Release 1.0*, *Stage slack and broadcast fanout*), and
`runs/signoff.csv` holds sign-off's figures of clean-2.

## Release 2.0: the 1.2 GHz grade

Release 2.0 adds the 1.2 GHz speed grade, the level `cowslip_tr_1200`:
release 1.1's function at a `clk` period of 833.333 ps (2.4 GBd) inside
release 1.0's footprint and pins (*Speed grade 1.2 GHz* in
`doc/speed_grade.rst`). Releases 1.0 and 1.1 stay as they are. `make grade`
places release 1.1's synthesized netlist on release 1.0's core with every
port buffer at its pin, repairs it after the tree and on global route in LVT
first and SLVT second (`runs/grade_trials.rst`), and routes it through the
release's route, routed-repair and final scripts (`runs/grade_closure.rst`).
Its database and views are under `build/cowslip_tr_1200/`, and its LEF is
byte-identical to release 1.0's, so a chip takes either grade in the same
place. The integration notes give what changes for the integrator.

The grade is signed off by the command and its own checks: `signoff run
signoff/cowslip_tr_1200.toml` gave SIGNOFF PASS on the layout of run
g-route-3 (commit `6347cca`, sign-off run g-sign-3, figures recorded at
commit `0a2a6b9`), and every own check passed on its final database and
views (run g-checks-2). `signoff/pending` is empty, and the release run
`signoff run signoff/cowslip_tr_1200.toml --release` gave SIGNOFF PASS on the
same build with the recorded figures equal (run rel-2.0, commit `1926853`).
The figures below come from those runs.

| 1.2 GHz target | required | measured (g-route-3, g-sign-3) | source |
|---|---|---|---|
| throughput, valid samples per polarization per cycle | >= 3.999 | 3.9992 at 834 ps | bench `workload` |
| input to output and loop latency | <= 7 and <= 20 cycles | 7 and 20, RTL and gate level | bench `workload` |
| setup slack, func, SS / TT / FF | >= 0 | +22.2 / +227.2 / +270.0 ps (TNS 0) | sign-off |
| hold slack, func, SS / TT / FF | >= 0 | +35.0 / +16.8 / +6.2 ps | sign-off |
| setup / hold slack, shift, SS / FF | >= 0 | +547.3 / +6.2 ps | sign-off |
| port budgets, `in_*` / `out_*` | 375 / 425 ps | met, worst output setup +152.3 ps | sign-off |
| port registers about the mean clock arrival | <= 41.7 ps | 29.5 ps at SS | sign-off |
| ports, pins, pin order, outline of release 1.0 | kept | 0 changes each | sign-off, frozen |
| LEF | equal to release 1.0's | byte-identical | own check |
| clock transition on every tree pin, SS / TT / FF | <= 80 ps | 68.6 / 65.6 / 65.7 ps | own check |
| router violations, DRC, LVS | 0, clean, clean | 0, 0 (40 of 200 windows), pass | sign-off |
| global-route overflow, incremental routes | 0 | 0 after each repair | route stage |
| SLVT share | <= 32% | 3.90% (loop filter 16.7%, detector 9.3%) | own check |
| broadcast fanout through buffers | <= 24 loads | 15 | own check |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 1.25% VDD, 1.30% VSS (estimate) | sign-off |
| power, workload at 1.2 GHz | | 80.4 mW (estimate, typical-only SRAM) | sign-off |
| cells | | 62,420 synthesized, 70,589 placed, 1,797 hold buffers | sign-off, own report |
| equivalence with release 1.1's RTL | pass | pass (1,137 of 15,961 points on random cycles) | sign-off |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 100%, 100% | sign-off |
| scan shift, four-state | pass | 8 chains in 2,696 shift cycles; no unknown output | own check |
| timing views against the block | within 6 ps | 5.72 ps at SS, 2.51 ps at FF | own check |

The first routed layout, g-route-2, also passed sign-off, but its timing
views read 6.24 ps optimistic on the status outputs at SS, because its
placement had left their port buffers 5 to 12 um from the pins. The grade's
placement now holds every port buffer at its pin (*Speed grade closure*).

A fresh clone of commit `0a2a6b9` built the grade by `make grade` byte-identical
to g-route-3 in databases, DEF, netlists, LEF and views, and gave SIGNOFF
PASS and every own check passing (run clean-7).

A fresh clone of commit `520b387` built all three configurations by one
`make signoff THREADS=8` (3 hours 17 minutes, run clean-8): releases 1.0 and
1.1 byte-identical to clean-4 in DEF, netlists, LEFs and Liberty and SDC
views, the grade byte-identical to g-route-3, SIGNOFF PASS for each, and
every own check passing. `signoff run signoff/cowslip_tr_1200.toml
--release` on that build gave SIGNOFF PASS with the recorded figures equal
and nothing open (run rel-2.0b).

Open for the grade (*Speed grade closure*, "Still open"): the incremental
routes inside the trial's own global-route stage print no congestion table;
the route stage's full and incremental routes of the same placement show no
overflow. The views check passes with little room: `out_*` setup at SS
agrees with the block to 5.72 ps against the 6 ps allowed, 5.43 ps of it the
model's ideal clock edge.

## Release 2.1: low-power revision of the 1.2 GHz grade

Release 2.1, the level `cowslip_tr_1200_lp`, is the 1.2 GHz grade with the
clocks of the four history banks gated to the cycles in which each bank is
written or read, with its scan chains ordered again after the clock tree,
with a repaired loop and with lock on the mean phase magnitude
(*Low-power revision of the 1.2 GHz grade* in `doc/low_power.rst`). The loop
holds on an empty moving sum, so all-zero input no longer drives the
frequency word away. A phase counts inside when the mean of `|e|` over about
2,048 phases is below LOCK_THRESHOLD (reset value 1/8 turn), and lock needs
12,543 such phases in a row, so it rises once and does not fall while the
loop tracks (*Normalization*, *Lock detector* and *Lock qualification* in
the specification). The RTL changes are the patches
`eco/sram_clock_gating.patch`, `eco/loop_repair.patch` and
`eco/lock_mean.patch`, applied after the lock qualification patch to a copy,
so releases 1.0, 1.1 and 2.0 build as they were. `make lp` synthesizes the
patched RTL with release 1.1's settings, places it on release 1.0's core and
closes it with the grade's stages (`runs/lp_trials.rst`,
`runs/lp_closure.rst`, `runs/loop_repair.rst`, `runs/lock_mean.rst`). Its
database and views are under `build/cowslip_tr_1200_lp/`.

`make lp` built the layout with the mean rule from synthesis (run
lm-route-1, whose synthesized netlist is byte-identical to that of commit
`783f497`), `signoff run signoff/cowslip_tr_1200_lp.toml --record` on it
gave SIGNOFF PASS (30 passed, run lm-sign-1), and every own check passed
on its final database and views (run lm-checks-1). The scan hold-buffer aim is missed (557 against 400), and the scan wire is
111.7% of release 2.0's against at most 110%, because the tree stage bounds
each chain against its own order by location, which on this placement
already takes 3.8% more wire than release 2.0's chains. Both stand in
`signoff/pending`.

| release 2.1 target | required | measured (lm-route-1, lm-sign-1, lm-checks-1) | source |
|---|---|---|---|
| power, workload at 1.2 GHz | <= 64 mW, plan about 61 | 61.2 mW (release 2.0: 80.4), SRAMs 18.7 mW (38.3) | sign-off (estimate) |
| macro clock pulses | in the enabled cycles only | equal on all 8 pins, 23.9% of pin-cycles (lm-pulses-1) | `scripts/bank_pulses.sh` |
| lock, default configuration, +-200 ppm | one rise, no fall | lock study: 6,720 of 6,720 runs (lm-study-1); other signals at two to four lanes: 5,030 of 5,030 runs (lm-random-1, lm-mt-1, lm-long-1, lm-named-1), where the per-phase rule of lr-route-1 rose and fell or never rose in 39 | model, *Lock qualification* |
| lock time, default configuration | as measured | within 29,494 blocks (18,151 at 0 ppm) on the study's tables, first lock up to 28,321 blocks on the other signals, the longest seen and not bounds | model, *Lock qualification* |
| lock through a swing of the phase | holds | seed 2599, +96.6 ppm, 17/16, to block 60,000: one rise at block 18,433 (per-phase rule: rise 14,487, fall 14,860) | bench `lock_rule` (`phase_swing`) |
| all-zero input | holds the loop | FREQ_OFFSET held, lock again after the signal returns | bench `lock_rule` (`zero_run`) |
| input to output and loop latency | 7 and 20 cycles | 7 and 20 | bench `workload` |
| setup slack, func, SS / TT / FF | >= 0 | +20.2 / +243.1 / +280.9 ps | sign-off |
| hold slack, func, SS / TT / FF | >= 0 | +34.4 / +20.4 / +8.7 ps | sign-off |
| setup / hold slack, shift, SS / FF | >= 0 | +557.6 / +8.7 ps | sign-off |
| port registers about the mean clock arrival | <= 41.7 ps | 19.2 ps at SS | sign-off |
| ports, pins, pin order, outline of release 1.0; LEF | kept; equal | 0 changes; byte-identical | sign-off, own check |
| macro clock pins | about 50 ps ahead, <= 80 ps slew | 46.3 to 48.6 ps ahead at SS, 44.6 to 46.1 ps slew | own report |
| clock transition on every tree pin | <= 80 ps | pass at SS, TT and FF in both modes, worst 68.4 ps | own check |
| timing views against the block | within 6 ps | 5.72 ps at SS, 2.50 ps at FF | own check |
| hold buffers on scan shift paths | <= 400 | **557** (release 2.0: 1,229), 1,184 in all (1,797) | own report |
| scan wire | <= 110% of release 2.0 | **111.7%** (7,827 um), **not met** | tree stage's chain report |
| SLVT share, broadcast fanout | <= 32%, <= 24 | 3.98%, 15 | own checks |
| router violations, DRC, LVS, IR drop | 0, clean, clean, <= 3% | 0, 0, pass, 0.64% (estimate) | sign-off |
| bench, gate-level bench at 834 ps, coverage, mutants | pass | 16 of 16, 24 of 24, 100%, 100% and 100% | sign-off |
| scan shift, four-state | pass | 8 chains in 2,716 cycles; no unknown output | own check |

The layouts before the mean rule had the same function but for lock, and
the first of them also for the loop: lr-route-1 (commit `db5868f`, signed
off in runs lr-sign-1 and lr-rel-1) at 61.1 mW, setup +20.9 ps and hold
+9.6 ps with 558 scan hold buffers, and lp-route-3 (commit `f01f901`, runs
clean-9 and rel-2.1) at 60.7 mW. `signoff run signoff/cowslip_tr_1200_lp.toml --release` on lm-route-1's build gave SIGNOFF PASS (31 passed), the recorded figures equal (18 of 18) and nothing open (run lm-rel-1). Open for release 2.1
(`signoff/pending`): the scan hold buffers stay above the aim at 557, and
the scan wire above its bound at 111.7%. One
`make signoff THREADS=8` in a fresh clone of commit `91e286c` with an empty
HOME (run clean-10, 3 hours 31 minutes) built all four configurations and
ended without an error: SIGNOFF PASS for release 1.0 (29 passed, the 12
planted faults caught), release 1.1 (30), the grade (30) and release 2.1
(30), each with the recorded figures equal (18 of 18) and every own check
passing; the lock check had nothing to compare in the clone. `signoff run
signoff/cowslip_tr.toml --release` on its build gave SIGNOFF PASS with
nothing open (run rel-1.0c).

## Deliverables

| deliverable | where | built by |
|---|---|---|
| RTL, one module per file | `rtl/` | |
| testbench, reference model and cases | `tb/`, `model/`, `tests/cases/` | `make bench` |
| constraints by mode | `constraints/` | |
| synthesized netlist | `build/cowslip_tr/synth/` | `make synth` |
| scan flops, floorplan, power grid, placement | `build/cowslip_tr/{scan,floorplan,pdn,place}/` | `make place` |
| scan chains, clock tree, routing, ECO, GDS | `build/cowslip_tr/{stitch,cts,route,eco,final}/` | `make final` |
| GDS, LEF, Liberty (SS, FF, each with an early view for hold), netlist, SPEF, SDC | `build/cowslip_tr/views/` | `make views` |
| sign-off and own checks | `build/signoff/`, `build/checks/` | `make signoff` |
| release 1.1: RTL, model, bench and case changes as a patch | `eco/lock_qualification.patch` | |
| release 1.1: patched sources with their cases, synthesized netlist | `build/cowslip_tr_eco1/{source,synth}/` | `make eco-source`, `make eco-synth` |
| release 1.1: ECO database, DEF, netlist, GDS, chain list | `build/cowslip_tr_eco1/{eco,final}/` | `make eco` |
| release 1.1: GDS, LEF, Liberty (SS, FF, each with an early view), netlist, SPEF, SDC | `build/cowslip_tr_eco1/views/` | `make eco` |
| 1.2 GHz grade: release 1.1's sources and cases at 834 ps, release 1.0's cases at 834 ps | `build/cowslip_tr_1200/{source,release}/` | `make grade-source` |
| 1.2 GHz grade: trial layout to global route | `build/cowslip_tr_1200/` | `make grade-trial` |
| 1.2 GHz grade: routed database, DEF, netlist, GDS, stage tables, hold buffer report | `build/cowslip_tr_1200/{route,eco,final}/` | `make grade` |
| 1.2 GHz grade: GDS, LEF, Liberty (SS, FF, each with an early view), netlist, SPEF, SDC | `build/cowslip_tr_1200/views/` | `make grade` |
| release 2.1: bank clock gating patch | `eco/sram_clock_gating.patch` | |
| release 2.1: loop repair patch (RTL, model, cases, bench), and release 1.0's cases with empty sums held | `eco/loop_repair.patch`, `eco/loop_repair_release.patch` | |
| release 2.1: lock on the mean phase magnitude (RTL, model, cases, bench, lock study), and release 1.0's cases with its reset value | `eco/lock_mean.patch`, `eco/lock_mean_release.patch` | |
| release 2.1: patched sources and cases at 834 ps, synthesized netlist | `build/cowslip_tr_1200_lp/{source,release,synth_patched}/` | `make lp-source`, `make lp-synth` |
| release 2.1: trial layout to global route | `build/cowslip_tr_1200_lp/` | `make lp-trial` |
| release 2.1: routed database, DEF, netlist, GDS, stage tables, hold buffer and bank clock reports | `build/cowslip_tr_1200_lp/{route,eco,final}/` | `make lp` |
| release 2.1: GDS, LEF, Liberty (SS, FF, each with an early view), netlist, SPEF, SDC | `build/cowslip_tr_1200_lp/views/` | `make lp` |
| specification, interface, integration notes, design review | `doc/` | |
| run records | `runs/` | |

## Known limitations

- Releases 1.0, 1.1 and 2.0 are not repaired. With two detector lanes the
  estimator's noise depends on which lane sits on the symbol centre, so the
  lock threshold is a quarter turn and lock can rise and fall during
  pull-in, each time with an interrupt event (*Loop design* in the
  specification). Release 1.0 does so a few times at +-200 ppm. Releases 1.1
  and 2.0 set lock on a run of 4,351 phases, which still rises and falls on
  some signals near 100 ppm. Release 2.1's layouts up to commit `cb3e923`
  (runs lr-route-1 and lp-route-3) compare each phase alone, and their lock
  can still fall while the loop tracks, or never rise (*Lock on the mean
  phase magnitude* in `runs/lock_mean.rst`).
- Release 2.1's lock holds through a cycle slip that the loop recovers from
  at once, and falls some hundreds of blocks after the signal's timing is
  lost (*Lock qualification*). At two lanes with the fast-lock settings the
  loop slipped by a symbol after lock rose in 55 of 560 runs (lm-fast-1).
- Releases 1.0, 1.1 and 2.0 integrate the phase of an empty moving sum,
  18,183, as a timing error. A long run of all-zero blocks (a loss of signal
  or a flush at the deskew stage) then drives the frequency word hundreds of
  ppm off, and lock need not return until a core reset (*Normalization* in
  the specification). Release 2.1 holds the loop on such blocks.
- The Liberty views are scalar at the pins. Timed like the block, they read
  up to 5.8 ps better than it at SS (`out_*` setup, `in_*` hold), the
  derate's share aside, against the own check's 6 ps; the largest remainder
  is 5.77 ps, so a layout change that moves the clock can tip it
  (`runs/views_check.rst`). The early views serve hold only where the timer
  reads them as its min library, which was tried in OpenSTA alone.
- Release 1.1's layout shows 21 more DRC markers than release 1.0, near the
  new cells, all in rules that sign-off does not judge because stock blocks
  break them too.
- At the 1.2 GHz grade's 834 ps the bench starts its reset trials 342 to
  349 ps after a `clk` edge only; the generator checks that every delay from
  295 to 349 ps gives the same outcome. The grade's gate-level bench ran at
  the same 834 ps.
- The grade's 1,797 hold buffers (131.0 um2) sit mostly on scan paths that
  cross between clock-gate branches (1,229) and on the sample inputs, which
  have no minimum input delay (402). The tree's skew at SS is 51.7 ps,
  against 40.9 ps in release 1.1.
- The grade's timing views are within 5.72 ps of the block at SS against
  the own check's 6 ps (`out_*` setup), as close as the releases' 5.77 ps,
  since 5.43 ps of it is the model's ideal clock edge.
- Release 2.1's power rests on the SRAM's typical-only view, whose clock pins
  are charged on every edge; a real macro gates its own clock on its enables,
  so silicon would save less than the 19.3 mW that the view shows.
- The testbench places configuration loads in mid-traffic with ideal clocks,
  where a load always takes the fourth `clk` edge after the request leaves.
  The fifth edge that the synchronizer can give in silicon is not simulated.
- A write that a core reset cuts short is in force in the core for at most
  17 cycles, which no output or status word shows, and a core that ignored
  APB-ready would pass every bench run.
- The output clamp never acts, because the exact coefficients keep outputs
  within -120 to 117.
- Power and IR drop rest on the SRAM's typical-only view and the assumed 3 mW
  per macro. The DRC deck ran on 40 of the die's 200 windows.
- The GDS holds the four `fakeregfile_128x64` instances as empty cells,
  because the kit has no layout for the macro. The chip must merge the
  macro's own layout before DRC, LVS and fill (*Views* in the integration
  notes).
- The RTL comparison proves all but 1,137 of 15,925 points, which rest on
  20,000 random cycles. They are Farrow sums and Booth multiply-adds that the
  comparison does not settle, and no synthesis setting completes the proof
  (*Closure*).
- The kit's extraction rules hold one corner, so SS, TT and FF share one set
  of parasitics. The timing views are checked in mode `func` only.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3, and the ASAP7 platform files of OpenROAD's flow
under `$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff`
command, which the project requires and does not contain.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through placement, the placed-design check, the early sign-off and the floorplan check |
| `make place` | synthesis, scan flop swap, floorplan, power grid and placement |
| `make bench` | the testbench through `signoff` |
| `make final` | every stage to the routed database, its netlist and GDS (`make route-repair` is release 1.0's repair round) |
| `make views` | GDS, LEF, Liberty for SS and FF, netlist, SPEF and SDC, and the LEF check of the reserved M7 groups |
| `make signoff` | both releases, the 1.2 GHz grade and release 2.1 from a clean checkout, the `signoff` command on each, and the own checks on each final database and its views; release 2.1 in a lane of its own beside the others once release 1.0's floorplan is built (log in `build/lanes/lp.log`) |
| `make eco` | release 1.1: the patched copy, its synthesis, the change on release 1.0's final database, and its views |
| `make eco-bench` | release 1.1's bench through `signoff` |
| `make eco-checks` | the own checks on release 1.1's final database and views, and the comparison of its LEF with release 1.0's |
| `make checks` | the project's own checks (four-state reset run, SLVT share, broadcast fanout, stage slack, clock tree, clock slew, scan shift) |
| `make check-views` | the LEF and Liberty views under a one-instance wrapper against the block's own timing |
| `make views-parts` | the parts of that comparison on both releases, one effect taken away at a time |
| `make grade-bench` | the 1.2 GHz grade's bench through `signoff` at 834 ps |
| `make grade-trial` | the 1.2 GHz grade's trial layout: scan, floorplan from release 1.0's core, placement, tree, repair, global route, with stage slack and SLVT share by unit |
| `make grade-early` | sign-off's early checks on the grade's synthesized netlist |
| `make grade` | the 1.2 GHz grade to its final database and views: the trial's stages, then route, routed repair and final through the release's scripts |
| `make grade-checks` | the own checks on the grade's final database and views, and the comparison of its LEF with release 1.0's |
| `make lp-bench`, `make lp-early` | release 2.1's bench through `signoff` at 834 ps, and sign-off's early checks on its synthesized netlist |
| `make lp-trial`, `make lp-trial-reports` | release 2.1's trial layout to global route, and its bank clock and hold buffer reports |
| `make lp` | release 2.1 to its final database and views |
| `make lp-checks` | the own checks on release 2.1's final database and views, and the comparison of its LEF with release 1.0's |

`.ci/run` installs what the checks need and calls `make ci`, which took 16
minutes in a fresh clone of commit `edc0ba9` with an empty HOME (11 passed,
0 failed), and passed in 15.6 minutes on commit `520b387`. With release
2.1's runs added it passed in 39.1 minutes in a fresh clone of commit
`1bb081a` (14 passed, 0 failed), with the function runs of four
configurations after the placement. Since commit `932eb57` they run in lanes
beside release 1.0's placement: run ci-10 passed in a fresh clone of that
commit with an empty HOME, 14 passed and 0 failed, in 23.2 minutes, at the
lowest scheduling priority while run clean-9 and run lp-route-3 shared the
machine. With the loop repair's longer cases, run ci-11 passed in a fresh
clone of commit `89e2f98` with an empty HOME, 14 passed and 0 failed, in
15.1 minutes, again at the lowest priority beside release 2.1's layout (run
lr-route-1 at 8 threads), and run ci-12 passed in a fresh clone of commit
`e853e96` with an empty HOME on an otherwise idle machine, 14 passed and 0
failed, in 16.7 minutes, within the aim of about 20. Run ci-13 passed in
the same way on commit `9907e96` in 16.3 minutes, and run ci-14 on commit
`645e866`, with the lock on the mean and its longer cases, in 18.0 minutes
beside release 2.1's release run and lock study. Run ci-15 passed on commit
`80a4572` on an idle machine, 14 passed and 0 failed, in 13.9 minutes. Run
ci-16 passed in a fresh clone of commit `91e286c` with an empty HOME, 14
passed and 0 failed, in 16.7 minutes, its first 9 minutes beside the end of
run clean-10. Stages are redone when the
content of their inputs changes. `THREADS` (default 8) pins the thread count. A
release is `make signoff` followed by `signoff run signoff/cowslip_tr.toml
--release`, `signoff run signoff/cowslip_tr_eco1.toml --release`, `signoff
run signoff/cowslip_tr_1200.toml --release` and `signoff run
signoff/cowslip_tr_1200_lp.toml --release`. CI runs release 1.1's, the 1.2
GHz grade's and release 2.1's bench, coverage and mutants beside release
1.0's, and the early checks of the grade and of release 2.1. The bench
clock and the reset trials follow the `clk` period of the design file.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/` (reStructuredText).
