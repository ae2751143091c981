#!/usr/bin/env python3
"""Random frames for the testbench's requirement check, and the tally of its runs."""

import argparse
import os
import re
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from acq_model import MODE_N, MODE_W, vectors_per_word, word_samples  # noqa: E402
from make_cases import DETECTING_WORD, Plan, build_case, case_requirement, write_case  # noqa: E402

FIRST_SEED = 7001
MAX_LINES = 65000
SUMMARY = re.compile(r"report monitor: case (\S+), words of (\S+): (\d+) listed, (\d+) required, (\d+) reported, "
                     r"(\d+) required without a report, (\d+) reported late, (\d+) reports unmatched, "
                     r"latency up to (\d+) cycles, frequency off by up to (\d+)$")


# drawing

def draw_plan(rng, mode, index):
    words = int(rng.randint(10, 17))
    kind = ("stay", "once", "every")[rng.randint(3)]
    move = int(rng.choice((-1, 1)))
    if kind == "once":
        moves = {int(rng.randint(DETECTING_WORD + 1, words + 1)): move}
    elif kind == "every":
        moves = {word: move for word in range(DETECTING_WORD + 1, words)}
    else:
        moves = {}

    # gaps next to a word's vector (before it, after it, after the vector after it) or anywhere inside a word
    vectors = vectors_per_word(mode)
    gaps = {}
    for _ in range(rng.randint(0, 5)):
        word = int(rng.randint(0, words + 1))
        if rng.rand() < 0.7:
            after = int(rng.choice((0, 1, 2)))
        else:
            after = int(rng.randint(1 - vectors, vectors))
        if word == 0 and after < 1:
            after = 1
        gaps[(word, after)] = gaps.get((word, after), 0) + int(rng.randint(1, 17))
    gaps = tuple((word, after, lines) for (word, after), lines in sorted(gaps.items()))

    lead = int(rng.randint(word_samples(mode)))
    label = f"frame {index}: {words} words, {kind}{'' if kind == 'stay' else f' {move:+d}'}, gaps {list(gaps)}"
    return Plan(label, words=words, moves=moves, gaps=gaps, lead=lead, seed=int(rng.randint(1 << 16)))


def generate(out, frames, per_run, bad):
    os.makedirs(out, exist_ok=True)
    runs = []
    seed = FIRST_SEED
    left = frames
    while left > 0:
        mode = MODE_W if len(runs) % 2 == 0 else MODE_N
        rng = np.random.RandomState(seed)
        plans = [draw_plan(rng, mode, index) for index in range(min(per_run, left))]
        name = f"random_{seed}"
        case = case_requirement(name, mode, plans, note=f"seed {seed}")
        case.with_model = False
        valid, data_i, data_q, result = build_case(case)
        if len(valid) > MAX_LINES:
            raise SystemExit(f"{name}: {len(valid)} lines, over {MAX_LINES}")
        write_case(case, out, valid, data_i, data_q, result)
        phases = sorted({plan.pieces[-1].field_start % 8 for plan in plans})
        with open(os.path.join(out, name, "frames.txt"), "w") as listing:
            listing.write("".join(plan.label + "\n" for plan in plans))
        print(f"{name}: mode {'WN'[mode]}, {len(plans)} frames, {len(valid)} lines, field phases {phases}")
        runs.append(name)
        left -= len(plans)
        seed += 1
    print("seeds: " + " ".join(name.split("_")[1] for name in runs))

    # the bad input: the first run's last Ga word before its first end marker, with its timing moved by a sample
    if bad:
        source = os.path.join(out, runs[0], "words.hex")
        lines = open(source).read().split()
        index = next(i for i, line in enumerate(lines) if int(line[4], 16) & 1) - 1
        timing = (int(lines[index][5:7], 16) + 1) % word_samples(MODE_W)
        lines[index] = f"{lines[index][:5]}{timing:02x}{lines[index][7:]}"
        shutil.copy(source, os.path.join(out, "words_good.hex"))
        with open(os.path.join(out, "words_bad.hex"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
        print(f"bad words list: word {index} of {runs[0]} with timing {timing}")
    with open(os.path.join(out, "runs.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in runs))


# tally

def tally(logs):
    keys = ("listed", "required", "reported", "missing", "late", "unmatched")
    totals = dict.fromkeys(keys, 0)
    worst = 0
    failed = []
    for log in logs:
        name = os.path.basename(log)
        if not os.path.exists(log):
            failed.append(f"{name}: no log")
            continue
        found = 0
        ended = None
        turn = None
        for line in open(log, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith("report monitor: case"):
                match = SUMMARY.match(line)
                if not match:
                    failed.append(f"{name}: line not understood: {line}")
                    continue
                found += 1
                for key, value in zip(keys, match.groups()[2:8]):
                    totals[key] += int(value)
                worst = max(worst, int(match.group(9)))
            elif line in ("BENCH PASS", "BENCH FAIL"):
                ended = line
            elif line.startswith("TURN CHECK"):
                turn = line
        if found != 1:
            failed.append(f"{name}: {found} word summaries, expected 1")
        if ended != "BENCH PASS":
            failed.append(f"{name}: {ended or 'no BENCH line'}")
        if not turn or not turn.startswith("TURN CHECK PASS"):
            failed.append(f"{name}: {turn or 'no TURN CHECK line'}")
    print(f"random frames: {len(logs)} runs, {totals['listed']} words placed, {totals['required']} required, "
          f"{totals['reported']} reported, {totals['missing']} required without a report, "
          f"{totals['unmatched']} reports at a wrong timing or twice, {totals['late']} reported late, "
          f"worst latency {worst} cycles")
    for text in failed:
        print(f"FAIL {text}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("generate")
    draw.add_argument("--out", required=True)
    draw.add_argument("--frames", type=int, required=True)
    draw.add_argument("--per-run", type=int, default=16)
    draw.add_argument("--bad", action="store_true")
    count = commands.add_parser("tally")
    count.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args.out, args.frames, args.per_run, args.bad)
    else:
        sys.exit(0 if tally(args.logs) else 1)


if __name__ == "__main__":
    main()
