import math

import numpy as np

BLOCK = 64
OVERLAP = 16
KEPT = BLOCK - OVERLAP
TABLE_COUNT = 32
TABLE_DELAY = 8
PASS_SHIFTS = (1, 2, 1, 2)
WIDTHS = (8, 9, 10)
# the lane's W, set by the placed cell count against the design's planned size
LANE_WIDTH = 10

SAMPLE_RATE = 38.4e9
WAVELENGTH = 1550e-9
LIGHT_SPEED = 299792458.0
PS_PER_NM = 1e-3  # one ps/nm in s/m
TABLE_STEP = 22 * PS_PER_NM


def nearest(value):
    return math.floor(value + 0.5)


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# twiddle table

def tc(m):
    return nearest(256 * math.cos(2 * math.pi * m / 64))


def ts(m):
    return nearest(256 * math.sin(2 * math.pi * m / 64))


TWIDDLES = [(tc(m), ts(m)) for m in range(64)]


# coefficient tables

def bin_frequency(k):
    return (k if k < 32 else k - 64) * SAMPLE_RATE / BLOCK


def dispersion_phase(frequency, dispersion):
    # phase of the fibre's own response; a table applies its negative
    return math.pi * WAVELENGTH ** 2 * dispersion * frequency ** 2 / LIGHT_SPEED


def table_dispersion(table):
    return table * TABLE_STEP


def table_bins(table, delay=TABLE_DELAY):
    dispersion = table_dispersion(table)
    bins = []
    for k in range(BLOCK):
        phase = -dispersion_phase(bin_frequency(k), dispersion) - 2 * math.pi * delay * k / BLOCK
        real = saturate(nearest(128 * math.cos(phase)), 8)
        imag = saturate(nearest(128 * math.sin(phase)), 8)
        bins.append((real, imag))
    return bins


def sample_word(sample):
    real, imag = sample
    return ((imag & 0xFF) << 8) | (real & 0xFF)


def word_sample(word):
    return to_signed(word, 8), to_signed(word >> 8, 8)


