Lane back end
=============

The back end turns the lane's derotated T/2 samples into DP-QPSK decisions. A
2x2 butterfly equalizer of four filters (``hxx``, ``hxy``, ``hyx``, ``hyy``)
with ``EQ_TAPS`` complex taps each makes one X and one Y output per symbol. It
computes them on one set of multipliers, the X products in one cycle and the Y
products in the next. Each output is derotated by its own polarization's
carrier phase and sliced. The error against the known training symbol, or
against the decision in the payload, is rotated back by the carrier phase and
drives an LMS update of the taps. The taps are seeded at every burst from the
leaf store words and can be read back in the same format.

``model/lane_backend.py`` is the bit-accurate model of this unit. Its
``LaneBackend.cycle`` steps one clock cycle, and ``decide`` takes one burst's
samples with their tags and returns the decisions with their tags.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``lane_backend``
     - the unit as the lane instantiates it
   * - ``lane_equalizer``
     - delay line, symbol tags, products and adder tree
   * - ``lane_carrier``
     - derotation of the equalizer output, phase detector, loop filter and
       phasor table
   * - ``lane_slicer``
     - decisions and the output beats
   * - ``lane_lms``
     - error, error rotated back with the step size, gradient products, tap
       accumulators, seed load, writeback words and error power
   * - ``lane_training_gen``
     - the training symbols of both polarizations
   * - ``lane_be_phasor``
     - cosine and sine table

Ports
-----

``lane_backend`` has one parameter, ``EQ_TAPS``, from 3 to 6. Every port is
synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift mode, holds every clock gate open
   * - ``in_valid``
     - in
     - 1
     - a sample on both polarizations
   * - ``in_phase``
     - in
     - 1
     - 0 on the on-time sample of a symbol, 1 on the sample half a symbol later
   * - ``in_xi``, ``in_xq``, ``in_yi``, ``in_yq``
     - in
     - 4 x 8
     - signed samples, 127/64 of the 6-bit input scale
   * - ``in_kind``
     - in
     - 2
     - 0 preamble or tail, 1 training, 2 payload, the same on both samples of a
       symbol
   * - ``in_first``
     - in
     - 1
     - on both samples of the first training and the first payload symbol
   * - ``in_last``
     - in
     - 1
     - on both samples of the last payload symbol
   * - ``seed_valid``, ``seed_index``, ``seed_data``
     - in
     - 1 + 2 + 128
     - tap word 0, 1 or 2 of the leaf store
   * - ``cfg_mu_train``, ``cfg_mu_track``, ``cfg_cr_gain``
     - in
     - 3 x 4
     - step size and loop gain codes, stable during a burst
   * - ``burst_start``
     - in
     - 1
     - pulse at the slot start
   * - ``out_valid``, ``out_data``, ``out_first``, ``out_last``
     - out
     - 1 + 4 + 1 + 1
     - one beat per payload symbol, decisions XI, XQ, YI, YQ in bits 3 to 0
   * - ``taps_word0`` to ``taps_word2``
     - out
     - 3 x 128
     - current taps in the leaf store format
   * - ``stat_error_power``
     - out
     - 16
     - mean squared error

The outputs are registered except the tap words, which are rounded from the
accumulators without a register.

Sample stream
-------------

The delay line moves on every sample with ``in_valid`` set. From the first
sample of the first training symbol to 8 cycles after the last sample of the
last payload symbol, samples must arrive in consecutive cycles. The Y products
and the gradient window rely on the line moving once in every cycle, and
``lane_backend`` asserts that ``in_valid`` stays high over that span. Outside
it, gaps are allowed. The window of the first training symbol reaches back at
most one symbol before it, so the stream must begin at least that far ahead.

A symbol's tags are taken from its on-time sample. Symbols of kind 0 pass
through the pipeline but update nothing and put out nothing.

Equalizer
---------

Index 0 of the delay line holds the newest sample, and tap k of a filter
multiplies the sample k places back. The window closes on the sample that
puts an on-time sample at the centre index ``EQ_TAPS/2``, rounded down. The
output of a window estimates the symbol whose on-time sample sits at the
centre. That symbol lies D symbols before the symbol of the closing sample,
and the output carries its tags. The default seed (64 at the centre of
``hxx`` and ``hyy``) is therefore the identity.

=======  ======  ======================  ===============  ==============
EQ_TAPS  centre  window closes on phase  reference delay  output latency
=======  ======  ======================  ===============  ==============
3        1       1                       0                6
4        2       0                       1                7
5        2       0                       1                7
6        3       1                       1                8
=======  ======  ======================  ===============  ==============

