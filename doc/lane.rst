Lane
====

A lane turns the bursts of one subcarrier into payload decisions. Its front
end finds each burst's preamble, measures the symbol timing, the frequency
offset and the polarization order, and hands derotated samples with symbol
tags to the back end, which equalizes, tracks the carrier and slices (*Lane
back end*, lane_backend.rst). A burst controller steps the lane through the
slot, takes the leaf's seed words, writes them back at the end and drives
``busy``. Settings and status reach the lane through its ring node. The ports
are listed in *Interface*, "Lane ports".

``model/lane_frontend.py`` is the bit-accurate model of the front end, and
``model/lane.py`` models the whole lane, cycle by cycle, at its ports.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - input registers
     - ``lane_input``
     - port registers of the samples, slot events, seed words and
       ``dsp_rst_n``
   * - delay line
     - ``lane_acq_delay_line``
     - 63 entries of each polarization, one sample a cycle
   * - correlators
     - ``lane_acq_correlator``, four
     - received X and Y against the X and Y preamble halves
   * - peak search
     - ``lane_acq_peak``
     - metric and search over the timing window
   * - decision
     - ``lane_acq_polarization``
     - detection, timing and polarization order
   * - frequency estimate
     - ``lane_acq_frequency``
     - products of the two preamble halves and their angle
   * - derotator
     - ``lane_derotator``, ``lane_fe_rotator``
     - NCO, sine and cosine table, one complex multiplier for each
       polarization
   * - burst controller
     - ``lane_burst_ctrl``
     - phases, sample tags, seed word 3, settings, writeback and status
   * - output registers
     - ``lane_output``
     - registers of the ``sym_``, ``wb_`` and ``busy`` ports
   * - back end
     - ``lane_backend``
     - equalizer, LMS update, carrier recovery and slicer
   * - ring node
     - ``lane_ring_node``
     - settings and status on the register ring

Sample timing
-------------

Samples and events are counted in cycles from ``slot_start`` at the lane's
pins. The sample that arrives together with ``slot_start`` is sample 0, and
"cycle k" below means k cycles after ``slot_start`` at the pins. A sample
whose ``smp_valid`` is 0 counts as zero, so time always advances by one
sample a cycle.

The on-time sample of the first preamble symbol is sample d, with d from 0 to
64. The lane works from p = d + 62, the on-time sample of the last symbol of
the first preamble half. Symbol k of the burst then has its on-time sample at
d + 2k, the first training symbol at p + 66 and the first payload symbol at
p + 578. The last payload sample of a burst with L payload symbols is
p + 577 + 2L, which is at most the slot's last cycle.

Pipeline
--------

A sample is registered at the pins and enters the delay line in the next
cycle. The delay line keeps, for each polarization, the sum I+Q and the
difference I-Q of the last 63 samples. The correlators add the even entries,
which are 32 samples one symbol apart, in two halves of 16. The data path
leaves the delay line at entry 36, which gives the acquisition time to finish
before the first sample of the stream needs its result.

.. list-table::
   :header-rows: 1

   * - cycle after the sample reached the pins
     - stage
   * - 1
     - input register
   * - 2
     - delay line entry 0
   * - 3
     - half sums of the correlations
   * - 4
     - correlations
   * - 5
     - metric, compared with the best so far in this cycle
   * - 38
     - delay line entry 36: I and Q recovered, NCO phase
   * - 39
     - polarization order applied, table values
   * - 40
     - sine and cosine
   * - 41
     - products
   * - 42
     - sums, at the back end's inputs

Acquisition
-----------

Correlation
~~~~~~~~~~~

Each correlator compares 32 on-time samples of one received polarization with
one preamble half (*Specification*, "Lane", for the sequences). For received
polarization a and sequence b, with q_b(m) the QPSK point of symbol m and
r_a(n) sample n,

    C_ab(n) = sum over m = 0 to 31 of r_a(n - 62 + 2m) conj(q_b(m)).

The points of q have components of 1 or -1, so the real and imaginary parts
of every product are plus or minus I+Q or I-Q of the sample. The delay line
therefore stores those two values and the correlators only add.

Peak search
~~~~~~~~~~~

