import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chase  # noqa: E402
import rs  # noqa: E402

SEED = 20240611


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))
        return ok


# REFERENCE DECODER
# Textbook errors-and-erasures decoding with inversions: Forney syndromes,
# Berlekamp-Massey on them, then a locator multiplied by the erasure locator.

def reference_key(synd, erasure_locators):
    gamma = [1]
    for x in erasure_locators:
        gamma = rs.poly_mul(gamma, [1, x])
    f = len(erasure_locators)
    product = rs.poly_mul(gamma, synd)
    forney_synd = product[f:rs.ROOTS]

    c = [1]
    b = [1]
    length = 0
    shift = 1
    last = 1
    for n, _ in enumerate(forney_synd):
        d = forney_synd[n]
        for j in range(1, length + 1):
            if j < len(c):
                d ^= rs.mul(c[j], forney_synd[n - j])
        if d == 0:
            shift += 1
            continue
        scale = rs.div(d, last)
        update = [0] * shift + [rs.mul(scale, v) for v in b]
        previous = list(c)
        size = max(len(c), len(update))
        c = [(c[j] if j < len(c) else 0) ^ (update[j] if j < len(update) else 0) for j in range(size)]
        if 2 * length <= n:
            length = n + 1 - length
            b = previous
            last = d
            shift = 1
        else:
            shift += 1
    return rs.poly_mul(gamma, c), f + length


def proportional(a, b):
    size = max(len(a), len(b))
    a = a + [0] * (size - len(a))
    b = b + [0] * (size - len(b))
    ratio = None
    for x, y in zip(a, b):
        if (x == 0) != (y == 0):
            return False
        if x:
            r = rs.div(x, y)
            if ratio is None:
                ratio = r
            elif r != ratio:
                return False
    return ratio is not None


def corrupt(rng, sent, errors, erasures, positions=None):
    received = list(sent)
    erased = [False] * rs.N
    if positions is None:
        positions = rng.sample(range(rs.N), errors + erasures)
    for p in positions[:errors]:
        received[p] ^= rng.randrange(1, 1024)
    for p in positions[errors:]:
        erased[p] = True
        received[p] ^= rng.randrange(1024)
    return received, erased


def distance(a, b, erased):
    errors = sum(1 for x, y, z in zip(a, b, erased) if x != y and not z)
    return errors


# RS CHECKS

def check_field(t):
    t.check("field order", rs.alpha(1023) == 1 and len(set(rs.EXP[:1023])) == 1023)
    t.check("field polynomial", rs.alpha(10) ^ rs.alpha(3) ^ 1 == 0)
    rng = random.Random(SEED)
    ok = True
    for _ in range(2000):
        a = rng.randrange(1, 1024)
        b = rng.randrange(1, 1024)
        ok &= rs.mul(a, rs.inv(a)) == 1
        # carry-less product reduced by p(x), computed bit by bit
        product = 0
        x = a
        for bit in range(10):
            if (b >> bit) & 1:
                product ^= x
            x <<= 1
            if x & 0x400:
                x ^= rs.POLY
        ok &= product == rs.mul(a, b)
    t.check("field multiply", ok)


def check_encoder(t, pool):
    ok_roots = all(rs.poly_eval(rs.GENERATOR, rs.alpha(i)) == 0 for i in range(rs.ROOTS))
    t.check("generator roots alpha^0 .. alpha^29", ok_roots and len(rs.GENERATOR) == rs.ROOTS + 1)
    ok = True
    for sent in pool:
        ok &= rs.is_codeword(sent)
        ok &= not any(rs.syndromes(rs.to_beats(sent)))
    t.check("encoder gives codewords", ok)
    rng = random.Random(SEED + 1)
    ok = True
    for _ in range(20):
        word = [rng.randrange(1024) for _ in range(rs.N)]
        ok &= rs.syndromes(rs.to_beats(word)) == rs.syndromes_direct(word)
    t.check("Horner over beats equals r(alpha^i)", ok)
    ok = True
    for position in range(rs.N):
        word = [0] * rs.N
        word[position] = 1
        ok &= rs.syndromes_direct(word)[1] == rs.locator(position)
    t.check("locator of symbol j is alpha^(543-j)", ok)
    t.check("bus packing", rs.unpack(rs.pack(pool[0][:31]), 31) == pool[0][:31] and
            rs.pack([1, 2]) == 1 | (2 << 10))


