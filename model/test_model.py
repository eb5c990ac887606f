# ======================================================================
# test_model.py
# Self-checks of the reference model
# ======================================================================

import math
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases   # noqa: E402
import lloyd_max   # noqa: E402
import tbaq_model  # noqa: E402

TABLE = lloyd_max.load_table()


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def random_segments(seed, count, sigma):
    rng = np.random.default_rng(seed)
    x_re = np.clip(np.round(rng.normal(0.0, sigma, (count, 256))), -128, 127).astype(int)
    x_im = np.clip(np.round(rng.normal(0.0, sigma, (count, 256))), -128, 127).astype(int)
    return x_re, x_im


def fft_error(x_re, x_im, out_re, out_im):
    """Error of bit-reversed outputs against numpy.fft scaled by 1/16."""
    reference = np.fft.fft(x_re + 1j * x_im, axis=1) / 16.0
    result = np.zeros_like(reference)
    result[:, tbaq_model.BITREV] = out_re + 1j * out_im
    return result - reference


def fft_within_rounding(error):
    """True when the error looks like the rounding of the halving stages.

    Round-half-up in the four halvings leaves a fixed bias of at most
    7.5 LSB per part near bin 0, and the rest is noise with an rms of
    about 0.87 LSB per part.
    """
    bias = error.mean(axis=0)
    residual = error - bias
    rms = math.sqrt(np.mean(residual.real ** 2 + residual.imag ** 2) / 2.0)
    bias_rms = math.sqrt(np.mean(np.abs(bias) ** 2))
    return (np.max(np.abs(error.real)) <= 12.0
            and np.max(np.abs(error.imag)) <= 12.0
            and abs(bias[0].real - 7.5) < 0.25
            and abs(bias[0].imag - 7.5) < 0.25
            and bias_rms < 2.0
            and 0.7 < rms < 1.0)


def model_output(events, budget=65536):
    model = tbaq_model.Model(budget=budget, table=TABLE)
    output = model.run(events)
    return model, output


def decode_stream(output):
    """Splits the stream into blocks and unpacks headers, map and codes."""
    blocks = []
    words = []
    for last, word in output:
        words.append(word)
        if last:
            blocks.append(words)
            words = []
    assert not words, "stream ends without code_last"

    decoded = []
    for words in blocks:
        header = words[:4]
        bits_text = "".join("{:032b}".format(w) for w in words[4:])
        cursor = 0

        def take(width):
            nonlocal cursor
            value = int(bits_text[cursor:cursor + width], 2) if width else 0
            cursor += width
            return value

        entries = np.zeros(256, dtype=np.int64)
        codes_i = np.zeros((16, 256), dtype=np.int64)
        codes_q = np.zeros((16, 256), dtype=np.int64)
        for segment in range(16):
            for pos in range(256):
                if segment == 0:
                    entries[pos] = take(16)
                b = int(entries[pos]) >> 12
                codes_i[segment, pos] = take(b)
                codes_q[segment, pos] = take(b)
        assert set(bits_text[cursor:]) <= {"0"}
        assert len(bits_text) - cursor < 32
        decoded.append((header, entries, codes_i, codes_q))
    return decoded


def reconstruct(code, entry):
    """Coefficient value from a code and its map entry."""
    b = entry >> 12
    if b == 0:
        return 0.0
    exponent = ((entry >> 8) & 15) - 13
    scale = (256 + (entry & 255)) * 2.0 ** exponent / 256.0
    sign = -1.0 if code >> (b - 1) else 1.0
    index = code & ((1 << (b - 1)) - 1)
    edges = [0.0] + [t / 256.0 for t in TABLE[b - 1][1:1 << (b - 1)]] + [math.inf]
    level = lloyd_max.centroid(edges[index], edges[index + 1])
    return sign * level / scale


# ----------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------

def test_fft_matches_numpy():
    x_re, x_im = random_segments(11, 2000, 30.0)
    out_re, out_im = tbaq_model.fft_segments(x_re, x_im)
    assert fft_within_rounding(fft_error(x_re, x_im, out_re, out_im))


def test_fft_check_rejects_faults():
    x_re, x_im = random_segments(12, 2000, 30.0)

    # Twiddle with the wrong sign
    saved = tbaq_model.TWIDDLE_IM.copy()
    try:
        tbaq_model.TWIDDLE_IM[:] = -saved
        out_re, out_im = tbaq_model.fft_segments(x_re, x_im)
    finally:
        tbaq_model.TWIDDLE_IM[:] = saved
    assert not fft_within_rounding(fft_error(x_re, x_im, out_re, out_im))

    # Natural instead of bit-reversed order
    out_re, out_im = tbaq_model.fft_segments(x_re, x_im)
    assert not fft_within_rounding(fft_error(x_re, x_im, out_re[:, tbaq_model.BITREV],
                                             out_im[:, tbaq_model.BITREV]))

    # Truncation instead of rounding in the halving stages
    saved = tbaq_model.round_half
    try:
        tbaq_model.round_half = lambda v: v >> 1
        out_re, out_im = tbaq_model.fft_segments(x_re, x_im)
    finally:
        tbaq_model.round_half = saved
    assert not fft_within_rounding(fft_error(x_re, x_im, out_re, out_im))

    # One bin of one segment off by 20
    out_re, out_im = tbaq_model.fft_segments(x_re, x_im)
    out_re[5, 77] += 20
    assert not fft_within_rounding(fft_error(x_re, x_im, out_re, out_im))


