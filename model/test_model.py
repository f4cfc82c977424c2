import math
import pathlib

import numpy as np
import pytest

import cde_model as model
import gen_vectors

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

FIBRE_KM = 40
FIBRE_PS_PER_NM_KM = 17
EQUALIZER_BLOCKS = 200
EQUALIZER_SEED = 38400


def snr_db(output, reference):
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(output - reference) ** 2))


def random_block(rng, low=-128, high=128):
    return [(int(a), int(b)) for a, b in rng.integers(low, high, (model.BLOCK, 2))]


# twiddles and rounding

def test_twiddle_table():
    assert model.TWIDDLES[0] == (256, 0)
    assert model.TWIDDLES[8] == (181, 181)
    assert model.TWIDDLES[16] == (0, 256)
    assert model.TWIDDLES[32] == (-256, 0)
    assert model.TWIDDLES[1] == (255, 25)
    for m in range(64):
        cosine, sine = model.TWIDDLES[m]
        assert -512 <= cosine <= 511 and -512 <= sine <= 511
        assert abs(cosine - 256 * math.cos(2 * math.pi * m / 64)) <= 0.5
        assert abs(sine - 256 * math.sin(2 * math.pi * m / 64)) <= 0.5
        assert model.TWIDDLES[(64 - m) % 64] == (cosine, -sine)


def test_rounding_half_up():
    assert [model.r(v) for v in (1, -1, 2, -2, 3, -3)] == [1, -1, 1, -1, 2, -2]
    assert model.r(128) == 91
    assert model.r(-128) == -90
    assert model.forward_t1((64, 64)) == (91, 0)
    assert model.forward_t1((0, -128)) == (-90, -90)
    assert model.forward_t3((0, 128)) == (91, -90)
    assert model.inverse_t1((64, -64)) == (91, 0)
    assert model.inverse_t3((128, 0)) == (-90, 91)


# butterfly against the exact transform

@pytest.mark.parametrize("inverse", [False, True])
def test_butterfly(inverse):
    rng = np.random.default_rng(7)
    sign = 1 if inverse else -1
    matrix = np.exp(sign * 2j * np.pi * np.outer(range(8), range(8)) / 8)
    for _ in range(500):
        x = [(int(a), int(b)) for a, b in rng.integers(-256, 256, (8, 2))]
        exact = matrix @ model.to_complex(x)
        out = model.to_complex(model.butterfly(x, inverse))
        assert np.max(np.abs(out - exact)) < 2.5
    impulse = [(100, -37)] + [(0, 0)] * 7
    assert model.butterfly(impulse, inverse) == [(100, -37)] * 8


# multiplier and saturation

def test_multiplier():
    assert model.multiply((100, 50), (181, -181), 1, 9) == (53, -18)
    assert model.multiply((1000, -1000), (256, 0), 1, 9) == (255, -256)
    assert model.multiply((1000, -1000), (256, 0), 1, 10) == (500, -500)
    assert model.multiply((-3, 0), (256, 0), 2, 9) == (-1, 0)
    assert model.multiply((-2, 0), (256, 0), 2, 9) == (0, 0)


@pytest.mark.parametrize("width, level", [(9, -32), (10, -64)])
def test_full_scale_block_saturates(width, level):
    # a dc block at -128 clips in pass 2 at both widths and in pass 1 at W=9
    kept, _ = model.lane_block([(-128, -128)] * model.BLOCK, model.table_words(0), width)
    assert kept == [(level, level)] * model.KEPT


@pytest.mark.parametrize("width, level", [(9, 63), (10, 99)])
def test_column_block_saturates_in_pass_1(width, level):
    # column 0 at 100 sums to 400 after pass 1, which only 10 bits hold
    block = [(100, 0) if n % 8 == 0 else (0, 0) for n in range(model.BLOCK)]
    first = model.lane_passes(block, model.table_words(0), width)[0]
    assert first[0][0] == (min(400, (1 << (width - 1)) - 1), 0)
    kept, _ = model.lane_block(block, model.table_words(0), width)
    assert kept == [(level, 0) if n % 8 == 0 else (0, 0) for n in range(model.KEPT)]


