# ======================================================================
# gen_cases.py
# Generates the bench's stimulus and expected codes
# ======================================================================

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tbaq_model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/gen_cases.py"


# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------

def noise(rng, count, sigma):
    """Complex Gaussian noise, rounded and clipped to 8 bits."""
    i = np.clip(np.round(rng.normal(0.0, sigma, count)), -128, 127).astype(int)
    q = np.clip(np.round(rng.normal(0.0, sigma, count)), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def tone(rng, count, amplitude, cycles_per_segment, sigma):
    n = np.arange(count)
    phase = 2.0 * np.pi * cycles_per_segment * n / tbaq_model.SEG_LEN
    i = amplitude * np.cos(phase) + rng.normal(0.0, sigma, count)
    q = amplitude * np.sin(phase) + rng.normal(0.0, sigma, count)
    i = np.clip(np.round(i), -128, 127).astype(int)
    q = np.clip(np.round(q), -128, 127).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def line(samples):
    """One range line: the first sample carries the line start."""
    return [("sample", i, q, n == 0) for n, (i, q) in enumerate(samples)]


def lines(samples, length):
    events = []
    for start in range(0, len(samples), length):
        events += line(samples[start:start + length])
    return events


def loose(samples):
    """Samples without a line start."""
    return [("sample", i, q, False) for i, q in samples]


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def small(rng, count, amplitude):
    """Complex samples drawn evenly from -amplitude to amplitude."""
    i = rng.integers(-amplitude, amplitude + 1, count)
    q = rng.integers(-amplitude, amplitude + 1, count)
    return list(zip(i.tolist(), q.tolist()))


def case_workload():
    rng = np.random.default_rng(1001)

    # Lines of 255 segments end on a segment boundary, so no zero fill stalls the input
    events = [("budget", 65536), ("line_length", 65280)]
    events += lines(noise(rng, 21 * 4096, 50.0), 65280)
    events += [("flush",)]
    text = ("21 blocks of complex Gaussian noise (sigma 50 LSB, clipped to 8 bits), "
            "budget 65536, line length 65280 (a line of 255 segments, then one of 81), then a flush")
    return events, text


def case_budgets():
    rng = np.random.default_rng(1002)
    plan = [
        (50.0, 0,     4096 + 1000),
        (50.0, 4096,  2 * 4096),
        (50.0, 65536, 4096),
        (20.0, 0,     4096),
        (20.0, 4096,  4096 + 300),
        (20.0, 65536, 2 * 4096),
    ]
    events = []
    for sigma, budget, count in plan:
        events += [("budget", budget)]
        events += lines(noise(rng, count, sigma), 256)
        events += [("flush",), ("idle", 40)]

    # Quiet block: three lines of 20 samples from -3 to 3, each zero-filled to its
    # segment end, so that bins have power sums P of 0 to 7 and up to about 100
    quiet = np.random.default_rng(1012)
    events += [("budget", 4096), ("line_length", 20)]
    for _ in range(3):
        events += line(small(quiet, 20, 3))
    events += [("flush",), ("idle", 40)]

    # Silent block: every power sum is zero, so M is 0
    events += [("budget", 65536)]
    events += line([(0, 0)] * 20)
    events += [("flush",), ("idle", 40)]
    text = ("noise at sigma 50 and 20 LSB, each at budgets 0, 4096 and 65536, "
            "one or two blocks (some with a partial block) and a flush per budget, "
            "then at line length 20 a flushed block of three lines of values from -3 to 3 "
            "(power sums of 0 to 7 in both halves of the bins) at budget 4096 "
            "and a flushed block of one line of zeros at budget 65536")
    return events, text


def case_tone():
    rng = np.random.default_rng(1003)
    events = [("budget", 65536)]
    events += lines(tone(rng, 2 * 4096, 120.0, 37, 2.0), 256)
    events += [("flush",)]
    text = ("complex tone of amplitude 120 LSB on bin 37 over noise of sigma 2 LSB, "
            "2 blocks, budget 65536, line length 256, then a flush")
    return events, text


def case_flush():
    rng = np.random.default_rng(1004)
    events = [("flush",), ("budget", 20000)]

    # r = 1, then a second flush
    events += lines(noise(rng, 100, 40.0), 256)
    events += [("flush",), ("flush",)]

    # r = 4
    events += lines(noise(rng, 1000, 40.0), 256)
    events += [("flush",), ("budget", 12000)]

    # Exactly one block
    events += lines(noise(rng, 4096, 40.0), 256)
    events += [("flush",), ("idle", 100), ("budget", 20000)]

    # One block and one sample into the next
    events += lines(noise(rng, 4097, 40.0), 256)
    events += [("flush",)]
    text = ("flush with no samples, after 100 samples (r = 1) and again at once, "
            "after 1000 samples (r = 4), after exactly 4096 samples, after 4097 samples, "
            "budgets 20000 and 12000")
    return events, text


def case_framing():
    rng = np.random.default_rng(1005)
    events = [("budget", 40000), ("line_length", 1000)]
    events += lines(noise(rng, 3000, 40.0), 1000)

    # Length change between lines, in mid-block
    events += [("line_length", 1500)]
    events += line(noise(rng, 1500, 40.0))

    # Line ended early by a line start
    events += line(noise(rng, 700, 40.0))
    events += line(noise(rng, 600, 40.0))

    # Change issued in mid-line acts at the next line start
    events += [("line_length", 1000)]
    events += loose(noise(rng, 900, 40.0))

    # Samples with no line open
    events += [("idle", 20)]
    events += loose(noise(rng, 5, 40.0))

    # Early line start on a segment boundary
    events += line(noise(rng, 512, 40.0))
    events += line(noise(rng, 1000, 40.0))

    # One sample beyond the line length
    events += line(noise(rng, 1001, 40.0))
    events += [("flush",)]
    text = ("line length 1000, change to 1500 between lines, an early line start in "
            "mid-segment and one on a segment boundary, a change to 1000 issued in mid-line, "
            "5 samples with no line open, a 1001-sample line at length 1000, budget 40000, "
            "then a flush")
    return events, text


def case_short():
    rng = np.random.default_rng(1006)
    events = [("budget", 30000), ("line_length", 2048)]
    samples = noise(rng, 2 * 4096 + 1000, 40.0)
    events += lines(samples[:4096], 2048)
    events += [("idle", 8)]
    events += lines(samples[4096:], 2048)
    events += [("flush",)]
    text = ("2 blocks and 1000 samples of noise (sigma 40 LSB), budget 30000, "
            "line length 2048, then a flush")
    return events, text


CASES = {
    "workload": case_workload,
    "budgets":  case_budgets,
    "tone":     case_tone,
    "flush":    case_flush,
    "framing":  case_framing,
    "short":    case_short,
}


# ----------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------

def write_case(name, root):
    events, text = CASES[name]()
    start = time.time()
    output = tbaq_model.Model().run(events)
    elapsed = time.time() - start

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    tbaq_model.write_stim(os.path.join(folder, "stim.hex"), events)
    tbaq_model.write_expect(os.path.join(folder, "expect.hex"), output)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("%s: %s. Generated by %s.\n" % (name, text[0].upper() + text[1:], GENERATOR))

    samples = sum(1 for event in events if event[0] == "sample")
    blocks = sum(last for last, _ in output)
    print("%-9s %6d samples %3d blocks %6d words  model %.2f s"
          % (name, samples, blocks, len(output), elapsed))


def main(argv):
    root = os.path.normpath(argv[1] if len(argv) > 1 else CASES_DIR)
    for name in CASES:
        write_case(name, root)


if __name__ == "__main__":
    main(sys.argv)