The output latency counts cycles from the on-time sample of a symbol to the
cycle in which its beat is on ``out_valid``.

When the window is closed, with x[k] and y[k] the samples at index k,

- z_X = sum over k of hxx[k] x[k] + hxy[k] y[k]
- z_Y = sum over k of hyx[k] x[k] + hyy[k] y[k]

For each k the products stage forms the complex sum of the two tap products
in one term, and the adder tree adds the ``EQ_TAPS`` terms with 16 (half an
output step), shifts right by 5 and saturates to 9 bits. The Y products come
one cycle after the X products, when the line has moved one place, so they
read indices k + 1.

Carrier recovery
----------------

Each polarization has its own phase θ and frequency f, both in units of
2^-24 turn and wrapping modulo a turn. The equalizer output is derotated by
e^-jθ, with the phasor taken from the top 8 bits of θ, and rounded.

- r_I = (z_I c + z_Q s + 32) >> 6
- r_Q = (z_Q c - z_I s + 32) >> 6

c and s come from a quarter-wave table of 64 sin(2πk/256), rounded, for k
from 0 to 64, and are at most 64.

The phase detector is Im(r conj(d)), with d the reference point of the
symbol. It is formed from the error as e_I d_Q - e_Q d_I, where d_I and d_Q
are +1 or -1. With g the gain code and p the detector value, the loop updates
once per symbol of kind 1 or 2.

- θ <- θ + ((p 2^15) >> g) + f
- f <- f + ((p 2^15) >> (2g + 1))

Both shifts are arithmetic. The phasor table is read one cycle after the
update, and a derotation uses the phase updated from the symbol two symbols
before it on the same polarization. At the reference amplitude a phase error
of Δ radians gives p of about 96Δ, so the loop's proportional gain is about
1.18 x 2^-g and its integral gain 1.18 x 2^-(2g+1), with a damping of about
0.77 at every code. ``burst_start`` clears θ and f and sets both phasors to 1.
During training the reference point is the training symbol, so the loop is
data-aided there.

Slicer
------

A decision bit is 1 for a negative component of r, and 0 for zero. The X
decisions are held for one cycle, and a beat of a payload symbol leaves on the
cycle after its Y decision, with ``out_first`` and ``out_last`` from its tags.
No beat leaves for symbols of kind 0 or 1.

LMS update
----------

The error is e = 48 d - r, saturated to 8 bits, so the reference points are
at plus or minus 48 per component. That is twice the sample level of a
symbol of 12 input steps after the front end's gain of 127/64. In training d
is the training symbol, and in the payload the decision.

The error is rotated back by the phasor that derotated its output and scaled
by the step size code m (``cfg_mu_train`` in training, ``cfg_mu_track`` in the
payload). With n = m + 1,

- b_I = e_I c - e_Q s and b_Q = e_Q c + e_I s
- g = (b + 2^(n-1)) >> n, saturated to 6 bits

The gradient sample is the top six bits of the stored sample with an implied
half step below them, the odd 7-bit value {s[7:2], 1}. For each k the update
adds g conj(s) to a 16-bit accumulator and saturates. The X error updates
``hxx`` from the X samples and ``hxy`` from the Y samples, and the Y error
updates ``hyx`` and ``hyy``. The samples are those of the window that made the
output, read at indices k + 4 for X and k + 5 for Y because the line has moved
since. One adder for each tap index and input polarization serves the X
filter and the Y filter in turn. The multipliers use the top 8 bits of each
accumulator, truncated.

With e and the samples in input sample steps and the taps in units of 1.0,
the step size is μ = 2^-(9+m).

This is a delayed LMS. An update from the output of symbol n is first used by
the products of symbol n + 3, and symbols n + 1 and n + 2 are filtered with the
taps as they were before it. The model reproduces this cycle by cycle.

Schedule and LMS loop
---------------------

The worst case of the loop is the older sample of a window and the Y output.

=====  ===============================================================
cycle  step
=====  ===============================================================
0      older sample enters the delay line
1      closing sample enters
2      X products
3      Y products, X adder tree
4      Y adder tree, X derotation, decision and error
5      Y derotation, decision and error, X error rotated back with step
6      Y error rotated back with step, X gradient and accumulate
7      Y gradient and accumulate
8      X products of the third symbol after, with the X update
9      Y products of the third symbol after, with the Y update
=====  ===============================================================

The loop is 9 cycles for Y and 8 for X, against the limit of 10. An
accumulator takes its update in one cycle, one cycle before its filter's next
product cycle, so one stage between the adder tree and the accumulate can be
split without changing the symbol timing. ``lane_lms`` stamps every window
with the cycle count of its older sample and asserts, on the first Y product
cycle after each Y update, that the loop took 10 cycles or fewer.

