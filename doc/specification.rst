Marrakech-JC specification
==========================

Marrakech-JC corrects sampling-clock jitter on four receive subcarriers of a
coherent DSP. A pilot tone beside the subcarriers sees the same sampling-clock
jitter as the data. The top level measures the pilot's phase, turns the jitter
estimate into one phase word for each subcarrier and a common timing offset,
and drives them to four identical subcarrier partitions. Each partition
de-rotates its subcarrier by the interpolated phase, corrects the residual
timing error with a Farrow interpolator and packs the result into 128-bit words
for the equalizer at 500 MHz.

The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). It
carries 16 complex samples per core cycle in and out: four subcarriers, two
polarizations and two samples each. The targets are those of the requirements,
Targets. The ports, the register map and the cycle-level behaviour at both
levels are specified in the interface document.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level, hardened last
     - ``jc_top``
   * - Partition, hardened once and placed four times
     - ``jc_subcarrier`` (instances ``u_sc0`` to ``u_sc3``, north to south)
   * - SRAM wrapper and instances
     - ``jc_sram_128x64``, ``u_sram0`` to ``u_sram3``, each holding the
       ``fakeregfile_128x64`` macro ``u_macro``
   * - Clocks
     - ``clk_core``, ``clk_d4``, ``clk_d2``, ``clk_ring``
   * - Modes
     - ``func``, ``shift``
   * - Sizing parameter
     - ``FARROW_ORDER`` of the partition (1 to 3, set to 1)

SRAMs, clock gates, synchronizers and test clock multiplexers are used only
through the wrappers ``jc_sram_128x64``, ``jc_clock_gate``, ``jc_sync``,
``jc_reset_sync`` and ``jc_clock_mux``. Every register bank of eight or more
bits with a common enable is clocked through ``jc_clock_gate``, whose test
enable is ``scan_en``.

Data flow
---------

Subcarrier samples enter on the west edge, wait in an SRAM delay line at the
top, are corrected in the partitions and leave on the east edge. The pilot
takes a parallel path through the estimator at the top, and the estimate meets
the delayed samples at the rotator input of each partition.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Unit
     - Level
     - Clock
     - Function
   * - Sample input
     - top
     - clk_core
     - Registers ``sample_data`` and ``sample_valid`` at the west edge.
   * - Delay line
     - top
     - clk_core
     - One two-port SRAM per subcarrier, written every cycle at a free-running
       pointer and read at the pointer minus the subcarrier's offset. A
       128-entry flop line beside the SRAMs carries the sample valid.
   * - Pilot decimator
     - top
     - clk_core
     - Sums four pilot samples in every ``clk_d4`` period.
   * - CORDIC
     - top
     - clk_d4
     - Three-stage vectoring CORDIC with a 16-bit phase output.
   * - Unwrap
     - top
     - clk_d4
     - Compares the phase with the loop's prediction.
   * - Loop filter
     - top
     - clk_d4
     - Second-order loop that tracks the pilot's frequency. Its error is the
       jitter estimate.
   * - Scaler
     - top
     - clk_d4
     - Scales the estimate by each subcarrier's ratio and by the timing scale.
   * - Estimate hand-off
     - top
     - clk_core
     - Registers the four phase words and the timing offset in the core domain
       and marks each new set with a strobe.
   * - Ring node and configuration
     - top
     - clk_ring, clk_core
     - Holds the configuration registers and moves them into the core domain on
       an apply. Returns status.
   * - Dividers
     - top, partition
     - clk_core
     - Divide-by-4 at the top, divide-by-2 in each partition, phased only by
       ``div_sync``.
   * - Phase interpolator
     - partition
     - clk_core
     - Interpolates linearly between successive phase words across the eight
       samples of a ``clk_d4`` period.
   * - Rotator
     - partition
     - clk_core
     - Four rotators (two polarizations, two samples) with a sine and cosine
       table.
   * - Farrow interpolator
     - partition
     - clk_core
     - Corrects the residual timing offset on each real stream.
   * - Gearbox
     - partition
     - clk_core
     - Packs valid 64-bit halves in order into 128-bit words, one word every
       two core cycles, with one word of buffer.
   * - Lane registers
     - top
     - clk_d2
     - Register each partition's word at the east edge on that partition's
       ``clk_d2`` and drive the lane ports.

Number formats
--------------

All arithmetic is two's complement. A right shift of a signed value is
arithmetic and rounds toward minus infinity. ``wrap16(x)`` is x modulo 2^16
read as a signed value, ``sat8`` clamps to [-128, 127], and a phase of one turn
is 2^16.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Hand-off
     - Signal
     - Width
     - Format
   * - Pin to sample input
     - ``sample_data``
     - 256
     - Subcarrier k in bits [64k+63:64k]. Each 64-bit subcarrier word holds
       sample s (0 earlier, 1 later) of polarization p (0 is X, 1 is Y) at base
       32s + 16p, I in [base+7:base] and Q in [base+15:base+8], signed 8-bit.
   * - Pin to decimator
     - ``pilot_data``
     - 16
     - I in [7:0], Q in [15:8], signed 8-bit
   * - Decimator to CORDIC
     - group sum
     - 2 x 10
     - Signed I and Q sums of four samples
   * - CORDIC datapath
     - x, y, z
     - 16 each
     - x and y signed (sum shifted left by 4), z a phase that wraps
   * - CORDIC to unwrap
     - phase
     - 16
     - One turn is 2^16
   * - CORDIC stage 2 to the level compare
     - level
     - 8
     - Unsigned, ``stage_2_x[14:7]``, about 4.858 units of the sum's magnitude
   * - Loop state
     - prediction, frequency
     - 24 each
     - 2^-24 turn (prediction) and 2^-24 turn per ``clk_d4`` period
       (frequency), both wrapping
   * - Loop filter to scaler
     - estimate
     - 16
     - Signed, 2^-16 turn
   * - Ring to scaler
     - ratio, timing scale
     - 16 each
     - Signed Q3.12
   * - Scaler to partition
     - ``est_phase``
     - 16
     - 2^-16 turn, wrapping
   * - Scaler to partition
     - ``est_timing``
     - 12
     - Signed, clamped to [-1024, 1023], in 2^-11 of a sample (Q0.11)
   * - Delay line to partition
     - ``sample_data``
     - 64
     - As at the pin
   * - Sine and cosine table
     - C, S
     - 10 each
     - Signed, 256 is 1.0
   * - Rotator to Farrow interpolator
     - rotated half
     - 64
     - Sample layout as at the pin, ``sat8`` per component
   * - Gearbox to lane
     - lane word
     - 128
     - Earlier half in [63:0], later half in [127:64]

