#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acq_model import (DEFAULT_THRESHOLD, GA64, GA128, GB64, GB128, MODE_N, MODE_W, Estimate, ModelError,  # noqa: E402
                       Result, Timing, estimate_from_field, prepare, round_sample_wrapping, run_stream,
                       twiddle_table, vectors_per_word, word_samples)
from frames import (SAMPLE_RATE, Frame, build_stream, frame_chips, full_scale_stream,  # noqa: E402
                    reference_spectrum, reference_words, to_lines, twiddle_words)

COMMAND = "python3 model/make_cases.py"
DECISIONS = range(10, 15)
ESTIMATES = (2000, 3000)
# The RTL's decision comes 14 lines after a block's last vector, which the step cases' bench runs pin down.
NOMINAL = Timing(decision=14, estimate=2800)
ESTIMATE_WAIT = 3000
SEED = 2024


def package_corr_bits():
    """CORR_BITS as the RTL package sets it, so that the bench's cases follow the RTL."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "acq_pkg.sv")
    with open(path) as package:
        found = re.search(r"parameter\s+int\s+CORR_BITS\s*=\s*(\d+)", package.read())
    return int(found.group(1))


CORR_BITS = package_corr_bits()


def threshold_for(corr_bits):
    shift = 2 * (corr_bits - 6)
    return DEFAULT_THRESHOLD << shift if shift >= 0 else DEFAULT_THRESHOLD >> -shift


# frame placement

def place(mode, frames, lead_words=3, wait=ESTIMATE_WAIT, tail=64, phases=None, rotations=None, between=None):
    """Set each frame's field start and return the stream length in samples.

    A frame's preamble starts only after the previous estimate has surely ended, so the
    expected output does not depend on the engine's estimate time. A stream whose frames
    give no estimate can set a shorter gap between frames.
    """
    word = word_samples(mode)
    between = wait if between is None else between
    cursor = lead_words * word
    last_field_end = 0
    for index, frame in enumerate(frames):
        preamble, _, _, _ = frame_chips(frame, mode)
        start = cursor + len(preamble)
        phase = phases[index] if phases else None
        rotation = rotations[index] if rotations else None
        while (phase is not None and start % 8 != phase) or (rotation is not None and start % 512 != rotation):
            start += 1
        frame.field_start = start
        last_field_end = start + 511
        cursor = start + 512 + 8 * between + 2 * word
    total = last_field_end + 1 + 8 * (wait + tail)
    return total + (-total) % 8


def expected_frequency(frame, mode):
    return frame.cfo_hz * word_samples(mode) / SAMPLE_RATE[mode] * 4096


# checks of the expected output

def reports_of(result, frame):
    first = frame.info["start"]
    last = frame.info["field_end"]
    return [r for r in result.reports if first <= 8 * r.peak_vector + r.lane <= last]


def check_tracked(result, frame, mode, end_expected=True):
    """Each reported word once, consecutive words, the end marker last."""
    reports = reports_of(result, frame)
    if not reports:
        raise AssertionError(f"frame at {frame.field_start}: no report")
    words = frame.info["word_ends"]
    peaks = [8 * r.peak_vector + r.lane for r in reports]
    for peak in peaks:
        if peak not in words:
            raise AssertionError(f"report at sample {peak} is not a word of the frame")
    indices = [words.index(peak) for peak in peaks]
    if indices != list(range(indices[0], indices[0] + len(indices))):
        raise AssertionError(f"words reported out of order or twice: {indices}")
    ends = [r.end for r in reports]
    if end_expected:
        if indices[-1] != len(words) - 1 or ends != [0] * (len(ends) - 1) + [1]:
            raise AssertionError("end marker not reported last")
    elif any(ends):
        raise AssertionError("unexpected end marker")
    return reports


def check_estimate_start(result, frame):
    starts = [e.field_start for e in result.estimates]
    if frame.field_start not in starts:
        raise AssertionError(f"no estimate for the field at {frame.field_start}: {starts}")


def check_frequency(reports, frame, mode, tolerance):
    expected = expected_frequency(frame, mode)
    for report in reports:
        error = (report.frequency - expected + 2048) % 4096 - 2048
        if abs(error) > tolerance:
            raise AssertionError(f"frequency {report.frequency} against {expected:.1f}")


# A block end that the realignment moves can fall one vector either side with the decision latency, which
# moves the report's line but not its word, so the block line is left out. The first block ends that follow
# a word position are placed by the decision, so whether the word right after the detecting one is
# reported depends on the latency too; words within 16 lines of the detecting word are left out.
def signature(result):
    detected = [d["peak_line"] for d in result.detections]

    def required(report):
        before = [line for line in detected if line < report.peak_line]
        return not before or report.peak_line - before[-1] >= AFTER_DETECTION

    return ([(r.word, r.peak_line) for r in result.reports if required(r)],
            [(e.bins, e.last_line) for e in result.estimates])


def run_checked(stream, threshold, reference):
    """Nominal run, and the same reports and estimates for every latency the engine may have."""
    nominal = run_stream(stream, threshold, reference=reference, timing=NOMINAL)
    reference_signature = signature(nominal)
    for decision in DECISIONS:
        for estimate in ESTIMATES:
            other = run_stream(stream, threshold, reference=reference,
                               timing=Timing(decision=decision, estimate=estimate))
            if signature(other) != reference_signature:
                raise AssertionError(f"output depends on the latency (decision {decision}, estimate {estimate})")
    return nominal


# cases

class Case:
    def __init__(self, name, mode, frames, total, corr_bits=CORR_BITS, threshold=None, noise=0.0, gaps=(),
                 full_scale=False, note=""):
        self.name = name
        self.mode = mode
        self.frames = frames
        self.total = total
        self.corr_bits = corr_bits
        self.threshold = threshold if threshold is not None else threshold_for(corr_bits)
        self.noise = noise
        self.gaps = gaps
        self.full_scale = full_scale
        self.note = note

    def stream(self):
        if self.full_scale:
            sample_i, sample_q = full_scale_stream(self.mode, self.frames, self.total)
        else:
            sample_i, sample_q = build_stream(self.mode, self.frames, self.total, self.noise, seed=SEED)
        return sample_i, sample_q


def case_workload(mode):
    if mode == MODE_W:
        offsets = (2e6, -7e6, 25e6)
        taps = ((1.0,), (1.0, 0.25 - 0.2j), (0.9, 0.0, 0.3j, -0.1))
    else:
        offsets = (1e6, -4e6, 12e6)
        taps = ((1.0,), (1.0, 0.2 + 0.25j), (0.9, 0.3j, 0.0, -0.15))
    frames = [Frame(0, words=10, amplitude=amplitude, phase=phase, cfo_hz=offset, taps=tap, seed=10 + i,
                    data_blocks=5)
              for i, (offset, tap, amplitude, phase) in enumerate(zip(offsets, taps, (70, 90, 60), (0.3, 2.0, -1.2)))]
    total = place(mode, frames, phases=(5, 2, 7))
    name = "workload_w" if mode == MODE_W else "workload_n"
    case = Case(name, mode, frames, total, noise=2.0,
                note="three frames back to back, offsets " + ", ".join(f"{f / 1e6:+g} MHz" for f in offsets))

    def check(result):
        for frame in frames:
            check_tracked(result, frame, mode)
            check_estimate_start(result, frame)
        assert len(result.estimates) == len(frames)
    case.check = check
    return case


def case_dr1(mode):
    """+1 sample a word from a word on lane 7, -1 sample a word from a word on lane 0.

    Every Ga word is one sample off the word before it, and -Ga follows the last Ga word
    by exactly one word. The lag of a stepped word is weak, and in N it points against
    the offset's turn. The end marker is found from the turn between peaks, so both
    frames give an estimate in both modes.
    """
    name = "dr1_w" if mode == MODE_W else "dr1_n"
    word = word_samples(mode)
    end_found = True
    between = ESTIMATE_WAIT

    def build(shift_late, shift_early):
        frames = [Frame(0, words=16, amplitude=80, cfo_hz=1e6, drift=+1, seed=20, data_blocks=3),
                  Frame(0, words=16, amplitude=80, cfo_hz=-1e6, drift=-1, seed=21, data_blocks=3)]
        total = place(mode, frames, between=between)
        frames[0].field_start += shift_late
        frames[1].field_start += shift_early
        return Case(name, mode, frames, total, noise=1.0,
                    note="+1 sample a word from lane 7, then -1 sample a word from lane 0")

    def outcome(result, frame):
        """Every word once up to -Ga, with or without its end marker as the mode gives."""
        reports = check_tracked(result, frame, mode, end_expected=end_found)
        if 8 * reports[-1].peak_vector + reports[-1].lane != frame.info["word_ends"][-1]:
            raise AssertionError("-Ga not reported")
        captured = frame.field_start in [e.field_start for e in result.estimates]
        if captured != end_found:
            raise AssertionError(f"frame at {frame.field_start}: estimate {captured}, expected {end_found}")
        return reports

    def first_lane(case, index):
        sample_i, sample_q = case.stream()
        valid, data_i, data_q = to_lines(sample_i, sample_q)
        result = run_stream(prepare(valid, data_i, data_q, mode, case.corr_bits), case.threshold, timing=NOMINAL)
        reports = reports_of(result, case.frames[index])
        return reports[0].lane if reports else None

    # place each frame so that its first reported word is on the edge lane
    shifts = [0, 0]
    for index, lane in ((0, 7), (1, 0)):
        for shift in range(word):
            shifts[index] = shift
            if first_lane(build(*shifts), index) == lane:
                break
        else:
            raise AssertionError(f"{name}: no frame placement found")
    case = build(*shifts)
    frames = case.frames

    def check(result):
        late = outcome(result, frames[0])
        early = outcome(result, frames[1])
        for reports, first, second in ((late, 7, 0), (early, 0, 7)):
            lanes = [r.lane for r in reports]
            assert lanes[0] == first and lanes[1] == second, lanes
        assert len(result.reports) == len(late) + len(early), "reports outside the frames"
    case.check = check
    return case


def case_step_end(mode):
    """A step of one sample after every Ga word, the last one included.

    The step just before -Ga leaves -Ga's own lag weak. The end marker must still be found
    and the field captured.
    """
    name = "step_end_w" if mode == MODE_W else "step_end_n"
    frames = [Frame(0, words=12, amplitude=80, phase=0.6, cfo_hz=1.5e6, drift=+1, steps=tuple(range(12)), seed=25,
                    data_blocks=3),
              Frame(0, words=12, amplitude=80, phase=-2.0, cfo_hz=-1e6, drift=-1, steps=tuple(range(12)), seed=26,
                    data_blocks=3)]
    total = place(mode, frames, phases=(2, 6))
    streamed = frames
    if mode == MODE_W:
        # Two lone Ga words end 3 samples before the first frame starts, in the block before its
        # first word, so that word restarts the detection run away from the run position.
        lead = Frame(0, words=2, amplitude=80, phase=0.6, end_marker=False, field_kind="none", data_blocks=0,
                     seed=24)
        preamble, _, _, _ = frame_chips(frames[0], mode)
        lead.field_start = frames[0].field_start - len(preamble) - 3
        streamed = [lead] + frames
    case = Case(name, mode, streamed, total, noise=1.0,
                note="+1 sample after every Ga word, then -1 sample, a step just before -Ga in both")

    def check(result):
        for frame in frames:
            reports = check_tracked(result, frame, mode)
            if 8 * reports[-1].peak_vector + reports[-1].lane != frame.info["word_ends"][-1]:
                raise AssertionError("-Ga not reported")
            check_estimate_start(result, frame)
        assert len(result.estimates) == len(frames)
        assert len(result.reports) == sum(len(reports_of(result, frame)) for frame in frames)
    case.check = check
    return case


def case_dr4(mode, phases):
    frames = [Frame(0, words=9, amplitude=75, phase=0.4 * i, cfo_hz=(i - 3) * 1e6, taps=(1.0, 0.2j),
                    seed=30 + i, data_blocks=5) for i in range(len(phases))]
    total = place(mode, frames, phases=phases)
    name = "dr4" if mode == MODE_W else "dr4_n"
    case = Case(name, mode, frames, total, noise=1.5,
                note="field start phases " + ", ".join(str(p) for p in phases))

    def check(result):
        for frame in frames:
            check_tracked(result, frame, mode)
            check_estimate_start(result, frame)
        assert sorted(e.field_start % 8 for e in result.estimates) == sorted(phases)
    case.check = check
    return case


def case_dr5():
    mode = MODE_W
    frames = [Frame(0, words=9, amplitude=80, field_kind="impulse", data_blocks=0, seed=40),
              Frame(0, words=9, amplitude=80, cfo_hz=3e6, taps=(1.0, -0.3j), seed=41, data_blocks=5)]
    total = place(mode, frames, rotations=(0, 64))
    case = Case("dr5", mode, frames, total, noise=0.0,
                note="impulse at field sample 64 (rotation 0), then a field with rotation 64")

    def check(result):
        for frame in frames:
            check_tracked(result, frame, mode)
            check_estimate_start(result, frame)
        assert [e.rotation for e in result.estimates] == [0, 64]
        impulse = [point for point in result.estimates[0].captured if point != (0, 0)]
        assert impulse == [(127 * 128, 0)], impulse
    case.check = check
    return case


def case_dr6(mode):
    offset = 2e6 if mode == MODE_W else 1e6
    frames = [Frame(0, words=10, amplitude=100, phase=1.0, cfo_hz=offset, seed=50, data_blocks=4)]
    total = place(mode, frames, phases=(3,))
    name = "dr6_w" if mode == MODE_W else "dr6_n"
    case = Case(name, mode, frames, total, noise=1.0, note=f"offset {offset / 1e6:+g} MHz")

    def check(result):
        reports = check_tracked(result, frames[0], mode)
        check_frequency(reports, frames[0], mode, tolerance=8)
        check_estimate_start(result, frames[0])
    case.check = check
    return case


def case_dr8(corr_bits):
    mode = MODE_W
    frames = [Frame(0, words=9, seed=60, data_blocks=3)]
    total = place(mode, frames, phases=(6,))
    case = Case(f"dr8_cb{corr_bits}", mode, frames, total, corr_bits=corr_bits, full_scale=True,
                note=f"full-scale preamble at CORR_BITS {corr_bits}")

    def check(result):
        check_tracked(result, frames[0], mode)
        check_estimate_start(result, frames[0])
    case.check = check
    return case


def case_loss():
    mode = MODE_W
    gains = (1, 1, 1, 1, 1, 1, 0.8, 0.55, 0.3, 0.25, 0.2)
    faded = Frame(0, words=10, amplitude=70, gains=gains, cfo_hz=-2e6, seed=70, data_blocks=2)
    late = Frame(0, words=8, skip_words=6, amplitude=70, cfo_hz=4e6, seed=71, data_blocks=5)
    frames = [faded, late]
    total = place(mode, frames, wait=0)
    end = late.field_start + 512 + 8 * (ESTIMATE_WAIT + 64)
    total = end + (-end) % 8
    case = Case("loss", mode, frames, total, noise=1.5,
                note="faded preamble with the end marker lost, then a search that starts at word 7")

    def check(result):
        check_tracked(result, faded, mode, end_expected=False)
        assert not reports_of(result, late), "reports from the late frame"
        assert [e.field_start for e in result.estimates] == [late.field_start]
        assert result.detections[-1]["flip"]
    case.check = check
    return case


def case_gaps(mode):
    if mode == MODE_W:
        frames = [Frame(0, words=10, amplitude=70, cfo_hz=3e6, taps=(1.0, 0.2 - 0.1j), seed=80, data_blocks=4)]
        phases = (4,)
    else:
        frames = [Frame(0, words=10, amplitude=70, cfo_hz=1e6, taps=(1.0, 0.15 + 0.1j), seed=81, data_blocks=4)]
        phases = (6,)
    total = place(mode, frames, phases=phases)
    name = "gaps" if mode == MODE_W else "gaps_n"
    case = Case(name, mode, frames, total, noise=1.5,
                note="1, 4 and 16 invalid lines inside words and after words' last vectors, 1 inside the field")

    # (word, lines inside it, lines after its last vector)
    def gaps_for(frame):
        ends = frame.info["word_ends"]
        vectors = vectors_per_word(mode)
        plan = ((4, 1, 16), (5, 4, 1), (6, 16, 4), (7, 1, 0), (8, 0, 4), (9, 0, 16))
        gaps = [(ends[1] // 8 - 2, 2), ((frame.field_start + 200) // 8, 1)]
        for word, inside, after in plan:
            if inside:
                gaps.append((ends[word] // 8 - vectors // 2, inside))
            if after:
                gaps.append((ends[word] // 8 + 1, after))
        return tuple(gaps)
    case.gaps_for = gaps_for

    def check(result):
        check_tracked(result, frames[0], mode)
        check_estimate_start(result, frames[0])
    case.check = check
    return case


# stepped words against the requirements, listed in words.hex

FIRST_REQUIRED = 6


def word_ends(frame, mode):
    """Last sample of each word of a placed frame, the end marker's included."""
    preamble, _, _, ends = frame_chips(frame, mode)
    start = frame.field_start - len(preamble)
    return [start + end for end in ends]


