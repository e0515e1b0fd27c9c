# Case building blocks

import math
import os

import numpy as np

import handari_model as hm

# Register map
ID = 0x000
CTRL = 0x004
CONFIG = 0x008
STATUS = 0x00C
PASS_CYCLES = 0x010
LOADED = 0x014
SYMBOLS = 0x018
REPLICA_ERRORS = 0x020
REPLICA_LATE = 0x024
SKIPPED = 0x028
OVERRUNS = 0x02C
REPORTS_LOST = 0x030
ID_VALUE = 0x48430000 | (hm.LANES << 8) | 0x01
CONFIG_RESET = 12 << 8


def window_reg(cell):
    return 0x100 + 16 * cell


def step_reg(cell):
    return 0x104 + 16 * cell


def threshold_reg(cell):
    return 0x108 + 16 * cell


def enable_reg(cell):
    return 0x10C + 16 * cell


# Sample pacing: NUM credits per cycle, one sample per DEN credits
PACE_NOMINAL = (512, 9375)
PASS_CYCLES_ONE = hm.PASS_SAMPLES + hm.LANES
SYMBOL_SAMPLES = 2192
PASS_TRIGGER = hm.LANES + 2046
OVERRUN_DISTANCE = 4088
QUEUE_WAITING = 3


class Case:
    """Stimulus, script and expected reports of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.samples = []
        self.replica = []
        self.expected = []
        self.lines = []
        self.packets = 0
        self.marks = 0
        self.shadow = {}
        self.reset_shadow()
        self.notes = []

    # Script lines
    def cmd(self, name, *args):
        words = [name] + [format(int(a) & 0xFFFFFFFF, "x") for a in args]
        self.lines.append(" ".join(words))

    def say(self, text):
        self.lines.append("say " + text)

    def reset_shadow(self):
        self.shadow = {CONFIG: CONFIG_RESET, CTRL: 0}
        for c in range(hm.CELLS):
            self.shadow[window_reg(c)] = 0
            self.shadow[step_reg(c)] = 0
            self.shadow[threshold_reg(c)] = 0x40
            self.shadow[enable_reg(c)] = 0

    def wr(self, addr, data):
        self.cmd("wr", addr, data)
        if addr in self.shadow:
            self.shadow[addr] = data

    def rd(self, addr, expect, mask=0xFFFFFFFF):
        self.cmd("rd", addr, mask, expect & mask)

    def configure(self, active):
        """Write the registers that differ from what the block holds, skipping disabled cells' settings."""
        for c in range(hm.CELLS):
            settings = [(enable_reg(c), active.enables[c])]
            if active.enables[c]:
                settings = [(window_reg(c), active.windows[c]), (step_reg(c), active.steps[c]),
                            (threshold_reg(c), active.thresholds[c])] + settings
            for addr, value in settings:
                if self.shadow[addr] != value:
                    self.wr(addr, value)
        config = (active.pshift << 8) | active.nsym
        if self.shadow[CONFIG] != config:
            self.wr(CONFIG, config)

    def mark(self):
        self.cmd("mark", self.marks)
        self.marks += 1
        return self.marks - 1

    def packet(self, words, tdest, tag):
        start = len(self.replica)
        self.replica.extend(words)
        self.cmd("pkt", start, len(words), tdest, tag & 0xF)
        self.packets += 1
        return self.packets - 1

    def burst(self, word, count, tdest, tag):
        """Queue count one-beat packets of the same word."""
        start = len(self.replica)
        self.replica.append(word)
        self.cmd("burst", start, count, tdest, tag & 0xF)
        self.packets += 1
        return self.packets - 1

    def expect(self, reports):
        self.expected.extend(reports)

    # Output files
    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        samples = self.samples or [0]
        replica = self.replica or [0]
        expected = self.expected or [(0, 0, 0, 0)]
        with open(os.path.join(folder, "samples.hex"), "w") as out:
            out.write("".join(f"{s:05x}\n" for s in samples))
        with open(os.path.join(folder, "replica.hex"), "w") as out:
            out.write("".join(f"{w:016x}\n" for w in replica))
        with open(os.path.join(folder, "expected.hex"), "w") as out:
            for report in expected:
                out.write("".join(f"{w:016x}\n" for w in report))
        with open(os.path.join(folder, "script.txt"), "w") as out:
            out.write(f"reports {len(self.expected):x}\n")
            out.write("\n".join(self.lines) + "\n")


