#!/usr/bin/env python3
"""Frequency accuracy, detection word and requirement checks of the reference model over carriers, CORR_BITS,
word moves, fades and gaps."""

import argparse
import itertools
import multiprocessing
import os
import sys
import time
import zlib

import numpy as np

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")


# The model is imported before main parses the options, so --model-dir is read here first.
def model_dir():
    early = argparse.ArgumentParser(add_help=False)
    early.add_argument("--model-dir", default=MODEL_DIR)
    return early.parse_known_args()[0].model_dir


sys.path.insert(0, os.path.abspath(model_dir()))

from acq_model import MODE_N, MODE_W, ModelError, prepare, run_stream, word_samples  # noqa: E402
from frames import SAMPLE_RATE, build_stream, frame_chips, reference_spectrum, to_lines  # noqa: E402
from make_cases import (NOMINAL, WINDOW_REACH, Plan, case_requirement, judge_reports,  # noqa: E402
                        lead_for_position, pieces_of_preamble, required_on_lines, threshold_for, word_ends,
                        word_metric)

SWEEPS = ["accuracy", "corr-bits", "detection", "marker-misses", "second-tail", "short-block", "next-word"]
WORDS = 16
LIMIT = 8
# Amplitude is the complex sample's magnitude and noise the complex rms, as the specification counts SNR.
LEVELS = {"clean": (80, 0.0), "38 dB": (80, 1.0), "31 dB": (70, 2.0)}
SEEDS = {"clean": 1, "38 dB": 8, "31 dB": 8}
CARRIERS = range(-1600, 1601, 16)
SLOW_CARRIERS = range(-64, 65, 2)
# the band of carriers in which the noise alone sets the error
NOISE_REACH = 64
BANDS = ((0, 64), (64, 256), (256, 512), (512, 768), (768, 1024), (1024, 1280), (1280, 1601))
# the late classes' carriers, 1.5 MHz in W and 1 MHz in N, in steps a word
DETECTION_CARRIER = {MODE_W: 49, MODE_N: 105}


def mode_name(mode):
    return "WN"[mode]


# one preamble through the model

def run_preamble(mode, moves, carrier, level, seed, lead, corr_bits=8, words=WORDS, cut_after=None):
    """Reports and detections of one preamble whose words move as moves says (word: move against the word before).

    The preamble starts lead samples after three words of silence, so lead sets its place against the
    blocks that the engine lays before it has seen a word.
    """
    amplitude, noise = LEVELS[level]
    rng = np.random.RandomState(seed)
    phase = rng.uniform(-np.pi, np.pi)
    offset_hz = carrier * SAMPLE_RATE[mode] / word_samples(mode) / 4096
    pieces = pieces_of_preamble(words, {word - 1: move for word, move in moves.items()}, amplitude=amplitude,
                                phase=phase, cfo_hz=offset_hz, seed=seed)
    pieces[-1].data_blocks = 0
    cursor = 3 * word_samples(mode) + lead
    for piece in pieces:
        cursor += len(frame_chips(piece, mode)[0])
        piece.field_start = cursor
    ends = [end for piece in pieces for end in word_ends(piece, mode)]

    # Eight vectors after the last sample needed let the last block end; the model drains the decisions.
    last = ends[cut_after] if cut_after is not None else cursor
    total = last + 64
    total += (-total) % 8
    sample_i, sample_q = build_stream(mode, pieces, total, noise, seed=seed)
    valid, data_i, data_q = to_lines(sample_i, sample_q)
    result = run_stream(prepare(valid, data_i, data_q, mode, corr_bits), threshold_for(corr_bits), timing=NOMINAL)
    return ends, result


def category(index, moves, marker):
    if index == marker:
        return "end marker"
    if index in moves:
        return "moved"
    if moves and min(moves) < index:
        return "after a move"
    return "before any move"


def frequency_errors(task):
    """(category, error in steps) of every report of one preamble."""
    mode, moves, carrier, level, seed, corr_bits = task
    lead = np.random.RandomState(seed + 1).randint(8 * 8 * (mode + 1))
    ends, result = run_preamble(mode, moves, carrier, level, seed, lead, corr_bits)
    errors = []
    for report in result.reports:
        peak = 8 * report.peak_vector + report.lane
        index = ends.index(peak) if peak in ends else None
        error = (report.frequency - carrier + 2048) % 4096 - 2048
        errors.append((category(index, moves, len(ends) - 1) if index is not None else "other", error))
    return task, len(ends), errors


