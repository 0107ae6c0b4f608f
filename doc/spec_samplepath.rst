Sample path
===========

Overview
--------

The sample path turns the two converter channels into a stream of run segments
with intensity-weighted moments. It is four units in a row, each accepting one
sample per core clock cycle without stall. The front end captures and weights
the samples, the coordinate unit gives each sample an angle and a radius, the
CORDIC rotation maps it to wafer coordinates, and the segment builder groups the
samples above threshold into segments for the track linker.

A sample is *used* when the front end has captured it with the converter
enabled and settled. Every rule below counts used samples, so the path holds no
state for cycles without one. The reference model (``model/samplepath.py``)
follows the same rules bit for bit.

The unit latencies in the table of section 1 are counted from the edge at which a register of
the unit captures its input to the edge at which the unit's output register holds the result.
The front end counts from the capture edge.

Front end
---------

Ports
~~~~~

The front end has the ports below besides ``clk`` and ``rst_n``.

===================  =====  ======  ================================================
Port                 Dir    Bits    Function
===================  =====  ======  ================================================
adc_dout_a, _b       in     12      converter codes
adc_en               out    1       converter enable, a register
adc_range_a, _b      out    1       range select, 1 for low gain, a register
stage_gate           in     1       asynchronous scan gate
cfg_baseline_a, _b   in     14      baselines
cfg_weight_a, _b     in     8       channel weights, Q1.7
cfg_threshold        in     16      threshold
sample_valid         out    1       a used sample
sample_w             out    12      sample weight
sample_sat           out    1       sample saturated
count_samples        out    32      SAMPLES counter
count_saturated      out    32      SATURATED counter
===================  =====  ======  ================================================

Capture and range loop
~~~~~~~~~~~~~~~~~~~~~~

The capture registers take ``adc_dout_a`` and ``adc_dout_b`` on every edge with
no logic between pin and register. Each channel has a range loop of
three registers: the capture register, the request register and the range
register that drives ``adc_range_a`` or ``adc_range_b``. A range pin at 1
selects the low-gain range, in which the converter returns a quarter of the
level. Both ranges reset to high gain.

The converter applies a range sampled at edge *k* to the conversion made at
edge *k* + 1, which is captured at edge *k* + 2. A delay line of three registers
behind the range register therefore gives the range that was in force for each
captured code, called its tag. A decision taken on used sample *j* is first seen
in the tag of sample *j* + 5.

The request register of a channel is updated on every used capture as follows.

==========================  ===============================  ================
Tag of the capture          Code                             New request
==========================  ===============================  ================
high gain                   4095                             low gain
low gain                    below 960                        high gain
any other case                                               unchanged
==========================  ===============================  ================

A capture that is not used leaves the request unchanged. This keeps codes from
a disabled converter, which the converter's model drives unknown, away from the
range pins.

Enable and settling
~~~~~~~~~~~~~~~~~~~

``adc_en`` is a register that is set at the first edge after reset and stays
high. The converter makes conversion 0 at the next edge. The captures of
conversions 0 and 1 are discarded for settling, so the first used sample is
conversion 2, captured four edges after ``adc_en`` was set. Used sample *j* is
conversion *j* + 2 from then on.

Weighting and threshold
~~~~~~~~~~~~~~~~~~~~~~~

Each code is first normalized to 14 bits in high-gain units, by a shift of two
places when its tag is low gain. The baseline is subtracted with the result
clamped at 0. The weighted sum and the sample weight are

.. math::

   s = \lfloor (d_a w_a + d_b w_b) / 128 \rfloor, \qquad
   w = \min(s - t, 4095) \text{ if } s > t, \text{ else } 0

with the 8-bit Q1.7 channel weights and the 16-bit threshold *t*. The sum needs
17 bits. The synchronized ``stage_gate`` forces *w* to 0 while it is low, so no
run starts and an open run sees a gap.

A used sample is saturated when either channel has a low-gain tag and code 4095.
Saturation is carried to the segment flags whatever the weight.

