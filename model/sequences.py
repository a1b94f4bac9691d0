"""Known sequences of the burst: preamble, training and the QPSK mapping."""

PREAMBLE_HALF = 32
PREAMBLE_SYMBOLS = 2 * PREAMBLE_HALF
TRAINING_SYMBOLS = 256
ACQUISITION_WINDOW = 32
GUARD_SYMBOLS = 32
GUARD_CYCLES = 64
LEAD_MIN_CYCLES = 128


def slot_cycles(payload):
    return 2 * (ACQUISITION_WINDOW + PREAMBLE_SYMBOLS + TRAINING_SYMBOLS + payload)


def prbs(taps, width, seed, count):
    # fibonacci register, output is the last stage, feedback is the xor of the taps
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> (width - 1)) & 1
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (tap - 1)) & 1
        state = ((state << 1) | feedback) & ((1 << width) - 1)
        bits.append(out)
    return bits


def bits_to_symbols(bits):
    # two bits a symbol, I first; a 1 bit is the negative component
    return [(bits[2 * k], bits[2 * k + 1]) for k in range(len(bits) // 2)]


def qpsk(symbol):
    bit_i, bit_q = symbol
    return complex(1 - 2 * bit_i, 1 - 2 * bit_q)


# prbs7 (x^7 + x^6 + 1) for the preamble, prbs9 (x^9 + x^5 + 1) for training
PREAMBLE_X = bits_to_symbols(prbs((7, 6), 7, 0x04, 2 * PREAMBLE_HALF))
PREAMBLE_Y = bits_to_symbols(prbs((7, 6), 7, 0x1F, 2 * PREAMBLE_HALF))
TRAINING_X = bits_to_symbols(prbs((9, 5), 9, 0x1FF, 2 * TRAINING_SYMBOLS))
TRAINING_Y = bits_to_symbols(prbs((9, 5), 9, 0x0F0, 2 * TRAINING_SYMBOLS))


def preamble(pol):
    half = PREAMBLE_X if pol == "x" else PREAMBLE_Y
    return half + half


def training(pol):
    return TRAINING_X if pol == "x" else TRAINING_Y


if __name__ == "__main__":
    import cmath
    for name, seq in (("x", PREAMBLE_X), ("y", PREAMBLE_Y)):
        points = [qpsk(s) for s in seq]
        other = [qpsk(s) for s in (PREAMBLE_Y if name == "x" else PREAMBLE_X)]
        auto = abs(sum(p * p.conjugate() for p in points))
        side = max(abs(sum(points[k] * points[k + d].conjugate() for k in range(PREAMBLE_HALF - d))) for d in range(1, PREAMBLE_HALF))
        cross = max(abs(sum(points[k] * other[(k + d) % PREAMBLE_HALF].conjugate() for k in range(PREAMBLE_HALF))) for d in range(PREAMBLE_HALF))
        print(name, "peak", auto, "aperiodic sidelobe", round(side, 2), "cyclic cross", round(cross, 2))