class Epoch:
    """The sample stream between two core resets, numbered from 0."""

    def __init__(self, case, length, sigma=18.0, clamp_rate=0.002, spread=1.6):
        self.case = case
        self.spread = spread
        self.length = length
        rng = case.rng
        self.re = rng.normal(0.0, sigma, length)
        self.im = rng.normal(0.0, sigma, length)
        self.strobes = []
        self.clamp_rate = clamp_rate
        self.start = None
        self.words = None

    def embed(self, position, replica, amplitude, turns_per_sample=0.0, frac=0.0, phase=0.0):
        """Add a delayed, scaled, rotated copy of a replica starting at sample position."""
        a, b = hm.replica_signs(replica)
        n = np.arange(hm.PASS_SAMPLES)
        rot = np.exp(1j * (2 * math.pi * turns_per_sample * n + phase))
        z = amplitude * (a + 1j * b) * rot

        # Spread each path over a triangular pulse so that peaks interpolate
        taps = [(shift, max(0.0, 1.0 - abs(shift - frac) / self.spread)) for shift in range(-2, 4)]
        for shift, weight in taps:
            lo = position + shift
            hi = min(lo + hm.PASS_SAMPLES, self.length)
            if hi <= lo or weight == 0.0:
                continue
            skip = max(0, -lo)
            self.re[lo + skip:hi] += weight * z[skip:hi - lo].real
            self.im[lo + skip:hi] += weight * z[skip:hi - lo].imag

    def add_paths(self, base, window, replica, paths, step):
        """Embed paths given as (lane position, amplitude, hypothesis offset in steps)."""
        for lane, amplitude, offset in paths:
            whole = int(math.floor(lane))
            turns = offset * step / (1024.0 * hm.SEGMENT_SAMPLES)
            phase = self.case.rng.uniform(0, 2 * math.pi)
            self.embed(base + window + whole, replica, amplitude, turns, lane - whole, phase)

    def render(self):
        """Quantize, append to the case's sample memory and return the epoch's 16-bit words."""
        rng = self.case.rng
        i_part = np.clip(np.rint(self.re), -128, 127).astype(np.int64)
        q_part = np.clip(np.rint(self.im), -128, 127).astype(np.int64)
        hits = rng.random(self.length) < self.clamp_rate
        i_part[hits] = -128
        hits = rng.random(self.length) < self.clamp_rate
        q_part[hits] = -128
        words = ((i_part & 0xFF) << 8) | (q_part & 0xFF)
        strobe = np.zeros(self.length, dtype=np.int64)
        for s in self.strobes:
            strobe[s] = 1
        self.start = len(self.case.samples)
        self.case.samples.extend(int(w) for w in (words | (strobe << 16)))
        self.words = words
        return words


def random_replica(rng):
    words = rng.integers(0, 1 << 62, hm.REPLICA_WORDS, dtype=np.int64)
    extra = rng.integers(0, 4, hm.REPLICA_WORDS, dtype=np.int64)
    return [int(w) | (int(e) << 62) for w, e in zip(words, extra)]


def random_paths(rng, count, first_lane=(3, 40), amplitude=(2.0, 7.0)):
    """Return (lane, amplitude, hypothesis offset) for a few paths of ascending delay."""
    lane = rng.uniform(*first_lane)
    paths = []
    for _ in range(count):
        if lane > hm.LANES - 3:
            break
        offset = int(rng.integers(-1, 2)) + rng.uniform(-0.15, 0.15)
        paths.append((lane, rng.uniform(*amplitude), offset))
        lane += rng.uniform(3.0, 14.0)
    return paths


class Schedule:
    """Coarse pass timing under a steady sample stream, to keep every outcome far from its boundary."""

    def __init__(self, period, latency=40, start_cycle=0.0, first_sample=0):
        self.period = period
        self.latency = latency
        self.start_cycle = start_cycle
        self.first_sample = first_sample
        self.free = -1e18
        self.turn = -1e18
        self.log = []
        self.symbols = []
        self.cell_end = {}

    def arrival(self, sample):
        return self.start_cycle + (sample - self.first_sample) * self.period

    def newest(self, cycle):
        return self.first_sample + int(math.floor((cycle - self.start_cycle) / self.period))

    def symbol(self, label, base, windows, cells, overrun=(), margin=150, skips=()):
        """Run the turns of one processed symbol; cells lists the cells whose pass runs, skips those skipped.

        A skip waits for its samples and for the running pass to end, like a pass, but takes no pass time.
        """
        first = None
        end = None
        for c in sorted(set(cells) | set(skips)):
            ready = self.arrival(base + windows[c] + PASS_TRIGGER) + self.latency
            start = max(self.free, ready, self.turn)
            self.turn = start
            if first is None:
                first = start
            if c in skips:
                end = start
                self.log.append((label, c, start, None, None))
                continue
            newest = self.newest(start)
            distance = newest - (base + windows[c] + OVERRUN_DISTANCE)
            if c in overrun:
                assert distance >= margin, f"{label} cell {c}: overrun not blatant ({distance})"
            else:
                assert distance <= -margin, f"{label} cell {c}: too close to overrun ({distance})"
            # A cell's next replica can only load after its previous pass
            if c in self.cell_end:
                assert start - self.cell_end[c] >= 600, f"{label} cell {c}: no time to load the replica"
            self.free = start + PASS_CYCLES_ONE
            self.cell_end[c] = self.free
            end = self.free
            self.log.append((label, c, start, newest, distance))
        self.symbols.append((label, base, first, end))
        return first, end


def check_waiting(schedule, strobe, margin_cycles=2000, most=1):
    """Check that at most `most` earlier processed symbols are waiting at a strobe.

    A symbol waits from its strobe until its first pass or skip starts, and a strobe that finds three waiting is
    dropped. The default leaves one place spare, and the random draws rely on it.
    """
    assert most < QUEUE_WAITING
    cycle = schedule.arrival(strobe)
    waiting = [s for s in schedule.symbols if s[1] < strobe and s[2] > cycle - margin_cycles]
    assert len(waiting) <= most, f"strobe {strobe}: symbols {[s[0] for s in waiting]} still wait"