def preamble_words(ends, frequency, detecting=None):
    """(last sample, end marker, report required, frequency field, detecting word's last sample) of each word.

    Without a detecting word, tracking has surely begun by the seventh Ga word, so a report is required
    from there on. With one, the lines decide when the case is written (see required_on_lines). The
    engine may report earlier words too, and those reports are checked as well.
    """
    expected = int(np.floor(frequency + 0.5)) % 4096
    last = len(ends) - 1
    return [(end, index == last, index == last or detecting is not None or index >= FIRST_REQUIRED, expected,
             detecting) for index, end in enumerate(ends)]


def required_on_lines(words, lines):
    """Report flags of listed words: the end marker, and every word AFTER_DETECTION lines past detection."""
    flags = []
    for end, marker, required, _, detecting in words:
        if detecting is not None and not marker:
            required = required and lines[end // 8] - lines[detecting // 8] >= AFTER_DETECTION
        flags.append(required)
    return flags


BLOCK_TO_REPORT = 20


def judge_reports(words, flags, lines, reports):
    """Requirement figures of a list of reports against the listed words, as the testbench counts them."""
    outcome = dict(required=sum(flags), reported=0, lost=0, late=0, worst=0, unmatched=0, frequency=0)
    seen = set()
    ends = [word[0] for word in words]
    for report in reports:
        peak = 8 * report.peak_vector + report.lane
        if peak not in ends or peak in seen:
            outcome["unmatched"] += 1
            continue
        seen.add(peak)
        index = ends.index(peak)
        latency = report.block_last_line + BLOCK_TO_REPORT - lines[peak // 8]
        outcome["reported"] += 1
        outcome["worst"] = max(outcome["worst"], latency)
        outcome["late"] += latency > 24
        error = abs((report.frequency - words[index][3] + 2048) % 4096 - 2048)
        outcome["frequency"] = max(outcome["frequency"], error)
    outcome["lost"] = sum(1 for end, flag in zip(ends, flags) if flag and end not in seen)
    return outcome


def pieces_of_preamble(words, steps, **options):
    """Frames that send one preamble with steps in both directions.

    A frame steps its words one way only, so the preamble is cut after each stepped word and
    the pieces are laid back to back. steps maps a word to the move of the word after it.
    """
    pieces = []
    first = 0
    for word in sorted(steps):
        pieces.append(Frame(0, words=word - first + 1, drift=steps[word], steps=(word - first,), end_marker=False,
                            field_kind="none", data_blocks=0, **options))
        first = word + 1
    pieces.append(Frame(0, words=words - first, data_blocks=3, **options))
    return pieces


def place_pieces(mode, pieces, phase, lead_words=3, wait=ESTIMATE_WAIT, tail=64):
    """Lay the pieces of one preamble back to back with the field at the phase; returns the stream length."""
    lengths = [len(frame_chips(piece, mode)[0]) for piece in pieces]
    cursor = lead_words * word_samples(mode)
    cursor += (phase - cursor - sum(lengths)) % 8
    for piece, length in zip(pieces, lengths):
        cursor += length
        piece.field_start = cursor
    end = cursor + 512 + 8 * (wait + tail)
    return end + (-end) % 8


# (word, move of that word, invalid lines): +1 from lane 7 into the guard vector with the gap before
# it, -1 from lane 0 to lane 7 of the vector before with the gap after it
STEP_GAPS = ((7, +1, 3), (11, -1, 3), (15, +1, 4), (19, -1, 4), (23, +1, 16), (27, -1, 16))


def case_step_gap(mode):
    """Words that step across a vector next to a gap, each gap length once for each direction.

    The first Ga word is on lane 7. A word that moves one sample later lands on lane 0 of its
    block's guard vector, which a gap holds back. A word that moves one sample earlier lands on
    lane 7 of the vector before, which a gap follows. Three unstepped words separate them.
    """
    name = "step_gap_w" if mode == MODE_W else "step_gap_n"
    offset = 1.5e6 if mode == MODE_W else 1e6
    vectors = vectors_per_word(mode)
    steps = {word - 1: move for word, move, _ in STEP_GAPS}
    pieces = pieces_of_preamble(30, steps, amplitude=80, phase=0.4, cfo_hz=offset, seed=27)
    total = place_pieces(mode, pieces, phase=0)
    ends = [end for piece in pieces for end in word_ends(piece, mode)]
    gaps = tuple((ends[word] // 8 + (0 if move > 0 else 1), count) for word, move, count in STEP_GAPS)
    case = Case(name, mode, pieces, total, noise=1.0, gaps=gaps,
                note="steps across a vector into and before gaps of 3, 4 and 16 lines")
    case.words = preamble_words(ends, expected_frequency(pieces[0], mode))
    case.frame_count = 1

    # lanes and vectors of each stepped word, from the placement
    for word, move, _ in STEP_GAPS:
        before, after = ends[word - 1], ends[word]
        lanes = (7, 0) if move > 0 else (0, 7)
        if word <= FIRST_REQUIRED:
            raise AssertionError(f"{name}: word {word} steps before tracking has surely begun")
        if (before % 8, after % 8) != lanes:
            raise AssertionError(f"{name}: word {word} on lane {after % 8} after lane {before % 8}")
        if after // 8 - before // 8 != vectors + move:
            raise AssertionError(f"{name}: word {word} in vector {after // 8}, the word before in {before // 8}")
    stepped = [word for word, _, _ in STEP_GAPS]
    if min(b - a for a, b in zip(stepped, stepped[1:])) < 4:
        raise AssertionError(f"{name}: stepped words closer than four words")

    def check_lines(valid):
        """Exactly the planned invalid lines, each run next to its stepped word's vector."""
        lines = np.nonzero(valid)[0]
        for word, move, count in STEP_GAPS:
            vector = ends[word] // 8 + (0 if move > 0 else 1)
            if lines[vector] - lines[vector - 1] != count + 1:
                raise AssertionError(f"{name}: no gap of {count} lines before vector {vector}")
        if np.count_nonzero(~valid) != sum(count for _, _, count in STEP_GAPS):
            raise AssertionError(f"{name}: invalid lines outside the planned gaps")
    case.check_lines = check_lines

    # The model still loses or delays the stepped words, so only the field is taken from it.
    def check(result):
        check_estimate_start(result, pieces[-1])
        assert len(result.estimates) == 1
    case.check = check
    return case


def case_step_freq(mode):
    """A step of +1 sample after every other Ga word, then -1, the last Ga word included.

    Each stepped word is one sample off the word before it, and so is -Ga. The words between
    them are not, and their frequency field comes from a full lag.
    """
    name = "step_freq_w" if mode == MODE_W else "step_freq_n"
    stepped = tuple(range(1, 14, 2))
    frames = [Frame(0, words=14, amplitude=80, phase=0.9, cfo_hz=1.5e6, drift=+1, steps=stepped, seed=28,
                    data_blocks=3),
              Frame(0, words=14, amplitude=80, phase=-1.3, cfo_hz=-1.5e6, drift=-1, steps=stepped, seed=29,
                    data_blocks=3)]
    total = place(mode, frames, phases=(1, 5))
    case = Case(name, mode, frames, total, noise=1.0,
                note="+1 sample after every other Ga word at +1.5 MHz, then -1 at -1.5 MHz")
    case.words = []
    for frame in frames:
        ends = word_ends(frame, mode)
        for index in range(1, len(ends)):
            move = frame.drift if index - 1 in stepped else 0
            if ends[index] - ends[index - 1] != word_samples(mode) + move:
                raise AssertionError(f"{name}: word {index} is not {move:+d} from the word before")
        case.words += preamble_words(ends, expected_frequency(frame, mode))

    def check(result):
        for frame in frames:
            check_estimate_start(result, frame)
        assert len(result.estimates) == len(frames)
    case.check = check
    return case


# requirement cases: several frames a case, checked from words.hex and the estimates alone

DETECTING_WORD = 2
# A word is required when its vector reaches the pins this many lines after the detecting word's vector.
AFTER_DETECTION = 16
# meta word 15
REQUIREMENT_ONLY = 1


class Plan:
    """One preamble of a requirement case: the moves, fades and gaps of its words, and where it starts.

    moves maps a word to its move against the word before it, fades a word to its gain, and gaps holds
    (word, vectors after the word's vector, lines): the lines go before that vector. lead places the
    preamble's first sample, counted from the first whole word of samples at or after the earliest start
    that the estimate wait allows.

    The carrier is offset in Hz, or steps in frequency steps a word (turns/4096 over one word), which then
    sets the listed frequency field as round(steps). drift = (word, move) moves every word from that one on,
    the end marker included, by move against the word before it. A word whose fade leaves its clean metric
    below THRESHOLD is missed: it is listed and not required, and neither is the first word after two
    missed words (specification, Known limitations). A plan without end_marker sends Ga words only, with no
    field, and the next plan may follow it after FOLLOW_WORDS words. A plan that is not estimated holds a
    field that the engine must not capture: its words are listed and none is required, and it adds no
    estimate. after places a plan's end marker's last sample that many samples after the first sample of
    the previous plan's closing vector (the vector that holds the last sample of its field), in place of
    lead. report_from requires every word from that one on, in place of the line rule, and noise sets the
    noise of the plan's stretch of the stream in place of the case's.
    """

    def __init__(self, label, words=16, moves=None, fades=None, gaps=(), lead=0, offset=None, seed=27,
                 steps=None, amplitude=80, phase=0.4, drift=None, end_marker=True, estimated=True, after=None,
                 report_from=None, noise=None):
        self.label = label
        self.words = words
        self.moves = dict(moves or {})
        if drift is not None:
            first, move = drift
            self.moves.update({word: move for word in range(first, words + (1 if end_marker else 0))})
        self.fades = dict(fades or {})
        self.gaps = tuple(gaps)
        self.lead = lead
        self.offset = offset
        self.steps = steps
        self.amplitude = amplitude
        self.phase = phase
        self.seed = seed
        self.end_marker = end_marker
        self.estimated = estimated and end_marker
        self.after = after
        self.report_from = report_from
        self.noise = noise
        self.pieces = []
        self.ends = []

    def build(self, mode):
        if self.steps is not None:
            offset = self.steps / 4096 * SAMPLE_RATE[mode] / word_samples(mode)
        else:
            offset = self.offset if self.offset is not None else (1.5e6 if mode == MODE_W else 1e6)
        # A move of one sample keeps the detection run going (d <= 1), so the third word still detects.
        if any(word <= DETECTING_WORD and abs(move) != 1 for word, move in self.moves.items()):
            raise AssertionError(f"{self.label}: a word up to the detecting word moves by more than a sample")
        steps = {word - 1: move for word, move in self.moves.items()}
        self.pieces = pieces_of_preamble(self.words, steps, amplitude=self.amplitude, phase=self.phase,
                                         cfo_hz=offset, seed=self.seed)
        if not self.end_marker:
            last = self.pieces[-1]
            last.end_marker, last.field_kind, last.data_blocks = False, "none", 0
        first = 0
        for piece in self.pieces:
            count = piece.words + (1 if piece.end_marker else 0)
            piece.gains = tuple(self.fades.get(first + index, 1.0) for index in range(count))
            first += piece.words
        self.frequency = (self.steps if self.steps is not None
                          else offset * word_samples(mode) / SAMPLE_RATE[mode] * 4096)
        return self

    def length(self, mode):
        return sum(len(frame_chips(piece, mode)[0]) for piece in self.pieces)

    def lay(self, mode, start):
        cursor = start
        for piece in self.pieces:
            cursor += len(frame_chips(piece, mode)[0])
            piece.field_start = cursor
        self.ends = [end for piece in self.pieces for end in word_ends(piece, mode)]
        return cursor

    def gap_list(self):
        return [(self.ends[word] // 8 + after, lines) for word, after, lines in self.gaps]

    def missed(self, mode, threshold):
        """Words whose clean metric, (word length x amplitude x gain) squared, lies below THRESHOLD."""
        scale = 4.0 ** (CORR_BITS - 8)
        return {index for index, gain in self.fades.items()
                if (word_samples(mode) * self.amplitude * gain) ** 2 * scale < threshold}

    def words_list(self, mode, threshold):
        words = preamble_words(self.ends, self.frequency, detecting=self.ends[DETECTING_WORD])
        missed = self.missed(mode, threshold)
        # the first word after two missed words has no measured frequency (specification, Known limitations)
        exempt = {index for index in range(2, len(words)) if {index - 1, index - 2} <= missed}
        listed = []
        for index, (end, marker, required, frequency, detecting) in enumerate(words):
            marker = marker and self.end_marker
            if self.report_from is not None:
                required, detecting = index >= self.report_from, None
            if not self.estimated and self.end_marker:
                required, detecting = False, None
            # a missed word cannot qualify, so it is listed but never required
            listed.append((end, marker, required and index not in missed and index not in exempt, frequency,
                           detecting))
        return listed


# words of silence after a preamble without end marker: the track is lost after 4 misses, then SEARCH
FOLLOW_WORDS = 8


def lay_plans(mode, plans, wait=ESTIMATE_WAIT, tail=64):
    """Place the preambles one after another, each lead samples after its earliest start.

    Each plan's stretch of the stream, for its noise, runs from its earliest start to the next one's.
    """
    word = word_samples(mode)
    earliest = 3 * word
    field_end = 0
    previous_field = None
    for plan in plans:
        plan.stretch = earliest
        if plan.after is not None:
            if previous_field is None:
                raise AssertionError(f"{plan.label}: placed after a field, but no field comes before it")
            marker_end = plan.lay(mode, 0) - 1
            start = 8 * ((previous_field + 511) // 8) + plan.after - marker_end
            if start < previous_end:
                raise AssertionError(f"{plan.label}: placed inside the previous frame")
            plan.stretch = start
        else:
            start = earliest + (-earliest) % word + plan.lead
        field_start = plan.lay(mode, start)
        if plan.end_marker:
            field_end = field_start + 511
            previous_field = field_start
            previous_end = field_start + 512 + len(frame_chips(plan.pieces[-1], mode)[2])
            earliest = field_start + 512 + 8 * wait + 2 * word
        else:
            field_end = field_start
            earliest = field_start + FOLLOW_WORDS * word
    total = field_end + 1 + 8 * (wait + tail)
    return total + (-total) % 8


def case_requirement(name, mode, plans, note, threshold=None, noise=1.0):
    for plan in plans:
        plan.build(mode)
    total = lay_plans(mode, plans)
    frames = [piece for plan in plans for piece in plan.pieces]
    gaps = tuple(gap for plan in plans for gap in plan.gap_list())
    case = Case(name, mode, frames, total, threshold=threshold, noise=noise, gaps=gaps, note=note)
    case.requirement_only = True
    case.plans = plans
    case.frame_count = len(plans)
    case.words = [word for plan in plans for word in plan.words_list(mode, case.threshold)]
    for plan in plans:
        lengths = [b - a for a, b in zip(plan.ends, plan.ends[1:DETECTING_WORD + 1])]
        if any(abs(length - word_samples(mode)) > 1 for length in lengths):
            raise AssertionError(f"{name}, {plan.label}: the first words are not one word apart")
    if any(plan.noise is not None for plan in plans):
        stretches = [(plan.stretch, noise if plan.noise is None else plan.noise) for plan in plans]
        case.stream = lambda: stream_with_stretches(case, stretches)

    def check_lines(valid):
        lines = np.nonzero(valid)[0]
        for vector, count in gaps:
            if lines[vector] - lines[vector - 1] < count + 1:
                raise AssertionError(f"{name}: no gap of {count} lines before vector {vector}")
        if np.count_nonzero(~valid) != sum(count for _, count in gaps):
            raise AssertionError(f"{name}: invalid lines outside the planned gaps")
    case.check_lines = check_lines
    return case


def stream_with_stretches(case, stretches):
    """The case's stream with the noise of each plan's stretch: the same frames built once for each noise
    level, the same noise draw scaled, and each stretch taken from the build of its level."""
    levels = {rms for _, rms in stretches}
    builds = {rms: build_stream(case.mode, case.frames, case.total, rms, seed=SEED) for rms in levels}
    sample_i = np.zeros(case.total, dtype=np.int64)
    sample_q = np.zeros(case.total, dtype=np.int64)
    starts = [0] + [start for start, _ in stretches[1:]]
    for start, end, (_, rms) in zip(starts, starts[1:] + [case.total], stretches):
        sample_i[start:end] = builds[rms][0][start:end]
        sample_q[start:end] = builds[rms][1][start:end]
    return sample_i, sample_q


EVERY_EARLIER = {word: -1 for word in range(DETECTING_WORD + 1, 14)}


# The leads were searched with release 1.2's model so that each frame fails there as its label says, the
# frames before it included, since the block schedule runs on from one frame to the next.
def case_requirement_w1():
    plans = [Plan("every word earlier, gap 16 after word 6, only the end marker reported", words=14,
                  moves=EVERY_EARLIER, gaps=((6, 1, 16),), lead=2),
             Plan("every word earlier, gap 16 after word 6, 38 cycles", words=14, moves=EVERY_EARLIER,
                  gaps=((6, 1, 16),), lead=60),
             Plan("ER-1, word 6 earlier, gaps of 2 after its vector and after tp's", moves={6: -1},
                  gaps=((6, 1, 2), (6, 2, 2)), lead=57),
             Plan("ER-2, word 6 later, gap 3 before its vector and 8 after it", moves={6: +1},
                  gaps=((6, 0, 3), (6, 1, 8)), lead=56),
             Plan("ER-3, word 6 earlier, gap 16 after it", moves={6: -1}, gaps=((6, 1, 16),), lead=1)]
    return case_requirement("req_w1", MODE_W, plans, "every word earlier, ER-1, ER-2 and ER-3")


def case_requirement_w2():
    plans = [Plan("ER-7, gap 3 before the detecting word's vector, 8 words", words=8, gaps=((2, 0, 3),), lead=0),
             Plan("ER-4, word 5 earlier into the discarded block", moves={5: -1}, lead=9),
             Plan("ER-5, gap 3 before the vector before word 4's", gaps=((4, -1, 3),), lead=17),
             Plan("ER-6, word 7 earlier, gap 8 after it, gap 16 after word 9", moves={7: -1},
                  gaps=((7, 1, 8), (9, 1, 16)), lead=25),
             Plan("word 5 earlier, gap 3 after it, where the model stops", moves={5: -1}, gaps=((5, 1, 3),),
                  lead=33)]
    return case_requirement("req_w2", MODE_W, plans, "ER-7, ER-4, ER-5, ER-6 and the model's stop")


def case_requirement_n1():
    plans = [Plan("ER-1, word 6 earlier, gaps of 2 after its vector and after tp's", moves={6: -1},
                  gaps=((6, 1, 2), (6, 2, 2)), lead=1),
             Plan("ER-2, word 6 later, gap 3 before its vector and 8 after it", moves={6: +1},
                  gaps=((6, 0, 3), (6, 1, 8)), lead=8),
             Plan("ER-4, word 4 earlier into the discarded block", moves={4: -1}, lead=25)]
    return case_requirement("req_n1", MODE_N, plans, "ER-1, ER-2 and ER-4")


def case_requirement_n2():
    plans = [Plan("ER-7, gap 3 before the detecting word's vector, 8 words", words=8, gaps=((2, 0, 3),), lead=0),
             Plan("DR-6, word 8 faded below THRESHOLD, word 9 one sample earlier", moves={9: -1}, fades={8: 0.15},
                  lead=8),
             Plan("word 4 earlier, gap 3 after it, where the model stops", moves={4: -1}, gaps=((4, 1, 3),),
                  lead=17)]
    return case_requirement("req_n2", MODE_N, plans, "ER-7, DR-6 after a miss and the model's stop")


# requirement cases of release 1.3's function faults: noise free unless a plan or case says otherwise, at
# a THRESHOLD of the metric of a clean word of amplitude 22

def word_metric(mode, amplitude):
    """Metric of a clean word of the amplitude at the package's CORR_BITS."""
    return round((word_samples(mode) * amplitude) ** 2 * 4.0 ** (CORR_BITS - 8))


def mode_name(stem, mode):
    return f"{stem}_{'wn'[mode]}"


def lead_for_position(mode, position):
    """Lead that puts the last samples of a plan's unmoved words at the position within the word."""
    return (position + 1) % word_samples(mode)


def case_lag_miss(mode):
    """A hit at the tracked position after one missed word, at every phase, and after two."""
    plans = [Plan(f"word 6 faded, lead {lead}", words=12, fades={6: 0.0}, steps=100.25, end_marker=False,
                  lead=lead) for lead in range(8)]
    plans += [Plan(f"words 6 and 7 faded, lead {lead}", words=12, fades={6: 0.0, 7: 0.0}, steps=100.25,
                   end_marker=False, lead=lead) for lead in (0, 3, 5, 6)]
    return case_requirement(mode_name("lag_miss", mode), mode, plans,
                            "12 Ga words at 100.25 steps with word 6 faded at all eight phases, and words 6 "
                            "and 7 faded at four", threshold=word_metric(mode, 22), noise=0.0)


def case_marker_fade(mode):
    """A faded word among the two before the end marker."""
    plans = [Plan(f"word {word} faded, lead {lead}", words=10, fades={word: 0.0}, steps=50.25, lead=lead)
             for word in (8, 9) for lead in (0, 5)]
    return case_requirement(mode_name("marker_fade", mode), mode, plans,
                            "10 Ga words at 50.25 steps and the end marker, word 8 or word 9 faded",
                            threshold=word_metric(mode, 22), noise=0.0)


def case_drift_miss(mode):
    """Every word one sample later from word 4, and a missed word: word 11, or words 8, 11 and 12.

    A word moves one sample a word at most, the missed words included (specification, Tracking), so every
    word after the detection is required but the missed ones and word 13 after the two missed words 11 and
    12. Word 0 lies on lane 5 at lead 6 and on lane 4 at lead 5. The block schedule runs on from frame to
    frame, so the order of the frames is part of the case; the frames that lose their estimate on release
    1.3 come last, so that the estimates before them are compared one for one.
    """
    def single(lead):
        return Plan(f"word 11 faded, lead {lead}", words=18, drift=(4, +1), fades={11: 0.0}, steps=60.25,
                    lead=lead)

    def triple(lead):
        return Plan(f"words 8, 11 and 12 faded, lead {lead}", words=18, drift=(4, +1),
                    fades={8: 0.0, 11: 0.0, 12: 0.0}, steps=60.25, lead=lead)

    plans = [single(0), single(2), single(4), triple(5), single(6), triple(6)]
    return case_requirement(mode_name("drift_miss", mode), mode, plans,
                            "every word one sample later from word 4 at 60.25 steps, word 11 faded at four "
                            "phases, words 8, 11 and 12 at two", threshold=word_metric(mode, 22), noise=0.0)


def case_drift_misses(mode):
    """Every word one sample later, two missed words in a row, then the words after them.

    Word 13 follows two missed words and is exempt. In W two noisy frames (amplitude 112, noise 1.45)
    move every word from word 1, miss words 8 and 9 (word 10 is exempt), and have gaps of 2 and 4 lines
    after the vectors of words 5 and 9. As in drift_miss, the frames that lose their estimate on release
    1.3 come last.
    """
    def plain(lead):
        return Plan(f"words 11 and 12 faded, lead {lead}", words=18, drift=(4, +1), fades={11: 0.0, 12: 0.0},
                    steps=60.25, lead=lead)

    def noisy(lead):
        return Plan(f"noise 1.45, words 8 and 9 faded, gaps after words 5 and 9, lead {lead}", words=18,
                    drift=(1, +1), fades={8: 0.0, 9: 0.0}, steps=-24.8, amplitude=112,
                    gaps=((5, 1, 2), (9, 1, 4)), lead=lead, noise=1.45)

    if mode == MODE_W:
        plans = [plain(0), plain(3), plain(4), noisy(5), plain(5), noisy(6), plain(6)]
        note = ("every word one sample later from word 4 at 60.25 steps, words 11 and 12 faded, at five phases; "
                "two noisy frames at -24.8 steps, every word later from word 1, words 8 and 9 faded, gaps")
    else:
        plans = [plain(0), plain(3), plain(4), plain(5), plain(6)]
        note = "every word one sample later from word 4 at 60.25 steps, words 11 and 12 faded, at five phases"
    return case_requirement(mode_name("drift_misses", mode), mode, plans, note, threshold=word_metric(mode, 22),
                            noise=0.0)


def case_weak_flip():
    """A faded word, then two weak words above THRESHOLD, in W."""
    plans = [Plan(f"word 5 faded, words 6 and 7 at 0.35, {steps} steps, lead {lead}", words=14,
                  fades={5: 0.0, 6: 0.35, 7: 0.35}, steps=steps, phase=phase, lead=lead)
             for lead, steps, phase in zip(range(8), (30.25, 37.5, 44.75, 52.0, 58.25, 65.5, 72.75, 80.0),
                                           (0.4, 1.2, 2.0, 2.8, -2.7, -1.9, -1.1, -0.3))]
    return case_requirement("weak_flip_w", MODE_W, plans,
                            "14 Ga words and the end marker, word 5 faded and words 6 and 7 at 0.35, carriers "
                            "of 30 to 80 steps", threshold=word_metric(MODE_W, 22), noise=0.0)


# Vectors from a field's closing vector to the first vector that capture writes after its estimate, with a
# continuous smp_valid in W: est_ready rises, the engine is back in SEARCH a cycle later, and capture
# restarts with that vector. Measured on the RTL of release 1.3 (run record r38, section Fault 5).
RETURN_VECTORS = 2654


def case_late_marker():
    """End markers among the first three results decided after the return to SEARCH, in W.

    Frame B runs on through the previous frame's estimate, and its end marker lies on lane 5 of a vector
    that arrives 4 vectors before capture restarts, or 2 before. The field then starts before the restart
    and cannot be captured whole, so the requirement is no capture and the front estimate stays; the
    previous and the next frame are estimated as usual.
    """
    def after(back):
        return 8 * (RETURN_VECTORS - back) + 5

    plans = [Plan("A, estimated", words=9, lead=0),
             Plan("B, end marker 4 vectors before capture restarts, not estimated", words=16, after=after(4),
                  estimated=False),
             Plan("C, estimated", words=9, lead=3),
             Plan("B, end marker 2 vectors before capture restarts, not estimated", words=16, after=after(2),
                  estimated=False),
             Plan("D, estimated", words=9, lead=6)]
    return case_requirement("late_marker_w", MODE_W, plans,
                            "16-word frames whose end marker arrives 4 and 2 vectors before capture restarts "
                            "after the previous frame's estimate", threshold=word_metric(MODE_W, 22), noise=0.8)


def case_stale_window(mode):
    """A block window left 8 samples early by an earlier preamble, and a gap of 3 lines in word 1's block.

    Each pair is an earlier preamble of 8 Ga words at position old, then 7 Ga words at position 18, at
    -20.25 steps with noise 0.8, neither with an end marker. smp_valid is low for 3 lines after the vector
    6 vectors past word 1's (W), or 2 vectors before word 1's (N). The word after the detecting word is
    required, since no word here moves.
    """
    after = 7 if mode == MODE_W else -1
    plans = []
    for old in (10, 8, 6):
        plans.append(Plan(f"earlier preamble at position {old}", words=8, end_marker=False, steps=-20.25,
                          lead=lead_for_position(mode, old)))
        plans.append(Plan(f"7 words at position 18 after a window at {old}, gap of 3", words=7, end_marker=False,
                          steps=-20.25, lead=lead_for_position(mode, 18), gaps=((1, after, 3),),
                          report_from=DETECTING_WORD + 1))
    return case_requirement(mode_name("stale_window", mode), mode, plans,
                            "7 words at position 18 after a window left at 10, 8 and 6, gap of 3 lines",
                            threshold=word_metric(mode, 22), noise=0.8)


def case_kept_split():
    """A split block taken as the first word of a detection run, after an earlier frame's end marker, in W.

    Frame A ends with its end marker on lane 5, which leaves the last turn between kept peaks turned by half
    a turn and the block window on lane 5. Frame B lies two samples earlier, on lane 3, so its first word is
    not within a sample of A's detecting position, and smp_valid is low for 3 lines after that word's
    vector, which splits its block. The split block is the run's first word and must be kept, so that the
    detecting word is tested against B's own turn: tested against A's, it reads as an end marker, and in
    the pairs whose first seven words are faded the end marker is the detecting word.
    """
    plans = []
    for first, second in ((13, 11), (29, 27), (61, 59)):
        plans.append(Plan(f"A, end marker at position {first}", words=9, lead=lead_for_position(MODE_W, first)))
        plans.append(Plan(f"B at position {second}, gap of 3 after word 0", words=9,
                          lead=lead_for_position(MODE_W, second), gaps=((0, 1, 3),)))
    # With words 0 to 6 faded, the split block is word 7, and the end marker is the third qualified word:
    # it is detected with its flip, tested against the turn from the split block, and captured at once.
    for first, second in ((13, 11), (29, 27), (61, 59)):
        plans.append(Plan(f"A, end marker at position {first}", words=9, lead=lead_for_position(MODE_W, first)))
        plans.append(Plan(f"B at position {second}, words 0 to 6 faded, gap of 3 after word 7", words=9,
                          lead=lead_for_position(MODE_W, second), gaps=((7, 1, 3),),
                          fades={word: 0.0 for word in range(7)}, report_from=10))
    return case_requirement("kept_split_w", MODE_W, plans,
                            "a split block as the first word of a run after an end marker, six pairs",
                            threshold=word_metric(MODE_W, 22), noise=0.8)


# requirement cases of release 1.4's function faults, at a THRESHOLD of the metric of a clean word of
# amplitude 44

# missed words of each pattern, and how a label names them
MARKER_FADES = {
    "a": ((8, 9), "words 8 and 9"),
    "b": ((7, 8), "words 7 and 8"),
    "c": ((7, 8, 9), "words 7 to 9"),
    "d": ((6, 7, 8), "words 6 to 8"),
}


def case_marker_fades(mode):
    """Two or three missed words right before the end marker, or before the last Ga word.

    With words 8 and 9 missed (a) the end marker is the first word after two misses, and its turn from the
    last kept peak spans three words. With words 7 and 8 missed (b) word 9 is the first word after two
    misses, and the end marker follows it by one word. Patterns c (words 7 to 9) and d (words 6 to 8) add
    a third miss, the most that TRACK takes. The end marker is exempt in a and c, and required with its end
    flag in b and d. Every field must be estimated. The far carriers turn by more than 90 degrees over four
    words.
    """
    def plan(pattern, steps, lead):
        faded, named = MARKER_FADES[pattern]
        return Plan(f"{pattern}, {named} faded, {steps} steps, lead {lead}", words=10,
                    fades={word: 0.0 for word in faded}, steps=steps, lead=lead)

    if mode == MODE_W:
        far = [("a", -130.25, 2), ("b", -265.75, 7), ("c", -130.25, 4), ("d", -265.75, 1),
               ("a", 250.25, 6), ("b", 250.25, 3), ("c", 250.25, 0), ("d", 250.25, 5)]
    else:
        far = [("a", -265.75, 2), ("b", -130.25, 7), ("c", -265.75, 4), ("d", -130.25, 1),
               ("a", 250.25, 6), ("b", 250.25, 3), ("c", 250.25, 0), ("d", 250.25, 5)]
    plans = [plan(pattern, 50.25, lead) for pattern in "ab" for lead in (0, 5)]
    plans += [plan(pattern, steps, lead) for pattern, steps, lead in far]
    return case_requirement(mode_name("marker_fades", mode), mode, plans,
                            "10 Ga words and the end marker, two or three missed words before it, at 50.25 "
                            "steps and far carriers", threshold=word_metric(mode, 44), noise=0.0)


def case_tail_gap():
    """A second gap between the two vectors of a tail, in W.

    With words 6 and 7 missed, word 8 is tracked without a report and the window of word 9 reaches 5 samples
    to either side, over three vectors, and with words 5 to 7 missed it reaches 6. smp_valid is low for 3
    lines before the vector one word after word 8's, which closes the block and leaves that vector and the
    next as a tail, and for 1 to 20 lines after it. A second gap of 3 or more closes the tail on its third
    line, and the second vector forms a tail of its own. Every preamble has 14 Ga words without an end marker
    and word 9 must be reported within 24 cycles.

    The first six put every word on lane 3 for second gaps of 3, 6 and 20 lines and then on lane 4. The seven
    after them miss words 5 to 7 on lanes 2 and 5, bring the second tail's vector two lines after the first
    tail's close (a second gap of 4), put word 9 into the tail's second vector, and wait out second gaps of 2
    and 1. Word 9 reaches the second vector only when the missed words and word 8 have each moved a sample
    later and word 9 one more, because the window stays where word 5 placed it until word 8 is decided. The
    block schedule runs on from one preamble to the next, so the order is part of the case. In this order the
    first nine fail on release 1.4, which waits the second gap out and reports word 9 22 + g cycles after its
    vector.
    """
    def plan(label, lane, lines, steps, missed=(6, 7), drift=False):
        moves = {word: +1 for word in range(missed[0], 10)} if drift else {}
        return Plan(label, words=14, fades={word: 0.0 for word in missed}, moves=moves, steps=steps,
                    end_marker=False, lead=lead_for_position(MODE_W, lane), gaps=((8, 8, 3), (8, 9, lines)))

    plans = [plan(f"lane {lane}, gap of {lines} after word 9, {steps} steps", lane, lines, steps)
             for lane, lines, steps in ((3, 3, 40.25), (3, 6, 43.25), (3, 20, 46.25),
                                        (4, 3, 46.25), (4, 6, 49.25), (4, 20, 52.25))]
    plans += [plan("words 5 to 7 missed, lane 2, gap of 4 after word 9, 55.25 steps", 2, 4, 55.25, (5, 6, 7)),
              plan("words 5 to 7 missed, lane 5, gap of 20 after word 9, -130.25 steps", 5, 20, -130.25, (5, 6, 7)),
              plan("lane 3, gap of 4 after word 9, 250.25 steps", 3, 4, 250.25),
              plan("lane 4, words 6 to 9 one sample later, word 9 in the second vector, gap of 3 before it, "
                   "61.25 steps", 4, 3, 61.25, drift=True),
              plan("words 5 to 7 missed, lane 3, words 5 to 9 one sample later, word 9 in the second vector, "
                   "gap of 4 before it, -70.25 steps", 3, 4, -70.25, (5, 6, 7), drift=True),
              plan("lane 3, gap of 2 after word 9, waited out, 64.25 steps", 3, 2, 64.25),
              plan("words 5 to 7 missed, lane 4, gap of 1 after word 9, waited out, 67.25 steps", 4, 1, 67.25,
                   (5, 6, 7))]
    return case_requirement("tail_gap_w", MODE_W, plans,
                            "words 6 and 7 or 5 to 7 missed, a gap of 3 before word 9's vector or the one before "
                            "it, and a second gap of 1 to 20 lines", threshold=word_metric(MODE_W, 44), noise=0.0)


# requirement cases of the design review's findings TR-1 and TR-2, which fail on the RTL of 46c037f: noise free
# at amplitude 80, at a THRESHOLD of the metric of a clean word of amplitude 44

# the word after the hit that follows the missed words, and the window's reach in TRACK without a miss
STEPPED_WORD = 14
WINDOW_REACH = 3


def window_reach(plan):
    """Center and reach of the window of STEPPED_WORD, placed from the last hit before the missed words."""
    missed = sorted(plan.fades)
    words = STEPPED_WORD - missed[0] + 1
    return plan.ends[missed[0] - 1] + words * word_samples(MODE_W), WINDOW_REACH + len(missed)


def case_window_gaps():
    """Short gaps at both vector boundaries of a window of three vectors, in W.

    Every word from word 4 lies one sample earlier than the word before it. Words 11 and 12, or 10 to 12,
    are missed, and word 13 is a hit after them, exempt. The window of word 14 then reaches 5 samples, or 6,
    either side of its center over three vectors, and word 14 lies in the first of them, a stepped hit that
    must be reported. smp_valid is low after that vector and after the next, for 2 and 2, 1 and 2, 2 and 1
    or 1 and 4 lines. Only the gap of 4 reaches a third idle line on its own, and a line too late, so the
    idle lines must add up over both gaps. The RTL of 46c037f ended these blocks with the window's last
    vector and reported word 14 25 or 26 cycles after its vector.
    """
    def plan(missed, gaps, position, steps):
        first, second = gaps
        named = "words 11 and 12" if len(missed) == 2 else "words 10 to 12"
        lead = lead_for_position(MODE_W, position + STEPPED_WORD - 3)
        return Plan(f"{named} faded, gaps of {first} and {second}, word 14 at position {position}, lead {lead}",
                    words=18,
                    drift=(4, -1), fades={word: 0.0 for word in missed}, steps=steps, end_marker=False,
                    lead=lead, gaps=((STEPPED_WORD, 1, first), (STEPPED_WORD, 2, second)))

    two, three = (11, 12), (10, 11, 12)
    plans = [plan(two, (2, 2), 7, 60.25), plan(two, (1, 2), 15, 60.25), plan(two, (2, 1), 31, 60.25),
             plan(two, (1, 4), 39, 60.25), plan(three, (2, 2), 5, -40.25), plan(three, (1, 2), 14, -40.25),
             plan(three, (2, 1), 23, -40.25), plan(three, (1, 4), 37, -40.25)]
    case = case_requirement("window_gaps_w", MODE_W, plans,
                            "two or three missed words, then gaps of 1 to 4 lines after the first and second "
                            "vector of the next word's window of three vectors",
                            threshold=word_metric(MODE_W, 44), noise=0.0)

    # word 14 in the first of the window's three vectors
    for plan in plans:
        center, reach = window_reach(plan)
        vector = plan.ends[STEPPED_WORD] // 8
        if ((center - reach) // 8, (center + reach) // 8) != (vector, vector + 2):
            raise AssertionError(f"window_gaps_w, {plan.label}: window {center} +- {reach}, word 14 in {vector}")
    return case


def case_chain_restart():
    """A stepped hit in a second tail, right before the next word's block, in W.

    Every word from word 4 lies one sample later than the word before it. Words 11 and 12 are missed, and
    word 13 is a hit after them, exempt. The window of word 14 reaches 5 samples either side, from lane 7 of
    one vector to lane 1 of the vector two later, and word 14 lies on lane 0 of that last vector. smp_valid
    is low for 3 lines before the middle vector, which closes the block, and for 3 after it, which closes
    the first tail with that vector alone. Word 14 is then decided from the second tail, a stepped hit that
    must be reported, and word 15, one sample later again, takes its frequency from word 14's angle. On the
    RTL of 46c037f the next block's result came 5 cycles after the second tail's, and neither word was
    reported.
    """
    def plan(position, steps):
        lead = lead_for_position(MODE_W, position - STEPPED_WORD + 3)
        return Plan(f"word 14 at position {position}, {steps} steps, lead {lead}", words=18, drift=(4, +1),
                    fades={11: 0.0, 12: 0.0}, steps=steps, end_marker=False, lead=lead,
                    gaps=((STEPPED_WORD, -1, 3), (STEPPED_WORD, 0, 3)))

    plans = [plan(24, 60.25), plan(40, -130.25), plan(56, 250.25)]
    case = case_requirement("chain_restart_w", MODE_W, plans,
                            "two missed words, then gaps of 3 lines before and after the middle vector of the "
                            "next word's window, whose word is in the second tail",
                            threshold=word_metric(MODE_W, 44), noise=0.0)

    # word 14 on lane 0 of the window's last vector, the window's first sample on lane 7 two vectors before
    for plan in plans:
        center, reach = window_reach(plan)
        end = plan.ends[STEPPED_WORD]
        placed = ((center - reach) // 8, (center - reach) % 8, (center + reach) // 8, end % 8)
        if placed != (end // 8 - 2, 7, end // 8, 0):
            raise AssertionError(f"chain_restart_w, {plan.label}: window {center} +- {reach}, word 14 at {end}")
    return case


# requirement cases of release 1.5's function faults, at a THRESHOLD of the metric of a clean word of
# amplitude 44

# missed words of each pattern, the number of Ga words, and how a label names them
MARKER_UNREPORTED = {
    "a": (8, (3, 5, 6, 7), "words 3 and 5 to 7"),
    "b": (8, (3, 4, 6, 7), "words 3, 4, 6 and 7"),
    "c": (10, (0, 1, 2, 3, 4, 8, 9), "words 0 to 4, 8 and 9"),
}


def case_marker_unreported(mode):
    """An end marker after two or three missed words, before any report of its TRACK.

    With words 3 and 5 to 7 missed (a), word 4 is a hit after one miss with no frequency reported
    before it, and the end marker follows three misses, its turn from word 4 spanning four words. With
    words 3, 4, 6 and 7 missed (b), word 5 is the hit after two misses and the end marker's turn spans
    three words. In c the preamble has 10 Ga words, words 0 to 4, 8 and 9 are missed, the detection
    comes on word 7, and the end marker follows two misses. No word is required in any of them, because
    each hit after the misses is tracked without a report, but every field must be estimated. Each pattern
    comes at three carriers between -190.25 and 195.75 steps, at amplitude 80 with noise 0.8.
    """
    def plan(pattern, steps, position):
        words, faded, named = MARKER_UNREPORTED[pattern]
        return Plan(f"{pattern}, {words} Ga words, {named} faded, {steps} steps, position {position}",
                    words=words, fades={word: 0.0 for word in faded}, steps=steps,
                    lead=lead_for_position(mode, position), report_from=words + 1)

    if mode == MODE_W:
        frames = [("a", 135, 39), ("a", -190.25, 12), ("a", 60.75, 50), ("b", -120.25, 3), ("b", 135.25, 27),
                  ("b", 195.75, 61), ("c", -60.25, 18), ("c", 170.25, 44), ("c", -155.75, 33)]
    else:
        frames = [("a", 135, 71), ("a", -190.25, 12), ("a", 60.75, 100), ("b", -120.25, 3), ("b", 135.25, 91),
                  ("b", 195.75, 61), ("c", -60.25, 18), ("c", 170.25, 124), ("c", -155.75, 45)]
    plans = [plan(pattern, steps, position) for pattern, steps, position in frames]
    return case_requirement(mode_name("marker_unreported", mode), mode, plans,
                            "8 or 10 Ga words and the end marker after two or three missed words, before any "
                            "report", threshold=word_metric(mode, 44), noise=0.8)


# requirement cases of release 1.6's function fault, the end marker after missed words whose detection run
# lost every measurement to the short block after the first window

# missed words, the number of Ga words, and how a label names them, of each pattern besides those above
SHORT_BLOCK = dict(MARKER_UNREPORTED, d=(9, (4, 6, 7, 8), "words 4 and 6 to 8"), e=(8, (5, 6, 7), "words 5 to 7"),
                   n=(12, (), "no word"))


def case_short_block(mode):
    """Detection runs whose last two results come fewer than six cycles apart, so that the later one starts
    the angle units before the earlier one's angles finish.

    The first block window is placed from the run's first qualified result and can leave the next block two
    vectors long. In N that short block holds the detecting word, in the fade patterns of marker_unreported
    with one sample of move at the detecting word, at the word before and at both, or from there on at every
    word; the first frame is the one that found the fault (word 1 at the first vector of its block, word 2
    one sample later). In W the short block is the one after the detecting word's: in fade patterns d and e,
    with the detecting word one sample earlier, it holds no word, and with no fade it holds the word after
    the detecting word, moved by a sample. Each frame's position against the blocks is the first, from the
    one named, at which the model of release 1.6 loses the frame's estimate or its required word and the
    present model does not. Every field must be estimated. No word is required except in the last two W
    frames, in which every word from the one after the detecting word must be reported within 24 cycles.
    """
    def plan(pattern, moves, steps, position, noise=None, report_from=None):
        words, faded, named = SHORT_BLOCK[pattern]
        move_text = ", ".join(f"word {word} {move:+d}" for word, move in sorted(moves.items()))
        return Plan(f"{pattern}, {words} Ga words, {named} faded, {move_text}, {steps} steps, position {position}"
                    + (f", noise {noise}" if noise is not None else ""),
                    words=words, fades={word: 0.0 for word in faded}, moves=moves, steps=steps,
                    lead=lead_for_position(mode, position), noise=noise,
                    report_from=words + 1 if report_from is None else report_from)

    def drift(first, move, words):
        return {word: move for word in range(first, words + 1)}

    if mode == MODE_N:
        plans = [plan("a", {2: 1}, -19.3, 3), plan("c", drift(7, 1, 10), -19.3, 8),
                 plan("a", {2: -1}, 135.25, 20), plan("a", {1: 1, 2: 1}, -60.25, 30),
                 plan("a", drift(1, -1, 8), 195.75, 42), plan("c", {7: -1}, -190.25, 41),
                 plan("c", {6: 1, 7: 1}, 50.25, 48), plan("b", {2: 1}, -135.75, 56, noise=0.8),
                 plan("b", {2: -1}, 170.75, 65, noise=0.8), plan("c", {7: 1}, 90.25, 72, noise=0.8)]
    else:
        plans = [plan("d", {2: -1}, -19.3, 0), plan("e", {2: -1}, 135.25, 8),
                 plan("n", {3: 1}, -19.3, 16, report_from=3), plan("n", {3: -1}, 195.75, 25, report_from=3)]
    return case_requirement(mode_name("short_block", mode), mode, plans,
                            "8 to 12 Ga words whose detection run ends on a short block", threshold=word_metric(mode, 44),
                            noise=0.0)


# missed words of second_tail_w, and the word whose window the first gap splits at each lane
SECOND_TAIL_MISSED = (6, 7, 8)
SECOND_TAIL_WORD = {2: 10, 4: 9}


def tail_window(plan, word):
    """First and last vector of a word's window, placed from the last hit before the missed words."""
    last_hit = SECOND_TAIL_MISSED[0] - 1
    center = plan.ends[last_hit] + (word - last_hit) * word_samples(MODE_W)
    # The widening stays until the hit after the misses is decided, so the word after it keeps it as well.
    reach = WINDOW_REACH + (len(SECOND_TAIL_MISSED) if word <= SECOND_TAIL_MISSED[-1] + 2 else 0)
    return (center - reach) // 8, (center + reach) // 8


def case_second_tail():
    """A gap that closes a window right after a second tail, in W.

    Words 6 to 8 are missed, so word 9 is a hit after three misses, exempt, and the windows of words 9 and
    10 reach 6 samples either side over three vectors. On lane 2 smp_valid is low before word 10's vector,
    the window's middle one, which leaves that vector and the next as a tail of two vectors, and again
    before the next, which closes the first tail with word 10's vector alone and starts a second tail. The
    window of word 11 then covers the vector before its own and its own, and a third gap closes the block
    after the first of them. The open block's end lies further on, so no tail is formed, and words 11 and
    12 fall into one block. On lane 4 the same two gaps come one word earlier, around word 9's vector, and
    the third closes word 10's window after its first vector. Every preamble has 14 Ga words without an
    end marker, and words 10 to 13 must be reported within 24 cycles with their own peak and frequency.
    The block schedule runs on from one preamble to the next, so the order is part of the case.
    """
    def plan(lane, lines, steps):
        word = SECOND_TAIL_WORD[lane]
        first, second, third = lines
        return Plan(f"lane {lane}, gaps of {first}, {second} and {third} around word {word}, {steps} steps",
                    words=14, fades={missed: 0.0 for missed in SECOND_TAIL_MISSED}, steps=steps,
                    end_marker=False, lead=lead_for_position(MODE_W, lane),
                    gaps=((word, 0, first), (word, 1, second), (word + 1, 0, third)))

    plans = [plan(2, lines, steps) for lines, steps in (((3, 3, 3), 40.25), ((3, 3, 3), 47.25),
                                                        ((8, 3, 3), 40.25), ((3, 8, 3), 47.25),
                                                        ((3, 3, 8), -60.25), ((8, 8, 3), 130.25),
                                                        ((3, 8, 8), -150.25), ((8, 8, 8), 55.25))]
    plans += [plan(4, lines, steps) for lines, steps in (((3, 3, 3), 40.25), ((3, 8, 3), -60.25),
                                                         ((8, 3, 8), 130.25))]
    case = case_requirement("second_tail_w", MODE_W, plans,
                            "words 6 to 8 missed, gaps before and after the middle vector of a window of three "
                            "vectors and after the next window's first vector",
                            threshold=word_metric(MODE_W, 44), noise=0.0)

    # the split window's middle vector, and the next word's window cut after its first vector
    for plan in plans:
        word = SECOND_TAIL_WORD[plan.ends[0] % 8]
        vector, after = plan.ends[word] // 8, plan.ends[word + 1] // 8
        gaps = [first for first, _ in plan.gap_list()]
        if tail_window(plan, word) != (vector - 1, vector + 1) or tail_window(plan, word + 1)[0] != after - 1:
            raise AssertionError(f"second_tail_w, {plan.label}: windows {tail_window(plan, word)} and "
                                 f"{tail_window(plan, word + 1)}, words in {vector} and {after}")
        if gaps != [vector, vector + 1, after]:
            raise AssertionError(f"second_tail_w, {plan.label}: gaps before vectors {gaps}")
    return case


# repeated words of a chosen shape, without end marker or field

def pattern_frame(a, b, words, seed, mode=MODE_W):
    """Words a Ga + b Gb (integer samples), so that Ca = L a and Cb = L b at each word's end, L chips a word."""
    first, second = (GA64, GB64) if mode == MODE_W else (GA128, GB128)
    return Frame(0, words=words, amplitude=1, pattern=tuple(a * first + b * second), end_marker=False,
                 field_kind="none", data_blocks=0, seed=seed)


def lane_phase(lane):
    """Field start phase that puts a plain frame's word ends on the lane."""
    return (lane + 1) % 8


def check_lanes(result, frame, lane):
    for report in reports_of(result, frame):
        if report.lane != lane:
            raise AssertionError(f"report on lane {report.lane}, expected lane {lane}")


LOW_WORD = (2 + 1j, 0)
LOW_METRIC = round(abs(64 * LOW_WORD[0]) ** 2)


def case_margins():
    """Frames on either side of the qualification limits, at a THRESHOLD one above a word's metric."""
    mode = MODE_W
    equal = pattern_frame(40, 40, words=8, seed=90)
    turned = pattern_frame(-30 + 25j, -30 + 25j, words=8, seed=91)
    low = pattern_frame(*LOW_WORD, words=8, seed=92)
    boundary = pattern_frame(4 + 4j, 4, words=8, seed=93)
    frames = [equal, turned, low, boundary]
    lanes = (7, 2, 4, 1)
    total = place(mode, frames, between=16, phases=[lane_phase(lane) for lane in lanes])
    case = Case("margins", mode, frames, total, threshold=LOW_METRIC + 1,
                note="Ca = Cb decoys on lanes 7 and 2, a word one below THRESHOLD on lane 4, "
                     "a word at metric = 2 Mb on lane 1")

    def check(result):
        for frame in (equal, turned, low):
            assert not reports_of(result, frame), "report from a frame that must not qualify"
        check_tracked(result, boundary, mode, end_expected=False)
        check_lanes(result, boundary, 1)
        assert len(result.reports) == len(reports_of(result, boundary))
        assert not result.estimates
        peaks = {block.lane for block in result.blocks if block.metric >= 1 << 20}
        assert {7, 2} <= peaks, peaks
        assert any(block.lane == 4 and block.metric == LOW_METRIC for block in result.blocks)
        assert any(block.lane == 1 and block.metric == 2 * (block.cb[0] ** 2 + block.cb[1] ** 2)
                   for block in result.blocks)
    case.check = check
    return case


BOUNDARY_N = (4 + 4j, 4)
BOUNDARY_N_METRIC = round(abs(128 * BOUNDARY_N[0]) ** 2)


def case_margins_n():
    """Mode N: a word at metric = 2 Mb = THRESHOLD, then a Ca = Cb decoy mostly on Q, both on lane 0."""
    mode = MODE_N
    boundary = pattern_frame(*BOUNDARY_N, words=8, seed=97, mode=mode)
    decoy = pattern_frame(8 + 40j, 8 + 40j, words=8, seed=96, mode=mode)
    frames = [boundary, decoy]
    total = place(mode, frames, between=16, phases=[lane_phase(0)] * 2)
    case = Case("margins_n", mode, frames, total, threshold=BOUNDARY_N_METRIC,
                note="a word at metric = 2 Mb = THRESHOLD, then a Ca = Cb decoy with Cb mostly on Q, on lane 0")

    def check(result):
        assert not reports_of(result, decoy), "report from the decoy"
        check_tracked(result, boundary, mode, end_expected=False)
        check_lanes(result, boundary, 0)
        assert len(result.reports) == len(reports_of(result, boundary))
        assert not result.estimates
        assert any(block.lane == 0 and block.metric == BOUNDARY_N_METRIC
                   and block.metric == 2 * (block.cb[0] ** 2 + block.cb[1] ** 2) for block in result.blocks)
    case.check = check
    return case


def case_threshold():
    """THRESHOLD exactly at a word's metric, then weak words whose phase and lag turn."""
    mode = MODE_W
    low = pattern_frame(*LOW_WORD, words=6, seed=94)
    weak = Frame(0, words=40, amplitude=4, phase=0.2, cfo_hz=5.3e6, end_marker=False, field_kind="none",
                 data_blocks=0, seed=95)
    frames = [low, weak]
    lanes = (4, 3)
    total = place(mode, frames, between=16, phases=[lane_phase(lane) for lane in lanes])
    case = Case("threshold", mode, frames, total, threshold=LOW_METRIC,
                note="a word at exactly THRESHOLD on lane 4, then 40 weak words at +5.3 MHz on lane 3")

    def check(result):
        check_tracked(result, low, mode, end_expected=False)
        check_lanes(result, low, 4)
        assert all(report.metric == LOW_METRIC for report in reports_of(result, low))
        reports = check_tracked(result, weak, mode, end_expected=False)
        check_lanes(result, weak, 3)
        assert len({r.phase for r in reports}) >= 30, "too few phase angles"
        assert not result.estimates
    case.check = check
    return case


DECOY_VECTOR = 4
BOUNDARY_W = (26 + 26j, 26)


def case_decoy():
    """A Ca = Cb decoy on lane 2 with its peak in vector 4 of its block, then a word at metric = 2 Mb on lane 2.

    Repeated words give Cb = 0 one to seven vectors from their peak, so the decoy qualifies if a record
    carries the Cb of a later vector, such as the first of the next block. With the peak in the block's
    first vector, as in margins, that vector is one word later and has the same Cb.
    """
    mode = MODE_W
    decoy = pattern_frame(40, 40, words=8, seed=98)
    boundary = pattern_frame(*BOUNDARY_W, words=8, seed=99)
    frames = [decoy, boundary]
    total = place(mode, frames, between=16, phases=[None, lane_phase(2)],
                  rotations=[8 * DECOY_VECTOR + lane_phase(2), None])
    case = Case("decoy", mode, frames, total,
                note="Ca = Cb decoy on I with its peak in vector 4 of the block, then a word at metric = 2 Mb, "
                     "both on lane 2")

    def check(result):
        assert not reports_of(result, decoy), "report from the decoy"
        check_tracked(result, boundary, mode, end_expected=False)
        check_lanes(result, boundary, 2)
        assert len(result.reports) == len(reports_of(result, boundary))
        assert not result.estimates
        decoys = [block for block in result.blocks if block.lane == 2 and block.ca == block.cb == (2560, 0)]
        assert len(decoys) >= 3 and all(block.offset == DECOY_VECTOR for block in decoys), decoys
        assert any(block.lane == 2 and block.metric == 2 * (block.cb[0] ** 2 + block.cb[1] ** 2) >= case.threshold
                   for block in result.blocks)
    case.check = check
    return case


CASES = {
    "workload_w": lambda: case_workload(MODE_W),
    "workload_n": lambda: case_workload(MODE_N),
    "dr1_w": lambda: case_dr1(MODE_W),
    "dr1_n": lambda: case_dr1(MODE_N),
    "step_end_w": lambda: case_step_end(MODE_W),
    "step_end_n": lambda: case_step_end(MODE_N),
    "dr4": lambda: case_dr4(MODE_W, (1,)),
    "dr4_n": lambda: case_dr4(MODE_N, (0, 1, 4, 6)),
    "dr5": case_dr5,
    "dr6_w": lambda: case_dr6(MODE_W),
    "dr6_n": lambda: case_dr6(MODE_N),
    "dr8_cb4": lambda: case_dr8(4),
    "dr8_cb6": lambda: case_dr8(6),
    "dr8_cb8": lambda: case_dr8(8),
    "loss": case_loss,
    "gaps": lambda: case_gaps(MODE_W),
    "gaps_n": lambda: case_gaps(MODE_N),
    "step_gap_w": lambda: case_step_gap(MODE_W),
    "step_gap_n": lambda: case_step_gap(MODE_N),
    "step_freq_w": lambda: case_step_freq(MODE_W),
    "step_freq_n": lambda: case_step_freq(MODE_N),
    "margins": case_margins,
    "margins_n": case_margins_n,
    "threshold": case_threshold,
    "decoy": case_decoy,
    "req_w1": case_requirement_w1,
    "req_w2": case_requirement_w2,
    "req_n1": case_requirement_n1,
    "req_n2": case_requirement_n2,
    "lag_miss_w": lambda: case_lag_miss(MODE_W),
    "lag_miss_n": lambda: case_lag_miss(MODE_N),
    "marker_fade_w": lambda: case_marker_fade(MODE_W),
    "marker_fade_n": lambda: case_marker_fade(MODE_N),
    "drift_miss_w": lambda: case_drift_miss(MODE_W),
    "drift_miss_n": lambda: case_drift_miss(MODE_N),
    "drift_misses_w": lambda: case_drift_misses(MODE_W),
    "drift_misses_n": lambda: case_drift_misses(MODE_N),
    "weak_flip_w": case_weak_flip,
    "late_marker_w": case_late_marker,
    "kept_split_w": case_kept_split,
    "marker_fades_w": lambda: case_marker_fades(MODE_W),
    "marker_fades_n": lambda: case_marker_fades(MODE_N),
    "tail_gap_w": case_tail_gap,
    "stale_window_w": lambda: case_stale_window(MODE_W),
    "stale_window_n": lambda: case_stale_window(MODE_N),
    "window_gaps_w": case_window_gaps,
    "chain_restart_w": case_chain_restart,
    "marker_unreported_w": lambda: case_marker_unreported(MODE_W),
    "marker_unreported_n": lambda: case_marker_unreported(MODE_N),
    "second_tail_w": case_second_tail,
    "short_block_w": lambda: case_short_block(MODE_W),
    "short_block_n": lambda: case_short_block(MODE_N),
}


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def stim_lines(valid, data_i, data_q):
    lines = []
    for flag, row_i, row_q in zip(valid, data_i, data_q):
        value = int(flag) << 128
        for s in range(8):
            value |= ((int(row_q[s]) & 0xFF) << 8 | (int(row_i[s]) & 0xFF)) << (16 * s)
        lines.append(f"{value:033x}")
    return lines


def bin_word(point):
    return ((point[1] & 0xFFFF) << 16) | (point[0] & 0xFFFF)


def field_estimates(case, valid, data_i, data_q):
    """Estimates of the requirement cases straight from their fields, since the model may fail on them."""
    lines = np.nonzero(valid)[0]
    sample_i = np.asarray(data_i)[valid].reshape(-1)
    sample_q = np.asarray(data_q)[valid].reshape(-1)
    table = twiddle_table()
    reference = reference_spectrum()
    estimates = []
    for plan in case.plans:
        if not plan.estimated:
            continue
        start = plan.pieces[-1].field_start
        bins = estimate_from_field(sample_i[start:start + 512], sample_q[start:start + 512], start, table, reference)
        estimates.append(Estimate(bins, start, start % 512, int(lines[(start + 511) // 8]), []))
    return estimates


def model_outcome(case, valid, stream):
    """What the reference model gives on each frame of a requirement case, for the generator's printout."""
    lines = np.nonzero(valid)[0]
    flags = required_on_lines(case.words, lines)
    try:
        result = run_stream(stream, case.threshold, reference=reference_spectrum(), timing=NOMINAL)
    except ModelError as error:
        return f"model stops: {error}"
    except ValueError as error:
        return f"model raises: {error}"
    texts = []
    first = 0
    for plan in case.plans:
        count = len(plan.ends)
        span = (plan.pieces[0].info["start"], plan.pieces[-1].info["field_end"])
        reports = [r for r in result.reports if span[0] <= 8 * r.peak_vector + r.lane <= span[1]]
        outcome = judge_reports(case.words[first:first + count], flags[first:first + count], lines, reports)
        texts.append(f"{plan.label}: {outcome['lost']} lost, {outcome['late']} late, worst {outcome['worst']}, "
                     f"frequency {outcome['frequency']}, unmatched {outcome['unmatched']}")
        first += count
    estimated = sorted(e.field_start for e in result.estimates)
    expected = sorted(plan.pieces[-1].field_start for plan in case.plans if plan.estimated)
    if estimated != expected:
        texts.append(f"estimates at {estimated}, fields at {expected}")
    return "; ".join(texts)


def build_case(case):
    sample_i, sample_q = case.stream()
    gaps = case.gaps_for(case.frames[0]) if hasattr(case, "gaps_for") else case.gaps
    valid, data_i, data_q = to_lines(sample_i, sample_q, gaps, seed=SEED)
    reference = reference_spectrum()
    stream = prepare(valid, data_i, data_q, case.mode, case.corr_bits)
    if hasattr(case, "check_lines"):
        case.check_lines(valid)
    if getattr(case, "requirement_only", False):
        if getattr(case, "with_model", True):
            case.model_text = model_outcome(case, valid, stream)
        result = Result([], field_estimates(case, valid, data_i, data_q), [], [], [])
        if len(valid) >= 1 << 16:
            raise AssertionError("stim longer than the 16-bit line index")
        return valid, data_i, data_q, result
    result = run_checked(stream, case.threshold, reference)
    case.check(result)
    if len(valid) >= 1 << 16:
        raise AssertionError("stim longer than the 16-bit line index")
    return valid, data_i, data_q, result


def write_case(case, root, valid, data_i, data_q, result):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stim.hex"), stim_lines(valid, data_i, data_q))

    reports = [f"{r.peak_line:04x}{r.block_last_line:04x}{r.word:012x}" for r in result.reports]
    write_lines(os.path.join(folder, "reports.hex"), reports)

    estimates = [f"{bin_word(point):08x}" for e in result.estimates for point in e.bins]
    write_lines(os.path.join(folder, "estimates.hex"), estimates)
    write_lines(os.path.join(folder, "est_meta.hex"), [f"{e.last_line:08x}" for e in result.estimates])

    write_lines(os.path.join(folder, "twiddle.hex"), [f"{w:07x}" for w in twiddle_words()])
    write_lines(os.path.join(folder, "ref.hex"), [f"{w:08x}" for w in reference_words(reference_spectrum())])

    # words the requirements ask a report for, from the placement and not from the model
    words = getattr(case, "words", [])
    if words:
        lines = np.nonzero(valid)[0]
        word = word_samples(case.mode)
        flags = required_on_lines(words, lines)
        write_lines(os.path.join(folder, "words.hex"),
                    [f"{lines[end // 8]:04x}{int(required) << 1 | int(marker):01x}{end % word:02x}{frequency:03x}"
                     for (end, marker, _, frequency, _), required in zip(words, flags)])

    ends = sum(r.end for r in result.reports)
    last_done = (result.estimates[-1].last_line + ESTIMATE_WAIT) if result.estimates else 0
    meta = [len(valid), case.mode, case.corr_bits, case.threshold, len(result.reports), len(result.estimates),
            getattr(case, "frame_count", len(case.frames)), int(np.count_nonzero(~valid)), ends, last_done,
            NOMINAL.decision, min(DECISIONS), max(DECISIONS), SEED, len(words),
            REQUIREMENT_ONLY if getattr(case, "requirement_only", False) else 0]
    write_lines(os.path.join(folder, "meta.hex"), [f"{value & 0xFFFFFFFF:08x}" for value in meta])


def check_wrapping(case, valid, data_i, data_q):
    """Without saturation the full-scale preamble gives no detection."""
    stream = prepare(valid, data_i, data_q, case.mode, case.corr_bits, rounding=round_sample_wrapping)
    result = run_stream(stream, case.threshold, reference=reference_spectrum(), timing=NOMINAL)
    return len(result.detections)


def check_phases(phases):
    """Together, each mode's cases at the package's CORR_BITS capture fields at all eight phases of a vector."""
    for mode, found in sorted(phases.items()):
        missing = sorted(set(range(8)) - found)
        if missing:
            raise AssertionError(f"no field at phases {missing} in mode {'WN'[mode]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    root = os.path.normpath(args.out)
    phases = {}
    for name, make in CASES.items():
        if args.only and name not in args.only:
            continue
        case = make()
        valid, data_i, data_q, result = build_case(case)
        write_case(case, root, valid, data_i, data_q, result)
        field_phases = [e.field_start % 8 for e in result.estimates]
        if case.corr_bits == CORR_BITS:
            phases.setdefault(case.mode, set()).update(field_phases)
        extra = ""
        if case.full_scale and case.corr_bits < 8:
            extra = f", detections without saturation: {check_wrapping(case, valid, data_i, data_q)}"
        if hasattr(case, "model_text"):
            extra += f"\n  {case.model_text}"
        print(f"{case.name}: {len(valid)} lines, {len(result.reports)} reports, "
              f"{len(result.estimates)} estimates, field phases {field_phases}{extra}")
    if not args.only:
        check_phases(phases)


if __name__ == "__main__":
    main()
