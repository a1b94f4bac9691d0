"""Burst stimulus of the reference model: shaped DP-QPSK bursts through a leaf's channel, as 6-bit samples."""

import cmath
import math
import random

import sequences

SAMPLES_PER_SYMBOL = 2
SAMPLE_BITS = 6
SAMPLE_MIN = -(1 << (SAMPLE_BITS - 1))
SAMPLE_MAX = (1 << (SAMPLE_BITS - 1)) - 1

# raised cosine, truncated to PULSE_SPAN symbols on each side
ROLLOFF = 0.5
PULSE_SPAN = 6

# a symbol component at its ideal sampling instant, in sample steps
AMPLITUDE = 12.0

SNR_DB = 22.0

# channel ranges drawn for each leaf
FREQUENCY_MAX = 0.002
ECHO_MAX = 0.12
DELAY_SPREAD_MAX = 0.08

# samples of the block ahead of the first preamble symbol and after the last payload symbol
LEAD_SAMPLES = 8
TAIL_SAMPLES = 8


def raised_cosine(t):
    """Raised cosine pulse at time t in symbol periods."""
    if abs(t) < 1e-12:
        return 1.0
    edge = 1.0 / (2.0 * ROLLOFF)
    if abs(abs(t) - edge) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi * t) / (math.pi * t)
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * ROLLOFF * t) / (1.0 - (2.0 * ROLLOFF * t) ** 2)


def random_jones(rng):
    """Random unitary 2x2 Jones matrix, uniform over SU(2)."""
    a, b, c, d = (rng.gauss(0.0, 1.0) for _ in range(4))
    norm = math.sqrt(a * a + b * b + c * c + d * d)
    alpha = complex(a, b) / norm
    beta = complex(c, d) / norm
    return ((alpha, -beta.conjugate()), (beta, alpha.conjugate()))


class Leaf:
    """The channel seen from one leaf: it stays the same from one of its bursts to the next."""

    def __init__(self, rng):
        self.frequency = rng.uniform(-FREQUENCY_MAX, FREQUENCY_MAX)
        self.delay = rng.uniform(0.0, float(SAMPLES_PER_SYMBOL))
        self.jones = random_jones(rng)
        self.echo = (
            cmath.rect(rng.uniform(0.0, ECHO_MAX), rng.uniform(0.0, 2.0 * math.pi)),
            cmath.rect(rng.uniform(0.0, ECHO_MAX), rng.uniform(0.0, 2.0 * math.pi)),
        )
        self.spread = rng.uniform(-DELAY_SPREAD_MAX, DELAY_SPREAD_MAX)

    def describe(self):
        return "frequency %+.5f delay %.3f echo %.3f %.3f" % (
            self.frequency, self.delay, abs(self.echo[0]), abs(self.echo[1]))


def random_payload(rng, length):
    return [(rng.getrandbits(1), rng.getrandbits(1)) for _ in range(length)]


def noise_sigma(snr_db):
    """Noise deviation of each component, for an snr of mean symbol energy (2) over the noise of one sample."""
    return math.sqrt(1.0 / (10.0 ** (snr_db / 10.0)))


def shape(points, delay, count):
    """T/2 samples of a symbol stream, symbol n centred at sample LEAD_SAMPLES + 2n + delay."""
    out = [0j] * count
    for m in range(count):
        t = (m - LEAD_SAMPLES - delay) / SAMPLES_PER_SYMBOL
        first = max(0, int(math.floor(t)) - PULSE_SPAN)
        last = min(len(points) - 1, int(math.ceil(t)) + PULSE_SPAN)
        value = 0j
        for n in range(first, last + 1):
            value += points[n] * raised_cosine(t - n)
        out[m] = value
    return out


def quantize(value):
    scaled = int(math.floor(value * AMPLITUDE + 0.5))
    return max(SAMPLE_MIN, min(SAMPLE_MAX, scaled))


def to_samples(x, y):
    return [(quantize(a.real), quantize(a.imag), quantize(b.real), quantize(b.imag)) for a, b in zip(x, y)]


def noise(rng, count, snr_db=SNR_DB):
    """Noise-only samples, as seen between bursts."""
    sigma = noise_sigma(snr_db)
    x = [complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(count)]
    y = [complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for _ in range(count)]
    return to_samples(x, y)


def burst_symbols(payload_x, payload_y):
    x = sequences.preamble("x") + sequences.training("x") + payload_x
    y = sequences.preamble("y") + sequences.training("y") + payload_y
    return x, y


def block_samples(payload):
    symbols = sequences.PREAMBLE_SYMBOLS + sequences.TRAINING_SYMBOLS + payload
    return LEAD_SAMPLES + SAMPLES_PER_SYMBOL * symbols + TAIL_SAMPLES


def burst(rng, leaf, payload_x, payload_y, snr_db=SNR_DB):
    """Samples of one burst from LEAD_SAMPLES ahead of its first preamble symbol."""
    x_bits, y_bits = burst_symbols(payload_x, payload_y)
    count = block_samples(len(payload_x))
    tx_x = shape([sequences.qpsk(s) for s in x_bits], leaf.delay, count)
    tx_y = shape([sequences.qpsk(s) for s in y_bits], leaf.delay + leaf.spread, count)

    # polarization rotation
    (j00, j01), (j10, j11) = leaf.jones
    rx_x = [j00 * a + j01 * b for a, b in zip(tx_x, tx_y)]
    rx_y = [j10 * a + j11 * b for a, b in zip(tx_x, tx_y)]

    # echo one symbol late on each polarization
    lag = SAMPLES_PER_SYMBOL
    rx_x = [v + (leaf.echo[0] * rx_x[m - lag] if m >= lag else 0j) for m, v in enumerate(rx_x)]
    rx_y = [v + (leaf.echo[1] * rx_y[m - lag] if m >= lag else 0j) for m, v in enumerate(rx_y)]

    # carrier offset, with a fresh laser phase for every burst
    phase = rng.uniform(0.0, 2.0 * math.pi)
    step = 2.0 * math.pi * leaf.frequency / SAMPLES_PER_SYMBOL
    rotation = [cmath.exp(1j * (phase + step * m)) for m in range(count)]
    rx_x = [v * r for v, r in zip(rx_x, rotation)]
    rx_y = [v * r for v, r in zip(rx_y, rotation)]

    sigma = noise_sigma(snr_db)
    rx_x = [v + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for v in rx_x]
    rx_y = [v + complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)) for v in rx_y]
    return to_samples(rx_x, rx_y)


def symbol_nibble(x, y):
    """Decision bits as the sym_data nibble: XI, XQ, YI, YQ from bit 3 down."""
    return (x[0] << 3) | (x[1] << 2) | (y[0] << 1) | y[1]


def clipped(samples):
    return sum(1 for s in samples for v in s if v in (SAMPLE_MIN, SAMPLE_MAX))


if __name__ == "__main__":
    rng = random.Random(1)
    leaf = Leaf(rng)
    payload_x = random_payload(rng, 32)
    payload_y = random_payload(rng, 32)
    samples = burst(rng, leaf, payload_x, payload_y)
    print(leaf.describe())
    print(len(samples), "samples,", clipped(samples), "components clipped")
    print("rms", math.sqrt(sum(v * v for s in samples for v in s) / (4.0 * len(samples))))
