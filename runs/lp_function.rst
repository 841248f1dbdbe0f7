Low-power revision: function
============================

Release 2.1 gates the clocks of each history bank. In the patched copy,
``tr_history_ram`` drives the macro's ``wclk`` through ``u_write_gate``,
enabled by ``write_enable``, and its ``rclk`` through ``u_read_gate``,
enabled by ``read_enable``. A gate left open changes no output, so the
wrapper also asserts in simulation that each clock pin pulses in exactly the
cycles whose enable is high. This record gives run lp-function, the
revision's locked bench, coverage and mutants at 834 ps, and runs
lp-fault-open and lp-fault-shut, in which the write gate is planted stuck
open and stuck shut to show that the assertion catches both.

The sources are the copy that ``make lp-source`` builds in
``build/cowslip_tr_1200_lp/source``. Its RTL equals what the patches of
commit ``6be0dc1`` give, and the configuration is that commit's. Every run
used ``-j 4`` from the project's root.

Run lp-function
---------------

::

  signoff run signoff/cowslip_tr_1200_lp.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/lp.function

The run gave ``SIGNOFF PARTIAL`` with lock, design, bench, coverage and
mutants passed, and nothing else was run. Its summary reads::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 182 s
  PASS  coverage     3 of 3 items passed, 197 s
  PASS  mutants      2 of 2 items passed, 369 s
  figures: bench_samples_per_cycle=3.9992 bench_io_latency_cycles=7 bench_loop_latency_cycles=20

Every bench run ended with ``BENCH PASS`` and no error. The twelve runs took
35.7 s of simulation together, and the bench check's other time was the
Verilator build. ``clk`` ran at 834 ps against the design file's 833.333 ps
and ``pclk`` at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - run
     - cycles checked
     - result
   * - ``workload``
     - 23,253
     - pass
   * - ``slips``
     - 56,491
     - pass
   * - ``lock_irq``
     - 94,404
     - pass
   * - ``lock_rule``
     - 47,126
     - pass
   * - ``apb_map``
     - 19,045
     - pass
   * - ``reset_core``
     - 10,028
     - pass
   * - ``reset_apb``
     - 11,335
     - pass
   * - ``one_sided``
     - 15,987
     - pass
   * - ``config_load``
     - 333,709
     - pass
   * - ``sweep_core``
     - 1,153,122
     - pass
   * - ``sweep_apb``
     - 25,798
     - pass
   * - ``release``
     - 1,272,306
     - pass

