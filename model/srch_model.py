#!/usr/bin/env python3
"""Bit-exact reference model of the Zevio-SRCH path searcher."""

import argparse
import math
import sys

import numpy as np

SYMBOL_CHIPS = 256
DELAYS = 256
BINS = 4
BUFFER_CHIPS = 768
CHIP_CYCLES = 36
ENERGY_MAX = (1 << 24) - 1
LIST_SIZE = 16
SHIFTED_CODE_OFFSET = 16777232

# earliest safe start R_E and latest start R_L by lane count
SAFE_START = {
    12: (256, 736),
    14: (257, 760),
    16: (272, 760),
    18: (284, 760),
    20: (293, 760),
    22: (300, 760),
    24: (307, 760),
}

X_TAPS = (0, 3)
Y_TAPS = (0, 1, 2, 3)


# scrambling code

def m_sequences(number, length):
    x = np.zeros(length + 25, dtype=np.uint8)
    y = np.ones(length + 25, dtype=np.uint8)
    for i in range(24):
        x[i] = (number >> i) & 1
    x[24] = 1
    for i in range(length):
        x[i + 25] = x[i + 3] ^ x[i]
        y[i + 25] = y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i]
    return x, y


def code_bits(number, length):
    """Bits (a, b) of chips 0 to length - 1 of a frame, 1 meaning -1."""
    x, y = m_sequences(number, length + 18)
    index = np.arange(length)
    z1 = x[index] ^ y[index]
    even = index & ~1
    z2 = (x[even + 4] ^ x[even + 7] ^ x[even + 18]
          ^ y[even + 4] ^ y[even + 6] ^ y[even + 17])
    a = z1
    b = z1 ^ (index & 1).astype(np.uint8) ^ z2
    return a.astype(np.uint8), b.astype(np.uint8)


def _poly_mulmod(p, q, modulus, degree):
    result = 0
    while q:
        if q & 1:
            result ^= p
        q >>= 1
        p <<= 1
        if p >> degree & 1:
            p ^= modulus
    return result


def _jump_coefficients(taps, distance):
    """Coefficients c with s(i + distance) = sum c_j s(i + j) for the recurrence."""
    modulus = 1 << 25
    for tap in taps:
        modulus |= 1 << tap
    result = 1
    base = 2
    while distance:
        if distance & 1:
            result = _poly_mulmod(result, base, modulus, 25)
        base = _poly_mulmod(base, base, modulus, 25)
        distance >>= 1
    return result


def _jumped(sequence, coefficients, index):
    value = 0
    for j in range(25):
        if coefficients >> j & 1:
            value ^= int(sequence[index + j])
    return value


# Doppler phasors

def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


PHASORS = [(_round_half_away(64 * math.cos(2 * math.pi * p / 64)),
            _round_half_away(64 * math.sin(2 * math.pi * p / 64))) for p in range(64)]


def phase_index(doppler_bin, distance):
    return ((2 * doppler_bin - 3) * distance) % 64


def sat16(value):
    return np.clip(value, -32768, 32767)


# correlation

