#!/usr/bin/env python3
# ==============================================================================
# acq_model.py  bit-exact reference model of the acquisition engine
# ==============================================================================

import argparse
import cmath
import pathlib
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from gen_tables import KEYSTONE, ROTATION_COS, ROTATION_SIN  # noqa: E402
from gen_tables import TWIDDLE_COS, TWIDDLE_SIN, rev8        # noqa: E402

POINTS = 256
ROWS = 8
BINS = 8
BLOCK_SAMPLES = 256
INTERVAL_SAMPLES = ROWS * BLOCK_SAMPLES
PAIR_SAMPLES = 2 * INTERVAL_SAMPLES
BEFORE_ENABLE = 0xFFFFFF


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def asr(x, n):
    return x >> n


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def usat16(x):
    return min(max(x, 0), 65535)


def bits(x):
    if x < 0:
        x = ~x
    return x.bit_length() + 1


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


# ------------------------------------------------------------------------------
# Transform
# ------------------------------------------------------------------------------

def butterfly(x0, x1, x2, x3, inverse):
    t0 = (x0[0] + x2[0], x0[1] + x2[1])
    t2 = (x0[0] - x2[0], x0[1] - x2[1])
    t1 = (x1[0] + x3[0], x1[1] + x3[1])
    t3 = (x1[0] - x3[0], x1[1] - x3[1])
    if inverse:
        u = (-t3[1], t3[0])
    else:
        u = (t3[1], -t3[0])
    y0 = (t0[0] + t1[0], t0[1] + t1[1])
    y1 = (t0[0] - t1[0], t0[1] - t1[1])
    y2 = (t2[0] + u[0], t2[1] + u[1])
    y3 = (t2[0] - u[0], t2[1] - u[1])
    outputs = [y0, y1, y2, y3]
    if inverse:
        outputs = [(rnd(y[0], 1), rnd(y[1], 1)) for y in outputs]
    return outputs


def twiddle(z, n, inverse):
    w_re = TWIDDLE_COS[n]
    w_im = TWIDDLE_SIN[n] if inverse else -TWIDDLE_SIN[n]
    return (rnd(z[0] * w_re - z[1] * w_im, 14),
            rnd(z[0] * w_im + z[1] * w_re, 14))


def transform_stages(block, inverse):
    a = [(int(z[0]), int(z[1])) for z in block]
    if len(a) != POINTS:
        raise ValueError(f"a block holds {POINTS} values, not {len(a)}")
    stages = []
    for stage in range(1, 5):
        size = POINTS >> (2 * (stage - 1))
        quarter = size // 4
        stride = 4 ** (stage - 1)
        for g in range(0, POINTS, size):
            for i in range(quarter):
                x = [a[g + i + r * quarter] for r in range(4)]
                y0, y1, y2, y3 = butterfly(*x, inverse)
                if stage < 4:
                    y1 = twiddle(y1, 2 * i * stride, inverse)
                    y2 = twiddle(y2, i * stride, inverse)
                    y3 = twiddle(y3, 3 * i * stride, inverse)
                a[g + i] = y0
                a[g + i + quarter] = y1
                a[g + i + 2 * quarter] = y2
                a[g + i + 3 * quarter] = y3

        # The pipeline words are 16 bits and never saturate, so a larger
        # value means the block violates the input bounds.
        for z in a:
            if not (fits(z[0], 16) and fits(z[1], 16)):
                raise OverflowError(f"stage {stage} value {z} exceeds 16 bits")
        stages.append(list(a))
    return stages


def transform(block, inverse=False):
    return transform_stages(block, inverse)[-1]


def natural_order(outputs):
    return [outputs[rev8(k)] for k in range(POINTS)]


# ------------------------------------------------------------------------------
# Code spectrum and code multiply
# ------------------------------------------------------------------------------

def code_spectrum(replica):
    spectrum = transform([(value, 0) for value in replica], inverse=False)
    return [(spectrum[rev8(k)][0], -spectrum[rev8(k)][1]) for k in range(POINTS)]