The metric of position n is M(n) = D(n) + X(n), where the direct part D is
the sum of the absolute real and imaginary parts of C_xX and C_yY, and the
cross part X is the same sum over C_xY and C_yX. The sum over all four
correlators makes the metric nearly independent of the polarization.

The search runs over positions 62 to 126, which are the values of p for d = 0
to 64. Position 62 is taken first, and a later position replaces the best one
only when its metric is strictly greater. The window is one sample longer than
a preamble half, so a burst at d = 0 or 1 shows its peak again with the second
half, at position 126 or one sample before it at 125. Three rules keep such a
burst from being taken at its second half:

- Positions 125 and 126 replace a best position of 62 or 63 only when its
  metric is below the threshold.
- A level that rises steeply between the halves can still carry the best
  through the positions between to 125 or 126. A burst whose metric reached
  the threshold at position 62 or 63 and whose best position ends at 125 or
  126 is marked late.
- A best position p of 125 or 126 must repeat its peak at p + 64, where a
  burst at d = 63 or 64 shows its second preamble half. The second half of a
  burst at d = 0 or 1 is followed there by training symbols instead. The
  check compares the repeat metric R(n), which adds to M(n) the larger of
  the absolute real and imaginary parts of each of the four correlations,
  and the burst is marked late when 8 x R(p + 64) < 5 x R(p), a repeat ratio
  R(p + 64)/R(p) below 5/8. This catches a burst whose first half stayed
  below the threshold, at any level.

Both marks fail the burst as a late preamble (see "Late preamble"), so no
burst inside the window is taken at its second half. A burst at d = 63 or 64
has only noise at positions 62 and 63, below a threshold set as "Ranges" asks,
and repeats its peak with its own second half, so it is still found at its
own timing.