The CORDIC input cannot overflow. A group sum is at most 512 in magnitude, so
the shifted vector is at most 8,192 x 1.414 = 11,585 in magnitude and grows by
the CORDIC gain of 1.647 to 19,079, below 2^15.

Top sample path
---------------

The write pointer ``wp`` is 7 bits wide, is reset to 0 and advances by one each
core cycle. The SRAMs are written at ``wp`` in each cycle outside reset with
all mask bits set. Subcarrier k is read at ``wp - off_k`` modulo 128 in the
same cycles, where ``off_k`` is the active offset. Offsets are clamped to
[2, 127] when they are loaded, which keeps the read address off the write
address. The SRAM returns data in the cycle after its address, and a read
register at the top drives the partition. The valid line is written at ``wp``
in the same cycle as the SRAMs, read at the same address as SRAM k and delayed
by two registers so that it stays beside the data. The sample valid into the
partition is that bit, qualified by the configuration being valid and enabled.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step (sample registered at the pin at edge w)
     - Edge
   * - Input register ``sample_data_q``
     - w
   * - SRAM write at ``wp``
     - w + 1
   * - SRAM read at ``wp - off``
     - w + off + 1
   * - Read register ``rd_q``, partition port
     - w + off + 2
   * - Partition input register (P1)
     - w + off + 3

The top's sample stages therefore add three core cycles to the offset.

Estimator
---------

A core cycle in which the top divider's phase ``ph4`` equals k is called phase
k. Period P consists of the cycles (P,0) to (P,3), edge (P,k) is the edge that
begins cycle (P,k), and edge (P,0) is a ``clk_d4`` rising edge. Group P is the
set of pilot samples registered at edges (P,0) to (P,3).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Register
     - Clock
     - Loads group P at edge
   * - Pilot input register
     - clk_core
     - (P,0) to (P,3)
   * - Accumulator, holds the group sum in cycle (P+1,0)
     - clk_core
     - (P,1) to (P+1,0)
   * - Decimator output ``dec_q``, ``dec_v``
     - clk_core
     - (P+1,1), only at an edge that ends a phase-0 cycle, never at one that
       a sync forces
   * - Decimated sample ``D0``
     - clk_d4
     - (P+2,0)
   * - CORDIC stages 1, 2 and 3
     - clk_d4
     - (P+3,0), (P+4,0), (P+5,0)
   * - Unwrap
     - clk_d4
     - (P+6,0)
   * - Loop filter and estimate
     - clk_d4
     - (P+7,0)
   * - Scaler
     - clk_d4
     - (P+8,0)
   * - Hand-off, partition port
     - clk_core
     - (P+8,1)

Every ``clk_core`` register that ``clk_d4`` logic reads, and every ``clk_core``
register that reads a ``clk_d4`` register, loads only at edges where ``ph4``
becomes 1, never at a ``clk_d4`` edge. Each crossing is therefore timed as a
single-cycle path between the generated clocks, and no multicycle exception is
declared. The core reset can act at a ``clk_d4`` edge, where the ``clk_d4``
logic is in reset as well. What the ``clk_d4`` registers without a reset take
there is free.

Decimator
~~~~~~~~~

In a phase-0 cycle the accumulator loads the pilot sample and its valid. In the
other phases it adds the sample and ANDs the valid. At an edge where the
divider phase moves, the valid is cleared as well. A decimated sample is
therefore valid only if all four samples of its group were valid and no phase
move fell inside the group.

CORDIC
~~~~~~

The input vector is x0 = I sum << 4 and y0 = Q sum << 4. Stage 1 first rotates
the vector into the right half-plane: if x0 < 0 then x = -x0, y = -y0 and
z = 0x8000, else x = x0, y = y0 and z = 0. Stage 1 then performs iterations 0
to 4, stage 2 iterations 5 to 8 and stage 3 iterations 9 to 13. Iteration i
is, with all values 16 bits wide and z wrapping:

* if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i]
* else: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i]

A[i] = round(atan(2^-i) / 2 pi x 65536), which is 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3 and 1 for i = 0 to 13. The output phase p is the
final z. The valid travels with the data and is qualified in stage 3 by the
pilot level.

Pilot level qualifier
~~~~~~~~~~~~~~~~~~~~~

The phase of a faded pilot is mostly noise, and a loop that follows it puts
that noise into every phase word. A group whose magnitude is below the
programmable minimum ``pilot_min`` (LOP_LIMIT[15:8]) is therefore treated as
an invalid group. The loop coasts at its held frequency, ``lop_count``
advances, and loss of pilot is declared exactly as for a pilot gap.

The level of a group is ``stage_2_x[14:7]``, the top bits of the stage-2 x
register, which holds x after iterations 0 to 8 and is never negative after the
half-plane move. The final x is not used, because stage 3 does not keep it.
The level is compared with the active ``pilot_min`` as an unsigned 8-bit
number at the ``clk_d4`` edge that registers the phase:

* low = stage-2 valid and (level < ``pilot_min``)
* stage-3 valid = stage-2 valid and not low
* ``low_group`` = low, a ``clk_d4`` register reset with the CORDIC's valids

``low_group`` is 1 for exactly the period in which the stage-3 valid is 0
because of the level. No stage is added, so the latency is unchanged. With
``pilot_min`` 0 no group is ever low, and the estimator behaves as in release
1.2 bit for bit. The CORDIC reads ``pilot_min`` from the active set itself,
not from the estimator's ``clk_d4`` copy, so a new value is first compared at
the first ``clk_d4`` edge after the load edge, one period ahead of the other
loop settings.