def half_chip_stream(chips, start_chip, count):
    """Half-chip samples [n][antenna][iq] from chip start_chip on."""
    block = chips[start_chip:start_chip + (count + 1) // 2 + 1]
    stream = block.reshape(-1, 2, 2)
    if len(stream) < count + 2:
        stream = np.concatenate([stream, np.zeros((count + 2 - len(stream), 2, 2), dtype=stream.dtype)])
    return stream


def lane_sums(chips, first_chip, a_bits, b_bits, bit):
    """Lane sums (re, im), each [antenna][delay], of one symbol window.

    chips is an int array [chip count][half][antenna][iq]; a_bits and b_bits
    hold the symbol's 256 code chips.
    """
    stream = half_chip_stream(chips, first_chip, 2 * 256 + 256)
    index = 2 * np.arange(256)[:, None] + np.arange(DELAYS)[None, :]
    a = (1 - 2 * a_bits.astype(np.int64))[:, None]
    b = (1 - 2 * b_bits.astype(np.int64))[:, None]
    sign = -1 if bit else 1
    re = np.zeros((2, DELAYS), dtype=np.int64)
    im = np.zeros((2, DELAYS), dtype=np.int64)
    for antenna in range(2):
        i = stream[index, antenna, 0].astype(np.int64)
        q = stream[index, antenna, 1].astype(np.int64)
        re[antenna] = sign * np.sum(i * a + q * b, axis=0)
        im[antenna] = sign * np.sum(q * a - i * b, axis=0)
    return re, im


def lane_sums_grouped(chips, first_chip, a_bits, b_bits, bit, lanes):
    """The same sums computed group by group, as the lanes do."""
    groups = -(-DELAYS // lanes)
    stream = half_chip_stream(chips, first_chip, 2 * 256 + groups * lanes)
    sign = -1 if bit else 1
    re = np.zeros((2, DELAYS), dtype=np.int64)
    im = np.zeros((2, DELAYS), dtype=np.int64)
    groups = -(-DELAYS // lanes)
    for group in range(groups):
        accumulators = np.zeros((lanes, 2, 2), dtype=np.int64)
        for j in range(256):
            a = 1 - 2 * int(a_bits[j])
            b = 1 - 2 * int(b_bits[j])
            # the window register holds lanes / 2 words from chip first + j + g lanes / 2
            taps = stream[2 * j + group * lanes:2 * j + group * lanes + lanes].astype(np.int64)
            accumulators[:, :, 0] += taps[:, :, 0] * a + taps[:, :, 1] * b
            accumulators[:, :, 1] += taps[:, :, 1] * a - taps[:, :, 0] * b
        for lane in range(lanes):
            delay = group * lanes + lane
            if delay >= DELAYS:
                continue
            re[:, delay] = sign * accumulators[lane, :, 0]
            im[:, delay] = sign * accumulators[lane, :, 1]
    return re, im


def rotate(re, im, distance):
    """Partial sums [bin][field][delay], fields antenna 0 I, Q, antenna 1 I, Q."""
    partial = np.zeros((BINS, 4, DELAYS), dtype=np.int64)
    for doppler_bin in range(BINS):
        c, s = PHASORS[phase_index(doppler_bin, distance)]
        for antenna in range(2):
            partial[doppler_bin, 2 * antenna] = sat16((re[antenna] * c + im[antenna] * s + 512) >> 10)
            partial[doppler_bin, 2 * antenna + 1] = sat16((im[antenna] * c - re[antenna] * s + 512) >> 10)
    return partial


# path list

def candidates(energy):
    """Strongest bin of every delay, the lower bin on a tie."""
    best = np.argmax(energy, axis=0)
    return [(d, int(best[d]), int(energy[best[d], d])) for d in range(DELAYS)]


def path_list(energy, width=1):
    entries = []
    for delay, doppler_bin, value in candidates(energy):
        near = [entry for entry in entries if abs(entry[0] - delay) <= width]
        if any(entry[2] >= value for entry in near):
            continue
        entries = [entry for entry in entries if abs(entry[0] - delay) > width]
        position = 0
        while position < len(entries) and entries[position][2] >= value:
            position += 1
        entries.insert(position, (delay, doppler_bin, value))
        if len(entries) > LIST_SIZE:
            entries.pop()
    return entries


# job

class Job:
    """Coherent and energy banks of one job, fed symbol by symbol."""

    def __init__(self, number, base, coherent, intervals):
        assert 0 <= number < 1 << 24 and 0 <= base < 1024
        assert 1 <= coherent <= 16 and 1 <= intervals <= 64
        self.number = number
        self.base = base
        self.coherent = coherent
        self.intervals = intervals
        self.count = 0
        self.first_chip = None
        self.coherent_bank = np.zeros((BINS, 4, DELAYS), dtype=np.int64)
        self.energy_bank = np.zeros((BINS, DELAYS), dtype=np.int64)
        self.code_a = np.zeros(0, dtype=np.uint8)
        self.code_b = np.zeros(0, dtype=np.uint8)
        self.trace = []

    @property
    def symbols(self):
        return self.coherent * self.intervals

    @property
    def finished(self):
        return self.count >= self.symbols

    def _code(self, length):
        if len(self.code_a) < length:
            self.code_a, self.code_b = code_bits(self.number, max(length, 2 * len(self.code_a)))
        return self.code_a, self.code_b

    def add_symbol(self, chips, frame_start, symbol, bit):
        assert not self.finished
        first = frame_start + SYMBOL_CHIPS * symbol + self.base
        a, b = self._code(SYMBOL_CHIPS * symbol + SYMBOL_CHIPS)
        a = a[SYMBOL_CHIPS * symbol:SYMBOL_CHIPS * symbol + SYMBOL_CHIPS]
        b = b[SYMBOL_CHIPS * symbol:SYMBOL_CHIPS * symbol + SYMBOL_CHIPS]
        re, im = lane_sums(chips, first, a, b, bit)
        position = self.count % self.coherent
        interval = self.count // self.coherent
        if position == 0:
            self.first_chip = first
        distance = ((first - self.first_chip) // SYMBOL_CHIPS) % 64
        partial = rotate(re, im, distance)
        if position == 0:
            self.coherent_bank = partial
        else:
            self.coherent_bank = sat16(self.coherent_bank + partial)
        if position == self.coherent - 1:
            energy = np.sum(self.coherent_bank * self.coherent_bank, axis=1) >> 8
            if interval == 0:
                self.energy_bank = np.minimum(energy, ENERGY_MAX)
            else:
                self.energy_bank = np.minimum(self.energy_bank + energy, ENERGY_MAX)
        self.trace.append((symbol, first, distance, bit))
        self.count += 1

    def report(self, width=1):
        assert self.finished
        return path_list(self.energy_bank, width)


# capture and decisions

class Capture:
    """Pairs half-chip samples into chip words as the capture unit does."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = []
        self.pending = None
        self.frames = []

    @property
    def next_chip(self):
        return len(self.words)

    def sample(self, value, frame):
        """value is [antenna][iq]; returns the chip count of a completed word or None."""
        if frame:
            self.pending = None
            self.frames.append(len(self.words))
        if self.pending is None:
            self.pending = value
            return None
        self.words.append((self.pending, value))
        self.pending = None
        return len(self.words) - 1

    def chips(self):
        array = np.zeros((len(self.words) + 2, 2, 2, 2), dtype=np.int64)
        for count, (first, second) in enumerate(self.words):
            array[count, 0] = first
            array[count, 1] = second
        return array


def window_chip_offset(next_chip, frames, symbol, base):
    """(r, frame start) of a decision, or (None, None) with no frame to take."""
    if not frames:
        return None, None
    frame = frames[-1]
    offset = next_chip - (frame + SYMBOL_CHIPS * symbol + base)
    if offset < -SYMBOL_CHIPS:
        if len(frames) < 2:
            return None, None
        frame = frames[-2]
        offset = next_chip - (frame + SYMBOL_CHIPS * symbol + base)
    return offset, frame


def classify(next_chip, frames, job_first_frame, last_first_chip, symbol, base, lanes=16):
    """Outcome of a decision accepted while a job processes symbols.

    Returns (outcome, r, frame start, first chip) with outcome one of
    'before', 'late', 'older', 'early', 'start'.
    """
    earliest, latest = SAFE_START[lanes]
    offset, frame = window_chip_offset(next_chip, frames, symbol, base)
    if frame is None or frame < job_first_frame:
        return 'before', offset, frame, None
    first = frame + SYMBOL_CHIPS * symbol + base
    if offset > latest:
        return 'late', offset, frame, first
    if last_first_chip is not None and first <= last_first_chip:
        return 'older', offset, frame, first
    if offset < earliest:
        return 'early', offset, frame, first
    return 'start', offset, frame, first


def window_cycles(lanes):
    return -(-DELAYS // lanes) * 256


def window_bound(lanes):
    return 65536 / lanes + 300


# self-test

def _check(condition, text):
    if not condition:
        raise AssertionError(text)
    print(f'ok   {text}')


def _random_chips(generator, count, scale=32):
    return generator.integers(-scale, scale, size=(count, 2, 2, 2))


def _clean_path_chips(number, delay, count, base, amplitude=(9, 5)):
    """Chips of one noiseless path at a half-chip delay from chip base of frame 0."""
    a, b = code_bits(number, count)
    code = (1 - 2 * a.astype(np.int64)) + 1j * (1 - 2 * b.astype(np.int64))
    gain = complex(*amplitude)
    halves = np.zeros((2 * count + 4, 2, 2), dtype=np.int64)
    for n in range(2 * count):
        chip = (n - delay) // 2 - base
        if 0 <= chip < count:
            value = gain * code[chip]
            halves[n, :, 0] = int(value.real)
            halves[n, :, 1] = int(value.imag)
    return halves.reshape(-1, 2, 2, 2)


def selftest():
    generator = np.random.default_rng(7)

    # shifted code
    for number in (0, 1, 0x5A5A5A, 0xFFFFFF):
        x, y = m_sequences(number, 80)
        cx = _jump_coefficients(X_TAPS, SHIFTED_CODE_OFFSET)
        cy = _jump_coefficients(Y_TAPS, SHIFTED_CODE_OFFSET)
        same = True
        for i in range(40):
            z1_far = _jumped(x, cx, i) ^ _jumped(y, cy, i)
            z2 = x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17]
            same &= z1_far == z2
        _check(same, f'z2 equals z1 shifted by {SHIFTED_CODE_OFFSET} for code {number:06x}')
    x, y = m_sequences(0x800001, 80)
    _check(all(_jumped(x, _jump_coefficients(X_TAPS, k), 3) == x[3 + k] for k in (1, 25, 40)),
           'jump ahead reproduces the recurrence')

    # code properties
    a, b = code_bits(0x123456, 512)
    x, y = m_sequences(0x123456, 40)
    _check(all(a[i] == x[i] ^ y[i] for i in range(16)), 'a bits are z1')
    _check(all((a[2 * k] ^ b[2 * k]) == (a[2 * k + 1] ^ b[2 * k + 1] ^ 1) for k in range(200)),
           'b alternates against a within each chip pair')

    # phasors
    _check(PHASORS[0] == (64, 0) and PHASORS[16] == (0, 64) and PHASORS[8] == (45, 45),
           'phasor table')
    _check(max(abs(c) + abs(s) for c, s in PHASORS) <= 91, 'phasors within range')

    # lane structure at several lane counts
    chips = _random_chips(generator, 800)
    a, b = code_bits(0x0ABCDE, 256)
    direct = lane_sums(chips, 5, a, b, 1)
    for lanes in (16, 18, 14):
        grouped = lane_sums_grouped(chips, 5, a, b, 1, lanes)
        _check(np.array_equal(direct[0], grouped[0]) and np.array_equal(direct[1], grouped[1]),
               f'grouped lane sums equal the direct sums at {lanes} lanes')
    _check(np.max(np.abs(direct[0])) <= 16384 and np.max(np.abs(direct[1])) <= 16384,
           'lane sums fit 16 bits')

    # window arithmetic
    for lanes, (earliest, latest) in SAFE_START.items():
        fits = window_cycles(lanes) + 100 <= window_bound(lanes) + 1
        ahead = _reads_behind_capture(lanes, earliest)
        behind = _reads_ahead_of_overwrite(lanes, latest)
        _check(fits and ahead and behind,
               f'{lanes} lanes: window {window_cycles(lanes)} cycles, R_E {earliest}, R_L {latest}')

    # clean path
    number = 0x2C1A07
    chips = _clean_path_chips(number, 37, 1400, 10)
    job = Job(number, 10, 4, 2)
    for symbol in range(8):
        job.add_symbol(chips, 0, symbol % 4, 0)
    report = job.report()
    _check(report[0][0] == 37 and report[0][1] == 1, 'clean path reported first at its delay, bin 1 on a tie')
    _check(all(abs(report[i][0] - report[j][0]) > 1 for i in range(len(report)) for j in range(i)),
           'entries lie more than one half-chip apart')

    # saturation
    full = np.zeros((800, 2, 2, 2), dtype=np.int64)
    a, b = code_bits(3, 256)
    for j in range(256):
        for half in range(2):
            full[j, half, :, 0] = 31 if a[j] == 0 else -32
            full[j, half, :, 1] = 31 if b[j] == 0 else -32
    re, im = lane_sums(full, 0, a, b, 0)
    _check(re[0, 0] == 16384 - int(np.sum(a == 0)) - int(np.sum(b == 0)), 'full-scale lane sum')
    job = Job(3, 0, 16, 9)
    for symbol in range(16 * 9):
        job.add_symbol(full, 0, 0, 0)
    _check(int(job.energy_bank.max()) == ENERGY_MAX, 'energy bank saturates at 2^24 - 1')
    _check(int(np.abs(job.coherent_bank).max()) < 32767, 'coherent field holds 16 symbols')

    # path list rules
    energy = np.zeros((BINS, DELAYS), dtype=np.int64)
    energy[0, 10] = 100
    energy[2, 11] = 100
    energy[1, 30] = 50
    energy[3, 31] = 60
    energy[0, 50] = 70
    energy[1, 50] = 70
    entries = path_list(energy)
    _check(entries[:3] == [(10, 0, 100), (50, 0, 70), (31, 3, 60)],
           'suppression, replacement and ties')
    energy = np.zeros((BINS, DELAYS), dtype=np.int64)
    for k in range(20):
        energy[0, 4 * k] = 1000 - k
    energy[1, 200] = 980
    entries = path_list(energy)
    _check(len(entries) == 16 and entries[-1][2] == 985 and (200, 1, 980) not in entries,
           'full list drops the weakest and a candidate no stronger')
    return 0


def _reads_behind_capture(lanes, start):
    """At the nominal rate no read of a window started at r = start waits for capture."""
    groups = -(-DELAYS // lanes)
    for group in range(groups):
        used = min(lanes, DELAYS - group * lanes)
        newest = group * lanes // 2 + (used - 1) // 2
        for j in (0, 255):
            captured = start + (256 * group + j) // CHIP_CYCLES
            if newest + j >= captured:
                return False
    return True


def _reads_ahead_of_overwrite(lanes, start):
    """At the nominal rate a window started at r = start reads every chip before capture reuses it."""
    groups = -(-DELAYS // lanes)
    for group in range(groups):
        for j in (0, 255):
            captured = start + -(-(256 * group + j) // CHIP_CYCLES)
            if captured - (group * lanes // 2 + j) > BUFFER_CHIPS:
                return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--selftest', action='store_true', help='run the model checks')
    parser.add_argument('--code', type=lambda text: int(text, 0), help='print code chips of a number')
    parser.add_argument('--chips', type=int, default=32)
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    if options.code is not None:
        a, b = code_bits(options.code, options.chips)
        print(' '.join(f'{1 - 2 * int(x):+d}{1 - 2 * int(y):+d}j' for x, y in zip(a, b)))
        return 0
    parser.print_help()
    return 0


if __name__ == '__main__':
    sys.exit(main())
