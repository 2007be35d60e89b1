import sys
from collections import namedtuple

# FIELD

POLY = 0x409
ORDER = 1023
N = 544
K = 514
ROOTS = 30
BEATS = 46
LANES = 12
CELLS = 2 * ROOTS + 1

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def alpha(power):
    return EXP[power % ORDER]


def poly_eval(coefficients, x):
    # coefficients[j] is the coefficient of x^j
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                product[i + j] ^= mul(ai, bj)
    return product


def pack(values, width=10):
    """Pack a list into one integer, element j in bits [width*j+width-1:width*j]."""
    word = 0
    for j, value in enumerate(values):
        word |= value << (width * j)
    return word


def unpack(word, count, width=10):
    mask = (1 << width) - 1
    return [(word >> (width * j)) & mask for j in range(count)]


def degree(coefficients):
    for j in range(len(coefficients) - 1, -1, -1):
        if coefficients[j]:
            return j
    return -1


# POSITIONS

def locator(position):
    """Error locator X of symbol `position` (0 to 543, time order)."""
    return alpha(N - 1 - position)


def position_of(beat, lane):
    return LANES * beat + lane


def beat_lane(position):
    return divmod(position, LANES)


# ENCODER

def generator():
    poly = [1]
    for i in range(ROOTS):
        poly = poly_mul(poly, [alpha(i), 1])
    return poly


GENERATOR = generator()


def encode(info):
    """Systematic codeword in time order: 514 info symbols, then 30 parity."""
    if len(info) != K:
        raise ValueError("need %d info symbols" % K)
    remainder = [0] * ROOTS
    for symbol in info:
        feedback = symbol ^ remainder[ROOTS - 1]
        for j in range(ROOTS - 1, 0, -1):
            remainder[j] = remainder[j - 1] ^ mul(feedback, GENERATOR[j])
        remainder[0] = mul(feedback, GENERATOR[0])
    return list(info) + remainder[::-1]


def is_codeword(symbols):
    return not any(syndromes_direct(symbols))


# BEATS

def to_beats(symbols, erased=None):
    """46 beats of (12 symbols, 12 erasure flags); beat 45 has lanes 4 to 11 zero."""
    if erased is None:
        erased = [False] * N
    beats = []
    for beat in range(BEATS):
        data = []
        flags = []
        for lane in range(LANES):
            position = position_of(beat, lane)
            if position < N:
                data.append(symbols[position])
                flags.append(bool(erased[position]))
            else:
                data.append(0)
                flags.append(False)
        beats.append((data, flags))
    return beats


# SYNDROMES AND ERASURES

def syndromes(beats):
    """S_0 .. S_29 by Horner's rule over the beats, as the syndrome unit runs."""
    result = [0] * ROOTS
    for beat, (data, _) in enumerate(beats):
        width = LANES if beat < BEATS - 1 else N - LANES * (BEATS - 1)
        for i in range(ROOTS):
            total = mul(result[i], alpha(width * i))
            for lane in range(width):
                total ^= mul(data[lane], alpha(i * (width - 1 - lane)))
            result[i] = total
    return result


def syndromes_direct(symbols):
    return [poly_eval(symbols[::-1], alpha(i)) for i in range(ROOTS)]


def erasure_list(beats, erase_enable=True):
    """First 30 erasure locators in time order, and f saturated at 63."""
    locators = []
    count = 0
    if erase_enable:
        for beat, (_, flags) in enumerate(beats):
            for lane, flag in enumerate(flags):
                position = position_of(beat, lane)
                if flag and position < N:
                    if len(locators) < ROOTS:
                        locators.append(locator(position))
                    count += 1
    return locators, min(count, 63)


# KEY EQUATION

Iteration = namedtuple("Iteration", "r kind locator d delta theta gamma k")
KeyResult = namedtuple("KeyResult", "locator evaluator length k fail trace")

# Set to decrement k in erasure steps and take L from k = 30 - 2L. That is the
# errors-only length test, which fails on mixed errors and erasures, so only
# the self-test sets it, as a planted fault.
ERASURE_K_DECREMENT = False