# frequency accuracy

def move_patterns(words=WORDS):
    patterns = [("steady", {})]
    for move in (-1, +1):
        sign = "earlier" if move < 0 else "later"
        patterns += [(f"word 6 {sign}", {6: move}),
                     (f"words 6 and 9 {sign}", {6: move, 9: move}),
                     (f"every second word {sign}", {word: move for word in range(1, words, 2)}),
                     (f"every word {sign}", {word: move for word in range(1, words)})]
    return patterns


def accuracy_tasks(modes, carriers, patterns, corr_bits=8):
    tasks = []
    for mode, carrier, (name, moves), level in itertools.product(modes, carriers, patterns, LEVELS):
        for draw in range(SEEDS[level]):
            seed = zlib.crc32(repr((mode, carrier, name, level, draw, corr_bits)).encode()) % (2 ** 31)
            tasks.append((mode, moves, carrier, level, seed, corr_bits))
    return tasks


def run_tasks(function, tasks, jobs):
    with multiprocessing.Pool(jobs) as pool:
        return list(pool.imap_unordered(function, tasks, chunksize=16))


def band_of(carrier):
    for low, high in BANDS:
        if low <= abs(carrier) < high:
            return (low, high)
    return None


def accuracy_tables(results, title):
    """Largest error by band of |carrier|, the widest band of carriers within LIMIT, and the reports past it."""
    worst = {}
    counts = {}
    for (mode, moves, carrier, level, _, corr_bits), _, errors in results:
        for kind, error in errors:
            for key in ((corr_bits, mode, level, kind), (corr_bits, mode, level, "every word")):
                worst.setdefault(key, {})
                worst[key][carrier] = max(worst[key].get(carrier, 0), abs(error))
                counts[key] = counts.get(key, 0) + 1

    print(f"\n{title}: largest |error| in steps by |carrier| in steps a word, and the reports counted")
    header = "  ".join(f"{low:>4}-{high - 1:<4}" for low, high in BANDS)
    print(f"{'CB':>2} {'mode':4} {'level':6} {'words':15} {header}  reports")
    for key in sorted(worst):
        corr_bits, mode, level, kind = key
        by_band = {}
        for carrier, error in worst[key].items():
            band = band_of(carrier)
            by_band[band] = max(by_band.get(band, 0), error)
        cells = "  ".join(f"{by_band[band]:>9}" if band in by_band else f"{'-':>9}" for band in BANDS)
        print(f"{corr_bits:>2} {mode_name(mode):4} {level:6} {kind:15} {cells}  {counts[key]}")

    print(f"\n{title}: largest |carrier| up to which every report lies within {LIMIT} steps")
    for (corr_bits, mode, level, kind), errors in sorted(worst.items()):
        if kind != "every word":
            continue
        carriers = sorted({abs(carrier) for carrier in errors})
        over = sorted((abs(carrier), carrier, error) for carrier, error in errors.items() if error > LIMIT)
        if not over:
            print(f"{corr_bits:>2} {mode_name(mode):4} {level:6} within {LIMIT} up to {carriers[-1]}, "
                  f"every carrier run")
            continue
        inside = [carrier for carrier in carriers if carrier < over[0][0]]
        kinds = sorted({kind for (c, m, lv, kind), errors in worst.items() if (c, m, lv) == (corr_bits, mode, level)
                        and kind != "every word" and errors.get(over[0][1], 0) > LIMIT})
        print(f"{corr_bits:>2} {mode_name(mode):4} {level:6} within {LIMIT} up to "
              f"{inside[-1] if inside else 'none'}; first over at {over[0][1]:+d} ({over[0][2]}, {', '.join(kinds)})")

    print(f"\n{title}: reports past {LIMIT} steps below {NOISE_REACH} steps a word, and gross errors (over 512 steps)")
    tally = {}
    for (mode, moves, carrier, level, _, corr_bits), _, errors in results:
        entry = tally.setdefault((corr_bits, mode, level), dict(near=0, over=0, gross=[]))
        for kind, error in errors:
            if abs(carrier) < NOISE_REACH:
                entry["near"] += 1
                entry["over"] += abs(error) > LIMIT
            if abs(error) > 512:
                entry["gross"].append(f"{kind} {error:+d} at {carrier:+d}")
    for (corr_bits, mode, level), entry in sorted(tally.items()):
        gross = "; ".join(entry["gross"][:4]) + (" ..." if len(entry["gross"]) > 4 else "")
        print(f"{corr_bits:>2} {mode_name(mode):4} {level:6} {entry['over']} of {entry['near']} reports past {LIMIT}; "
              f"{len(entry['gross'])} gross{': ' + gross if gross else ''}")


