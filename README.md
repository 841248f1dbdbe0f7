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

The RTL is frozen at commit `d9bbb3a` (two detector lanes, latencies 7 and
20 cycles, die 190.08 x 95.04 um). The routed block of run route-2 gives
SIGNOFF PASS in modes `func` and `shift` at SS, TT and FF, and the project's
own checks pass on it. That run was built stage by stage in one build folder,
whose stages are redone on any change of their inputs' content; a single
`make signoff` from a clean checkout has not yet been run end to end, so the
block is not yet signed off by that rule. The table gives the targets against the measured
figures and the run that measured each.

| target | required | measured | run |
|---|---|---|---|
| throughput, valid samples per polarization per cycle | >= 3.999 | 3.9992 | bench `workload` |
| input to output latency | <= 10 cycles | 7 | bench `workload`, gate level too |
| loop latency | <= 22 cycles | 20 | bench `workload`, gate level too |
| setup slack, func, SS / TT / FF | >= 0 | +22.5 / +287.5 / +336.9 ps (TNS 0) | route-2 sign-off |
| hold slack, func, SS / TT / FF | >= 0 | +32.6 / +18.6 / +10.3 ps | route-2 sign-off |
| setup / hold slack, shift, SS / FF | >= 0 | +500.5 / +10.3 ps | route-2 sign-off |
| clock insertion at SS, skew | about 250 ps or less | 178 ps mean, 47.5 ps skew | route-2 sign-off |
| port registers about the mean clock arrival | within 30 ps | 21.0 ps port skew | route-2 sign-off |
| router violations, DRC, LVS | 0, clean, clean | 0, 0 (40 of 200 windows), pass | route-2 sign-off |
| antennas | 0 | no rules in the kit | route-2 sign-off |
| global-route overflow | 0 | 0 | route-2 |
| utilization at floorplan | 54% | 53.8% (56.1% placed) | route-2 |
| outline | 2:1 | 190.08 x 95.04 um die, 18,065 um2 | route-2 |
| cells | about 50,000 placed | 62,376 synthesized, 65,128 placed | route-2 sign-off |
| SLVT share | <= 32% | 1.04% | route-2, own check |
| broadcast fanout through buffers | <= 24 loads | 15 | route-2, own check |
| static IR drop, 3 mW per SRAM | <= 3% per rail | 1.20% (estimate, typical-only SRAM) | route-2 sign-off |
| power, workload | | 71.1 mW (estimate) | route-2 sign-off |
| coverage, lines and branches | >= 90% | 99.5%, 99.4% | route-2 sign-off |
| mutants caught | 85% and 70% | 100%, 100% | route-2 sign-off |
| reserved M7 groups open in the LEF | 10 groups | 10 routed across | `make views` |

The design is larger than planned: 62,376 cells at two detector lanes against
the estimate of about 50,000 (68,013 at four lanes), with nothing cut or
padded. Open items stand in `signoff/pending`. The run table and the records
of each run are in `runs/`.

## Known limitations

- With two detector lanes the estimator's noise depends on which lane sits on
  the symbol centre, so the lock threshold is a quarter turn and lock can rise
  and fall a few times during pull-in at +-200 ppm, each time with an
  interrupt event (*Loop design* in the specification).
- The testbench places configuration loads in mid-traffic with ideal clocks,
  where a load always takes the fourth `clk` edge after the request leaves.
  The fifth edge that the synchronizer can give in silicon is not simulated.
- The output clamp never acts, because the exact coefficients keep outputs
  within -120 to 117.
- Power and IR drop rest on the SRAM's typical-only view and the assumed 3 mW
  per macro. The DRC deck ran on 40 of the die's 200 windows.
- The RTL comparison proves all but 1,137 of 15,925 points; those rest on
  20,000 random cycles.
- The clock trunk's slew is 111 ps at the quadrant buffer inputs; no register
  clock pin is above 36.5 ps.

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
| `make final` | every stage to the routed database, its netlist and GDS |
| `make views` | GDS, LEF, Liberty for SS and FF, netlist, SPEF and SDC, and the LEF check of the reserved M7 groups |
| `make signoff` | everything from a clean checkout, the `signoff` command and the own checks on the final database |
| `make checks` | the project's own checks (four-state reset run, SLVT share, broadcast fanout, stage slack, clock tree, scan shift) |

`.ci/run` installs what the checks need and calls `make ci`. Stages are
redone when the content of their inputs changes. `THREADS` (default 8) pins
the thread count.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/` (reStructuredText).