The workload gives 3.9992 samples per cycle with latencies of 7 and 20
cycles, as release 2.0. Coverage reached 601 of 601 lines and 184 of 184
branches (100% of each, against 90%). A note says that 21 points in
constant functions or in code that constants switch off were not counted,
and ``coverage/uncovered.txt`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - draw
     - caught
     - failed
     - hung
     - proved equivalent
     - bar
   * - all modules
     - 30 of 30
     - 25
     - 5
     - 0
     - 26
   * - control logic
     - 20 of 20
     - 18
     - 2
     - 0
     - 14

No mutant survived. Two of the draw fell in the revision's new logic. Mutant
8 inverts bit 3 of ``u_average.write_pointer`` at ``waddr_in`` of bank 2's
macro (``tr_history_ram.sv`` line 30), and mutant 9 holds the ``CLK`` pin of
bank 1's ``u_read_gate.u_icg`` at 0 (``tr_clock_gate.sv`` line 8). Both
were caught by ``reset_core`` on an output mismatch, which mutant 9's log
gives as::

  ERROR 2223861 cycle 1560: output mismatch in cycle 1559

Neither draw holds the enable of a write gate. The mutant runs simulate the
RTL as Yosys reads it, which has no assertions (``mutants/mutated.v`` holds
no bank clock check), so the bank clock assertion plays no part in this
score. A write gate stuck open is shown by the planted faults below instead.

Planted faults
--------------

``tests/faults/bank_gate_stuck_open.patch`` ties the enable of
``u_write_gate`` to ``1'b1`` in ``rtl/tr_history_ram.sv``, and
``tests/faults/bank_gate_stuck_shut.patch`` ties it to ``1'b0``. The wrapper
is one module, so each fault is in all four banks. For each kind, the copy
was made, patched and given its own design file::

  cp -a build/cowslip_tr_1200_lp/source build/faults/bank_gate_open/source
  (cd build/faults/bank_gate_open/source && patch -p1 < /work/main/tests/faults/bank_gate_stuck_open.patch)
  python3 eco/design_paths.py build/faults/bank_gate_open/source build/cowslip_tr_1200_lp/release/tests/cases > build/faults/bank_gate_open/design.json
  signoff run build/faults/bank_gate_open/cowslip_tr_1200_lp.toml -j 4 --only design,bench --out build/signoff/lp.fault_open

The configuration ``build/faults/bank_gate_open/cowslip_tr_1200_lp.toml``
is ``signoff/cowslip_tr_1200_lp.toml`` with only its ``design`` line
changed to the copy's design file. Sign-off reads a configuration's paths
from the project's root, so the file works where it lies, and
``signoff validate`` accepted it. It keeps the original file name so that
the configuration's name stays ``cowslip_tr_1200_lp``. The shut fault used
the same commands with ``shut`` in place of ``open``. Apart from those
paths, each design file equals the revision's.

Run lp-fault-open gave ``SIGNOFF FAIL`` with design passed and bench
``0 of 12 items passed``. Every run stopped on the same line::

  test workload, cases from build/faults/bank_gate_open/source/tests/cases
  [2000] %Error: tr_history_ram.sv:70: Assertion failed in cowslip_tr_tb.dut.u_average.g_bank[0].u_bank: bank wclk pulses without its write enable
  %Error: /work/main/build/faults/bank_gate_open/source/rtl/tr_history_ram.sv:70: Verilog $stop

Run lp-fault-shut gave ``SIGNOFF FAIL`` in the same way, with bench
``0 of 12 items passed``, each run stopping at the first write to a bank::

  test workload, cases from build/faults/bank_gate_shut/source/tests/cases
  [29000] %Error: tr_history_ram.sv:70: Assertion failed in cowslip_tr_tb.dut.u_average.g_bank[0].u_bank: bank wclk pulses missing for its write enable
  %Error: /work/main/build/faults/bank_gate_shut/source/rtl/tr_history_ram.sv:70: Verilog $stop

Verilator prints the time of an assertion cut to whole ns and shown in ps,
so ``[2000]`` lies between 2 and 3 ns. The open gate is therefore caught
within the first four ``clk`` cycles of every run.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - fault
     - run
     - runs failed of 12
     - first failing time
   * - write gate stuck open
     - lp-fault-open
     - 12
     - 2 ns in every run
   * - write gate stuck shut
     - lp-fault-shut
     - 12
     - 29 ns (``workload``, ``release``, ``reset_apb``) to 2464 ns (``apb_map``)

The shut fault's runs failed at 29 ns (``workload``, ``release``,
``reset_apb``), 30 ns (``reset_core``), 285 ns (``sweep_core``), 455 ns
(``sweep_apb``), 533 ns (``config_load``), 563 ns (``slips``, ``lock_irq``,
``lock_rule``, ``one_sided``) and 2464 ns (``apb_map``). Each log of both
runs holds one assertion line and no ``BENCH PASS``.

What was not checked
--------------------

Only the write gate was planted. A stuck read gate was not run, although
the read check, the wrapper's second assertion, is built in the same way.
Each run stops at the first failed assertion, so these runs cannot say
whether the bench's own output check would also have caught the shut gate. The fault runs made the
design and bench checks only, and gate-level simulation and the logic,
timing and layout checks were part of none of the three runs.

Four-state run and the bank clock check
---------------------------------------

In run lp-checks-1 the four-state run of the revision (``scripts/fourstate.sh``
in Icarus, on the patched RTL) ended with ``FOURSTATE PASS`` but printed
32,712 assertion errors from the bank clock check. The check's toggles were
four-state variables, which start unknown in Icarus; a toggle that inverts an
unknown value stays unknown, so every comparison was unknown and every
immediate assertion failed. Verilator, which runs the bench, is two-state, so
the bench never saw it. ``scripts/fourstate.sh`` also judged only the outputs
and let the errors pass.

Commit ``f42013c`` changes both:

- The toggles, their copies and the arming bits are two-state (``bit``), so
  they start at zero in both simulators, and a cycle whose sampled enable is
  still unknown is not judged (``$isunknown(write_due) || ...``). In the
  two-state bench nothing changes.
- ``scripts/fourstate.sh`` fails on any ``ERROR:`` line of the design in the
  simulation log, even where every output matched.

The synthesized netlist of the patched RTL is byte-identical to the one that
runs lp-route-2 and lp-sign-1 used (``cmp`` of the two files), since synthesis
drops the check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - run (commit ``f42013c``)
     - RTL
     - result
   * - lp-4state-2
     - revision
     - ``FOURSTATE PASS``: 4,088 ``clk`` cycles, no assertion error
   * - lp-4state-o
     - write gate stuck open
     - ``FOURSTATE FAIL``: 13,304 assertion errors (outputs all matched)
   * - lp-4state-s
     - write gate stuck shut
     - ``FOURSTATE FAIL``: 3,044 assertion errors, and 13,714 unknown or
       unexpected output values
   * - rel-4state
     - release 1.0
     - ``FOURSTATE PASS``, as before

The open gate changes no output, so before this commit the four-state run
passed with it; now the assertion fails it. The bench fault runs were made
again on this commit's patch in the same way as above (runs lp-fault-o2
and lp-fault-s2): each gave ``SIGNOFF FAIL`` with bench ``0 of 12 items
passed``, every run stopping on one assertion at the same times as in
lp-fault-open and lp-fault-shut (2 ns in every run; 29 ns to 2,464 ns).

A cycle whose enable is unknown in a four-state run is not judged; how many
such cycles the run has was not counted.