def lost_frames(results):
    lost = {}
    for (mode, moves, carrier, level, _, corr_bits), words, errors in results:
        if len(errors) < words - 8:
            lost.setdefault((corr_bits, mode, level), []).append(carrier)
    for (corr_bits, mode, level), carriers in sorted(lost.items()):
        nearest = min(carriers, key=abs)
        print(f"{corr_bits:>2} {mode_name(mode):4} {level:6} {len(carriers)} preambles with fewer than "
              f"{WORDS + 1 - 8} reports, at {len(set(carriers))} carriers, the nearest {nearest:+d}")


def sweep_accuracy(jobs):
    patterns = move_patterns()
    modes = (MODE_W, MODE_N)
    tasks = accuracy_tasks(modes, CARRIERS, patterns)
    print(f"accuracy: {len(tasks)} preambles of {WORDS} words and the end marker, CORR_BITS 8, "
          f"carriers {CARRIERS.start} to {CARRIERS.stop - 1} steps a word by {CARRIERS.step}, "
          f"patterns: {', '.join(name for name, _ in patterns)}", flush=True)
    results = run_tasks(frequency_errors, tasks, jobs)
    accuracy_tables(results, "accuracy")
    lost_frames(results)


def sweep_corr_bits(jobs, reach):
    patterns = [pattern for pattern in move_patterns() if pattern[0] in
                ("steady", "words 6 and 9 earlier", "words 6 and 9 later")]
    modes = (MODE_W, MODE_N)
    carriers = sorted(set(SLOW_CARRIERS) | set(range(-reach, reach + 1, 16)))
    tasks = [task for corr_bits in range(4, 9)
             for task in accuracy_tasks(modes, carriers, patterns, corr_bits)]
    print(f"\ncorr-bits: {len(tasks)} preambles, CORR_BITS 4 to 8, carriers {carriers[0]} to {carriers[-1]} "
          f"steps a word (by 2 up to 64, by 16 beyond), patterns: {', '.join(name for name, _ in patterns)}",
          flush=True)
    results = run_tasks(frequency_errors, tasks, jobs)
    accuracy_tables(results, "corr-bits")
    lost_frames(results)

    # carriers that read as none at all
    still = {}
    for (mode, moves, carrier, level, _, corr_bits), _, errors in results:
        for kind, error in errors:
            if not moves and carrier != 0 and error == -carrier:
                still.setdefault((corr_bits, mode), set()).add(carrier)
    for key in sorted(still):
        carriers = sorted(still[key], key=abs)
        print(f"{key[0]:>2} {mode_name(key[1]):4} a word of a steady preamble read 0 at {len(carriers)} carriers, "
              f"the largest {carriers[-1]:+d} steps a word")


# detection word

def detection_patterns(mixed_words, moved_words=8):
    """Every set of words among the first that move, in one direction, and every mixed pattern of fewer words."""
    patterns = {}
    for move in (-1, +1):
        for count in range(moved_words + 1):
            for chosen in itertools.combinations(range(1, moved_words + 1), count):
                patterns[tuple((word, move) for word in chosen)] = "one direction"
    for pattern in itertools.product((-1, 0, +1), repeat=mixed_words):
        moves = tuple((word + 1, move) for word, move in enumerate(pattern) if move)
        if moves not in patterns:
            patterns[moves] = "mixed"
    return patterns


def detection_word(task):
    mode, moves, lead = task
    moves = dict(moves)
    ends, result = run_preamble(mode, moves, DETECTION_CARRIER[mode], "38 dB", 27, lead, words=14, cut_after=11)
    if not result.detections:
        return task, None, False
    first = result.detections[0]
    peak = 8 * first["peak_vector"] + first["lane"]
    nearest = min(range(len(ends)), key=lambda index: abs(ends[index] - peak))
    return task, nearest + 1, peak == ends[nearest]


def pattern_class(moves):
    if not moves:
        return "steady"
    directions = {move for _, move in moves}
    if len(directions) > 1:
        return "mixed"
    sign = "earlier" if -1 in directions else "later"
    words = [word for word, _ in moves]
    if words == list(range(1, 9)):
        return f"every word {sign}"
    if words in (list(range(1, 9, 2)), list(range(2, 9, 2))):
        return f"every second word {sign}"
    if len(words) == 1:
        return f"one word {sign}"
    return f"other sets {sign}"