def test_fft_tone_and_limits():
    n = np.arange(256)
    tone_re = np.round(127 * np.cos(2 * np.pi * 37 * n / 256)).astype(int)
    tone_im = np.round(127 * np.sin(2 * np.pi * 37 * n / 256)).astype(int)
    out_re, out_im = tbaq_model.fft_segments(tone_re, tone_im)
    power = out_re[0] ** 2 + out_im[0] ** 2
    peak = int(np.argmax(power))
    assert tbaq_model.BITREV[peak] == 37
    assert 2000 <= out_re[0, peak] <= 2047

    # Extreme inputs stay inside 12 bits
    for value in (-128, 127):
        flat = np.full((1, 256), value)
        out_re, out_im = tbaq_model.fft_segments(flat, flat)
        assert out_re.min() >= -2048 and out_re.max() <= 2047
        assert out_im.min() >= -2048 and out_im.max() <= 2047

    # Both parts reach -2048, so |X|^2 needs 24 bits and a block sums to 2^27
    flat = np.full((16, 256), -128)
    out_re, out_im = tbaq_model.fft_segments(flat, flat)
    assert out_re[0, 0] == -2048 and out_im[0, 0] == -2048
    events = [("line_length", 4096)] + gen_cases.line([(-128, -128)] * 4096) + [("flush",)]
    model, _ = model_output(events)
    block = model.blocks[0]
    assert block.power[0] == 2 ** 27 and block.peak == 216 and block.exponent[0] == -11

    # Zero stays zero
    out_re, out_im = tbaq_model.fft_segments(np.zeros((1, 256), int), np.zeros((1, 256), int))
    assert not out_re.any() and not out_im.any()


def test_twiddle_factors():
    assert tbaq_model.twiddle(0) == (1024, 0)
    assert tbaq_model.twiddle(64) == (0, -1024)
    assert tbaq_model.twiddle(128) == (-1024, 0)
    assert tbaq_model.twiddle(32) == (724, -724)
    for e in range(256):
        scaled = 1024.0 * math.cos(2 * math.pi * e / 256)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-6


# ----------------------------------------------------------------------
# Power and allocator
# ----------------------------------------------------------------------

def test_power_parseval():
    rng = np.random.default_rng(21)
    for sigma in (50.0, 20.0):
        samples = gen_cases.noise(rng, 4096, sigma)
        model, _ = model_output(gen_cases.lines(samples, 256) + [("flush",)])
        block = model.blocks[0]
        energy = sum(i * i + q * q for i, q in samples)
        assert abs(int(block.power.sum()) - energy) < 0.01 * energy
        assert block.power.max() < 2 ** 27
        # Each bin sums 32 squared parts, so its spread is about 25 percent
        assert block.power.min() > 0.25 * energy / 256
        assert block.power.max() < 2.5 * energy / 256


def test_log_eighths():
    cases = {0: 0, 1: 0, 2: 8, 3: 12, 5: 18, 16: 32, 255: 63, 256: 64,
             2 ** 27: 216, 2 ** 27 - 1: 215, 0x1234567: 8 * 24 + 1}
    for value, expected in cases.items():
        assert tbaq_model.log_eighths(value) == expected, value


def test_cases_reach_log_branches():
    # Both readout ports (bins 0 to 127 and 128 to 255) see P = 0, every P below 8,
    # where zeros are shifted in below bit 0, and leading ones up to bit 17
    small = [set(), set()]
    leading = [set(), set()]
    for name in gen_cases.CASES:
        events, _ = gen_cases.CASES[name]()
        model = tbaq_model.Model(table=TABLE)
        model.run(events)
        for block in model.blocks:
            for half in range(2):
                for value in block.power[128 * half:128 * (half + 1)]:
                    value = int(value)
                    if value < 8:
                        small[half].add(value)
                    if value > 0:
                        leading[half].add(value.bit_length() - 1)
    for half in range(2):
        assert small[half] == set(range(8)), (half, sorted(small[half]))
        assert set(range(18)) <= leading[half], (half, sorted(leading[half]))


