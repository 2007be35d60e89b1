#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rs  # noqa: E402


def pack(values, width=10):
    word = 0
    for j, value in enumerate(values):
        word |= value << (width * j)
    return word


def hex_line(value, bits):
    return "%0*x" % ((bits + 3) // 4, value)


def pick_positions(rng, count, bunched):
    if not bunched:
        return rng.sample(range(rs.N), count)
    # errata crowded into as few beats as possible, somewhere or at the very end
    span = max(count, rs.LANES * ((count + rs.LANES - 1) // rs.LANES))
    span = min(rs.N, span + rng.randrange(0, 4))
    start = rs.N - span if rng.random() < 0.5 else rng.randrange(0, rs.N - span + 1)
    return rng.sample(range(start, start + span), count)


def power_remainder(power):
    """x^power mod g(x), lowest coefficient first."""
    remainder = [0] * rs.ROOTS
    remainder[0] = 1
    for _ in range(power):
        carry = remainder[rs.ROOTS - 1]
        remainder = [0] + remainder[:rs.ROOTS - 1]
        for j in range(rs.ROOTS):
            remainder[j] ^= rs.mul(carry, rs.GENERATOR[j])
    return remainder


def make_codeword(rng, kind):
    """Returns (received symbols, erasure flags, erase_enable)."""
    if kind == "zero":
        return [0] * rs.N, [False] * rs.N, True
    if kind == "noise":
        erased = [rng.random() < 0.03 for _ in range(rs.N)]
        return [rng.randrange(1024) for _ in range(rs.N)], erased, rng.random() < 0.8

    sent = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    if kind == "outside":
        # An error at x^p beyond the shortened code, p = 1566 - j, puts a root of Lambda at search
        # position j = 544 .. 551, the unused lanes of beat 45.
        received = list(sent)
        position = rng.randrange(rs.N, rs.N + 8)
        value = rng.randrange(1, 1024)
        for degree, coefficient in enumerate(power_remainder(1566 - position)):
            received[rs.N - 1 - degree] ^= rs.mul(value, coefficient)
        for extra in rng.sample(range(rs.N), rng.randrange(0, 3)):
            received[extra] ^= rng.randrange(1, 1024)
        return received, [False] * rs.N, True
    if kind == "correctable":
        f = rng.randrange(0, 31)
        e = rng.randrange(0, (30 - f) // 2 + 1)
    elif kind == "boundary":
        f = rng.randrange(1, 32, 2)
        e = (31 - f) // 2
    elif kind == "beyond":
        total = rng.randrange(32, 64)
        f = rng.randrange(0, min(total, 40) + 1)
        e = max(0, (total - f + 1) // 2)
    elif kind == "full":
        f = 30
        e = 0
    elif kind == "many_erasures":
        f = rng.choice([31, 32, 40, 63, 64, 80, 150])
        e = rng.randrange(0, 4)
    else:
        raise ValueError(kind)

    bunched = rng.random() < 0.3
    positions = pick_positions(rng, e + f, bunched)
    received = list(sent)
    erased = [False] * rs.N
    for position in positions[:e]:
        received[position] ^= rng.randrange(1, 1024)
    for position in positions[e:]:
        erased[position] = True
        # an erased symbol may well be right
        if rng.random() < 0.7:
            received[position] ^= rng.randrange(1024)
    erase_enable = rng.random() < 0.93
    return received, erased, erase_enable


KINDS = [("correctable", 50), ("boundary", 12), ("beyond", 13), ("full", 6),
         ("many_erasures", 8), ("noise", 8), ("zero", 3), ("outside", 3)]


def main(argv):
    parser = argparse.ArgumentParser(description="RS codewords and the model's intermediate results for rs_decoder_tb")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "rs", "vectors"))
    args = parser.parse_args(argv)

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    names = [name for name, weight in KINDS for _ in range(weight)]

    files = {name: open(os.path.join(args.out, name + ".hex"), "w") for name in
             ["beat_data", "beat_erased", "codeword", "syndromes", "erasures", "locator",
              "evaluator", "items", "values"]}
    item_total = 0
    stats = {"fail": 0, "roots": 0, "max_roots": 0}

    for _ in range(args.count):
        received, erased, erase_enable = make_codeword(rng, rng.choice(names))
        result = rs.decode(received, erased, erase_enable)
        key = result.key

        # the root queue holds 30 roots per codeword, which needs Lambda_0 != 0
        assert key.locator[0] != 0 and len(result.items) <= rs.ROOTS, "queue bound broken"

        for data, flags in rs.to_beats(received, erased):
            files["beat_data"].write(hex_line(pack(data), 120) + "\n")
            files["beat_erased"].write(hex_line(pack([int(flag) for flag in flags], 1), 12) + "\n")

        erasure_list, f = rs.erasure_list(rs.to_beats(received, erased), erase_enable)
        assert f == result.erasures
        chien_fail = result.fail
        # item start, item count, erase enable, f, key L, key fail, end fail, count
        fields = [(item_total, 20), (len(result.items), 6), (int(erase_enable), 1), (f, 6),
                  (key.length, 6), (int(key.fail), 1), (int(chien_fail), 1), (result.count, 5)]
        word = 0
        shift = 0
        for value, width in fields:
            assert 0 <= value < (1 << width)
            word |= value << shift
            shift += width
        files["codeword"].write(hex_line(word, shift) + "\n")
        files["syndromes"].write(hex_line(pack(result.syndromes), 300) + "\n")
        files["erasures"].write(hex_line(pack(erasure_list + [0] * (rs.ROOTS - len(erasure_list))), 300) + "\n")
        files["locator"].write(hex_line(pack(key.locator), 310) + "\n")
        files["evaluator"].write(hex_line(pack(key.evaluator), 300) + "\n")
        for item, correction in zip(result.items, result.corrections):
            word = item.evaluator | (item.locator_odd << 10) | (item.lane << 20) | (item.beat << 24)
            files["items"].write(hex_line(word, 30) + "\n")
            files["values"].write(hex_line(correction.value, 10) + "\n")
        item_total += len(result.items)
        stats["fail"] += int(result.fail)
        stats["roots"] += len(result.items)
        stats["max_roots"] = max(stats["max_roots"], len(result.items))

    for handle in files.values():
        handle.close()
    with open(os.path.join(args.out, "size.txt"), "w") as handle:
        handle.write("%d %d\n" % (args.count, item_total))
    print("%d codewords, %d roots, %d uncorrectable, at most %d roots in one codeword" % (
        args.count, stats["roots"], stats["fail"], stats["max_roots"]))


if __name__ == "__main__":
    main(sys.argv[1:])