def sweep_detection(jobs, mixed_words):
    patterns = detection_patterns(mixed_words)
    tasks = [(mode, moves, lead) for mode in (MODE_W, MODE_N) for moves in patterns
             for lead in range(8 * 8 * (mode + 1))]
    print(f"\ndetection: {len(tasks)} preambles of 14 words at 38 dB, carriers {DETECTION_CARRIER[MODE_W]} (W) and "
          f"{DETECTION_CARRIER[MODE_N]} (N) steps a word, every place against the first blocks; "
          f"{sum(1 for kind in patterns.values() if kind == 'one direction')} one-direction sets of moves "
          f"among words 2 to 9 and {sum(1 for kind in patterns.values() if kind == 'mixed')} mixed patterns "
          f"among words 2 to {mixed_words + 1}", flush=True)
    results = run_tasks(detection_word, tasks, jobs)

    table = {}
    for (mode, moves, _), word, exact in results:
        for kind in (pattern_class(moves), "every pattern"):
            entry = table.setdefault((mode, kind), dict(frames=0, missed=0, off_word=0, words={}))
            entry["frames"] += 1
            if word is None:
                entry["missed"] += 1
                continue
            entry["off_word"] += not exact
            entry["words"][word] = entry["words"].get(word, 0) + 1
    print("\ndetection: detecting word (1 is the first Ga word), frames detected there")
    print(f"{'mode':4} {'class':26} {'frames':>6} {'latest':>6} {'missed':>6} {'off':>4}  by word")
    for (mode, kind), entry in sorted(table.items()):
        latest = max(entry["words"]) if entry["words"] else "-"
        spread = ", ".join(f"{word}: {count}" for word, count in sorted(entry["words"].items()))
        print(f"{mode_name(mode):4} {kind:26} {entry['frames']:>6} {latest:>6} {entry['missed']:>6} "
              f"{entry['off_word']:>4}  {spread}")


# requirement preambles alone in a stream

REFERENCE = reference_spectrum()
# the word amplitude of THRESHOLD in the requirement cases of release 1.5's faults
THRESHOLD_AMPLITUDE = 44


def run_plan(mode, plan, noise, seed):
    """Case, lines and model result of one plan alone in a stream, or the model's error in place of the result.

    The stream ends 64 vectors after the plan's field or last word. The estimate wait that lay_plans leaves
    after a field is dropped, because the estimate is listed when the field closes and nothing follows.
    """
    case = case_requirement(plan.label, mode, [plan], "", threshold=word_metric(mode, THRESHOLD_AMPLITUDE),
                            noise=noise)
    total = plan.pieces[-1].field_start + (512 if plan.end_marker else 0) + 8 * 64
    total += (-total) % 8
    sample_i, sample_q = build_stream(mode, case.frames, total, noise, seed=seed)
    valid, data_i, data_q = to_lines(sample_i, sample_q, case.gaps, seed=seed)
    case.check_lines(valid)
    stream = prepare(valid, data_i, data_q, mode, case.corr_bits)
    try:
        result = run_stream(stream, case.threshold, reference=REFERENCE, timing=NOMINAL)
    except (ModelError, ValueError) as error:
        return case, valid, None, str(error)
    return case, valid, result, None


def frame_seed(label):
    return zlib.crc32(label.encode()) % (2 ** 31)


def print_failures(name, failures, shown=8):
    print(f"\n{name}: {len(failures)} failing frames")
    for label, reason in failures[:shown]:
        print(f"  {label}: {reason}")
    if len(failures) > shown:
        print(f"  ... {len(failures) - shown} more")


# end marker after missed words

MARKER_WORDS = (8, 9, 10)
MARKER_CARRIERS = (-250.25, -190.25, -135.75, -60.25, 0.25, 50.25, 135.25, 170.75, 195.75, 250.25)
MARKER_NOISE = (0.0, 0.8)
# one position on each lane, at different places in the word
MARKER_POSITIONS = {MODE_W: (8, 17, 26, 35, 44, 53, 62, 7), MODE_N: (16, 33, 50, 67, 84, 101, 118, 7)}


