# ======================================================================
# tbaq_model.py
# Bit-exact event-level reference model
# ======================================================================

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lloyd_max  # noqa: E402

SEG_LEN        = 256
SEGS_PER_BLOCK = 16
BLOCK_LEN      = SEG_LEN * SEGS_PER_BLOCK
DATA_MIN       = -2048
DATA_MAX       = 2047
SYNC_WORD      = 0xB10C
MAX_BUDGET     = 65536
MAX_SEARCH     = 511
MAX_BITS       = 8
U_MAX          = 4095
EXPONENT_BIAS  = 13

# Stimulus opcodes
OP_SAMPLE      = 0x0
OP_FLUSH       = 0x1
OP_BUDGET      = 0x2
OP_LINE_LENGTH = 0x3
OP_IDLE        = 0x4
OP_END         = 0xF


# ======================================================================
# FFT
# ======================================================================

BITREV = np.array([int("{:08b}".format(i)[::-1], 2) for i in range(SEG_LEN)])


def twiddle(e):
    angle = 2.0 * math.pi * e / SEG_LEN
    return (int(math.floor(1024.0 * math.cos(angle) + 0.5)),
            int(math.floor(-1024.0 * math.sin(angle) + 0.5)))


TWIDDLE_RE = np.array([twiddle(e)[0] for e in range(SEG_LEN)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(e)[1] for e in range(SEG_LEN)], dtype=np.int64)


def sat(v):
    return np.clip(v, DATA_MIN, DATA_MAX)


def round_half(v):
    return (v + 1) >> 1