Pipeline and counters
~~~~~~~~~~~~~~~~~~~~~

The front end has the following stages.

=====  =========================================================================
Edge   Registered result
=====  =========================================================================
E      codes, tags and the used flag (capture registers)
E+1    clamped differences, saturation flag, request registers, gate
E+2    channel products
E+3    ``sample_valid``, ``sample_w``, ``sample_sat``
=====  =========================================================================

``stage_gate`` passes a ``sync2`` synchronizer. A change seen by its first
register at edge E applies to the sample captured at edge E, the same alignment
as the index (section 3.3.2).

The front end keeps the SAMPLES and SATURATED counters of the register map, which are defined
below. Both reset with the core.

================  =============================================
Counter           Counts
================  =============================================
SAMPLES           used samples
SATURATED         used samples that are saturated
================  =============================================

Coordinate unit
---------------

Ports
~~~~~

The coordinate unit takes the front end output and passes its weight and
saturation flag along with the coordinates. Its other ports are listed below.

===================  =====  ======  ================================================
Port                 Dir    Bits    Function
===================  =====  ======  ================================================
stage_index          in     1       asynchronous spindle index
cfg_r0               in     20      radius of the first valid revolution
cfg_pitch            in     24      radius step per revolution, 12 fraction bits
point_valid          out    1       a used sample
point_index          out    1       first sample of a revolution
point_angle          out    24      angle
point_angle_valid    out    1       angle is valid
point_radius         out    20      radius
point_w, point_sat   out    12, 1   weight and saturation, delayed
revolutions          out    16      REVOLUTIONS counter
angle_valid          out    1       angles valid, for ``status_active``
===================  =====  ======  ================================================

Index
~~~~~

``stage_index`` passes a ``sync2`` synchronizer and a rising-edge detector. A
rising edge seen by the first synchronizer register at edge E marks the sample
captured at edge E as sample 0 of a revolution. The detector output is delayed
by two registers to meet that sample at the front end output. An index on a
cycle without a used sample is ignored.

Period and increment
~~~~~~~~~~~~~~~~~~~~