def test_output_limited_to_8_bits():
    rng = np.random.default_rng(11)
    rails = 0
    for _ in range(20):
        block = random_block(rng)
        kept, _ = model.lane_block(block, model.table_words(31), 10)
        values = [v for sample in kept for v in sample]
        assert all(-128 <= v <= 127 for v in values)
        rails += sum(v in (-128, 127) for v in values)
    assert rails > 0


# table and word formats

def test_table_word_format():
    bins = [(0, 0)] * model.BLOCK
    bins[0] = (1, 2)
    bins[17] = (-1, 3)
    bins[63] = (-128, 127)
    words = model.pack_table(bins)
    assert words[0] == 0x0201
    assert words[1] == 0x03FF << 16
    assert words[2] == 0
    assert words[3] == 0x7F80 << 240
    assert model.unpack_table(words) == bins


def test_table_values():
    for table in (0, 9, 20, 31):
        dispersion = model.table_dispersion(table)
        bins = model.table_bins(table)
        assert model.unpack_table(model.table_words(table)) == bins
        for k, (real, imag) in enumerate(bins):
            frequency = (k if k < 32 else k - 64) * 38.4e9 / 64
            phase = -math.pi * 1550e-9 ** 2 * dispersion * frequency ** 2 / 299792458.0 - 2 * math.pi * 8 * k / 64
            assert abs(real - min(128 * math.cos(phase), 127)) <= 0.5
            assert abs(imag - min(128 * math.sin(phase), 127)) <= 0.5
    assert model.table_bins(0)[:4] == [(127, 0), (91, -91), (0, -128), (-91, -91)]


def test_link_and_beat_format():
    block = [(n - 32, 31 - n) for n in range(model.BLOCK)]
    words = model.link_words(block)
    assert len(words) == 32
    assert words[0] == 0x1EE1 << 16 | 0x1FE0
    assert words[31] == 0xE01F << 16 | 0xE11E
    kept = [(i, -i - 1) for i in range(model.KEPT)]
    beats = model.output_beats(kept)
    assert len(beats) == 6
    assert beats[0] & 0xFFFF == 0xFF00
    assert (beats[0] >> 112) & 0xFFFF == 0xF807
    assert beats[5] >> 112 == 0xD02F


# four passes against the transform

def test_float_passes_match_fft():
    rng = np.random.default_rng(3)
    for table in (0, 20, 31):
        bins = model.table_bins(table)
        block = random_block(rng)
        expected = np.fft.ifft(np.fft.fft(model.to_complex(block)) * model.to_complex(bins) / 128)
        assert np.max(np.abs(model.lane_samples_float(block, bins) - expected)) < 1e-9


def test_passes_follow_float():
    rng = np.random.default_rng(9)
    limits = (2.0, 2.5, 4.0, 4.0)
    for table in (0, 9, 20, 31):
        bins = model.table_bins(table)
        words = model.pack_table(bins)
        for _ in range(50):
            block = random_block(rng, -40, 41)
            fixed = model.lane_passes(block, words, 9)
            floating = model.lane_passes_float(block, bins)
            for values, expected, limit in zip(fixed, floating, limits):
                pairs = np.asarray(values)
                error = np.abs(pairs[..., 0] + 1j * pairs[..., 1] - expected)
                assert error.max() <= limit


@pytest.mark.parametrize("width", [9, 10])
def test_table0_is_a_delay(width):
    rng = np.random.default_rng(5)
    signal, _ = model.quantize(model.qam16(model.KEPT * 40 + model.OVERLAP, rng))
    words = model.table_words(0)
    worst = 0
    for block in model.overlap_save_blocks(signal, 40):
        kept, _ = model.lane_block(block, words, width)
        error = np.abs(np.asarray(kept) - np.asarray(block[model.OVERLAP - 8:model.BLOCK - 8]))
        worst = max(worst, int(error.max()))
    assert worst <= 3


# equalization against linear convolution

