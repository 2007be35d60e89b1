import argparse
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chase  # noqa: E402
import rs  # noqa: E402

# FRAMING CONSTANTS

BRANCHES = 12
DELAY = 112
FILL = (BRANCHES - 1) * DELAY
FRAME_GROUPS = 136
FRAME_PAIRS = FRAME_GROUPS // 2
CODEWORDS_PER_FRAME = 3
SEARCH_WINDOW = 24
OUT_BEATS = 43
SYMBOL_BITS = 10
SYMBOL_MASK = (1 << SYMBOL_BITS) - 1

# last original group of codewords A, B and C within a frame
LAST_GROUP = tuple((rs.N * (c + 1) - 1) // BRANCHES for c in range(CODEWORDS_PER_FRAME))
FIRST_GROUP = tuple((rs.N * c) // BRANCHES for c in range(CODEWORDS_PER_FRAME))

CONTROL_DEFAULT = 3


# FAR END

def home(group, symbol):
    """RS codeword index and position (time order) of symbol `symbol` of
    original group `group`."""
    frame, offset = divmod(group, FRAME_GROUPS)
    index = offset * BRANCHES + symbol
    return CODEWORDS_PER_FRAME * frame + index // rs.N, index % rs.N


def place(codeword, position):
    """Original group and symbol of a codeword position."""
    frame, which = divmod(codeword, CODEWORDS_PER_FRAME)
    index = which * rs.N + position
    return FRAME_GROUPS * frame + index // BRANCHES, index % BRANCHES


def transmitted_group(group, symbol):
    return group + symbol * DELAY


def is_marker(transmitted):
    return transmitted % FRAME_GROUPS in (0, 1)


class FarEnd:
    """Random RS codewords, interleaved over transmitted groups. The far end has
    run forever, so any codeword index (negative too) exists."""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def codeword(self, index):
        if index not in self.cache:
            rng = random.Random("%d:%d" % (self.seed, index))
            self.cache[index] = rs.encode([rng.randrange(1 << SYMBOL_BITS) for _ in range(rs.K)])
        return self.cache[index]

    def symbol(self, group, symbol):
        index, position = home(group, symbol)
        return self.codeword(index)[position]

    def info(self, transmitted):
        word = 0
        for k in range(BRANCHES):
            word |= self.symbol(transmitted - k * DELAY, k) << (SYMBOL_BITS * k)
        return word


LaneWord = namedtuple("LaneWord", "hard rel marker")


def lane_of(transmitted):
    return transmitted % 2, transmitted // 2


# CHANNEL

def weight4(positions):
    """Weight-4 codewords with every position in `positions`."""
    pool = sorted(positions)
    found = []
    for i, a in enumerate(pool):
        for j in range(i + 1, len(pool)):
            b = pool[j]
            for c in pool[j + 1:]:
                d = a ^ b ^ c
                if d > c and d in positions:
                    found.append((a, b, c, d))
    return found


# weight-4 codewords inside the info bits of each symbol
SYMBOL_WEIGHT4 = []
for _symbol in range(BRANCHES):
    _found = weight4(set(chase.INFO_POSITIONS[SYMBOL_BITS * _symbol:SYMBOL_BITS * (_symbol + 1)]))
    assert _found, "symbol %d holds no weight-4 codeword" % _symbol
    SYMBOL_WEIGHT4.append(_found)


class Channel:
    """Hard decisions and reliabilities for one inner codeword, drawn until the
    Chase decoder gives the wanted outcome at every margin in `margins`."""

    def __init__(self, rng, margins=(chase.DEFAULT_MARGIN,), num_lrp=chase.DEFAULT_LRP):
        self.rng = rng
        self.margins = tuple(margins)
        self.num_lrp = num_lrp

    def background(self, low=3, lows=3):
        rel = [self.rng.randrange(low, 8) for _ in range(chase.BITS)]
        for p in self.rng.sample(range(chase.BITS), self.rng.randrange(lows + 1)):
            rel[p] = self.rng.randrange(low)
        return rel

    def _draw(self, make, accept, tries=400):
        for _ in range(tries):
            hard, rel = make()
            results = [chase.decode(hard, rel, m, self.num_lrp) for m in self.margins]
            if accept(results):
                return hard, rel
        raise RuntimeError("channel could not draw the wanted outcome")

    def clean(self, info):
        codeword = chase.encode(info)

        def make():
            return codeword, self.background()
        return self._draw(make, lambda results: all(r.info == info and not r.erased and not r.corrected
                                                    for r in results))

    def flips(self, info, count):
        codeword = chase.encode(info)

        def make():
            rel = self.background(lows=1)
            hard = codeword
            for p in self.rng.sample(range(chase.BITS), count):
                hard ^= 1 << p
                rel[p] = self.rng.randrange(2)
            return hard, rel
        return self._draw(make, lambda results: all(r.info == info and not r.erased and r.corrected
                                                    for r in results))

    def ambiguous(self, info):
        codeword = chase.encode(info)

        def make():
            while True:
                a, b, c = self.rng.sample(range(chase.BITS), 3)
                d = a ^ b ^ c
                if d not in (a, b, c):
                    break
            rel = self.background(low=3, lows=0)
            for p in (a, b, c, d):
                rel[p] = self.rng.randrange(3)
            return codeword ^ (1 << a) ^ (1 << b), rel
        return self._draw(make, lambda results: all(r.erased for r in results))

    def wrong_symbol(self, info, symbol):
        codeword = chase.encode(info)
        choices = SYMBOL_WEIGHT4[symbol]

        def make():
            w = self.rng.choice(choices)
            rel = self.background()
            errors = 0
            for p in w:
                rel[p] = self.rng.randrange(5, 8)
                errors |= 1 << p
            return codeword ^ errors, rel
        def accept(results):
            r = results[0]
            mask = r.info ^ info
            ok = mask != 0 and (mask & ~(SYMBOL_MASK << (SYMBOL_BITS * symbol))) == 0
            return ok and all(not x.erased and not x.corrected and x.info == r.info for x in results)
        return self._draw(make, accept)

    def gap(self, info, size, symbol=None):
        """Second minus best metric exactly `size`. With `symbol` the best
        candidate is a wrong codeword that differs from the sent one in that
        symbol only, else the best is the sent codeword."""
        codeword = chase.encode(info)

        # The hard decision lies one bit (x) from the best codeword and three
        # bits (y0, y1, z) from the other, which differ by a weight-4 codeword.
        # y0 and y1 are the two least reliable positions, and flipping both
        # leaves the Hamming step to correct z, so the other codeword is found
        # at every NUM_LRP. The background is high enough that any further
        # candidate costs more than the other codeword.
        def make():
            if symbol is None:
                while True:
                    a, b, c = self.rng.sample(range(chase.BITS), 3)
                    d = a ^ b ^ c
                    if d not in (a, b, c):
                        break
                w = [a, b, c, d]
            else:
                w = list(self.rng.choice(SYMBOL_WEIGHT4[symbol]))
            self.rng.shuffle(w)
            x, y0, y1, z = w
            rel = self.background(low=size + 2, lows=0)
            rel[y0] = self.rng.randrange(2)
            rel[y1] = self.rng.randrange(2)
            rel[x] = self.rng.randrange(2, 8 - size)
            rel[z] = rel[x] + size - rel[y0] - rel[y1]
            best = codeword
            if symbol is not None:
                for p in w:
                    best ^= 1 << p
            return best ^ (1 << x), rel

        def accept(results):
            first = results[0]
            if first.second is None or first.second.metric - first.best.metric != size:
                return False
            if symbol is None:
                right = first.info == info
            else:
                mask = first.info ^ info
                right = mask != 0 and (mask & ~(SYMBOL_MASK << (SYMBOL_BITS * symbol))) == 0
            return right and all(x.info == first.info for x in results)
        return self._draw(make, accept)


# LANE DECODING

Decision = namedtuple("Decision", "info erased corrected marker")


def decode_lane(words, margin=chase.DEFAULT_MARGIN, num_lrp=chase.DEFAULT_LRP):
    decisions = []
    for word in words:
        result = chase.decode(word.hard, word.rel, margin, num_lrp)
        decisions.append(Decision(result.info, result.erased, result.corrected, word.marker))
    return decisions


# DESKEW

Segment = namedtuple("Segment", "start lane1_start end lost")


def deskew(markers0, markers1, skew=0):
    """Marker search and alignment check on two lane word sequences. Lane 1
    word n arrives `skew` word times after lane 0 word n, and the core is
    taken to be fast against the lane rate. Returns the aligned segments
    as lane word ranges and the number of alignment losses."""
    count0 = len(markers0)
    count1 = len(markers1)
    head0 = head1 = 0
    aligned = False
    discarded = 0
    since = 0
    start = None
    segments = []
    losses = 0

    time = min(0, skew)
    last = max(count0, count1 + skew)
    while time <= last:
        while True:
            ready0 = head0 < count0 and head0 <= time
            ready1 = head1 < count1 and head1 + skew <= time
            marker0 = ready0 and markers0[head0]
            marker1 = ready1 and markers1[head1]

            if aligned:
                if not (ready0 and ready1):
                    break
                since += 1
                due = since == FRAME_PAIRS
                if marker0 != due or marker1 != due:
                    losses += 1
                    segments.append(Segment(start[0], start[1], head0, True))
                    aligned = False
                    discarded = 0
                    continue
                if due:
                    since = 0
                head0 += 1
                head1 += 1
                continue

            # search
            if marker0 and marker1:
                aligned = True
                start = (head0, head1)
                since = 0
                head0 += 1
                head1 += 1
                continue
            if ready0 and not marker0:
                head0 += 1
                if marker1:
                    discarded += 1
                    if discarded == SEARCH_WINDOW:
                        head1 += 1
                        discarded = 0
                continue
            if ready1 and not marker1:
                head1 += 1
                if marker0:
                    discarded += 1
                    if discarded == SEARCH_WINDOW:
                        head0 += 1
                        discarded = 0
                continue
            break
        time += 1

    if aligned:
        segments.append(Segment(start[0], start[1], head0, False))
    return segments, losses


# RECEIVER

Delivered = namedtuple("Delivered", "index received erased result")
Reception = namedtuple("Reception", "codewords losses drop_align segments lane0 lane1")


def receive(lane0, lane1, margin=chase.DEFAULT_MARGIN, num_lrp=chase.DEFAULT_LRP,
            control=CONTROL_DEFAULT, skew=0):
    """Run the whole receiver on the lane words and return every codeword
    that it delivers, in delivery order."""
    decisions = (decode_lane(lane0, margin, num_lrp), decode_lane(lane1, margin, num_lrp))
    segments, losses = deskew([w.marker for w in lane0], [w.marker for w in lane1], skew)
    erase_enable = bool(control & 1)
    correct_enable = bool(control & 2)

    def group_symbol(transmitted, symbol):
        lane, word = lane_of(transmitted)
        decision = decisions[lane][word]
        return (decision.info >> (SYMBOL_BITS * symbol)) & SYMBOL_MASK, decision.erased

    delivered = []
    drop_align = 0
    for segment in segments:
        if segment.start != segment.lane1_start:
            raise ValueError("lanes aligned with a word offset, which the cases never do")
        first = 2 * segment.start
        end = 2 * segment.end

        # first marker once the deinterleaver holds only new groups
        frame = None
        for transmitted in range(first, end - FILL):
            lane, word = lane_of(transmitted)
            if lane == 0 and decisions[0][word].marker:
                frame = transmitted
                break
        if frame is None:
            continue

        while True:
            done = False
            for which in range(CODEWORDS_PER_FRAME):
                start_group = frame + FIRST_GROUP[which]
                last_group = frame + LAST_GROUP[which]
                if last_group + FILL >= end:
                    if segment.lost and start_group + FILL < end:
                        drop_align += 1
                    done = True
                    break
                index = CODEWORDS_PER_FRAME * (frame // FRAME_GROUPS) + which
                received = []
                erased = []
                for position in range(rs.N):
                    offset, symbol = divmod(which * rs.N + position, BRANCHES)
                    group = frame + offset
                    value, flag = group_symbol(transmitted_group(group, symbol), symbol)
                    received.append(value)
                    erased.append(flag)
                result = rs.decode(received, erased, erase_enable, correct_enable)
                delivered.append(Delivered(index, received, erased, result))
            if done:
                break
            frame += FRAME_GROUPS
    return Reception(delivered, losses, drop_align, segments, decisions[0], decisions[1])


def output_beats(symbols, status):
    """The 43 output beats of a delivered codeword as (first, last, status, data)."""
    beats = []
    for beat in range(OUT_BEATS):
        data = 0
        for lane in range(BRANCHES):
            position = BRANCHES * beat + lane
            if position < rs.K:
                data |= symbols[position] << (SYMBOL_BITS * lane)
        last = beat == OUT_BEATS - 1
        beats.append((beat == 0, last, status if last else 0, data))
    return beats


def beat_word(beat):
    first, last, status, data = beat
    return (status << 124) | (int(first) << 123) | (int(last) << 122) | data


def counters(reception):
    """Expected counter values of an uninterrupted run, in register map order."""
    values = []
    for lane in (reception.lane0, reception.lane1):
        values += [len(lane), sum(d.erased for d in lane), sum(d.corrected for d in lane), 0]
    results = [c.result for c in reception.codewords]
    values += [
        len(results),
        sum(1 for r in results if r.count),
        sum(1 for r in results if r.fail),
        sum(r.count for r in results),
        0,
        reception.drop_align,
        reception.losses,
    ]
    return [min(v, 65535) for v in values]


COUNTER_NAMES = (
    "LANE0_CODEWORDS", "LANE0_ERASED", "LANE0_CORRECTED", "LANE0_OVERFLOW",
    "LANE1_CODEWORDS", "LANE1_ERASED", "LANE1_CORRECTED", "LANE1_OVERFLOW",
    "RS_CODEWORDS", "RS_CORRECTED", "RS_UNCORRECTABLE", "RS_SYMBOLS",
    "DROP_FULL", "DROP_ALIGN", "ALIGN_LOSS",
)


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_lanes(directory):
    lanes = []
    for lane in (0, 1):
        hard = read_hex(os.path.join(directory, "lane%d_hard.hex" % lane))
        rel = read_hex(os.path.join(directory, "lane%d_rel.hex" % lane))
        marker = read_hex(os.path.join(directory, "lane%d_marker.hex" % lane))
        if not len(hard) == len(rel) == len(marker):
            raise ValueError("lane %d files differ in length" % lane)
        lanes.append([LaneWord(h, chase.unpack_rel(r), bool(m)) for h, r, m in zip(hard, rel, marker)])
    return lanes


def expected_words(reception):
    words = []
    for codeword in reception.codewords:
        for beat in output_beats(codeword.result.symbols, codeword.result.status):
            words.append(beat_word(beat))
    return words


def main(argv):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the Azurite-CFEC receiver. Reads the lane "
                    "stimulus of a case directory and writes the output beats that the "
                    "receiver delivers, one 136-bit word per line as in expected.hex.")
    parser.add_argument("case", help="directory with lane0_hard.hex, lane0_rel.hex, lane0_marker.hex and lane 1's")
    parser.add_argument("--margin", type=int, default=chase.DEFAULT_MARGIN,
                        help="CHASE_MARGIN (default %d)" % chase.DEFAULT_MARGIN)
    parser.add_argument("--num-lrp", type=int, default=chase.DEFAULT_LRP,
                        help="NUM_LRP, 2 to 4 (default %d)" % chase.DEFAULT_LRP)
    parser.add_argument("--control", type=int, default=CONTROL_DEFAULT,
                        help="CONTROL: bit 0 ERASE_EN, bit 1 CORRECT_EN (default 3)")
    parser.add_argument("--out", help="write the beats here instead of standard output")
    parser.add_argument("--compare", metavar="FILE",
                        help="compare with an expected file and exit 1 on a difference")
    parser.add_argument("--counters", action="store_true", help="print the expected counters")
    args = parser.parse_args(argv)

    lane0, lane1 = read_lanes(args.case)
    reception = receive(lane0, lane1, args.margin, args.num_lrp, args.control)
    words = expected_words(reception)

    if args.counters:
        for name, value in zip(COUNTER_NAMES, counters(reception)):
            print("%-17s %d" % (name, value))
    if args.compare:
        expected = read_hex(args.compare)
        if expected != words:
            mismatch = next((i for i, (a, b) in enumerate(zip(expected, words)) if a != b),
                            min(len(expected), len(words)))
            print("differs at beat %d (%d expected, %d modelled)" % (mismatch, len(expected), len(words)))
            return 1
        print("%d beats match" % len(words))
        return 0
    text = "".join("%034x\n" % w for w in words)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    elif not args.counters:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
