"""Bit-exact reference model of the acquisition engine."""

import math
from dataclasses import dataclass, field

import numpy as np

MODE_W = 0
MODE_N = 1

SEARCH = 0
TRACK = 1
CAPTURE = 2
ESTIMATE = 3

FIELD_POINTS = 512
DEFAULT_THRESHOLD = 0x40000
GAP_CLOSE = 3
# samples either side of the expected position that a block holds before it ends
WINDOW = 3
# lines from a split block's result to the first in which its tail's result can be taken
TAIL_WAIT = 3
# lines that an angle needs before the next start may read it
ANGLE_LINES = 6
# the tracker keeps the low bits of the last kept peak's sample index, to count the words to the next
SPAN_MODULO = 1024
# lines from a hit's decision to the first in which its reported frequency is in the control's register
FREQUENCY_LINES = 5
# vectors from a second tail's first vector to the open block's earliest end
CHAIN_ROOM = 9
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


class ModelError(Exception):
    pass


def golay_pair(length):
    a = np.array([1], dtype=np.int64)
    b = np.array([1], dtype=np.int64)
    while len(a) < length:
        a, b = np.concatenate([a, b]), np.concatenate([a, -b])
    return a, b


GA64, GB64 = golay_pair(64)
GA128 = np.concatenate([GA64, GB64])
GB128 = np.concatenate([GA64, -GB64])


@dataclass(frozen=True)
class Sizes:
    corr_bits: int

    @property
    def ca64_bits(self):
        return self.corr_bits + 7

    @property
    def ca_bits(self):
        return self.corr_bits + 8

    @property
    def metric_bits(self):
        return 2 * self.corr_bits + 14

    @property
    def lag_bits(self):
        return 2 * self.ca_bits + 4


def vectors_per_word(mode):
    return 8 if mode == MODE_W else 16


def word_samples(mode):
    return 8 * vectors_per_word(mode)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# sample rounding to CORR_BITS

def round_sample(x, corr_bits):
    x = np.asarray(x, dtype=np.int64)
    if corr_bits == 8:
        return x.copy()
    y = (x + (1 << (7 - corr_bits))) >> (8 - corr_bits)
    return np.clip(y, -(1 << (corr_bits - 1)), (1 << (corr_bits - 1)) - 1)


def round_sample_wrapping(x, corr_bits):
    """Rounding without saturation, kept to show the full-scale failure."""
    x = np.asarray(x, dtype=np.int64)
    if corr_bits == 8:
        return x.copy()
    y = (x + (1 << (7 - corr_bits))) >> (8 - corr_bits)
    half = 1 << (corr_bits - 1)
    return ((y + half) % (2 * half)) - half


# lane arrays

@dataclass
class LaneArrays:
    """Per valid sample n: the lane whose newest sample is n, after vector n // 8."""
    ca_i: np.ndarray
    ca_q: np.ndarray
    cb_i: np.ndarray
    cb_q: np.ndarray
    metric: np.ndarray
    lag_i: np.ndarray
    lag_q: np.ndarray


def correlate64(y, code):
    padded = np.concatenate([np.zeros(63, dtype=np.int64), y])
    return np.correlate(padded, code, mode="valid").astype(np.int64)


def delayed(x, count):
    out = np.zeros_like(x)
    if count < len(x):
        out[count:] = x[:len(x) - count]
    return out


def lane_arrays(sample_i, sample_q, mode, corr_bits, rounding=round_sample):
    sizes = Sizes(corr_bits)
    y_i = rounding(sample_i, corr_bits)
    y_q = rounding(sample_q, corr_bits)

    # correlator trees
    ca64_i = correlate64(y_i, GA64)
    ca64_q = correlate64(y_q, GA64)
    cb64_i = correlate64(y_i, GB64)
    cb64_q = correlate64(y_q, GB64)

    # word128, 8 valid vectors of delay
    if mode == MODE_W:
        ca_i, ca_q, cb_i, cb_q = ca64_i, ca64_q, cb64_i, cb64_q
    else:
        old_i = delayed(ca64_i, 64)
        old_q = delayed(ca64_q, 64)
        ca_i = old_i + cb64_i
        ca_q = old_q + cb64_q
        cb_i = old_i - cb64_i
        cb_q = old_q - cb64_q

    metric = ca_i * ca_i + ca_q * ca_q

    # lag product against the same lane one word earlier
    distance = word_samples(mode)
    ref_i = delayed(ca_i, distance)
    ref_q = delayed(ca_q, distance)
    lag_i = ca_i * ref_i + ca_q * ref_q
    lag_q = ca_q * ref_i - ca_i * ref_q

    # width checks
    for name, values, bits in (("ca64", ca64_i, sizes.ca64_bits), ("ca64", ca64_q, sizes.ca64_bits),
                               ("ca", ca_i, sizes.ca_bits), ("ca", ca_q, sizes.ca_bits),
                               ("cb", cb_i, sizes.ca_bits), ("cb", cb_q, sizes.ca_bits)):
        if len(values) and not (fits_signed(int(values.min()), bits) and fits_signed(int(values.max()), bits)):
            raise ModelError(f"{name} overflows {bits} bits")
    if len(metric) and int(metric.max()) >= (1 << sizes.metric_bits):
        raise ModelError("metric overflows")

    return LaneArrays(ca_i, ca_q, cb_i, cb_q, metric, lag_i, lag_q)