The repeat check does not use M, because the sum of the absolute real and
imaginary parts of one correlation lies between 1 and 1.41 times its modulus,
depending on its phase. A frequency offset turns every correlation between the
two halves, by 45 degrees at 1/512 turn per sample, so M(p + 64)/M(p) of a
burst at d = 63 or 64 falls to about 0.71 when the first half's correlations
lie near 45 degrees, and lower near the threshold, where the rounding of the
samples to 6 bits adds to it. With the larger part added, the sum lies between
2 and 2.24 times the modulus, so R follows the correlations' moduli within 12%
at any phase. The lane model measures repeat ratios of 0.722 and more for
bursts at d = 63 or 64 and at most 0.515 for the second half of a burst at d =
0 or 1 that no other rule marks (tables "repeat" and "phase" under "Arrivals
after the window"). The bound of 5/8 therefore keeps margins of 1.16 and 1.21
on either side. The smallest ratio comes from a burst at the threshold's level
(1.85 steps per component at d = 63, -4 x 10^-4 turn per sample, carrier phase
45 degrees). Over the same bursts M(p + 64)/M(p) falls to 0.639.

R is 16 bits wide, and both sides of the comparison are formed as 19-bit
integers, so the comparison is exact.

The burst is found when the best metric is at least the threshold (settings
bytes 2 and 3). The timing is d = best position - 62, and the received
polarizations are swapped when X exceeds D at the best position, so that the
back end's direct filters start on the stronger paths. With stored state in
use (word 3 bit 127 set and settings byte 4 bit 1), the stored polarization
order is used, and a stored timing within one sample of the measured one is
kept. The seeded taps were trained with that order and timing. A stored
timing above 64 is never kept, so the measured timing is used and written
back. A lane writes only timings from 0 to 64.

Late preamble
~~~~~~~~~~~~~

A burst that arrives after the window is still rising at the window's end, so
its true peak lies after position 126. The search therefore goes on past the
window over a guard of positions 127 to p + 62, where p is the best position,
and marks the burst late when a guard position's metric exceeds 1.5 times the
best:

    2 x M(g) > 3 x M(p), for some g from 127 to p + 62.

Both sides are formed as 17-bit integers from the 15-bit metrics, so the
comparison is exact, and a metric of exactly 1.5 times the best does not mark
the burst. The guard ends two positions before p + 64,
where a burst found at its true timing repeats its peak with the second
preamble half. For a best timing of 0 to 2 the guard is empty, and such a
burst is never marked late. The check uses the measured best position, so a
burst whose stored timing is kept is checked in the same way. The mark is
cleared when position 62 of the next slot is compared.

A burst found at position 62 or 63 whose best position ends at 125 or 126
(see "Peak search") is marked late in the same way, in the cycle in which
position 127 is compared. A best position p of 125 or 126 without its repeat
is marked late in the cycle in which position p + 64 is compared, when no
guard position has marked it before.

A found burst that is marked late fails as a late preamble (see "Burst
phases"). Its best position and metric are still reported in the status.

Arrivals after the window
~~~~~~~~~~~~~~~~~~~~~~~~~

From d = 66 on, the search still sees the first preamble symbols of the burst
at the window's end, and their correlation with a shifted sequence (a third of
a true peak or less) can reach the threshold. In release 1.0 such a burst is
found at a wrong timing, mostly from 50 to 64, and received with a wrong
payload and without ``sym_error``. Whether a burst past the window is found
follows the same rule as inside it: found when the best metric of the window
is at least the threshold, and missed otherwise. The best metric falls as d
grows (table "nominal burst"). Over the model's bursts at the normal level,
the first one missed is at d = 99 to 109 and the last one found at d = 115,
at 2.3 times the normal level at d = 120 and 124, and a burst at a quarter of
the normal level, or with a first preamble half at 0.35 of it (rising case),
is missed from d = 66. The true peak of a found
burst, at position d + 62, lies inside the guard.

The tables below come from ``model/arrivals.py``, which runs the lane model
over 24 bursts in each channel case at every d from 0 to 130. They give the
guard ratio max M(g) / M(p) of every found burst, from which *Specification*,
"A burst", derives the margins of the bound.

* Every burst found at d = 66 or later is marked late, over the whole
  frequency range. The ends of the range come closest to the bound, because
  at 7.2 x 10^-3 turn per sample the correlation over the 62 samples of a
  preamble half keeps 0.686 of the peak instead of 0.840 at 5 x 10^-3.
* At a constant level no burst found inside the window within one sample of
  its timing is marked late.
* A burst at d = 65 is taken at timing 64, within one sample. Its true peak at
  position 127 is the guard's first, so it is received or fails as a late
  preamble. Most are marked late (table "margin by case").
* A level that rises between the preamble halves lifts the guard's last
  positions, which see the rising edge of the strong second half. In a scan of
  level steps on a leaf's channel (table "level step") a burst found within
  one sample of its timing is first marked late at a rise of 6, and none is at
  5.9. The first burst of the rising case fails at every d from 2 to 64 (table
  "outcome by case"). Such a burst fails as a late preamble and writes
  nothing, so its leaf keeps the entry and flag of its last received burst.
  In release 1.0 it was received.
* A weak first preamble half also lets the search find the second half at a
  wrong timing inside the window. Every one of the 775 bursts so found is
  marked late, 48 of them from d = 0 or 1 (see "Peak search"), so none is
  received with a wrong payload or written back.
* Bursts at d = 0 or 1 at the levels and rises of table "repeat", whose best
  lies at position 125 or 126, are all marked late (2,969 bursts, 568 of them
  by the repeat check alone). None of the 5,228 bursts at d = 63 or 64 found
  there is marked late by the repeat check.
* Table "phase" runs the search over constant-level bursts without noise at
  d = 0, 1, 63 and 64 at every offset of the frequency range, 24 carrier
  phases, four polarization cases and levels from 1.5 to 12 steps per
  component. Every one of the 68,960 bursts at d = 63 or 64 that is found is
  found at its own timing and none is marked late. All 4,000 bursts at d = 0
  or 1 found at position 125 or 126 are marked late by the repeat check.

These figures hold for a threshold above the largest metric of noise alone
(see "Ranges"). A lower threshold lets the search find noise, either in a slot
without a burst or ahead of a burst past the window. The guard then sees no
rising metric, the burst is not marked late, and its wrong payload is written
back.

.. include:: lane_arrivals.inc

Frequency estimate
~~~~~~~~~~~~~~~~~~

The four correlations at the best position (C1) and 64 samples later (C2, the
second preamble half) give

    F = sum over the four correlators of C2 conj(C1).

Every component of C1 and C2 is shifted right by s and saturated to 9 bits,
where s is the bit length of the best metric less 8, and at least 0. F is
summed in 16 products on two multipliers. Its angle is found by 12 vectoring
steps of a CORDIC after a half-turn fold into the right half plane, in units
of 2^-14 turn, with the step angles 2048, 1209, 639, 324, 163, 81, 41, 20, 10,
5, 3 and 1. A step treats y = 0 as positive, so F = 0 gives an angle of 4544.
The angle is the phase advance over 64 samples, so in units of 2^-20 turn per
sample it is the frequency itself.

The measured angle is taken modulo 2^14 around the seed (word 3 bits 15:0):

    frequency = seed + ((angle - seed) modulo 2^14, as a signed 14-bit value).

With settings byte 4 bit 0 clear the seed is used unchanged.

Ranges
~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - range
   * - timing window
     - first preamble on-time sample 0 to 64 cycles after ``slot_start``
   * - timing
     - within one sample of the on-time instant
   * - frequency offset
     - 7.2 x 10^-3 turn per sample either side of the seed (7.6 MHz at
       1.0625 GHz); the estimate wraps at 1/128 turn per sample
   * - frequency offset for acquisition
     - 7.2 x 10^-3 turn per sample in all, because the correlators see the
       whole offset whatever the seed
   * - polarization
     - any rotation; the received polarizations are swapped when the cross
       paths are the stronger
   * - detection
     - best metric at least the threshold, 384 by default
   * - threshold
     - above the largest metric of noise alone

A burst at 12 steps per component gives a best metric of about 1,300 to
3,000. Noise alone, at 3 steps per component, gives up to about 320, so the
default threshold leaves a margin of 1.2 over it. A threshold below the noise
metric finds noise and writes back a wrong payload (see "Arrivals after the
window").

Derotator
---------

The NCO's phase accumulator holds 20 bits of a turn. It is loaded with 2^11,
half a table step, on the first sample of the stream, so that the table index
is rounded, and it advances by the frequency (sign-extended) every cycle. The
table index is phase bits 19:12. A quarter-wave table holds
floor(127 cos(2 pi j / 256) + 0.5) for j = 0 to 64, and the other quadrants
follow by symmetry. Each polarization is multiplied by exp(-j phase):

    out_i = (i cos + q sin + 32) >> 6,
    out_q = (q cos - i sin + 32) >> 6.

The gain is 127/64, about twice the input scale. The outputs stay within
plus or minus 90, so they need no saturation.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - input sample
     - 6 + 6
     - signed
   * - delay-line entry
     - 13
     - I+Q (7 bits, signed) and bits 6:1 of I-Q; bit 0 of I-Q equals that of
       I+Q
   * - correlation
     - 13 + 13
     - signed
   * - metric
     - 15
     - unsigned; D and X 14 bits each
   * - product operand
     - 9
     - signed, shifted and saturated as above
   * - product
     - 18
     - signed
   * - F
     - 21 + 21
     - signed
   * - CORDIC vector
     - 23 + 23
     - signed
   * - angle
     - 14
     - 2^-14 turn
   * - frequency
     - 16
     - signed, 2^-20 turn per sample
   * - NCO phase
     - 20
     - 2^-20 turn
   * - sine, cosine
     - 8
     - signed, 127 for 1.0
   * - derotated sample
     - 8 + 8
     - signed, 127/64 of the input scale

Burst phases
------------

The controller's phase is idle, acquisition, training, tracking or drain. A
slot start always begins acquisition. Training begins when the first
training sample leaves the delay line at entry 36, tracking when the first
payload sample does, and drain when the last payload sample does. The lane
returns to idle when its last symbol and its last writeback word have left,
or at once after a failure beat.

The stream to the back end begins with sample p + 58, four symbols before the
training, so that the equalizer's delay line is full when training starts. It
runs to the last payload sample and then on for 8 more samples of kind 0,
which the back end needs to finish its last update. Every sample carries
``in_phase`` (0 on on-time samples), ``in_kind`` (0 preamble or tail, 1
training, 2 payload), ``in_first`` on both samples of the first training and
first payload symbols, and ``in_last`` on both samples of the last payload
symbol.

.. list-table:: normal burst, EQ_TAPS 5
   :header-rows: 1

   * - event
     - cycle
   * - ``slot_start`` at the pins
     - 0
   * - settings sampled, stored state cleared
     - 1
   * - ``busy`` high
     - 2
   * - all four seed words received
     - 12 at the latest
   * - last position of the search compared
     - 131
   * - sample n at the back end
     - n + 42
   * - ``sym_last``
     - last payload sample + 49
   * - writeback words 0 to 3
     - last payload sample + 54 to + 57
   * - ``busy`` low
     - last payload sample + 58

``sym_last`` follows the back end's output latency and comes 48, 49, 49 and 50
cycles after the last payload sample for ``EQ_TAPS`` of 3, 4, 5 and 6. The
other figures do not depend on ``EQ_TAPS``.

A burst fails in three cases, and then puts out a single beat with
``sym_valid``, ``sym_first``, ``sym_last`` and ``sym_error`` set,
``sym_data`` 0 and ``sym_leaf`` the slot's leaf, and writes nothing back.

.. list-table::
   :header-rows: 1

   * - case
     - failure beat
     - ``busy`` low
   * - best metric below the threshold (missed preamble)
     - cycle 134
     - cycle 135
   * - found and marked late (late preamble), g the first position that
       marks it: a guard position, 127 for a best position of 125 or 126
       after a found position 62 or 63, or p + 64 for a best position p of
       125 or 126 without its repeat
     - cycle 135 for g up to 128, cycle g + 7 for a later g
     - one cycle after the failure beat
   * - ``slot_end`` before the cycle of the first payload sample
     - 2 cycles after ``slot_end``
     - 3 cycles after ``slot_end`` and not before cycle 14, or 14 cycles
       after it when the stream had begun, once its tail has left the
       derotator

After an early ``slot_end`` the stream stops with the sample then at entry 36,
followed by the 8 tail samples.

The decision, found or missed, is made in cycle 133, and a missed preamble's
failure beat follows in cycle 134. Position g is compared in cycle g + 5, and
a late preamble fails in the cycle after both the decision and the mark, so
its failure beat comes in cycle 135 at the earliest and cycle 197 at the
latest (g = 190, a best position of 126 without its repeat). No sample has
been streamed by then, so nothing reaches the back end.

A ``slot_end`` in cycle s reaches the controller in cycle s + 1, together
with the decision when s is 132. It fails a burst that has not failed yet, and
is ignored after a failure beat. Bit 0 of status byte 1 is clear for s up to
132, because the decision is not yet taken, and set for a later s when the
preamble was found. When the failure beat of the ``slot_end`` falls in the
cycle of the burst's own failure beat, a single beat is put out and counted
once. A missed preamble with s = 132 then sets bits 2 and 5, and a late
preamble sets bits 2, 5 and 6 with bit 0 clear.

Seed load and writeback
-----------------------

The leaf store sends the four seed words after ``slot_start``. Words 0 to 2
pass to the back end one cycle after they reach the pins. The lane keeps the
fields of word 3 that it uses, cleared at the slot start, so a burst that
receives no word 3 runs with a seed frequency of 0 and no stored state. An
assertion in ``lane_burst_ctrl`` fails when fewer than four seed words have
arrived by cycle 12. The check is made in cycle 13, and ``busy`` keeps the
lane clock to it however early the slot ends (see "Busy and the slot gap").

A burst that reached tracking writes back on four consecutive cycles, with
``wb_index`` 0 to 3 and ``wb_leaf`` the slot's leaf. Words 0 to 2 are the back
end's ``taps_word0`` to ``taps_word2`` of the cycle before each word. The
first word is taken 11 cycles after the last payload sample reached the back
end, when the LMS loop (10 cycles at most) has applied its update.

.. list-table:: word 3
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - frequency, signed, 2^-20 turn per sample; the NCO seed of the next burst
   * - 22:16
     - timing d, 0 to 64
   * - 23
     - 0
   * - 24
     - polarization order, 1 when received X carries the Y sequence
   * - 31:25
     - 0
   * - 47:32
     - direct metric D at the best position
   * - 63:48
     - cross metric X at the best position
   * - 126:64
     - 0
   * - 127
     - 1, the word was written by a lane

The frequency field always seeds the NCO. The timing and order are used only
when bit 127 is set and settings byte 4 bit 1 is 1. The word 3 of 0 that a
leaf without a valid flag receives therefore means no stored state and a seed
of 0.

Busy and the slot gap
---------------------

``busy`` is registered. It rises 2 cycles after ``slot_start`` and falls in
the cycle after the last symbol beat, the last writeback word and the last
sample of the derotator have left, but not before cycle 14, so that the seed
check of cycle 13 has its clock however early the slot ends. Every output
register holds 0 whenever
its valid is 0, so every output is at 0 when ``busy`` falls and stays there
while the clock is gated.

With d = 64 the last payload sample arrives in the slot's last cycle. The
lane takes the next ``slot_start`` from 56 cycles after ``slot_end``, its last
writeback word leaves at 57 and ``busy`` is low from 58. The guard of *Interface*, "Burst
format", puts the next ``slot_start`` 65 cycles after ``slot_end`` at the
earliest, so the lane needs no wider gap than the guard. An assertion in
``lane_burst_ctrl`` fails if ``slot_start`` arrives while the lane is not
idle.

Settings
--------

The lane samples the ring node's ``dsp_clk`` copy of the settings one cycle
after ``slot_start`` and keeps them to the end of the burst. The step size
and gain codes go to the back end unchanged, and their meaning is given in
*Lane back end*. ``CFG_DEFAULTS`` is 0x0000_0003_0180_0496.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - name
     - default
     - meaning
   * - 0
     - 3:0
     - ``mu_train``
     - 6
     - LMS step size code in training (``cfg_mu_train``)
   * - 0
     - 7:4
     - ``mu_track``
     - 9
     - LMS step size code in tracking (``cfg_mu_track``)
   * - 1
     - 3:0
     - ``cr_gain``
     - 4
     - carrier loop gain code (``cfg_cr_gain``)
   * - 2, 3
     - 15:0
     - ``threshold``
     - 384
     - detection threshold on the best metric, byte 2 low
   * - 4
     - 0
     - ``refine``
     - 1
     - 1 refines the seed frequency by the estimate, 0 keeps the seed
   * - 4
     - 1
     - ``use_stored``
     - 1
     - 1 uses the stored timing and polarization order of a written word 3

The other bits of bytes 1 and 4, and bytes 5 to 7, are reserved and read back
as written.

Status
------

The status bytes are live ``dsp_clk`` registers, captured by the ring node as
a snapshot. Values of two bytes have the low byte first. A dsp reset clears
them. The fields of the last burst are updated with its failure beat or its
last writeback word.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bits 2:0 phase: 0 idle, 1 acquisition, 2 training, 3 tracking, 4 drain
   * - 1
     - last burst: bit 0 found, bit 1 written back, bit 2 failed, bit 3
       polarizations swapped, bit 4 stored state used, bit 5 slot ended
       early, bit 6 late preamble (bit 0 clear)
   * - 2, 3
     - best metric of the last burst
   * - 4, 5
     - frequency of the last burst
   * - 6
     - timing d of the last burst
   * - 7
     - leaf of the last burst
   * - 8, 9
     - bursts written back, modulo 2^16
   * - 10, 11
     - failed bursts, modulo 2^16
   * - 12, 13
     - the back end's error power (``stat_error_power``)
   * - 14
     - slots whose four seed words had not all arrived by cycle 12, held at
       255
   * - 15
     - 0

A failure beat takes the acquisition's results as they stand. For a missed or
late preamble, bytes 2, 3 and 6 and bits 3 and 4 of byte 1 are those of the
burst. Bytes 4 and 5 hold the last frequency estimate that the lane completed,
which is that of an earlier slot. A burst's own estimate starts when position
p + 64 is compared, and a failure beat from cycle p + 95 on reports it, so
every missed or late failure beat shows an earlier estimate. The estimate runs
in every slot, found or not, until the slot ends, and its register is not
reset, so bytes 4 and 5 are undefined after a dsp reset until the first slot's
estimate has been completed. A ``slot_end`` stops the acquisition (see
"Acquisition gate"), so a slot ended in cycle 131 or earlier makes no
decision, and one ended before its estimate was complete completes none. For
such a slot, bits 3 and 4 of byte 1 and byte 6 hold the last decision that the
lane made, in an earlier slot, and bytes 2 and 3 the best metric of the
positions compared so far. With ``slot_end`` in cycle 132 they are the slot's
own, and bit 0 is clear. A slot that ends during training has its own
estimate in bytes 4 and 5.

Resets
------

The lane registers ``dsp_rst_n`` once. The strobes of the input registers
(``smp_valid``, ``slot_start``, ``slot_end``, ``seed_valid``) are cleared by
the pin itself, so an event in a cycle with ``dsp_rst_n`` low is ignored and
one in the first cycle after it rises is taken. The rest of the lane is reset
one cycle later. A burst in progress is dropped without a failure beat or a
writeback, and every output is 0 from two cycles after ``dsp_rst_n`` falls. The
ring-side ports belong to the ring node (*Interface*, "Register ring").

Clock gates
-----------

Registers that load only in part of a slot take ``dsp_clk`` through a clock
gate in place of a hold multiplexer. Every gate is a ``bmrx_clock_gate_lvt``,
an LVT ICG cell, placed in the RTL, and synthesis adds none of its own. A gate
that is open in cycle k passes the clock edge at the end of that cycle.

Every enable also holds the lane's internal reset, so every gate is open from
the cycle after ``dsp_rst_n`` falls at the pins to the cycle after it rises.
These are exactly the cycles in which the registers behind the gates reset,
because they reset from the registered ``dsp_rst_n`` (see "Resets"). The ring
node's gate takes ``ring_rst_n`` in the same way. Every gate's test enable is
``scan_en``, so every gate is open in shift mode. In a capture cycle
``scan_en`` is 0 and each gate follows its enable as the chains left it. No
gate is enabled by the lane being idle, which is the top's regional gate's
task.

.. list-table::
   :header-rows: 1

   * - gate
     - module
     - registers
     - enable, besides reset
     - open
   * - ``u_acquisition_gate``
     - ``lane_acquisition``
     - 1,570: delay-line entries 37 to 62 (676), correlators (296), peak
       search (183), decision (11), frequency estimate (404)
     - the registered ``slot_start``, or ``acquiring``
     - cycles 1 to 226 of every slot, or to cycle s + 1 after a
       ``slot_end`` in cycle s
   * - ``u_settings_gate``
     - ``lane_burst_ctrl``
     - 63: settings (30), leaf, stream end and last symbol of the slot (33)
     - the registered ``slot_start``
     - cycle 1
   * - ``u_stored_gate``
     - ``lane_burst_ctrl``
     - 25: the fields of seed word 3
     - the registered ``slot_start``, or seed word 3
     - cycle 1, and the cycle after seed word 3 at the pins
   * - ``u_status_gate``
     - ``lane_burst_ctrl``
     - 84: status bytes 1 to 11
     - a failure beat or the last writeback word, as the controller issues it
     - one cycle a burst
   * - ``u_holding_gate``
     - ``lane_ring_node``
     - 64: the holding registers, on ``ring_clk``, with their byte enables
     - a ring write to a settings byte that is not refused
     - the ``ring_clk`` cycle of each such write

Behind the holding gate each holding byte keeps its own enable, which is high
on the last byte of a complete write frame to the byte's address while
``COMMIT`` is not pending. The gate's enable is the OR of the eight byte
enables, so a write loads only its own byte, and a refused write or a frame
cut short loads none.

The back end's eleven gates are listed in *Lane back end*, "Clock gates". Of
the lane's 4,823 registers in synthesis, 2,581 are behind a gate.

Each gate is placed at the centre of the registers that it drives and is
copied for each cluster where those spread more than 30 um in either
direction. The tree builder builds the tree below each gate first and then
the lane's tree above it, in which the gate's clock pin is a sink with the
latency of its own tree, so the gated registers are balanced against the
ungated ones (``flow/common/clock_gates.tcl``).

The enables are registers, or a few gates on registers, except that of the
status gate, whose failure beat compares the 14-bit offset with a constant
(about seven gate levels). The gates sit higher in the clock tree than the
registers that launch their enables, so an enable path loses up to about
200 ps against a register path. In the lane's synthesis, timed at the slow
corner with ideal clocks, every enable meets its gate with at least 369 ps to
spare. The latest is the reset term, at about 495 ps through the reset's
fan-out, so each gate keeps about 170 ps after the tree's loss. Sign-off's
slack check times every gating check on the routed lane with propagated
clocks.

The gates change no port of the lane in any cycle. A gated register loads a
new value in every cycle in which it would load on the ungated clock, except
the acquisition's delay line and pipeline registers, which stop outside the
gate's window (see "Acquisition gate"). The only other loads are those in
reset of registers that have no reset of their own (the slot fields, and in
the back end the taps and the delay line), and nothing reads these before the
next slot start or seed word loads them again.

Each module with a gate asserts, on its ungated clock, that the gate's enable
is high in every cycle in which a register behind it loaded before (in reset,
and under the load condition that the gate replaced). The delay line and the
pipeline registers of the acquisition loaded on every cycle, so the
acquisition's assertion covers the conditional loads of the peak search, the
decision and the frequency estimate, which span the cycles that the results
depend on.

Acquisition gate
~~~~~~~~~~~~~~~~

The gate opens with the registered ``slot_start`` in cycle 1, and the
``acquiring`` flag, set in the same edge, holds it open until age 225 (cycle
226). By then the decision has been made in cycle 133, the last late mark by
cycle 195, and the frequency estimate has loaded its result and
returned its counter to idle. The estimate starts when position p + 64 is
compared, in cycle p + 69, and its counter reaches idle 31 cycles later, with
the edge at the end of cycle 226 for p = 126. A ``slot_start`` that arrives
while the gate is still open sets the flag again, and a dsp reset clears it.

A ``slot_end`` in cycle s that comes while the gate is open stops the
acquisition. The registered ``slot_end`` reaches it in cycle s + 1, and in
that cycle no decision is taken, no estimate starts, and the estimate's
sequence returns to idle with its valid flags clear. The same edge clears
``acquiring`` and sets the age to its idle value, so the gate stays closed
from cycle s + 2 to the next slot start. The top's wake term passes the edge
at the end of cycle s + 1 (*Top*, "Clock control"), so nothing of the slot's
acquisition is left for a later opening of the lane clock, such as one for a
settings transfer, and a lane on the gated clock decides and estimates exactly
as one on ``dsp_clk`` itself.

After the gate closes, every register behind it that a later cycle reads holds
its last value of the slot: the decision, the best metric and position, the
late mark, the frequency and its ready flag. The ungated lane loaded none of
them again before the next slot start either. The decision strobe has fallen
in cycle 134, and the estimate's counter is idle with its valid flags clear.

The delay-line entries 37 to 62, the correlators' registers and the peak
search's metric and held correlations loaded on every cycle. While the gate is
closed they keep the values of the last closing, where the ungated lane held
the samples just before the slot start. None of these values reaches a result.

- Sample n reaches entry j in cycle n + 2 + j. The gated entries first shift
  at the end of cycle 1, so entry j from 37 on holds the ungated lane's value
  from cycle j - 35 on, and all 63 entries do from cycle 27. The half sums
  follow in cycle 28, the correlations in 29, and the metrics and held
  correlations in 30.
- The first value that a result takes from them is the metric of position 62,
  compared in cycle 67 (age 66). It is formed from the line of cycle 64, whose
  entries 37 to 62 hold samples 25 to 0, all shifted in after the gate opened.
- Before age 66 the search replaces nothing, takes neither correlation for the
  estimate and has no guard, because each of these waits for an age of its
  own. The decision loads at age 131. The estimate's sums load only with its
  valid flags, which are clear while its counter is idle.

The gate could therefore open as late as cycle 38 without a change at the
ports, and it needs no earlier opening.

While the gate is closed, the 494 bits that the correlators read from the even
entries 0 to 36 are forced to zero, so that the adders stand still while the
data path shifts those entries on every cycle. Each of the 19 entries has its
own copy of the flag (``tap_enable``), set and cleared with ``acquiring``, and
the masked bits are kept wires, so that synthesis keeps the mask at the
adders' inputs. The mask is lifted from cycle 2, long before the line of cycle
64 is read.
