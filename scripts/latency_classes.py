#!/usr/bin/env python3
"""Report latency of the known late cases, measured with the reference model."""

import argparse
import multiprocessing
import os
import sys
from collections import Counter
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from acq_model import MODE_N, MODE_W, ModelError, prepare, run_stream, vectors_per_word, word_samples  # noqa: E402
from frames import Frame, reference_spectrum, to_lines  # noqa: E402
from make_cases import (NOMINAL, SEED, Case, Plan, case_requirement, judge_reports, lead_for_position,  # noqa: E402
                        pieces_of_preamble, place, place_pieces, preamble_words, required_on_lines, word_ends,
                        word_metric)

LIMIT = 24
# The testbench sees every report exactly this many cycles after its block's last line.
BLOCK_TO_REPORT = 20
OFFSET = {MODE_W: 1.5e6, MODE_N: 1e6}
REFERENCE = reference_spectrum()


# measurement

def word_latencies(ends, reports):
    """Cycles from each word's last line to its report, None for a word without one."""
    latencies = [None] * len(ends)
    for report in reports:
        peak = 8 * report.peak_vector + report.lane
        if peak in ends:
            latencies[ends.index(peak)] = report.block_last_line + BLOCK_TO_REPORT - report.peak_line
    return latencies


class Figures:
    def __init__(self):
        self.frames = 0
        self.late = 0
        self.lost = 0
        self.worst = 0
        self.where = ""

    def add(self, label, ends, latencies):
        self.frames += 1
        required = [word[2] for word in preamble_words(ends, 0)]
        for index, latency in enumerate(latencies):
            if latency is None:
                self.lost += required[index]
                continue
            self.late += latency > LIMIT
            if latency > self.worst:
                self.worst = latency
                self.where = f"{label}, on word {index}"