The stage-2 x is close to 16 K8 \|s\|, where \|s\| is the magnitude of the
group sum fed to the CORDIC and K8 = 1.64676 is the gain of iterations 0 to 8,
the product of sqrt(1 + 2^-2i) for i = 0 to 8. One level unit is therefore
128 / (16 K8) = 4.858 units of \|s\|. For a tone of amplitude a pilot LSBs that
advances f turn per core cycle, \|s\| = a \|sin(4 pi f) / sin(pi f)\|, which is
4a for a slow tone, 3.98a at 0.05 turn per ``clk_d4`` period and 3.47a at 0.3
turn. One level unit is then about 1.22 pilot LSBs of amplitude, and a pilot of
amplitude 100 at 0.05 turn per period is at level 82. The largest stage-2 x is
19,078, which is level 149, so a ``pilot_min`` above 149 makes every group
low.

The error against the true magnitude was computed with the model's bit-exact
CORDIC over all 2^20 pairs of 10-bit sums (model test
``test_level_against_magnitude_over_every_sum``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Smallest error
     - Largest error
   * - stage-2 x minus 16 K8 \|s\|, in x LSBs
     - -4.17
     - +5.17
   * - level minus \|s\| / 4.858, in level units
     - -1.025
     - +0.031

A group is therefore never low when \|s\| > 4.858 (``pilot_min`` + 0.025), and
always low when \|s\| < 4.858 (``pilot_min`` - 0.031). The threshold is sharp
to about 0.15 units of \|s\| on either side of 4.858 ``pilot_min``.

The sticky flag ``pilot_low`` stands in the configuration unit beside the
status word and is reset by the core reset. At every edge at which ``ph4``
becomes 1, or is forced to 1 by a sync, it is set if ``low_group`` is 1, and
otherwise cleared if the load of an apply lands at that edge. A low group at the
load's own edge keeps the flag set, so that no low group goes unreported. Note
that an apply which lowers ``pilot_min`` below the pilot's level lands while
the last group compared with the old value is still in ``low_group``, so its
own load leaves the flag set and the next apply clears it. ``pilot_low`` is the
top bit of the 12-bit status word and reads as STATUS[4].

The following figures show what the qualifier does in a fade. They were made
with the model by ``python3 tests/fade_figures.py`` (defaults). The pilot
advances 0.05 turn per ``clk_d4`` period at amplitude 100 with a sinusoidal
jitter of 0.02 turn peak over 240 core cycles, Gaussian noise of 2 LSBs rms is
added to I and Q, and the loop runs at kp 2, ki 6 and ``lop_limit`` 8. At core
cycle 2000 the amplitude drops to 6 (level 4 to 5 without noise) for 24 core
cycles (6 periods) or 800 core cycles (200 periods), and then returns to 100 at
once. The error is the phase word at ratio 1.0, in 2^-16 turn, minus that of
the same run without the fade, with the same noise and jitter. It is taken over
the periods whose groups fall in the fade, and over the 100 periods after it.
The settling time counts the periods until the error stays below 100 (0.55
degree). The prediction offset is the loop's prediction minus that of the run
without the fade, in the first period after the fade.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 12 12 12 14 18

   * - Fade
     - ``pilot_min``
     - Loss of pilot
     - Error in the fade, rms
     - Error in the fade, peak
     - Error after, peak
     - Settling, periods
     - Prediction offset
   * - 6 periods
     - 0
     - no
     - 2,960
     - 5,958
     - 583
     - 3
     - -135
   * - 6 periods
     - 40
     - no
     - 595
     - 834
     - 872
     - 8
     - +749
   * - 200 periods
     - 0
     - no
     - 2,039
     - 5,958
     - 1,028
     - 8
     - -404
   * - 200 periods
     - 40
     - yes
     - 445
     - 900
     - 554
     - 27
     - +311

With ``pilot_min`` 0 the loop tracks the noise of the faded groups, and the
phase words carry an error of 2,000 to 3,000 rms with peaks of 5,958 (0.09
turn). That is four to five times the jitter estimate of the run without the
fade, 445 to 595 rms over the same periods. With ``pilot_min`` 40 (about 49
pilot LSBs of amplitude) every faded group is low, and the phase words are 0
during the fade. The error is then the correction that is missing, which is
never larger than the jitter estimate itself. The short fade is coasted at the
held frequency, the prediction is 749 off when the pilot returns, and the error
settles in 8 periods. The long fade raises loss of pilot after 8 low groups,
and the loop seeds again and settles 27 periods after the pilot returns. The
qualifier costs a slower recovery and keeps the noise out of the phase words.

The testbench run ``pilot_fade`` sets ``pilot_min`` 48 with the pilot at level
82 and fades the pilot to amplitude 20 (level 16) twice. The first fade lasts
12 core cycles, and the loop coasts through it. The second ramps down over 200
core cycles, stays low for 400 and ramps up over 200, and raises loss of pilot.
STATUS reads show ``pilot_low`` after each fade and its clear by an apply. An
apply during the second fade lowers ``pilot_min`` to 40 and lands on a low
group, so the flag stays set through the reacquisition, until an apply with the
CONTROL restart bit clears it and restarts the loop. A ring reset at the end
returns LOP_LIMIT to its reset value, while the active ``pilot_min`` stays 40.
The run's own check asserts each of these steps on the model before its vectors
are written.

Unwrap against the prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Unwrap forms e = wrap16(p - pred[23:8]), where ``pred`` is the loop's
prediction of the phase now in unwrap, and registers e, p and the valid. The
prediction advances by the loop frequency in each period, valid or not. After a
pilot gap the unwrap reference is therefore where the pilot is expected to be.
The error stays within half a turn as long as the pilot's phase stays within
half a turn of the prediction, whatever its frequency.

Loop filter
~~~~~~~~~~~

The state is ``pred`` and ``freq`` (24 bits each, wrapping), a mode (SEED, SKIP
or RUN), ``acq_count`` (0 to 16), ``lop_count`` (8 bits, saturating at 255) and
the loss-of-pilot flag ``lop``. The extended error is
ext = sign_extend(e) << 8, 24 bits wide. At each ``clk_d4`` edge the first
matching rule applies:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Condition
     - Action
   * - Restart (``clk_d4`` reset or a restart request)
     - mode = SEED, freq = preset, pred = 0, acq_count = 0, lop_count = 0,
       lop = 0
   * - SEED, sample valid
     - pred = {p, 8'h00} + (freq << 1), lop = 0, mode = SKIP
   * - SEED, sample invalid
     - pred = pred + freq
   * - SKIP
     - pred = pred + freq, mode = RUN
   * - RUN, sample valid
     - freq = freq + (ext >>> ki), pred = pred + freq + (ext >>> kp),
       lop_count = 0, acq_count = min(acq_count + 1, 16)
   * - RUN, sample invalid
     - pred = pred + freq (coast at the held frequency), lop_count = lop_count
       + 1, and if lop_count + 1 >= lop_limit then lop = 1 and mode = SEED

Every right-hand side is the value before the edge. The seed adds two frequency
steps because the seeded sample is two periods old by the time the prediction
is used. The sample that is in unwrap at the seed edge was compared with a
stale prediction, and SKIP passes it by. The estimate register loads e when the
mode is RUN, the sample is valid and ``acq_count`` was already 16 before the
edge, and loads 0 otherwise. A restart at the same edge does not change this.
The phase words are therefore 0, and the samples pass unrotated, while the loop
acquires, during a pilot gap and after loss of pilot.

Status ``acquiring`` is (mode is not RUN) or (``acq_count`` < 16).

A restart request comes from every load of the active set whose held CONTROL
restart is set, by an apply or a reload, from the load that ends the core's
reload request whatever CONTROL restart is, and from each phase move of the top
divider. The request is set at an edge at which ``ph4`` becomes 1, or is forced
to 1 by a sync, and held until the next such edge. The ``clk_d4`` edge between
them samples it into the estimator's settings copy, and the loop filter
restarts at the second ``clk_d4`` edge after the edge that set it.
``restart_count`` counts the edges at which a phase move, or a load whose held
CONTROL restart is set, sets the request. A restart that the end of a reload
request alone raises is not counted.

The loop filter and the scaler read ratios, timing scale, gains, preset
frequency, loss-of-pilot limit and the restart request from the settings copy,
a bank of ``clk_d4`` registers without a reset that loads from the active
configuration at every ``clk_d4`` edge. The multipliers and shifters behind the
settings are then timed in a ``clk_d4`` period, and every path from the core
domain into the estimator is a register-to-register transfer in one core
cycle, so no multicycle exception is needed. The cost is one ``clk_d4`` period
of latency on a new setting and on a restart. ``pilot_min`` is the exception.
The CORDIC compares it from the active set, so that path holds the 8-bit
compare and is timed in one core cycle. ``restart_count`` is 8 bits wide and
wraps.

The ``clk_d4`` reset restarts the loop at every ``clk_d4`` edge while that
domain is in reset, with the settings copy of the active set of that time.
These restarts are not counted. After a core reset the load that ends the
reload request, whether by the reload or by an apply whose load serves as the
reload, raises a restart request whatever the held CONTROL restart is. The
settings copy takes it even while the ``clk_d4`` domain is still in reset,
because it has no reset. The loop then restarts with the reloaded PRESET_FREQ
at the second ``clk_d4`` edge after the load edge and acquires as it does after
an apply. That restart is counted only if the held CONTROL restart is set.

Scaler and hand-off
~~~~~~~~~~~~~~~~~~~

For subcarrier k the scaler computes phase_k = ((est x ratio_k) >>> 12) modulo
2^16 and the common timing offset timing = clamp((est x timing_scale) >>> 12,
-1024, 1023). The ratio is the subcarrier's center frequency over the pilot's,
and the timing scale converts pilot phase into a fraction of a sample in 2^-11
units. The hand-off registers load at the edge that ends each phase-0 cycle,
and ``est_strobe`` is high in the cycle that this edge begins, (P+8,1), in
every period outside reset, whether the estimate is valid or not.

Latency
-------

The latency is counted from the edge at which the first pilot sample of a group
is registered at the pin to the edge from which the group's phase word drives
the partition port, edges (P,0) to (P+8,1) in the estimator table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Core cycles
     - clk_d4 periods
   * - Accumulation of the group and the crossing into clk_d4
     - 8
     - 2
   * - CORDIC
     - 12
     - 3
   * - Unwrap
     - 4
     - 1
   * - Loop filter
     - 4
     - 1
   * - Scaler
     - 4
     - 1
   * - Hand-off into clk_core
     - 1
     - 0.25
   * - Total
     - 33
     - 8.25

The specification's limit is 9 ``clk_d4`` periods (36 core cycles), which
leaves 3 core cycles. Counted from the last sample of the group, the latency is
30 core cycles.

Partition pipeline
------------------

Every stage is one ``clk_core`` register. The partition's input registers (P1)
load the sample half, its valid, the estimate strobe, phase word and timing
offset, and the partition's reset. The divider's sync stage loads the
``div_sync`` port at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage (half at the partition port in cycle t)
     - Edge
   * - P1, input registers
     - t+1
   * - P2, table index, data and mu
     - t+2
   * - P3, sine and cosine
     - t+3
   * - P4, products
     - t+4
   * - P5, rotated half
     - t+5
   * - Farrow window registers, with the next half at P5
     - t+6
   * - Farrow output, gearbox input
     - t+10
   * - Partition lane registers (a load edge)
     - t+11 to t+13
   * - Top lane register, lane port (a ``clk_d2`` edge)
     - t+12 to t+14

The lane registers load at t+11 or t+12 for the half that completes a word and
at t+12 or t+13 for the half before it in continuous traffic, depending on the
``clk_d2`` phase. With the top's stages, a sample registered at the pin at edge
w reaches the lane port at edge w + off + 14 to w + off + 16, which is 48 to 50
core cycles at the aligned offset of 34.

Phase interpolator
~~~~~~~~~~~~~~~~~~

The interpolator holds ``prev`` and ``next`` (16 bits), ``mu_prev`` and
``mu_next`` (12 bits) and a count c (2 bits). When the registered strobe is
high, prev takes next, next takes the new phase word, mu_prev takes mu_next,
mu_next takes the new timing offset and c becomes 0. Otherwise c counts up and
stops at 3. On reset c is 3 and the other state is 0.

From the state in the cycle in which a half is in P1, stage P2 computes for
sample s, with j = 2c + s:

  phi_s = prev + ((wrap16(next - prev) x j) >>> 3), wrapped to 16 bits

The half, its valid and mu_prev travel with phi. The window that interpolates
from the phase word of group P-1 to that of group P covers the P1 cycles
(P+8,3), (P+9,0), (P+9,1) and (P+9,2), with c from 0 to 3.

Rotator
~~~~~~~

Both polarizations of sample s are rotated by phi_s. The table index is
phi_s[15:6] (10 bits). The sine table is sin_t(i) = floor(256 sin(2 pi i /
1024) + 0.5) and the cosine is cos_t(i) = sin_t((i + 256) modulo 1024), so both
lie in [-256, 256]. The table module ``jc_sincos_table`` is generated by the
project's table script. The rotator de-rotates by phi:

  I' = sat8((I C + Q S + 128) >>> 8), Q' = sat8((Q C - I S + 128) >>> 8)

Stage P3 registers the table outputs, P4 the products and P5 the rotated
samples.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The interpolator works on each of the four real streams (I and Q of each
polarization) with two samples per cycle. Half m is the P5 output of cycle m,
holding samples x[2m] and x[2m+1], and it is interpolated once half m+1 is
available. The fractional delay mu is the mu_prev carried with half m, a signed
Q0.11 value in [-1024, 1023]. For output sample n:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Order
     - Output
   * - 1
     - d = x[n+1] - x[n] if mu >= 0, else x[n] - x[n-1]. y = sat8((2048 x[n] +
       mu d + 1024) >>> 11)
   * - 2
     - c1 = x[n+1] - x[n-1], c2 = x[n+1] + x[n-1] - 2 x[n], a = (mu c2) >>> 11,
       b = c1 + a. y = sat8((4096 x[n] + mu b + 2048) >>> 12)
   * - 3
     - C1 = -2 x[n-1] - 3 x[n] + 6 x[n+1] - x[n+2], C2 = 3 x[n-1] - 6 x[n] + 3
       x[n+1], C3 = x[n+2] - x[n-1] + 3 x[n] - 3 x[n+1], a = (mu C3) >>> 11,
       b = C2 + a, c = (mu b) >>> 11, h = C1 + c. y = sat8(x[n] + ((2731 mu h +
       2^24) >>> 25))

The constant 2731 is 2^14 / 6 rounded. The quadratic form computes mu b as mu
c1 + mu a, which gives the same result, so that no stage holds more than one
multiply.

For all orders, output half m is valid only if the input valids of halves m-1,
m and m+1 are all set. An isolated gap of g cycles in the sample valid
therefore removes g + 2 output halves. The latency from the P5 output of half
m+1 to the gearbox input is 4 cycles for all three orders, padded with
registers where an order needs fewer stages. The alignment therefore does not
depend on ``FARROW_ORDER``. The order is 1 and is never overridden.

Gearbox
~~~~~~~

The gearbox takes one half h and its valid per cycle. It holds a pending half,
a one-word buffer and the lane output registers ``lane_data`` and
``lane_valid``. A load edge is an edge at which the partition divider phase
``ph2`` becomes 1, one core cycle after a ``clk_d2`` rising edge. A word is
complete when a valid half arrives while a half is pending, and the word is {h,
pending half}.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Action
   * - Reset
     - The pending half, the buffered word and the incoming half are discarded.
       ``lane_valid`` clears and ``lane_data`` is free.
   * - Phase move of the partition divider
     - The pending half, the buffered word and the incoming half are discarded.
       The lane registers are unchanged (a move edge is never a load edge).
   * - Load edge, buffer full
     - The lane registers take the buffered word with valid set, and the buffer
       takes the complete word if there is one.
   * - Load edge, buffer empty
     - The lane registers take the complete word with valid set if there is
       one, else the valid clears and the data holds.
   * - Other edge
     - A complete word goes into the buffer, which is always empty then.

A valid half that completes no word becomes the pending half. At most one half
arrives per cycle and a word can leave every two cycles. One word of buffer is
therefore enough, and each valid output half reaches the lane. The top's lane
register captures the word at the next ``clk_d2`` rising edge.

Alignment and walk-off
----------------------

The alignment is taken at the rotator input. With edge (P,k) numbered 4P + k, a
sample registered at the pin at edge w is in P1 in cycle w + off + 3. The
sample that is rotated by the phase word of group P-1 unchanged (c = 0, j = 0)
is the one in P1 in cycle (P+8,3). The alignment equation is therefore

  w + off + 3 = 4P + 35, for the data cycle w that carries that sample.

With off = 34 the data cycle is (P-1,2), and its first sample (position 4 of
the group's eight) takes the estimate of the pilot group registered in the same
cycles. This is the aligned offset for zero walk-off, and the reset value of
every offset. It is built up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Core cycles
   * - Estimator latency, first pilot sample to partition port
     - 33
   * - Look-ahead of the interpolator to the next phase word
     - 4
   * - Strobe register and interpolator state in the partition
     - 2
   * - Position of the aligned data cycle in its group
     - -2
   * - Sample stages at the top
     - -3
   * - Aligned offset
     - 34

If the samples of subcarrier k reach the pins d_k core cycles after the pilot
samples taken at the same instant, the offset is off_k = 34 - d_k. The offset
range [2, 127] therefore covers walk-off from d_k = -93 (data 93 core cycles
ahead of the pilot) to d_k = +32 (data 32 core cycles behind it). Each extra
core cycle of estimator latency would raise the aligned offset by one and
shorten the reach for data ahead of the pilot by one cycle. At the limit of 36
core cycles the range would be -90 to +35. The offset moves in whole core
cycles, and the aligned sample lies half a core cycle after the centre of its
pilot group.

Configuration
-------------

A daisy-chained register ring on ``clk_ring`` holds the configuration in shadow
registers. An apply copies the shadows into a held set on the ring side, and a
four-phase request and acknowledge moves the held set into the active set in
the core domain. Only the held set is ever sent, and it never changes while the
core may sample it. After each core reset the core itself requests the held set
again through the same handshake. Status returns to the ring through a second
four-phase handshake. The register map and the handshake cycles are specified
in the interface document.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Clock
     - Defined at
     - Clocks
   * - clk_core
     - the ``clk_core`` port at both levels, 1.0 GHz
     - every register not listed below
   * - clk_d4
     - the top divider's clock multiplexer output, 250 MHz
     - the estimator from ``D0`` to the scaler
   * - clk_d2
     - the partition divider's clock multiplexer, ahead of ``clk_d2_out``, 500
       MHz. At the top, each ``u_scN/clk_d2_out`` pin
     - the top's lane registers of that partition
   * - clk_ring
     - the ``clk_ring`` port, 100 MHz, asynchronous to the others
     - the ring node, shadows and held set

No partition register is clocked by ``clk_d2``. Because the partition's timing
model can relate a port only to a clock that enters through a port, the lane
words leave the partition on ``clk_core``, change only in the core cycle after
a ``clk_d2`` rising edge and are captured at the next one.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Rule
   * - clk_core to clk_d4 and back
     - The decimator output, the hand-off registers and the configuration
       registers that the estimator reads load only where ``ph4`` becomes 1.
       Each path is timed in one core cycle, with no exception.
   * - Partition words to the lane registers
     - The words change one core cycle after a ``clk_d2`` edge and are captured
       at the next one, timed in one core cycle.
   * - clk_ring and clk_core
     - Only the handshake signals and the ring node's reset cross, each
       through a two-stage synchronizer.
       The held set and the status word are stable while they are sampled.
       These paths are bounded to one core period with clock latency ignored,
       and have no hold check.

Dividers
~~~~~~~~

The top registers the ``div_sync`` pin in ``sync_1``, which drives both the
top's second stage ``sync_2`` and the partitions' ``div_sync`` ports, where
each partition registers it in its own ``sync_2``. Every divider therefore sees
the pulse in the same cycle. The dividers have no reset.

The pulse crosses the whole partition column within one core cycle, so the top
places its path by script and not by the placer. ``sync_1``'s output inverter
stands at the flop, a BUFx12f beside it drives ``sync_2`` and the channel west
of the partitions, and a second BUFx12f in that channel, level with the middle
of the column, drives the four ``div_sync`` ports. Left to the placer, one
BUFx2 drove all four ports at 200 ps slew and ``u_sc3`` missed its 350 ps
input budget by 4 ps in run 24 (run record "Divider clock path").

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Divider
     - State
     - Output flop
   * - Top, divide by 4
     - ``ph4 <= sync_2 ? 1 : ph4 + 1`` (2 bits)
     - ``d4_q <= (ph4 == 3) & ~sync_2``
   * - Partition, divide by 2
     - ``ph2 <= sync_2 ? 1 : ~ph2`` (1 bit)
     - ``d2_q <= (ph2 == 1) & ~sync_2``

``clk_d4`` rises at the edges where ph4 becomes 0 and is high for one core
cycle. ``clk_d2`` rises at the edges where ph2 becomes 0 and has a 50% duty
cycle. After a sync, ph2 equals ph4[0] and each ``clk_d4`` edge is also a
``clk_d2`` edge. A forced load only ever stretches the low phase of a divided
clock, never shortens a period. The top's phase moves when ``sync_2`` finds ph4
other than 0, and the partition's when it finds ph2 equal to 1. A pulse that
finds the dividers already aligned moves nothing. A move of the top divider
restarts the estimator and invalidates the decimator group in which it falls. A
move of the partition divider flushes the gearbox.

Test clock multiplexers
~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and ``clk_core`` runs at 100 MHz. A ``jc_clock_mux`` instance behind
``test_mode`` replaces ``clk_d4``, each ``clk_d2_out`` and ``clk_ring`` by
``clk_core``, and all flops shift on the ``clk_core`` pin. A chain changes
clock tree only through a lockup latch, and no chain ends on the first stage of
a synchronizer. The partition has four chains, and the top has four more.

With ``test_mode`` 1 and ``scan_en`` 0 (scan capture), every flop captures its
functional input on the ``clk_core`` edge. The estimator then advances once a
core cycle instead of once a ``clk_d4`` period, the lane registers and the ring
node load at every core edge, and the dividers keep counting without driving
any clock. The register stages are unchanged, so a pilot step reaches the
hand-off 13 core edges later instead of 33.

Resets
------

Every register inside the design has a synchronous reset or none, because the
ASAP7 library has no scan flop with an asynchronous reset. Only the reset
synchronizers see the raw resets. They clear asynchronously, and a reset pulse
needs no clock edge inside it. Datapath registers have no reset, and valids,
counters and state machines have one.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Asserted asynchronously, released through a two-stage synchronizer in
       each domain (``clk_core``, ``clk_d4`` and each lane's ``clk_d2``).
       Resets the ``clk_core``, ``clk_d4`` and ``clk_d2`` logic at both levels
       but not the dividers. In reset the sample and pilot valids, the SRAM
       enables, the estimate strobe and the configuration valid are 0, and the
       valid line is cleared. The active configuration returns to its reset
       values. After release the core requests the held set from the ring, and
       the lanes stay invalid until that load has landed. The estimator
       restarts at every ``clk_d4`` edge while the ``clk_d4`` logic is in
       reset, and these restarts are not counted. The load that ends the
       reload request raises a restart request whatever the held CONTROL
       restart is, so the loop restarts once more with the reloaded
       PRESET_FREQ. The ring side and its registers are unaffected.
   * - ``rst_ring_n``
     - Resets the ring node: the forwarding stage, the shadow registers, the
       pending apply, the request, the held set, the status copy and the
       status handshake. Every ring node register takes its reset from the
       node reset, a two-stage register of the ring domain's reset, and no
       register of the node sees the ring domain's reset itself. The reset
       therefore acts on the whole node at one ring edge, the third after
       ``rst_ring_n`` is asserted, so an APPLY that meets it is either dropped
       or started with the whole set written before it, and the core is sent
       either the whole held set or no request. While the node is in reset no
       ring transaction is taken or forwarded. The held set takes the shadows'
       reset values only once the request is low. The active configuration and
       all core traffic are unaffected.

The partition's reset input is a register at the top loaded from the core
reset, and the partition registers it once more. The partitions therefore leave
reset two edges after the top's core logic.

Floorplan
---------

The outline is twice as wide as it is tall. The four partitions stand in a
column on the east side, ``u_sc0`` at the north, each a strip running west to
east, so that each subcarrier flows straight from its SRAM to its lane pins and
all four copies see the same surroundings. The top-level logic fills a strip on
the west side that holds the input registers, the SRAM block, the estimator and
the ring node. A narrow strip along the east edge holds the lane registers and
port buffers. The ring pins are on the north edge above the top strip.

The sizes below are first estimates from the cell estimates and will be redone
from the first synthesis. Each rests on about 0.13 um2 a cell, which is itself
an estimate. Both levels keep a core margin of 1.08 um inside their outline,
the partition column has a 2 um halo above and below, the channels between
partitions are 4 um wide and the lane strip is 6 um wide. The partition's
aspect ratio is then chosen so that the die comes out twice as wide as it is
tall with the top strip near 50% utilization. Aspect ratios in this document
are width over height.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - Partition cells
     - 24,000 x 0.13 um2 = 3,120 um2
   * - Partition core at 58% utilization
     - 3,120 / 0.58 = 5,379 um2
   * - Partition core height
     - 97 rows of 0.27 um = 26.19 um
   * - Partition core width
     - 5,379 / 26.19 = 205.42 um (3,804 sites of 0.054 um)
   * - Partition outline
     - 207.58 x 28.35 um, core aspect ratio 7.84
   * - Partition pitch
     - 28.35 + 4 = 32.35 um
   * - Top core height
     - 4 x 28.35 + 3 x 4 + 2 x 2 = 129.40 um, rounded up to 480 rows, 129.60 um
   * - Die height
     - 129.60 + 2 x 1.08 = 131.76 um
   * - Die width
     - 2 x 131.76 = 263.52 um
   * - Top strip
     - 263.52 - 2 x 1.08 - 207.58 - 6 = 47.78 um

The channels are 4 um wide, within the limit of 12 um. Top-level routing
crosses the partitions on M6 and M7.

The SRAM's signal pins are all on one long edge on M4, which runs east to west,
so each macro must stand upright and is 33.6 um tall. This exceeds the
partition pitch of 32.35 um, and the SRAMs therefore cannot sit one beside each
partition. They form a 2 x 2 block in the middle of the top strip, the two
columns facing each other across a shared pin channel.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Estimate
   * - SRAM block width
     - 2 x 8.36 + 12 um pin channel + 2 x 2 um halo = 32.72 um
   * - SRAM block height
     - 2 x 33.6 + 4 um gap + 2 x 2 um halo = 75.2 um
   * - Top strip area for logic
     - 47.78 x 129.60 - 32.72 x 75.2 = 3,732 um2
   * - Top's own cells
     - 14,000 x 0.13 = 1,820 um2, 49% of that area
   * - Lane strip
     - 516 lane flip-flops of 0.29 um2 (150 um2) and their port buffers in 6 x
       129.60 = 778 um2
   * - Partition east edge
     - 130 signal pins in 26.19 um, one every 0.20 um (4 M4 tracks of 0.048 um)
   * - Partition west edge
     - 107 signal pins in 26.19 um, one every 0.24 um
   * - Top east edge
     - 129 lane pins beside each partition within its 32.35 um pitch
   * - Top west edge
     - 318 signal pins and ``clk_core`` in 131.76 um
   * - Top north edge
     - 94 ring pins above the 47.78 um top strip

Partitions route on M1 to M5 and have their supply pins on M5. The top routes
to M7.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at ``FARROW_ORDER`` 1 gave 21,135 partition cells, and
the scan netlist holds 2,744.6 um2 of cells. The outline follows from the 58%
utilization target. The top's figures are those of its first placement on
that partition.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Derivation
   * - Partition core at 58% utilization
     - 2,744.6 / 0.58 = 4,732 um2
   * - Partition core height
     - 96 rows of 0.27 um = 25.92 um, the even row count nearest a core
       aspect ratio of 7
   * - Partition core width
     - 4,732 / 25.92 = 182.57 um
   * - Partition outline
     - 184.73 x 28.08 um with 1.08 um core margins, outline aspect ratio
       6.58, which must stay between 6 and 8
   * - Partition column
     - 4 x 28.08 + 3 x 4.03 um channels = 124.42 um, in a core of 128.52 um
   * - Die
     - 261.47 x 130.68 um, twice as wide as tall, core margins 1.08 um
   * - West strip
     - 67.39 - 1.08 = 66.31 um wide, holding the SRAM block (11.94 um pin
       channel between the columns) and the top's own logic
   * - Lane strip
     - 8 um set in the flow, 260.39 - 252.13 = 8.26 um wide once the
       partition column is snapped to the 0.432 um grid

The die area to hold as a goal is therefore 261.47 x 130.68 = 34,169 um2. The
top's own rows are about a quarter filled because the partition column sets the
height and the 2:1 outline then sets the width of the west strip.

Clock plan
----------

``clk_core`` enters at the south-west corner. The top runs a trunk up the west
strip whose taps feed the four partition ``clk_core`` pins, balanced to one
arrival, and the top's own registers. The top's own ``clk_core`` sinks, the
SRAM clock pins included, are balanced to the partitions' registers (the pin
arrival plus the partition's mean internal latency from its timing view), not
to the partition pins. The SRAM clock pins are connected to the register tree
after it is built.

Inside a partition the divider sits at the east end and is clocked from an
early tap of the ``clk_core`` tree, two BUFx24 buffers on their own wire from
the west pin. The tap is chosen so that ``clk_d2`` reaches the top's lane
registers when ``clk_core`` reaches the partition's word registers. The top
drives each lane strip from its ``clk_d2_out`` net through one stage of four
BUFx24 buffers, each beside a quarter of the strip's registers, and delays a
lane that arrives early ahead of all four. The top's divide-by-4 is placed and
tapped in the same way for the estimator's crossings. Its tap is delayed at the
tree stage to the mean arrival of the top's registers, and then on the routed
top by whole delay buffers until the mean skew of its crossing pairs, measured
at SS on the extracted wires, is within half a buffer of 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Top
     - Partition
     - Limit
   * - clk_core insertion from the corner pin
     - 250 ps to the partition pin
     - 300 ps
     - 595 ps
   * - Top's own clk_core registers
     - matched to the partitions' registers, about 550 ps
     -
     - 595 ps
   * - Divided clock insertion
     -
     -
     - 714 ps
   * - Skew per domain across the hierarchy
     -
     -
     - 100 ps
   * - Skew at every ratio-crossing register pair, SS and FF
     -
     -
     - 60 ps
   * - Mean skew of each divider's crossing pairs, SS and FF
     -
     -
     - 20 ps either way

No constraint sets a clock latency. The partition's timing views are written
one corner to a session from constraints that define only ``clk_core`` and set
no driving cell, so that each view keeps its arcs from ``clk_core`` to the lane
words and to ``clk_d2_out`` without counting a delay twice.

The partition's port budgets split each ``clk_core`` period between the top and
the partition. They count from the mean clock arrival at the registers and
therefore include the clock latency inside the partition. The flat timing
script checks them across the hierarchy in ``func`` mode on the ports from
``rst_n`` to ``est_timing`` and on ``lane_valid`` and ``lane_data``. It leaves
the scan ports out, because they are used only in shift mode, which runs at
100 MHz instead of 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Partition ports
     - Maximum delay
     - Minimum delay
   * - ``rst_n``, ``div_sync``, ``sample_valid``, ``sample_data``,
       ``est_strobe``, ``est_phase``, ``est_timing``, ``scan_in``
     - input 350 ps
     - input -35 ps
   * - ``lane_valid``, ``lane_data``, ``scan_out``
     - output 600 ps
     - output -65 ps
   * - ``clk_d2_out``, loaded with 15 fF
     - output 950 ps
     - output 50 ps, so that it leaves within 40 ps before and 20 ps after
       the mean register clock

The ``clk_d2_out`` window holds the partition to the crossing. The lane word
registers sit behind the gearbox's clock gate and lag the partition's mean
register clock, and the top's lane stage takes a fixed time. In run 24 the
flat clock report gives a mean pair skew of +7.4 to +7.9 ps at SS and +10.2 to
+11.1 ps at FF with ``clk_d2_out`` inside the window. A ``clk_d2_out`` that
leaves earlier lowers the pair skew by the same amount, until the top's
balancing adds a delay stage (about 25 ps at SS) to a lane that is more than
half a stage early. The clock report holds each divider's mean pair skew
within 20 ps either way at both corners, and every pair within the 60 ps
limit.

The minimum delays are the hold side of the same split. They are taken from
flat timing, with a margin of at least the change between builds, which the
lane hold need shows: 58.5, 59.6 and 69.7 ps at SS in runs 7, 15 and 22, a
spread of 11.2 ps. Each minimum keeps that margin and another 5 ps for the
difference between a partition timed alone and timed flat. The top's inputs
reached a partition no earlier than 16.9 ps before its mean register clock at
FF (release 1.1 built again, u_sc2), so the inputs take -35 ps. In run 24 the
top's lane registers need a lane word to stay 33.4 to 37.9 ps (SS) and
27.3 to 31.2 ps (FF) after the partition's mean register clock, and the
outputs keep -65 ps, which leaves at least 27.1 ps. Shift mode uses the same minimum
delays, because the top's tree is the same in both modes, and 4,000 ps as the
maximum.

Power grid
----------

The partition grid uses M1 and M2 rails with M5 straps. The top adds M6 and M7
straps over the whole die and joins the partitions' M5 pins from M6, and the
chip feeds the top's M7 straps. The static IR drop limit of 2.5% per rail is
shared between the levels because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.63 V
   * - Top
     - 1.5%
     - 9.45 mV
   * - Partition
     - 1.0%
     - 6.3 mV
   * - Total
     - 2.5%
     - 15.75 mV

The IR analysis states its feed points and counts 3 mW for each SRAM on top
of the power that the SRAM's timing view gives. At the
top, each partition is loaded with the power of its own sign-off run, which is
the sign-off command's default for a hardened block, and the top's IR figures
state that they include it.

Spare cells
-----------

The top carries spare cells for a metal-only fix after tape-out. They are
placed in 19 clusters of 16 cells: a grid of three columns and five rows over
the west strip, and one cluster in each lane strip at the middle of its
partition. Each cluster holds the mix below, all LVT.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Cell
     - In each cluster
   * - INVx2, BUFx4f
     - 2 each
   * - NAND2x1, NOR2x1
     - 2 each
   * - AND2x2, OR2x2, AO22x1, OAI21x1, XOR2x1
     - 1 each
   * - DFFHQNx1
     - 2
   * - TIELOx1
     - 1

That is 304 cells, 1.21% of the top's 25,064 placed cells without fill, decap
and tap cells at the spare stage. Every input of a cluster, the flops' clock pins among them, is
tied low through the cluster's TIELOx1, every output is left open, and each
spare cell and tie net is marked do-not-touch. Names begin with ``spare_`` and
the cluster's number. The spare flops have no scan input, so no chain misses
them, and a flop with its clock tied low never changes, which sign-off's timing
and structure checks accept without an entry. No top cell is farther than
16.6 um from the middle of its nearest cluster
(``scripts/spare_distance.py`` on the spare stage of the release run). The
partitions carry no spare cells, since adding them needs a partition rebuild.

The spares are inserted on the routed top as a stage of their own
(``flow/scripts/top/spare_cells.tcl``), ahead of the routed ECO rounds, which
repair timing around them. Each cell goes to the free sites nearest its
cluster's point, with one site kept free on either side, and only the fill and
decap cells under it are removed. No placed cell moves. The tie nets are
routed incrementally in the same session and the gaps are filled again.

Change CR-1 as an ECO
---------------------

The pilot level qualifier was first added after release 1.2 as an ECO on the
release's routed top, so that the partitions' layouts and views stayed those
of release 1.2. That ECO built release 1.3. Its start database was release
1.2's routed top, built from the release's own commit ``3e6cb39`` at 14
threads, and its functional patch ``eco/cr1_patch.tcl`` added 113 cells, the
28 new registers among them as scan flops in the start's chains, with repair
by new cells only and routing in one session (run record "Change CR-1 as an
ECO"). The top is now laid out from its RTL, which carries the change, so that
flow (``flow/start.mk``, ``flow/cr1.mk``, ``flow/scripts/top/cr1_eco.tcl`` and
the patch) is no longer part of the build. It is kept in the tree and runs at
commit ``85e1589``.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Estimate
     - Locked ``cells`` setting
     - Synthesized cells allowed (1.5 times the setting)
   * - ``jc_subcarrier``
     - 24,000
     - 48,000
     - 72,000
   * - ``jc_top`` own
     - 14,000
     - 28,000
     - 42,000

``FARROW_ORDER`` may be set from 1 to 3 after the first synthesis. It changes
the accuracy and the size of the interpolator, not the throughput or the
alignment. SLVT cells are at most 35% of the cells at each level.