# block record and arbitration

@dataclass
class BlockResult:
    index: int
    first: int
    last: int
    lane: int
    offset: int
    metric: int
    ca: tuple
    cb: tuple
    lag: tuple
    lane_metrics: list = field(default_factory=list)
    end_line: int = 0
    split: bool = False
    tail: bool = False
    wide: bool = False
    start_line: int = 0

    @property
    def peak_vector(self):
        return self.first + self.offset


def lane_record(arrays, lane, first, last):
    """Peak hold and lag accumulator of one lane over vectors first..last."""
    index = slice(8 * first + lane, 8 * last + lane + 1, 8)
    metrics = arrays.metric[index]
    offset = int(np.argmax(metrics))
    n = 8 * (first + offset) + lane
    return dict(
        metric=int(metrics[offset]),
        offset=offset,
        ca=(int(arrays.ca_i[n]), int(arrays.ca_q[n])),
        cb=(int(arrays.cb_i[n]), int(arrays.cb_q[n])),
        lag=(int(arrays.lag_i[index].sum()), int(arrays.lag_q[index].sum())),
    )


def block_result(arrays, index, first, last, sizes):
    records = [lane_record(arrays, lane, first, last) for lane in range(8)]
    metrics = [record["metric"] for record in records]
    lane = metrics.index(max(metrics))
    best = records[lane]
    if best["offset"] >= 32:
        raise ModelError("block longer than the offset field")
    for value in best["lag"]:
        if not fits_signed(value, sizes.lag_bits):
            raise ModelError("lag overflows")
    return BlockResult(index, first, last, lane, best["offset"], best["metric"],
                       best["ca"], best["cb"], best["lag"], metrics)


# lag normalisation, flip, CORDIC

def redundant_sign_bits(value, bits):
    if value < 0:
        value = ~value
    return bits - 1 - value.bit_length()


def normalise_lag(lag, lag_bits):
    shift = min(redundant_sign_bits(lag[0], lag_bits), redundant_sign_bits(lag[1], lag_bits), lag_bits - 16)
    return ((lag[0] << shift) >> (lag_bits - 16), (lag[1] << shift) >> (lag_bits - 16))


def is_strong_lag(lag, metric):
    return max(abs(lag[0]), abs(lag[1])) >= metric >> 2


def is_flip(nlag, previous, lag, metric, strong_lag=True):
    """Sign flip of the lag against the previous block result.

    A lag that is weak against the block's own peak (a word one sample off the one before it)
    has a poor angle, so its flip is refused.
    """
    turned = nlag[0] * previous[0] + nlag[1] * previous[1] < 0
    return turned and (is_strong_lag(lag, metric) or not strong_lag)


def peak_turn(ca, previous_ca):
    """Ca at this block's peak times the conjugate of Ca at the previous block's peak."""
    return (ca[0] * previous_ca[0] + ca[1] * previous_ca[1], ca[1] * previous_ca[0] - ca[0] * previous_ca[1])


def turn_direction(turn):
    """The turn rounded to one of eight directions, each component -1, 0 or +1."""
    x, y = turn
    along_x = (1 if x >= 0 else -1) if 2 * abs(x) >= abs(y) else 0
    along_y = (1 if y >= 0 else -1) if 2 * abs(y) >= abs(x) else 0
    return (along_x, along_y)


def doubled_direction(direction):
    """One of the eight directions turned by itself, for a turn across two words."""
    x, y = direction
    return (x * x - y * y, (1 if x * y > 0 else -1) if x * y else 0)


def frequency_direction(frequency, words):
    """The turn of a frequency (turns/4096 over one word) over that many words, rounded to one of eight
    directions."""
    eighth = ((words * frequency + 256) % 4096) >> 9
    return [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)][eighth]


def comparable_peaks(metric, previous_metric):
    """Two peaks within a factor of 8 in metric, as two words in a fade are and a word and noise are not."""
    return metric >= previous_metric >> 3 and previous_metric >= metric >> 3


def is_turn_flip(turn, reference, reference_valid):
    """Sign flip of the peak-to-peak turn against the direction of the previous turn."""
    return reference_valid and turn[0] * reference[0] + turn[1] * reference[1] < 0


def cordic_angle(x, y):
    """Angle of (x, y) in turns / 4096 from 12 vectoring rotations."""
    if not (fits_signed(x, 16) and fits_signed(y, 16)):
        raise ModelError("CORDIC input exceeds 16 bits")
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        if not (fits_signed(x, 19) and fits_signed(y, 19)):
            raise ModelError("CORDIC overflows 19 bits")
    z %= 65536
    return ((z + 8) >> 4) % 4096