def check_correctable(t, pool, count):
    rng = random.Random(SEED + 2)
    failures = 0
    forney_bad = 0
    roots_bad = 0
    plan = [(e, 30 - 2 * e) for e in range(16)] + [(0, 0), (1, 28), (0, 30), (14, 2), (15, 0)]
    while len(plan) < count:
        f = rng.randrange(31)
        plan.append((rng.randrange((30 - f) // 2 + 1), f))
    for e, f in plan:
        sent = rng.choice(pool)
        received, erased = corrupt(rng, sent, e, f)
        result = rs.decode(received, erased)
        errata = {p for p in range(rs.N) if erased[p] or received[p] != sent[p]}
        changed = sum(1 for p in range(rs.N) if received[p] != sent[p])
        if result.fail or result.symbols != sent or result.count != changed or result.erasures != f:
            failures += 1
            continue
        found = {rs.position_of(c.beat, c.lane) for c in result.corrections}
        if found != errata:
            roots_bad += 1
        for c in result.corrections:
            p = rs.position_of(c.beat, c.lane)
            if c.value != received[p] ^ sent[p]:
                forney_bad += 1
                break
    t.check("2e+f <= 30 decodes to the sent codeword (%d cases)" % len(plan), failures == 0,
            "%d wrong" % failures)
    t.check("roots are the errata positions", roots_bad == 0, "%d wrong" % roots_bad)
    t.check("Forney gives the true error values", forney_bad == 0, "%d wrong" % forney_bad)


def check_boundary(t, pool, count):
    rng = random.Random(SEED + 3)
    named = [(1, 29), (0, 31), (15, 1), (2, 27), (14, 3)]
    plan = []
    for e, f in named:
        plan += [(e, f)] * 60
    while len(plan) < count:
        e = rng.randrange(16)
        plan.append((e, 31 - 2 * e))
    missed = 0
    for e, f in plan:
        sent = rng.choice(pool)
        received, erased = corrupt(rng, sent, e, f)
        if not rs.decode(received, erased).fail:
            missed += 1
    t.check("2e+f = 31 always flagged (%d cases)" % len(plan), missed == 0, "%d corrected" % missed)

    for e, f in [(1, 28), (0, 30)]:
        ok = True
        for _ in range(40):
            sent = rng.choice(pool)
            received, erased = corrupt(rng, sent, e, f)
            result = rs.decode(received, erased)
            ok &= not result.fail and result.symbols == sent
        t.check("e=%d f=%d corrected" % (e, f), ok)


def check_beyond(t, pool, count):
    rng = random.Random(SEED + 4)
    bad = 0
    flagged = 0
    for n in range(count):
        total = rng.randrange(32, 52)
        f = rng.randrange(0, 33)
        e = max(0, (total - f + 1) // 2)
        sent = rng.choice(pool)
        received, erased = corrupt(rng, sent, e, f)
        result = rs.decode(received, erased)
        if result.fail:
            flagged += 1
            bad += result.symbols != received or result.count != 0
            continue
        # a decoder that corrects must land on a codeword inside its radius
        moved = distance(result.symbols, received, erased)
        bad += not rs.is_codeword(result.symbols) or 2 * moved + result.erasures > rs.ROOTS
    t.check("2e+f >= 32: a corrected word is a codeword within radius (%d flagged of %d)" % (flagged, count),
            bad == 0, "%d bad" % bad)


def check_key_equation(t, pool, count):
    rng = random.Random(SEED + 5)
    start_bad = 0
    reference_bad = 0
    trace_bad = 0
    for n in range(count):
        f = rng.randrange(0, 31)
        e = rng.randrange(0, 20) if n % 3 == 0 else rng.randrange((30 - f) // 2 + 1)
        sent = rng.choice(pool)
        received, erased = corrupt(rng, sent, e, f)
        beats = rs.to_beats(received, erased)
        synd = rs.syndromes(beats)
        locators, count_f = rs.erasure_list(beats)
        key = rs.ribm(synd, locators, count_f)

        if f:
            gamma = [1]
            for x in locators:
                gamma = rs.poly_mul(gamma, [1, x])
            product = rs.poly_mul(gamma, synd)
            expected = [0] * rs.CELLS
            for i in range(rs.CELLS):
                if f + i < len(product) and f + i < rs.ROOTS + f:
                    expected[i] ^= product[f + i]
            for j, g in enumerate(gamma):
                expected[rs.CELLS - 1 - f + j] ^= g
            state = key.trace[f - 1]
            start_bad += not (state.delta == expected and state.theta == expected and
                              state.gamma == 1 and state.k == 0)

        reference, length = reference_key(synd, locators)
        if 2 * e + f <= rs.ROOTS:
            reference_bad += not (proportional(key.locator, reference) and key.length == length)
        trace_bad += key.trace[-1].delta != key.evaluator + key.locator or len(key.trace) != rs.ROOTS
    t.check("erasure steps give Blahut's start state (B = Lambda = Gamma, L = f)", start_bad == 0,
            "%d differ" % start_bad)
    t.check("riBM locator and L match textbook errors-and-erasures BM", reference_bad == 0,
            "%d differ" % reference_bad)
    t.check("riBM trace ends in the result", trace_bad == 0)


def check_controls(t, pool):
    rng = random.Random(SEED + 6)
    sent = pool[0]
    received, erased = corrupt(rng, sent, 4, 10)
    normal = rs.decode(received, erased)
    held = rs.decode(received, erased, correct_enable=False)
    t.check("CORRECT_EN clear delivers the word with the same status",
            held.symbols == received and held.status == normal.status and normal.symbols == sent)
    plain = rs.decode(received, erased, erase_enable=False)
    t.check("ERASE_EN clear ignores the flags", plain.erasures == 0 and plain.symbols == sent and
            plain.key.length == sum(1 for x, y in zip(received, sent) if x != y))
    many = [True] * 40 + [False] * (rs.N - 40)
    result = rs.decode(sent, many)
    t.check("f above 30 is flagged, status keeps f", result.fail and result.status == (40 << 6) | 1)
    result = rs.decode(sent, [True] * rs.N)
    t.check("f saturates at 63", result.erasures == 63 and result.status >> 6 == 63)
    items = rs.chien(normal.key.locator, normal.key.evaluator)
    order = [(i.beat, i.lane) for i in items]
    t.check("Chien items in time order", order == sorted(order) and all(i.beat < 45 or i.lane < 4 for i in items))


# CHASE CHECKS

def reference_chase(hard, rel, margin, num_lrp):
    order = sorted(range(chase.BITS), key=lambda p: (rel[p], p))
    positions = order[:num_lrp]
    found = []
    for pattern in range(1 << num_lrp):
        word = hard
        for j in range(num_lrp):
            if pattern >> j & 1:
                word ^= 1 << positions[j]
        codeword = None
        for flip in [None] + list(range(chase.BITS)):
            trial = word if flip is None else word ^ (1 << flip)
            if chase.is_codeword(trial):
                codeword = trial
                break
        if codeword is None:
            continue
        errors = codeword ^ hard
        cost = sum(rel[p] for p in range(chase.BITS) if errors >> p & 1)
        found.append((cost, pattern, errors, codeword))
    best = min(found)
    rest = [c for c in found if c[2] != best[2]]
    second = min(rest) if rest else None
    erased = second is not None and second[0] - best[0] <= margin
    return chase.extract(best[3]), erased, best[2] != 0


def random_word(rng, kind):
    info = rng.getrandbits(chase.INFO_BITS)
    codeword = chase.encode(info)
    if kind == "clean":
        rel = [rng.randrange(8) for _ in range(chase.BITS)]
        return codeword, rel, info
    if kind == "noisy":
        rel = [rng.randrange(8) for _ in range(chase.BITS)]
        hard = codeword
        for p in rng.sample(range(chase.BITS), rng.randrange(1, 9)):
            hard ^= 1 << p
            rel[p] = rng.randrange(3)
        return hard, rel, info
    # few low values, many ties
    rel = [rng.choice((0, 1, 7)) for _ in range(chase.BITS)]
    hard = codeword ^ (1 << rng.randrange(chase.BITS))
    return hard, rel, info


def check_chase(t, count):
    rng = random.Random(SEED + 7)
    ok = True
    for _ in range(300):
        info = rng.getrandbits(chase.INFO_BITS)
        word = chase.encode(info)
        ok &= chase.is_codeword(word) and chase.extract(word) == info
    t.check("Hamming encoder round trip", ok)

    ok = True
    for position in range(chase.BITS):
        info = rng.getrandbits(chase.INFO_BITS)
        rel = [7] * chase.BITS
        rel[position] = 0
        result = chase.decode(chase.encode(info) ^ (1 << position), rel)
        ok &= result.info == info and result.corrected and not result.erased
    t.check("single error corrected at every position", ok)

    t.check("LRP order by reliability then index",
            chase.least_reliable([5] * 128, 3) == [0, 1, 2] and
            chase.least_reliable([5] * 127 + [0], 4) == [127, 0, 1, 2])

    differ = 0
    decodes = 0
    for n in range(count):
        kind = ("clean", "noisy", "ties")[n % 3]
        hard, rel, _ = random_word(rng, kind)
        num_lrp = 2 + n % 3
        margin = n % 7
        try:
            result = chase.decode(hard, rel, margin, num_lrp)
        except AssertionError:
            decodes += 1
            continue
        reference = reference_chase(hard, rel, margin, num_lrp)
        differ += (result.info, result.erased, result.corrected) != reference
    t.check("some candidate always decodes", decodes == 0)
    t.check("Chase equals brute-force reference (%d words)" % count, differ == 0, "%d differ" % differ)

    # Best one bit away, the other codeword of a weight-4 difference three bits
    # away and 3 higher in metric, so erased at margin 3 but not at 2. Flipping
    # y0 and y1 reaches it at every NUM_LRP.
    info = rng.getrandbits(chase.INFO_BITS)
    codeword = chase.encode(info)
    x, y0, y1, z = 3, 6, 0, 5
    rel = [7] * chase.BITS
    rel[x], rel[y0], rel[y1], rel[z] = 2, 0, 1, 4
    hard = codeword ^ (1 << x)
    ok = True
    for num_lrp in range(2, 5):
        kept = chase.decode(hard, rel, 2, num_lrp)
        erased = chase.decode(hard, rel, 3, num_lrp)
        ok &= kept.info == info and not kept.erased and erased.erased
        ok &= kept.second.metric - kept.best.metric == 3
    t.check("margin compares second minus best", ok)


def main(argv):
    parser = argparse.ArgumentParser(description="Self-test of the RS and Chase reference models")
    parser.add_argument("--inject", choices=["forney-exponent", "erasure-k", "lrp-ties"],
                        help="run with a deliberate model fault; the test must fail")
    parser.add_argument("--scale", type=float, default=1.0, help="multiply the number of random cases")
    args = parser.parse_args(argv)

    if args.inject == "forney-exponent":
        rs.OMEGA_SHIFT = rs.ROOTS - 1
    elif args.inject == "erasure-k":
        rs.ERASURE_K_DECREMENT = True
    elif args.inject == "lrp-ties":
        chase.least_reliable = lambda rel, count: sorted(range(chase.BITS), key=lambda p: (rel[p], -p))[:count]

    def scaled(n):
        return max(1, int(n * args.scale))

    t = Tally()
    rng = random.Random(SEED)
    pool = [rs.encode([rng.randrange(1024) for _ in range(rs.K)]) for _ in range(8)]
    check_field(t)
    check_encoder(t, pool)
    check_correctable(t, pool, scaled(800))
    check_boundary(t, pool, scaled(2000))
    check_beyond(t, pool, scaled(400))
    check_key_equation(t, pool, scaled(300))
    check_controls(t, pool)
    check_chase(t, scaled(1200))
    print("%d passed, %d failed" % (t.passed, t.failed))
    return 1 if t.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