class Tally:
    """One class: each placement is run once without gaps, then with each of its gap plans."""

    def __init__(self, name, mode):
        self.name = name
        self.mode = mode
        self.gapped = Figures()
        self.plain = Figures()
        self.errors = []
        self.current = None

    def placement(self, label, frames, total, ends):
        self.current = (frames, total, ends)
        self.run(self.plain, label, ())

    def gaps(self, label, gaps):
        self.run(self.gapped, label, gaps)

    def run(self, figures, label, gaps):
        frames, total, ends = self.current
        label = f"{'WN'[self.mode]}, {label}"
        case = Case(self.name, self.mode, frames, total, noise=1.0, gaps=gaps)
        sample_i, sample_q = case.stream()

        # Every report comes before the field ends, so the estimate wait is cut off. The noise is still drawn
        # over the generator's full length, because the words near the detection limit depend on the draw.
        end = 8 * (frames[-1].info["field_end"] // 8 + 64)
        valid, data_i, data_q = to_lines(sample_i[:end], sample_q[:end], gaps, seed=SEED)
        try:
            stream = prepare(valid, data_i, data_q, self.mode, case.corr_bits)
            result = run_stream(stream, case.threshold, reference=REFERENCE, timing=NOMINAL)
        except Exception as error:
            figures.frames += 1
            self.errors.append(f"{label}: {type(error).__name__}: {error}")
            return
        figures.add(label, ends, word_latencies(ends, result.reports))

    def line(self):
        figures = self.gapped
        if figures.worst > LIMIT:
            text = f"worst report latency {figures.worst} cycles ({figures.where})"
        else:
            text = f"not reproduced: no report later than {figures.worst} cycles"
        text += f", {figures.late} words late, {figures.lost} words lost, over {figures.frames} frames tried"
        text += f"; without the gaps at most {self.plain.worst} cycles and {self.plain.lost} words lost " \
                f"over {self.plain.frames} frames"
        if self.errors:
            text += f"; the model raised on {len(self.errors)} frames, first {self.errors[0]}"
        return f"class {self.name}: {text}"


# placements

def one_step(mode, word, move, shift=0, words=16):
    """A preamble whose word moves one sample, earlier from lane 0 to lane 7 or later from lane 7 to lane 0.

    shift delays the whole stream by whole vectors, which moves the blocks against the words.
    """
    pieces = pieces_of_preamble(words, {word - 1: move}, amplitude=80, phase=0.4, cfo_hz=OFFSET[mode], seed=27)
    total = place_pieces(mode, pieces, phase=0 if move < 0 else 1) + 8 * shift
    for piece in pieces:
        piece.field_start += 8 * shift
    ends = [end for piece in pieces for end in word_ends(piece, mode)]
    lanes = (0, 7) if move < 0 else (7, 0)
    if (ends[word - 1] % 8, ends[word] % 8) != lanes:
        raise AssertionError(f"word {word} on lane {ends[word] % 8} after lane {ends[word - 1] % 8}")
    return pieces, total, ends


# classes

def early_every_word(mode):
    tally = Tally("early_every_word_" + "wn"[mode], mode)
    for phase in range(8):
        frame = Frame(0, words=14, amplitude=80, phase=0.4, cfo_hz=OFFSET[mode], drift=-1, seed=27, data_blocks=3)
        total = place(mode, [frame], phases=(phase,))
        ends = word_ends(frame, mode)
        tally.placement(f"phase {phase}", [frame], total, ends)
        for gap in (3, 4, 16):
            for word in range(6, 13):
                tally.gaps(f"phase {phase}, gap {gap} after word {word}", ((ends[word] // 8 + 1, gap),))
    return tally


def short_gaps(mode):
    tally = Tally("er1_short_gaps_" + "wn"[mode], mode)
    for word in range(6, 13):
        pieces, total, ends = one_step(mode, word, -1)
        tally.placement(f"word {word} earlier", pieces, total, ends)
        vector = ends[word] // 8
        for first in (1, 2):
            for second in (1, 2):
                tally.gaps(f"word {word} earlier, gap {first} after its vector and {second} after tp's",
                           ((vector + 1, first), (vector + 2, second)))
    return tally


def gap_in_tail(mode):
    tally = Tally("er2_gap_in_tail_" + "wn"[mode], mode)
    for word in range(6, 13):
        pieces, total, ends = one_step(mode, word, +1)
        tally.placement(f"word {word} later", pieces, total, ends)
        vector = ends[word] // 8
        for second in range(2, 9):
            tally.gaps(f"word {word} later, gap 3 before its vector and {second} after it",
                       ((vector, 3), (vector + 1, second)))
    return tally


def before_first_aligned(mode):
    tally = Tally("er3_before_first_aligned_" + "wn"[mode], mode)
    for word in (4, 5, 6):
        for shift in range(vectors_per_word(mode)):
            pieces, total, ends = one_step(mode, word, -1, shift)
            label = f"word {word} earlier, stream {shift} vectors later"
            tally.placement(label, pieces, total, ends)
            for gap in (3, 4, 16):
                tally.gaps(f"{label}, gap {gap} after word {word}", ((ends[word] // 8 + 1, gap),))
    return tally


def realignment():
    tally = Tally("er6_realignment_w", MODE_W)
    for word in range(7, 11):
        pieces, total, ends = one_step(MODE_W, word, -1)
        tally.placement(f"word {word} earlier", pieces, total, ends)
        for first in range(6, 11):
            for later in (1, 2):
                for second in (3, 4, 16):
                    tally.gaps(f"word {word} earlier, gap {first} after it, gap {second} after word {word + later}",
                               ((ends[word] // 8 + 1, first), (ends[word + later] // 8 + 1, second)))
    return tally


# second gap inside a tail of two vectors

# carriers in frequency steps a word; each also sets the vector of the word's last sample within the word
TAIL_CARRIERS = (40.25, -130.25, 250.25)
TAIL_WORD = 9
PLACES = ("split", "tail", "first tail", "second tail", "block")
PLACE_NAMES = {"split": "the split block", "tail": "a tail that no second gap split",
               "first tail": "the tail that the second gap closed", "second tail": "the tail after it",
               "block": "a block of its own"}


def tail_place(blocks, vector):
    """Which block of the schedule holds the vector."""
    before = None
    for block in blocks:
        if block.first <= vector <= block.last:
            if block.tail and block.split:
                return "first tail"
            if block.tail:
                return "second tail" if before is not None and before.tail and before.split else "tail"
            return "split" if block.split else "block"
        before = block
    return None


def second_gap_frame(spec):
    """One preamble of the class from a lane clear, judged as the testbench judges a requirement case.

    The missed words and word 8 drift by drift samples each, and word 9 moves by move against word 8. The
    first gap goes before the vector of word 8's position one word on, or before the vector after it, and the
    second gap before the vector that follows.
    """
    mode, misses, lane, drift, move, first, later, second, carrier = spec
    vectors = vectors_per_word(mode)
    missed = range(8 - misses, 8)
    moves = {word: drift for word in range(8 - misses, TAIL_WORD)} if drift else {}
    if move:
        moves[TAIL_WORD] = move
    position = 8 * (3 * TAIL_CARRIERS.index(carrier) % vectors) + lane
    named = "words 6 and 7" if misses == 2 else "words 5 to 7"
    drifted = {0: "", +1: f", words {missed[0]} to 8 a sample later each", -1: f", words {missed[0]} to 8 a sample "
               f"earlier each"}[drift]
    moved = {0: "at the tracked position", +1: "a sample later", -1: "a sample earlier"}[move]
    label = (f"{'WN'[mode]}, {named} missed, lane {lane}{drifted}, word 9 {moved}, gap of {first} before "
             f"{'the vector after ' if later else ''}the tracked vector and of {second} before the next, "
             f"{carrier} steps")
    plan = Plan(label, words=14, fades={word: 0.0 for word in missed}, moves=moves, steps=carrier,
                end_marker=False, lead=lead_for_position(mode, position),
                gaps=((8, vectors + later, first), (8, vectors + later + 1, second)))
    case = case_requirement("second_gap", mode, [plan], label, threshold=word_metric(mode, 44), noise=0.0)
    sample_i, sample_q = case.stream()

    # The preamble has no field, so the stream is cut 64 vectors after its last word.
    end = 8 * (plan.pieces[-1].field_start // 8 + 64)
    valid, data_i, data_q = to_lines(sample_i[:end], sample_q[:end], case.gaps, seed=SEED)
    case.check_lines(valid)
    lines = np.nonzero(valid)[0]
    outcome = dict(label=label, error=None, drift=drift)
    try:
        stream = prepare(valid, data_i, data_q, mode, case.corr_bits)
        result = run_stream(stream, case.threshold, reference=REFERENCE, timing=NOMINAL)
    except ModelError as error:
        outcome["error"] = f"ModelError: {error}"
        return outcome
    flags = required_on_lines(case.words, lines)
    outcome.update(judge_reports(case.words, flags, lines, result.reports))

    # the worst word, and where word 9 fell
    outcome["worst_word"] = None
    ends = [word[0] for word in case.words]
    for report in result.reports:
        peak = 8 * report.peak_vector + report.lane
        if peak in ends and report.block_last_line + BLOCK_TO_REPORT - lines[peak // 8] == outcome["worst"]:
            outcome["worst_word"] = ends.index(peak)
    tail_end = plan.ends[TAIL_WORD]
    outcome["place"] = tail_place(result.blocks, tail_end // 8)
    outcome["split"] = any(block.tail and block.split for block in result.blocks)
    latencies = [report.block_last_line + BLOCK_TO_REPORT - lines[tail_end // 8] for report in result.reports
                 if 8 * report.peak_vector + report.lane == tail_end]
    outcome["word_latency"] = latencies[0] if latencies else None
    outcome["word_required"] = flags[TAIL_WORD]
    return outcome


class Sweep:
    """Requirement figures over the frames of one class, each frame judged on its own."""

    def __init__(self, name):
        self.name = name
        self.frames = 0
        self.required = 0
        self.lost = 0
        self.late = 0
        self.unmatched = 0
        self.frequency = 0
        self.worst = 0
        self.where = ""
        self.split = 0
        self.places = Counter()
        self.place_worst = Counter()
        self.place_lost = Counter()
        self.drift_late = Counter()
        self.errors = []

    def add(self, outcome):
        self.frames += 1
        if outcome["error"]:
            self.errors.append(f"{outcome['label']}: {outcome['error']}")
            return
        self.required += outcome["required"]
        self.lost += outcome["lost"]
        self.late += outcome["late"]
        self.drift_late[outcome["drift"]] += outcome["late"]
        self.unmatched += outcome["unmatched"]
        self.frequency += outcome["frequency"] > 8
        if outcome["worst"] > self.worst:
            self.worst = outcome["worst"]
            self.where = f"{outcome['label']}, on word {outcome['worst_word']}"
        self.split += outcome["split"]
        place = outcome["place"]
        self.places[place] += 1
        if outcome["word_latency"] is None:
            self.place_lost[place] += outcome["word_required"]
        else:
            self.place_worst[place] = max(self.place_worst[place], outcome["word_latency"])

    def line(self):
        text = f"worst report latency {self.worst} cycles ({self.where})" if self.frames > len(self.errors) \
            else "no frame ran"
        text += f", {self.late} words late, {self.lost} words lost of {self.required} required, over " \
                f"{self.frames} frames; {self.unmatched} reports of no listed word, {self.frequency} frames with a " \
                f"frequency more than 8 steps off; the second gap split the tail in {self.split} frames"
        places = "; ".join(f"{PLACE_NAMES[place]} {self.places[place]} frames, at most {self.place_worst[place]} "
                           f"cycles, {self.place_lost[place]} lost" for place in PLACES if self.places[place])
        text += f"\n  word 9 in {places}"
        text += "\n  late words with the missed words and word 8 " + ", ".join(
            f"{name} {self.drift_late[drift]}" for drift, name in ((0, "in place"), (+1, "a sample later each"),
                                                                     (-1, "a sample earlier each")))
        if self.errors:
            text += f"\n  the model raised on {len(self.errors)} frames:"
            text += "".join(f"\n    {error}" for error in self.errors[:20])
        return f"class {self.name}: {text}"


def second_gap(mode, jobs):
    sweep = Sweep("second_gap_" + "wn"[mode])
    specs = [(mode, misses, lane, drift, move, first, later, second, carrier)
             for misses in (2, 3) for lane in range(8) for drift in (0, +1, -1) for move in (0, +1, -1)
             for later in (0, 1) for first in range(1, 6) for second in range(1, 21) for carrier in TAIL_CARRIERS]
    with multiprocessing.Pool(jobs) as pool:
        for outcome in pool.imap(second_gap_frame, specs, chunksize=64):
            sweep.add(outcome)
    return sweep


# self-check

def bad_reports():
    """Eight W words on consecutive blocks, all reported in 21 cycles except word 6 in 30."""
    word = word_samples(MODE_W)
    ends = [word * index + word - 1 for index in range(8)]
    reports = [SimpleNamespace(peak_vector=end // 8, lane=end % 8, peak_line=end // 8,
                               block_last_line=end // 8 + (10 if index == 6 else 1))
               for index, end in enumerate(ends)]
    figures = Figures()
    figures.add("hand-made reports", ends, word_latencies(ends, reports))
    print(f"self-check: worst report latency {figures.worst} cycles ({figures.where}), "
          f"{figures.late} words late, {figures.lost} words lost")
    return figures.worst == 30 and figures.late == 1 and figures.lost == 0


CLASSES = {
    "early_every_word_w": lambda jobs: early_every_word(MODE_W),
    "early_every_word_n": lambda jobs: early_every_word(MODE_N),
    "er1_short_gaps_w": lambda jobs: short_gaps(MODE_W),
    "er1_short_gaps_n": lambda jobs: short_gaps(MODE_N),
    "er2_gap_in_tail_w": lambda jobs: gap_in_tail(MODE_W),
    "er2_gap_in_tail_n": lambda jobs: gap_in_tail(MODE_N),
    "er3_before_first_aligned_w": lambda jobs: before_first_aligned(MODE_W),
    "er3_before_first_aligned_n": lambda jobs: before_first_aligned(MODE_N),
    "er6_realignment_w": lambda jobs: realignment(),
    "second_gap_w": lambda jobs: second_gap(MODE_W, jobs),
    "second_gap_n": lambda jobs: second_gap(MODE_N, jobs),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="measure a hand-made report list with one late report")
    parser.add_argument("--only", nargs="*", choices=sorted(CLASSES), help="classes to run, all by default")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the sweeps")
    args = parser.parse_args()
    if args.bad:
        sys.exit(0 if bad_reports() else 1)

    raised = 0
    for name, make in CLASSES.items():
        if args.only and name not in args.only:
            continue
        tally = make(args.jobs)
        print(tally.line(), flush=True)
        raised += len(tally.errors)
    if raised:
        print(f"the model raised on {raised} frames", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
