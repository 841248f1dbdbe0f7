Stage slack and broadcast fanout
================================

This record gives the worst slack of every pipeline stage and the fanout of
every broadcast register group of run ``clean-2`` (commit ``7955c85``), read
from its final database. Both tables are written by ``make signoff``, which
runs the two checks on the final database with the views' extracted
parasitics. They can be made again on that build with::

  make check-stage-slack check-fanout CHECK_ODB=build/cowslip_tr/final/cowslip_tr.odb \
    CHECK_SPEF=build/cowslip_tr/views/cowslip_tr_ss.spef

Worst slack per stage
---------------------

Setup and hold at SS in mode ``func`` with propagated clocks. The stage names
are those of *Latencies* in the specification. The worst setup path is in L2
(``u_loop_filter.step[0]`` to ``u_loop_filter.integrator[17]``, +33.0 ps).
Hold binds at FF, where sign-off's worst path is the input port transfer from
I0 to I1 (``u_input.port_xi[5]`` to ``u_input.current_xi[5]``, +7.9 ps).

::

  stage   endpoints   setup (ps)    hold (ps)
  I0            194        334.5         38.5
  I1            387        516.0         35.1
  F1           1722         54.2         36.4
  F2           1594         60.9         34.4
  F3           1274         35.1         33.1
  F4            538         41.7         38.3
  R1            530        177.1         36.8
  D1            391         36.6         36.3
  D2             83         40.1         37.8
  A1            503        104.3         37.8
  A2             77         86.7         40.5
  C1             90         36.5         41.3
  C2            117         35.5         41.9
  C3            123         41.1         40.3
  C4            123         37.0         42.4
  C5            123         47.5         41.0
  C6            123         46.1         36.2
  C7            123         48.1         39.6
  C8             91         40.5         42.2
  C9             35        125.1         42.9
  L1            193         34.6         39.9
  L2            192         33.0         37.7
  N1            161         53.4         39.9
  N2             97         56.8         34.5
  B1            194        194.6         38.2
  B2            306        107.0         42.0
  slips          68         45.2         37.3
  CDC           224        150.5         38.4
  APB           312        793.4         37.0
  resets          8        816.4         37.9
  ports         176        226.3         94.5

Broadcast fanout
----------------

Loads of each register of the groups that copy the loop's results to the
lanes, counted through buffers and inverters. The limit is 24 loads.

::

  registers         count   most loads
  n2_offset             4            3
  n2_mu                40            3
  n2_mask               4            2
  b1_offset             8            9
  b1_mu                80            2
  b1_mask               8            2
  b2_offset_i          32           13
  b2_offset_q          32           13
  b2_mu                80            8
  b2_mask               8            2
  f1_code             256           15
  f1_mask               8            2

All 560 broadcast registers are within the limit, and the worst, a bit of
``f1_code`` in lane 0 of the Y interpolators, drives 15 loads.
