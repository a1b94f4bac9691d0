"""Fixed-point model of the lane back end: equalizer, LMS, carrier loop and slicer."""

import math

from sequences import TRAINING_SYMBOLS, TRAINING_X, TRAINING_Y

SAMPLE_BITS = 8
TAP_BITS = 8
TAP_FRACTION = 8
ACCUMULATOR_BITS = TAP_BITS + TAP_FRACTION
Z_BITS = 9
Z_SHIFT = 5
REFERENCE = 48
PHASOR_ONE = 64
ERROR_BITS = 8
GRADIENT_ERROR_BITS = 6
STEP_SHIFT = 1
PHASE_BITS = 24
LUT_BITS = 8
PHASE_GAIN_SHIFT = 15
POWER_SHIFT = 5
GRADIENT_OFFSET = 4
SEED_X = 0x1FF
SEED_Y = 0x0F0

KIND_IDLE = 0
KIND_TRAINING = 1
KIND_PAYLOAD = 2

FILTER_XX = 0
FILTER_XY = 1
FILTER_YX = 2
FILTER_YY = 3


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def quarter_table():
    return [int(math.floor(PHASOR_ONE * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(65)]


QUARTER = quarter_table()


def phasor(theta):
    index = theta >> (PHASE_BITS - LUT_BITS)
    quadrant = index >> 6
    k = index & 63
    near = QUARTER[k]
    far = QUARTER[64 - k]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def training_step(state):
    # two register steps of x^9 + x^5 + 1, one symbol
    first = ((state >> 8) ^ (state >> 4)) & 1
    second = ((state >> 7) ^ (state >> 3)) & 1
    return ((state << 2) | (first << 1) | second) & 0x1FF


def training_bits(state):
    return (state >> 8) & 1, (state >> 7) & 1


def gradient_sample(value):
    # top six bits of the sample with an implied half LSB below them
    return ((value >> 2) << 1) | 1


def center_index(eq_taps):
    return eq_taps // 2


def close_phase(eq_taps):
    return center_index(eq_taps) % 2


def reference_delay(eq_taps):
    return center_index(eq_taps) // 2


def delay_line_length(eq_taps):
    return eq_taps + GRADIENT_OFFSET + 1


class LaneBackend:
    def __init__(self, eq_taps=3, mu_train=6, mu_track=9, cr_gain=4):
        if not 3 <= eq_taps <= 6:
            raise ValueError("EQ_TAPS must be 3 to 6")
        self.eq_taps = eq_taps
        self.mu_train = mu_train
        self.mu_track = mu_track
        self.cr_gain = cr_gain
        self.closing = close_phase(eq_taps)
        self.delay = reference_delay(eq_taps)
        self.reset()

    def reset(self):
        taps = self.eq_taps
        self.line = [(0, 0, 0, 0)] * delay_line_length(taps)
        self.history = [(0, 0, 0)] * 2
        self.close = 0
        self.y_pending = 0
        self.product_valid = 0
        self.product_pol = 0
        self.product_tag = (0, 0, 0)
        self.product = [(0, 0)] * taps
        self.z_valid = 0
        self.z_pol = 0
        self.z_tag = (0, 0, 0)
        self.z = (0, 0)
        self.train_state_x = SEED_X
        self.train_state_y = SEED_Y
        self.train_y = (0, 0)
        self.decision_x = (0, 0)
        self.out = (0, 0, 0, 0)
        self.error_valid = 0
        self.error_pol = 0
        self.error_shift = STEP_SHIFT
        self.error = (0, 0)
        self.error_reference = (0, 0)
        self.error_phasor = (PHASOR_ONE, 0)
        self.step_valid = 0
        self.step_pol = 0
        self.step_error = (0, 0)
        self.accumulator = [[(0, 0)] * taps for _ in range(4)]
        self.detector_valid = 0
        self.detector_pol = 0
        self.detector = 0
        self.theta = [0, 0]
        self.frequency = [0, 0]
        self.lookup_valid = 0
        self.lookup_pol = 0
        self.phasor = [(PHASOR_ONE, 0), (PHASOR_ONE, 0)]
        self.power_valid = 0
        self.power_sample = 0
        self.power = 0

    def tap(self, filter_index, k):
        real, imag = self.accumulator[filter_index][k]
        return real >> TAP_FRACTION, imag >> TAP_FRACTION

    def taps_words(self):
        words = [0, 0, 0]
        for t in range(24):
            filter_index, k = divmod(t, 6)
            if k >= self.eq_taps:
                continue
            real, imag = self.accumulator[filter_index][k]
            half = 1 << (TAP_FRACTION - 1)
            tap_real = saturate((real + half) >> TAP_FRACTION, TAP_BITS) & 0xFF
            tap_imag = saturate((imag + half) >> TAP_FRACTION, TAP_BITS) & 0xFF
            w, s = divmod(t, 8)
            words[w] |= (tap_real | (tap_imag << 8)) << (16 * s)
        return words

    def error_power(self):
        return self.power >> POWER_SHIFT

    def cycle(self, valid=0, phase=0, sample=(0, 0, 0, 0), kind=0, first=0, last=0,
              seed_valid=0, seed_index=0, seed_data=0, burst_start=0):
        taps = self.eq_taps
        clear = burst_start

        # delay line and symbol tags
        line = self.line
        if valid:
            line = [tuple(wrap(v, SAMPLE_BITS) for v in sample)] + self.line[:-1]
        history = self.history
        if clear:
            history = [(0, 0, 0)] * 2
        elif valid and phase == 0:
            history = [(kind, first, last), self.history[0]]
        close = int(bool(valid and phase == self.closing and not clear))

        # products, X in the cycle after the window closes and Y in the next
        if self.y_pending:
            pol = 1
            offset = 1
            pair = (FILTER_YX, FILTER_YY)
            tag = self.product_tag
        else:
            pol = 0
            offset = 0
            pair = (FILTER_XX, FILTER_XY)
            tag = self.history[self.delay]
        product = []
        for k in range(taps):
            xr, xi, yr, yi = self.line[k + offset]
            ar, ai = self.tap(pair[0], k)
            br, bi = self.tap(pair[1], k)
            real = ar * xr - ai * xi + br * yr - bi * yi
            imag = ar * xi + ai * xr + br * yi + bi * yr
            product.append((real, imag))
        product_valid = int(bool((self.close or self.y_pending) and not clear))
        y_pending = int(bool(self.close and not clear))

        # adder tree
        total_real = sum(p[0] for p in self.product) + (1 << (Z_SHIFT - 1))
        total_imag = sum(p[1] for p in self.product) + (1 << (Z_SHIFT - 1))
        z = (saturate(total_real >> Z_SHIFT, Z_BITS), saturate(total_imag >> Z_SHIFT, Z_BITS))
        z_valid = int(bool(self.product_valid and not clear))

        # carrier derotation
        cosine, sine = self.phasor[self.z_pol]
        zr, zi = self.z
        rotated_real = (zr * cosine + zi * sine + PHASOR_ONE // 2) >> 6
        rotated_imag = (zi * cosine - zr * sine + PHASOR_ONE // 2) >> 6

        # slicer
        decision = (int(rotated_real < 0), int(rotated_imag < 0))
        z_kind, z_first, z_last = self.z_tag
        out = (0, 0, 0, 0)
        if self.z_valid and self.z_pol == 1 and z_kind == KIND_PAYLOAD and not clear:
            data = (self.decision_x[0] << 3) | (self.decision_x[1] << 2) | (decision[0] << 1) | decision[1]
            out = (1, data, z_first, z_last)
        decision_x = self.decision_x
        if self.z_valid and self.z_pol == 0:
            decision_x = decision

        # training symbols
        state_x = SEED_X if z_first else self.train_state_x
        state_y = SEED_Y if z_first else self.train_state_y
        training = self.train_y if self.z_pol else training_bits(state_x)
        train_state_x = self.train_state_x
        train_state_y = self.train_state_y
        train_y = self.train_y
        if self.z_valid and self.z_pol == 0 and z_kind == KIND_TRAINING:
            train_y = training_bits(state_y)
            train_state_x = training_step(state_x)
            train_state_y = training_step(state_y)

        # error against the training symbol or the decision
        reference = training if z_kind == KIND_TRAINING else decision
        target_real = -REFERENCE if reference[0] else REFERENCE
        target_imag = -REFERENCE if reference[1] else REFERENCE
        error = (saturate(target_real - rotated_real, ERROR_BITS), saturate(target_imag - rotated_imag, ERROR_BITS))
        error_valid = int(bool(self.z_valid and z_kind in (KIND_TRAINING, KIND_PAYLOAD) and not clear))
        error_shift = STEP_SHIFT + (self.mu_train if z_kind == KIND_TRAINING else self.mu_track)

        # error rotated back by the carrier phase, with the step size
        er, ei = self.error
        cosine_back, sine_back = self.error_phasor
        rounding = 1 << (self.error_shift - 1)
        full_real = er * cosine_back - ei * sine_back + rounding
        full_imag = ei * cosine_back + er * sine_back + rounding
        step_error = (saturate(full_real >> self.error_shift, GRADIENT_ERROR_BITS),
                      saturate(full_imag >> self.error_shift, GRADIENT_ERROR_BITS))
        step_valid = int(bool(self.error_valid and not clear))

        # phase detector
        reference_real, reference_imag = self.error_reference
        detector = (-er if reference_imag else er) - (-ei if reference_real else ei)
        detector_valid = int(bool(self.error_valid and not clear))
        power_sample = er * er + ei * ei
        power_valid = int(bool(self.error_valid and not clear))

        # gradient products and tap accumulate in one cycle
        gr, gi = self.step_error
        accumulator = [list(row) for row in self.accumulator]
        if self.step_valid:
            targets = (FILTER_XX, FILTER_XY) if self.step_pol == 0 else (FILTER_YX, FILTER_YY)
            for k in range(taps):
                samples = self.line[k + GRADIENT_OFFSET + self.step_pol]
                for input_pol, filter_index in enumerate(targets):
                    sr = gradient_sample(samples[2 * input_pol])
                    si = gradient_sample(samples[2 * input_pol + 1])
                    real, imag = accumulator[filter_index][k]
                    accumulator[filter_index][k] = (saturate(real + gr * sr + gi * si, ACCUMULATOR_BITS),
                                                    saturate(imag + gi * sr - gr * si, ACCUMULATOR_BITS))
        if seed_valid:
            for s in range(8):
                filter_index, k = divmod(8 * seed_index + s, 6)
                if filter_index < 4 and k < taps:
                    field = (seed_data >> (16 * s)) & 0xFFFF
                    real = wrap(field & 0xFF, TAP_BITS)
                    imag = wrap(field >> 8, TAP_BITS)
                    accumulator[filter_index][k] = (real << TAP_FRACTION, imag << TAP_FRACTION)

        # carrier loop
        theta = list(self.theta)
        frequency = list(self.frequency)
        if self.detector_valid:
            p = self.detector_pol
            scaled = self.detector << PHASE_GAIN_SHIFT
            proportional = scaled >> self.cr_gain
            integral = scaled >> (2 * self.cr_gain + 1)
            theta[p] = (self.theta[p] + proportional + self.frequency[p]) & ((1 << PHASE_BITS) - 1)
            frequency[p] = wrap(self.frequency[p] + integral, PHASE_BITS)
        lookup_valid = self.detector_valid
        lookup_pol = self.detector_pol
        phasor_now = list(self.phasor)
        if self.lookup_valid:
            phasor_now[self.lookup_pol] = phasor(self.theta[self.lookup_pol])

        # error power
        power = self.power
        if self.power_valid:
            power = self.power + self.power_sample - (self.power >> POWER_SHIFT)

        if clear:
            theta = [0, 0]
            frequency = [0, 0]
            phasor_now = [(PHASOR_ONE, 0), (PHASOR_ONE, 0)]
            power = 0
            lookup_valid = 0

        state = dict(
            line=line,
            history=history,
            close=close,
            y_pending=y_pending,
            product_valid=product_valid,
            product_pol=pol,
            product_tag=tag,
            product=product,
            z_valid=z_valid,
            z_pol=self.product_pol,
            z_tag=self.product_tag,
            z=z,
            train_state_x=train_state_x,
            train_state_y=train_state_y,
            train_y=train_y,
            decision_x=decision_x,
            out=out,
            error_valid=error_valid,
            error_pol=self.z_pol,
            error_shift=error_shift,
            error=error,
            error_reference=reference,
            error_phasor=(cosine, sine),
            step_valid=step_valid,
            step_pol=self.error_pol,
            step_error=step_error,
            detector_valid=detector_valid,
            detector_pol=self.error_pol,
            detector=detector,
            power_valid=power_valid,
            power_sample=power_sample,
            accumulator=accumulator,
            theta=theta,
            frequency=frequency,
            lookup_valid=lookup_valid,
            lookup_pol=lookup_pol,
            phasor=phasor_now,
            power=power,
        )
        self.__dict__.update(state)
        return self.out


def run(cycles, eq_taps=3, mu_train=6, mu_track=9, cr_gain=4):
    """Feed a list of per-cycle input dicts and return the output beats as (cycle, data, first, last)."""
    backend = LaneBackend(eq_taps, mu_train, mu_track, cr_gain)
    beats = []
    for number, inputs in enumerate(cycles):
        valid, data, first, last = backend.cycle(**inputs)
        if valid:
            beats.append((number, data, first, last))
    return beats, backend


def burst_cycles(samples, seed_words, drain=16):
    """Cycles of one burst: a burst start, the three seed words, then one sample a cycle."""
    cycles = [dict(burst_start=1)]
    for index, word in enumerate(seed_words):
        cycles.append(dict(seed_valid=1, seed_index=index, seed_data=word))
    for phase, sample, kind, first, last in samples:
        cycles.append(dict(valid=1, phase=phase, sample=sample, kind=kind, first=first, last=last))
    cycles.extend(dict() for _ in range(drain))
    return cycles


def default_seed(eq_taps):
    words = [0, 0, 0]
    for filter_index in (FILTER_XX, FILTER_YY):
        t = 6 * filter_index + eq_taps // 2
        w, s = divmod(t, 8)
        words[w] |= 64 << (16 * s)
    return words


def decide(samples, seed_words=None, eq_taps=3, mu_train=6, mu_track=9, cr_gain=4):
    """Decisions with their tags for one burst of samples (phase, sample, kind, first, last)."""
    if seed_words is None:
        seed_words = default_seed(eq_taps)
    beats, backend = run(burst_cycles(samples, seed_words), eq_taps, mu_train, mu_track, cr_gain)
    return [(data, first, last) for _, data, first, last in beats], backend


def training_symbols(count=TRAINING_SYMBOLS):
    """The generator's symbols as (x, y) bit pairs, for comparison with the known sequences."""
    state_x, state_y = SEED_X, SEED_Y
    symbols = []
    for _ in range(count):
        symbols.append((training_bits(state_x), training_bits(state_y)))
        state_x, state_y = training_step(state_x), training_step(state_y)
    return symbols


def output_latency(eq_taps):
    """Cycles from a symbol's on-time sample to its output beat."""
    return 2 * reference_delay(eq_taps) + close_phase(eq_taps) + 5


if __name__ == "__main__":
    generated = training_symbols()
    print("training generator matches the known sequences:",
          [x for x, _ in generated] == list(TRAINING_X) and [y for _, y in generated] == list(TRAINING_Y))
    for taps in range(3, 7):
        print("EQ_TAPS", taps, "centre", center_index(taps), "window closes on phase", close_phase(taps),
              "reference delay", reference_delay(taps), "output latency", output_latency(taps))