def marker_patterns(words):
    """(faded words, detecting word, misses before the marker) of every pattern that the tracker carries to
    an end marker after two or three misses.

    The detection comes on the third hit of the first three in a row. From there to the marker no more
    than three words in a row are missed, because a fourth ends the TRACK.
    """
    patterns = []
    for hits in itertools.product((True, False), repeat=words):
        run = 0
        detecting = None
        for index, hit in enumerate(hits):
            run = run + 1 if hit else 0
            if run == 3:
                detecting = index
                break
        if detecting is None:
            continue
        tracked = "".join("h" if hit else "m" for hit in hits[detecting:])
        misses = len(tracked) - len(tracked.rstrip("m"))
        if misses not in (2, 3) or "mmmm" in tracked:
            continue
        patterns.append((tuple(index for index, hit in enumerate(hits) if not hit), detecting, misses))
    return patterns


def marker_frame(task):
    mode, words, faded, misses, steps, position, noise = task
    label = (f"{mode_name(mode)}, {words} Ga words, faded {list(faded)}, {steps} steps, position {position}, "
             f"noise {noise}")
    plan = Plan(label, words=words, fades={word: 0.0 for word in faded}, steps=steps,
                lead=lead_for_position(mode, position), report_from=words + 1)
    _, _, result, error = run_plan(mode, plan, noise, frame_seed(label))
    if error is not None:
        return task, label, f"model error: {error}"
    if plan.pieces[-1].field_start not in [estimate.field_start for estimate in result.estimates]:
        return task, label, "not estimated"
    return task, label, None


def sweep_marker_misses(jobs):
    tasks = []
    pattern_count = 0
    for mode, words in itertools.product((MODE_W, MODE_N), MARKER_WORDS):
        patterns = marker_patterns(words)
        pattern_count += len(patterns)
        for (faded, _, misses), steps, position, noise in itertools.product(
                patterns, MARKER_CARRIERS, MARKER_POSITIONS[mode], MARKER_NOISE):
            tasks.append((mode, words, faded, misses, steps, position, noise))
    print(f"\nmarker-misses: {len(tasks)} preambles of 8 to 10 Ga words and the end marker after two or three "
          f"missed words, {pattern_count} fade patterns over both modes, carriers "
          f"{', '.join(f'{steps:g}' for steps in MARKER_CARRIERS)} steps a word, one position on each lane, "
          f"noise {' and '.join(f'{noise:g}' for noise in MARKER_NOISE)}", flush=True)
    results = run_tasks(marker_frame, tasks, jobs)

    table = {}
    failures = []
    for (mode, words, _, misses, _, _, noise), label, reason in sorted(results, key=lambda item: item[1]):
        entry = table.setdefault((mode, words, misses, noise), dict(frames=0, unestimated=0, errors=0))
        entry["frames"] += 1
        if reason is not None:
            entry["errors" if reason.startswith("model error") else "unestimated"] += 1
            failures.append((label, reason))
    print("\nmarker-misses: fields without an estimate, and frames where the model stops")
    print(f"{'mode':4} {'words':>5} {'misses':>6} {'noise':>5} {'frames':>6} {'no estimate':>11} {'stopped':>7}")
    for (mode, words, misses, noise), entry in sorted(table.items()):
        print(f"{mode_name(mode):4} {words:>5} {misses:>6} {noise:>5g} {entry['frames']:>6} {entry['unestimated']:>11} "
              f"{entry['errors']:>7}")
    print(f"total: {len(results)} frames, {sum(e['unestimated'] for e in table.values())} without an estimate, "
          f"{sum(e['errors'] for e in table.values())} stopped")
    print_failures("marker-misses", failures)
    return not failures


# gaps after a second tail

TAIL_WORDS = range(12, 17)
TAIL_CARRIERS = (-190.25, -60.25, 40.25, 47.25, 130.25, 245.75)
TAIL_LINES = range(1, 9)


def window_offsets(lane, reach):
    """First and last vector of a window of the reach around a word's last sample, against its vector."""
    return (lane - reach) // 8, (lane + reach) // 8


def tail_gaps(lane, missed, split, first, third):
    """(word, vectors after the word's vector) of the three gaps, counted from word k, the hit after the misses.

    The first two gaps go before two vectors in a row of the split word's window (k or k + 1), from its
    first or second vector, and the third before the first or second vector of the next word's window.
    The windows of k and k + 1 are widened by the misses.
    """
    split_reach = WINDOW_REACH + missed
    next_reach = WINDOW_REACH + (missed if split == 0 else 0)
    low = window_offsets(lane, split_reach)[0] + first
    next_low = window_offsets(lane, next_reach)[0] + third
    return ((split, low), (split, low + 1), (split + 1, next_low))


