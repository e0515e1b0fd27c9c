# Handari-CORR reference model

import math

import numpy as np

LANES = 56
SEGMENTS = 8
SEGMENT_SAMPLES = 256
PASS_SAMPLES = SEGMENTS * SEGMENT_SAMPLES
REPLICA_WORDS = PASS_SAMPLES // 32
HYPOTHESES = 3
CELLS = 12
POWER_LIMIT = (1 << 21) - 1
RING_SAMPLES = 4096

# Build the phasor tables
COS = np.array([math.floor(2047 * math.cos(2 * math.pi * p / 1024) + 0.5) for p in range(1024)],
               dtype=np.int64)
SIN = np.array([math.floor(2047 * math.sin(2 * math.pi * p / 1024) + 0.5) for p in range(1024)],
               dtype=np.int64)


def split_sample(word):
    """Return the clamped I and Q parts of 16-bit sample words."""
    word = np.asarray(word, dtype=np.int64)
    i_part = ((word >> 8) & 0xFF).astype(np.int64)
    q_part = (word & 0xFF).astype(np.int64)
    i_part = np.where(i_part >= 128, i_part - 256, i_part)
    q_part = np.where(q_part >= 128, q_part - 256, q_part)
    i_part = np.maximum(i_part, -127)
    q_part = np.maximum(q_part, -127)
    return i_part, q_part


def replica_signs(words):
    """Return the +1/-1 real and imaginary signs of a replica given as 64 words."""
    a = np.empty(PASS_SAMPLES, dtype=np.int64)
    b = np.empty(PASS_SAMPLES, dtype=np.int64)
    for w, word in enumerate(words):
        for i in range(32):
            a[32 * w + i] = -1 if (word >> (2 * i)) & 1 else 1
            b[32 * w + i] = -1 if (word >> (2 * i + 1)) & 1 else 1
    return a, b


def replica_words(a, b):
    """Pack +1/-1 sign arrays into 64 replica words."""
    words = []
    for w in range(REPLICA_WORDS):
        word = 0
        for i in range(32):
            n = 32 * w + i
            if a[n] < 0:
                word |= 1 << (2 * i)
            if b[n] < 0:
                word |= 1 << (2 * i + 1)
        words.append(word)
    return words


def segment_sums(i_part, q_part, start, a, b):
    """Return S_re and S_im, shape (LANES, SEGMENTS), for a pass whose lane 0 starts at sample start."""
    span = LANES + PASS_SAMPLES - 1
    i_win = i_part[start:start + span]
    q_win = q_part[start:start + span]
    assert len(i_win) == span, "pass reads past the end of the sample stream"
    index = np.arange(LANES)[:, None] + np.arange(PASS_SAMPLES)[None, :]
    i_mat = i_win[index]
    q_mat = q_win[index]
    re = a[None, :] * i_mat + b[None, :] * q_mat
    im = a[None, :] * q_mat - b[None, :] * i_mat
    s_re = re.reshape(LANES, SEGMENTS, SEGMENT_SAMPLES).sum(axis=2)
    s_im = im.reshape(LANES, SEGMENTS, SEGMENT_SAMPLES).sum(axis=2)
    return s_re, s_im


def coherent_sums(s_re, s_im, step):
    """Return C_re and C_im, shape (HYPOTHESES, LANES)."""
    c_re = np.zeros((HYPOTHESES, LANES), dtype=np.int64)
    c_im = np.zeros((HYPOTHESES, LANES), dtype=np.int64)
    for h in range(HYPOTHESES):
        for k in range(SEGMENTS):
            p = ((h - 1) * k * step) % 1024
            cos_p = COS[p]
            sin_p = SIN[p]
            c_re[h] += (s_re[:, k] * cos_p + s_im[:, k] * sin_p) >> 11
            c_im[h] += (s_im[:, k] * cos_p - s_re[:, k] * sin_p) >> 11
    return c_re, c_im


def pass_power(i_part, q_part, start, a, b, step, pshift):
    """Return the saturated power P, shape (HYPOTHESES, LANES), of one pass."""
    s_re, s_im = segment_sums(i_part, q_part, start, a, b)
    c_re, c_im = coherent_sums(s_re, s_im, step)
    energy = c_re * c_re + c_im * c_im
    return np.minimum(energy >> pshift, POWER_LIMIT)


class CellResult:
    """Noncoherent sums and flags of one cell over one measurement."""

    def __init__(self):
        self.sums = None
        self.completed = 0
        self.saturated = False
        self.skipped = False
        self.overrun = False

    def add_pass(self, power):
        if self.sums is None:
            self.sums = power.copy()
        else:
            self.sums = np.minimum(self.sums + power, POWER_LIMIT)
        if (power == POWER_LIMIT).any() or (self.sums == POWER_LIMIT).any():
            self.saturated = True
        self.completed += 1