# report

def circular_distance(a, b, length):
    step = abs(a - b) % length
    return min(step, length - step)


def pack_report(position, phase, frequency, magnitude, end):
    return (position & 0x7F) | (phase & 0xFFF) << 7 | (frequency & 0xFFF) << 19 \
        | (magnitude & 0xFFFF) << 31 | (end & 1) << 47


def unpack_report(word):
    return dict(position=word & 0x7F, phase=(word >> 7) & 0xFFF, frequency=(word >> 19) & 0xFFF,
                magnitude=(word >> 31) & 0xFFFF, end=(word >> 47) & 1)


@dataclass
class Report:
    word: int
    position: int
    phase: int
    frequency: int
    magnitude: int
    end: int
    peak_vector: int
    lane: int
    metric: int
    block_last: int
    peak_line: int = 0
    block_last_line: int = 0


@dataclass
class Estimate:
    bins: list
    field_start: int
    rotation: int
    last_line: int
    captured: list


# twiddles

def round_half_up(value):
    return int(math.floor(value + 0.5))


def twiddle_table():
    """Entries m = 1..64 as (round(8192 cos), round(8192 sin)) of 2 pi m / 512."""
    return [(round_half_up(8192 * math.cos(2 * math.pi * m / 512)),
             round_half_up(8192 * math.sin(2 * math.pi * m / 512))) for m in range(1, 65)]


def twiddle_word(entry):
    return (entry[0] & 0x3FFF) | (entry[1] & 0x3FFF) << 14


def twiddle_entry(word):
    def signed14(value):
        return value - (1 << 14) if value & (1 << 13) else value
    return (signed14(word & 0x3FFF), signed14((word >> 14) & 0x3FFF))


def twiddle(m, table):
    """(c, s) of W^m = c - j s in Q13."""
    m %= 512
    quarter, rest = divmod(m, 128)
    if rest == 0:
        return [(8192, 0), (0, 8192), (-8192, 0), (0, -8192)][quarter]
    if rest <= 64:
        c0, s0 = table[rest - 1]
    else:
        s0, c0 = table[128 - rest - 1]
    return [(c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0)][quarter]


# FFT and per-bin pass

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_dif(points, table):
    """In-place radix-2 DIF over 512 points of (re, im); returns memory order."""
    data = [tuple(point) for point in points]
    for stage in range(9):
        distance = 256 >> stage
        for j in range(512):
            if j & distance:
                continue
            (ar, ai), (br, bi) = data[j], data[j + distance]
            c, s = twiddle((j % distance) << stage, table)
            dr, di = ar - br, ai - bi
            top = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)
            bottom = ((dr * c + di * s + (1 << 13)) >> 14, (di * c - dr * s + (1 << 13)) >> 14)
            for value in top + bottom:
                if not fits_signed(value, 16):
                    raise ModelError("FFT point overflows 16 bits")
            data[j], data[j + distance] = top, bottom
    return data


def fft_natural(memory):
    natural = [None] * 512
    for i in range(256):
        k = bit_reverse(i, 8)
        natural[k] = memory[2 * i]
        natural[k + 256] = memory[2 * i + 1]
    return natural


def per_bin_pass(spectrum, rotation, table, reference):
    estimate = []
    for k in range(512):
        xr, xi = spectrum[k]
        c, s = twiddle(rotation * k % 512, table)
        tr = saturate((xr * c - xi * s + (1 << 12)) >> 13, 16)
        ti = saturate((xr * s + xi * c + (1 << 12)) >> 13, 16)
        rr, ri = reference[k]
        er = saturate((tr * rr - ti * ri + (1 << 14)) >> 15, 16)
        ei = saturate((tr * ri + ti * rr + (1 << 14)) >> 15, 16)
        estimate.append((er, ei))
    return estimate


def estimate_from_memory(memory, rotation, table, reference):
    return per_bin_pass(fft_natural(fft_dif(memory, table)), rotation, table, reference)


def estimate_from_field(field_i, field_q, field_start, table, reference):
    """Estimate of a field captured at the given start, without the stream."""
    memory = [(0, 0)] * 512
    for i in range(512):
        memory[(field_start + i) % 512] = (int(field_i[i]) * 128, int(field_q[i]) * 128)
    return estimate_from_memory(memory, field_start % 512, table, reference)


# engine

@dataclass
class Timing:
    """Engine delays in stim lines that the model needs to order events."""
    decision: int = 14
    estimate: int = 2800


@dataclass
class Result:
    reports: list
    estimates: list
    blocks: list
    detections: list
    states: list


def split_lines(valid, data_i, data_q):
    valid = np.asarray(valid, dtype=bool)
    vector_lines = np.nonzero(valid)[0]
    sample_i = np.asarray(data_i, dtype=np.int64)[valid].reshape(-1)
    sample_q = np.asarray(data_q, dtype=np.int64)[valid].reshape(-1)
    return vector_lines, sample_i, sample_q