def tail_tasks(mode):
    tasks = []
    vectors = word_samples(mode) // 8
    for missed, lane, split, first, third in itertools.product((2, 3), range(8), (0, 1), (0, 1), (0, 1)):
        # Word count, word k, carrier and block phase are drawn for each set of gap lengths.
        rng = np.random.RandomState(zlib.crc32(repr((mode, missed, lane, split, first, third)).encode()))
        placement = tail_gaps(lane, missed, split, first, third)
        for lines in itertools.product(TAIL_LINES, repeat=3):
            words = int(rng.choice(TAIL_WORDS))
            word = int(rng.randint(missed + 4, words - 3))
            steps = float(rng.choice(TAIL_CARRIERS))
            position = lane + 8 * int(rng.randint(vectors))
            gaps = tuple((word + offset, after, count) for (offset, after), count in zip(placement, lines))
            faded = tuple(range(word - missed, word))
            tasks.append((mode, words, faded, gaps, steps, position))
    return tasks


def tail_frame(task):
    mode, words, faded, gaps, steps, position = task
    label = (f"{mode_name(mode)}, {words} Ga words, faded {list(faded)}, gaps {gaps}, {steps} steps, "
             f"position {position}")
    plan = Plan(label, words=words, fades={word: 0.0 for word in faded}, steps=steps, end_marker=False,
                lead=lead_for_position(mode, position), gaps=gaps)
    case, valid, result, error = run_plan(mode, plan, 0.0, frame_seed(label))
    if error is not None:
        return task, label, None, f"model error: {error}"
    lines = np.nonzero(valid)[0]
    outcome = judge_reports(case.words, required_on_lines(case.words, lines), lines, result.reports)
    outcome = {key: int(value) for key, value in outcome.items()}
    reason = None
    if outcome["lost"] or outcome["late"]:
        reason = f"{outcome['lost']} lost, {outcome['late']} late, worst {outcome['worst']}"
    return task, label, outcome, reason


def sweep_second_tail(jobs):
    tasks = tail_tasks(MODE_W) + tail_tasks(MODE_N)
    print(f"\nsecond-tail: {len(tasks)} preambles of 12 to 16 Ga words without marker, two or three missed words "
          f"before word k, two gaps in the window of word k or k + 1 and one in the next word's window, gap "
          f"lengths {TAIL_LINES.start} to {TAIL_LINES.stop - 1} lines, every lane, carriers "
          f"{', '.join(f'{steps:g}' for steps in TAIL_CARRIERS)} steps a word, noise free", flush=True)
    results = run_tasks(tail_frame, tasks, jobs)

    table = {}
    failures = []
    for (mode, _, faded, gaps, _, position), label, outcome, reason in sorted(results, key=lambda item: item[1]):
        split = gaps[0][0] - faded[-1] - 1
        entry = table.setdefault((mode, len(faded), split),
                                 dict(frames=0, failed=0, lost=0, late=0, errors=0, worst=0, required=0))
        entry["frames"] += 1
        if outcome is None:
            entry["errors"] += 1
        else:
            for key in ("lost", "late", "required"):
                entry[key] += outcome[key]
            entry["worst"] = max(entry["worst"], outcome["worst"])
        if reason is not None:
            entry["failed"] += 1
            failures.append((label, reason))
    print("\nsecond-tail: required words lost or later than 24 cycles, by the word whose window takes two gaps")
    print(f"{'mode':4} {'missed':>6} {'split':>5} {'frames':>6} {'required':>8} {'lost':>5} {'late':>5} "
          f"{'stopped':>7} {'worst':>5} {'failed':>6}")
    for (mode, missed, split), entry in sorted(table.items()):
        print(f"{mode_name(mode):4} {missed:>6} {'k' if split == 0 else 'k + 1':>5} {entry['frames']:>6} "
              f"{entry['required']:>8} {entry['lost']:>5} {entry['late']:>5} {entry['errors']:>7} "
              f"{entry['worst']:>5} {entry['failed']:>6}")
    print(f"total: {len(results)} frames, {len(failures)} failed, "
          f"{sum(e['errors'] for e in table.values())} stopped, worst latency "
          f"{max(e['worst'] for e in table.values())} cycles")
    print_failures("second-tail", failures)
    return not failures


# detection runs that end on a short block

SHORT_WORDS = (8, 9)
SHORT_CORR_BITS = {8: 4, 6: 8, 4: 8}


