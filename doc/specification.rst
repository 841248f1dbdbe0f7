Cowslip-TR specification
========================

Cowslip-TR is the symbol timing recovery block of a dual-polarization QPSK
modem. It takes the deskewed sample stream at two samples per symbol, resamples
it with eight cubic Lagrange interpolators in Farrow form, measures the timing
phase of its own output with Lee's estimator, and closes the loop through a
moving average, a vectoring CORDIC, a proportional-integral filter and a 32-bit
NCO. The block is one flat hard macro, ``cowslip_tr``, on ASAP7, clocked at
1.0625 GHz at the slow corner (0.63 V, 100 C). The chip holds one instance.

The ports and registers are specified in the interface document (*Cowslip-TR
interface*). This document specifies the function to bit level, the pipeline
and its latencies, the loop design, the resets and crossings, and the
floorplan and clocking. The reference model (``model/cowslip_tr.py``) follows
it bit for bit.

Terms
-----

Block
   The four samples per dimension that the deskew stage presents in one
   ``clk`` cycle with ``in_valid`` high. Sample ``j`` of block ``m`` is at
   input position ``4m + j``. Blocks are numbered by valid cycles only.

Lane
   One of the four output positions of a cycle, ``l`` = 0 to 3. Lane ``l``
   of polarization X or Y is computed by its own interpolator, so there are
   eight interpolators, each complex (I and Q).

Valid cycle
   A cycle whose data stage holds a block. Cycles with ``in_valid`` low
   carry no block and are called gaps.

Delay
   The fractional position of a lane's output instant after its base
   position, kept in ``[0, 2)`` samples.

Data path
---------

Input
~~~~~

Each cycle the port registers (stage I0) take ``in_valid`` and the four 6-bit
two's-complement samples of each dimension. Sample ``j`` lies in bits
``6j+5:6j`` of ``in_xi``, ``in_xq``, ``in_yi`` and ``in_yq``. Sample 0 is
the earliest. While the core is in reset the block is ignored.

Stage I1 holds two blocks for each dimension: the current block (the block
that was in I0) and the previous valid block. Both load only when I0 holds a
block, so a gap of any length leaves the pair as it was.

Tap windows
~~~~~~~~~~~

When block ``m`` is current in I1, lane ``l`` with offset ``o`` (0 or 1) and
fractional phase ``mu`` produces the output instant at input position
``4m + l - 3 + o + mu``. Its four taps are the samples at positions
``4m + l - 4 + o + j`` for ``j`` = 0 to 3, named ``t0`` to ``t3``. Every tap
lies in the current or the previous block.

Interpolator arithmetic
~~~~~~~~~~~~~~~~~~~~~~~

Each interpolator evaluates the cubic Lagrange polynomial through its taps,
scaled by 6 so that every coefficient is an exact integer. Stage F1 registers
the coefficients together with ``mu`` (10 bits, unsigned, in units of
2^-10 sample) and the lane's mask bit.

=====  ==================================  =====================
name   value                               range (bits, signed)
=====  ==================================  =====================
k3     ``-t0 + 3 t1 - 3 t2 + t3``          -252 to 252 (9)
k2     ``3 t0 - 6 t1 + 3 t2``              -378 to 378 (10)
k1     ``-2 t0 - 3 t1 + 6 t2 - t3``        -378 to 378 (10)
k0     ``6 t1``                            -192 to 186 (9)
=====  ==================================  =====================

The Horner steps keep four fractional bits. Each step is one exact
multiply-add followed by a floor division (an arithmetic right shift), which is
the only quantization inside the chain.

=====  ==================================================  ===================
stage  value                                               range (bits, signed)
=====  ==================================================  ===================
F2     ``h1 = floor((k3 * mu + k2 * 2^10) / 2^6)``         -10077 to 10076 (15)
F3     ``h2 = floor((h1 * mu + k1 * 2^14) / 2^10)``        -16116 to 16114 (15)
F4     ``h3 = floor((h2 * mu + k0 * 2^14) / 2^10)``        -19173 to 19077 (16)
=====  ==================================================  ===================