Fixed-point formats
-------------------

Integer values are in two's complement. A step is the least significant bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - sample
     - 8
     - input sample steps
   * - tap to the multipliers
     - 8
     - 64 is 1.0
   * - tap accumulator
     - 16
     - 2^-8 tap steps, saturating
   * - products term for one index
     - 18
     - tap steps times sample steps
   * - adder tree sum
     - 21
     - tap steps times sample steps
   * - equalizer output z
     - 9
     - half sample steps, saturated
   * - phasor c, s
     - 8
     - 64 is 1.0
   * - derotated output r
     - 12
     - half sample steps
   * - error e
     - 8
     - half sample steps, saturated, reference points at 48
   * - rotated-back error b
     - 17
     - 64 times half sample steps
   * - gradient error g
     - 6
     - saturated, scale set by the step size code
   * - gradient sample
     - 7
     - odd values, two sample steps per step
   * - phase θ, frequency f
     - 24 + 24
     - 2^-24 turn
   * - phase detector p
     - 10
     - half sample steps
   * - error power accumulator
     - 21
     - 32 times the mean in half sample steps squared

Training symbols
----------------

``lane_training_gen`` holds the two PRBS9 registers (x^9 + x^5 + 1, seeds 0x1FF
for X and 0x0F0 for Y) and steps each twice per training symbol, I bit first.
It restarts from the seeds on the first training symbol, so the symbols equal
``TRAINING_X`` and ``TRAINING_Y`` of ``model/sequences.py``. The X symbol is
used in the X error cycle, and the Y symbol is kept for the Y error cycle.

Seed and writeback
------------------

A seed word loads taps 8w to 8w + 7 of word w into the top 8 bits of their
accumulators and clears the lower 8 bits. Tap t belongs to filter t / 6 at
index t mod 6, and slots with an index from ``EQ_TAPS`` to 5 are ignored. A
seed word takes precedence over an update of the same accumulator in the same
cycle. Seeds must arrive before the first training sample.

The tap words carry every tap rounded half up from its accumulator
((a + 128) >> 8), saturated at 127, in the same layout. Slots with an index
from ``EQ_TAPS`` to 5 read 0. A word loaded and read back without updates is
unchanged.

Settings
--------

.. list-table::
   :header-rows: 1

   * - setting
     - meaning
     - lane default
   * - ``cfg_mu_train``
     - training step size μ = 2^-(9+m), codes of 4 and below diverge at 6 taps
     - 6, μ = 2^-15
   * - ``cfg_mu_track``
     - payload step size, same scale
     - 9, μ = 2^-18
   * - ``cfg_cr_gain``
     - carrier loop gain code g
     - 4, proportional gain 0.074, integral gain 0.0023

At the defaults, starting from the default seed, the error fell to within
twice its payload level after 50 to 240 training symbols in the model, over
polarization rotations up to a full swap. The carrier loop tracked residual
frequency offsets of up to 0.02 rad per symbol.

Error power
-----------

For every symbol of kind 1 or 2 and each polarization, q = e_I^2 + e_Q^2 of
the 8-bit error enters an exponential mean, A <- A + q - (A >> 5), and
``stat_error_power`` is A >> 5. The mean thus weighs the last 16 symbols or so,
in half sample steps squared. A reference point has a power of 4608, so 10
log10(4608 / ``stat_error_power``) estimates the SNR at the slicer.
``burst_start`` clears it.

Burst start and reset
---------------------

``burst_start`` clears the pipeline's valid flags, the symbol tags, both
carrier loops and the error power. It leaves the taps and the delay line as
they are. The seed words then load the taps. ``rst_n`` clears the same
registers and the training registers. The taps and the data registers have no
reset and are undefined until the first seed.

Clock gates
-----------

The banks that load under a condition take ``clk`` through a
``bmrx_clock_gate_lvt`` gate in place of their hold multiplexers, as in the
rest of the lane (*Lane*, "Clock gates"). Every gate is open while ``rst_n``
is low and while ``scan_en`` is high. The counts are those of ``EQ_TAPS`` 3.