def code_multiply(x, cc):
    product = (x[0] * cc[0] - x[1] * cc[1], x[0] * cc[1] + x[1] * cc[0])
    if not (fits(product[0], 26) and fits(product[1], 26)):
        raise OverflowError(f"code product {product} exceeds 26 bits")
    return product


# ------------------------------------------------------------------------------
# Corner-turn buffer
# ------------------------------------------------------------------------------

class CornerTurn:
    def __init__(self):
        self.words = [[(0, 0, 0)] * POINTS for _ in range(ROWS)]
        self.final = [0] * ROWS

    def reference(self):
        return max(self.final)


class RowWriter:
    def __init__(self, e0):
        self.e0 = e0
        self.exponent = e0

    def write(self, v):
        need = max(0, max(bits(v[0]), bits(v[1])) - 10)
        self.exponent = max(self.exponent, self.e0 + need)
        shift = self.exponent - self.e0
        return (asr(v[0], shift), asr(v[1], shift), self.exponent)


def write_row(buffer, row, values, e0):
    writer = RowWriter(e0)
    for j, v in enumerate(values):
        buffer.words[row][rev8(j)] = writer.write(v)
    buffer.final[row] = writer.exponent


def align(word, reference):
    shift = min(reference - word[2], 15)
    return (asr(word[0], shift), asr(word[1], shift))


def capture_row(buffer, row, block, spectrum):
    outputs = transform(block, inverse=False)
    products = [code_multiply(x, spectrum[rev8(j)]) for j, x in enumerate(outputs)]
    write_row(buffer, row, products, 0)


def capture_interval(samples, spectrum):
    buffer = CornerTurn()
    for r in range(ROWS):
        capture_row(buffer, r, samples[r * BLOCK_SAMPLES:(r + 1) * BLOCK_SAMPLES], spectrum)
    return buffer


# ------------------------------------------------------------------------------
# Memory words
# ------------------------------------------------------------------------------