``h3`` is 16 times ``6y``, where ``y`` is the interpolated value. The output
gain is 3, so stage R1 forms ``h3 / 32`` rounded to nearest with ties away from
zero and saturates it to 8 bits:

``r = sign(h3) * floor((|h3| + 16) / 32)``, clamped to -128 to 127.

A full-scale input of 32 gives 96, which leaves headroom for overshoot. A lane
whose mask bit is 0 carries 0 in both I and Q. Lane ``l`` leaves in bits
``8l+7:8l`` of ``out_xi``, ``out_xq``, ``out_yi`` and ``out_yq``, and its
mask bit in ``out_mask[l]``. In a cycle that carries no block the mask is 0 and
so is every sample.

The detector takes its own copy of the R1 values and mask, registered beside
the output port registers and not taken from them.

NCO and slips
-------------

Phase and frequency
~~~~~~~~~~~~~~~~~~~

The NCO phase ``D`` is a 32-bit unsigned number in units of 2^-31 sample, so it
spans delays of 0 to 2 samples. It is the delay of lane 0 of the next block
to be given its phase set. The frequency word ``f`` comes from the loop
filter: 24 bits, signed, in units of 2^-31 sample per sample (about 4.7e-4 ppm
per unit; +200 ppm is about +429,497).

Stage N1 holds ``D``, a pending wrap for the next lane 0, and the frequency
word ``fn`` latched from the loop filter together with ``fn3 = 3 fn``. Every
block takes its lanes' delays from the same ``fn``.

Advance
~~~~~~~

The phase pipeline (N1, N2, B1, B2) advances only in a cycle in which I1 holds
a valid block, in step with that block loading F1. The phase set in B2 is
therefore always the one for the block in I1, and each phase set meets exactly
one block. In a gap nothing in the phase pipeline changes.

At each advance, with ``c_l = D + l * fn`` for ``l`` = 1 to 4 (exact, at
least 35 bits signed):

* ``c_l`` is out of range when ``c_l >= 2^32`` (a forward wrap) or
  ``c_l < 0`` (a backward wrap). Because ``fn`` is the same for every lane,
  the values are monotonic, and at most one lane wraps in an advance.
* ``adj(c)`` is ``c - 2^31`` for a forward wrap, ``c + 2^31`` for a backward
  wrap, and ``c`` otherwise. A wrapped lane therefore re-enters at mid-range,
  about one sample, so a reversal needs a full sample of movement before the
  next wrap.
* Lane 0 has delay ``D`` and wraps when a wrap is pending. Lane ``l`` = 1 to 3
  has delay ``adj(c_l)`` and wraps when ``c_l`` is out of range and
  ``c_(l-1)`` is not (``c_0 = D``).
* The next phase is ``D = adj(c_4)``. When ``c_4`` is out of range and
  ``c_3`` is not, the wrap belongs to lane 0 of the next block and is held as
  pending, with its direction.
* ``fn`` and ``fn3`` take the loop filter's present word.

N2 registers each lane's set: offset ``o = delay[31]``, ``mu = delay[30:21]``
(truncated) and the mask bit, which is 0 for a lane that wraps. B1 copies the
sets once for each polarization and B2 once for each interpolator, with a
separate copy of the offset for each of the four taps of the I and of the Q
window, so that no offset register steers more than six 2:1 selections. F1 loads them with
its block.

After a core reset ``D`` is ``2^31``, nothing is pending, ``fn`` is 0, and the
sets in N2, B1 and B2 have mask 0, so the first three valid blocks after a
reset leave with mask 0. The fourth is the first whose taps all come from
blocks received after the reset.

What a wrap does
~~~~~~~~~~~~~~~~

A forward wrap (``f > 0``, the ADC clock fast) means that the wrapped lane's
instant duplicates the previous lane's, within ``2f``. The lane is dropped and
nothing is lost. A backward wrap (``f < 0``) means that the instant between
the previous lane and the wrapped lane cannot be produced. The wrapped lane is
blanked as well, so exactly one symbol (two consecutive instants) is lost and
the even and odd samples stay paired for the equalizer. At 200 ppm a wrap
occurs about once in 5,000 samples (1,250 blocks). At -200 ppm the output
carries 4 x (1 - 1/5000) = 3.9992 valid samples per polarization per block.

