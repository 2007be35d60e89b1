"""Writes Chase decoder vectors and the reference model's results for chase_tb.sv."""

import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chase  # noqa: E402

MARGINS = [0, 2, 1, 5, 31, 3]
ERROR_RATE = [0.15, 0.08, 0.04, 0.02, 0.01, 0.005, 0.002, 0.001]


def rel_profile(rng, kind):
    if kind == "uniform":
        return [rng.randrange(8) for _ in range(128)]
    if kind == "high":
        return [rng.choice([5, 6, 7, 7, 7]) for _ in range(128)]
    if kind == "flat":
        return [rng.randrange(8)] * 128
    if kind == "two":
        low, high = rng.sample(range(8), 2)
        return [rng.choice([low, high]) for _ in range(128)]
    if kind == "sparse":
        rel = [7] * 128
        for i in rng.sample(range(128), rng.randrange(1, 6)):
            rel[i] = rng.randrange(7)
        return rel
    return [int(kind)] * 128


def flip(word, positions):
    for p in positions:
        word ^= 1 << p
    return word


def make_case(rng, num_lrp):
    style = rng.choices(["channel", "random", "ties", "extreme", "lrp_errors", "position0", "near_tie"],
                        weights=[30, 10, 15, 8, 15, 8, 14])[0]
    word = chase.encode(rng.getrandbits(120))
    if style == "random":
        return rng.getrandbits(128), rel_profile(rng, rng.choice(["uniform", "two", "flat", "sparse"]))
    if style == "extreme":
        hard = rng.choice([0, (1 << 128) - 1, word])
        rel = rel_profile(rng, rng.choice(["0", "7", "flat"]))
        if rng.random() < 0.5:
            hard = flip(hard, rng.sample(range(128), rng.randrange(1, 4)))
        return hard, rel
    if style == "ties":
        rel = rel_profile(rng, rng.choice(["flat", "two", "0", "7"]))
        return flip(word, rng.sample(range(128), rng.randrange(0, 4))), rel
    if style == "position0":
        rel = rel_profile(rng, rng.choice(["uniform", "high", "sparse"]))
        rel[0] = rng.randrange(2)
        errors = [0] if rng.random() < 0.5 else []
        errors += rng.sample(range(1, 128), rng.randrange(0, 3))
        return flip(word, errors), rel
    if style == "lrp_errors":
        rel = rel_profile(rng, rng.choice(["high", "sparse", "uniform"]))
        positions = chase.least_reliable(rel, num_lrp)
        hard = flip(word, rng.sample(positions, rng.randrange(0, num_lrp + 1)))
        if rng.random() < 0.5:
            hard = flip(hard, [rng.randrange(128)])
        return hard, rel
    if style == "near_tie":
        rel = [rng.choice([6, 7]) for _ in range(128)]
        low = rng.sample(range(128), num_lrp + 2)
        base = rng.randrange(4)
        for i in low:
            rel[i] = base + rng.choice([0, 0, 1])
        hard = flip(word, rng.sample(low, rng.randrange(0, 3)))
        if rng.random() < 0.6:
            hard = flip(hard, [rng.randrange(128)])
        return hard, rel
    rel = rel_profile(rng, rng.choice(["uniform", "high", "sparse"]))
    return flip(word, [i for i in range(128) if rng.random() < ERROR_RATE[rel[i]]]), rel


def classify(result, margin):
    tags = []
    best = result.best
    flips = 0
    for j, p in enumerate(result.positions):
        if (best.pattern >> j) & 1:
            flips |= 1 << p
    corrected_at = best.errors ^ flips
    if corrected_at == 0:
        tags.append("best_codeword")
    elif corrected_at.bit_length() - 1 in result.positions:
        tags.append("best_odd_lrp")
    else:
        tags.append("best_odd_extra")
    if result.second is None:
        tags.append("no_second")
    else:
        difference = result.second.metric - best.metric
        if difference == 0:
            tags.append("tie_classes")
        if difference == margin:
            tags.append("difference_at_margin")
        if difference == margin + 1:
            tags.append("difference_above_margin")
    decoded = [c for c in result.candidates if c.decoded]
    if any(c.metric == best.metric and c.pattern > best.pattern for c in decoded):
        tags.append("equal_metric_higher_pattern")
    if len(decoded) < len(result.candidates):
        tags.append("undecoded_candidate")
    if 0 in result.positions:
        tags.append("position_0_flipped")
    if not result.corrected:
        tags.append("uncorrected")
    if max(c.metric for c in decoded) >= 32:
        tags.append("metric_from_32")
    return tags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("num_lrp", type=int)
    parser.add_argument("outdir")
    parser.add_argument("--count", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    tags = Counter()
    files = {name: [] for name in ("hard", "rel", "control", "expect")}
    for section, margin in enumerate(MARGINS):
        for _ in range(args.count // len(MARGINS)):
            hard, rel = make_case(rng, args.num_lrp)
            result = chase.decode(hard, rel, margin, args.num_lrp)
            tags.update(classify(result, margin))
            marker = int(rng.random() < 0.1)
            expect = result.info | (int(result.erased) << 120) | (marker << 121) | (int(result.corrected) << 122)
            files["hard"].append("%032x" % hard)
            files["rel"].append("%096x" % chase.pack_rel(rel))
            files["control"].append("%04x" % ((section << 8) | (margin << 1) | marker))
            files["expect"].append("%032x" % expect)
    os.makedirs(args.outdir, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(args.outdir, "chase_%s.hex" % name), "w") as f:
            f.write("\n".join(lines) + "\n")
    for tag in sorted(tags):
        print("chase vectors: %-28s %d" % (tag, tags[tag]))
    required = ["best_codeword", "best_odd_lrp", "best_odd_extra", "tie_classes", "difference_at_margin",
                "difference_above_margin", "equal_metric_higher_pattern", "undecoded_candidate",
                "position_0_flipped", "uncorrected"]
    if args.num_lrp == 2:
        required.append("no_second")
    if args.num_lrp == 4:
        required.append("metric_from_32")
    missing = [tag for tag in required if tags[tag] == 0]
    if missing:
        print("chase vectors: cases not reached: %s" % " ".join(missing))
        sys.exit(1)
    print(len(files["hard"]))


if __name__ == "__main__":
    main()
