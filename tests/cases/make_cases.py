#!/usr/bin/env python3
"""Writes the testbench's programs (NAME.prog) and sample streams (NAME.smp) from the reference model."""

import argparse
import math
import os
import sys

# The level design solves many small systems, which run fastest on one thread.
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import srch_model as model  # noqa: E402

CLOCK_NS = 7.2338
DEFAULT_LANES = 12


def latest_at(gap):
    """Latest safe r with one sample every gap cycles, keeping the eight chips of margin of R_L."""
    chip = 2 * gap
    groups = -(-model.DELAYS // LANES)
    margin = min(768 + g * LANES // 2 - -(-256 * g // chip) for g in range(groups))
    return min(LATEST, margin - 8)


def set_lanes(lanes):
    """Schedules and bounds follow the lane count that the cases are written for."""
    global LANES, EARLIEST, LATEST, SAFE, WINDOW_MIN, WINDOW_MAX, WINDOW_HIGH, PACE, FASTEST
    LANES = lanes
    EARLIEST, LATEST = model.SAFE_START[lanes]
    SAFE = EARLIEST + 30
    WINDOW_MIN = model.window_cycles(lanes)
    WINDOW_MAX = int(model.window_bound(lanes))
    WINDOW_HIGH = WINDOW_MAX + 40

    # one decision a symbol at PACE, and windows still clear of capture at FASTEST
    PACE = -(-(WINDOW_HIGH + 100) // 512)
    FASTEST = next(gap for gap in range(4, 18) if latest_at(gap) >= EARLIEST + 80)


set_lanes(DEFAULT_LANES)
DUT_HOP = 1
SYMBOL = model.SYMBOL_CHIPS

# program words hold op[63:56], a[55:32] and b[31:0]
END = 0x00
WAIT_SAMPLE = 0x01
WAIT_CYCLES = 0x02
SAMPLES_START = 0x03
SET_LANES = 0x04
DECISION = 0x10
WAIT_DECISIONS = 0x11
WINDOW_CUT = 0x12
RING_WRITE = 0x20
RING_READ = 0x21
RING_SEND = 0x22
RING_EXPECT = 0x23
POLL_STATUS = 0x24
CORE_RESET = 0x30
RING_RESET = 0x31
CORE_RESET_ON_START = 0x32
RING_RESET_IN_FLIGHT = 0x33
RESET_BEFORE_REPORT = 0x34
EXPECT_REPORT = 0x40
WAIT_REPORT = 0x41
READY_MODE = 0x42
EXPECT_CLEAR = 0x43
MARK = 0x50
FIGURES = 0x51

# decision outcomes as the bench checks them
OUTCOME_CODE = {'start': 0, 'early': 1, 'before': 2, 'older': 2, 'late': 3, 'idle': 4}
OUTCOME_CUT = 5

READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_STOP_AFTER = range(4)

CONTROL, STATUS, CODE_LO, CODE_HI, WINDOW_BASE, COHERENT, INTERVALS, OPTIONS = range(8)
BUSY, DONE, ABORTED, CORE_RESET_FLAG, LATE = 1, 2, 4, 8, 16

MARK_LOAD_START, MARK_LOAD_END, MARK_IDLE_START, MARK_IDLE_END = range(4)

# from the end of a job's last window to its first path entry, at least and at most
SCAN_LOW = 256
SCAN_HIGH = 320

# one ring transaction in core cycles, at least and at most
RING_LOW = 50
RING_HIGH = 110


def header(write, hop, register):
    return 0x8000 | (write << 14) | ((hop & 3) << 12) | register


class Air:
    """Received samples of one user, with paths through the frame grid and noise."""

    def __init__(self, rng, frame_length, first_frame, base, paths, noise, code_of_frame, quantize=None):
        self.rng = rng
        self.frame_length = frame_length
        self.first_frame = first_frame
        self.base = base
        self.paths = paths
        self.noise = noise
        self.code_of_frame = code_of_frame
        self.bits = {}
        self.quantize = quantize
        self.codes = {}

    def bit(self, frame, symbol):
        key = (frame, symbol)
        if key not in self.bits:
            self.bits[key] = int(self.rng.integers(0, 2))
        return self.bits[key]

    def _code(self, number):
        if number not in self.codes:
            a, b = model.code_bits(number, self.frame_length)
            self.codes[number] = (1 - 2 * a.astype(np.int64)) + 1j * (1 - 2 * b.astype(np.int64))
        return self.codes[number]

    def transmitted(self, first, last):
        """Transmitted chips first to last - 1, counted from the first frame start."""
        chips = np.zeros(last - first, dtype=complex)
        for index in range(first, last):
            if index < 0:
                chips[index - first] = complex(1 - 2 * int(self.rng.integers(0, 2)), 1 - 2 * int(self.rng.integers(0, 2)))
        frame = max(0, first // self.frame_length)
        while frame * self.frame_length < last:
            code = self._code(self.code_of_frame(frame))
            begin = max(first, frame * self.frame_length)
            end = min(last, (frame + 1) * self.frame_length)
            for chip in range(begin, end):
                within = chip - frame * self.frame_length
                sign = 1 - 2 * self.bit(frame, within // 256)
                chips[chip - first] = code[within] * sign
            frame += 1
        return chips

    def samples(self, count, first=0):
        """Samples first to count - 1 of the stream."""
        q = np.arange(first, count)
        value = np.zeros((count - first, 2), dtype=complex)
        for path in self.paths:
            index = (q - self.first_frame - 2 * self.base - path['delay']) // 2
            low, high = int(index.min()), int(index.max()) + 1
            chips = self.transmitted(low, high)[index - low]
            phase = np.exp(1j * path.get('step', 0.0) * q)
            for antenna in range(2):
                value[:, antenna] += path['gain'][antenna] * phase * chips
        if self.quantize is not None:
            return self.quantize(value)
        size = count - first
        value += self.rng.normal(0, self.noise, (size, 2)) + 1j * self.rng.normal(0, self.noise, (size, 2))
        out = np.zeros((size, 2, 2), dtype=np.int64)
        out[:, :, 0] = np.clip(np.round(value.real), -32, 31)
        out[:, :, 1] = np.clip(np.round(value.imag), -32, 31)
        return out


def random_paths(rng, count, span=250, strength=(3.0, 8.0)):
    paths = []
    delays = sorted(rng.choice(np.arange(2, span), size=count, replace=False))
    for delay in delays:
        gains = []
        for _ in range(2):
            magnitude = rng.uniform(*strength)
            gains.append(magnitude * np.exp(1j * rng.uniform(0, 2 * math.pi)))
        step = rng.uniform(-3, 3) * math.pi / 32 / 512
        paths.append({'delay': int(delay), 'gain': gains, 'step': step})
    return paths


def level_samples(code, levels, rng):
    """Chips A to A + 382 of one window, both halves, whose energy at delay d is levels[d].

    The job has N_c = 1, antenna 1 repeats antenna 0 and the decision is 0, so delay d gets
    e = (P_I^2 + P_Q^2) >> 7 from its partial sum P = round(S / 16). The delays of one parity
    read one half of every chip. We solve for lane sums in the middle of each level's ring,
    round the samples, then move single samples by one step until every sum lies in its ring
    with room for the rounding of P.
    """
    shifts = np.zeros((128, 383), dtype=complex)
    for m in range(128):
        shifts[m, m:m + 256] = np.conj(code)
    halves = []
    for half in range(2):
        level = levels[half::2]
        low = 16 * np.where(level == 0, 0.0, np.sqrt(128 * level) + 0.75)
        high = 16 * (np.sqrt(128 * (level + 1)) - 0.75)
        target = (low + high) / 2 * np.exp(2j * np.pi * rng.random(128))
        x = shifts.conj().T @ np.linalg.solve(shifts @ shifts.conj().T, target)
        x = np.clip(np.round(x.real), -32, 31) + 1j * np.clip(np.round(x.imag), -32, 31)
        sums = shifts @ x

        def miss(sums):
            radius = np.abs(sums)
            if sums.ndim == 2:
                return np.maximum(low[:, None] - radius, 0) ** 2 + np.maximum(radius - high[:, None], 0) ** 2
            return np.maximum(low - radius, 0) ** 2 + np.maximum(radius - high, 0) ** 2

        for _ in range(2000):
            now = miss(sums)
            if not now.any():
                break
            best = (0.0, None, None)
            for step in (1, -1, 1j, -1j):
                change = (miss(sums[:, None] + step * shifts) - now[:, None]).sum(axis=0)
                moved = x + step
                change[(np.abs(moved.real + 0.5) > 32) | (np.abs(moved.imag + 0.5) > 32)] = np.inf
                index = int(np.argmin(change))
                if change[index] < best[0]:
                    best = (change[index], index, step)
            assert best[1] is not None, 'level design stuck'
            x[best[1]] += best[2]
            sums = sums + best[2] * shifts[:, best[1]]
        else:
            raise AssertionError('level design did not converge')
        halves.append(x)
    return halves


class Levels:
    """Silence, with designed windows for given symbols of the first frame."""

    def __init__(self, count, first_frame, base, number, symbols, energy, seed):
        rng = np.random.default_rng(seed)
        a, b = model.code_bits(number, SYMBOL * (max(symbols) + 1))
        code = (1 - 2 * a.astype(np.int64)) + 1j * (1 - 2 * b.astype(np.int64))
        self.values = np.zeros((count, 2, 2), dtype=np.int64)
        for k, symbol in enumerate(symbols):
            # Hermite's identity: the floors of (n + k) / 16 over k = 0..15 add up to n
            levels = (energy + k) // len(symbols)
            even, odd = level_samples(code[SYMBOL * symbol:SYMBOL * symbol + SYMBOL], levels, rng)
            start = first_frame + 2 * (SYMBOL * symbol + base)
            for half, x in ((0, even), (1, odd)):
                for antenna in range(2):
                    self.values[start + half:start + 766:2, antenna, 0] = x.real.astype(np.int64)
                    self.values[start + half:start + 766:2, antenna, 1] = x.imag.astype(np.int64)

    def bit(self, frame, symbol):
        return 0

    def samples(self, count):
        return self.values[:count]


class Stretches:
    """Silence, with the air of each (first sample, end sample, air) stretch."""

    def __init__(self, stretches):
        self.stretches = stretches

    def samples(self, count):
        values = np.zeros((count, 2, 2), dtype=np.int64)
        for first, end, air in self.stretches:
            values[first:end] = air.samples(end, first)
        return values


class Job:
    def __init__(self, number, base, coherent, intervals):
        self.config = (number, base, coherent, intervals)
        self.model = model.Job(number, base, coherent, intervals)
        self.symbols = []
        self.state = 'new'
        self.epoch = None
        self.first_frame = None
        self.begin = None
        self.count = 0
        self.last_first_chip = None
        self.late = False
        self.end = None
        self.report_command = None
        self.length = None


class Scenario:
    def __init__(self, name, seed, frame_length, first_frame, count, gap, silence=(), stops=None, frame_starts=None):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.frame_length = frame_length
        self.first_frame = first_frame
        self.count = count
        self.gaps = np.array([gap(q) for q in range(count)], dtype=np.int64)
        assert self.gaps.min() >= 4 and self.gaps.max() <= 31

        # The stream stops after each sample q of stops and resumes stops[q] cycles after it.
        self.stops = dict(stops or {})
        for q, cycles in self.stops.items():
            assert 0 <= q < count - 1 and cycles > 31
            self.gaps[q] = cycles
        self.resumed = 0
        self.times = np.concatenate([[0], np.cumsum(self.gaps[:-1])])
        self.frames = np.zeros(count, dtype=bool)
        self.frames[first_frame::2 * frame_length] = True
        earlier = first_frame - 2 * frame_length
        while earlier >= 0:
            self.frames[earlier] = True
            earlier -= 2 * frame_length

        # frame samples of their own in place of the grid
        if frame_starts is not None:
            self.frames[:] = False
            self.frames[list(frame_starts)] = True
        self.values = None

        # The sample ranges of silence are written as runs, one word each.
        self.silence = list(silence)
        self.program = []
        self.entries = []
        self.jobs = []
        self.job = None
        self.now = None
        self.busy = (0, 0)
        self.restarts = []
        self.dropped = np.zeros(count, dtype=bool)
        self.captures = None
        self.decisions = []
        self.emit(SET_LANES, LANES)

    # stream

    def set_air(self, air):
        self.values = air.samples(self.count)
        self.air = air
        self._pack()
        self._capture()

    def _pack(self):
        """Words of the .smp file: a run of silence shares one word, split at frames, stops and range starts."""
        self.runs = np.zeros(self.count, dtype=bool)
        head = np.zeros(self.count, dtype=bool)
        for first, end in self.silence:
            assert not self.values[first:end].any(), f'{self.name}: samples in silence'
            self.runs[first:end] = True
            head[first] = True
        self.runs &= ~self.frames
        self.runs[list(self.stops)] = False
        self.runs[-1] = False
        join = np.zeros(self.count, dtype=bool)
        join[1:] = self.runs[1:] & self.runs[:-1] & ~head[1:] & (self.gaps[1:] == self.gaps[:-1])
        self.word_starts = np.nonzero(~join)[0]
        lengths = np.diff(np.append(self.word_starts, self.count))
        assert lengths.max() < 1 << 24
        self.word_lengths = lengths

    def word_of(self, q):
        """Sample word that starts with sample q, as the bench counts them."""
        word = int(np.searchsorted(self.word_starts, q, side='right')) - 1
        assert self.word_starts[word] == q, f'{self.name}: sample {q} inside a run of silence'
        return word

    def frame_sample(self, frame):
        return self.first_frame + 2 * self.frame_length * frame

    def chip_sample(self, frame, chip):
        """Sample that completes the given chip of an air frame, with no reset in between."""
        return self.frame_sample(frame) + 2 * chip + 1

    def sample_at(self, time):
        return int(np.searchsorted(self.times, time, side='right')) - 1

    # capture, rebuilt whenever a restart is added

    def _capture(self):
        capture = model.Capture()
        epochs = [capture]
        pending_restarts = sorted(self.restarts)
        next_chip = np.zeros(self.count, dtype=np.int64)
        epoch_of = np.full(self.count, -1, dtype=np.int64)
        frames_seen = np.zeros(self.count, dtype=np.int64)
        restart = 0
        for q in range(self.count):
            while restart < len(pending_restarts) and self.times[q] >= pending_restarts[restart][1]:
                capture = model.Capture()
                epochs.append(capture)
                restart += 1
            dropped = capture is None or (
                restart < len(pending_restarts) and self.times[q] >= pending_restarts[restart][0])
            if not dropped:
                value = self.values[q]
                capture.sample(value, bool(self.frames[q]))
            self.dropped[q] = dropped
            epoch_of[q] = len(epochs) - 1
            next_chip[q] = capture.next_chip if capture is not None else 0
            frames_seen[q] = len(capture.frames) if capture is not None else 0
        self.captures = (epochs, epoch_of, next_chip, frames_seen)

    def state_at(self, time):
        """(epoch, next chip, frames) of the capture state at a cycle."""
        epochs, epoch_of, next_chip, frames_seen = self.captures
        q = self.sample_at(time)
        if q < 0 or epoch_of[q] < 0:
            return None, 0, []
        epoch = int(epoch_of[q])
        return epoch, int(next_chip[q]), epochs[epoch].frames[:int(frames_seen[q])]

    def time_of_chip(self, epoch, chip):
        """Cycle at which the capture of an epoch reaches next chip = chip."""
        epochs, epoch_of, next_chip, _ = self.captures
        index = np.nonzero((epoch_of == epoch) & (next_chip >= chip) & ~self.dropped)[0]
        assert len(index), 'chip never captured'
        return int(self.times[index[0]])

    # program

    def emit(self, op, a=0, b=0):
        assert 0 <= a < 1 << 24 and 0 <= b < 1 << 32, (op, a, b)
        self.program.append((op << 56) | (a << 32) | b)
        return len(self.program) - 1

    def advance(self, low, high=None):
        high = low if high is None else high
        self.now = (self.now[0] + low, self.now[1] + high)

    def start_samples(self):
        self.emit(SAMPLES_START)
        self.now = (-2, -1)

    def at(self, q, offset=0):
        time = int(self.times[q]) + offset
        assert time >= self.now[1], f'{self.name}: anchor at sample {q} + {offset} is {self.now[1] - time} cycles late'
        self.emit(WAIT_SAMPLE, offset, self.word_of(q))
        self.now = (time, time)

    def resume(self):
        """Resume the stream after its next stop, exactly when the stop's length has passed."""
        q = sorted(self.stops)[self.resumed]
        self.resumed += 1
        self.at(q, int(self.gaps[q]) - 1)
        self.emit(SAMPLES_START)

    def at_chip(self, frame, chip, offset=9):
        """Anchor a few cycles after the word of an air frame's chip completes."""
        self.at(self.chip_sample(frame, chip), offset)

    def wait(self, cycles):
        self.emit(WAIT_CYCLES, 0, cycles)
        self.advance(cycles, cycles)

    def ring_write(self, register, value, hop=DUT_HOP):
        self.emit(RING_WRITE, (register << 4) | hop, value)
        self.advance(RING_LOW, RING_HIGH)

    def ring_read(self, register, expect, mask=0xFFFF, hop=DUT_HOP):
        self.emit(RING_READ, (register << 4) | hop, (mask << 16) | (expect & mask))
        self.advance(RING_LOW, RING_HIGH)

    def poll_status(self, expect, mask=0xFFFF, attempts=60, estimate=None):
        self.emit(POLL_STATUS, attempts, (mask << 16) | (expect & mask))
        self.advance(RING_LOW, RING_HIGH * attempts if estimate is None else estimate)

    def ring_send(self, word, gap_after=False):
        self.emit(RING_SEND, int(gap_after), word)

    def ring_expect(self, word=None, timeout=24):
        if word is None:
            self.emit(RING_EXPECT, (timeout << 1) | 1, 0)
        else:
            self.emit(RING_EXPECT, timeout << 1, word)
        self.advance(RING_LOW // 2, RING_HIGH)

    def ready(self, mode, count=0):
        self.emit(READY_MODE, mode, count)

    def mark(self, which):
        self.emit(MARK, which)

    # jobs

    def configure(self, number, base, coherent, intervals):
        self.ring_write(CODE_LO, number & 0xFFFF)
        self.ring_write(CODE_HI, number >> 16)
        self.ring_write(WINDOW_BASE, base)
        self.ring_write(COHERENT, coherent - 1)
        self.ring_write(INTERVALS, intervals - 1)

    def start(self, number, base, coherent, intervals, configure=True, job=None):
        if configure:
            self.configure(number, base, coherent, intervals)
        self.ring_read(STATUS, 0, BUSY)
        begin = self.now[0]
        self.ring_write(CONTROL, 1)
        job = job or Job(number, base, coherent, intervals)
        self.take_start(job, begin)
        return job

    def take_start(self, job, begin):
        """The job begins at the first captured frame sample after its request reaches the core."""
        self.job = job
        self.jobs.append(job)
        taken = self.now[1] + 40
        q = self.sample_at(taken) + 1
        while not self.frames[q]:
            q += 1
        hazard = [p for p in range(self.sample_at(begin), self.sample_at(taken) + 2) if self.frames[p]]
        assert not hazard, f'{self.name}: frame sample {hazard} while the start request is on its way'
        job.state = 'waiting'
        job.frame_sample = q
        job.begin = int(self.times[q]) + 3

    def start_first(self, number, base, coherent, intervals):
        """Power-up with a job started before the stream, so that it begins at chip 0."""
        assert self.now is None and self.frames[0]

        # times count from the program's start until the stream begins
        self.now = (0, 0)
        self.poll_status(CORE_RESET_FLAG, attempts=3)
        self.configure(number, base, coherent, intervals)
        self.ring_read(STATUS, 0, BUSY)
        self.ring_write(CONTROL, 1)
        self.wait(100)
        job = Job(number, base, coherent, intervals)
        self.job = job
        self.jobs.append(job)
        job.state = 'waiting'
        job.frame_sample = 0
        job.begin = 3
        self.start_samples()
        return job

    def _phase(self, job, time):
        """Job state at a cycle: 'idle', 'waiting' or 'processing'."""
        if job is None or job.state in ('new', 'ended'):
            return 'idle'
        if job.state == 'waiting':
            if time < job.begin - 8:
                return 'waiting'
            if time > job.begin + 8:
                job.state = 'processing'
                epoch, _, frames = self.state_at(job.begin)
                job.epoch = epoch
                job.first_frame = frames[-1]
                return 'processing'
            raise AssertionError(f'{self.name}: decision within 8 cycles of the job start')
        if job.state == 'processing':
            if job.end is not None and time >= job.end[0]:
                return 'idle'
            return 'processing'
        return 'idle'

    def decide(self, symbol, bit, expect=None, cut=False, exact=False):
        """Offer one decision now; its outcome follows the rules at its acceptance.

        With cut, the job may be cancelled around the acceptance, and the bench leaves the outcome unchecked.
        With exact, the bench fails the case unless the decision transfers in the first cycle it is offered.
        """
        offer = (self.now[0] + 1, self.now[1] + 2)
        accept = (max(offer[0], self.busy[0]), max(offer[1], self.busy[1]))
        job = self.job
        phases = {self._phase(job, accept[0]), self._phase(job, accept[1])}
        assert len(phases) == 1, f'{self.name}: decision {symbol} meets a job state change'
        phase = phases.pop()
        flags = 0
        field = 0
        if phase != 'processing':
            outcome = 'idle'
            self.busy = (accept[0] + 1, accept[1] + 1)
        else:
            results = []
            for time in (accept[0] - 8, accept[1] + 2):
                epoch, next_chip, frames = self.state_at(time)
                assert epoch == job.epoch
                results.append(model.classify(next_chip, frames, job.first_frame, job.last_first_chip,
                                              symbol, job.config[1], LANES)[:4])
            assert results[0][0] == results[1][0] and results[0][2] == results[1][2], \
                f'{self.name}: decision {symbol} ambiguous {results}'
            outcome, offset, frame, first = results[1]
            if outcome == 'late':
                assert results[0][1] > LATEST
            if outcome in ('start', 'early'):
                job.symbols.append((frame, symbol, bit))
                job.last_first_chip = first
                job.count += 1
                if outcome == 'start':
                    self.busy = (accept[0] + WINDOW_MIN, accept[1] + WINDOW_HIGH)
                    flags |= 1 << 16
                    field = WINDOW_MAX
                else:
                    begin = self.time_of_chip(job.epoch, first + EARLIEST) + 3
                    field = begin
                    self.busy = (begin + WINDOW_MIN, begin + WINDOW_HIGH)
                if job.count == job.model.symbols:
                    job.end = self.busy
            else:
                self.busy = (accept[0] + 4, accept[1] + 4)
                if outcome == 'late':
                    job.late = True
            self.decisions.append((symbol, outcome, offset))
        if expect is not None:
            assert outcome == expect, f'{self.name}: decision {symbol} is {outcome}, expected {expect}'
        code = OUTCOME_CODE[outcome]
        if cut:
            code, flags, field = OUTCOME_CUT, 0, 0
        if exact:
            flags |= 1 << 17
        self.emit(DECISION, flags | (code << 12) | (bit << 8) | symbol, field)
        return outcome

    def decide_r(self, frame, symbol, offset, bit=None, expect=None):
        """Offer a decision when r = offset, counted on the air frame grid."""
        job = self.job
        chip = symbol * 256 + job.config[1] + offset - 1
        self.at_chip(frame, chip)
        if bit is None:
            bit = self.air.bit(frame, symbol)
        return self.decide(symbol, bit, expect)

    def wait_decisions(self):
        self.emit(WAIT_DECISIONS)
        self.now = (max(self.now[0], self.busy[0]), max(self.now[1], self.busy[1]) + 2)

    def expect_report(self, job):
        job.report_command = self.emit(EXPECT_REPORT)

    def wait_report(self, job=None, timeout=40000):
        self.emit(WAIT_REPORT, 0, timeout)
        if job is not None and job.end is not None:
            self.now = (max(self.now[0], job.end[0] + 256), max(self.now[1], job.end[1] + 800))
        else:
            self.advance(0, timeout)

    def job_done(self, job, status=DONE):
        job.state = 'ended'
        if job.late:
            status |= LATE
        self.poll_status(status)

    def abort_job(self, job):
        job.state = 'ended'
        self.emit(WINDOW_CUT)

    def abort(self, job, settle=300):
        self.ring_write(CONTROL, 2)
        self.abort_job(job)
        self.wait(settle)

    # resets

    def core_reset(self, nanoseconds, release_margin=5):
        """Core reset now; samples around the release must be clear of the synchronizer."""
        assert self.now[0] == self.now[1], 'core reset needs an exact time'
        start = self.now[0]
        release = start + (1.7 + nanoseconds) / CLOCK_NS
        first_edge = math.ceil(release)
        q = self.sample_at(first_edge - 1) + 1
        assert self.times[q] >= first_edge + release_margin, \
            f'{self.name}: sample {q} at {self.times[q]} too close to the reset release at {release:.1f}'
        self.emit(CORE_RESET, 0, int(round(nanoseconds * 1000)))
        self.restarts.append((start, int(self.times[q])))
        self._capture()
        self.now = (first_edge, first_edge)
        self.busy = (first_edge + 4, first_edge + 4)
        if self.job is not None and self.job.state != 'ended':
            self.abort_job(self.job)
        return q

    def reset_offset(self, q, nanoseconds, release_margin=5, first=1):
        """Smallest offset after sample q at which a core reset of this length releases cleanly."""
        for offset in range(first, 60):
            release = self.times[q] + offset + (1.7 + nanoseconds) / CLOCK_NS
            edge = math.ceil(release)
            p = self.sample_at(edge - 1) + 1
            if self.times[p] >= edge + release_margin and self.times[p] <= edge + release_margin + 12:
                return offset
        raise AssertionError('no clean reset offset')

    def reset_before_report(self, job, lead, nanoseconds, ring=False):
        """Reset lead cycles before the job's first entry would come, with its scan ended.

        The bench times the reset from its earlier reports in the run, so one must precede it.
        """
        assert job.count == job.model.symbols and job.end is not None
        self.wait_decisions()
        self.emit(RESET_BEFORE_REPORT, (lead << 8) | int(ring), int(round(nanoseconds * 1000)))
        start = (job.end[0] + SCAN_LOW - lead, job.end[1] + SCAN_HIGH - lead)
        release = start[1] + math.ceil(nanoseconds / CLOCK_NS) + 3
        if not ring:
            q = self.sample_at(release + 40) + 1
            assert not self.frames[self.sample_at(start[0]):q + 1].any(), f'{self.name}: frame sample at the reset'
            self.restarts.append((start[0] - 10, int(self.times[q])))
            self._capture()
            self.busy = (release + 4, release + 4)
        self.now = (start[0], release + 1)
        self.abort_job(job)

    def ring_reset(self, nanoseconds):
        self.emit(RING_RESET, 0, int(round(nanoseconds * 1000)))
        self.advance(int(nanoseconds / CLOCK_NS) + 1, int(nanoseconds / CLOCK_NS) + 3)

    # output

    def finish(self, directory):
        self.emit(END)
        if self.captures is None:
            self._capture()
        epochs = self.captures[0]
        for job in self.jobs:
            if job.report_command is None:
                continue
            assert job.count == job.model.symbols, f'{self.name}: job reported but incomplete'
            chips = epochs[job.epoch].chips()
            for frame, symbol, bit in job.symbols:
                job.model.add_symbol(chips, frame, symbol, bit)
            report = job.model.report()
            assert job.length is None or len(report) == job.length, f'{self.name}: list of {len(report)} entries'
            first = len(self.program) + len(self.entries)
            for index, (delay, doppler_bin, energy) in enumerate(report):
                last = int(index == len(report) - 1)
                self.entries.append((last << 34) | (energy << 10) | (doppler_bin << 8) | delay)
            self.program[job.report_command] = (EXPECT_REPORT << 56) | (len(report) << 32) | first
            job.report = report
        words = self.program + self.entries
        generator = 'tests/cases/make_cases.py'
        with open(os.path.join(directory, f'{self.name}.prog'), 'w') as handle:
            handle.write(f'// generated by {generator} --lanes {LANES} from model/srch_model.py, do not edit\n')
            for word in words:
                handle.write(f'{word:016x}\n')
        with open(os.path.join(directory, f'{self.name}.smp'), 'w') as handle:
            handle.write(f'// generated by {generator} from model/srch_model.py, do not edit\n')
            for q, length in zip(self.word_starts, self.word_lengths):
                if self.runs[q]:
                    word = (int(self.gaps[q]) << 27) | (1 << 26) | int(length)
                    handle.write(f'{word:08x}\n')
                    continue
                value = self.values[q] & 0x3F
                data = (int(value[0, 0]) << 18) | (int(value[0, 1]) << 12) | (int(value[1, 0]) << 6) | int(value[1, 1])
                last = int(q == self.count - 1 or q in self.stops)
                gap = 0 if q in self.stops else int(self.gaps[q])
                word = (gap << 27) | (last << 25) | (int(self.frames[q]) << 24) | data
                handle.write(f'{word:08x}\n')
        cycles = int(self.times[-1])
        print(f'{self.name} at {LANES} lanes: {self.count} samples, {cycles} cycles, {len(words)} program words, '
              f'{sum(1 for j in self.jobs if j.report_command is not None)} reports')
        return cycles


def piecewise(points):
    """Gap by sample index from a list of (first sample, gap)."""
    def gap(q):
        value = points[0][1]
        for start, step in points:
            if q >= start:
                value = step
        return value
    return gap


def decide_as(scenario, symbol, bit, outcome):
    """A decision queued before an event that sets its outcome, such as a reset."""
    scenario.emit(DECISION, (OUTCOME_CODE[outcome] << 12) | (bit << 8) | symbol, 0)


def power_up(scenario):
    scenario.start_samples()
    scenario.poll_status(CORE_RESET_FLAG, attempts=3)


# runs

def workload():
    frame_length = 2560
    base = 150
    first = 1000
    number = 0x3A5F21
    count = first + 2 * (17 * 256 + base + 900) + 1300
    sc = Scenario('workload', 11, frame_length, first, count, piecewise([(0, 4), (first - 150, 18)]))
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 5), 5.0, lambda k: number))
    power_up(sc)
    job = sc.start(number, base, 8, 2)

    regular = [EARLIEST, EARLIEST + 18, EARLIEST + 128, EARLIEST + 248, EARLIEST + 368, LATEST - 20, LATEST - 100,
               LATEST - 180, LATEST - 260, LATEST - 340, EARLIEST + 28]
    wrong = {3, 8}
    for index, offset in enumerate(regular):
        frame, symbol = divmod(index, 10)
        bit = sc.air.bit(frame, symbol) ^ int(index in wrong)
        sc.decide_r(frame, symbol, offset, bit, expect='start')
        if index == 0:
            sc.mark(MARK_LOAD_START)

    # catch-up burst of three
    sc.decide_r(1, 1, LATEST - 110, expect='start')
    for symbol in (2, 3):
        sc.decide(symbol, sc.air.bit(1, symbol), expect='start')
    sc.decide_r(1, 4, EARLIEST + 128, expect='start')
    sc.decide_r(1, 5, LATEST - 160, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.mark(MARK_LOAD_END)
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # idle with capture running
    sc.mark(MARK_IDLE_START)
    sc.wait(20000)
    sc.mark(MARK_IDLE_END)
    sc.emit(FIGURES)
    return sc


def decisions():
    frame_length = 1280
    base = 60
    first = 600
    number = 0x0F1E2D
    f1 = first + 2 * frame_length
    count = f1 + 2 * (2 * frame_length + 900)
    sc = Scenario('decisions', 12, frame_length, first, count, piecewise([(0, 4), (f1 - 400, 18)]))
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 4), 4.0, lambda k: number))
    power_up(sc)
    sc.at(first + 100)
    job = sc.start(number, base, 3, 2)

    # waiting for the first frame: taken and dropped, back to back
    sc.at(first + 1400)
    for symbol in (0, 1, 2):
        sc.decide(symbol, 0, expect='idle')

    # previous frame before the job
    sc.decide_r(0, 4, 500, expect='before')
    sc.decide_r(1, 0, EARLIEST - 1, expect='early')
    sc.decide_r(1, 0, 420, expect='older')

    # The same repeat again 5 cycles later, as a dropped decision frees the port after 4. The two
    # then reach the last classification stage on cycles of opposite parity.
    sc.wait(5)
    sc.decide(0, sc.air.bit(1, 0), expect='older')
    sc.decide_r(1, 1, EARLIEST, expect='start')
    sc.decide_r(1, 2, 150, expect='early')
    sc.decide_r(1, 3, LATEST, expect='start')
    sc.decide_r(1, 4, LATEST + 1, expect='late')

    # back to back while the job runs
    sc.at_chip(2, base + 520 - 1)
    sc.decide(4, sc.air.bit(1, 4), expect='late')
    sc.decide(0, sc.air.bit(2, 0), expect='start')
    sc.decide(0, sc.air.bit(2, 0), expect='older')
    sc.ready(READY_TOGGLE)
    sc.decide(1, sc.air.bit(2, 1) ^ 1, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()

    # scanning and reporting: taken and dropped
    sc.wait(40)
    sc.decide(2, 1, expect='idle')
    sc.decide(3, 0, expect='idle')
    sc.wait_report(job)
    sc.job_done(job)
    return sc


def frame_boundary():
    frame_length = 2304
    base = 1023
    first = 600
    number = 0x7FFFFF
    f1 = first + 2 * frame_length
    count = f1 + 2 * (512 + base + 760 + 300)
    sc = Scenario('frame_boundary', 13, frame_length, first, count,
                  piecewise([(0, 4), (first + 2 * 3000, 18)]))
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 4, span=254), 4.0,
                   lambda k: number))
    power_up(sc)
    job = sc.start(number, base, 3, 2)
    sc.ready(READY_RANDOM)
    offsets = (LATEST - 10, LATEST - 15, LATEST, LATEST - 20, LATEST, LATEST - 60)
    for (frame, symbol), offset in zip(((0, 6), (0, 7), (0, 8), (1, 0), (1, 1), (1, 2)), offsets):
        sc.decide_r(frame, symbol, offset, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def full_scale(value):
    out = np.zeros((len(value), 2, 2), dtype=np.int64)
    out[:, :, 0] = np.where(value.real > 0, 31, -32)
    out[:, :, 1] = np.where(value.imag > 0, 31, -32)
    return out


def saturation():
    frame_length = 2560
    base = 20
    first = 300
    number = 0x000001
    coherent, intervals = 16, 11
    symbols = coherent * intervals
    count = first + 2 * (256 * (symbols + 1) + base + 400)
    sc = Scenario('saturation', 14, frame_length, first, count, piecewise([(0, PACE)]))
    path = [{'delay': 100, 'gain': [1.0, 1.0]}]
    sc.set_air(Air(sc.rng, frame_length, first, base, path, 0.0, lambda k: number, quantize=full_scale))
    power_up(sc)
    job = sc.start(number, base, coherent, intervals)
    for index in range(symbols):
        frame, symbol = divmod(index, 10)
        sc.decide_r(frame, symbol, SAFE + 20, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def code_change():
    frame_length = 1280
    first = 400
    first_code, second_code = 0x13579B, 0xECA864
    base_one, base_two = 200, 37
    frame = lambda k: first + 2 * frame_length * k
    count = frame(3) + 2 * (1024 + base_one + EARLIEST + 600)
    gaps = piecewise([(0, PACE), (frame(1) + 2 * 1000, 4), (frame(2) + 2 * 300, PACE)])
    sc = Scenario('code_change', 15, frame_length, first, count, gaps)
    sc.set_air(Air(sc.rng, frame_length, first, base_one, random_paths(sc.rng, 5, span=180), 4.0,
                   lambda k: first_code if k < 3 else second_code))
    power_up(sc)
    job = sc.start(first_code, base_one, 2, 1)
    sc.decide_r(1, 0, SAFE, expect='start')
    sc.decide_r(1, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # second job started mid-frame, with a write right after its start
    sc.at_chip(2, 600)
    sc.configure(second_code, base_one, 1, 2)
    begin = sc.now[0]
    sc.ring_write(CONTROL, 1)
    sc.ring_write(CODE_LO, 0xBEEF)
    sc.ring_write(WINDOW_BASE, base_two)
    sc.ring_read(CODE_LO, second_code & 0xFFFF)
    sc.ring_read(WINDOW_BASE, base_one)
    sc.ring_read(STATUS, BUSY)
    job = Job(second_code, base_one, 1, 2)
    sc.take_start(job, begin)
    sc.decide_r(2, 2, SAFE, expect='idle')
    sc.decide_r(2, 4, 500, expect='before')
    sc.ring_write(CONTROL, 1)
    sc.decide_r(3, 0, SAFE, expect='start')

    # r = -257 takes the previous frame, r = -256 the current one
    sc.decide_r(3, 4, -SYMBOL - 1, expect='before')
    sc.decide_r(3, 4, -SYMBOL, expect='early')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def abort():
    frame_length = 1280
    first = 400
    base = 90
    number = 0x2468AC
    frame = lambda k: first + 2 * frame_length * k
    count = frame(4) + 2 * (512 + base + 700)
    gaps = piecewise([(0, PACE), (frame(1) + 2 * 900, 4), (frame(2) - 600, PACE), (frame(2) + 2 * 800, 4),
                      (frame(3) - 600, PACE)])
    sc = Scenario('abort', 16, frame_length, first, count, gaps)
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 6), 4.0, lambda k: number))
    power_up(sc)

    # abort after the report has begun: no effect
    job = sc.start(number, base, 2, 1)
    sc.decide_r(0, 0, SAFE, expect='start')
    sc.decide_r(0, 1, SAFE, expect='start')
    sc.ready(READY_STOP_AFTER, 5)
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait(1500)
    sc.ring_write(CONTROL, 2)
    sc.ring_read(STATUS, BUSY)
    sc.wait(300)
    sc.ready(READY_HIGH)
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # abort while the job waits for its first frame
    sc.at(frame(1) + 2 * 700)
    job = sc.start(number, base, 1, 1, configure=False)
    sc.abort(job, settle=0)
    sc.poll_status(ABORTED, attempts=10)

    # abort of a job whose decisions stopped
    sc.at(frame(1) + 2 * 1000)
    job = sc.start(number, base, 3, 1)
    sc.decide_r(2, 0, SAFE, expect='start')
    sc.wait_decisions()
    sc.wait(3000)
    sc.abort(job)
    sc.poll_status(ABORTED, attempts=10)
    sc.decide(1, 0, expect='idle')

    # abort while idle, and both bits together
    sc.ring_write(CONTROL, 2)
    sc.ring_read(STATUS, ABORTED)
    sc.ring_write(CONTROL, 3)
    sc.ring_read(STATUS, ABORTED)
    sc.decide_r(2, 3, SAFE, expect='idle')


    # a normal job after the aborts
    sc.at(frame(3) - 150)
    job = sc.start(number, base, 1, 2)
    sc.ready(READY_TOGGLE)
    sc.decide_r(3, 0, SAFE + 50, expect='start')
    sc.decide_r(3, 1, SAFE + 50, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def core_reset():
    frame_length = 1280
    first = 400
    base = 120
    number = 0x55AA33
    frame = lambda k: first + 2 * frame_length * k
    count = frame(4) + 2 * (256 + base + 700)
    sc = Scenario('core_reset', 17, frame_length, first, count, piecewise([(0, PACE)]))
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 5), 4.0, lambda k: number))
    power_up(sc)

    # mid-job, with a decision waiting at the port across the reset
    job = sc.start(number, base, 2, 2)
    sc.decide_r(0, 0, SAFE, expect='start')
    q = sc.chip_sample(0, base + SAFE + 40)
    sc.at(q, sc.reset_offset(q, 200))
    decide_as(sc, 1, 0, 'idle')
    sc.core_reset(200)
    sc.poll_status(ABORTED | CORE_RESET_FLAG, attempts=10)
    sc.wait_decisions()

    # mid-report
    sc.at(frame(1) - 300)
    job = sc.start(number, base, 1, 1)
    sc.ready(READY_STOP_AFTER, 3)
    sc.decide_r(1, 0, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait(1200)
    q = sc.sample_at(sc.now[1]) + 1
    sc.at(q, sc.reset_offset(q, 50))
    sc.core_reset(50)
    sc.emit(EXPECT_CLEAR)
    sc.ready(READY_HIGH)
    sc.poll_status(ABORTED | CORE_RESET_FLAG, attempts=10)

    # reset ending between the two samples of a chip, idle
    target = frame(2) - 2 * 300
    q = target + 1 if (target - first) % 2 == 0 else target
    for anchor in range(q - 40, q):
        try:
            offset = sc.reset_offset(anchor, 80)
        except AssertionError:
            continue
        release = sc.times[anchor] + offset + (1.7 + 80) / CLOCK_NS
        following = sc.sample_at(math.ceil(release) - 1) + 1
        if (following - first) % 2 == 1:
            break
    sc.at(anchor, offset)
    decide_as(sc, 7, 1, 'idle')
    resumed = sc.core_reset(80)
    assert (resumed - first) % 2 == 1
    sc.poll_status(CORE_RESET_FLAG, BUSY | CORE_RESET_FLAG, attempts=10)
    sc.wait_decisions()
    job = sc.start(number, base, 2, 1)
    sc.decide_r(2, 0, SAFE, expect='start')
    sc.decide_r(2, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # between the end of the scan and the report, then a job that must report in full
    sc.at(frame(3) - 120)
    job = sc.start(number, base, 1, 1)
    sc.decide_r(3, 0, SAFE, expect='start')
    sc.reset_before_report(job, 6, 50)
    sc.poll_status(ABORTED | CORE_RESET_FLAG, attempts=10)
    sc.at(frame(4) - 600)
    job = sc.start(number, base, 1, 2)
    sc.decide_r(4, 0, SAFE, expect='start')
    sc.decide_r(4, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def short_reset():
    frame_length = 1280
    first = 400
    base = 70
    number = 0x00C0DE
    frame = lambda k: first + 2 * frame_length * k
    count = frame(4) + 2 * (512 + base + 700)
    sc = Scenario('short_reset', 18, frame_length, first, count, piecewise([(0, PACE)]))
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 5), 4.0, lambda k: number))
    power_up(sc)

    # 15 ns in mid-job
    job = sc.start(number, base, 2, 1)
    sc.decide_r(0, 0, SAFE, expect='start')
    q = sc.chip_sample(0, base + SAFE + 50)
    sc.at(q, sc.reset_offset(q, 15))
    sc.core_reset(15)
    sc.poll_status(ABORTED | CORE_RESET_FLAG, attempts=10)
    sc.decide_r(0, 1, SAFE, expect='idle')

    # 50 ns while the start request is on its way
    sc.at(frame(1) - 900)
    sc.configure(number, base, 1, 1)
    sc.emit(CORE_RESET_ON_START, 0, 50000)
    estimate = sc.now[1] + 40
    sc.ring_write(CONTROL, 1)
    q = sc.sample_at(estimate + 30) + 1
    sc.restarts.append((estimate - 30, int(sc.times[q])))
    sc._capture()
    sc.poll_status(ABORTED | CORE_RESET_FLAG, attempts=10)
    sc.decide_r(1, 0, SAFE, expect='idle')
    sc.decide_r(1, 1, SAFE, expect='idle')

    # the core takes starts again
    sc.at(frame(2) - 600)
    job = sc.start(number, base, 1, 2)
    sc.decide_r(2, 0, SAFE, expect='start')
    sc.decide_r(2, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def ring_reset():
    frame_length = 1280
    first = 400
    base = 33
    number = 0x9ABCDE
    frame = lambda k: first + 2 * frame_length * k
    count = frame(6) + 2 * (512 + base + 700)
    gaps = piecewise([(0, PACE), (frame(2) + 2 * 700, 4), (frame(3) - 400, PACE), (frame(3) + 2 * 800, 4),
                      (frame(4) - 400, PACE), (frame(5) + 2 * 800, 4), (frame(6) - 400, PACE)])
    sc = Scenario('ring_reset', 19, frame_length, first, count, gaps)
    sc.set_air(Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 5), 4.0, lambda k: number))
    power_up(sc)

    # words in flight, then an access in the first cycle after the reset
    sc.configure(0x00BEEF, 0x3FF, 16, 64)
    sc.ring_write(OPTIONS, 1)
    sc.emit(RING_RESET_IN_FLIGHT, 0, 120000)
    sc.advance(60, 150)
    sc.emit(RING_RESET, (1 << 16) | CORE_RESET_FLAG, 100000)
    sc.advance(60, 150)
    sc.ring_read(STATUS, 0)
    for register in (CODE_LO, CODE_HI, WINDOW_BASE, COHERENT, INTERVALS, OPTIONS):
        sc.ring_read(register, 0)

    # mid-job, before the report
    job = sc.start(number, base, 3, 1)
    sc.decide_r(0, 0, SAFE, expect='start')
    sc.at_chip(0, base + SAFE + 60)
    sc.abort_job(job)
    sc.ring_reset(100)

    # the window runs on, and the node stays busy and refuses a start until the core is idle
    sc.ring_read(STATUS, BUSY)
    sc.ring_write(CONTROL, 1)
    sc.ring_read(STATUS, BUSY)
    assert sc.now[1] < sc.busy[0], 'ring_reset: the window ended before the node was read'
    sc.poll_status(0, attempts=80, estimate=WINDOW_HIGH)
    sc.ring_read(CODE_LO, 0)
    sc.decide_r(0, 2, SAFE, expect='idle')

    # during the report
    sc.at(frame(1) - 300)
    job = sc.start(number, base, 1, 1)
    sc.ready(READY_STOP_AFTER, 2)
    sc.decide_r(1, 0, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait(1200)
    sc.ring_reset(100)
    sc.wait(100)
    sc.poll_status(BUSY, BUSY, attempts=10)
    sc.ring_write(CODE_LO, 0x5555)
    sc.ring_write(CONTROL, 1)
    sc.ring_read(CODE_LO, 0)
    sc.ring_read(STATUS, BUSY, BUSY)
    sc.ready(READY_HIGH)
    sc.wait_report(job)
    sc.poll_status(0, BUSY, attempts=10)
    job.state = 'ended'
    sc.decide_r(2, 0, SAFE, expect='idle')

    # during the scan, which a ring reset also ends
    sc.at(frame(2) + 2 * 500)
    job = sc.start(number, base, 1, 1)
    sc.decide_r(3, 0, SAFE, expect='start')
    sc.wait_decisions()
    sc.abort_job(job)
    sc.ring_reset(100)
    sc.wait(300)
    sc.poll_status(0, BUSY | DONE | CORE_RESET_FLAG, attempts=10)

    # a job after the ring resets
    sc.at(frame(4) - 300)
    job = sc.start(number, base, 1, 2)
    sc.decide_r(4, 0, SAFE, expect='start')
    sc.decide_r(4, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # between the end of the scan and the report, then a job that must report in full
    sc.at(frame(5) - 120)
    job = sc.start(number, base, 1, 1)
    sc.decide_r(5, 0, SAFE, expect='start')
    sc.reset_before_report(job, 7, 100, ring=True)
    sc.wait(300)
    sc.poll_status(0, BUSY | DONE | CORE_RESET_FLAG, attempts=10)
    sc.at(frame(6) - 300)
    job = sc.start(number, base, 1, 2)
    sc.decide_r(6, 0, SAFE, expect='start')
    sc.decide_r(6, 1, SAFE, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def ring_registers():
    frame_length = 1280
    first = 600
    count = 2000
    sc = Scenario('ring_registers', 20, frame_length, first, count, piecewise([(0, PACE)]))
    sc.set_air(Air(sc.rng, frame_length, first, 0, random_paths(sc.rng, 2), 4.0, lambda k: 1))
    power_up(sc)

    # defaults, masks and unused addresses
    for register in range(16):
        sc.ring_read(register, CORE_RESET_FLAG if register == STATUS else 0)
    masks = {CODE_LO: 0xFFFF, CODE_HI: 0x00FF, WINDOW_BASE: 0x03FF, COHERENT: 0x000F, INTERVALS: 0x003F, OPTIONS: 0}
    for register in range(1, 16):
        sc.ring_write(register, 0xFFFF)
    for register in range(16):
        sc.ring_read(register, CORE_RESET_FLAG if register == STATUS else masks.get(register, 0))
    for register, value in ((CODE_LO, 0xA5C3), (CODE_HI, 0x5A), (WINDOW_BASE, 0x2B7), (COHERENT, 6),
                            (INTERVALS, 0x15)):
        sc.ring_write(register, value)
        sc.ring_read(register, value)

    # the other nodes, through this one
    for hop in (0, 2, 3):
        sc.ring_read(CODE_LO, 0x1000 * hop + CODE_LO, hop=hop)
        sc.ring_write(CODE_LO, 0x0F00 | hop, hop=hop)
        sc.ring_read(CODE_LO, 0x0F00 | hop, hop=hop)
    sc.ring_read(CODE_LO, 0xA5C3)

    # framing: a lone header, a data word where a header is expected, a header as data
    sc.ring_send(header(1, DUT_HOP, CODE_LO), gap_after=True)
    sc.ring_expect(header(1, DUT_HOP, CODE_LO))
    sc.ring_read(CODE_LO, 0xA5C3)
    sc.ring_send(0x1234, gap_after=True)
    sc.ring_expect(0x1234)
    sc.ring_send(header(1, DUT_HOP, CODE_LO))
    sc.ring_send(header(0, 2, STATUS), gap_after=True)
    sc.ring_expect(header(1, DUT_HOP, CODE_LO))
    sc.ring_expect(header(0, 2, STATUS))
    sc.ring_read(CODE_LO, header(0, 2, STATUS))
    sc.ring_send(header(1, DUT_HOP, CODE_HI))
    sc.ring_send(0x0042)
    sc.ring_send(header(0, DUT_HOP, CODE_HI))
    sc.ring_send(0x0000)
    sc.ring_send(header(1, 2, CODE_HI))
    sc.ring_send(0x0777, gap_after=True)
    sc.ring_expect(header(1, DUT_HOP, CODE_HI))
    sc.ring_expect(0x0042)
    sc.ring_expect(header(0, DUT_HOP, CODE_HI))
    sc.ring_expect(0x0042)
    sc.ring_expect(header(1, 2, CODE_HI))
    sc.ring_expect(0x0777)
    sc.ring_read(CODE_HI, 0x0777, hop=2)
    sc.ring_send(0x0000)
    sc.ring_send(header(0, DUT_HOP, WINDOW_BASE))
    sc.ring_send(0x0000, gap_after=True)
    sc.ring_expect(0x0000)
    sc.ring_expect(header(0, DUT_HOP, WINDOW_BASE))
    sc.ring_expect(0x02B7)

    # refused while busy
    sc.ring_write(CONTROL, 3)
    sc.ring_read(STATUS, CORE_RESET_FLAG)
    sc.ring_write(CONTROL, 2)
    sc.ring_read(STATUS, CORE_RESET_FLAG)
    sc.ring_write(CONTROL, 1)
    for register, value in ((CODE_LO, 0x1111), (CODE_HI, 0x22), (WINDOW_BASE, 0x333), (COHERENT, 4),
                            (INTERVALS, 5), (OPTIONS, 1)):
        sc.ring_write(register, value)
    sc.ring_write(CONTROL, 1)
    sc.ring_read(STATUS, BUSY)
    for register, value in ((CODE_LO, header(0, 2, STATUS)), (CODE_HI, 0x42), (WINDOW_BASE, 0x2B7), (COHERENT, 6),
                            (INTERVALS, 0x15), (OPTIONS, 0), (CONTROL, 0)):
        sc.ring_read(register, value)
    sc.ring_write(CONTROL, 2)
    sc.poll_status(ABORTED, attempts=10)
    sc.ring_write(CODE_LO, 0x1111)
    sc.ring_read(CODE_LO, 0x1111)
    return sc


def short_list():
    frame_length = 8192
    first = 400
    base = 40
    number = 0x1D3B5F
    symbols = list(range(0, 32, 2))
    count = first + 2 * (SYMBOL * symbols[-1] + base + 383 + 700)
    sc = Scenario('short_list', 23, frame_length, first, count, piecewise([(0, 6)]))

    # Six rising stretches of energy, each ending in a drop. Every delay then replaces its weaker
    # neighbour or is suppressed by it, so the list keeps one entry per stretch.
    ends = [40, 86, 127, 171, 214, 256]
    starts = [6, 5, 7, 9, 1, 7]
    energy = np.zeros(model.DELAYS, dtype=np.int64)
    begin = 0
    for end, start in zip(ends, starts):
        energy[begin:end] = start + np.arange(end - begin)
        begin = end
    sc.set_air(Levels(count, first, base, number, symbols, energy, 23))
    power_up(sc)

    job = sc.start(number, base, 1, len(symbols))
    job.length = len(ends)
    for symbol in symbols:
        sc.decide_r(0, symbol, SAFE, 0, expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


def random_jobs():
    frame_length = 1536
    first = 500
    rng = np.random.default_rng(21)
    configs = []
    for _ in range(3):
        configs.append((int(rng.integers(0, 1 << 24)), int(rng.integers(0, 1024)),
                        int(rng.integers(1, 5)), int(rng.integers(1, 3))))
    configs[1] = (configs[1][0], 1000, configs[1][2], configs[1][3])
    frame = lambda k: first + 2 * frame_length * k
    air_frames = {}

    def code_of_frame(k):
        return air_frames.get(k, 1)

    # each job owns a few frames, and the air carries its code there
    frame_index = 0
    plans = []
    for number, base, coherent, intervals in configs:
        symbols = coherent * intervals
        span = 1 + (symbols * 3 // 2 + base // 256 + 3) // 6
        for k in range(frame_index, frame_index + span + 1):
            air_frames[k] = number
        plans.append((number, base, coherent, intervals, frame_index))
        frame_index += span + 1
    assert frame_index <= 12, frame_index
    count = frame(frame_index) + 400

    # The last job runs at the fastest sample rate at which a window can still start before capture
    # reuses its first chips (one sample every 4 cycles at 16 lanes, 5 at 12).
    fastest = plans[2][4]
    sc = Scenario('random', 22, frame_length, first, count, piecewise([(0, PACE), (frame(fastest) - 400, FASTEST)]))
    sc.set_air(Air(sc.rng, frame_length, first, 0, random_paths(rng, 6), 4.0, code_of_frame))
    power_up(sc)
    modes = [READY_RANDOM, READY_TOGGLE, READY_HIGH]
    for (number, base, coherent, intervals, start_frame), mode in zip(plans, modes):
        fast = start_frame == fastest
        if start_frame:
            sc.at(frame(start_frame) - (2000 if fast else 700))
        job = sc.start(number, base, coherent, intervals)
        sc.ready(mode)
        taken = 0
        position = 0
        while taken < coherent * intervals:
            f, s = divmod(position, 6)
            f += start_frame
            position += 3 if fast else 1 + int(rng.integers(0, 2))
            if fast:
                offset = int(rng.integers(EARLIEST + 8, EARLIEST + 68))
            else:
                offset = int(rng.integers(SAFE + 10, min(600, latest_at(PACE) - 20)))
            t = sc.chip_sample(f, 256 * s + base + offset - 1)
            if sc.times[t] + 9 < max(sc.now[1], sc.busy[1]) + 10:
                continue
            bit = sc.air.bit(f, s) ^ int(rng.random() < 0.1)
            outcome = sc.decide_r(f, s, offset, bit)
            assert outcome == 'start', outcome
            taken += 1
            if taken == coherent * intervals:
                sc.expect_report(job)
            elif rng.random() < 0.3 and not fast:
                assert sc.decide(s, bit) in ('older', 'late')
        sc.wait_decisions()
        sc.wait_report(job)
        sc.job_done(job)
    return sc


def count_wrap():
    """Windows across the wraps of the 17-bit chip count at 2^17 and 2^18 chips."""
    wrap = 1 << 17
    frame_length = 38400
    first_code, second_code = 0x2C4E6A, 0x71B3D5
    base_one, base_two = 29, 218
    held_symbol = 63

    # chip c is samples 2c and 2c + 1, since every frame sample is even
    chip = lambda c: 2 * c
    first_start = 130554
    first = chip(first_start)
    frame = lambda k: first + 2 * frame_length * k
    second_start = frame(3) // 2
    held_first = second_start + SYMBOL * held_symbol + base_two
    count = chip(held_first + SYMBOL + SAFE + 260)

    # Silence at the fastest rate brings the count to each wrap, and the windows run at the nominal rate.
    gaps = piecewise([(0, 4), (chip(first_start + 400), 18), (chip(first_start + 700), 4),
                      (chip(held_first + 220), 18)])
    silence = [(0, chip(first_start - 300)), (chip(first_start + 700), chip(second_start - 300)),
               (chip(second_start - 300), chip(held_first - 200))]
    sc = Scenario('count_wrap', 24, frame_length, first, count, gaps, silence=silence)
    air_one = Air(sc.rng, frame_length, first, base_one, random_paths(sc.rng, 5), 4.0, lambda k: first_code)
    air_two = Air(sc.rng, frame_length, frame(3), base_two, random_paths(sc.rng, 5), 4.0, lambda k: second_code)
    sc.set_air(Stretches([(chip(first_start - 300), chip(first_start + 700), air_one),
                          (chip(held_first - 200), count, air_two)]))
    power_up(sc)

    # the count wraps 69 chips into a window that starts at r = 420
    sc.at(chip(first_start - 300))
    job = sc.start(first_code, base_one, 1, 1)
    sc.decide_r(0, 0, 420, air_one.bit(0, 0), expect='start')
    assert sc.now[1] < sc.time_of_chip(0, wrap) < sc.busy[0]
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)

    # a decision held at r = 20 just before the next wrap, whose window starts at R_E after it
    sc.at(chip(second_start - 300))
    job = sc.start(second_code, base_two, 2, 1)
    sc.decide_r(3, held_symbol, 20, air_two.bit(0, held_symbol), expect='early')
    _, captured, _ = sc.state_at(sc.now[1])
    assert captured < 2 * wrap < held_first + EARLIEST
    sc.decide_r(3, held_symbol + 1, SAFE, air_two.bit(0, held_symbol + 1), expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


# The sweeps of stalled_abort. Cycles of an attempt count from the end of a ring read, which comes 1 ns
# to one clk cycle after a rising edge of ring_clk. The ABORT's words leave at the next falling edge, and
# the ring reset starts RESET_START cycles after the read and waits for a falling edge at least 5 ns away
# at either clock period. Either cancel thus reaches the core at a set cycle, and only the decision moves,
# by the delays below.
#
# The reads of the attempts come ATTEMPT_CYCLES apart. The bench's clk runs at 7.234 or 6.510 ns, as it
# rounds each half period to the picosecond, and 13,149 of these cycles lie within 0.14 ns of a whole
# number of ring_clk cycles at both, so every attempt meets ring_clk in about the same phase. With the
# phase moving from one attempt to the next, the cancel would come a cycle earlier or later against the
# read, and the sweep could step over the cycle of the window's start.
ABORT_DELAYS = range(21, 33)
RESET_DELAYS = range(11, 23)
RESET_START = 23
ATTEMPT_CYCLES = 13149


def cancel_at_window_start(sc, flag, read, cancel, delay):
    """A job of default registers whose decision transfers at a set cycle against an ABORT or a ring reset."""
    job = sc.start(0, 0, 1, 1, configure=False)
    assert job.frame_sample == flag, 'stalled_abort: an attempt waits for a later frame'
    sc.at(flag, read - int(sc.times[flag]))
    sc.ring_read(STATUS, BUSY)
    if cancel == 'abort':
        # A ring write holds the program until its words come back, after the ABORT has reached the core,
        # so the words go out on their own.
        sc.ring_send(header(1, DUT_HOP, CONTROL))
        sc.ring_send(2, gap_after=True)
        sc.wait(delay)
        sc.decide(0, 0, expect='start', cut=True)
        sc.ring_expect(header(1, DUT_HOP, CONTROL))
        sc.ring_expect(2)
        status = ABORTED
    else:
        # The reset holds the program from its start, so the decision is queued before it, behind two
        # decisions of a later symbol that are dropped as before the job and hold the port 4 cycles each.
        sc.wait(delay)
        for _ in range(2):
            sc.decide(4, 0, expect='before', cut=True)
        sc.decide(0, 0, expect='start', cut=True)
        sc.wait(RESET_START - delay)
        sc.ring_reset(100)
        status = 0
    job.state = 'ended'
    sc.poll_status(status, attempts=150, estimate=sc.busy[1] - sc.now[1] + 3 * RING_HIGH)


def stalled_abort():
    """Aborts and ring resets of a job whose window waits for samples that have stopped or starts as it ends."""
    frame_length = 2048
    base = 280
    number = 0x6B2D1F
    offset = 296
    frame = lambda k: 2 * frame_length * k
    chip = lambda k, c: frame(k) + 2 * c

    # The samples stop with chip 586 next, short of the window's last chip A + 382, and stay away
    # for longer than the polls below take.
    stall = 586
    assert base + offset < stall <= base + 382
    pause = 15000
    stops = {chip(k, stall) - 1: pause for k in (0, 1)}

    # Each attempt of the sweeps has a frame of its own, of silence at a sample every 4 cycles. The frame
    # starts on a grid of 256 chips from frame 2, at the last point at least 286 chips before the attempt's
    # read, so the decision comes at r = 286 to about 560. The last job has a frame of the grid after them.
    attempts = [('abort', delay) for delay in ABORT_DELAYS] + [('ring', delay) for delay in RESET_DELAYS]
    unit = 4 * 2 * 256
    flags = [frame(2) + 2 * 256 * (ATTEMPT_CYCLES * k // unit) for k in range(len(attempts))]
    final = -(-(flags[-1] + 2 * 2048) // frame(1))
    count = frame(final) + 2 * (SYMBOL + base + SAFE + 300)
    gaps = piecewise([(0, 4), (chip(0, 540), PACE), (chip(0, stall), 4), (chip(1, 540), PACE), (chip(1, stall), 4),
                      (chip(final, base + SAFE - 40), PACE)])
    sc = Scenario('stalled_abort', 25, frame_length, 0, count, gaps, silence=[(frame(2), frame(final) - 600)],
                  stops=stops, frame_starts=[frame(0), frame(1)] + flags + [frame(final)])
    air = Air(sc.rng, frame_length, 0, base, random_paths(sc.rng, 5), 4.0, lambda k: number)
    sc.set_air(Stretches([(0, frame(2), air), (frame(final) - 600, count, air)]))

    # abort while the window waits
    job = sc.start_first(number, base, 2, 1)
    sc.decide_r(0, 0, offset, air.bit(0, 0), expect='start')
    sc.wait(2500)
    sc.abort_job(job)
    sc.ring_write(CONTROL, 2)
    sc.poll_status(ABORTED, attempts=100)
    sc.resume()

    # ring reset alone: the node stays busy until the core is idle, and then shows no job's end
    sc.at(frame(1) - 600)
    job = sc.start(number, base, 2, 1)
    sc.decide_r(1, 0, offset, air.bit(1, 0), expect='start')
    sc.wait(2500)
    sc.abort_job(job)
    sc.ring_reset(100)
    sc.ring_read(STATUS, BUSY)
    assert sc.now[1] < sc.busy[0], 'stalled_abort: the window ended before the node was read'
    sc.poll_status(0, attempts=100)
    for register in (CODE_LO, CODE_HI, WINDOW_BASE, COHERENT, INTERVALS, OPTIONS):
        sc.ring_read(register, 0)
    sc.resume()

    # an ABORT, then a ring reset, reaching the core in the cycles around a window's start
    first_read = int(sc.times[frame(2) + 2 * SAFE])
    for k, (flag, (cancel, delay)) in enumerate(zip(flags, attempts)):
        cancel_at_window_start(sc, flag, first_read + ATTEMPT_CYCLES * k, cancel, delay)

    # a job that reports in full
    sc.at(frame(final) - 600)
    job = sc.start(number, base, 2, 1)
    sc.decide_r(final, 0, SAFE, air.bit(final, 0), expect='start')
    sc.decide_r(final, 1, SAFE, air.bit(final, 1), expect='start')
    sc.expect_report(job)
    sc.wait_decisions()
    sc.wait_report(job)
    sc.job_done(job, DONE)
    return sc


# Transfer cycles of the decisions of frame_start_sweep, counted from the edge that takes the second sample of
# the first chip of the job's second frame. The frame start counts for a decision from offset 2 on.
SWEEP_OFFSETS = range(-1, 5)


def frame_start_sweep():
    """Decisions for a job's first frame, transferred in the cycles around the start of its second frame."""
    frame_length = 1024
    base = 133
    number = 0x4C2B19
    symbol = frame_length // SYMBOL - 1
    first = 1000
    frame = lambda k: first + 2 * frame_length * k
    chip = lambda k, c: frame(k) + 2 * c

    # Job k has frames 2k and 2k + 1. Samples come at the nominal rate from 40 chips before the second
    # frame's start until its window and report are over, and every 4 cycles in between.
    jobs = len(SWEEP_OFFSETS)
    count = frame(2 * jobs) + 2 * 100
    points = [(0, 4)]
    for k in range(jobs):
        points += [(chip(2 * k + 1, -40), 18), (chip(2 * k + 1, 340), 4)]
    sc = Scenario('frame_start_sweep', 26, frame_length, first, count, piecewise(points))
    air = Air(sc.rng, frame_length, first, base, random_paths(sc.rng, 5), 4.0, lambda k: number)
    sc.set_air(air)
    power_up(sc)

    for k, offset in enumerate(SWEEP_OFFSETS):
        job = sc.start(number, base, 1, 1, configure=k == 0)
        assert job.frame_sample == frame(2 * k), f'frame_start_sweep: job {k} waits for a later frame'

        # Counted from the second frame, r is about -900, so the decision always takes the first frame, at
        # r = 123 or 124. It is held, and its window starts at R_E. It transfers in the cycle after the anchor.
        start = frame(2 * k + 1)
        assert sc.times[start + 1] - sc.times[start] == 18
        sc.at(start, 18 + offset - 1)
        sc.decide(symbol, air.bit(2 * k, symbol), expect='early', exact=True)
        sc.expect_report(job)
        sc.wait_decisions()
        sc.wait_report(job)

        # a short poll, so that the next START comes before the next frame
        job.state = 'ended'
        sc.poll_status(DONE, attempts=10)
    return sc


RUNS = [workload, decisions, frame_boundary, saturation, code_change, abort, core_reset, short_reset,
        ring_reset, ring_registers, random_jobs, short_list, count_wrap, stalled_abort, frame_start_sweep]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lanes', type=int, default=DEFAULT_LANES, choices=sorted(model.SAFE_START),
                        help='lane count of the design')
    parser.add_argument('runs', nargs='*', help='runs to write, all by default')
    options = parser.parse_args()
    set_lanes(options.lanes)
    selected = options.runs
    total = 0
    for run in RUNS:
        if selected and run.__name__ not in selected:
            continue
        scenario = run()
        total += scenario.finish(HERE)
    print(f'total {total} sample cycles')


if __name__ == '__main__':
    main()