The drop and repeat counters count forward and backward wraps. Both are
16 bits, saturate, and clear only on a core reset. Each counter steps at the
``clk`` edge after the advance that registers the wrapped lane's set in N2.

Timing loop
-----------

Detector
~~~~~~~~

For each valid block the detector forms one complex tone from the output
samples ``z = (I, Q)`` of the lanes in its set ``S``:

* The sample parity ``P`` is a 1-bit state, cleared by a core reset. Lane
  ``l`` has parity ``P`` XOR (the number of valid lanes below ``l``, modulo
  2), and sign ``s_l = +1`` for parity 0 and ``-1`` for parity 1. After each
  valid block ``P`` is inverted once for each valid lane. Lanes with mask 0
  do not count.
* ``sq_l = I_l^2 + Q_l^2`` for each polarization.
* ``cr_l = I_l I_(l-1) + Q_l Q_(l-1)``, counted only when both lanes are
  valid. For lane 0 the earlier sample is lane 3 of the previous valid block,
  with its mask.
* ``tone_re = sum over X, Y and l in S of s_l sq_l`` and
  ``tone_im = sum over X, Y and l in S of s_l cr_l``. Each is 20 bits,
  signed, and exact, and lies within +-2^17 at two lanes and +-2^18 at three
  or four.

``S`` depends on ``DETECTOR_LANES``: lanes 0 to 3 for 4, lanes 0 and 1 for 2,
and for 3 lanes {0, 1, 2} and {1, 2, 3} on alternate valid blocks, starting
with {0, 1, 2} after a reset. Lee's terms are unbiased only when even and odd
samples count equally, so other sets are not offered. Stage D1 registers the
squares, cross products and signs, and D2 the two sums.

The tone's phase is half the timing error in turns of the symbol rate: an
instant that lies ``tau`` samples after the symbol centre gives a phase of
about ``tau / 2`` turn, and the loop settles with even-parity samples on the
symbol centres.

Moving average
~~~~~~~~~~~~~~

The averager keeps the sum of the last ``W`` tones, ``W`` being the window
(64 to 512 valid blocks). The history lies in four ``fakeregfile_128x64``
SRAMs, 512 words in all, one word per valid block. Bits 8:7 of the word
address select the bank and bits 6:0 the row. A word holds ``tone_re`` in
bits 19:0 and ``tone_im`` in bits 51:32, the other bits being 0.

For each valid tone, in stage A1:

* ``old`` is the word written ``W`` tones earlier when at least ``W`` words
  have been written since the last reset or change of ``W``, and 0 before
  that (the refill).
* ``sum = sum + tone - old`` for the real and the imaginary part. The sums are
  28 bits, signed, and exact (``|sum| < 2^26`` at two lanes and
  ``|sum| < 2^27`` at three or four).
* The tone is written at the write pointer, which then advances modulo 512.

A core reset and any configuration load that changes ``W`` clear both sums
and restart the refill. Because ``W >= 64``, a read never meets the write to
the same word. The SRAM contents are never read before they are written.

Normalization
~~~~~~~~~~~~~

Stage A2 folds the sum into the right half-plane and scales it to the CORDIC
width:

* When ``sum_re < 0``, ``x = -sum_re``, ``y = -sum_im`` and the half-turn
  flag ``q`` is 1. Otherwise ``x = sum_re``, ``y = sum_im`` and ``q`` is 0.
* ``u = x OR (y >= 0 ? y : NOT y)``, bitwise on 28 bits, and ``n`` is the
  number of significant bits of ``u`` (0 when ``u`` is 0).
* ``r = max(0, n - 17)``, ``x_n = x >> r`` and ``y_n = y >> r``
  (arithmetic, floor). ``x_n`` lies in 0 to 2^17 - 1 and ``y_n`` in -2^17 to
  2^17 - 1.