def ribm(synd, erasures, f=None):
    """riBM with erasure steps. `erasures` holds the first 30 locators and `f`
    the full count (default: the list's length). Returns the final array split
    into Lambda and Omega, the length L, the register k, the check 1 to 3
    result and a trace of the state after every iteration."""
    if f is None:
        f = len(erasures)
    steps = min(f, ROOTS)
    delta = list(synd) + [0] * (CELLS - ROOTS)
    delta[CELLS - 1] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    trace = []

    for r in range(ROOTS):
        upper = delta[1:] + [0]
        if r < steps:
            x = erasures[r]
            delta = [upper[i] ^ mul(x, delta[i]) for i in range(CELLS)]
            theta = list(delta)
            if ERASURE_K_DECREMENT:
                k -= 1
            trace.append(Iteration(r, "erasure", x, 0, list(delta), list(theta), gamma, k))
            continue

        d = delta[0]
        delta = [mul(gamma, upper[i]) ^ mul(d, theta[i]) for i in range(CELLS)]
        if d != 0 and k >= 0:
            theta = upper
            gamma = d
            k = -k - 1
        else:
            k += 1
        trace.append(Iteration(r, "error", 0, d, list(delta), list(theta), gamma, k))

    lam = delta[ROOTS:]
    omega = delta[:ROOTS]
    if ERASURE_K_DECREMENT:
        length = (ROOTS - k) // 2
    else:
        length = (ROOTS + steps - k) // 2
    fail = f > ROOTS or degree(lam) != length or 2 * length - f > ROOTS
    return KeyResult(lam, omega, length, k, fail, trace)


# CHIEN SEARCH

Item = namedtuple("Item", "beat lane locator_odd evaluator")

OMEGA_SHIFT = ROOTS


def chien(lam, omega):
    """Roots of Lambda over the 544 positions in time order, each with
    Lambda_odd(X^-1) and X^-30 Omega(X^-1)."""
    terms = [(j, LOG[c]) for j, c in enumerate(lam) if c]
    items = []
    for position in range(N):
        inverse = (ORDER - (N - 1 - position)) % ORDER
        value = 0
        for j, log_c in terms:
            value ^= EXP[(log_c + j * inverse) % ORDER]
        if value:
            continue
        odd = 0
        for j, log_c in terms:
            if j & 1:
                odd ^= EXP[(log_c + j * inverse) % ORDER]
        scaled = 0
        for j, c in enumerate(omega):
            if c:
                scaled ^= EXP[(LOG[c] + (j + OMEGA_SHIFT) * inverse) % ORDER]
        beat, lane = beat_lane(position)
        items.append(Item(beat, lane, odd, scaled))
    return items


# FORNEY

Correction = namedtuple("Correction", "beat lane value")


def forney(items):
    """e = X^-30 Omega(X^-1) / Lambda_odd(X^-1) for every root item."""
    corrections = []
    for item in items:
        if item.locator_odd == 0:
            value = 0
        else:
            value = div(item.evaluator, item.locator_odd)
        corrections.append(Correction(item.beat, item.lane, value))
    return corrections


# DECODER

Decoded = namedtuple("Decoded", "symbols fail count erasures status syndromes key items corrections")


def status_word(fail, count, erasures):
    return (min(erasures, 63) << 6) | ((0 if fail else count) << 1) | int(fail)


def decode(symbols, erased=None, erase_enable=True, correct_enable=True):
    """Decode one received codeword. Returns the delivered symbols (all 544),
    the status fields and every intermediate result."""
    beats = to_beats(symbols, erased)
    synd = syndromes(beats)
    erasures, f = erasure_list(beats, erase_enable)
    key = ribm(synd, erasures, f)
    items = chien(key.locator, key.evaluator)
    fail = key.fail or len(items) != key.length
    corrections = forney(items)
    count = 0 if fail else sum(1 for c in corrections if c.value)
    delivered = list(symbols)
    if not fail and correct_enable:
        for c in corrections:
            delivered[position_of(c.beat, c.lane)] ^= c.value
    return Decoded(delivered, fail, count, f, status_word(fail, count, f),
                   synd, key, items, corrections)


def main(argv):
    import argparse
    import random
    parser = argparse.ArgumentParser(description="RS(544,514) decode of one random codeword with errata")
    parser.add_argument("--errors", type=int, default=5)
    parser.add_argument("--erasures", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)
    sent = encode([rng.randrange(1024) for _ in range(K)])
    received = list(sent)
    erased = [False] * N
    positions = rng.sample(range(N), args.errors + args.erasures)
    for position in positions[:args.errors]:
        received[position] ^= rng.randrange(1, 1024)
    for position in positions[args.errors:]:
        erased[position] = True
        received[position] ^= rng.randrange(1024)
    result = decode(received, erased)
    print("L %d  roots %d  fail %d  changed %d  f %d  status %03x  match %s" % (
        result.key.length, len(result.items), result.fail, result.count,
        result.erasures, result.status, result.symbols == sent))


if __name__ == "__main__":
    main(sys.argv[1:])