def short_moves(detecting):
    """(name, moves) of one sample of move at the detecting word, at the word before it, at both, and at
    every word from the one before it on, either way."""
    sets = []
    for move in (-1, +1):
        sign = "earlier" if move < 0 else "later"
        sets += [(f"detecting word {sign}", {detecting: move}),
                 (f"word before {sign}", {detecting - 1: move}),
                 (f"both {sign}", {detecting - 1: move, detecting: move}),
                 (f"every word {sign}", "drift", move)]
    return sets


def short_frame(task):
    mode, words, faded, detecting, kind, corr_bits, position = task
    name, moves = kind[0], kind[1]
    label = (f"{mode_name(mode)}, CORR_BITS {corr_bits}, {words} Ga words, faded {list(faded)}, {name}, "
             f"position {position}")
    steps = MARKER_CARRIERS[frame_seed(label) % len(MARKER_CARRIERS)]
    moved = {word: kind[2] for word in range(detecting - 1, words + 1)} if moves == "drift" else moves
    plan = Plan(label, words=words, fades={word: 0.0 for word in faded}, moves=moved, steps=steps,
                lead=lead_for_position(mode, position), report_from=words + 1)
    case = case_requirement(plan.label, mode, [plan], "", threshold=word_metric(mode, THRESHOLD_AMPLITUDE),
                            noise=0.0)
    # the same word amplitude at THRESHOLD at this CORR_BITS
    case.corr_bits = corr_bits
    case.threshold = round((word_samples(mode) * THRESHOLD_AMPLITUDE) ** 2 * 4.0 ** (corr_bits - 8))
    total = plan.pieces[-1].field_start + 512 + 8 * 64
    total += (-total) % 8
    sample_i, sample_q = build_stream(mode, case.frames, total, 0.0, seed=frame_seed(label))
    valid, data_i, data_q = to_lines(sample_i, sample_q, case.gaps, seed=frame_seed(label))
    try:
        result = run_stream(prepare(valid, data_i, data_q, mode, corr_bits), case.threshold, reference=REFERENCE,
                            timing=NOMINAL)
    except (ModelError, ValueError) as error:
        return task, label, f"model error: {error}"
    if not result.detections:
        return task, label, "no detection"
    if plan.pieces[-1].field_start not in [estimate.field_start for estimate in result.estimates]:
        return task, label, "not estimated"
    return task, label, None


def sweep_short_block(jobs):
    tasks = []
    for mode, words, (corr_bits, step) in itertools.product((MODE_W, MODE_N), SHORT_WORDS, SHORT_CORR_BITS.items()):
        for faded, detecting, _ in marker_patterns(words):
            for kind in short_moves(detecting):
                for position in range(len(tasks) % step, word_samples(mode), step):
                    tasks.append((mode, words, faded, detecting, kind, corr_bits, position))
    print(f"\nshort-block: {len(tasks)} preambles of {' and '.join(map(str, SHORT_WORDS))} Ga words with the end "
          f"marker after two or three missed words, one sample of move at the detecting word, at the word before, "
          f"at both or at every word from there, either way, at CORR_BITS {', '.join(map(str, SHORT_CORR_BITS))}, "
          f"placed every {min(SHORT_CORR_BITS.values())} to {max(SHORT_CORR_BITS.values())} samples against the "
          f"first blocks, noise free", flush=True)
    results = run_tasks(short_frame, tasks, jobs)

    table = {}
    failures = []
    for (mode, _, _, _, kind, corr_bits, _), label, reason in sorted(results, key=lambda item: item[1]):
        entry = table.setdefault((mode, corr_bits, kind[0].rsplit(" ", 1)[0]),
                                 dict(frames=0, detected=0, unestimated=0, errors=0))
        entry["frames"] += 1
        if reason is None or reason == "not estimated":
            entry["detected"] += 1
        if reason == "not estimated":
            entry["unestimated"] += 1
            failures.append((label, reason))
        elif reason is not None and reason.startswith("model error"):
            entry["errors"] += 1
            failures.append((label, reason))
    print("\nshort-block: detected frames without an estimate, and frames where the model stops")
    print(f"{'mode':4} {'CB':>2} {'move':<16} {'frames':>6} {'detected':>8} {'no estimate':>11} {'stopped':>7}")
    for (mode, corr_bits, moved), entry in sorted(table.items()):
        print(f"{mode_name(mode):4} {corr_bits:>2} {moved:<16} {entry['frames']:>6} {entry['detected']:>8} "
              f"{entry['unestimated']:>11} {entry['errors']:>7}")
    print(f"total: {len(results)} frames, {sum(e['detected'] for e in table.values())} detected, "
          f"{sum(e['unestimated'] for e in table.values())} without an estimate, "
          f"{sum(e['errors'] for e in table.values())} stopped")
    print_failures("short-block", failures)
    return not failures