* The sum is empty when both parts are 0. A2 registers an empty flag with
  ``x_n`` and ``y_n``, and the flag travels with the phase to L2.

A sum carries no timing when it is empty, as it is for the three masked
blocks after a core reset and on all-zero input. An empty phase moves neither
``integ`` nor ``f``, reads 0 in PHASE and is outside the lock threshold.
Releases 1.0, 1.1 and 2.0 have no empty flag, and the CORDIC gives
``e = 18,183`` for an empty sum, which those loops integrate like any other
phase.

CORDIC
~~~~~~

Stages C1 to C9 perform 18 vectoring micro-rotations, two in each stage
(iterations ``2k - 2`` and ``2k - 1`` in stage ``Ck``), on 20-bit signed
``x`` and ``y`` and a 20-bit angle ``z`` in units of 2^-20 turn, starting from
``x_n``, ``y_n`` and 0. For iteration ``i``:

* when ``y >= 0``: ``x' = x + (y >> i)``, ``y' = y - (x >> i)``,
  ``z' = z + A_i``
* otherwise: ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``z' = z - A_i``

with arithmetic shifts and ``A_i = round(2^20 atan(2^-i) / 2 pi)``:

====  ======  ====  =====  ====  ====
i     A_i     i     A_i    i     A_i
====  ======  ====  =====  ====  ====
0     131072  6     2607   12    41
1     77376   7     1304   13    20
2     40884   8     652    14    10
3     20753   9     326    15    5
4     10417   10    163    16    3
5     5213    11    81     17    1
====  ======  ====  =====  ====  ====

C9 also forms the 16-bit phase ``e = floor((z + 8) / 16) + q * 2^15``, taken
modulo 2^16 as a two's-complement fraction of a turn (-32768 to 32767). This
wrap is the angle's own and the only modular sum in the design. No other adder
or accumulator wraps or drops bits.

Loop filter
~~~~~~~~~~~

The gains are ``Kp = kp_mantissa * 2^kp_shift`` and
``Ki = ki_mantissa * 2^ki_shift`` (8-bit mantissa, 4-bit shift). Stage L1
registers ``prop = e * Kp`` and ``step = e * Ki`` (39 bits, signed). For each
valid phase that is not empty, stage L2 computes, unless the loop is frozen:

* ``f = sat24(floor((integ - prop) / 2^16))``, with ``integ`` as it was
  before this update
* ``integ = sat40(integ - step)``

where ``satN`` clamps to the range of an N-bit signed number. The sign makes
the feedback negative: a late instant gives a positive phase, which lowers the
frequency word. While frozen, and for an empty phase, ``integ`` and ``f`` hold
and the NCO keeps running at the held word. A core reset clears both.

``integ`` is the ADC clock offset estimate in units of 2^-47 sample per
sample. Register FREQ_OFFSET returns its bits 39:8, so one unit there is
2^-39, and the offset in ppm is the read value times 1e6 / 2^39.

Lock detector
~~~~~~~~~~~~~

For each valid phase, frozen or not, stage L1 steps a running mean of the
phase magnitude and compares it with LOCK_THRESHOLD. A 27-bit sum ``S``
becomes ``S + m - floor(S / 2^11)``, where ``m`` is ``|e|`` for a phase that
is not empty and 32,768 (half a turn) for an empty one. The mean ``M`` is
``floor(S / 2^11)`` after that step, in units of 2^-16 turn, so it is a
first-order average with a time constant of 2,048 phases. The result is
registered with the gain products, and the phase is inside when it is not
empty and ``M`` is less than the threshold. A core reset sets ``S`` to 2^26,
a mean of half a turn. The counters step in L2. A counter of consecutive
phases inside the threshold
(the inside count, saturating at 255) and one of consecutive phases outside
it (the outside count, saturating at 15) each clear on the other kind. A third counter, the
extension count of 14 bits, steps on every inside phase that finds the inside
count at 255, stops at 12,287 and clears with the inside count, on an outside
phase or a core reset.