.. list-table::
   :header-rows: 1

   * - gate
     - module
     - registers
     - enable, besides reset
     - open
   * - ``u_line_gate``
     - ``lane_equalizer``
     - 224: delay line (128) and gradient tail (96)
     - ``in_valid``
     - every cycle of the sample stream
   * - ``u_x_word0_gate``
     - ``lane_lms``
     - 160: taps into output X in seed word 0
     - seed word 0, or an X update
     - the seed word's cycle, and one cycle a symbol in training and payload
   * - ``u_x_word1_gate``
     - ``lane_lms``
     - 32: taps into output X in seed word 1
     - seed word 1, or an X update
     - as above
   * - ``u_y_word1_gate``
     - ``lane_lms``
     - 96: taps into output Y in seed word 1
     - seed word 1, or a Y update
     - as above
   * - ``u_y_word2_gate``
     - ``lane_lms``
     - 96: taps into output Y in seed word 2
     - seed word 2, or a Y update
     - as above
   * - ``u_power_gate``
     - ``lane_lms``
     - 21: error power accumulator
     - ``burst_start``, or an error power term
     - every cycle of training and payload symbols, and ``burst_start``
   * - ``u_step_gate``
     - ``lane_training_gen``
     - 18: both training registers
     - a training step
     - one cycle a training symbol
   * - ``u_x_loop_gate``
     - ``lane_carrier``
     - 48: phase and frequency of X
     - ``burst_start``, or an X detector value
     - one cycle a symbol in training and payload, and ``burst_start``
   * - ``u_y_loop_gate``
     - ``lane_carrier``
     - 48: phase and frequency of Y
     - ``burst_start``, or a Y detector value
     - as above
   * - ``u_x_phasor_gate``
     - ``lane_carrier``
     - 16: cosine and sine of X
     - ``burst_start``, or an X table read
     - as above
   * - ``u_y_phasor_gate``
     - ``lane_carrier``
     - 16: cosine and sine of Y
     - ``burst_start``, or a Y table read
     - as above

A tap's gate belongs to its seed word and its output, so that a gate opened
for one seed word never loads the taps of another. For ``EQ_TAPS`` of 3 to 6
the taps into X lie in words 0 and 1 and those into Y in words 1 and 2. In the
cycles in which its gate is open, a tap takes its seed word if one is present
and its update otherwise. In reset the taps and the delay line take
meaningless values, which the seed words and the stream replace before any
output depends on them.

``lane_equalizer``, ``lane_lms``, ``lane_carrier`` and ``lane_training_gen``
assert that each gate's enable is high in every cycle in which a register
behind it loaded before. The outputs, the writeback words and the LMS loop are
unchanged in every cycle.

Checks and size
---------------

A unit testbench drives the back end from a simulated channel (T/2 raised
cosine pulses, polarization rotation, residual frequency offset, echoes,
noise, 6-bit quantization scaled by 2) with the tags of the burst format, and
compares every output beat, both writeback snapshots and the error power with
the model. Each run has two bursts of 300 payload symbols, the second seeded
with the first one's writeback, at an SNR of 20 dB.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - RTL against the model, ``EQ_TAPS`` 3 to 6, three channels each, two
       bursts per run
     - equal in every beat, tap word and error power, 12 of 12 runs
   * - RTL against the model, 4095 payload symbols, ``EQ_TAPS`` 5 and 6
     - equal, no symbol errors
   * - RTL in the four-state simulator, ``EQ_TAPS`` 5
     - equal to the model
   * - payload decisions after 256 training symbols, the runs above
     - equal to the transmitted symbols
   * - model alone, 20 random channels for each ``EQ_TAPS`` at 20 dB and at
       16 dB
     - no symbol errors in 160 bursts
   * - LMS loop, measured by the assertion
     - 9 cycles for Y, 8 for X
   * - loop assertion with its limit set to 8, and a gap in the training
       samples
     - both assertions fire

A trial synthesis at the slow corner (SS, LVT, no uncertainty, 100 ps input
and output delay) meets the 941 ps clock at every ``EQ_TAPS``. At 5 taps the
back end still meets about 850 ps, and at 6 taps about 880 ps. The deepest
stages are the products, the error rotated back with the step size, and the
derotation with decision and error.

=======  =========  ======  =======  ======  ========
EQ_TAPS  equalizer  LMS     carrier  slicer  back end
=======  =========  ======  =======  ======  ========
3        5,024      6,101   1,677    30      13,054
4        6,530      7,505   1,677    30      16,119
5        8,194      8,836   1,677    30      19,204
6        9,807      10,285  1,677    30      22,657
=======  =========  ======  =======  ======  ========

The units were synthesized alone as well, so their counts do not add up
exactly to the back end's. At 5 taps the four units take 19,200 cells against
a plan of 14,500. The
gradient products and the 16-bit accumulators make most of the difference in
the LMS update. A sign-data gradient would save about 2,800 cells at 5 taps
but raised the training error power by up to 1 dB at 6 taps in the model, so
it is not used.