class Engine:
    """Block scheduler, arbitration, acquisition states, capture and estimate."""

    def __init__(self, arrays, vector_lines, sample_i, sample_q, mode, corr_bits, threshold,
                 table, reference, timing, strong_lag=True, flip_rule="turn"):
        self.arrays = arrays
        self.vector_lines = vector_lines
        self.sample_i = sample_i
        self.sample_q = sample_q
        self.mode = mode
        self.sizes = Sizes(corr_bits)
        self.threshold = threshold
        self.table = table
        self.reference = reference
        self.timing = timing
        self.strong_lag = strong_lag
        self.flip_rule = flip_rule
        self.vpw = vectors_per_word(mode)
        self.word = word_samples(mode)

        # scheduler
        self.next_end = self.vpw - 1
        self.window_low = None
        self.center = None
        self.block_first = 0
        self.blocks_ended = 0
        self.tail_end = None
        self.tail_first = None
        self.tail_wait = False
        self.split_line = None
        self.close_hold = 1
        self.tail_close_line = None
        self.held_idle = 0
        self.tail_chain = False
        self.follow_at = None
        self.placed = None
        self.window_pending = False
        self.window_wide = False
        self.ended = False
        self.advanced = False
        self.last_end_line = None
        self.vectors_seen = 0
        self.pending = []

        # control
        self.state = SEARCH
        self.run = 0
        self.run_position = 0
        self.track_position = 0
        self.misses = 0
        self.tail_armed = False
        self.wide_armed = False
        self.previous = (0, 0)
        self.estimate_end_line = None

        # end marker: the last kept peak and its sample index, and the direction of the last turn between kept
        # peaks one word apart
        self.previous_ca = (0, 0)
        self.previous_metric = 0
        self.previous_index = 0
        self.word_reference = (0, 0)
        self.word_reference_valid = False
        self.since_kept = 2
        # the last measured frequency of this TRACK as the tracker took it at the last decision, and the
        # lines from which each measured frequency is in the control's register: those of the reports, and
        # before them those of the detection run, of which a result that restarts the angle units before they
        # finish drops the last
        self.reference_frequency = None
        self.reported_frequencies = []
        self.run_frequencies = []
        self.measure_start = None
        # A run's second or third word, a word after the last kept peak, whose previous phase had finished:
        # (start line, Ca, phase before it). The next result that starts the angle units before this word's
        # angles finish has the frequency unit take this word's phase again (a rephase): (that phase, the
        # phase before it) while that result is decided.
        self.rephase_word = None
        self.rephase = None

        # frequency from the turn between peaks
        self.previous_position = None
        self.previous_phase = 0
        self.previous_phase_ready = False
        self.last_start_line = None
        self.last_start_ca = (0, 0)
        self.skip_phase = False
        self.hit_phase = 0
        self.last_frequency = None

        # capture
        self.memory = [(0, 0)] * 512
        self.memory_sample = [-1] * 512
        self.field_start = None
        self.capture_from = 0

        self.reports = []
        self.estimates = []
        self.blocks = []
        self.detections = []
        self.states = []

    def run_lines(self, line_count, drain=64):
        valid_at = np.zeros(line_count + drain, dtype=bool)
        valid_at[self.vector_lines] = True
        vector = 0
        for line in range(line_count + drain):
            self.ended = False
            self.advanced = False
            if self.follow_at is not None:
                self.placed = self.place_window(self.follow_at)
                self.follow_at = None
            if self.state == ESTIMATE and line >= self.estimate_end_line:
                self.state = SEARCH
                self.run = 0
                self.states.append((line, SEARCH))
                self.capture_from = vector
            if valid_at[line]:
                if not self.holding(vector - 1):
                    self.held_idle = 0
                self.vector(vector, line)
                vector += 1
                self.vectors_seen = vector
            else:
                self.held_idle += 1
                if self.tail_wait:
                    if line >= self.tail_close_line:
                        self.end_tail(vector - 1, line)
                elif self.held_idle >= GAP_CLOSE and self.close_on_gap(vector - 1):
                    self.end_block(vector - 1, line)
                elif self.held_idle >= GAP_CLOSE and self.close_tail_on_gap(vector - 1):
                    self.end_tail(vector - 1, line, split=True)
            # The block end moves with the center, unless a block ends in the same line: that one has set
            # the next window from the old center, so the move waits for a line without an end.
            if self.placed is not None:
                if self.advanced:
                    self.placed += self.word
                self.center = self.placed
                self.placed = None
                if self.ended:
                    self.window_pending = True
                else:
                    self.end_window()
                    self.window_pending = False
            elif self.window_pending and not self.ended:
                self.end_window()
                self.window_pending = False
            elif self.advanced:
                self.window_pending = False
            while self.pending and self.pending[0][0] <= line:
                _, result = self.pending.pop(0)
                self.decide(result, line)

    # vector at the broadcast stage
    def vector(self, k, line):
        if self.state != ESTIMATE:
            self.capture(k, line)
        if self.tail_wait:
            if line >= self.tail_close_line:
                self.end_tail(k, line, wide=True)
        elif self.tail_end is not None and k == self.tail_end:
            # The lanes hand a record to the arbiter over two lines, so a tail whose vector follows the
            # close directly ends a line later, alone or with the next vector. A tail's result is read a
            # line after its record, so a tail after a tail ends three lines after it at the earliest.
            if line <= self.split_line + self.close_hold:
                self.tail_wait = True
                self.tail_close_line = self.split_line + self.close_hold + 1
            else:
                self.end_tail(k, line)
        elif k == self.next_end:
            self.end_block(k, line)

    # Whether the open block, or a tail of two vectors, holds the earliest sample that its word can take, with
    # vectors up to last. Idle lines count from then on, over several gaps.
    def holding(self, last):
        if self.tail_end is not None:
            return self.tail_first <= last
        return self.window_low is not None and self.block_first <= last and last >= self.window_low

    # Once a block holds the earliest sample that its word can take, idle lines end it from their third on.
    # The vectors still to come up to the scheduled end form its tail.
    def close_on_gap(self, last):
        return self.window_low is not None and self.tail_end is None and \
            self.block_first <= last < self.next_end and last >= self.window_low

    # A tail of two vectors that holds its first one ends on a gap in the same way, and its second vector
    # forms a tail of its own, which counts only if the first one is put aside.
    def close_tail_on_gap(self, last):
        return self.tail_end is not None and self.tail_first <= last < self.tail_end

    # After missed words the window widens by a sample for each, since the block is placed from the last hit.
    def window_size(self):
        return WINDOW + (self.misses if self.state == TRACK else 0)

    def spaced(self, line):
        if self.last_end_line is not None and line - self.last_end_line < 2:
            raise ModelError(f"block ends on lines {self.last_end_line} and {line}")
        self.last_end_line = line
        self.ended = True
        self.held_idle = 0

    def end_block(self, last, line):
        self.spaced(line)
        chain = self.tail_chain
        self.tail_chain = False
        result = block_result(self.arrays, self.blocks_ended, self.block_first, last, self.sizes)
        result.end_line = line
        result.start_line = line
        self.blocks.append(result)
        self.pending.append((line + self.timing.decision, result))
        self.blocks_ended += 1
        self.block_first = last + 1
        # The vectors held back form a tail only where they hold part of the window; past it they open
        # the next block. A window widened after a miss can leave two vectors for the tail. After a second
        # tail the end can lie past the window, so the tail ends with the window's last vector.
        tail_end = self.next_end
        if chain and self.center is not None:
            tail_end = min(tail_end, (self.center + self.window_size()) // 8)
        room = 4 if self.next_end == last + 2 else 3
        if last != self.next_end and last < tail_end and tail_end <= self.window_low + (2 if self.window_wide else 1):
            if tail_end > last + 2:
                raise ModelError("a tail of more than two vectors")
            result.split = True
            self.tail_first = last + 1
            self.tail_end = tail_end
            self.split_line = line
            self.close_hold = 1
        self.advance(result.split, room)

    # The next block ends with the vector that holds the last sample its word can take, WINDOW samples
    # after the position that the block results have shown, or one word after the present end before any
    # has. It comes two vectors after the present end at the earliest, three after a split block's, whose
    # tail may take one vector more.
    def advance(self, split, room=3):
        self.advanced = True
        if self.center is None:
            self.next_end += self.vpw
        else:
            size = self.window_size()
            self.center += self.word
            room = room if split else 2
            self.next_end = max((self.center + size) // 8, self.next_end + room)
            self.window_low = (self.center - size) // 8
            self.window_wide = size > WINDOW

    # The tail's result waits until its head's has been decided, and counts only when the head missed.
    def end_tail(self, k, line, wide=False, split=False):
        self.spaced(line)
        result = block_result(self.arrays, self.blocks_ended - 1, self.tail_first, k, self.sizes)
        result.end_line = line
        result.tail = True
        result.wide = wide
        result.split = split
        result.start_line = max(line + 1, self.split_line + TAIL_WAIT)
        self.blocks.append(result)
        self.pending.append((result.start_line + self.timing.decision, result))
        self.block_first = k + 1
        self.tail_wait = False
        if split:
            self.tail_first = k + 1
            self.split_line = line
            self.close_hold = 2
            self.tail_chain = True
            self.next_end = max(self.next_end, self.tail_first + CHAIN_ROOM)
        else:
            self.tail_end = None

    # A word position shown by a block result moves the open block's window in two steps, since the
    # scheduler has a cycle for each. The line after the decision places the window's center from the
    # state before that line's vectors. Before any window, the blocks are one word long and the open block
    # holds the word position inside its span. A position within WINDOW samples of the window moves it by
    # the difference. One further off starts a new window, on the first later word position inside the open
    # block. A block that ends in that line takes the new center on by one word.
    def place_window(self, absolute):
        if self.center is None:
            start = 8 * (self.next_end - self.vpw + 1)
            return start + (absolute - start) % self.word
        step = (absolute - self.center) % self.word
        if step >= self.word // 2:
            step -= self.word
        if abs(step) <= self.window_size():
            return self.center + step
        start = 8 * (self.block_first if self.tail_end is None else self.tail_end + 1)
        center = start + (absolute - start) % self.word
        if center <= absolute:
            raise ModelError("a new window before the word that placed it")
        return center

    # A later line without a block end moves the end to the window, or to the next vector once the window's
    # last vector has passed. A block holds two vectors at least, because the lanes hand a record to the
    # arbiter over two lines.
    def end_window(self):
        first = self.block_first if self.tail_end is None else self.tail_end + 1
        # after a second tail, the bound that the close set
        if self.tail_chain:
            first = self.tail_first + CHAIN_ROOM - 1 if self.tail_end is not None else self.block_first + CHAIN_ROOM - 4
        size = self.window_size()
        self.window_low = (self.center - size) // 8
        self.next_end = max((self.center + size) // 8, self.vectors_seen, first + 1)
        self.window_wide = size > WINDOW

    def capture(self, k, line):
        closing = self.state == CAPTURE and 8 * k + 7 >= self.field_start + 511
        for s in range(8):
            n = 8 * k + s
            if closing and n > self.field_start + 511:
                continue
            point = n % 512
            self.memory[point] = (int(self.sample_i[n]) * 128, int(self.sample_q[n]) * 128)
            self.memory_sample[point] = n
        if closing:
            self.close_field(line)

    def close_field(self, line):
        start = self.field_start
        for i in range(512):
            if self.memory_sample[(start + i) % 512] != start + i:
                raise ModelError(f"field at sample {start} not fully captured")
        rotation = start % 512
        bins = estimate_from_memory(self.memory, rotation, self.table, self.reference)
        self.estimates.append(Estimate(bins, start, rotation, line, list(self.memory)))
        self.state = ESTIMATE
        self.estimate_end_line = line + self.timing.estimate
        self.states.append((line, ESTIMATE))

    # block result at the control
    def decide(self, result, line):
        # A tail counts in place of a split block that was put aside. One that took the vector after the
        # window, after a split block that was taken in SEARCH and did not detect, is a result of its own,
        # but only if it is taken. In TRACK the window follows the word, so that vector holds no word, and
        # after a detecting split block the tail would restart the phase unit, whose angle the next word needs.
        optional = False
        if result.tail and not self.tail_armed:
            if not (result.wide and self.wide_armed):
                return
            optional = True
        self.tail_armed = False
        self.wide_armed = False
        self.start_angles(result)
        nlag = normalise_lag(result.lag, self.sizes.lag_bits)
        kp = result.peak_vector
        absolute = 8 * kp + result.lane
        position = absolute % self.word
        mb = result.cb[0] ** 2 + result.cb[1] ** 2
        qualified = result.metric >= self.threshold and result.metric >= 2 * mb

        # end marker: the turn from the last kept peak, counted in words from the two peaks' sample indices
        # (modulo 1024), against the last turn between kept peaks one word apart, or that turn doubled when
        # the peaks are two words apart. In TRACK a turn over three or four words is tested against the last
        # measured frequency over as many words.
        turn = peak_turn(result.ca, self.previous_ca)
        comparable = comparable_peaks(result.metric, self.previous_metric)
        apart = (absolute - self.previous_index) % SPAN_MODULO
        words = (apart + self.word // 2) // self.word
        words = words if words <= 4 else 0
        one_word = words == 1
        two_words = words == 2
        if self.flip_rule == "turn":
            if words <= 2:
                reference = self.word_reference if one_word else doubled_direction(self.word_reference)
                tested = self.word_reference_valid and words > 0
            else:
                known = self.state == TRACK and self.reference_frequency is not None
                reference = frequency_direction(self.reference_frequency, words) if known else (0, 0)
                tested = known
            flip = comparable and is_turn_flip(turn, reference, tested)
        else:
            flip = is_flip(nlag, self.previous, result.lag, result.metric, self.strong_lag)

        # A split block that misses waits for its tail, as if it had not come.
        if self.state == TRACK:
            # a word moves a sample a word at most, the missed words included
            taken = qualified and circular_distance(position, self.track_position, self.word) <= 1 + self.misses
        else:
            run = self.run if self.state == SEARCH else 0
            taken = qualified and (run == 0 or circular_distance(position, self.run_position, self.word) <= 1)
        if result.split and self.state in (SEARCH, TRACK) and not taken:
            self.tail_armed = True
            self.skip_phase = True
            return
        if optional and not taken:
            self.skip_phase = True
            return
        # the frequency that the next decision tests a turn over three or four words against
        visible = [frequency for first, frequency in self.reported_frequencies if first <= line]
        self.reference_frequency = visible[-1] if visible and self.state == TRACK else None
        if result.split and self.state == SEARCH and not (taken and self.run == 2):
            self.wide_armed = True

        # A word one sample off the previous result takes its frequency from the turn between peaks, when that
        # result was kept and its angle had finished. A word at the tracked position with no word missed since
        # takes it from its lag. A word after one missed word takes half the turn from the last hit, on the
        # side of the last reported frequency. Any other word has no measured frequency, so it is followed but
        # not reported.
        turned = self.since_kept == 0 and one_word and self.previous_position is not None and \
            comparable and circular_distance(position, self.previous_position, self.word) == 1
        stepped = turned and self.previous_phase_ready
        # a word one word after the last kept peak, within a sample of it and near it in metric, which after a
        # rephase takes its frequency from the turn between the two phases
        paired = self.since_kept == 0 and one_word and self.previous_position is not None and \
            comparable and circular_distance(position, self.previous_position, self.word) <= 1
        on_track = position == self.track_position and self.misses == 0
        # the detecting word's lag holds if the word before it lay at the same position
        on_run = self.since_kept == 0 and one_word and position == self.run_position
        bridged = not stepped and not on_track and self.misses == 1 and self.last_frequency is not None
        silent = not stepped and not bridged and not on_track
        self.previous = nlag

        kept = qualified and (self.state != TRACK or taken)
        self.since_kept_before = self.since_kept
        # A turn over one word is the next reference. In TRACK a turn over two to four words keeps the one
        # before, which the missed words left; any other kept turn leaves none, since its blocks did not follow
        # the words.
        if kept:
            if one_word:
                self.word_reference = turn_direction(turn)
                self.word_reference_valid = comparable
            elif not (self.state == TRACK and 2 <= words <= 4):
                self.word_reference_valid = False
            self.since_kept = 0
            self.previous_ca = result.ca
            self.previous_metric = result.metric
            self.previous_index = absolute
            self.previous_position = position
        else:
            self.since_kept = min(self.since_kept + 1, 2)

        if self.state == SEARCH:
            # A word that continues a run has its frequency measured as a hit's would be, but not reported.
            # A run that breaks or starts again drops those before it.
            if taken and self.run > 0:
                phase = cordic_angle(result.ca[0], result.ca[1])
                measured = None
                if self.rephase is not None:
                    # after a rephase the turn from the run word before, or that word's own turn
                    pair_phase, before_phase = self.rephase
                    measured = (phase - pair_phase) % 4096 if paired else (pair_phase - before_phase) % 4096
                elif stepped or on_run:
                    measured = (phase - self.previous_phase) % 4096 if stepped else cordic_angle(nlag[0], nlag[1])
                if measured is not None:
                    self.run_frequencies.append((line + FREQUENCY_LINES, measured))
                    self.measure_start = (result.start_line, self.run_frequencies)
                # a word of the run whose angles a close result would cut
                if self.run in (1, 2) and self.since_kept_before == 0 and one_word and self.previous_phase_ready:
                    self.rephase_word = (result.start_line, result.ca, self.previous_phase)
            else:
                self.run_frequencies = []
            if taken:
                self.run += 1
            elif qualified:
                self.run = 1
            else:
                self.run = 0
            if qualified:
                self.run_position = position
                self.follow_at = absolute
            if self.run == 3:
                self.detect(result, line, position, flip)
        elif self.state == TRACK:
            rephase_measure = False
            if self.rephase is not None:
                # The frequency unit took the detecting word's phase again, so a hit a word after it within a
                # sample takes its turn from it, and any other result, hit or miss, measures the detecting
                # word's turn instead.
                pair_phase, before_phase = self.rephase
                rephase_measure = not (taken and paired)
                if rephase_measure:
                    self.reported_frequencies.append((line + FREQUENCY_LINES, (pair_phase - before_phase) % 4096))
                    self.measure_start = (result.start_line, self.reported_frequencies)
            if taken:
                if self.rephase is not None:
                    self.hit(result, line, position, nlag, flip, not rephase_measure, rephase_measure, False,
                             turn_from=self.rephase[0])
                else:
                    self.hit(result, line, position, nlag, flip, stepped, silent, bridged)
                self.follow_at = absolute
            else:
                self.misses += 1
                # the open block's window widens from the same center
                self.follow_at = self.center
                if self.misses == 4:
                    self.state = SEARCH
                    self.run = 0
                    self.states.append((line, SEARCH))

    # The phase unit starts on every result that is taken. Its last angle is kept as the previous phase
    # when it had the time to finish, except after a split block that waits for its tail. The frequency unit
    # starts on the result's lag, or after a run word whose angles this result cuts, on that word's Ca.
    def start_angles(self, result):
        self.rephase = None
        if self.rephase_word is not None:
            start, ca, before = self.rephase_word
            self.rephase_word = None
            if result.start_line - start < ANGLE_LINES:
                self.rephase = (cordic_angle(*ca), before)
        if self.measure_start is not None:
            start, frequencies = self.measure_start
            if result.start_line - start < ANGLE_LINES and frequencies:
                frequencies.pop()
        self.measure_start = None
        if self.skip_phase:
            self.skip_phase = False
        elif self.rephase is not None:
            # the phase before the run word stays; the run word's own phase is cut
            self.previous_phase_ready = False
        else:
            self.previous_phase = cordic_angle(*self.last_start_ca)
            self.previous_phase_ready = self.last_start_line is not None and \
                result.start_line - self.last_start_line >= ANGLE_LINES
        self.last_start_line = result.start_line
        self.last_start_ca = result.ca

    def detect(self, result, line, position, flip):
        kp = result.peak_vector
        self.detections.append(dict(line=line, block=result.index, peak_vector=kp, lane=result.lane, flip=flip,
                                    peak_line=int(self.vector_lines[kp])))
        if flip:
            self.arm(8 * kp + result.lane + 1, line)
            return
        self.state = TRACK
        self.states.append((line, TRACK))
        self.track_position = position
        self.misses = 0
        self.last_frequency = None
        # the run's measured frequencies are for the tracker only, since the bridge after one missed word asks
        # for a reported one
        self.reported_frequencies = self.run_frequencies
        self.run_frequencies = []

    def hit(self, result, line, position, nlag, flip, stepped=False, silent=False, bridged=False, turn_from=None):
        kp = result.peak_vector
        phase = cordic_angle(result.ca[0], result.ca[1])
        if stepped:
            frequency = (phase - (self.previous_phase if turn_from is None else turn_from)) % 4096
        elif bridged:
            # The end marker's half turn of sign is taken out before halving and put back after, as its lag
            # and its stepped turn carry it.
            marker = 2048 if flip else 0
            half = ((phase - self.hit_phase - marker) % 4096) >> 1
            other = (half + 2048) % 4096
            nearer = circular_distance(half, self.last_frequency, 4096) <= \
                circular_distance(other, self.last_frequency, 4096)
            frequency = ((half if nearer else other) + marker) % 4096
        else:
            frequency = cordic_angle(nlag[0], nlag[1])
        if turn_from is None or not silent:
            self.hit_phase = phase
        if not silent:
            self.last_frequency = frequency
            self.reported_frequencies.append((line + FREQUENCY_LINES, frequency))
        if flip:
            frequency = (frequency + 2048) % 4096
        magnitude = result.metric >> (self.sizes.metric_bits - 16)
        word = pack_report(position, phase, frequency, magnitude, int(flip))
        if not silent:
            self.reports.append(Report(word, position, phase, frequency, magnitude, int(flip), kp, result.lane,
                                       result.metric, result.last, int(self.vector_lines[kp]), result.start_line))
        self.track_position = position
        self.misses = 0
        if flip:
            self.arm(8 * kp + result.lane + 1, line)

    # A field whose first vector came before capture restarted after the last estimate is not captured, and
    # the engine searches again with the front estimate as it was.
    def arm(self, start, line):
        if start // 8 < self.capture_from:
            self.state = SEARCH
            self.run = 0
            self.states.append((line, SEARCH))
            return
        self.field_start = start
        self.state = CAPTURE
        self.states.append((line, CAPTURE))
        if (start + 511) // 8 < self.vectors_seen:
            raise ModelError("field closed before it was armed")


@dataclass
class Stream:
    line_count: int
    vector_lines: np.ndarray
    sample_i: np.ndarray
    sample_q: np.ndarray
    arrays: LaneArrays
    mode: int
    corr_bits: int


def prepare(valid, data_i, data_q, mode, corr_bits=6, rounding=round_sample):
    vector_lines, sample_i, sample_q = split_lines(valid, data_i, data_q)
    arrays = lane_arrays(sample_i, sample_q, mode, corr_bits, rounding)
    return Stream(len(valid), vector_lines, sample_i, sample_q, arrays, mode, corr_bits)


def run_stream(stream, threshold=DEFAULT_THRESHOLD, table=None, reference=None, timing=None,
               strong_lag=True, flip_rule="turn"):
    table = table if table is not None else twiddle_table()
    reference = reference if reference is not None else [(32767, 0)] * 512
    timing = timing if timing is not None else Timing()
    engine = Engine(stream.arrays, stream.vector_lines, stream.sample_i, stream.sample_q, stream.mode,
                    stream.corr_bits, threshold, table, reference, timing, strong_lag, flip_rule)
    engine.run_lines(stream.line_count)
    return Result(engine.reports, engine.estimates, engine.blocks, engine.detections, engine.states)


def run_model(valid, data_i, data_q, mode, corr_bits=6, threshold=DEFAULT_THRESHOLD, table=None,
              reference=None, timing=None, rounding=round_sample, strong_lag=True, flip_rule="turn"):
    """Reports and estimates of a stim stream that starts at a lane clear."""
    stream = prepare(valid, data_i, data_q, mode, corr_bits, rounding)
    return run_stream(stream, threshold, table, reference, timing, strong_lag, flip_rule)
