#!/usr/bin/env python3
# =============================================================================
# zlbp_model.py : bit-exact port model of the zlbp macro
# =============================================================================

import argparse
import math
import os
import sys
from collections import deque

# one thread is enough for 1,024-point arrays
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES = 2
FRAME = 1024
GAP_TOLERANCE = 32
ID_VALUE = (LANES << 32) | 0x5A4C4250

HEADER_OFFSET = 3184          # H = S + 3184
CROSS_LANE_DELAY = 2          # list reaches the other lane in H + 2
DECISION_OFFSET = 4256        # D = H + 1072
LAST_SLOT_OFFSET = 4268       # last record slot, after S + d
SLOTS = 8
PASS_END_OFFSET = 4800        # floor pass ends, lane may report idle
STROBE_BLOCK = 1024
CLEAR_CYCLES = 256
WINDOW_EARLY = 1024           # list may arrive from H - 1024
WINDOW_LATE = FRAME + GAP_TOLERANCE  # up to H + 1056
ACCESS_EDGES = 5
COUNTER_MAX = 65535
IGNORED_COUNT_DELAY = 2       # refused strobe counted in S + 2

HALF_CLK = 347

PORT_RECORD = (0, 1)
PORT_WEST = 2
PORT_EAST = 3

OP_WRITE, OP_READ, OP_FETCH, OP_NOP = 0, 1, 2, 3

REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_RATIO = 0x010
REG_DECAY = 0x011
REG_STROBES_IGNORED = 0x012
REG_SOURCES_MISSING = 0x013
REG_FLOOR_MIN = 0x014

SPACE_REGISTERS = 0
SPACE_CALIBRATION = (1, 2)
SPACE_FLOOR = (3, 4)
SPACE_WINDOW = 5


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Fixed-point functions
# -----------------------------------------------------------------------------

def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def sat16_array(values):
    return np.clip(values, -32768, 32767)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitrev10(value):
    result = 0
    for _ in range(10):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bitrev10(t) for t in range(FRAME)], dtype=np.int64)


# -----------------------------------------------------------------------------
# Sine table and twiddles
# -----------------------------------------------------------------------------

def quarter_sine():
    return [min(32767, math.floor(32768 * math.sin(2 * math.pi * j / 1024) + 0.5))
            for j in range(257)]


QUARTER = quarter_sine()


def sine_cosine(index):
    h = (index >> 8) & 3
    j = index & 255
    if h == 0:
        return QUARTER[j], QUARTER[256 - j]
    if h == 1:
        return QUARTER[256 - j], -QUARTER[j]
    if h == 2:
        return -QUARTER[j], -QUARTER[256 - j]
    return -QUARTER[256 - j], QUARTER[j]


SINE_TABLE = np.array([sine_cosine(i)[0] for i in range(1024)], dtype=np.int64)
COSINE_TABLE = np.array([sine_cosine(i)[1] for i in range(1024)], dtype=np.int64)


def twiddle(k):
    theta = -2 * math.pi * k / 1024
    c = math.floor(32768 * math.cos(theta) + 0.5)
    s = math.floor(32768 * math.sin(theta) + 0.5)
    return max(-32768, min(32767, c)), max(-32768, min(32767, s))


TWIDDLE_COS = np.array([twiddle(k)[0] for k in range(1024)], dtype=np.int64)
TWIDDLE_SIN = np.array([twiddle(k)[1] for k in range(1024)], dtype=np.int64)


# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------

def calibration_fields(word):
    return {
        "frequency": signed(word >> 40, 24),
        "trim": signed(word >> 24, 16),
        "delay": (word >> 16) & 0x1F,
        "gain": word & 0xFFFF,
    }


def interpolate(first, second, fraction):
    return first + (((second - first) * fraction + 2) >> 2)


def calibration_for_steer(table, steer):
    address = (steer >> 2) & 0xFF
    fraction = steer & 3
    upper = min(address + 1, 255)
    if table[address] is None or table[upper] is None:
        raise ModelError("calibration words %d/%d used before written" % (address, upper))
    low = calibration_fields(table[address])
    high = calibration_fields(table[upper])
    return {name: interpolate(low[name], high[name], fraction) for name in low}


# -----------------------------------------------------------------------------
# NCO, rotator, gain and window
# -----------------------------------------------------------------------------

def window_coefficients(table):
    if any(word is None for word in table):
        raise ModelError("window table used before all words were written")
    half = []
    for word in table:
        half.append(word & 0xFFFF)
        half.append((word >> 16) & 0xFFFF)
    return np.array(half + half[::-1], dtype=np.int64)