def test_water_filling_meets_budget():
    rng = np.random.default_rng(31)
    for trial in range(300):
        spread = rng.integers(0, 220)
        log_power = rng.integers(0, spread + 1, 256)
        peak = int(log_power.max())
        budget = int(rng.choice([0, 31, 32, 4096, 20000, 65504, 65536, int(rng.integers(0, 65537))]))
        k = tbaq_model.water_level(log_power, peak, budget)
        used = tbaq_model.code_bits(log_power, peak, k)
        assert used <= budget
        assert k == 511 or tbaq_model.code_bits(log_power, peak, k + 1) > budget
        fitting = [j for j in range(512) if tbaq_model.code_bits(log_power, peak, j) <= budget]
        assert k == max(fitting)
        if budget == 65536:
            assert k == 511 and used == 65536
    assert tbaq_model.code_bits(np.zeros(256, int), 0, 0) == 0

    # Any spread of powers reaches 8 bits at 65536
    log_power = np.array([0] * 255 + [216])
    assert tbaq_model.water_level(log_power, 216, 65536) == 511


def test_scale_fields():
    assert [tbaq_model.mantissa(f) for f in (0, 8, 15)] == [0, 106, 234]
    exponent, mant = tbaq_model.scale_fields([0, 216, 160], 16)
    assert list(exponent) == [2, -11, -8]
    exponent, _ = tbaq_model.scale_fields([216], 1)
    assert exponent[0] == -13


# ----------------------------------------------------------------------
# Thresholds
# ----------------------------------------------------------------------

def test_thresholds_published():
    # Lloyd-Max thresholds for a unit Gaussian (Max, 1960)
    published = {2: [0.9816], 3: [0.5006, 1.050, 1.748],
                 4: [0.2582, 0.5224, 0.7996, 1.099, 1.437, 1.844, 2.401]}
    for bits, values in published.items():
        thresholds, _ = lloyd_max.lloyd_max(bits)
        assert len(thresholds) == len(values)
        for got, want in zip(thresholds, values):
            assert abs(got - want) < 1.5e-3


def test_package_matches_generator():
    table, margin = lloyd_max.threshold_table()
    assert table == TABLE
    assert margin > lloyd_max.MIN_MARGIN
    for bits in range(1, 9):
        row = TABLE[bits - 1]
        count = 1 << (bits - 1)
        assert row[0] == 0
        assert all(a < b for a, b in zip(row[:count], row[1:count]))
        assert all(v == 4096 for v in row[count:])


# ----------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------

def test_stream_decodes():
    rng = np.random.default_rng(41)
    events = [("budget", 65536)] + gen_cases.lines(gen_cases.noise(rng, 4096, 50.0), 256)
    events += [("flush",), ("budget", 25000)]
    events += gen_cases.lines(gen_cases.noise(rng, 4096 + 700, 40.0), 256) + [("flush",)]
    model, output = model_output(events)
    decoded = decode_stream(output)
    assert len(decoded) == len(model.blocks) == 3

    for block, (header, entries, codes_i, codes_q) in zip(model.blocks, decoded):
        assert header[0] >> 16 == 0xB10C
        assert header[1] >> 15 == block.budget
        assert header[2] == block.bits_used <= block.budget
        assert (header[3] & 31) == block.real_segments
        assert len(block.words) == 4 + math.ceil((4096 + block.bits_used) / 32)
        assert np.array_equal(entries, block.map_entry[tbaq_model.BITREV])
        assert np.array_equal(codes_i, block.code_i)
        assert np.array_equal(codes_q, block.code_q)

        # Quality of the decoded coefficients in the real segments
        error = 0.0
        signal = 0.0
        for segment in range(block.real_segments):
            for pos in range(256):
                entry = int(entries[pos])
                x = block.coeff_re[segment, pos]
                y = block.coeff_im[segment, pos]
                error += (reconstruct(int(codes_i[segment, pos]), entry) - x) ** 2
                error += (reconstruct(int(codes_q[segment, pos]), entry) - y) ** 2
                signal += x * x + y * y
        snr = 10.0 * math.log10(signal / error)
        if block.budget == 65536:
            assert snr > 40.0, snr
        else:
            assert snr > 12.0, snr

    assert [b.index for b in model.blocks] == [0, 0, 1]
    assert [b.flushed for b in model.blocks] == [False, False, True]
    assert model.blocks[2].real_segments == 3


# ----------------------------------------------------------------------
# Framing and flush
# ----------------------------------------------------------------------

