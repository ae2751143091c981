#!/usr/bin/env python3
"""Report latency of the known late cases, measured with the reference model."""

import argparse
import os
import sys
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from acq_model import MODE_N, MODE_W, prepare, run_stream, vectors_per_word, word_samples  # noqa: E402
from frames import Frame, reference_spectrum, to_lines  # noqa: E402
from make_cases import (NOMINAL, SEED, Case, pieces_of_preamble, place, place_pieces, preamble_words,  # noqa: E402
                        word_ends)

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", action="store_true", help="measure a hand-made report list with one late report")
    args = parser.parse_args()
    if args.bad:
        sys.exit(0 if bad_reports() else 1)

    raised = 0
    for make in (lambda: early_every_word(MODE_W), lambda: early_every_word(MODE_N),
                 lambda: short_gaps(MODE_W), lambda: short_gaps(MODE_N),
                 lambda: gap_in_tail(MODE_W), lambda: gap_in_tail(MODE_N),
                 lambda: before_first_aligned(MODE_W), lambda: before_first_aligned(MODE_N),
                 realignment):
        tally = make()
        print(tally.line(), flush=True)
        raised += len(tally.errors)
    if raised:
        print(f"the model raised on {raised} frames", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