Lock is set by an inside phase that finds the inside count at 255 and the
extension count at 12,287, which is the 12,543rd consecutive phase inside
(255 + 12,288). It is cleared when the outside count reaches 15. A core reset
clears lock and the three counters. Each rise of lock is a lock-acquired
event and each fall outside a reset a lock-lost event. A change of
LOCK_THRESHOLD leaves the mean, the counters and lock as they are.

The mean, not each phase alone, is compared, because with two detector
lanes the phase of the moving sum has pattern-dependent self-noise. While
the loop tracks, it can swing past a quarter turn for 15 to more than 100
consecutive phases and come back without a slip. Such a swing lifts ``M``
by a few thousand at most, while a phase that turns during pull-in keeps
``M`` near a quarter turn. An empty phase enters as half a turn, so a loss of signal
raises the mean and lock returns only once the loop has pulled in again.

Releases 1.0 to 2.0 compare ``|e|`` of each phase with the threshold, whose
reset value there is a quarter turn. Releases 1.1 and 2.0 have a 12-bit
extension count and set lock on the 4,351st phase inside (255 + 4,096).
Release 1.0 has no extension count and sets lock when the inside count
reaches 255. The runs are compared in *Lock qualification*.

Loop design
~~~~~~~~~~~

The loop counts 20 cycles from an interpolator output to the phase that it
produces reaching the interpolators (see *Latencies*), plus the moving
average, whose group delay is ``W / 2`` valid blocks. Per valid block the
proportional path moves the delay by ``Kp * 2^-30`` of the timing error, and
the integral path changes the frequency by ``Ki * 2^-30``. With the loop
delay ``T = 20 + W/2``, the defaults put the proportional time constant
``2^30 / Kp`` at about 4.8 times ``T`` at the default window (1,331 blocks
against 276), and ``Ki = Kp^2 2^-30 / 4``, which damps the loop critically.
The figures below are measured by the reference model on a raised-cosine QPSK
signal.

.. include:: loop_design.rst

Lock qualification
~~~~~~~~~~~~~~~~~~

Release 1.0 sets lock after 255 consecutive phases inside the threshold. With
two detector lanes the phase passes slowly through zero between two slips
during pull-in, and it can stay inside for up to about one slip period, 1,250
blocks at +-200 ppm and longer at smaller offsets. Lock then rises, falls
again at the next slip and gives a lock-acquired and a lock-lost event to a
loop that has not settled. Release 1.1 lengthens the run that sets lock and
keeps everything else, the threshold's meaning included. A set threshold
below LOCK_THRESHOLD was not taken, because it changes what the field means
and a low one could never give lock.

The run must be longer than any inside run that a later fall undoes. Over
the loop study's eight signal timings and eight more, that run reached 1,240
phases at +-200 ppm and 3,879 at offsets between 60 and 150 ppm, where slips
come further apart. Releases 1.1 and 2.0 set lock on the 4,351st phase, 255
on the inside count and 4,096 on the extension count, which adds 4,096 blocks
to every lock time (first table below). That run was chosen on one symbol
table, and on others lock can still rise, fall and rise again during
pull-in.

Release 2.1 compares the mean of ``|e|`` over about 2,048 phases with the
threshold (*Lock detector*) and sets lock on the 12,543rd phase inside, 255
on the inside count and 12,288 on the extension count. The lock study of the
second table below runs its reference model at the default configuration
from a core reset over 60,000 blocks of raised-cosine QPSK of the loop
study's kind (roll-off 0.2, symbols at 14 LSB, two samples per symbol), on
ten symbol tables of 8,192 symbols, at all 32 start timings and 21 offsets
from -200 to +200 ppm (run lm-study-1). Every one of the 6,720 runs ends
in lock with one rise and no fall. Lock came within 18,151 blocks of the
reset at 0 ppm and within 29,494 blocks at any offset, the longest at
+175 ppm. The run of 12,543 was chosen
with the per-phase comparison, 1.51 times the longest inside run that a fall
undid there (8,327 phases). With the mean, the longest such run is 2,235
phases, and after the rise the mean stayed below 4,998 against the threshold
of 8,192.

