Release 1.0
===========

Release 1.0 is the build of run clean-2. ``make signoff THREADS=8`` in a
fresh clone of commit ``7955c85`` built every stage from synthesis to the
views and gave SIGNOFF PASS, with every own check passing (*Closure*). Its
figures were then recorded with ``signoff run signoff/cowslip_tr.toml
--record`` into ``runs/signoff.csv`` and committed as ``fddaec5``, which
changes only records and documents, so the build stayed current. The release
run on that checkout and build is::

  signoff run signoff/cowslip_tr.toml -j 8 --release --out build/signoff/release

  PASS  record       18 of 18 items passed, 0 s
  figures: bench_samples_per_cycle=3.9992 bench_io_latency_cycles=7 bench_loop_latency_cycles=20
    synth_cells=62376 die_area_um2=18065 core_area_um2=17253 cell_area_um2=8452.7
    wire_length_um=2.1444e+05 power_mw=71.023 period_ns=0.94118 setup_slack_ns=0.033044
    hold_slack_ns=0.007938 timed_endpoints=20342 exceptions=20 excepted_endpoints=2272
    max_delays_ns=5.9412
  SIGNOFF PASS cowslip_tr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff/pending`` is empty, so nothing is open. The four checks that do not
apply are the frozen table (no ECO has been asked for), antennas (the kit has
no rules), rebuilt views (none are committed) and levels (the block holds no
hardened partition).

=================================  ==========================
figure                             release run
=================================  ==========================
setup slack, func, SS / TT / FF    +33.0 / +289.8 / +332.4 ps
hold slack, func, SS / TT / FF     +33.1 / +19.4 / +7.9 ps
setup / hold slack, shift, SS/FF   +498.6 / +7.9 ps
synthesized / placed cells         62,376 / 64,914
die                                190.08 x 95.04 um, 18,065 um2
wire length                        214,438 um
power, workload (estimate)         71.0 mW
static IR drop (estimate)          1.16% VDD, 1.20% VSS
coverage, lines and branches       100%, 100%
mutants, all and control           100%, 100%
=================================  ==========================

The DRC deck ran on 40 of the die's 200 windows, and power and IR drop are
estimates on the SRAM's typical-only view, as in *Closure*.

Release 1.1, the lock change built on this release's final database, is
recorded in *ECO 1* (runs clean-3 and rel-1.1).