def search(sums, threshold):
    """Return the peak search result of noncoherent sums, shape (HYPOTHESES, LANES)."""
    best = sums.max(axis=0)
    hyp = sums.argmax(axis=0)
    total = int(best.sum())
    low = [int(v) for v in best if LANES * int(v) <= 2 * total]
    floor = sum(low) // len(low)
    level = (floor * threshold) >> 4
    peak = None
    for d in range(LANES):
        m = int(best[d])
        if m <= level:
            continue
        if d > 0 and not m > int(best[d - 1]):
            continue
        if d < LANES - 1 and not m >= int(best[d + 1]):
            continue
        peak = d
        break
    result = {"floor": floor, "level": level, "no_path": peak is None, "index": 0, "hypothesis": 0,
              "power": 0, "offset": 0, "edge": False, "best": best}
    if peak is None:
        return result
    result["index"] = peak
    result["hypothesis"] = int(hyp[peak])
    result["power"] = int(best[peak])
    if peak == 0 or peak == LANES - 1:
        result["edge"] = True
        return result
    rise = int(best[peak]) - int(best[peak - 1])
    fall = int(best[peak]) - int(best[peak + 1])
    assert rise > 0 and fall >= 0
    diff = rise - fall
    total_slope = rise + fall
    magnitude = (16 * abs(diff) + total_slope) // (2 * total_slope)
    result["offset"] = magnitude if diff > 0 else -magnitude if diff < 0 else 0
    return result


def report_words(cell, measurement, window, result, cell_result):
    """Pack one report into its two 64-bit words."""
    completed = cell_result.completed
    if completed == 0 or result is None:
        found = None
        floor = 0
        no_path = True
    else:
        found = result
        floor = result["floor"]
        no_path = result["no_path"]
    delay = hyp = power = index = 0
    edge = False
    if not no_path:
        index = found["index"]
        hyp = found["hypothesis"]
        power = found["power"]
        edge = found["edge"]
        delay = 16 * (window + index) + found["offset"]
    word0 = ((cell & 0xF) << 60) | ((measurement & 0xFF) << 52) | ((window & 0xFFF) << 40)
    word0 |= ((delay & 0x1FFFF) << 23) | ((hyp & 0x3) << 21) | (power & 0x1FFFFF)
    word1 = ((index & 0x7F) << 40) | ((completed & 0xFF) << 32)
    word1 |= (int(no_path) << 25) | (int(cell_result.saturated) << 24) | (int(edge) << 23)
    word1 |= (int(cell_result.skipped) << 22) | (int(cell_result.overrun) << 21) | (floor & 0x1FFFFF)
    return word0, word1


# Check masks for a report whose pass read overwritten samples
OVERRUN_MASK0 = (0xF << 60) | (0xFF << 52) | (0xFFF << 40)
OVERRUN_MASK1 = (0x1FFFF << 47) | (0xFF << 32) | (0x3F << 26) | (1 << 22) | (1 << 21)
FULL_MASK = (1 << 64) - 1


class ActiveSet:
    """Cell registers and CONFIG as copied when a measurement starts."""

    def __init__(self, windows=None, steps=None, thresholds=None, enables=None, nsym=0, pshift=12):
        self.windows = list(windows or [0] * CELLS)
        self.steps = list(steps or [0] * CELLS)
        self.thresholds = list(thresholds or [0x40] * CELLS)
        self.enables = list(enables or [0] * CELLS)
        self.nsym = nsym
        self.pshift = pshift


def measure(samples, symbol_bases, number, active, outcomes, replicas):
    """Compute the reports of one measurement.

    samples: 16-bit sample words of the epoch, numbered from the reset.
    symbol_bases: base sample of each of the measurement's symbols.
    outcomes: outcomes[s][c] is "run", "skip" or "overrun" for symbol s and cell c.
    replicas: replicas[s][c] is the 64-word replica used by that pass.
    Returns a list of (word0, word1, mask0, mask1) in cell order.
    """
    i_part, q_part = split_sample(samples)
    results = [CellResult() for _ in range(CELLS)]
    for s, base in enumerate(symbol_bases):
        for c in range(CELLS):
            if not active.enables[c]:
                continue
            outcome = outcomes[s][c]
            if outcome == "skip":
                results[c].skipped = True
                continue
            start = base + active.windows[c]
            if outcome == "overrun":
                results[c].overrun = True
                results[c].completed += 1
                continue
            a, b = replica_signs(replicas[s][c])
            power = pass_power(i_part, q_part, start, a, b, active.steps[c], active.pshift)
            results[c].add_pass(power)
    reports = []
    details = []
    for c in range(CELLS):
        if not active.enables[c]:
            continue
        cell_result = results[c]
        found = None
        if cell_result.sums is not None:
            found = search(cell_result.sums, active.thresholds[c])
        word0, word1 = report_words(c, number, active.windows[c], found, cell_result)
        if cell_result.overrun:
            reports.append((word0, word1, OVERRUN_MASK0, OVERRUN_MASK1))
        else:
            reports.append((word0, word1, FULL_MASK, FULL_MASK))
        details.append((c, found, cell_result))
    return reports, details