The rule was also run on other signals, each over at least 60,000 blocks
from a core reset (*Lock on the mean phase magnitude* in the run records):
lm-random-1 on tables of seeds 31 to 1,030 at a random offset and timing,
lm-mt-1 on a second source at a random seed, offset and timing, lm-long-1
on the second source with tables that do not repeat within 4,000,000
blocks, lm-named-1 on six signals on which the per-phase comparison failed,
and lm-fast-1 at the fast-lock settings on the study's tables. The second
source draws its symbols from ``std::mt19937_64`` and shapes them with a
tabulated raised cosine of the same roll-off.

===========  =====  =====  =================  =================  ======================
run          lanes  runs   one rise, no fall  latest first lock  largest mean after lock
===========  =====  =====  =================  =================  ======================
lm-random-1  2      1,000  1,000              28,055             6,495
lm-mt-1      2      3,000  3,000              28,321             6,607
lm-mt-1      3      500    500                26,990             3,619
lm-mt-1      4      500    500                24,596             1,224
lm-long-1    2      16     16                 24,150             6,545
lm-long-1    4      8      8                  24,036             757
lm-named-1   2      6      6                  23,118             6,470
lm-fast-1    2      560    560                18,565             6,086
lm-fast-1    4      560    560                17,672             719
===========  =====  =====  =================  =================  ======================

At four lanes the fast-lock threshold is 4,096. On the 5,030 runs at the
default configuration, the per-phase comparison rose and fell, or never
rose, in 39.

These lock times are the longest seen, not bounds, and other signals of the
same kind can take longer.

Lock holds through a swing of the phase that the loop follows, and through
a cycle slip that the loop recovers from at once. In 2 of 1,000 random
pull-ins the loop slipped by one symbol long after lock rose, and lock held
(run lm-random-1). A disturbance that lasts longer ends lock. Lock fell 490
to 1,424 blocks after a jump of the signal timing by one sample and 631 to 4,427 blocks after random
samples replaced the signal (runs lm-jump-1 and lm-noise-1, 200 pull-ins
each, jump or noise 5,000 blocks after the rise), and within 547 blocks of
the first block of all-zero input (lm-loss-1). After each, lock rose again
within 20,636 blocks of the signal's return.

.. include:: lock_qualification.rst

.. include:: lock_study.rst

Latencies
---------

Input to output
~~~~~~~~~~~~~~~

=====  =================================================================
stage  work
=====  =================================================================
I0     input port registers
I1     current and previous block
F1     tap select by offset, coefficients ``k0`` to ``k3``, ``mu``, mask
F2     ``h1``
F3     ``h2``
F4     ``h3``
R1     rounding and saturation into the output port registers and the
       detector's copy
=====  =================================================================

A block presented at the input ports before clock edge ``n`` leaves at the
output ports after edge ``n + 6``: the input to output latency is 7 cycles,
counting the input port register as the first. It does not depend on gaps.

Loop
~~~~

=======  ==============================================================
stage    work
=======  ==============================================================
D1       squares, cross products and signs from the detector's copy of R1
D2       signed sums, one tone per valid block
A1       moving sum, history write
A2       fold and normalization
C1-C9    CORDIC, two micro-rotations per stage; C9 also rounds the phase
L1       gain products, lock comparison
L2       integrator and frequency word
N1       ``fn`` and ``D``
N2       lane delays, wraps, offsets, ``mu``, mask
B1, B2   broadcast copies into F1
=======  ==============================================================

Counted from the R1 register to the F1 register, the loop latency is 20
cycles without gaps: a block that leaves R1 after edge ``n`` changes the
frequency word at edge ``n + 15``, N1 latches it at edge ``n + 16``, and
lanes 1 to 3 of the block that is loaded into F1 at edge ``n + 20`` are the
first to use it (lane 0 follows one block later, through ``D``). In a gap
the phase pipeline waits for the next block, so gaps lengthen the loop by
their length. Every stage ends in a register. There are no multicycle paths.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``d9bbb3a``, with ``DETECTOR_LANES = 2``. The
frozen latencies are 7 cycles from input to output and 20 cycles around the
loop. The outline that 54% utilization gave at that netlist is frozen with it.