# the word after the detecting word

NEXT_CARRIER = -19.3


def next_moves(words=12):
    """(name, moves) of one sample of move at word k, at words k and k + 1, and at every word from k on, for
    k from 1 to 4, either way."""
    sets = []
    for first, move in itertools.product(range(1, 5), (-1, +1)):
        sign = "earlier" if move < 0 else "later"
        sets += [(f"word {first} {sign}", {first: move}),
                 (f"words {first} and {first + 1} {sign}", {first: move, first + 1: move}),
                 (f"every word from {first} {sign}", {word: move for word in range(first, words + 1)})]
    return sets


def next_frame(task):
    mode, (name, moves), position = task
    label = f"{mode_name(mode)}, 12 Ga words, {name}, position {position}"
    plan = Plan(label, words=12, moves=moves, steps=NEXT_CARRIER, lead=lead_for_position(mode, position))
    _, _, result, error = run_plan(mode, plan, 0.0, frame_seed(label))
    if error is not None:
        return task, label, f"model error: {error}"
    if not result.detections:
        return task, label, "no detection"
    detecting = 8 * result.detections[0]["peak_vector"] + result.detections[0]["lane"]
    if detecting not in plan.ends[:-1]:
        return task, label, "detection on no word"
    following = plan.ends[plan.ends.index(detecting) + 1]
    if following not in [8 * report.peak_vector + report.lane for report in result.reports]:
        return task, label, "no report"
    return task, label, None


def sweep_next_word(jobs):
    tasks = [(mode, kind, position) for mode in (MODE_W, MODE_N) for kind in next_moves()
             for position in range(word_samples(mode))]
    print(f"\nnext-word: {len(tasks)} preambles of 12 Ga words with one sample of move at word k, at words k and "
          f"k + 1, or at every word from k, k from 1 to 4, either way, at every place against the first blocks, "
          f"{NEXT_CARRIER:g} steps a word, noise free", flush=True)
    results = run_tasks(next_frame, tasks, jobs)
    table = {}
    for (mode, _, _), label, reason in results:
        entry = table.setdefault(mode, dict(frames=0, unreported=0, other=0))
        entry["frames"] += 1
        if reason == "no report":
            entry["unreported"] += 1
        elif reason is not None:
            entry["other"] += 1
    print("\nnext-word: the word after the detecting word without a report (it is required in N only)")
    print(f"{'mode':4} {'frames':>6} {'no report':>9} {'not detected on a word':>22}")
    for mode, entry in sorted(table.items()):
        print(f"{mode_name(mode):4} {entry['frames']:>6} {entry['unreported']:>9} {entry['other']:>22}")
    failures = sorted((label, reason) for _, label, reason in results if reason == "no report")
    print_failures("next-word", failures)
    # The word is exempt in W, so only N fails the sweep.
    return not any(label.startswith("N") for label, _ in failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sweeps", nargs="*", help=f"any of {', '.join(SWEEPS)}; all by default")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--mixed-words", type=int, default=6,
                        help="words after the first that take every mixed pattern of moves in the detection sweep")
    parser.add_argument("--reach", type=int, default=512,
                        help="largest |carrier| of the corr-bits sweep, in steps a word")
    parser.add_argument("--model-dir", default=MODEL_DIR, help="folder of the model and its case builders")
    args = parser.parse_args()
    unknown = [sweep for sweep in args.sweeps if sweep not in SWEEPS]
    if unknown:
        parser.error(f"no sweep {', '.join(unknown)}")

    passed = True
    for sweep in args.sweeps or SWEEPS:
        start = time.time()
        if sweep == "accuracy":
            sweep_accuracy(args.jobs)
        elif sweep == "corr-bits":
            sweep_corr_bits(args.jobs, args.reach)
        elif sweep == "detection":
            sweep_detection(args.jobs, args.mixed_words)
        elif sweep == "marker-misses":
            passed &= sweep_marker_misses(args.jobs)
        elif sweep == "short-block":
            passed &= sweep_short_block(args.jobs)
        elif sweep == "next-word":
            passed &= sweep_next_word(args.jobs)
        else:
            passed &= sweep_second_tail(args.jobs)
        print(f"{sweep}: {time.time() - start:.0f} s", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