The 25-bit period counter is set to 1 at the index sample and counts every
later sample, saturating at 2\ :sup:`25` − 1. At an index it therefore holds *P*,
the length of the revolution that has just ended. From the second index on, a
restoring divider starts on *P* at the index sample and takes one step per used
sample, 39 steps in all (samples 1 to 39). Its remainder starts at 512 because
the top ten quotient bits of 2\ :sup:`48`/*P* are zero for every *P* above 512.
The increment is

.. math::

   \mathit{inc} = \lfloor 2^{48} / P \rfloor \text{ for } P > 512, \qquad
   \mathit{inc} = 2^{39} - 1 \text{ otherwise.}

An index that arrives while the divider runs restarts it with the new period.

Phase and angle
~~~~~~~~~~~~~~~

The 48-bit phase of the index sample is 0. Every later sample adds the
increment, and the sum saturates at 2\ :sup:`48` − 1, so a revolution longer than
the last holds its final angle until the index. The angle is the top 24 bits of
the phase.

The new increment is ready after sample 39 and is loaded at sample 64 of the
revolution. Samples 1 to 63 step with the previous increment. Sample 64 takes
the phase

.. math::

   \phi_{64} = \max(64 \cdot \mathit{inc}_{new},\ \phi_{63})

which places it where the new increment would have put it, and not behind the
sample before. The angle therefore does not decrease within a revolution, and
consecutive samples can repeat an angle only after a period change or in the
hold at the end.

Angles are valid (``point_angle_valid``) from the first load, at sample 64 of
the revolution that starts at the second index after reset. No run can start
before then.

In a revolution that is at least as long as the one timed before it, the
angle extrapolated to the index, (φ + inc) / 2\ :sup:`24` for the last sample, is at
least 2\ :sup:`24` − 1 for every *P* from 2\ :sup:`10` to 2\ :sup:`24`, because
*P* · ⌊2\ :sup:`48`/*P*⌋ > 2\ :sup:`48` − *P*. A revolution shorter than the one
before it ends early by the difference, and its angle steps to 0 at the index.

Radius
~~~~~~

The revolution counter is 16 bits and saturates. It is 0 in the first valid
revolution and steps at every later index. A 40-bit base register adds
``cfg_pitch`` at each step, so it holds revolutions times pitch for a constant
pitch. The radius in 0.25 um units is

.. math::

   r = \min\left(\left\lfloor \frac{2^{12} r_0 + B + \lfloor p \cdot a / 2^{24} \rfloor}{2^{12}} \right\rfloor,\ 2^{20} - 1\right)

with the base *B*, the pitch *p* and the angle *a*. The product of pitch and
angle is split into four 12 by 12 bit products over two stages.

Pipeline
~~~~~~~~

The coordinate unit has the following stages after its input, which is the
front end output.

=====  =========================================================================
Stage  Registered result
=====  =========================================================================
1      phase, period, revolution counter, base, increment, divider
2      partial products of pitch and angle, base plus 2\ :sup:`12` r0
3      product bits 47 to 24
4      ``point_radius`` and the delayed sample fields
=====  =========================================================================

CORDIC rotation
---------------

Stages
~~~~~~

``cordic_rot`` rotates (*r*, 0) by the angle. The parameter
``CORDIC_ITERATIONS`` (*N*) is 16 by default and may be 12 to 18. The core sets it
to 12, the legal value with the fewest cells (section 3.7), since the residual stage gives
the same accuracy at every count. The pipeline
has *N* + 3 stages of one register each, so a result leaves every cycle. A
sideband of ``SIDEBAND_WIDTH`` bits travels with the sample.

The gain is applied to the radius before the rotation, so one constant product
serves both coordinates. Iteration 0 turns the start vector by 45 degrees, and
both components of its result carry the scaled radius. The angle path runs one
stage ahead of *x* and *y*, so the residual angle is converted to radians in
parallel with the last iteration. The stages are listed below.

=============  ==============================================================
Stage          Registered result
=============  ==============================================================
1              gain terms of *r* in carry-save form, signs of the start
               vector, *z* after iteration 0
2              *x* and *y* after iteration 0, *z* after iteration 1
*k*, 3 to *N*  *x* and *y* after iteration *k* − 2, *z* after iteration
               *k* − 1
*N* + 1        *x* and *y* after iteration *N* − 1, residual in radians
*N* + 2        residual turn products, *x* and *y* plus half an output LSB
*N* + 3        ``out_x``, ``out_y``
=============  ==============================================================

The ports are ``in_radius`` (20 bits), ``in_angle`` (24 bits) and
``in_sideband`` in, and ``out_x``, ``out_y`` (21 bits, signed) and
``out_sideband`` out.

Quadrant and gain
~~~~~~~~~~~~~~~~~

An eighth of a revolution (2\ :sup:`21`) is added to the angle. Its top two
bits give the quadrant *q*, and the remaining 22 bits less 2\ :sup:`21` give
the residual angle, within an eighth of a revolution either way. This residual
is the low 22 bits of the angle read as a signed number.

The gain constant round(K\ :sub:`N` · 2\ :sup:`26`) is written in canonical
signed digits *d*\ :sub:`p` ∈ {−1, 0, 1}, ten of them nonzero at 13 to 18
iterations and nine at 12. The scaled radius, with 6 guard bits, is

.. math::

   v = \left\lfloor \frac{1}{4} \sum_p d_p \left\lfloor r \cdot 2^{p-18} \right\rfloor \right\rfloor

so every term is truncated two bits below the guard bits. The sum is exact
modulo 2\ :sup:`29` and below 2\ :sup:`28`.

Iteration 0 turns by ±45 degrees toward *z* = 0, which gives
(*x*, *y*) = (±*v*, ±*v*). A negative component is the bitwise inverse
−*v* − 1, one guard LSB below −*v*. The signs follow from the quadrant and the
sign of the residual angle as shown below.

=====  ==============  ==============
*q*    *z* ≥ 0         *z* < 0
=====  ==============  ==============
0      (+, +)          (+, −)
1      (−, +)          (+, +)
2      (−, −)          (−, +)
3      (+, −)          (−, −)
=====  ==============  ==============

Number formats
~~~~~~~~~~~~~~

The formats below hold at every iteration count.

=================  ======  ======================================================
Value              Bits    Format
=================  ======  ======================================================
x, y in stages     27      signed, 6 fraction bits below 0.25 um
z in stages        28−i    signed, 2\ :sup:`-28` of a revolution, 27 after
                           iteration 0
arctangent *i*     27      round(atan(2\ :sup:`-i`) · 2\ :sup:`28` / 2π)
gain               26      round(K\ :sub:`N` · 2\ :sup:`26`), K\ :sub:`N` = Π 1/√(1 + 2\ :sup:`-2i`)
gain sum           29      modulo 2\ :sup:`29`, 8 fraction bits below 0.25 um
residual *z*       29−N    radians, 26 fraction bits, z · round(2π · 2\ :sup:`14`) / 2\ :sup:`16`
out_x, out_y       21      signed, 0.25 um
=================  ======  ======================================================

Iteration *i* turns by ±atan(2\ :sup:`-i`) toward *z* = 0, with arithmetic
right shifts (rounding toward minus infinity). After iteration *i* the residual
is below the sum of the remaining arctangents, about 2\ :sup:`1−i` rad, so it is
kept in 28 − *i* bits.

Residual stages
~~~~~~~~~~~~~~~

After *N* iterations the residual angle is below atan(2\ :sup:`1−N`), and the
last two stages apply it to first order:

.. math::

   x' = \left\lfloor \frac{x + 32 - \lfloor y_t z / 2^{27-N} \rfloor}{64} \right\rfloor, \qquad
   y' = \left\lfloor \frac{y + 32 + \lfloor x_t z / 2^{27-N} \rfloor}{64} \right\rfloor

where *x*\ :sub:`t` and *y*\ :sub:`t` are *x* and *y* shifted right by *N* − 1.
The product is (28 − *N*) by (29 − *N*) bits, 12 by 13 at the default, and is
registered before the sum. The result is rounded to the nearest 0.25 um (half
up) and saturated to 21 bits. This correction makes the precision independent
of the iteration count. Without it the rotation could give only about
2\ :sup:`N+2` distinct results per revolution.

Accuracy
~~~~~~~~

Over a revolution of 1,380,000 samples at 150 mm (r = 600,000) the results lie
within 0.632, 0.627 and 0.654 LSB of *r* cos θ and *r* sin θ at 12, 16 and 18
iterations, and every sample of that revolution moves. Over 100,000 random
radii and angles the model stays within 0.65 LSB at each of these counts.

Segment builder
---------------

Inputs
~~~~~~

The builder takes the CORDIC output (``in_x``, ``in_y``) and the sample fields
that travelled in its sideband (``in_valid``, ``in_index``, ``in_angle``,
``in_angle_valid``, ``in_w``, ``in_sat``), with ``cfg_min_run`` (8 bits),
``cfg_min_gap`` (8 bits) and ``cfg_max_run`` (10 bits).

Runs and parts
~~~~~~~~~~~~~~

A sample is *hot* when its weight is above 0 and its angle is valid. A run
starts at a hot sample and ends once ``min_gap`` samples in a row are not hot.
Shorter gaps are bridged. A run is sent to the linker as one or more parts, and
each part becomes one segment token. Every part starts at a hot sample and ends
at its last hot sample. Its count is the number of samples from its first to
its last hot sample, bridged gap samples included, and its end angle is the
angle of its last hot sample. Samples that are not hot add nothing to the sums.
Gap samples between two parts belong to neither.

The builder raises ``min_run`` and ``min_gap`` below 1 to 1 and ``max_run``
below 6 to 6 before use, as the ring does on a write. A part is *kept* when its ``seg_join`` is set or its
count is at least ``min_run``. A part that is not kept is dropped without a
token.

A part is closed after a sample in the following cases, checked in this order.

=====================================  ========================================
Case                                   Result
=====================================  ========================================
gap reaches ``min_gap``                the run ends
part spans ``max_run`` samples         the part is cut if kept, else the run
                                       ends
next sample is an index, part kept     the part is cut
=====================================  ========================================

The span counts every sample from the part's first, gaps included, so no part
is longer than ``max_run``. After a cut the run goes on. The next hot sample,
if it comes before the gap reaches ``min_gap``, opens a part with ``seg_join``
set. A cut part is always kept, so the joined run has reached ``min_run``
before its second part exists.

Index
~~~~~

The builder sees the index flag one sample ahead, so it resolves an index at
the sample before it (the last sample of the revolution). A part that is open
there and kept is cut, and the part after the index carries ``seg_join``.

A part that is open there and not kept (its run is shorter than ``min_run``) is
not cut. It moves into the new revolution with its start angle set to 0, and
its later end, count and ``min_run`` test include the samples on both sides. A
particle of two samples across the index with ``min_run`` of 2 therefore gives
one token, after the index token, with start angle 0 and count 2.

Once angles are valid every index produces one index token (``rev_valid``). It
is sent in the cycle of the sample before the index sample, or in the index
sample's cycle when a segment token of the old revolution takes the first.
Every segment token of the old revolution precedes it and every token of the
new one follows it. The index that starts the first valid revolution produces
no token.

Moments
~~~~~~~

Each hot sample adds its weight and its products relative to the part's first
sample, with *dx* = *x* − *x*\ :sub:`0` and *dy* = *y* − *y*\ :sub:`0` each
clamped to [−2048, 2047]. A clamp sets ``seg_ovf``. The peak is the largest
weight and ``seg_sat`` is set when a hot sample of the part is saturated. The
sums cannot overflow, because a part has at most 1023 samples and
1023 · 4095 · 2048\ :sup:`2` is below 2\ :sup:`44`.

Tokens and horizon
~~~~~~~~~~~~~~~~~~

The builder presents at most one token per cycle and has no ready input. The
outputs are listed below.

================  ======  ===========================================================
Signal            Bits    Meaning
================  ======  ===========================================================
seg_valid         1       segment token
seg_start         24      angle of the first sample (0 for a part moved by the index)
seg_end           24      angle of the last hot sample
seg_x0, seg_y0    21      coordinates of the first sample, signed
seg_m0            22      Σ w
seg_mx, seg_my    34      Σ w·dx, Σ w·dy, signed
seg_mxx, seg_myy  44      Σ w·dx², Σ w·dy²
seg_mxy           45      Σ w·dx·dy, signed
seg_peak          12      largest w
seg_count         10      samples in the part
seg_sat           1       a hot sample is saturated
seg_ovf           1       dx or dy was clamped
seg_join          1       part continues the object of the previous segment token
rev_valid         1       index token
hz_angle          24      horizon
hz_valid          1       angles are valid
================  ======  ===========================================================

The horizon is the start angle of the open part, or the angle of the newest
sample when no part is open. It is 0 in the cycle of an index token. It travels
through the same pipeline as the tokens, so every segment token sent after a
cycle has a start angle at or above that cycle's horizon within the same
revolution.

Two tokens never fall into one cycle. A part that closes opens its successor no
earlier than the next sample, and with ``max_run`` of 6 or more that part
cannot close at its first sample unless the index follows it. The index token
then takes the index sample's cycle, which no part can claim.

Pipeline
~~~~~~~~

The builder has the following stages after its input register, which holds
the sample whose run state is decided.

=====  ==========================================================================
Stage  Registered result
=====  ==========================================================================
1      run state, part fields, dx and dy clamped, controls, horizon
2      w·dx and w·dy
3      low and high halves of w·dx times dx and dy, and of w·dy times dy
4      sums and peak, the token fields (the accumulators are the token outputs)
=====  ==========================================================================

The accumulators drive the ``seg_`` outputs directly. They keep the closed
part through the token's cycle, since the next part loads them no earlier than
one cycle later.

Verification
------------

Each unit has a Verilator testbench in ``tests/unit/<unit>`` and a run script,
``tests/unit/<unit>/run.sh``, which regenerates its vectors from the model with
``tests/cases/<unit>/generate.py`` and builds into ``build/unit/<unit>`` (or
``$BUILD_DIR``). Every bench compares each output with the model and ends with
a PASS or FAIL line. The converter in the front end and sample path benches is
modelled in the testbench (a range sampled at one edge applies to the
conversion made at the next), not by the converter's own black-box model.

The benches and their last results are listed below.

.. list-table:: Sample path unit benches
   :header-rows: 1
   :widths: 12 62 26

   * - Bench
     - Cases
     - Result
   * - frontend
     - Four configurations of 3,000 samples with range changes, saturation and
       gate changes, conversions 0 and 1 at full scale, and the counters. The
       Icarus run drives ``dout`` unknown while ``adc_en`` is low and checks
       that no control output is unknown after reset.
     - 12,000 samples match, pass in Verilator and Icarus
   * - coord
     - The periods of review finding R3 (1,025, 2\ :sup:`20` + 1, 1,380,000,
       2\ :sup:`23` + 1 and 2\ :sup:`24`), each with revolutions 1 and 200 samples longer than the
       one before, a run with varied periods, and a run with periods of 512
       and below and of 40 samples, which are outside the supported range.
       The generator checks on the model that the angle never decreases and
       ends within 1 LSB of a revolution.
     - 50,888 samples match, pass
   * - cordic_rot
     - 4,096 vectors at 12, 16 and 18 iterations, bit for bit, and the
       1,380,000-sample revolution of review finding R2 at r = 600,000, against
       real sine and cosine.
     - Pass at all three, worst error 0.654 LSB, every sample moves
   * - segbuild
     - 35 scenarios with gaps, ``min_run``, ``max_run`` cuts, index cuts and
       moves (review finding R14), unknown angles, clamps, a part of 1,023
       samples at full weight with every offset clamped, and six random
       streams with six indexes each.
     - 851 segment and 60 index tokens match, pass
   * - samplepath
     - The four units chained as in ``beauly_core``, two runs of five and six
       short revolutions with particles across the index, saturation and a
       gate gap. The Icarus run drives ``dout`` unknown while ``adc_en`` is
       low and checks that no control or token output is unknown after reset.
     - 51 tokens match, pass in Verilator and Icarus

Revolutions of 2\ :sup:`20` samples and more are not simulated in full. Their
bench runs the first 300 samples after each index (divider and reload
included), then writes the period counter, the phase and the register that
holds its upper half plus one to the values of the sample 400 before the index
and runs the rest. The model is given the same values. The output of the sample
before each jump is not compared.

Not covered at unit level are a stall in ``sample_valid`` after the first used
sample (it cannot occur), configuration changes during a run, and gate-level
simulation.

Size
----

Each unit was mapped alone to the SG13G2 slow library by
``scripts/timing/unit_sta.sh``, with the flow's adder map, and gave the figures
below. The cells exclude buffers and ties, and the area includes them. They
are estimates from that script, not from the flow.

=====================  ======  =====  ==========
Unit                   Cells   Flops  Area (mm²)
=====================  ======  =====  ==========
frontend               1,962   195    0.028
coord                  6,309   698    0.092
cordic_rot, N = 16     11,956  2,132  0.210
cordic_rot, N = 12     11,501  1,710
cordic_rot, N = 18     12,502  2,337
segbuild               10,763  1,188  0.158
Total at N = 16        30,990  4,213  0.488
Total at N = 12        30,535  3,791
=====================  ======  =====  ==========

The CORDIC is mapped with the 40-bit sideband of the core, which takes 760
flops over its *N* + 3 stages. Note that the sample path alone is close to the
estimate of 31,000 cells for the whole chip.