=======  =====================  ==========
outline  width x height (um)    area (um2)
=======  =====================  ==========
die      190.08 x 95.04         18,065
core     185.76 x 92.88         17,253
=======  =====================  ==========

From here on an RTL change needs a reason from a report, a review or a
failing test.

Size
----

The first estimate of the block was about 50,000 placed cells. The first
synthesis of the full RTL (commit ``2ca15b6``, the project's Yosys script)
gave the counts below for each allowed value of ``DETECTOR_LANES``.

==============  =========  ==================
DETECTOR_LANES  cells      logic area (um2)
==============  =========  ==================
2               61,987     7,741
3               67,987     8,411
4               68,013     8,408
==============  =========  ==================

``DETECTOR_LANES = 2`` is the allowed value nearest the estimate, so the
planned size is corrected to about 62,000 synthesized cells at two lanes.
The frozen RTL gives 62,376 cells after synthesis and 65,128 after
placement. Nothing is cut from the function to reach the estimate, and no
cell is added to reach a count.

The ceiling on the synthesized size is 100,000 cells. It is set at twice
the original estimate, because synthesis settings alone (adder mapping,
flattening, the ABC script) move the count of this design by up to half.
The estimate is a planning figure, not a bound.

Valid gaps
----------

Every stage bank carries a valid bit. A bank whose stage holds no block keeps
its contents (its clock is gated off), and its valid bit is 0. The averager's
pointers, sums and refill count, the sample parity, the lane-set alternation,
the loop filter, the lock detector and the NCO change only for valid blocks,
so a gap of any length leaves the loop state as it was.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

``clk`` (941.176 ps) clocks the data path, the loop and the four SRAMs.
``pclk`` (10 ns) clocks the APB register file and is asynchronous to ``clk``.
In scan shift mode both run at 10 ns.

Every pin of both clock trees (buffers, clock gates, register and SRAM clock
pins) must switch within 80 ps, from 10 to 90%, at every corner and in both
modes. A slow clock edge turns supply noise at a receiving cell into arrival
error. At the slow corner a supply excursion the size of the 3% IR-drop
limit (19 mV of 0.63 V) moves a threshold crossing by 19/504 of the
transition time, which is 3.0 ps at 80 ps. The seven clock pins from the
root to a register then add up to 21 ps, inside the 28 ps of setup
uncertainty. 80 ps is 8.5% of the ``clk`` period and the largest point of
the cells' Liberty tables (5 to 320 ps, doubling) below a tenth of it, so
no clock arc is interpolated across the 80 to 160 ps interval. Both mode
constraints set the limit with ``set_max_transition -clock_path``.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain, each through
its own two-flop reset synchronizer with asynchronous assertion and
synchronous release. All other registers have a synchronous reset or none.
Data path registers have none, since a lane with mask 0 carries zeros.
``test_mode`` bypasses both synchronizers, so that the resets come straight
from the pins during scan test.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_n``
     - 2 ``clk`` cycles
     - Clears the loop (NCO, loop filter, averager, parity, lock, slip
       counters) and loads the default configuration. Samples are ignored and
       the mask is 0 while it lasts. Core-ready stays low for 32 ``clk``
       cycles after the release, which the APB domain always sees. An APB
       access that needs the core and has not been acknowledged two ``pclk``
       edges before core-ready falls ends with ``apb_pslverr``. When core-ready
       rises, the APB domain sends its whole configuration again. IRQ_STATUS
       is not changed, and no event is reported. ``sts_lock`` falls.
   * - ``presetn``
     - 2 ``pclk`` cycles
     - Loads the register defaults, clears IRQ_STATUS and IRQ_ENABLE, and
       drops APB-ready. The core keeps running with the configuration it has.
       Once out of reset the APB domain sends the defaults once, and the core
       loads them.

From the first ``pclk`` edge after ``presetn`` falls, ``apb_pready`` is 0
and no transfer is accepted until the domain leaves reset. A
transfer is lost unless it completes before ``presetn`` falls. A transfer whose
setup phase falls in the first cycles after the release completes normally,
with wait states until the synchronizer has released the domain. The exact
edges are in *Cowslip-TR interface*, *Resets against transfers*.

Crossings
~~~~~~~~~

Each side sends a ready level and toggles. A toggle passes three flip-flops
and a ready level two, so at the receiver the level always changes no later
than a toggle sent after it.

* APB-ready is set in the cycle after the APB domain leaves reset. Core-ready
  is set 32 ``clk`` cycles after the core domain leaves reset.
* A receiver's edge flop loads its synchronized toggle in every cycle, and
  an edge is taken only while the sender's synchronized ready level is 1 and
  the receiver's own ready level is 1. The core therefore drops a request
  that arrives in its 32-cycle settling time, and the APB domain ends that
  access with ``apb_pslverr``. While either level is 0 the edge flop
  reloads, so a sender's reset creates no event and releasing either
  reset makes no false edge.
* Requests from the APB domain (configuration loads and status reads) carry
  held data and a request toggle. The core answers each with an acknowledge
  toggle, after capturing the status word into held data for a read. One
  request is outstanding at a time.
* ``sts_lock`` is the core's lock level through a two-flop synchronizer and
  a port register. The lock-acquired and lock-lost events each cross as a
  toggle and set a sticky bit in IRQ_STATUS. A set wins over a write-one-to-
  clear in the same cycle.

The held data are stable for at least two receiver cycles before the toggle
that qualifies them is taken.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan covers every register except the two reset synchronizers, in eight
chains: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. The chains are
stitched by location after placement and shifted at 10 ns with ``scan_en``
and ``test_mode`` at 1. The ASAP7 scan flip-flop has an inverted output, so
each chain inverts between neighbours.

Clock gates (the ASAP7 integrated clock gate behind ``tr_clock_gate``) sit on
each pipeline stage bank, enabled by the stage's valid bit, on the loop filter
and the NCO frequency register, enabled by a valid update that is not frozen,
on the APB register file, enabled by a write or a commit, and on the core's
configuration and status registers, enabled by a load. Every gate whose registers
have a reset is enabled during that reset. ``scan_en`` opens every gate.

SRAMs
~~~~~

``tr_history_ram`` wraps one ``fakeregfile_128x64``: write and read ports on
``clk``, registered read data on the macro's output, write mask all ones. Its
simulation model is the project's own two-port model, which matches the
Liberty pins and overwrites the word on a write. The platform gives only
typical timing for the macro (218 ps clock to output, 50 ps setup and hold),
so it is timed with a 10% derate, its read data is registered at once, and its
clock pins are reached about 50 ps ahead of the registers to cover their
input hold.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

A third of the M7 tracks, in evenly spaced vertical groups, is reserved for
the ADC buses that cross the block. Inside the block's layout the groups are
routing blockages, so no wire of the block uses them. In the block's LEF the
groups must stay open: the LEF obstructs every other part of M7 and no part of
a reserved group. An obstruction there would close the tracks to the chip
router, and the buses would have no way across, since M8 and M9 carry power.
``make views`` checks the written LEF by routing one wire through each group.

.. include:: floorplan.rst

Testbench
---------

The testbench (``tb/cowslip_tr_tb.sv``) plays cases that
``model/make_cases.py`` generates from the reference model. Sign-off passes
the ``clk`` period of the design file as ``+period_ns``, and the testbench
rounds the half period to its 1 ps time precision, so 941.176 ps runs at
942 ps and 833.333 ps at 834 ps. ``pclk`` runs at 10 ns.

The reset trials of ``reset_sweep`` start each reset at a swept position
against the edges of both clocks, so their outcomes and APB wait states
depend on the ``clk`` period. The generator takes the period from
``design.json`` in the folder where it runs and rounds it in the same way.
The testbench fails a trial whose measured ``clk`` period differs from the
rounded value, so a set of cases passes only at the period of the design file
that it was generated from. A design file at another period gets cases of its
own, generated in a copy of the sources whose design file carries that
period (``make grade-source`` for 833.333 ps).