def front_end(samples_i, samples_q, calibration, window):
    n = np.arange(FRAME, dtype=np.int64)
    frequency = calibration["frequency"] & 0xFFFFFF
    trim = calibration["trim"] & 0xFFFFFF
    phase = (n * frequency + trim * (n * (n - 1) // 2)) & 0xFFFFFF
    index = phase >> 14
    s = SINE_TABLE[index]
    c = COSINE_TABLE[index]

    xi = np.asarray(samples_i, dtype=np.int64) * 16
    xq = np.asarray(samples_q, dtype=np.int64) * 16
    yi = sat16_array((xi * c + xq * s + (1 << 14)) >> 15)
    yq = sat16_array((xq * c - xi * s + (1 << 14)) >> 15)

    gain = calibration["gain"]
    zi = sat16_array((yi * gain + (1 << 13)) >> 14)
    zq = sat16_array((yq * gain + (1 << 13)) >> 14)

    wi = sat16_array((zi * window + (1 << 14)) >> 15)
    wq = sat16_array((zq * window + (1 << 14)) >> 15)
    return wi, wq


# -----------------------------------------------------------------------------
# FFT
# -----------------------------------------------------------------------------

def halve(values):
    return sat16_array((values + 1) >> 1)


def fft_dif(samples_i, samples_q):
    real = np.asarray(samples_i, dtype=np.int64).copy()
    imag = np.asarray(samples_q, dtype=np.int64).copy()
    order = (0, 2, 1, 3)

    for pair in range(5):
        size = FRAME >> (2 * pair)
        half = size // 2
        quarter = size // 4
        real = real.reshape(-1, size)
        imag = imag.reshape(-1, size)

        # first butterfly
        yr = np.concatenate([halve(real[:, :half] + real[:, half:]),
                             halve(real[:, :half] - real[:, half:])], axis=1)
        yi = np.concatenate([halve(imag[:, :half] + imag[:, half:]),
                             halve(imag[:, :half] - imag[:, half:])], axis=1)

        # trivial factor -j
        swap_r = yr[:, 3 * quarter:].copy()
        swap_i = yi[:, 3 * quarter:].copy()
        yr[:, 3 * quarter:] = swap_i
        yi[:, 3 * quarter:] = sat16_array(-swap_r)

        # second butterfly
        zr = np.empty_like(yr)
        zi = np.empty_like(yi)
        for base in (0, half):
            top = slice(base, base + quarter)
            bottom = slice(base + quarter, base + half)
            zr[:, top] = halve(yr[:, top] + yr[:, bottom])
            zi[:, top] = halve(yi[:, top] + yi[:, bottom])
            zr[:, bottom] = halve(yr[:, top] - yr[:, bottom])
            zi[:, bottom] = halve(yi[:, top] - yi[:, bottom])

        # twiddles
        if pair < 4:
            r = np.arange(quarter, dtype=np.int64)
            for q in range(4):
                k = (4 ** pair) * r * order[q]
                c = TWIDDLE_COS[k]
                s = TWIDDLE_SIN[k]
                part = slice(q * quarter, (q + 1) * quarter)
                a = zr[:, part].copy()
                b = zi[:, part].copy()
                zr[:, part] = sat16_array((a * c - b * s + (1 << 14)) >> 15)
                zi[:, part] = sat16_array((a * s + b * c + (1 << 14)) >> 15)

        real, imag = zr, zi

    return real.reshape(FRAME), imag.reshape(FRAME)


# -----------------------------------------------------------------------------
# Magnitude, spectrum and peaks
# -----------------------------------------------------------------------------

def natural_spectrum(real, imag):
    magnitude = real * real + imag * imag
    spectrum = np.zeros(FRAME, dtype=np.int64)
    spectrum[BITREV] = magnitude
    return spectrum


def peak_list(spectrum):
    left = np.concatenate([[0], spectrum[:-1]])
    right = np.concatenate([spectrum[1:], [0]])
    bins = np.nonzero((spectrum > left) & (spectrum >= right))[0]
    ranked = sorted(bins.tolist(), key=lambda b: (-int(spectrum[b]), b))[:8]
    return [(b, int(spectrum[b]), int(left[b]), int(right[b])) for b in ranked]


def process_frame(samples_i, samples_q, calibration, window):
    wi, wq = front_end(samples_i, samples_q, calibration, window)
    real, imag = fft_dif(wi, wq)
    spectrum = natural_spectrum(real, imag)
    return spectrum, peak_list(spectrum)


# -----------------------------------------------------------------------------
# Floor format
# -----------------------------------------------------------------------------

def floor_value(code):
    exponent = (code >> 11) & 0x1F
    mantissa = code & 0x7FF
    if exponent == 0:
        return mantissa
    return (2048 + mantissa) << (exponent - 1)


def floor_encode(value):
    if value < 2048:
        return value
    position = value.bit_length() - 1
    return ((position - 10) << 11) | ((value >> (position - 11)) - 2048)


def floor_decay(code, shift):
    exponent = (code >> 11) & 0x1F
    mantissa = code & 0x7FF
    significand = mantissa if exponent == 0 else 2048 + mantissa
    if significand == 0:
        return 0
    reduced = significand - max(1, significand >> shift)
    if exponent == 0:
        return reduced
    if reduced >= 2048:
        return (exponent << 11) | (reduced - 2048)
    if exponent == 1:
        return reduced
    if reduced == 0:
        return 0
    return ((exponent - 1) << 11) | (2 * reduced - 2048)


# -----------------------------------------------------------------------------
# Records and list words
# -----------------------------------------------------------------------------

def sub_bin_offset(left, middle, right):
    curvature = 2 * middle - left - right
    slope = right - left
    return min(31, (64 * slope + curvature) // (2 * curvature))


def record_word(steer, lane, entry, sequence):
    bin_number, magnitude, left, right = entry
    offset = sub_bin_offset(left, magnitude, right)
    return ((steer << 54) | (lane << 53) | (bin_number << 43) | ((offset & 0x3F) << 37)
            | (magnitude << 5) | (sequence & 0x1F))


def header_word(steer, count):
    return (1 << 47) | (1 << 46) | (count << 42) | (steer & 0x3FF)


def peak_word(bin_number, magnitude):
    return (1 << 47) | ((bin_number & 0x3FF) << 32) | (magnitude & 0xFFFFFFFF)


def list_words(steer, peaks):
    return [header_word(steer, len(peaks))] + [peak_word(p[0], p[1]) for p in peaks]


# -----------------------------------------------------------------------------
# Stimulus of one run
# -----------------------------------------------------------------------------

class Stimulus:
    def __init__(self, core_cycles, ring_cycles, half_cfg, cfg_offset):
        self.core_cycles = core_cycles
        self.ring_cycles = ring_cycles
        self.half_cfg = half_cfg
        self.cfg_offset = cfg_offset
        self.rst_n = np.ones(core_cycles, dtype=np.int64)
        self.start = np.zeros((LANES, core_cycles), dtype=np.int64)
        self.steer = np.zeros((LANES, core_cycles), dtype=np.int64)
        self.adc_i = np.zeros((LANES, core_cycles), dtype=np.int64)
        self.adc_q = np.zeros((LANES, core_cycles), dtype=np.int64)
        self.nbrw_in = {}
        self.nbre_in = {}
        self.cfg_rst_n = np.ones(ring_cycles, dtype=np.int64)
        self.ring_in = np.zeros(ring_cycles, dtype=np.int64)

    def clk_edge_time(self, k):
        return HALF_CLK + 2 * HALF_CLK * k

    def cfg_edge_time(self, r):
        return self.half_cfg + 2 * self.half_cfg * r + self.cfg_offset

    def core_cycle_at(self, time):
        return (time - HALF_CLK) // (2 * HALF_CLK)

    def nearest_edges(self):
        period_core = 2 * HALF_CLK
        best = None
        for r in range(self.ring_cycles):
            t = self.cfg_edge_time(r)
            phase = (t - HALF_CLK) % period_core
            distance = min(phase, period_core - phase)
            if best is None or distance < best:
                best = distance
        return best


# -----------------------------------------------------------------------------
# Lane state in the core domain
# -----------------------------------------------------------------------------

class Beam:
    def __init__(self, lane, strobe, steer, sequence, ratio, decay, floor_min, delay):
        self.lane = lane
        self.strobe = strobe
        self.steer = steer
        self.sequence = sequence
        self.ratio = ratio
        self.decay = decay
        self.floor_min = floor_min
        self.delay = delay
        self.header = strobe + HEADER_OFFSET
        self.decision = strobe + DECISION_OFFSET
        self.peaks = []
        self.spectrum = None
        self.calibration = None
        self.previous = None
        self.next = None
        self.outcome = None
        self.cancelled = False


class Lane:
    def __init__(self, index):
        self.index = index
        self.calibration = [None] * 256
        self.floor = [None] * 1024
        self.reset()

    def reset(self):
        self.run = False
        self.run_changed = None
        self.clear_first = None
        self.clear_last = None
        self.ratio = 0
        self.decay = 0
        self.floor_min = 0
        self.ignored = 0
        self.missing = 0
        self.cleared = {}
        self.last_strobe = None
        self.sequence = 0
        self.last_beam = None
        self.held = {"lane": deque(maxlen=3), "edge": deque(maxlen=3)}

    def clearing(self, cycle):
        return self.clear_first is not None and self.clear_first <= cycle <= self.clear_last

    def idle(self, cycle):
        if self.run or self.clearing(cycle):
            return False
        return self.last_strobe is None or cycle >= self.last_strobe + PASS_END_OFFSET


class ListParser:
    def __init__(self, name):
        self.name = name
        self.pending = None

    def word(self, cycle, word, errors):
        if not word:
            if self.pending is not None:
                errors.append("%s: list at %d cut short" % (self.name, self.pending[0]))
                self.pending = None
            return None
        if not (word >> 47) & 1:
            errors.append("%s: word without valid bit in cycle %d" % (self.name, cycle))
            return None
        if (word >> 46) & 1:
            if self.pending is not None:
                errors.append("%s: header in cycle %d inside a list" % (self.name, cycle))
            count = (word >> 42) & 0xF
            if count > 8:
                errors.append("%s: count %d in cycle %d" % (self.name, count, cycle))
            self.pending = (cycle, word & 0x3FF, count, [])
        elif self.pending is None:
            errors.append("%s: peak word without header in cycle %d" % (self.name, cycle))
            return None
        else:
            self.pending[3].append(((word >> 32) & 0x3FF, word & 0xFFFFFFFF))
        arrival, steer, count, peaks = self.pending
        if len(peaks) == count:
            self.pending = None
            return (arrival, steer, peaks)
        return None


# -----------------------------------------------------------------------------
# Core domain
# -----------------------------------------------------------------------------

class Core:
    def __init__(self, stimulus, log):
        self.stimulus = stimulus
        self.log = log
        self.rst_n = stimulus.rst_n.tolist()
        self.start = [row.tolist() for row in stimulus.start]
        self.steer = [row.tolist() for row in stimulus.steer]
        self.reset_first = 0
        self.reset_second = 0
        self.request_first = 0
        self.request_second = 0
        self.state = "IDLE"
        self.ack = 0
        self.response_error = 0
        self.response_data = 0
        self.access = None
        self.window = [None] * 256
        self.lanes = [Lane(index) for index in range(LANES)]
        self.parsers = [ListParser("nbrw_in"), ListParser("nbre_in")]
        self.refused = False
        self.schedule = {}
        self.events = []
        self.beams = []
        self.passes = []

    # scheduling
    def at(self, cycle, item):
        self.schedule.setdefault(cycle, []).append(item)

    def reset_registers(self, k):
        for beam in self.beams:
            if not beam.cancelled and beam.outcome is None:
                beam.cancelled = True
                self.log.note(k, "beam lane %d strobe %d cancelled by reset" % (beam.lane, beam.strobe))
        for lane_index, decision, end in self.passes:
            if decision < k <= end + 1:
                self.lanes[lane_index].floor = [None] * 1024
                self.log.note(k, "floor pass of lane %d interrupted, table unknown" % lane_index)
        for lane in self.lanes:
            lane.reset()
        for cycle in [c for c in self.schedule if c >= k]:
            del self.schedule[cycle]
        self.passes = []
        self.beams = []
        self.parsers = [ListParser("nbrw_in"), ListParser("nbre_in")]
        self.refused = False

    # ring handshake, core side
    def respond(self, k, error, data):
        self.state = "ACK"
        self.ack = 1
        self.response_error = error
        self.response_data = data
        self.log.core_ack(k, error, data)

    def handshake(self, k, request, in_reset, ring):
        if self.state == "IDLE":
            if not request:
                return
            if ring.request == 0:
                self.log.warn("core acts on request at edge %d after the ring dropped it" % k)
            operation = ring.request_operation
            address = ring.request_address
            data = ring.request_data
            self.log.core_act(k, operation, address, data, in_reset)
            if in_reset:
                self.respond(k, 1, 0)
                return
            self.access_request(k, operation, address, data)
        elif self.state == "ACCESS":
            start, operation, space, word, data, read_value = self.access
            if in_reset:
                if operation == OP_WRITE:
                    self.table_forget(space, word)
                self.access = None
                self.log.core_abandon(k)
                if request:
                    self.respond(k, 1, 0)
                else:
                    self.state = "IDLE"
                    self.ack = 0
            elif k == start + ACCESS_EDGES:
                self.access = None
                self.respond(k, 0, read_value)
        elif self.state == "ACK":
            if not request:
                self.state = "IDLE"
                self.ack = 0
                self.log.core_release(k)

    def refuse(self, k, reason):
        self.refused = True
        self.log.note(k, "refused: " + reason)
        self.respond(k, 1, 0)

    def access_request(self, k, operation, address, data):
        cycle = k - 1
        space = address >> 12
        offset = address & 0xFFF
        if operation not in (OP_WRITE, OP_READ):
            self.refuse(k, "operation %d" % operation)
            return
        if space == SPACE_REGISTERS:
            self.register_access(k, operation, offset, data)
            return

        if space in SPACE_CALIBRATION:
            lanes = [space - 1]
        elif space in SPACE_FLOOR:
            lanes = [space - 3]
        elif space == SPACE_WINDOW:
            lanes = list(range(LANES))
        else:
            self.refuse(k, "space %d" % space)
            return
        if offset > 255:
            self.refuse(k, "word %d" % offset)
            return
        for index in lanes:
            self.check_idle_margin(index, cycle, "table access")
        if not all(self.lanes[index].idle(cycle) for index in lanes):
            self.refuse(k, "table %d while lanes %s busy" % (space, lanes))
            return

        read_value = 0
        if operation == OP_READ:
            read_value = self.table_read(space, offset)
        else:
            self.table_write(space, offset, data)
        self.state = "ACCESS"
        self.access = (k, operation, space, offset, data, read_value)

    def table_read(self, space, word):
        if space in SPACE_CALIBRATION:
            value = self.lanes[space - 1].calibration[word]
        elif space in SPACE_FLOOR:
            codes = self.lanes[space - 3].floor[4 * word:4 * word + 4]
            value = None if None in codes else sum(code << (16 * i) for i, code in enumerate(codes))
        else:
            value = self.window[word]
        if value is None:
            raise ModelError("table space %d word %d read while its content is unknown" % (space, word))
        return value

    def table_write(self, space, word, data):
        if space in SPACE_CALIBRATION:
            self.lanes[space - 1].calibration[word] = data
        elif space in SPACE_FLOOR:
            for i in range(4):
                self.lanes[space - 3].floor[4 * word + i] = (data >> (16 * i)) & 0xFFFF
        else:
            self.window[word] = data & 0xFFFFFFFF

    def table_forget(self, space, word):
        # an abandoned write may or may not have reached the SRAM
        if space in SPACE_CALIBRATION:
            self.lanes[space - 1].calibration[word] = None
        elif space in SPACE_FLOOR:
            for i in range(4):
                self.lanes[space - 3].floor[4 * word + i] = None
        else:
            self.window[word] = None
        self.log.note(None, "table space %d word %d unknown after abandoned write" % (space, word))

    def check_idle_margin(self, index, cycle, what):
        lane = self.lanes[index]
        if lane.last_strobe is None or lane.run:
            if lane.run_changed is not None and abs(cycle - lane.run_changed) <= 8:
                self.log.warn("%s in cycle %d within 8 cycles of a run change of lane %d"
                              % (what, cycle, index))
            return
        boundary = lane.last_strobe + PASS_END_OFFSET
        if abs(cycle - boundary) <= 8:
            self.log.warn("%s in cycle %d within 8 cycles of the idle boundary %d of lane %d"
                          % (what, cycle, boundary, index))

    def register_read(self, cycle, offset):
        if offset == REG_ID:
            return ID_VALUE
        if offset == REG_CONTROL:
            return sum(int(lane.run) << lane.index for lane in self.lanes)
        if offset == REG_STATUS:
            value = int(self.refused) << 8
            for lane in self.lanes:
                self.check_idle_margin(lane.index, cycle, "STATUS read")
                if lane.clearing(cycle) or lane.clearing(cycle - 8) or lane.clearing(cycle + 8):
                    if not (lane.clearing(cycle - 8) and lane.clearing(cycle + 8)):
                        self.log.warn("STATUS read in cycle %d at a clear boundary" % cycle)
                value |= int(lane.idle(cycle)) << lane.index
                value |= int(lane.clearing(cycle)) << (2 + lane.index)
            return value
        lane_index, register = self.lane_register(offset)
        lane = self.lanes[lane_index]
        if register == REG_RATIO:
            return lane.ratio
        if register == REG_DECAY:
            return lane.decay
        if register == REG_FLOOR_MIN:
            return lane.floor_min
        if register == REG_STROBES_IGNORED:
            self.log.counter_read(cycle, lane_index, "ignored")
            return lane.ignored
        self.log.counter_read(cycle, lane_index, "missing")
        return lane.missing

    def lane_register(self, offset):
        base = offset & ~0xF
        if base not in [0x10 * (index + 1) for index in range(LANES)]:
            return None, None
        register = 0x10 | (offset & 0xF)
        if register not in (REG_RATIO, REG_DECAY, REG_STROBES_IGNORED, REG_SOURCES_MISSING, REG_FLOOR_MIN):
            return None, None
        return (base >> 4) - 1, register

    def register_access(self, k, operation, offset, data):
        cycle = k - 1
        known = offset in (REG_ID, REG_CONTROL, REG_STATUS) or self.lane_register(offset)[0] is not None
        if not known:
            self.refuse(k, "register offset 0x%03x" % offset)
            return
        if operation == OP_READ:
            self.respond(k, 0, self.register_read(cycle, offset))
            return

        if offset == REG_ID:
            self.refuse(k, "write to ID")
            return
        if offset == REG_CONTROL:
            starts = []
            for lane in self.lanes:
                wanted = (data >> lane.index) & 1
                if wanted and not lane.run:
                    self.check_idle_margin(lane.index, cycle, "start")
                    if not lane.idle(cycle):
                        self.refuse(k, "start of lane %d while not idle" % lane.index)
                        return
                    starts.append(lane)
            for lane in self.lanes:
                wanted = (data >> lane.index) & 1
                if lane.run != bool(wanted):
                    lane.run_changed = cycle
                if not wanted:
                    lane.run = False
            for lane in starts:
                lane.run = True
                lane.clear_first = k
                lane.clear_last = k + CLEAR_CYCLES - 1
                lane.floor = [0] * 1024
                self.log.start(k, lane.index)
            self.respond(k, 0, 0)
            return
        if offset == REG_STATUS:
            if (data >> 8) & 1:
                self.refused = False
            self.respond(k, 0, 0)
            return

        lane_index, register = self.lane_register(offset)
        lane = self.lanes[lane_index]
        if register == REG_RATIO:
            lane.ratio = data & 0xFFFF
        elif register == REG_DECAY:
            lane.decay = data & 0xF
        elif register == REG_FLOOR_MIN:
            lane.floor_min = data & 0xFFFF
        elif register == REG_STROBES_IGNORED:
            self.log.counter_read(cycle, lane_index, "ignored")
            lane.ignored = 0
            lane.cleared["ignored"] = k
        else:
            self.log.counter_read(cycle, lane_index, "missing")
            lane.missing = 0
            lane.cleared["missing"] = k
        self.log.register_write(k, offset, data)
        self.respond(k, 0, 0)

    # strobes and beams
    def ingest(self, k, lane, strobe_cycle, running, clearing):
        if not running:
            return
        if clearing or (lane.last_strobe is not None and strobe_cycle - lane.last_strobe < STROBE_BLOCK):
            self.at(k + IGNORED_COUNT_DELAY, ("ignored", lane.index))
            self.log.counter_change(strobe_cycle + IGNORED_COUNT_DELAY, lane.index, "ignored")
            self.log.ignored(strobe_cycle, lane.index, "clear" if clearing else "early")
            return

        steer = self.steer[lane.index][strobe_cycle]
        calibration = calibration_for_steer(lane.calibration, steer)
        beam = Beam(lane.index, strobe_cycle, steer, lane.sequence, lane.ratio, lane.decay, lane.floor_min,
                    calibration["delay"])
        beam.calibration = calibration
        lane.sequence = (lane.sequence + 1) & 0x1F
        lane.last_strobe = strobe_cycle

        first = strobe_cycle + beam.delay
        if first + FRAME > self.stimulus.core_cycles:
            raise ModelError("frame of lane %d strobe %d runs past the end" % (lane.index, strobe_cycle))
        samples_i = self.stimulus.adc_i[lane.index, first:first + FRAME]
        samples_q = self.stimulus.adc_q[lane.index, first:first + FRAME]
        beam.spectrum, beam.peaks = process_frame(samples_i, samples_q, calibration,
                                                  window_coefficients(self.window))

        if lane.last_beam is not None and not lane.last_beam.cancelled:
            beam.previous = lane.last_beam
            lane.last_beam.next = beam
        lane.last_beam = beam
        self.beams.append(beam)
        self.log.beams.append(beam)

        words = list_words(steer, beam.peaks)
        for i, word in enumerate(words):
            if lane.index == 0:
                self.at(beam.header + i, ("out", PORT_WEST, word))
            if lane.index == LANES - 1:
                self.at(beam.header + i, ("out", PORT_EAST, word))
        if LANES == 2:
            arrival = beam.header + CROSS_LANE_DELAY
            pairs = [(entry[0], entry[1]) for entry in beam.peaks]
            self.at(arrival + len(words), ("deliver", 1 - lane.index, arrival, steer, pairs))
        self.at(beam.decision + 1, ("decide", beam))

    def neighbour_lists(self, beam):
        lane = self.lanes[beam.lane]
        lists = []
        if beam.previous is not None and beam.strobe - beam.previous.strobe <= FRAME + GAP_TOLERANCE:
            lists.append(("previous", beam.previous.header, [(b, m) for b, m, _, _ in beam.previous.peaks]))
        if beam.next is not None and beam.next.strobe - beam.strobe <= FRAME + GAP_TOLERANCE:
            lists.append(("next", beam.next.header, [(b, m) for b, m, _, _ in beam.next.peaks]))
        missing = 0
        for source in ("lane", "edge"):
            candidates = [item for item in lane.held[source]
                          if item[1] == beam.steer
                          and beam.header - WINDOW_EARLY <= item[0] <= beam.header + WINDOW_LATE]
            if not candidates:
                missing += 1
                continue
            chosen = min(candidates, key=lambda item: (abs(item[0] - beam.header), item[0]))
            lists.append((source, chosen[0], chosen[2]))
        return lists, missing

    def decide(self, k, beam):
        lane = self.lanes[beam.lane]
        lists, missing = self.neighbour_lists(beam)
        if missing and lane.cleared.get("missing") != k:
            lane.missing = min(COUNTER_MAX, lane.missing + missing)
            self.log.counter_change(k, lane.index, "missing")

        outcome = []
        for entry in beam.peaks:
            bin_number, magnitude = entry[0], entry[1]
            table_code = lane.floor[bin_number]
            if table_code is None:
                raise ModelError("floor of lane %d bin %d unknown at decision" % (lane.index, bin_number))
            code = max(table_code, beam.floor_min)
            floor = floor_value(code)
            threshold = 0
            source = None
            for name, arrival, peaks in lists:
                for other_bin, other_magnitude in peaks:
                    if abs(other_bin - bin_number) <= 1:
                        limit = (beam.ratio * other_magnitude) >> 16
                        if limit > threshold:
                            threshold = limit
                            source = (name, arrival, other_bin, other_magnitude)
            if magnitude < floor:
                verdict = "floor"
            elif magnitude < threshold:
                verdict = "neighbour"
            else:
                verdict = "accepted"
            outcome.append({"entry": entry, "floor": floor, "table_code": table_code, "code": code,
                            "threshold": threshold, "source": source, "verdict": verdict})
        beam.outcome = outcome
        beam.lists = [(name, arrival) for name, arrival, _ in lists]
        beam.held = {source: [item[0] for item in lane.held[source]] for source in lane.held}
        beam.missing = missing

        accepted = [item["entry"] for item in outcome if item["verdict"] == "accepted"]
        first_slot = beam.strobe + beam.delay + LAST_SLOT_OFFSET - len(accepted) + 1
        for i, entry in enumerate(accepted):
            word = record_word(beam.steer, beam.lane, entry, beam.sequence)
            self.at(first_slot + i, ("out", PORT_RECORD[beam.lane], word))

        floor = [floor_decay(code, beam.decay) for code in lane.floor]
        for entry in accepted:
            raised = floor_encode((beam.ratio * entry[1]) >> 16)
            if raised > floor[entry[0]]:
                floor[entry[0]] = raised
        lane.floor = floor
        self.passes.append((lane.index, beam.decision, beam.strobe + PASS_END_OFFSET))

    # one rising edge of clk
    def clock(self, k, ring):
        cycle = k - 1 if k > 0 else 0
        in_reset = self.reset_second == 0
        self.reset_second = self.reset_first
        self.reset_first = self.rst_n[cycle]
        request = self.request_second
        self.request_second = self.request_first
        self.request_first = ring.request

        if in_reset:
            self.handshake(k, request, True, ring)
            self.reset_registers(k)
            self.log.reset_edges.append(k)
            return

        before = [(lane.run, lane.clearing(cycle)) for lane in self.lanes]
        self.handshake(k, request, False, ring)

        for lane in self.lanes:
            if k > 0 and self.start[lane.index][cycle]:
                running, clearing = before[lane.index]
                self.ingest(k, lane, cycle, running, clearing)

        errors = []
        for index, (parser, bus) in enumerate(zip(self.parsers,
                                                  (self.stimulus.nbrw_in, self.stimulus.nbre_in))):
            if k == 0:
                continue
            word = bus.get(cycle, 0)
            if not word and parser.pending is None:
                continue
            done = parser.word(cycle, word, errors)
            if done is not None:
                target = self.lanes[0] if index == 0 else self.lanes[LANES - 1]
                self.hold(target, "edge", done)
        for error in errors:
            raise ModelError(error)

        for item in self.schedule.pop(k, []):
            kind = item[0]
            if kind == "out":
                self.events.append((k, item[1], item[2]))
            elif kind == "deliver":
                self.hold(self.lanes[item[1]], "lane", item[2:])
            elif kind == "decide":
                self.decide(k, item[1])
            elif kind == "ignored":
                lane = self.lanes[item[1]]
                if lane.cleared.get("ignored") != k:
                    lane.ignored = min(COUNTER_MAX, lane.ignored + 1)

        self.passes = [p for p in self.passes if p[2] >= k]

    def hold(self, lane, source, item):
        held = lane.held[source]
        if held and item[0] - held[-1][0] < FRAME:
            self.log.warn("lane %d source %s: lists %d cycles apart" % (lane.index, source, item[0] - held[-1][0]))
        held.append(tuple(item))
        self.log.lists.append((lane.index, source, item[0], item[1], len(item[2])))


# -----------------------------------------------------------------------------
# Ring domain
# -----------------------------------------------------------------------------

class Ring:
    def __init__(self, stimulus, log):
        self.log = log
        self.cfg_rst_n = stimulus.cfg_rst_n.tolist()
        self.ring_in = stimulus.ring_in.tolist()
        self.reset_first = 0
        self.reset_second = 0
        self.ack_first = 0
        self.ack_second = 0
        self.out = []
        self.leaving_reset = False
        self.clear()

    def clear(self):
        self.input_byte = 0
        self.output_byte = 0
        self.previous_valid = False
        self.position = 0
        self.execute = False
        self.operation = 0
        self.packet_address = 0
        self.packet_data = 0
        self.state = "IDLE"
        self.request = 0
        self.ready = 0
        self.error = 0
        self.overrun = 0
        self.data = 0
        self.request_operation = 0
        self.request_address = 0
        self.request_data = 0

    def status(self):
        busy = int(self.state in ("REQ", "WAIT"))
        return 0x80 | (self.ready << 5) | (self.error << 4) | (self.overrun << 3) | (busy << 2)

    def clock(self, r, core):
        cycle = r - 1 if r > 0 else 0
        in_reset = self.reset_second == 0
        self.reset_second = self.reset_first
        self.reset_first = self.cfg_rst_n[cycle]
        acknowledge = self.ack_second
        self.ack_second = self.ack_first
        self.ack_first = core.ack

        if in_reset:
            if self.request:
                self.log.note(None, "ring reset at edge %d drops the request" % r)
            self.clear()
            self.out.append(0)
            self.log.ring_reset_edges.append(r)
            self.leaving_reset = True
            return

        # the acknowledge synchronizer is not reset, so it must have settled by the end of a ring reset
        if self.leaving_reset and (acknowledge or self.ack_second):
            self.log.warn("ring reset ends at edge %d with the acknowledge still high" % r)
        self.leaving_reset = False

        byte = self.input_byte
        output = byte
        take = False
        if byte & 0x100:
            position = self.position + 1 if self.previous_valid else 0
            value = byte & 0xFF
            if position == 0:
                done = value >> 7
                hops = value & 0x7F
                self.execute = not done and hops == 0
                if self.execute:
                    output = 0x180
                elif not done:
                    output = 0x100 | (value - 1)
            elif self.execute and position == 1:
                self.operation = value >> 6
                if self.operation == OP_FETCH:
                    output = 0x100 | self.status()
                    self.log.fetch(r, self.status(), self.data, self.state)
                    self.overrun = 0
            elif self.execute and position in (2, 3):
                self.packet_address = ((self.packet_address << 8) | value) & 0xFFFF
            elif self.execute and 4 <= position <= 11:
                if self.operation == OP_FETCH:
                    output = 0x100 | ((self.data >> (8 * (position - 4))) & 0xFF)
                else:
                    shift = 8 * (position - 4)
                    self.packet_data = (self.packet_data & ~(0xFF << shift)) | (value << shift)
                    take = position == 11 and self.operation in (OP_WRITE, OP_READ)
            self.previous_valid = True
            self.position = position
        else:
            self.previous_valid = False

        state = self.state
        if take:
            if state == "IDLE" and not acknowledge:
                self.state = "REQ"
                self.request = 1
                self.ready = 0
                self.request_operation = self.operation
                self.request_address = self.packet_address
                self.request_data = self.packet_data
                self.log.ring_take(r, self.operation, self.packet_address, self.packet_data)
                self.log.ring_changes.append((r, False))
            else:
                self.overrun = 1
                self.log.ring_overrun(r, state)
        elif state == "REQ" and acknowledge:
            self.log.ring_changes.append((r, self.data != core.response_data))
            self.error = core.response_error
            self.data = core.response_data
            self.ready = 1
            self.request = 0
            self.state = "WAIT"
            self.log.ring_capture(r, self.error, self.data)
        elif state == "WAIT" and not acknowledge:
            self.state = "IDLE"

        self.output_byte = output
        self.input_byte = self.ring_in[cycle]
        self.out.append(output)


# -----------------------------------------------------------------------------
# Run log
# -----------------------------------------------------------------------------

class Log:
    def __init__(self):
        self.requests = []
        self.notes = []
        self.warnings = []
        self.beams = []
        self.lists = []
        self.ignored_strobes = []
        self.starts = []
        self.writes = []
        self.fetches = []
        self.overruns = []
        self.reset_edges = []
        self.ring_reset_edges = []
        self.ring_changes = []
        self.counter_reads = []
        self.counter_changes = []

    def note(self, k, text):
        self.notes.append((k, text))

    def warn(self, text):
        self.warnings.append(text)

    def ring_take(self, r, operation, address, data):
        self.requests.append({"take": r, "operation": operation, "address": address,
                              "data": data, "act": None, "ack": None, "capture": None,
                              "in_reset": None, "abandoned": False, "response": None})

    def current(self):
        return self.requests[-1] if self.requests else None

    def core_act(self, k, operation, address, data, in_reset):
        request = self.current()
        if request is not None and request["act"] is None:
            request["act"] = k
            request["in_reset"] = in_reset

    def core_abandon(self, k):
        request = self.current()
        if request is not None:
            request["abandoned"] = True

    def core_ack(self, k, error, data):
        request = self.current()
        if request is not None and request["ack"] is None:
            request["ack"] = k

    def core_release(self, k):
        request = self.current()
        if request is not None:
            request["release"] = k

    def ring_capture(self, r, error, data):
        request = self.current()
        if request is not None:
            request["capture"] = r
            request["response"] = (error, data)

    def ring_overrun(self, r, state):
        self.overruns.append((r, state))

    def fetch(self, r, status, data, state):
        self.fetches.append({"edge": r, "status": status, "data": data, "state": state})

    def start(self, k, lane):
        self.starts.append((k, lane))

    def register_write(self, k, offset, data):
        self.writes.append((k, offset, data))

    def ignored(self, cycle, lane, reason):
        self.ignored_strobes.append((cycle, lane, reason))

    def counter_read(self, cycle, lane, name):
        self.counter_reads.append((cycle, lane, name))

    def counter_change(self, cycle, lane, name):
        self.counter_changes.append((cycle, lane, name))


class Result:
    def __init__(self, stimulus, core, ring, log):
        self.stimulus = stimulus
        self.events = core.events
        self.ring_out = ring.out
        self.log = log
        self.core = core
        self.ring = ring
        # a fetch must not sample status or changing data next to a take or a capture
        for fetch in log.fetches:
            edge = fetch["edge"]
            for change, data_changed in log.ring_changes:
                if abs(change - edge) <= 2 or (data_changed and edge + 1 <= change <= edge + 12):
                    log.warn("fetch at ring edge %d overlaps a handshake change at %d" % (edge, change))
        for cycle, lane, name in log.counter_reads:
            for change, other_lane, other_name in log.counter_changes:
                if lane == other_lane and name == other_name and abs(change - cycle) <= 16:
                    log.warn("%s counter of lane %d read in cycle %d, changes in cycle %d"
                             % (name, lane, cycle, change))


# -----------------------------------------------------------------------------
# Two-clock simulation
# -----------------------------------------------------------------------------

def simulate(stimulus):
    log = Log()
    core = Core(stimulus, log)
    ring = Ring(stimulus, log)
    k = 0
    r = 0
    while k < stimulus.core_cycles or r < stimulus.ring_cycles:
        core_time = stimulus.clk_edge_time(k) if k < stimulus.core_cycles else None
        ring_time = stimulus.cfg_edge_time(r) if r < stimulus.ring_cycles else None
        if ring_time is None or (core_time is not None and core_time < ring_time):
            core.clock(k, ring)
            k += 1
        elif core_time is None or ring_time < core_time:
            ring.clock(r, core)
            r += 1
        else:
            raise ModelError("clk edge %d and cfg_clk edge %d coincide" % (k, r))
    return Result(stimulus, core, ring, log)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def selftest():
    failures = 0

    def check(name, condition, detail=""):
        nonlocal failures
        print("%-44s %s %s" % (name, "pass" if condition else "FAIL", detail))
        if not condition:
            failures += 1

    # table rounding margins
    margins = []
    for j in range(257):
        exact = 32768 * math.sin(2 * math.pi * j / 1024) + 0.5
        margins.append(abs(exact - round(exact)) if j not in (0, 256) else 1.0)
    for k in range(1024):
        for exact in (32768 * math.cos(-2 * math.pi * k / 1024) + 0.5,
                      32768 * math.sin(-2 * math.pi * k / 1024) + 0.5):
            if abs(exact) > 1e-6 and abs(abs(exact) - 0.5) > 1e-6 and abs(abs(exact) - 32768.5) > 1e-6:
                margins.append(abs(exact - round(exact)))
    check("table values clear of rounding ties", min(margins) > 1e-6, "(closest %.2e)" % min(margins))
    check("quarter sine ends", QUARTER[0] == 0 and QUARTER[256] == 32767)
    check("twiddle W^0 and W^256", twiddle(0) == (32767, 0) and twiddle(256) == (0, -32768))

    # FFT against numpy
    generator = np.random.default_rng(1)
    worst = 0.0
    mean = []
    for amplitude in (100, 4000, 16000, 32000):
        xi = generator.integers(-amplitude, amplitude, FRAME)
        xq = generator.integers(-amplitude, amplitude, FRAME)
        real, imag = fft_dif(xi, xq)
        reference = np.fft.fft(xi + 1j * xq)[BITREV]
        error = np.abs((real + 1j * imag) * FRAME - reference) / FRAME
        worst = max(worst, float(error.max()))
        mean.append(float(error.mean()))
    check("FFT x 1024 against numpy, bit-reversed", worst < 6.0,
          "(worst %.2f LSB, mean %.2f LSB of the output)" % (worst, max(mean)))

    tone = np.arange(FRAME)
    xi = np.round(8000 * np.cos(2 * np.pi * 37 * tone / FRAME)).astype(np.int64)
    xq = np.round(8000 * np.sin(2 * np.pi * 37 * tone / FRAME)).astype(np.int64)
    real, imag = fft_dif(xi, xq)
    spectrum = natural_spectrum(real, imag)
    check("tone at bin 37 lands in bin 37", int(np.argmax(spectrum)) == 37,
          "(value %d, expected about %d)" % (real[bitrev10(37)], 8000))

    # front end against floating point
    calibration = {"frequency": 5 << 14, "trim": 0, "delay": 0, "gain": 16384}
    window = np.full(FRAME, 32768, dtype=np.int64)
    xi = np.round(1000 * np.cos(2 * np.pi * 45 * tone / FRAME)).astype(np.int64)
    xq = np.round(1000 * np.sin(2 * np.pi * 45 * tone / FRAME)).astype(np.int64)
    spectrum, peaks = process_frame(xi, xq, calibration, window)
    check("NCO shift of 5 bins", peaks[0][0] == 40, "(peak bin %d)" % peaks[0][0])

    # floor format
    round_trip = all(floor_value(floor_encode(v)) <= v < floor_value(floor_encode(v)) * 1.001 + 1
                     for v in [0, 1, 2047, 2048, 4095, 4096, 123456, 2 ** 31, 2 ** 32 - 1])
    check("floor encode truncates", round_trip)
    order = all(floor_value(a) < floor_value(a + 1) for a in range(0, 21 << 11))
    check("floor code order equals value order", order)
    steps = []
    for shift in (1, 4, 15):
        code = floor_encode(2 ** 32 - 1)
        count = 0
        while code and count < 100000:
            following = floor_decay(code, shift)
            if floor_value(following) >= floor_value(code):
                break
            code = following
            count += 1
        steps.append((shift, count, code))
    check("decay reaches zero", all(code == 0 for _, _, code in steps),
          "(steps %s)" % ", ".join("s=%d:%d" % (s, c) for s, c, _ in steps))
    check("decay with s = 0 clears", floor_decay(floor_encode(123456), 0) == 0)

    # sub-bin offset
    check("offset of a plateau saturates", sub_bin_offset(10, 1000, 1000) == 31)
    check("offset of a centred peak", sub_bin_offset(500, 1000, 500) == 0)
    check("offset reaches -32", sub_bin_offset(999, 1000, 0) == -32)

    print("selftest %s" % ("passed" if failures == 0 else "FAILED (%d)" % failures))
    return failures == 0


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split("\n") if line and not line.startswith("//")]


def load_case(directory):
    meta = read_hex(os.path.join(directory, "meta.hex"))
    core = read_hex(os.path.join(directory, "core.hex"))
    ring = read_hex(os.path.join(directory, "ring.hex"))
    stimulus = Stimulus(meta[0], meta[1], meta[2], meta[3])
    for cycle, word in enumerate(core):
        stimulus.rst_n[cycle] = word >> 167
        for lane in range(LANES):
            stimulus.start[lane, cycle] = (word >> (164 + lane)) & 1
            stimulus.steer[lane, cycle] = (word >> (144 + 10 * lane)) & 0x3FF
            stimulus.adc_i[lane, cycle] = signed(word >> (120 + 12 * lane), 12)
            stimulus.adc_q[lane, cycle] = signed(word >> (96 + 12 * lane), 12)
        if (word >> 48) & 0xFFFFFFFFFFFF:
            stimulus.nbrw_in[cycle] = (word >> 48) & 0xFFFFFFFFFFFF
        if word & 0xFFFFFFFFFFFF:
            stimulus.nbre_in[cycle] = word & 0xFFFFFFFFFFFF
    for cycle, word in enumerate(ring):
        stimulus.cfg_rst_n[cycle] = word >> 11
        stimulus.ring_in[cycle] = word & 0x1FF
    return meta, stimulus


def trace_case(directory):
    meta, stimulus = load_case(directory)
    result = simulate(stimulus)
    check_core, check_ring = meta[4], meta[5]
    expected = [(word >> 72, (word >> 64) & 0xFF, word & ((1 << 64) - 1))
                for word in read_hex(os.path.join(directory, "expect_core.hex"))]
    produced = sorted(event for event in result.events if event[0] >= check_core)
    ring_expected = read_hex(os.path.join(directory, "expect_ring.hex"))
    ring_differences = [r for r in range(check_ring, stimulus.ring_cycles)
                        if ring_expected[r] != result.ring_out[r]]

    log = result.log
    lines = []
    for k in log.reset_edges:
        if k - 1 not in log.reset_edges:
            lines.append((k, "core reset from edge %d" % k))
    for r in log.ring_reset_edges:
        if r - 1 not in log.ring_reset_edges:
            lines.append((stimulus.core_cycle_at(stimulus.cfg_edge_time(r)), "ring reset from ring edge %d" % r))
    for request in log.requests:
        response = request["response"]
        lines.append((request["act"] or 0, "request %d address 0x%04x data 0x%x taken at ring edge %d, %s"
                      % (request["operation"], request["address"], request["data"], request["take"],
                         "no answer" if response is None else "error" if response[0] else
                         "answer 0x%x" % response[1])))
    for k, lane in log.starts:
        lines.append((k, "lane %d started" % lane))
    for k, offset, data in log.writes:
        lines.append((k, "register 0x%03x written with 0x%x" % (offset, data)))
    for cycle, lane, reason in log.ignored_strobes:
        lines.append((cycle, "lane %d strobe ignored (%s)" % (lane, reason)))
    for lane, source, arrival, steer, count in log.lists:
        lines.append((arrival, "lane %d holds a %s list, steering code %d, %d peaks" % (lane, source, steer, count)))
    for beam in log.beams:
        text = "lane %d beam %d, steering code %d, ratio %d, decay %d, floor minimum 0x%04x" % (
            beam.lane, beam.sequence, beam.steer, beam.ratio, beam.decay, beam.floor_min)
        if beam.outcome is not None:
            text += ": " + ", ".join("%d %s" % (item["entry"][0], item["verdict"]) for item in beam.outcome)
        else:
            text += ": cancelled"
        lines.append((beam.strobe, text))
    for k, text in log.notes:
        if k is not None:
            lines.append((k, text))
    for cycle, text in sorted(lines):
        print("%8d  %s" % (cycle, text))

    mismatches = [event for event in produced if event not in expected]
    mismatches += [event for event in expected if event not in produced]
    print("core events: %d expected, %d produced, %d differ" % (len(expected), len(produced), len(mismatches)))
    print("ring cycles: %d differ" % len(ring_differences))
    return not mismatches and not ring_differences


def main():
    parser = argparse.ArgumentParser(description="zlbp reference model")
    parser.add_argument("--selftest", action="store_true", help="run the arithmetic checks")
    parser.add_argument("--trace", metavar="CASE", help="re-simulate a case folder, compare and print a trace")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    if arguments.trace:
        sys.exit(0 if trace_case(arguments.trace) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