def equalize(samples, bins, width):
    words = model.pack_table(bins)
    floating = []
    fixed = []
    for block in model.overlap_save_blocks(samples, EQUALIZER_BLOCKS):
        floating.append(model.lane_samples_float(block, bins)[model.OVERLAP:])
        fixed.append(model.to_complex(model.lane_block(block, words, width)[0]))
    return np.concatenate(floating), np.concatenate(fixed)


def kept_positions():
    # block 0 has no history before it, so it is left out
    return np.concatenate([model.KEPT * j + np.arange(model.OVERLAP, model.BLOCK) for j in range(1, EQUALIZER_BLOCKS)])


def test_equalization(capsys):
    rng = np.random.default_rng(EQUALIZER_SEED)
    dispersion = FIBRE_KM * FIBRE_PS_PER_NM_KM * model.PS_PER_NM
    table = round(dispersion / model.TABLE_STEP)
    length = model.KEPT * EQUALIZER_BLOCKS + model.OVERLAP
    symbols = model.qam16(length, rng)
    samples, scale = model.quantize(model.disperse(symbols, dispersion))
    received = model.to_complex(samples)
    positions = kept_positions()

    results = {}
    for delay in (model.TABLE_DELAY, 0):
        bins = model.table_bins(table, delay)
        response = np.fft.ifft(model.to_complex(bins) / 128)
        reference = np.convolve(received, response)[positions]
        sent = scale * symbols[positions - delay]
        floating, fixed = equalize(samples, bins, model.LANE_WIDTH)
        floating = floating[model.KEPT:]
        fixed = fixed[model.KEPT:]
        results[delay] = (snr_db(floating, reference), snr_db(fixed, reference),
                          snr_db(floating, sent), snr_db(fixed, sent))

    with capsys.disabled():
        print(f"\ntable {table}, {dispersion / model.PS_PER_NM:.0f} ps/nm, W={model.LANE_WIDTH}, kept samples")
        for delay, (floating, fixed, floating_sent, fixed_sent) in results.items():
            print(f"  delay {delay}: against convolution {floating:5.1f} dB float, {fixed:5.1f} dB bit-exact;"
                  f" against symbols {floating_sent:5.1f} dB float, {fixed_sent:5.1f} dB bit-exact")

    assert table == 31
    floating, fixed, floating_sent, fixed_sent = results[model.TABLE_DELAY]
    assert floating >= 24.0
    assert fixed >= 23.5
    assert floating_sent >= 30.0
    assert fixed_sent >= 28.5

    floating, fixed, floating_sent, fixed_sent = results[0]
    assert max(floating, fixed) <= 3.0
    assert max(floating_sent, fixed_sent) <= 16.0


# committed vectors

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_vectors.header(model.LANE_WIDTH).rstrip("\n")
    return lines[1:]


def test_vectors_are_current(tmp_path):
    written = gen_vectors.write_vectors(tmp_path, model.LANE_WIDTH)
    assert len(written) == 2 + 3 * gen_vectors.LANES
    for path in written:
        committed = CASES / path.name
        assert committed.exists(), f"{committed} is missing"
        assert committed.read_bytes() == path.read_bytes(), f"{committed} is stale"