def bank_location(row, k):
    return row % 4, 256 * (row // 4) + k


def pack_bank_word(word):
    return ((word[2] & 0x3F) << 20) | ((word[0] & 0x3FF) << 10) | (word[1] & 0x3FF)


def pack_code_word(cc):
    return ((cc[0] & 0xFFFF) << 16) | (cc[1] & 0xFFFF)


def pack_surface_word(surface, c, b):
    even = b & ~1
    return (surface[c][even + 1] << 16) | surface[c][even]


# ------------------------------------------------------------------------------
# Keystone
# ------------------------------------------------------------------------------

def keystone_scale(k, slope):
    centred = k if k < 128 else k - 256
    return 4096 + asr(slope * centred, 8)


def keystone_taps(k, slope):
    scale = keystone_scale(k, slope)
    taps = []
    position = 0
    for _ in range(ROWS):
        taps.append((position >> 12, (position >> 6) & 63))
        position += scale
    return taps


def keystone_output(samples, n0, mu):
    total = [0, 0]
    for t in range(4):
        row = n0 - 1 + t
        if 0 <= row < ROWS:
            coefficient = KEYSTONE[mu][t]
            total[0] += coefficient * samples[row][0]
            total[1] += coefficient * samples[row][1]
    return (sat(rnd(total[0], 8), 10), sat(rnd(total[1], 8), 10))


def keystone(buffer, slope):
    reference = buffer.reference()
    result = CornerTurn()
    for k in range(POINTS):
        samples = [align(buffer.words[r][k], reference) for r in range(ROWS)]
        for m, (n0, mu) in enumerate(keystone_taps(k, slope)):
            y = keystone_output(samples, n0, mu)
            result.words[m][k] = (y[0], y[1], reference)
    result.final = [reference] * ROWS
    return result


# ------------------------------------------------------------------------------
# Inverse phase
# ------------------------------------------------------------------------------

def inverse_phase(buffer):
    reference = buffer.reference()
    result = CornerTurn()
    for r in range(ROWS):
        inputs = [align(buffer.words[r][k], reference) for k in range(POINTS)]
        write_row(result, r, transform(inputs, inverse=True), reference + 4)
    return result


# ------------------------------------------------------------------------------
# Doppler lanes
# ------------------------------------------------------------------------------

DFT_COEFFICIENTS = [(256, 0), (181, -181), (0, -256), (-181, -181),
                    (-256, 0), (-181, 181), (0, 256), (181, 181)]


def rotate(x, q):
    cr = ROTATION_COS[q]
    sr = ROTATION_SIN[q]
    return (rnd(x[0] * cr + x[1] * sr, 9), rnd(x[1] * cr - x[0] * sr, 9))


def dft8(samples):
    outputs = []
    for b in range(BINS):
        total_re = 0
        total_im = 0
        for m, x in enumerate(samples):
            d = DFT_COEFFICIENTS[(m * b) % 8]
            total_re += x[0] * d[0] - x[1] * d[1]
            total_im += x[0] * d[1] + x[1] * d[0]
        outputs.append((rnd(total_re, 8), rnd(total_im, 8)))
    return outputs


# The specification gives no saturation for a negative shift, but the cell is
# 16 bits wide, so the model saturates both branches.
def scale_power(power, reference, power_shift):
    shift = 2 * reference - power_shift
    if shift >= 0:
        return usat16(power << shift)
    return usat16(power >> -shift)


def new_surface():
    return [[0] * BINS for _ in range(POINTS)]


def lane(buffer, rate, power_shift, first, surface):
    reference = buffer.reference()
    result = new_surface()
    peak = (None, 0, 0)
    for c in range(POINTS):
        samples = [align(buffer.words[m][c], reference) for m in range(ROWS)]
        rotated = [rotate(x, (rate * m * m) % 64) for m, x in enumerate(samples)]
        for b, z in enumerate(dft8(rotated)):
            value = scale_power(z[0] * z[0] + z[1] * z[1], reference, power_shift)
            if not first:
                value = usat16(surface[c][b] + value)
            result[c][b] = value
            if peak[0] is None or value > peak[0]:
                peak = (value, c, b)
    return result, peak


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def pack_record(peak, lane_index, b, c, dwell_number, power):
    return ((peak << 31) | (lane_index << 30) | (b << 27) | (c << 19)
            | ((dwell_number % 8) << 16) | power)


def unpack_record(record):
    return {
        "peak": record >> 31,
        "lane": (record >> 30) & 1,
        "bin": (record >> 27) & 7,
        "phase": (record >> 19) & 255,
        "dwell": (record >> 16) & 7,
        "power": record & 0xFFFF,
    }


def report(surfaces, peaks, threshold, caps, dwell_number):
    records = []
    capped = 0
    for index, (value, c, b) in enumerate(peaks):
        records.append(pack_record(1, index, b, c, dwell_number, value))

    for index, surface in enumerate(surfaces):
        sent = 0
        peak_cell = (peaks[index][1], peaks[index][2])
        for c in range(POINTS):
            for b in range(BINS):
                if (c, b) == peak_cell or surface[c][b] < threshold:
                    continue
                if sent < caps[index]:
                    records.append(pack_record(0, index, b, c, dwell_number, surface[c][b]))
                    sent += 1
                else:
                    capped += 1
    return records, capped


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

CTRL = 0x00
STATUS = 0x01
FLAGS = 0x02
DWELL_LEN = 0x03
THRESHOLD = 0x04
CAP = 0x05
KS_SLOPE = 0x06
RATE = 0x07
POWER_SHIFT = 0x08
LOST = 0x09
CAPPED = 0x0A
REP_DROPPED = 0x0B
DWELLS = 0x0C
SEARCH_CYCLES = 0x0D
ID = 0x0E

CONFIG_RESET = {
    DWELL_LEN:   0x0000_0001,
    THRESHOLD:   0x0000_FFFF,
    CAP:         0x0000_1010,
    KS_SLOPE:    0x0000_0000,
    RATE:        0x0000_0000,
    POWER_SHIFT: 0x0000_0020,
}


def config_masks(lanes):
    return {
        DWELL_LEN:   0x0000_000F,
        THRESHOLD:   0x0000_FFFF,
        CAP:         0x0000_FFFF if lanes == 2 else 0x0000_00FF,
        KS_SLOPE:    0x0000_0FFF,
        RATE:        0x0000_3F3F if lanes == 2 else 0x0000_003F,
        POWER_SHIFT: 0x0000_007F,
    }


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.masks = config_masks(lanes)
        reset = {name: value & self.masks[name] for name, value in CONFIG_RESET.items()}
        self.shadow = dict(reset)
        self.active = dict(reset)
        self.report_threshold = CONFIG_RESET[THRESHOLD]
        self.report_caps = [0x10] * lanes
        self.enable = False
        self.enable_cleared = False
        self.spectrum = None
        self.code_loaded = False
        self.buffer = CornerTurn()
        self.surfaces = [new_surface() for _ in range(lanes)]
        self.dwell_index = 0
        self.dwell_number = 0
        self.counters = {LOST: 0, CAPPED: 0, REP_DROPPED: 0, DWELLS: 0}
        self.records = []
        self.history = []
        self.reports = []

    # Register access

    def write(self, address, value):
        if address == CTRL:
            enable = bool(value & 1)
            if self.enable and not enable:
                self.enable_cleared = True
            self.enable = enable
        elif address in self.masks:
            self.shadow[address] = value & self.masks[address]

    def read(self, address):
        if address == CTRL:
            return int(self.enable)
        if address == STATUS:
            return (int(self.code_loaded) << 5) | (self.dwell_index << 8)
        if address in self.masks:
            return self.shadow[address]
        if address in self.counters:
            return self.counters[address]
        if address == ID:
            return 0x534F_0000 | self.lanes
        return 0

    def count(self, address, amount=1):
        if address == DWELLS:
            self.counters[address] = (self.counters[address] + amount) & 0xFFFF
        else:
            self.counters[address] = min(self.counters[address] + amount, 0xFFFF)

    def load_replica(self, replica):
        self.spectrum = code_spectrum(replica)
        self.code_loaded = True

    # Active set

    def dwell_length(self):
        return max(1, self.active[DWELL_LEN])

    def slope(self):
        return signed(self.active[KS_SLOPE], 12)

    def rate(self, index):
        return (self.active[RATE] >> (8 * index)) & 0x3F

    def cap(self, index):
        return (self.active[CAP] >> (8 * index)) & 0xFF

    # Interval sequence

    def search(self, pair):
        capture_final = list(self.buffer.final)
        resampled = keystone(self.buffer, self.slope())
        keystone_reference = resampled.reference()
        self.buffer = inverse_phase(resampled)
        inverse_final = list(self.buffer.final)

        first = self.dwell_index == 0
        last = self.dwell_index == self.dwell_length() - 1
        peaks = []
        for index in range(self.lanes):
            surface, peak = lane(self.buffer, self.rate(index), self.active[POWER_SHIFT],
                                 first, self.surfaces[index])
            self.surfaces[index] = surface
            peaks.append(peak)

        self.history.append({
            "pair": pair,
            "dwell": self.dwell_number,
            "index": self.dwell_index,
            "capture_final": capture_final,
            "keystone_reference": keystone_reference,
            "inverse_final": inverse_final,
            "doppler_reference": self.buffer.reference(),
            "peaks": peaks,
        })

        self.dwell_index += 1
        if not last:
            return
        self.report_threshold = self.active[THRESHOLD]
        self.report_caps = [self.cap(index) for index in range(self.lanes)]
        records, capped = report(self.surfaces, peaks, self.report_threshold,
                                 self.report_caps, self.dwell_number)
        self.records.extend(records)
        self.reports.append({
            "dwell": self.dwell_number,
            "surfaces": [[list(row) for row in surface] for surface in self.surfaces],
            "peaks": peaks,
            "threshold": self.report_threshold,
            "caps": list(self.report_caps),
            "records": records,
            "capped": capped,
        })
        self.count(CAPPED, capped)
        self.count(DWELLS)
        self.dwell_number += 1
        self.dwell_index = 0

    def run(self, samples, writes=(), lost=()):
        if not self.code_loaded:
            raise RuntimeError("the replica must be loaded before a run")
        if len(samples) % PAIR_SAMPLES:
            raise ValueError(f"{len(samples)} samples do not make whole pairs of intervals")
        pairs = len(samples) // PAIR_SAMPLES
        for index, address, value in writes:
            if index == BEFORE_ENABLE:
                self.write(address, value)
        pending = sorted((write for write in writes if write[0] != BEFORE_ENABLE),
                         key=lambda write: write[0])
        lost = set(lost)
        for pair in range(pairs):
            start = pair * PAIR_SAMPLES

            # Writes of earlier pairs land after the copy of their own pair
            while pending and pending[0][0] < start:
                self.write(pending[0][1], pending[0][2])
                pending.pop(0)
            if self.enable_cleared:
                self.dwell_index = 0
                self.enable_cleared = False
            if not self.enable:
                continue

            if self.dwell_index == 0:
                self.active = dict(self.shadow)
            self.buffer = capture_interval(samples[start:start + INTERVAL_SAMPLES], self.spectrum)
            if pair in lost:
                self.count(LOST)
                continue
            self.search(pair)

        for _, address, value in pending:
            self.write(address, value)
        return self.records


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

class SelfTest:
    def __init__(self):
        self.failures = []
        self.checks = 0

    def expect(self, name, condition, detail=""):
        self.checks += 1
        if not condition:
            self.failures.append(f"{name}: {detail}")


def check_arithmetic(test):
    test.expect("bits", [bits(0), bits(-1), bits(511), bits(-512), bits(512)] == [1, 1, 10, 10, 11])
    test.expect("rnd", [rnd(3, 1), rnd(-3, 1), rnd(-2, 1), rnd(127, 8), rnd(128, 8)] == [2, -1, -1, 0, 1])
    test.expect("asr", [asr(-1, 4), asr(-17, 4), asr(17, 4)] == [-1, -2, 1])
    test.expect("sat", [sat(600, 10), sat(-600, 10), sat(-512, 10)] == [511, -512, -512])
    test.expect("rev8", [rev8(1), rev8(2), rev8(0x0F), rev8(0xA5)] == [128, 64, 0xF0, 0xA5])


def check_transform(test):
    impulse = [(7, 0)] + [(0, 0)] * 255
    outputs = transform(impulse)
    test.expect("impulse", all(z == (7, 0) for z in outputs), f"{outputs[:4]}")

    constant = [(5, -3)] * 256
    outputs = natural_order(transform(constant))
    expected = [(1280, -768)] + [(0, 0)] * 255
    test.expect("constant", outputs == expected, f"{outputs[:2]}")

    # Bin 64 has the samples A j^n, which stay exact through every stage
    phases = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    tone = [(7 * phases[n % 4][0], 7 * phases[n % 4][1]) for n in range(256)]
    outputs = natural_order(transform(tone))
    expected = [(0, 0)] * 256
    expected[64] = (1792, 0)
    test.expect("tone forward", outputs == expected,
                f"bins {[k for k in range(256) if outputs[k] != (0, 0)]}")

    outputs = natural_order(transform(tone, inverse=True))
    expected = [(0, 0)] * 256
    expected[192] = (112, 0)
    test.expect("tone inverse", outputs == expected,
                f"bins {[k for k in range(256) if outputs[k] != (0, 0)]}")

    impulse = [(0, 0)] * 256
    impulse[0] = (-6, 2)
    restored = natural_order(transform(natural_order(transform(impulse)), inverse=True))
    expected = [(0, 0)] * 256
    expected[0] = (-96, 32)
    test.expect("impulse round trip", restored == expected, f"{restored[0]}")

    # The forward stages carry no fraction bits, so a random block returns
    # from the round trip with errors of several units.
    generator = random.Random(11)
    block = [(generator.randint(-1, 1), generator.randint(-1, 1)) for _ in range(256)]
    spectrum = natural_order(transform(block))
    restored = natural_order(transform(spectrum, inverse=True))
    error = max(max(abs(restored[n][0] - 16 * block[n][0]), abs(restored[n][1] - 16 * block[n][1]))
                for n in range(256))
    test.expect("forward then inverse", error <= 12, f"largest error {error}")

    block = [(generator.randint(-8, 7), generator.randint(-8, 7)) for _ in range(256)]
    spectrum = natural_order(transform(block))
    error = 0.0
    for k in (0, 1, 37, 100, 128, 201, 255):
        exact = sum(complex(*block[n]) * complex_exp(-n * k) for n in range(256))
        error = max(error, abs(exact - complex(*spectrum[k])))
    test.expect("direct DFT", error < 16.0, f"largest error {error:.2f}")


def complex_exp(turns_256):
    return cmath.exp(2j * cmath.pi * turns_256 / 256)


def check_row_writer(test):
    writer = RowWriter(0)
    words = [writer.write(v) for v in [(100, -5), (511, -512), (512, 0), (-3, 2), (70000, -1)]]
    expected = [(100, -5, 0), (511, -512, 0), (256, 0, 1), (-2, 1, 1), (273, -1, 8)]
    test.expect("row writer", words == expected, f"{words}")
    test.expect("row final", writer.exponent == 8)

    writer = RowWriter(7)
    test.expect("inverse row", writer.write((-1000, 3)) == (-500, 1, 8))
    test.expect("align", [align((-500, 1, 8), 12), align((5, -5, 0), 20)] == [(-32, 0), (0, -1)])
    test.expect("bank word", pack_bank_word((-1, 2, 9)) == 0x009FFC02 and bank_location(6, 17) == (2, 273))


def uniform_buffer(generator, exponent):
    buffer = CornerTurn()
    for r in range(ROWS):
        buffer.words[r] = [(generator.randint(-512, 511), generator.randint(-512, 511), exponent)
                           for _ in range(POINTS)]
        buffer.final[r] = exponent
    return buffer


def check_keystone(test):
    generator = random.Random(5)
    buffer = uniform_buffer(generator, 6)
    result = keystone(buffer, 0)
    test.expect("keystone identity", result.words == buffer.words and result.final == [6] * 8)

    buffer.words[2] = [(re, im, 3) for re, im, _ in buffer.words[2]]
    buffer.final[2] = 3
    result = keystone(buffer, 0)
    aligned = [(re >> 3, im >> 3, 6) for re, im, _ in buffer.words[2]]
    test.expect("keystone aligns", result.words[2] == aligned)

    taps = keystone_taps(127, -2048)
    test.expect("keystone taps", taps[1] == (0, 48) and taps[7] == (5, 16), f"{taps}")
    taps = keystone_taps(128, -2048)
    test.expect("keystone negative bin", keystone_scale(128, -2048) == 5120 and taps[7] == (8, 48))
    test.expect("keystone coefficients", KEYSTONE[0] == [0, 256, 0, 0] and KEYSTONE[32] == [-16, 144, 144, -16])
    edge = [(100, 0)] * 8
    test.expect("keystone edge", keystone_output(edge, 0, 32) == (106, 0) and keystone_output(edge, 8, 0) == (0, 0))


def check_lane(test):
    test.expect("dft constant", dft8([(100, -7)] * 8) == [(800, -56)] + [(0, 0)] * 7)
    test.expect("rotation", rotate((100, 0), 16) == (0, -100) and rotate((3, 4), 0) == (3, 4))
    test.expect("power scale", [scale_power(3, 4, 5), scale_power(300, 2, 9), scale_power(1 << 20, 10, 0)]
                == [24, 9, 65535])

    # Rows that carry the matching chirp fold into one bin
    buffer = CornerTurn()
    for m in range(ROWS):
        q = (5 * m * m + 8 * 3 * m) % 64
        buffer.words[m] = [(0, 0, 0)] * POINTS
        buffer.words[m][9] = (ROTATION_COS[q] // 2, ROTATION_SIN[q] // 2, 0)
    surface, peak = lane(buffer, 5, 0, True, None)
    test.expect("lane chirp peak", (peak[1], peak[2]) == (9, 3), f"{peak}")

    empty = CornerTurn()
    surface, peak = lane(empty, 0, 32, True, None)
    test.expect("lane zero peak", peak == (0, 0, 0))
    surface[4][2] = 9
    again, peak = lane(empty, 0, 32, False, surface)
    test.expect("lane accumulate", again[4][2] == 9 and peak == (9, 4, 2))


def check_report(test):
    record = pack_record(1, 1, 5, 0xA7, 10, 0x1234)
    test.expect("record packing", record == 0xED3A1234, f"{record:08X}")
    test.expect("record fields", unpack_record(record)["phase"] == 0xA7)

    surfaces = [new_surface(), new_surface()]
    surfaces[0][0][1] = 50
    surfaces[0][3][0] = 90
    surfaces[0][3][7] = 50
    surfaces[0][200][2] = 60
    surfaces[1][10][4] = 70
    peaks = [(90, 3, 0), (70, 10, 4)]
    records, capped = report(surfaces, peaks, 50, [2, 0], 3)
    expected = [pack_record(1, 0, 0, 3, 3, 90), pack_record(1, 1, 4, 10, 3, 70),
                pack_record(0, 0, 1, 0, 3, 50), pack_record(0, 0, 7, 3, 3, 50)]
    test.expect("report order", records == expected, f"{[f'{r:08X}' for r in records]}")
    test.expect("report capped", capped == 1, f"{capped}")


def check_engine(test):
    generator = random.Random(3)
    replica = [generator.choice((1, -1)) for _ in range(256)]
    samples = [(generator.randint(-8, 7), generator.randint(-8, 7)) for _ in range(2 * PAIR_SAMPLES)]

    engine = Engine()
    engine.load_replica(replica)
    engine.write(DWELL_LEN, 0)
    engine.write(CTRL, 1)
    engine.run(samples)
    test.expect("dwell length 0", engine.counters[DWELLS] == 2 and engine.dwell_number == 2)

    engine = Engine()
    engine.load_replica(replica)
    engine.write(DWELL_LEN, 2)
    engine.write(CTRL, 1)
    engine.run(samples, lost=[0])
    test.expect("lost interval", engine.counters[LOST] == 1 and engine.counters[DWELLS] == 0
                and engine.dwell_index == 1)

    engine = Engine()
    engine.load_replica(replica)
    engine.write(CTRL, 1)
    engine.run(samples, writes=[(1000, THRESHOLD, 0), (PAIR_SAMPLES + 1000, CTRL, 0)])
    test.expect("shadow threshold", engine.history[0]["dwell"] == 0 and len(engine.history) == 2)
    first_dwell = [r for r in engine.records if unpack_record(r)["dwell"] == 0]
    test.expect("report copy", len(first_dwell) == 2, f"{len(first_dwell)} records")
    test.expect("threshold next dwell", engine.counters[CAPPED] == 2 * (2047 - 16))


def self_test():
    test = SelfTest()
    for check in (check_arithmetic, check_transform, check_row_writer, check_keystone,
                  check_lane, check_report, check_engine):
        try:
            check(test)
        except Exception as error:
            test.failures.append(f"{check.__name__}: {type(error).__name__}: {error}")
    for failure in test.failures:
        print(f"FAIL {failure}")
    status = "FAIL" if test.failures else "PASS"
    print(f"self-test {status}: {test.checks} checks, {len(test.failures)} failed")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