def fft_segments(x_re, x_im):
    """Radix-2 squared DIF FFT of segments, rows of 256 in input order.

    Returns I and Q in position order (position i holds bin BITREV[i]).
    """
    re = np.array(x_re, dtype=np.int64).reshape(-1, SEG_LEN)
    im = np.array(x_im, dtype=np.int64).reshape(-1, SEG_LEN)
    count = re.shape[0]

    for p in range(4):
        span = SEG_LEN >> (2 * p)
        quarter = span // 4

        # BF2I, halving
        r = re.reshape(count, -1, 2, span // 2)
        i = im.reshape(count, -1, 2, span // 2)
        a_re, b_re = r[:, :, 0, :], r[:, :, 1, :]
        a_im, b_im = i[:, :, 0, :], i[:, :, 1, :]
        re = np.stack([round_half(a_re + b_re), round_half(a_re - b_re)], axis=2)
        im = np.stack([round_half(a_im + b_im), round_half(a_im - b_im)], axis=2)

        # BF2II, -j on the upper half
        r = re.reshape(count, -1, 2, 2, quarter)
        i = im.reshape(count, -1, 2, 2, quarter)
        a_re, b_re = r[:, :, :, 0, :], r[:, :, :, 1, :].copy()
        a_im, b_im = i[:, :, :, 0, :], i[:, :, :, 1, :].copy()
        upper_re = b_im[:, :, 1, :].copy()
        upper_im = sat(-b_re[:, :, 1, :])
        b_re[:, :, 1, :] = upper_re
        b_im[:, :, 1, :] = upper_im
        re = np.stack([sat(a_re + b_re), sat(a_re - b_re)], axis=3)
        im = np.stack([sat(a_im + b_im), sat(a_im - b_im)], axis=3)

        # Twiddle after pairs 0 to 2
        if p < 3:
            n = np.arange(quarter)
            k = np.array([[0, 2], [1, 3]])
            e = (k[:, :, None] * n[None, None, :] * (4 ** p)) % SEG_LEN
            wr = TWIDDLE_RE[e]
            wi = TWIDDLE_IM[e]
            x_re = re
            x_im = im
            re = sat((x_re * wr - x_im * wi + 512) >> 10)
            im = sat((x_re * wi + x_im * wr + 512) >> 10)

        re = re.reshape(count, SEG_LEN)
        im = im.reshape(count, SEG_LEN)

    return re, im


# ======================================================================
# Allocator
# ======================================================================

def log_eighths(value):
    """Eighths logarithm: 8 * leading-one position plus the next 3 bits."""
    value = int(value)
    if value <= 0:
        return 0
    e = value.bit_length() - 1
    f = ((value << 3) >> e) & 7
    return 8 * e + f


def bit_counts(log_power, peak, k):
    return np.clip((np.asarray(log_power) - peak + k) // 16, 0, MAX_BITS)


def code_bits(log_power, peak, k):
    return int(32 * np.sum(bit_counts(log_power, peak, k)))


def water_level(log_power, peak, budget):
    k = 0
    for bit in range(8, -1, -1):
        trial = k | (1 << bit)
        if code_bits(log_power, peak, trial) <= budget:
            k = trial
    return k


def mantissa(fraction):
    return int(math.floor(256.0 * 2.0 ** (fraction / 16.0) + 0.5)) - 256


MANTISSA = [mantissa(f) for f in range(16)]


def scale_fields(log_power, real_segments):
    """Scale exponent E and mantissa field per bin."""
    log_real = log_eighths(real_segments)
    exponents = []
    mantissas = []
    for level in log_power:
        r = 8 + log_real - int(level)
        exponents.append(r >> 4)
        mantissas.append(MANTISSA[r & 15])
    return np.array(exponents, dtype=np.int64), np.array(mantissas, dtype=np.int64)


# ======================================================================
# Quantizer
# ======================================================================

def quantize(x, bits, exponent, mant, table):
    """Codes of one component, arrays broadcast to the same shape."""
    x = np.asarray(x, dtype=np.int64)
    bits = np.broadcast_to(bits, x.shape)
    exponent = np.broadcast_to(exponent, x.shape)
    mant = np.broadcast_to(mant, x.shape)
    magnitude = np.abs(x) * (256 + mant)
    left = np.left_shift(magnitude, np.maximum(exponent, 0))
    u = np.right_shift(left, np.maximum(-exponent, 0))
    u = np.minimum(u, U_MAX)
    index = np.zeros_like(u)
    for b in range(1, MAX_BITS + 1):
        select = bits == b
        if np.any(select):
            row = np.array(table[b - 1], dtype=np.int64)
            index[select] = np.searchsorted(row, u[select], side="right") - 1
    sign = (x < 0).astype(np.int64)
    return np.where(bits > 0, (sign << np.maximum(bits - 1, 0)) | index, 0)


# ======================================================================
# Block
# ======================================================================

class Block:
    """One block as it leaves the pipeline, with its header fields."""

    def __init__(self, index, samples_re, samples_im, real_segments, flushed,
                 framing_error, budget):
        self.index = index
        self.samples_re = samples_re
        self.samples_im = samples_im
        self.real_segments = real_segments
        self.flushed = flushed
        self.framing_error = framing_error
        self.budget = budget
        self.words = None

    def process(self, table):
        coeff_re, coeff_im = fft_segments(self.samples_re, self.samples_im)
        self.coeff_re = coeff_re
        self.coeff_im = coeff_im

        # Power and log2 per bin
        power_pos = np.sum(coeff_re * coeff_re + coeff_im * coeff_im, axis=0)
        power = np.zeros(SEG_LEN, dtype=np.int64)
        power[BITREV] = power_pos
        self.power = power
        self.log_power = np.array([log_eighths(p) for p in power], dtype=np.int64)
        self.peak = int(np.max(self.log_power))

        # Water level and map
        self.k = water_level(self.log_power, self.peak, self.budget)
        self.bits_used = code_bits(self.log_power, self.peak, self.k)
        self.bits = bit_counts(self.log_power, self.peak, self.k)
        self.exponent, self.mant = scale_fields(self.log_power, self.real_segments)
        self.map_entry = ((self.bits << 12)
                          | ((self.exponent + EXPONENT_BIAS) << 8)
                          | self.mant)

        # Codes in buffer order
        bits_pos = self.bits[BITREV][None, :]
        exp_pos = self.exponent[BITREV][None, :]
        mant_pos = self.mant[BITREV][None, :]
        code_i = quantize(coeff_re, bits_pos, exp_pos, mant_pos, table)
        code_q = quantize(coeff_im, bits_pos, exp_pos, mant_pos, table)
        self.code_i = code_i
        self.code_q = code_q

        self.words = self.header() + self.pack(code_i, code_q)
        expected = 4 + (BLOCK_LEN + self.bits_used + 31) // 32
        assert len(self.words) == expected
        return self.words

    def header(self):
        return [
            (SYNC_WORD << 16) | (self.index & 0xFFFF),
            (self.budget << 15) | self.k,
            self.bits_used,
            (self.real_segments
             | (int(self.flushed) << 5)
             | (int(self.framing_error) << 6)
             | (self.peak << 8)),
        ]

    def pack(self, code_i, code_q):
        entry_pos = self.map_entry[BITREV]
        bits_pos = self.bits[BITREV]
        words = []
        buffer = 0
        filled = 0
        for segment in range(SEGS_PER_BLOCK):
            for pos in range(SEG_LEN):
                b = int(bits_pos[pos])
                value = (int(code_i[segment, pos]) << b) | int(code_q[segment, pos])
                width = 2 * b
                if segment == 0:
                    value |= int(entry_pos[pos]) << width
                    width += 16
                if width == 0:
                    continue
                buffer = (buffer << width) | value
                filled += width
                while filled >= 32:
                    filled -= 32
                    words.append(buffer >> filled)
                    buffer &= (1 << filled) - 1
        if filled:
            words.append(buffer << (32 - filled))
        return words


# ======================================================================
# Ingest and block sequencing
# ======================================================================

class Model:
    """Event-level model: samples, flush, budget and line-length settings.

    Events are tuples: ("sample", i, q, line_start), ("flush",),
    ("budget", value), ("line_length", value), ("idle", cycles).
    """

    def __init__(self, budget=MAX_BUDGET, line_length=256, table=None):
        self.table = table if table is not None else lloyd_max.load_table()
        self.budget = min(budget, MAX_BUDGET)
        self.line_length = line_length if line_length else 65536
        self.line_open = False
        self.line_left = 0
        self.block_index = 0
        self.framing_error = False
        self.waiting = None
        self.blocks = []
        self.output = []
        self._new_block()

    # Block being filled
    def _new_block(self):
        self.fill_re = np.zeros((SEGS_PER_BLOCK, SEG_LEN), dtype=np.int64)
        self.fill_im = np.zeros((SEGS_PER_BLOCK, SEG_LEN), dtype=np.int64)
        self.position = 0
        self.real_segments = 0

    def _outstanding(self):
        return self.position > 0 or self.waiting is not None

    def _emit(self, block):
        words = block.process(self.table)
        self.blocks.append(block)
        for n, word in enumerate(words):
            self.output.append((int(n == len(words) - 1), word))

    # A finished block waits until its successor takes an input or a flush
    # arrives, since only then is it known whether it ends the stream.
    def _release_waiting(self, flushed):
        if self.waiting is not None:
            self.waiting.flushed = flushed
            self._emit(self.waiting)
            self.waiting = None

    def _advance(self, re, im, real):
        if self.position == 0:
            self._release_waiting(False)
        segment, offset = divmod(self.position, SEG_LEN)
        self.fill_re[segment, offset] = re
        self.fill_im[segment, offset] = im
        if real:
            self.real_segments = segment + 1
        self.position += 1
        if self.position == BLOCK_LEN:
            self.waiting = Block(self.block_index, self.fill_re, self.fill_im,
                                 self.real_segments, False, self.framing_error,
                                 self.budget)
            self.block_index = (self.block_index + 1) & 0xFFFF
            self.framing_error = False
            self._new_block()

    def _fill_segment(self):
        while self.position % SEG_LEN:
            self._advance(0, 0, False)

    # Events
    def sample(self, i, q, line_start):
        if line_start:
            if self.line_open:
                self.framing_error = True
                self._fill_segment()
            self.line_open = True
            self.line_left = self.line_length
        elif not self.line_open:
            self.framing_error = True
            return
        self._advance(int(i), int(q), True)
        self.line_left -= 1
        if self.line_left == 0:
            self.line_open = False
            self._fill_segment()

    def flush(self):
        self.line_open = False
        filled = self.position > 0
        while self.position:
            self._advance(0, 0, False)
        self._release_waiting(filled)
        self.block_index = 0
        self.framing_error = False

    def set_budget(self, value):
        if self._outstanding():
            raise ValueError("budget set while a block is outstanding")
        self.budget = min(int(value), MAX_BUDGET)

    def set_line_length(self, value):
        self.line_length = int(value) if value else 65536

    def run(self, events):
        start = len(self.output)
        for event in events:
            kind = event[0]
            if kind == "sample":
                self.sample(event[1], event[2], event[3])
            elif kind == "flush":
                self.flush()
            elif kind == "budget":
                self.set_budget(event[1])
            elif kind == "line_length":
                self.set_line_length(event[1])
            elif kind == "idle":
                pass
            else:
                raise ValueError("unknown event %r" % (event,))
        return self.output[start:]


# ======================================================================
# Stimulus and expectation files
# ======================================================================

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def encode_event(event):
    kind = event[0]
    if kind == "sample":
        _, i, q, line_start = event
        return (OP_SAMPLE << 28) | (int(bool(line_start)) << 16) | ((i & 0xFF) << 8) | (q & 0xFF)
    if kind == "flush":
        return OP_FLUSH << 28
    if kind == "budget":
        return (OP_BUDGET << 28) | (event[1] & 0x1FFFF)
    if kind == "line_length":
        return (OP_LINE_LENGTH << 28) | (event[1] & 0xFFFF)
    if kind == "idle":
        return (OP_IDLE << 28) | (event[1] & 0xFFFF)
    if kind == "end":
        return OP_END << 28
    raise ValueError("unknown event %r" % (event,))


def decode_word(word):
    op = word >> 28
    if op == OP_SAMPLE:
        return ("sample", signed8(word >> 8), signed8(word), (word >> 16) & 1)
    if op == OP_FLUSH:
        return ("flush",)
    if op == OP_BUDGET:
        return ("budget", word & 0x1FFFF)
    if op == OP_LINE_LENGTH:
        return ("line_length", word & 0xFFFF)
    if op == OP_IDLE:
        return ("idle", word & 0xFFFF)
    if op == OP_END:
        return ("end",)
    raise ValueError("unknown stimulus word %08x" % word)


def read_stim(path):
    events = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            event = decode_word(int(line, 16))
            if event[0] == "end":
                break
            events.append(event)
    return events


def write_stim(path, events):
    with open(path, "w") as handle:
        for event in list(events) + [("end",)]:
            handle.write("%08x\n" % encode_event(event))


def write_expect(path, output):
    with open(path, "w") as handle:
        for last, word in output:
            handle.write("%09x\n" % ((last << 32) | word))


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: tbaq_model.py STIM_HEX EXPECT_HEX\n")
        return 2
    model = Model()
    output = model.run(read_stim(argv[1]))
    write_expect(argv[2], output)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