def pack_table(bins):
    words = [0] * 4
    for k, sample in enumerate(bins):
        words[k // 16] |= sample_word(sample) << (16 * (k % 16))
    return words


def unpack_table(words):
    return [word_sample(words[k // 16] >> (16 * (k % 16))) for k in range(BLOCK)]


def table_words(table, delay=TABLE_DELAY):
    return pack_table(table_bins(table, delay))


# radix-8 butterfly

def r(value):
    return (181 * value + 128) >> 8


def add(x, y):
    return x[0] + y[0], x[1] + y[1]


def sub(x, y):
    return x[0] - y[0], x[1] - y[1]


def forward_t1(x):
    a, b = x
    return r(a + b), r(b - a)


def forward_t2(x):
    a, b = x
    return b, -a


def forward_t3(x):
    a, b = x
    return r(b - a), r(-(a + b))


def inverse_t1(x):
    a, b = x
    return r(a - b), r(a + b)


def inverse_t2(x):
    a, b = x
    return -b, a


def inverse_t3(x):
    a, b = x
    return r(-(a + b)), r(a - b)


def butterfly(x, inverse=False):
    if inverse:
        t1, t2, t3 = inverse_t1, inverse_t2, inverse_t3
    else:
        t1, t2, t3 = forward_t1, forward_t2, forward_t3

    u = [add(x[i], x[i + 4]) for i in range(4)]
    v = [sub(x[i], x[i + 4]) for i in range(4)]

    v[1] = t1(v[1])
    v[2] = t2(v[2])
    v[3] = t3(v[3])

    p0 = add(u[0], u[2])
    p1 = add(u[1], u[3])
    p2 = sub(u[0], u[2])
    p3 = t2(sub(u[1], u[3]))
    q0 = add(v[0], v[2])
    q1 = add(v[1], v[3])
    q2 = sub(v[0], v[2])
    q3 = t2(sub(v[1], v[3]))

    out = [None] * 8
    out[0] = add(p0, p1)
    out[4] = sub(p0, p1)
    out[2] = add(p2, p3)
    out[6] = sub(p2, p3)
    out[1] = add(q0, q1)
    out[5] = sub(q0, q1)
    out[3] = add(q2, q3)
    out[7] = sub(q2, q3)
    return out


# multiplier and scaling

def multiply(value, coefficient, shift, width):
    xr, xi = value
    cr, ci = coefficient
    half = 1 << (7 + shift)
    yr = (xr * cr - xi * ci + half) >> (8 + shift)
    yi = (xr * ci + xi * cr + half) >> (8 + shift)
    return saturate(yr, width), saturate(yi, width)


# lane datapath

def check_samples(samples):
    if len(samples) != BLOCK:
        raise ValueError(f"a block holds {BLOCK} samples, got {len(samples)}")
    for real, imag in samples:
        if not (-128 <= real <= 127 and -128 <= imag <= 127):
            raise ValueError(f"sample ({real}, {imag}) is not 8-bit")


def lane_passes(samples, words, width=9):
    if width not in WIDTHS:
        raise ValueError(f"width {width} is outside 8 to 10")
    check_samples(samples)
    bins = unpack_table(words)
    x = [(int(real), int(imag)) for real, imag in samples]

    # pass 1: column b over a, twiddle W^(b k1)
    first = [[None] * 8 for _ in range(8)]
    for b in range(8):
        out = butterfly([x[8 * a + b] for a in range(8)])
        for k1 in range(8):
            m = b * k1 % 64
            first[k1][b] = multiply(out[k1], (tc(m), -ts(m)), PASS_SHIFTS[0], width)

    # pass 2: row k1 over b, table bin k1 + 8 k2
    second = [[None] * 8 for _ in range(8)]
    for k1 in range(8):
        out = butterfly(first[k1])
        for k2 in range(8):
            real, imag = bins[k1 + 8 * k2]
            second[k1][k2] = multiply(out[k2], (2 * real, 2 * imag), PASS_SHIFTS[1], width)

    # pass 3: row k1 over k2, twiddle W^(-q k1)
    third = [[None] * 8 for _ in range(8)]
    for k1 in range(8):
        out = butterfly(second[k1], inverse=True)
        for q in range(8):
            m = q * k1 % 64
            third[k1][q] = multiply(out[q], (tc(m), ts(m)), PASS_SHIFTS[2], width)

    # pass 4: column q over k1
    fourth = [None] * BLOCK
    for q in range(8):
        out = butterfly([third[k1][q] for k1 in range(8)], inverse=True)
        for p in range(8):
            fourth[8 * p + q] = multiply(out[p], (256, 0), PASS_SHIFTS[3], width)
    return first, second, third, fourth


def lane_samples(samples, words, width=9):
    return [(saturate(real, 8), saturate(imag, 8)) for real, imag in lane_passes(samples, words, width)[3]]


def output_beats(kept):
    beats = []
    for j in range(KEPT // 8):
        beat = 0
        for i in range(8):
            beat |= sample_word(kept[8 * j + i]) << (16 * i)
        beats.append(beat)
    return beats


def lane_block(samples, words, width=9):
    kept = lane_samples(samples, words, width)[OVERLAP:]
    return kept, output_beats(kept)


def link_words(samples):
    check_samples(samples)
    return [sample_word(samples[2 * e]) | (sample_word(samples[2 * e + 1]) << 16) for e in range(BLOCK // 2)]


# floating-point version of the same four passes

def dft8(x, inverse=False):
    sign = 1 if inverse else -1
    n = np.arange(8)
    return np.exp(sign * 2j * np.pi * np.outer(n, n) / 8) @ x


def to_complex(pairs):
    pairs = np.asarray(pairs, dtype=float)
    return pairs[:, 0] + 1j * pairs[:, 1]


def lane_passes_float(samples, bins):
    x = to_complex(samples)
    h = to_complex(bins) / 128
    rotate = np.exp(-2j * np.pi * np.outer(np.arange(8), np.arange(8)) / BLOCK)

    first = np.empty((8, 8), dtype=complex)
    for b in range(8):
        first[:, b] = dft8(x[b::8]) * rotate[b] / 2

    second = np.empty((8, 8), dtype=complex)
    for k1 in range(8):
        second[k1] = dft8(first[k1]) * h[k1::8] / 4

    third = np.empty((8, 8), dtype=complex)
    for k1 in range(8):
        third[k1] = dft8(second[k1], inverse=True) * np.conj(rotate[k1]) / 2

    fourth = np.empty(BLOCK, dtype=complex)
    for q in range(8):
        fourth[q::8] = dft8(third[:, q], inverse=True) / 4
    return first, second, third, fourth


def lane_samples_float(samples, bins):
    return lane_passes_float(samples, bins)[3]


# test signals

def qam16(count, rng):
    levels = np.array([-3, -1, 1, 3])
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def disperse(signal, dispersion):
    frequency = np.fft.fftfreq(len(signal)) * SAMPLE_RATE
    return np.fft.ifft(np.fft.fft(signal) * np.exp(1j * dispersion_phase(frequency, dispersion)))


def quantize(signal, rms=32.0):
    scale = rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    real = np.clip(np.round(signal.real * scale), -128, 127).astype(int)
    imag = np.clip(np.round(signal.imag * scale), -128, 127).astype(int)
    return [(int(a), int(b)) for a, b in zip(real, imag)], scale


def overlap_save_blocks(samples, count):
    return [samples[KEPT * j:KEPT * j + BLOCK] for j in range(count)]