def test_flush_rules():
    rng = np.random.default_rng(51)
    noise = gen_cases.noise(rng, 9000, 40.0)

    # No samples, then a second flush
    model, output = model_output([("flush",), ("flush",)])
    assert output == []

    # Partial block
    model, output = model_output(gen_cases.lines(noise[:100], 256) + [("flush",)] * 2)
    assert len(model.blocks) == 1
    block = model.blocks[0]
    assert (block.real_segments, block.flushed, block.index) == (1, True, 0)
    assert not block.samples_re[0, 100:].any() and not block.samples_re[1:].any()

    # Exactly one block, and one sample more
    model, _ = model_output(gen_cases.lines(noise[:4096], 256) + [("flush",)])
    assert [(b.real_segments, b.flushed) for b in model.blocks] == [(16, False)]
    model, _ = model_output(gen_cases.lines(noise[:4097], 256) + [("flush",)])
    assert [(b.real_segments, b.flushed) for b in model.blocks] == [(16, False), (1, True)]

    # Block index restarts after a flush
    events = gen_cases.lines(noise[:8192 + 10], 256) + [("flush",)]
    events += gen_cases.lines(noise[:300], 256) + [("flush",)]
    model, _ = model_output(events)
    assert [b.index for b in model.blocks] == [0, 1, 2, 0]

    # Budget change with a block outstanding is outside the stimulus rules
    model = tbaq_model.Model(table=TABLE)
    model.run(gen_cases.lines(noise[:10], 256))
    try:
        model.set_budget(100)
    except ValueError:
        pass
    else:
        raise AssertionError("budget change accepted with a block outstanding")


def test_line_rules():
    rng = np.random.default_rng(61)
    noise = gen_cases.noise(rng, 9000, 40.0)

    # A line of 1000 fills 4 segments, no error
    model, _ = model_output([("line_length", 1000)] + gen_cases.line(noise[:1000]) + [("flush",)])
    block = model.blocks[0]
    assert (block.real_segments, block.framing_error) == (4, False)
    assert block.samples_re[3, 231] == noise[999][0] and not block.samples_re[3, 232:].any()

    # Early line start zero-fills and flags the block
    events = [("line_length", 1000)] + gen_cases.line(noise[:300])
    events += gen_cases.line(noise[300:556]) + [("flush",)]
    model, _ = model_output(events)
    block = model.blocks[0]
    assert block.framing_error and block.real_segments == 3
    assert block.samples_re[2, 0] == noise[300][0]
    assert not block.samples_re[1, 44:].any()

    # Samples with no line open are discarded and flag the block
    events = gen_cases.line(noise[:256]) + gen_cases.loose(noise[256:260]) + gen_cases.line(noise[260:516])
    model, _ = model_output(events + [("flush",)])
    block = model.blocks[0]
    assert block.framing_error and block.real_segments == 2
    assert block.samples_re[1, 0] == noise[260][0]

    # Length acts at the next line start
    events = [("line_length", 300)] + gen_cases.line(noise[:100]) + [("line_length", 600)]
    events += gen_cases.loose(noise[100:300]) + gen_cases.line(noise[300:900]) + [("flush",)]
    model, _ = model_output(events)
    block = model.blocks[0]
    assert not block.framing_error
    assert block.samples_re[2, 0] == noise[300][0] and block.samples_re[4, 87] == noise[899][0]

    # A line of 255 segments closes on a segment boundary, and the sample after it needs a line start
    events = [("line_length", 65280)] + gen_cases.line(noise[:1] * 65280)
    events += gen_cases.loose(noise[1:2]) + gen_cases.line(noise[2:4]) + [("flush",)]
    model, _ = model_output(events)
    assert [b.framing_error for b in model.blocks] == [False] * 15 + [True]
    last = model.blocks[15]
    assert last.real_segments == 16
    assert last.samples_re[14, 255] == noise[0][0] and last.samples_re[15, 0] == noise[2][0]
    assert last.samples_re[15, 1] == noise[3][0] and not last.samples_re[15, 2:].any()

    # Errors after the last input of a block go to the next block
    events = gen_cases.lines(noise[:4096], 256) + gen_cases.loose(noise[4096:4097])
    events += gen_cases.line(noise[4097:4100]) + [("flush",)]
    model, _ = model_output(events)
    assert [b.framing_error for b in model.blocks] == [False, True]


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def test_stimulus_round_trip():
    events = [("budget", 65536), ("line_length", 0), ("sample", -128, 127, True),
              ("sample", -1, 0, False), ("idle", 65535), ("flush",)]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stim.hex")
        tbaq_model.write_stim(path, events)
        assert tbaq_model.read_stim(path) == events


def test_cases_current():
    for name in gen_cases.CASES:
        folder = os.path.join(gen_cases.CASES_DIR, name)
        events, _ = gen_cases.CASES[name]()
        assert tbaq_model.read_stim(os.path.join(folder, "stim.hex")) == events, name
        output = tbaq_model.Model(table=TABLE).run(events)
        with open(os.path.join(folder, "expect.hex")) as handle:
            expected = [int(line, 16) for line in handle if line.strip()]
        assert expected == [(last << 32) | word for last, word in output], name


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:  # noqa: BLE001
                failed += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failed else 0)
