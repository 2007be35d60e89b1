import sys
from collections import namedtuple

# CODE LAYOUT

BITS = 128
INFO_BITS = 120
PARITY_POSITIONS = (0, 1, 2, 4, 8, 16, 32, 64)
INFO_POSITIONS = tuple(p for p in range(BITS) if p not in PARITY_POSITIONS)
MAX_RELIABILITY = 7
DEFAULT_LRP = 2
DEFAULT_MARGIN = 2


def syndrome(word):
    s = 0
    while word:
        low = word & -word
        s ^= low.bit_length() - 1
        word ^= low
    return s


def parity(word):
    return bin(word).count("1") & 1


def encode(info):
    """Extended Hamming(128,120) codeword of a 120-bit info value."""
    word = 0
    for bit, position in enumerate(INFO_POSITIONS):
        if (info >> bit) & 1:
            word |= 1 << position
    check = syndrome(word)
    for j in range(7):
        if (check >> j) & 1:
            word |= 1 << (1 << j)
    if parity(word):
        word |= 1
    return word


def extract(word):
    info = 0
    for bit, position in enumerate(INFO_POSITIONS):
        if (word >> position) & 1:
            info |= 1 << bit
    return info


def is_codeword(word):
    return syndrome(word) == 0 and parity(word) == 0


# CHASE DECODER

Candidate = namedtuple("Candidate", "pattern decoded codeword errors metric")
Result = namedtuple("Result", "info codeword erased corrected best second candidates positions")


def least_reliable(rel, count):
    """The `count` least reliable positions, by reliability and then by index."""
    return sorted(range(BITS), key=lambda p: (rel[p], p))[:count]


def metric(errors, rel):
    total = 0
    while errors:
        low = errors & -errors
        total += rel[low.bit_length() - 1]
        errors ^= low
    return total


def candidates(hard, rel, num_lrp=DEFAULT_LRP):
    positions = least_reliable(rel, num_lrp)
    result = []
    for pattern in range(1 << num_lrp):
        flipped = hard
        for j, position in enumerate(positions):
            if (pattern >> j) & 1:
                flipped ^= 1 << position
        check = syndrome(flipped)
        if parity(flipped):
            codeword = flipped ^ (1 << check)
        elif check == 0:
            codeword = flipped
        else:
            result.append(Candidate(pattern, False, None, None, None))
            continue
        errors = codeword ^ hard
        result.append(Candidate(pattern, True, codeword, errors, metric(errors, rel)))
    return result, positions


def decode(hard, rel, margin=DEFAULT_MARGIN, num_lrp=DEFAULT_LRP):
    if not 2 <= num_lrp <= 4:
        raise ValueError("NUM_LRP must be 2 to 4")
    found, positions = candidates(hard, rel, num_lrp)
    decoded = [c for c in found if c.decoded]
    assert decoded, "no Chase candidate decodes"

    # best and second, ties to the lower pattern
    best = min(decoded, key=lambda c: (c.metric, c.pattern))
    others = [c for c in decoded if c.errors != best.errors]
    second = min(others, key=lambda c: (c.metric, c.pattern)) if others else None

    erased = second is not None and second.metric - best.metric <= margin
    corrected = best.errors != 0
    return Result(extract(best.codeword), best.codeword, erased, corrected,
                  best, second, found, positions)


# WORD FORMATS

def pack_rel(rel):
    word = 0
    for position, value in enumerate(rel):
        word |= value << (3 * position)
    return word


def unpack_rel(word):
    return [(word >> (3 * position)) & 7 for position in range(BITS)]


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Chase decode of one inner codeword")
    parser.add_argument("hard", help="128-bit hard decision, hex")
    parser.add_argument("rel", help="384-bit reliabilities, hex")
    parser.add_argument("--margin", type=int, default=DEFAULT_MARGIN)
    parser.add_argument("--num-lrp", type=int, default=DEFAULT_LRP)
    args = parser.parse_args(argv)
    result = decode(int(args.hard, 16), unpack_rel(int(args.rel, 16)), args.margin, args.num_lrp)
    print("info %030x erased %d corrected %d" % (result.info, result.erased, result.corrected))
    print("positions %s" % " ".join(str(p) for p in result.positions))
    for c in result.candidates:
        if c.decoded:
            print("pattern %2d metric %2d errors %032x" % (c.pattern, c.metric, c.errors))
        else:
            print("pattern %2d does not decode" % c.pattern)


if __name__ == "__main__":
    main(sys.argv[1:])