def test_vectors_decode():
    tables = read_hex(CASES / "tables.hex")
    assert len(tables) == 128
    assert all(len(line) == 64 for line in tables)
    for table in (0, gen_vectors.MAIN_TABLE, gen_vectors.ALT_TABLE, 31):
        assert [int(line, 16) for line in tables[4 * table:4 * table + 4]] == model.table_words(table)

    def signed(value):
        return value - 256 if value > 127 else value

    blocks = gen_vectors.STREAM_BLOCKS + 8 * len(gen_vectors.bound_targets(model.LANE_WIDTH))
    lanes = []
    for lane in range(gen_vectors.LANES):
        link = read_hex(CASES / f"lane{lane}_link.hex")
        assert len(link) == blocks * 32 and all(len(line) == 8 for line in link)
        samples = []
        for line in link:
            word = int(line, 16)
            for half in (word & 0xFFFF, word >> 16):
                samples.append((signed(half & 0xFF), signed(half >> 8)))
        lanes.append([samples[64 * k:64 * k + 64] for k in range(blocks)])

        for table in (gen_vectors.MAIN_TABLE, gen_vectors.ALT_TABLE):
            beats = read_hex(CASES / f"lane{lane}_table{table}.hex")
            assert len(beats) == blocks * 6 and all(len(line) == 32 for line in beats)
            for k in range(blocks):
                kept, _ = model.lane_block(lanes[lane][k], model.table_words(table), model.LANE_WIDTH)
                expected = [int(line, 16) for line in beats[6 * k:6 * k + 6]]
                decoded = [(signed(beat >> (16 * i) & 0xFF), signed(beat >> (16 * i + 8) & 0xFF))
                           for beat in expected for i in range(8)]
                assert decoded == kept

    # overlap-save cut across the four lanes of a polarization
    stream = gen_vectors.STREAM_BLOCKS
    for first in (0, 4):
        for k in range(stream):
            if k % 8 == 5:
                continue
            for lane in range(first, first + 3):
                assert lanes[lane][k][model.KEPT:] == lanes[lane + 1][k][:model.OVERLAP]
            if k + 1 < stream and (k + 1) % 8 != 5:
                assert lanes[first + 3][k][model.KEPT:] == lanes[first][k + 1][:model.OVERLAP]
    assert lanes[0][1] != lanes[4][1]
    assert all(lane[stream:] == lanes[0][stream:] for lane in lanes)


def test_vectors_exercise_saturation_and_signs():
    svh = read_hex(CASES / "vectors.svh")
    assert "localparam int VECTOR_BLOCKS = 80;" in svh
    assert "localparam int STREAM_BLOCKS = 48;" in svh
    assert f"localparam int VECTOR_W = {model.LANE_WIDTH};" in svh
    assert "localparam int LATENCY_CYCLES = 73;" in svh

    rails = 0
    signs = set()
    for lane in range(gen_vectors.LANES):
        for line in read_hex(CASES / f"lane{lane}_table{gen_vectors.MAIN_TABLE}.hex"):
            beat = int(line, 16)
            for i in range(16):
                byte = beat >> (8 * i) & 0xFF
                rails += byte in (0x7F, 0x80)
            for i in range(8):
                signs.add((beat >> (16 * i + 7) & 1, beat >> (16 * i + 15) & 1))
    assert rails > 0
    assert signs == {(0, 0), (0, 1), (1, 0), (1, 1)}


# limit blocks

def test_bound_blocks_reach_every_rail():
    width = model.LANE_WIDTH
    low, high = gen_vectors.rails(width)
    words = model.table_words(gen_vectors.MAIN_TABLE)
    blocks = gen_vectors.bound_blocks(width)
    assert len(blocks) == 8 * len(gen_vectors.bound_targets(width))
    reached = set()
    for block in blocks:
        model.check_samples(block)
        second = model.lane_passes(block, words, width)[1]
        for row in range(8):
            for index in range(8):
                value = gen_vectors.second_unlimited(block, words, width, row, index)
                for part in (0, 1):
                    if value[part] in (low - 1, low + 1, high - 1, high + 1):
                        assert second[row][index][part] == model.saturate(value[part], width)
                        reached.add((index, part, value[part]))
    assert reached >= {(index, part, value) for index in range(8) for part in (0, 1)
                       for value in (low - 1, low + 1, high - 1, high + 1)}


def test_bound_blocks_show_a_misplaced_limit():
    # a limit one step tighter, or a value past the rail left to wrap, changes the kept samples
    width = model.LANE_WIDTH
    words = model.table_words(gen_vectors.MAIN_TABLE)
    targets = gen_vectors.bound_targets(width)
    blocks = gen_vectors.bound_blocks(width)
    for number, block in enumerate(blocks):
        index, target = divmod(number, len(targets))
        rows = [row for row in range(8)
                if gen_vectors.second_unlimited(block, words, width, row, index) == targets[target]]
        assert rows
        assert gen_vectors.limit_is_visible(block, words, width, rows[0], index, targets[target])
