#!/usr/bin/env python3
"""Writes the tile test programs and their expected results to tests/cases/<program>/."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ep_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

HOLDOFF = 14
CONSTANTS = list(range(16))

FLAG_END_REQUESTS = 1
FLAG_IDLE_END = 2
FLAG_INBOUND_HOLD = 4
FLAG_NEXT_PROGRAM = 8
FLAG_CYCLE_COUNTS = 16
FLAG_END_BY = 32


def truth(function):
    return sum(function(i & 1, (i >> 1) & 1, (i >> 2) & 1, (i >> 3) & 1) << i for i in range(16))


BUF = truth(lambda a, b, c, d: a)
NOT = truth(lambda a, b, c, d: 1 - a)
XOR = truth(lambda a, b, c, d: a ^ b)
AND = truth(lambda a, b, c, d: a & b)


def lane(table, *refs):
    return (table, list(refs) + [None] * (4 - len(refs)))


def counter_lane(i, half):
    """Bit i of a binary counter kept in bits 3:0 of a half-word."""
    refs = [(half, b) for b in range(i + 1)]
    return lane(truth(lambda *x: x[i] ^ int(all(x[:i]))), *refs)


# Schedule word encoding

def encode_step(lanes, dst, rcv_en):
    if len(lanes) > m.LANES:
        raise ValueError("more than 16 lanes")
    pairs = [[], []]
    used = [[], []]
    for _, refs in lanes:
        for j, ref in enumerate(refs):
            if ref is None:
                continue
            word = ref[0] >> 1
            if word not in pairs[j >> 1]:
                pairs[j >> 1].append(word)
            used[j >> 1].append(ref)
    for p in range(2):
        if len(pairs[p]) > 2:
            raise ValueError("pair %s reads more than two words" % "AB"[p])
    if not used[0] and not used[1]:
        raise ValueError("step reads nothing")

    # An unused pair reads the words of the other pair, so the mask stays the same
    for p in range(2):
        if not used[p]:
            pairs[p] = list(pairs[1 - p])
            used[p] = list(used[1 - p])
    ops = [pairs[0][0], pairs[0][-1], pairs[1][0], pairs[1][-1]]

    def select(ref, p):
        word_bit = (ref[0] & 1) * 32 + ref[1]
        return word_bit if ops[2 * p] == ref[0] >> 1 else 64 + word_bit

    word = 0
    for j in range(4):
        word |= ops[j] << (7 * j)
    word |= dst << 28
    padded = list(lanes) + [(0, [None] * 4)] * (m.LANES - len(lanes))
    for i, (table, refs) in enumerate(padded):
        for j in range(4):
            p = j >> 1
            ref = refs[j]
            if ref is None:
                own = [r for r in refs[2 * p:2 * p + 2] if r is not None]
                ref = own[0] if own else used[p][0]
            word |= select(ref, p) << (36 + 7 * (4 * i + j))
        word |= table << (484 + 16 * i)
    word |= rcv_en << 740
    return word


def split(word, parts, width=128):
    return [(word >> (width * k)) & ((1 << width) - 1) for k in range(parts)]


def chunks(word, count):
    return [(word >> (32 * q)) & m.MASK32 for q in range(count)]


# Program description

class Program:
    def __init__(self, name, seed, steps, cycles, flags=0):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.steps = steps
        self.cycles = cycles
        self.flags = flags
        self.holdoff = HOLDOFF
        self.dst = [None] * m.CLUSTERS
        self.lanes = [dict() for _ in range(m.CLUSTERS)]
        self.rcv = [set() for _ in range(m.CLUSTERS)]
        self.starts = [None] * m.CLUSTERS
        self.always = [set() for _ in range(m.CLUSTERS)]
        self.empty_mask = [set() for _ in range(m.CLUSTERS)]
        self.net = [[0] * m.HALVES for _ in range(m.CLUSTERS)]
        self.used_halves = [[] for _ in range(m.CLUSTERS)]
        self.fields = [[0] * 128 for _ in range(steps + 1)]
        self.routed = set()
        self.xin = [[0] * (steps + 1) for _ in range(cycles)]
        self.end = [None] * cycles
        self.dead_fields = False
        self.read_back_all = True

    def allocate(self, cluster, halves=None):
        if halves is None:
            pool = range(len(CONSTANTS), m.HALVES)
            halves = sorted(self.rng.sample(pool, self.steps + 1))
        self.dst[cluster] = list(halves)
        return self.dst[cluster]

    def randomize_net(self, cluster):
        self.net[cluster] = [self.rng.getrandbits(32) for _ in range(m.HALVES)]

    def put(self, cluster, step, lanes, rcv=False):
        if step in self.lanes[cluster]:
            raise ValueError("cluster %d step %d defined twice" % (cluster, step))
        self.lanes[cluster][step] = lanes
        if rcv:
            self.rcv[cluster].add(step)

    def levels(self, cluster, starts):
        self.starts[cluster] = list(starts)

    def result(self, cluster, step, bit):
        return (self.dst[cluster][step], bit)

    def received(self, cluster, step, bit):
        return (self.dst[cluster][step], 16 + bit)

    @staticmethod
    def source(src):
        kind, *where = src
        if kind == "res":
            return 16 * where[0] + where[1]
        return 64 + where[0]

    def receive(self, cluster, step, bit, src):
        if not 4 <= step <= self.steps or step not in self.rcv[cluster]:
            raise ValueError("cluster %d step %d receives nothing" % (cluster, step))
        self._route(step - 4, 16 * cluster + bit, src)

    def send(self, word, port, src):
        self._route(word, 64 + port, src)

    def _route(self, word, field, src):
        if (word, field) in self.routed:
            raise ValueError("exchange word %d field %d routed twice" % (word, field))
        self.routed.add((word, field))
        self.fields[word][field] = self.source(src)

    def level_spans(self, cluster):
        starts = self.starts[cluster]
        ends = [s - 1 for s in starts[1:]] + [self.steps]
        return list(zip(starts, ends))

    def build(self):
        """Load image as (address, data) pairs in write order."""
        load = [(m.REG_STEPS, self.steps), (m.REG_HOLDOFF, self.holdoff)]
        for c in range(m.CLUSTERS):
            words = []
            for s in range(self.steps + 1):
                if s not in self.lanes[c]:
                    raise ValueError("cluster %d step %d undefined" % (c, s))
                word = encode_step(self.lanes[c][s], self.dst[c][s], int(s in self.rcv[c]))
                words.append(word)
                for macro, part in enumerate(split(word, m.SCHEDULE_MACROS)):
                    for q, data in enumerate(chunks(part, 4)):
                        load.append((m.schedule_address(c, macro, s, q), data))
            spans = self.level_spans(c)
            level_words = []
            for index, (first, last) in enumerate(spans):
                mask = 0
                if first not in self.empty_mask[c]:
                    for s in range(first, last + 1):
                        for h in m.Step(words[s]).halves_read:
                            mask |= 1 << h
                for q, data in enumerate(chunks(mask, 8)):
                    load.append((m.mask_address(c, index, q), data))
                level_words.append(first | last << 8 | self.dst[c][first] << 16
                                   | int(index == len(spans) - 1) << 24
                                   | int(first in self.always[c]) << 25)
            for index, word in enumerate(level_words):
                load.append((m.level_address(c, index), word))
            # Only the words that some step reads or writes are loaded and read back, which keeps
            # the bench short. The model refuses a program that reads any other.
            used = set()
            for s in range(self.steps + 1):
                step = m.Step(words[s])
                for word in step.ops + [step.dst >> 1]:
                    used |= {2 * word, 2 * word + 1}
            self.used_halves[c] = sorted(used)
            for h in self.used_halves[c]:
                load.append((m.net_address(c, h >> 1, h & 1), self.net[c][h]))
        for k in range(self.steps + 1):
            word = 0
            for d in range(128):
                word |= self.fields[k][d] << (7 * d)
            for macro, part in enumerate(split(word, m.EXCHANGE_MACROS)):
                for q, data in enumerate(chunks(part, 4)):
                    load.append((m.exchange_address(macro, k, q), data))
        return load


# Random logic

def pick_pair(rng, allowed):
    words = {rng.choice(allowed) >> 1, rng.choice(allowed) >> 1}
    return [h for h in allowed if h >> 1 in words]


def random_lanes(rng, allowed_a, allowed_b, count=m.LANES):
    lanes = []
    for _ in range(count):
        refs = [(rng.choice(allowed_a), rng.randrange(32)) for _ in range(2)]
        refs += [(rng.choice(allowed_b), rng.randrange(32)) for _ in range(2)]
        lanes.append((rng.getrandbits(16), refs))
    return lanes


def random_step(rng, allowed):
    return random_lanes(rng, pick_pair(rng, allowed), pick_pair(rng, allowed))


def random_starts(rng, steps, singles=(), longest=4):
    """Level starts with every step of singles in a level of its own."""
    singles = set(singles)
    starts = [0]
    s = 1
    while s <= steps:
        starts.append(s)
        if s in singles:
            s += 1
            continue
        size = rng.randint(1, longest)
        for t in range(s + 1, s + size):
            if t > steps:
                break
            if t in singles:
                size = t - s
                break
        s += size
    return starts


def long_starts(rng, steps, cuts=(), shortest=5, longest=8):
    """Level starts for a few long levels, with a level starting at every step of cuts.

    The work-left scan reads one level in each clock that the level prefetch leaves free, so
    long levels let it finish early in the cycle.
    """
    bounds = sorted(set(cuts) | {0, steps + 1})
    starts = []
    for first, end in zip(bounds, bounds[1:]):
        s = first
        while end - s > longest:
            left = end - s
            if left >= 2 * shortest:
                size = rng.randint(shortest, min(longest, left - shortest))
            else:
                size = left // 2
            starts.append(s)
            s += size
        starts.append(s)
    return starts


def background(prog, cluster, exclude=(), p_rcv=0.0):
    """Feed-forward random logic in every step not yet defined.

    A step reads only constants and destinations of earlier levels, so after the
    full-evaluation cycle it runs only when something upstream changed.
    """
    rng = prog.rng
    exclude = set(exclude)
    for first, last in prog.level_spans(cluster):
        allowed = CONSTANTS + [prog.dst[cluster][t] for t in range(first)
                               if prog.dst[cluster][t] not in exclude]
        for s in range(first, last + 1):
            if s in prog.lanes[cluster]:
                continue
            prog.put(cluster, s, random_step(rng, allowed), rcv=s >= 4 and rng.random() < p_rcv)


def route_background(prog, quiet_sources=(), inbound=range(32, 64), p_inbound=0.3):
    """Routes every received bit not yet routed, and random outbound bits."""
    rng = prog.rng
    quiet_sources = set(quiet_sources)
    for c in range(m.CLUSTERS):
        for t in sorted(prog.rcv[c]):
            for r in range(m.LANES):
                if (t - 4, 16 * c + r) in prog.routed:
                    continue
                sources = [x for x in range(m.CLUSTERS) if (x, t - 4) not in quiet_sources]
                if rng.random() < p_inbound or not sources:
                    prog.receive(c, t, r, ("in", rng.choice(list(inbound))))
                else:
                    prog.receive(c, t, r, ("res", rng.choice(sources), rng.randrange(16)))
    for k in range(prog.steps + 1):
        for port in range(64):
            if (k, 64 + port) in prog.routed:
                continue
            if rng.random() < 0.5:
                prog.send(k, port, ("in", rng.randrange(64)))
            else:
                prog.send(k, port, ("res", rng.randrange(4), rng.randrange(16)))


def random_logic(prog, cluster, p_toggle, p_rcv):
    """General random program: a counter at step 0 and random levels that read any word.

    A level whose first step reads the counter's bit 0 runs in every cycle.
    """
    rng = prog.rng
    steps = prog.steps
    dst = prog.allocate(cluster)
    prog.randomize_net(cluster)
    starts = random_starts(rng, steps)
    prog.levels(cluster, starts)
    count = dst[0]
    lanes = [counter_lane(i, count) for i in range(4)]
    lanes += random_lanes(rng, [count, count ^ 1], [count, count ^ 1], count=12)
    prog.put(cluster, 0, lanes)
    everything = list(range(m.HALVES))
    for s in range(1, steps + 1):
        toggle = s in starts and rng.random() < p_toggle
        if toggle:
            other = rng.randrange(m.NET_WORDS)
            allowed_a = sorted({count, count ^ 1, 2 * other, 2 * other + 1})
        else:
            allowed_a = pick_pair(rng, everything)
        lanes = random_lanes(rng, allowed_a, pick_pair(rng, everything))
        if toggle:
            lanes[0] = (lanes[0][0], [(count, 0)] + lanes[0][1][1:])
        prog.put(cluster, s, lanes, rcv=s >= 4 and rng.random() < p_rcv)


def constant_step(prog):
    return random_step(prog.rng, CONSTANTS)


def random_xin(prog):
    for c in range(prog.cycles):
        prog.xin[c] = [prog.rng.getrandbits(64) for _ in range(prog.steps + 1)]


def steady_xin(prog, mask=0xFFFFFFFF00000000):
    row = [prog.rng.getrandbits(64) & mask for _ in range(prog.steps + 1)]
    for c in range(prog.cycles):
        prog.xin[c] = list(row)


# Programs

def workload():
    # Every level of every cluster reads bit 0 of its counter, so all 4 x 32 steps run in
    # every cycle; received and outbound bits come from random results and inbound bits.
    prog = Program("workload", 1001, steps=31, cycles=8)
    for c in range(m.CLUSTERS):
        random_logic(prog, c, p_toggle=1.0, p_rcv=0.5)
    route_background(prog, inbound=range(64))
    random_xin(prog)
    return prog


def gating():
    # One single-step level feeds the next in each cluster. Cluster 0: the input changes
    # through results in every cycle. Cluster 1: only received bits change, in cycles 1 and 3
    # but not 2. Cluster 2: nothing changes. Cluster 3: the feeding step runs but computes the
    # same value, so the level after it is gated.
    prog = Program("gating", 1003, steps=15, cycles=4)
    for c in range(m.CLUSTERS):
        prog.allocate(c)
        prog.randomize_net(c)
    zero = CONSTANTS[3]
    for c in range(m.CLUSTERS):
        prog.net[c][zero] = 0

    d = prog.dst[0]
    prog.levels(0, [0, 1, 2, 3, 5, 8, 12])
    prog.put(0, 0, [lane(NOT, (d[0], i)) for i in range(16)])
    prog.put(0, 1, [lane(XOR, (d[0], i), (CONSTANTS[0], i)) for i in range(16)])
    prog.put(0, 2, [lane(NOT, (d[1], i)) for i in range(16)])
    prog.put(0, 3, [lane(XOR, (d[1], i), (CONSTANTS[1], 15 - i)) for i in range(16)])
    prog.put(0, 4, [lane(AND, (d[1], i), (CONSTANTS[1], i)) for i in range(16)])

    d = prog.dst[1]
    prog.levels(1, [0, 3, 6, 7, 8, 12])
    prog.put(1, 6, constant_step(prog), rcv=True)
    prog.put(1, 7, [lane(NOT, (d[6], 16 + i)) for i in range(16)])
    for r in range(8):
        prog.receive(1, 6, r, ("in", r))
        prog.receive(1, 6, 8 + r, ("res", 2, r))

    d = prog.dst[2]
    prog.levels(2, [0, 4, 9, 10, 12])
    prog.put(2, 9, constant_step(prog), rcv=True)
    prog.put(2, 10, [lane(XOR, (d[9], i), (d[9], 16 + i)) for i in range(16)])
    prog.put(2, 11, [lane(NOT, (d[9], 31 - i)) for i in range(16)])
    for r in range(8):
        prog.receive(2, 9, r, ("res", 2, 8 + r))
        prog.receive(2, 9, 8 + r, ("in", 8 + r))

    d = prog.dst[3]
    prog.levels(3, [0, 3, 4, 5, 6, 10])
    prog.put(3, 3, [lane(NOT, (d[3], i)) for i in range(16)])
    prog.put(3, 4, [lane(AND, (d[3], i), (zero, i)) for i in range(16)])
    prog.put(3, 5, [lane(NOT, (d[4], i)) for i in range(16)])

    for c in range(m.CLUSTERS):
        for s in range(prog.steps + 1):
            if s not in prog.lanes[c]:
                prog.put(c, s, constant_step(prog))
    route_background(prog)
    steady_xin(prog)
    for c, value in enumerate([0x3C, 0xA5, 0xA5, 0x5A]):
        prog.xin[c][2] = (prog.xin[c][2] & ~0xFF) | value
        prog.xin[c][5] = (prog.xin[c][5] & ~0xFF00) | 0x7700
    return prog


def first_cycle():
    # A level buffers a zero constant into a zero destination and the next level inverts it:
    # only the full-evaluation cycle makes the inverter run. A feedback level at step 1 picks
    # the change up in cycle 1. Clusters 0 and 1 start from an all-zero net store, clusters 2
    # and 3 have random received halves in steps 0 to 3. Exchange words 0 to 2 and 12 to 15
    # route ones to every received bit of steps with rcv_en = 0, so a wrong write shows.
    prog = Program("first_cycle", 1004, steps=15, cycles=3)
    prog.dead_fields = True
    rng = prog.rng
    zero = CONSTANTS[0]
    for c in range(m.CLUSTERS):
        d = prog.allocate(c)
        if c >= 2:
            for s in range(4):
                prog.net[c][d[s]] = rng.getrandbits(16) << 16
        prog.levels(c, [0, 1, 2, 3, 4, 5, 6, 7, 8, 12])
        prog.put(c, 0, [lane(BUF, (zero, i)) for i in range(16)])
        prog.put(c, 1, [lane(BUF, (d[5], i)) for i in range(16)])
        prog.put(c, 2, [lane(NOT, (zero, i)) for i in range(8)])
        prog.put(c, 3, [lane(XOR, (d[2], i), (zero, i)) for i in range(16)])
        prog.put(c, 4, [lane(BUF, (zero, i)) for i in range(16)])
        prog.put(c, 5, [lane(NOT, (d[4], i)) for i in range(16)])
        prog.put(c, 6, [lane(BUF, (d[5], i)) for i in range(16)])
        prog.put(c, 7, [lane(AND, (d[6], i), (d[1], i)) for i in range(16)], rcv=True)
        for s in range(8, prog.steps + 1):
            prog.put(c, s, [lane(rng.choice([BUF, NOT]), (zero, rng.randrange(32)))
                            for _ in range(16)])
        for r in range(16):
            prog.receive(c, 7, r, ("in", 16 * c + r) if c == 0 else ("res", c - 1, r))
    for k in [0, 1, 2] + list(range(prog.steps - 3, prog.steps + 1)):
        for f in range(64):
            prog.fields[k][f] = 64 + f
    for c in range(prog.cycles):
        for s in range(prog.steps + 1):
            prog.xin[c][s] = m.MASK64 if s >= prog.steps - 3 or s < 3 else rng.getrandbits(64)
    route_background(prog)
    return prog


def endreq():
    # Random logic with counters and feedback, and an end request in every cycle. Cycle 0 is
    # the full-evaluation cycle and cycle 2 asks for step 23 = STEPS, so both are ignored.
    prog = Program("endreq", 1005, steps=23, cycles=5, flags=FLAG_END_REQUESTS)
    for c in range(m.CLUSTERS):
        random_logic(prog, c, p_toggle=0.6, p_rcv=0.4)
    route_background(prog, inbound=range(64))
    random_xin(prog)
    prog.end = [12, 16, 23, 2, 19]
    return prog


HOLDOFF_STEP = 2
HOLDOFF_READER = 20


def holdoff():
    # An inbound bit rises in cycle 1 at step 2 and lands in cluster 1 with step 6. The level
    # at step 20 of cluster 1 is the only one that reads it. Level 0 of cluster 0 ends with F
    # (step 2), which runs in cycle 1 without a change of value, so the tile itself must keep
    # cyc_idle low until the landing: a single-tile testbench has no neighbour to hold it low.
    prog = Program("holdoff", 1007, steps=31, cycles=4, flags=FLAG_IDLE_END)
    rng = prog.rng
    step, landing, reader, late = HOLDOFF_STEP, HOLDOFF_STEP + 4, HOLDOFF_READER, 27
    cuts = {0: (step + 1,), 1: (reader,), 2: (), 3: ()}
    for c in range(m.CLUSTERS):
        prog.allocate(c)
        prog.randomize_net(c)
        prog.levels(c, long_starts(rng, prog.steps, cuts=cuts[c]))
    d0, d1 = prog.dst[0], prog.dst[1]
    prog.put(0, step, [lane(0, (d0[late], i)) for i in range(16)])
    prog.put(0, late, random_step(rng, CONSTANTS))
    prog.put(1, landing, random_step(rng, CONSTANTS), rcv=True)
    prog.put(1, reader, [lane(NOT if i & 1 else BUF, (d1[landing], 16 + 3)) for i in range(16)])
    prog.receive(1, landing, 3, ("in", 5))
    prog.net[1][d1[landing]] &= ~(1 << 19)
    for port in range(16):
        prog.send(reader, port, ("res", 1, port))
    background(prog, 0, p_rcv=0.3)
    background(prog, 1, exclude=[d1[landing], d1[reader]], p_rcv=0.3)
    background(prog, 2, p_rcv=0.3)
    background(prog, 3, p_rcv=0.3)
    route_background(prog, quiet_sources=[(1, reader)])
    steady_xin(prog)
    for c in range(1, prog.cycles):
        prog.xin[c][step] |= 1 << 5
    return prog


ALWAYS_STEP = 20


def always():
    # The level at step 20 of cluster 2 has always set and an empty mask. Its first step
    # increments a counter in its own destination, so it changes in every cycle while
    # everything else is quiet. The counter goes out on port bits 63:60 and into received
    # bits of cluster 3 step 24.
    prog = Program("always", 1008, steps=31, cycles=4, flags=FLAG_IDLE_END)
    rng = prog.rng
    step = ALWAYS_STEP
    for c in range(m.CLUSTERS):
        prog.allocate(c)
        prog.randomize_net(c)
        cuts = (step,) if c == 2 else (step + 4,) if c == 3 else ()
        prog.levels(c, long_starts(rng, prog.steps, cuts=cuts))
    count = prog.dst[2][step]
    lanes = [counter_lane(i, count) for i in range(4)]
    lanes += [lane(BUF, (count, i)) for i in range(4, 16)]
    prog.put(2, step, lanes)
    prog.always[2].add(step)
    prog.empty_mask[2].add(step)
    prog.put(3, step + 4, random_step(rng, CONSTANTS), rcv=True)
    for i in range(4):
        prog.receive(3, step + 4, i, ("res", 2, i))
        prog.send(step, 60 + i, ("res", 2, i))
    for c in range(m.CLUSTERS):
        background(prog, c, exclude=[count, prog.dst[3][step + 4]], p_rcv=0.3)
    route_background(prog, quiet_sources=[(2, step)])
    steady_xin(prog)
    return prog


def exchange():
    # Cluster 0 step 5 results land in cluster 1 with step 9 (and reversed in cluster 2) and
    # are read by step 10 through forwarding; cluster 1 step 10 results go on to cluster 2
    # step 14, read by step 15. Cluster 3 receives its own step 6 results. Port bits 15:0
    # carry inbound bits 63:48, bits 47:16 carry results of clusters 0 and 1.
    prog = Program("exchange", 1009, steps=15, cycles=3, flags=FLAG_NEXT_PROGRAM)
    rng = prog.rng
    for c in range(m.CLUSTERS):
        prog.allocate(c)
        prog.randomize_net(c)
    d = prog.dst
    prog.levels(0, [0, 1, 5, 6, 9, 12])
    prog.put(0, 0, [lane(NOT, (d[0][0], i)) for i in range(16)])
    prog.put(0, 5, [lane(XOR, (d[0][0], i), (CONSTANTS[0], i)) for i in range(16)])
    prog.put(0, 15, constant_step(prog), rcv=True)

    prog.levels(1, [0, 4, 9, 10, 11, 12])
    prog.put(1, 9, constant_step(prog), rcv=True)
    prog.put(1, 10, [lane(NOT, (d[1][9], 16 + i)) for i in range(16)])
    prog.put(1, 11, [lane(XOR, (d[1][9], 16 + i), (d[1][10], 15 - i)) for i in range(16)])

    prog.levels(2, [0, 4, 7, 8, 9, 10, 14, 15])
    prog.put(2, 7, constant_step(prog), rcv=True)
    prog.put(2, 8, [lane(BUF, (d[2][7], 16 + i)) for i in range(16)])
    prog.put(2, 9, constant_step(prog), rcv=True)
    prog.put(2, 10, [lane(AND, (d[2][9], 16 + i), (d[2][8], i)) for i in range(16)])
    prog.put(2, 14, constant_step(prog), rcv=True)
    prog.put(2, 15, [lane(NOT, (d[2][14], 16 + i)) for i in range(16)])

    prog.levels(3, [0, 1, 6, 7, 10, 11, 12])
    prog.put(3, 0, [lane(NOT, (d[3][0], i)) for i in range(16)])
    prog.put(3, 6, [lane(XOR, (d[3][0], i), (CONSTANTS[5], i)) for i in range(16)])
    prog.put(3, 10, constant_step(prog), rcv=True)
    prog.put(3, 11, [lane(BUF, (d[3][10], 16 + i)) for i in range(16)])

    for r in range(16):
        prog.receive(1, 9, r, ("res", 0, r))
        prog.receive(2, 9, r, ("res", 0, 15 - r))
        prog.receive(2, 14, r, ("res", 1, r))
        prog.receive(2, 7, r, ("in", r))
        prog.receive(3, 10, r, ("res", 3, r))
        prog.receive(0, 15, r, ("res", 3, r) if r < 8 else ("in", 32 + r))
    for k in range(prog.steps + 1):
        for port in range(16):
            prog.send(k, port, ("in", 48 + port))
            prog.send(k, 16 + port, ("res", 1, port))
            prog.send(k, 32 + port, ("res", 0, port))
    for c in range(m.CLUSTERS):
        background(prog, c)
    route_background(prog, inbound=range(64))
    random_xin(prog)
    return prog


CROSSBAR_VARIANTS = 4


def crossbar_variant(variant):
    # Every step from 5 on buffers the received bits of the step before it into its results,
    # and steps 0 to 4 buffer those of steps 11 to 15 from the last cycle, so every result
    # changes from cycle to cycle. From word 5 on the exchange sends the 64 results of its step
    # out in a new order each time, so every received bit that words 0 to 10 route shows on xout
    # five steps later. Over the four variants, which differ in the received selects alone,
    # each received bit picks a source from every group of four sources at least once.
    # One level per cluster runs in every cycle.
    name = "exchange_%d" % (variant + 1)
    prog = Program(name, 1014 + variant, steps=15, cycles=4, flags=FLAG_NEXT_PROGRAM)
    prog.read_back_all = variant == 0
    rng = random.Random(1014)
    steps = prog.steps
    for c in range(m.CLUSTERS):
        d = prog.allocate(c, sorted(rng.sample(range(len(CONSTANTS), m.HALVES), steps + 1)))
        prog.randomize_net(c)
        prog.levels(c, [0])
        prog.always[c].add(0)
        prog.empty_mask[c].add(0)
        for s in range(steps + 1):
            source = d[s - 1] if s >= 5 else d[steps - 4 + s]
            prog.put(c, s, [lane(BUF, (source, 16 + i)) for i in range(16)], rcv=s >= 4)
    for k in range(steps + 1):
        order = list(range(64))
        rng.shuffle(order)
        for port in range(64):
            v = order[port] if k >= 5 else rng.randrange(128)
            prog.send(k, port, ("res", v >> 4, v & 15) if v < 64 else ("in", v - 64))
    picks = random.Random(1014 + variant)
    for field in range(64):
        for k in range(steps - 3):
            group = (5 * field + (steps - 5) * variant + k) % 32
            v = 4 * group + picks.randrange(4)
            prog.receive(field >> 4, k + 4, field & 15, ("res", v >> 4, v & 15) if v < 64
                         else ("in", v - 64))
    random_xin(prog)
    if variant:
        prog.base = crossbar_variant(variant - 1)
    return prog


# Selects that the four variants leave to chance, and a level that a wrong decode would open
TARGET_GATED_STEP = 10
TARGET_GATED_HALF = 75
TARGET_PORTS = [(41, ("res", 0, 7)), (42, ("in", 53)), (45, ("in", 0))]
TARGET_RECEIVER = (1, 6)
TARGET_GROUP = [("res", 2, 4), ("res", 2, 5), ("res", 2, 7)]


def crossbar_targets():
    # The last variant again with a few changes, loaded after it. Cluster 0 puts a level of one
    # step that reads only half-word 75 after a step that writes half-word 0x5B, so the level
    # stays gated, although the step in front of it changes its half in every cycle. Lane 15 of
    # most of its steps buffers a result bit of the step before through operand pair B. Words 0
    # to 4 send fixed sources to ports 41, 42 and 45, and received bit 6 of cluster 1 takes
    # result bits 4, 5 and 7 of cluster 2 in turn, next to bit 6 in the same group of four.
    base = crossbar_variant(CROSSBAR_VARIANTS - 1)
    prog = crossbar_variant(CROSSBAR_VARIANTS - 1)
    prog.name = "exchange_%d" % (CROSSBAR_VARIANTS + 1)
    prog.seed = 1014 + CROSSBAR_VARIANTS
    prog.flags = 0
    prog.read_back_all = True
    prog.base = base
    steps = prog.steps
    rng = random.Random(prog.seed)

    gated = TARGET_GATED_STEP
    below = sorted(rng.sample(range(len(CONSTANTS), 0x5B), gated - 1))
    above = sorted(rng.sample([h for h in range(0x5C, m.HALVES)
                               if h >> 1 != TARGET_GATED_HALF >> 1], steps - gated + 1))
    d = prog.allocate(0, below + [0x5B] + above)
    prog.levels(0, [0, gated, gated + 1])
    prog.always[0] = {0, gated + 1}
    prog.empty_mask[0] = {0, gated + 1}
    prog.lanes[0] = {}
    prog.rcv[0] = set()
    h = TARGET_GATED_HALF
    prog.put(0, gated, [lane(XOR, (h, i), (h, 16 + i)) for i in range(16)], rcv=True)
    for s in range(steps + 1):
        if s == gated:
            continue
        source = d[s - 1] if s >= 5 else d[steps - 4 + s]
        lanes = [lane(BUF, (source, 16 + i)) for i in range(16)]
        if s >= 6 and s - 1 != gated:
            lanes[15] = lane(truth(lambda a, b, c, x: x), None, None, None, (d[s - 1], s % 15))
        prog.put(0, s, lanes, rcv=s >= 4)

    for k in range(5):
        for port, src in TARGET_PORTS:
            prog.fields[k][64 + port] = prog.source(src)
    cluster, bit = TARGET_RECEIVER
    for k in range(steps - 3):
        prog.fields[k][16 * cluster + bit] = prog.source(TARGET_GROUP[k % len(TARGET_GROUP)])
    return prog


def crossbar():
    return [crossbar_variant(v) for v in range(CROSSBAR_VARIANTS)] + [crossbar_targets()]


def reset():
    # Small random program with mixed gating, used around eval and fabric resets.
    prog = Program("reset", 1010, steps=15, cycles=3)
    for c in range(m.CLUSTERS):
        random_logic(prog, c, p_toggle=0.5, p_rcv=0.4)
    route_background(prog, inbound=range(64))
    random_xin(prog)
    return prog


def sensitive(rng):
    """Truth table that flips with input 0, so every change of the read bit shows."""
    rest = rng.getrandbits(8)
    return truth(lambda a, b, c, d: a ^ ((rest >> (b | c << 1 | d << 2)) & 1))


def quiet():
    # Destinations run over the whole half-word range, 8s + r in step s, so each cluster meets
    # every high and every low digit twice and always writes half-word 127. Levels 0 and 1 read
    # constants only and are gated after the full-evaluation cycle, and steps 4 to 11 receive
    # bits whose inbound sources change in some cycles. Every later level reads one input
    # half-word written at least three steps before it, so its gate hangs on one change bit.
    # The long levels at steps 24 and 28 read only the received bits of steps 4 and 5, which
    # write the same half-words in every cluster, and in cycles 2, 5 and 10 nothing else
    # changes, so the work-left scan alone must keep cyc_idle low until they run. A feedback pair
    # sits around them: D (step 25) takes a new value in the full cycle only, and F (step 1)
    # copies it in cycle 1. Cycles 3 and 7 change nothing, and as the destinations increase, the
    # scan leaves out the change bits of the last cycle that a step still to come rewrites, so
    # the testbench may end these cycles as soon as cyc_idle rises.
    prog = Program("quiet", 1006, steps=31, cycles=12, flags=FLAG_IDLE_END | FLAG_INBOUND_HOLD)
    rng = prog.rng
    steps = prog.steps
    receivers = list(range(4, 12))
    low_seen = set()
    high_seen = set()
    for c in range(m.CLUSTERS):
        offsets = []
        for parity in range(2):
            digits = list(range(8)) * 2
            rng.shuffle(digits)
            offsets.append(digits)
        # every cluster writes 127 in step 15, and the same half-words in steps 4 and 5
        for parity, index, digit in ((1, 7, 7), (0, 2, 5), (1, 2, 3)):
            swap = offsets[parity].index(digit)
            offsets[parity][swap], offsets[parity][index] = (offsets[parity][index],
                                                             offsets[parity][swap])
        r = [offsets[s & 1][s >> 1] for s in range(steps + 1)]
        d = prog.allocate(c, [8 * s + r[s] for s in range(steps + 1)])
        constants = [8 * s + (r[s] + 4) % 8 for s in range(16)]
        prog.randomize_net(c)
        prog.levels(c, [0, 4] + list(range(12, 24, 2)) + [24, 28])

        for s in range(12):
            if s != 1:
                prog.put(c, s, random_step(rng, constants), rcv=s in receivers)
        prog.put(c, 1, [lane(BUF, (d[25], i)) for i in range(16)])
        prog.put(c, 25, random_step(rng, constants))

        def reads(x, base):
            lanes = []
            constant = rng.choice(constants)
            for i in range(16):
                refs = [(x, base + i), (x, rng.randrange(32)),
                        (constant, rng.randrange(32)), (x, rng.randrange(32))]
                lanes.append((sensitive(rng), refs))
            return lanes

        chosen = set()

        # inputs chosen so that the clusters together meet every low digit and many high ones
        def pick(candidates):
            rng.shuffle(candidates)
            candidates.sort(key=lambda h: (h in chosen, h != 127, (h & 15) in low_seen,
                                           (h >> 4) in high_seen))
            chosen.add(candidates[0])
            low_seen.add(candidates[0] & 15)
            high_seen.add(candidates[0] >> 4)
            return candidates[0]

        for first in range(12, 24, 2):
            x = pick([d[t] for t in range(6, first - 2)])
            base = 16 if (d.index(x) in receivers) else 0
            for s in (first, first + 1):
                prog.put(c, s, reads(x, base))
        # the long levels read steps 4 and 5 alone, far behind their landing
        for first, last, source in ((24, 27, 4), (28, 31, 5)):
            for s in range(first, last + 1):
                if s != 25:
                    prog.put(c, s, reads(d[source], 16))

        for s in receivers:
            for bit in range(16):
                v = rng.randrange(128)
                prog.receive(c, s, bit, ("res", v >> 4, v & 15) if v < 64 else ("in", v - 64))
    route_background(prog, inbound=range(64))

    # inbound words 0 to 7 feed the receivers and change in some cycles, the rest stay
    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    changes = [list(range(8)), list(range(8)), [0], [], [2, 3, 4], [1], [5, 6, 7], [], [0, 1],
               [2, 4, 6], [1], [3, 5, 7]]
    for c in range(prog.cycles):
        changed = changes[c]
        for k in changed:
            row[k] = rng.getrandbits(64)
        prog.xin[c] = list(row)
    return prog


TRACKER_VARIANTS = 9
TRACKER_STEPS = 31


def tracker_destinations(variant):
    """Steps 0 to 3 write half-words 0 to 3. Steps 4 + 2j and 5 + 2j write the two halves of
    word 2 + 9j + variant, so the nine variants write every other half-word once, and a step
    writes a half of the same parity in every variant (the select fields stay the same)."""
    return list(range(4)) + [4 + 18 * ((s - 4) // 2) + 2 * variant + (s & 1)
                             for s in range(4, TRACKER_STEPS + 1)]


def tracker_starts(cluster):
    """Levels of four steps after a longer level 0, starting one step later in each cluster,
    so that a step is 1 to 4 steps ahead of the next level start in one cluster each. Cluster 3
    starts its second level at step 3, so that step 30 is also read from 3 or more steps on."""
    if cluster == 3:
        return [0, 3] + list(range(7, TRACKER_STEPS - 3, 4))
    return [0] + list(range(cluster + 4, TRACKER_STEPS + 1, 4))


def window_lanes(rng, halves, table=0, copy=None):
    """Lanes that read every half-word of halves (at most four words) and compute table. With
    copy, input 0 of lane i is bit 16 + i of half-word copy."""
    words = []
    for h in ([copy] if copy is not None else []) + list(halves):
        if h >> 1 not in words:
            words.append(h >> 1)
    if len(words) > 4:
        raise ValueError("a step reads at most four words")
    side_a = [h for h in halves if h >> 1 in words[:2]]
    side_b = [h for h in halves if h >> 1 in words[2:]]
    lanes = []
    for i in range(m.LANES):
        if copy is not None:
            refs = [(copy, 16 + i)]
        else:
            refs = [(side_a[i % len(side_a)], rng.randrange(32))]
        refs.append((side_a[(i + 1) % len(side_a)], rng.randrange(32)))
        if side_b:
            refs += [(side_b[i % len(side_b)], rng.randrange(32)),
                     (side_b[(i + 1) % len(side_b)], rng.randrange(32))]
        lanes.append(lane(table, *refs))
    return lanes


def tracker_variant(variant):
    # Every step from 4 on receives inbound bits and computes zeros, so a half-word changes only
    # when the testbench changes its inbound bits, and steps 0 to 3 copy the received bits of
    # steps 24 to 27 from the last cycle. A level reads the eight half-words written in the
    # eight steps before its first step (level 0 and the next wrap around to the last cycle).
    # After the full-evaluation cycle and a quiet one, cycle 2 + 2p changes the received bits of
    # the steps 8j + p, one in every window, and the cycle after it changes nothing, so each
    # level's gate hangs on a single change bit, written 1 to 8 steps ahead or a cycle earlier.
    # The testbench reads EVALS after every cycle, so a wrong gate shows in its own cycle.
    name = "tracker" if variant == 0 else "tracker_%d" % variant
    flags = FLAG_CYCLE_COUNTS | FLAG_NEXT_PROGRAM
    steps = TRACKER_STEPS
    prog = Program(name, 1013 + variant, steps=steps, cycles=2 + 16, flags=flags)
    rng = random.Random(1013)
    dst = tracker_destinations(variant)
    for c in range(m.CLUSTERS):
        prog.allocate(c, dst)
        prog.randomize_net(c)
        starts = tracker_starts(c)
        prog.levels(c, starts)
        for first, last in prog.level_spans(c):
            window = [dst[(first - 8 + i) % (steps + 1)] for i in range(8)]
            words = sorted({h >> 1 for h in window}, key=lambda w: window.index(2 * w)
                           if 2 * w in window else window.index(2 * w + 1))
            groups = [[h for h in window if h >> 1 in words[g:g + 4]]
                      for g in range(0, len(words), 4)]
            if last - first + 1 < len(groups):
                raise ValueError("tracker: level at step %d too short for its window" % first)
            for t, s in enumerate(range(first, last + 1)):
                if s < 4:
                    prog.put(c, s, window_lanes(rng, groups[0], BUF, copy=dst[24 + s]))
                else:
                    prog.put(c, s, window_lanes(rng, groups[t % len(groups)]), rcv=True)
        for s in range(4, steps + 1):
            for bit in range(16):
                prog.receive(c, s, bit, ("in", 16 * c + bit))
    for k in range(steps + 1):
        for port in range(64):
            prog.send(k, port, ("in", port))

    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    prog.xin = [list(row), list(row)]
    for phase in range(8):
        for k in range(steps - 3):
            if (k + 4) % 8 == phase:
                change = 0
                for c in range(m.CLUSTERS):
                    change |= rng.randrange(1, 1 << 16) << (16 * c)
                row[k] ^= change
        prog.xin += [list(row), list(row)]
    if variant:
        prog.base = tracker_variant(variant - 1)
    return prog


def tracker_scan():
    # The last variant keeps the select fields and truth tables but re-points the operand
    # words. Steps 0 to 3 still copy received bits of steps 24 to 27 from the last cycle, the
    # level of steps 4 to 27 reads words that no step writes, and the final level (steps 28 to
    # 31) reads half-words 0 to 3 alone. After cluster c changes step 24 + e in one cycle, step
    # e changes early in the next, and the final level must run. Steps 20 to 31 write half-words
    # 208 to 219, and step 20 changes its received bits in that cycle as well. The hold-off of
    # steps 0 to 3 has run out by then, and no other cluster has work, so only the work-left
    # scan of cluster c keeps cyc_idle low until the final level, across a restart while the
    # latest write-back is in the upper half-words.
    base = tracker_variant(TRACKER_VARIANTS - 1)
    steps = TRACKER_STEPS
    prog = Program("tracker_%d" % TRACKER_VARIANTS, 1013 + TRACKER_VARIANTS, steps=steps,
                   cycles=2 + 2 * 4 * 4, flags=FLAG_CYCLE_COUNTS | FLAG_NEXT_PROGRAM)
    prog.read_back_all = False
    dst = list(range(4)) + [16 + s - 4 for s in range(4, 20)] + [208 + s - 20
                                                                   for s in range(20, steps + 1)]
    for c in range(m.CLUSTERS):
        prog.allocate(c, dst)
        prog.randomize_net(c)
        prog.levels(c, [0, 4, 28])
        old_words = {base.dst[c][p] >> 1: dst[p] >> 1 for p in range(24, steps + 1)}
        covered = set()
        for t in range(steps + 1):
            words = []
            for _, refs in base.lanes[c][t]:
                for ref in refs:
                    if ref is not None and ref[0] >> 1 not in words:
                        words.append(ref[0] >> 1)
            spare = iter(range(32 + 4 * (t % 8), 36 + 4 * (t % 8)))
            if t < 4:
                word_map = {w: old_words.get(w) or next(spare) for w in words}
            elif t < 28:
                word_map = {w: next(spare) for w in words}
            else:
                word_map = {w: (i if i < 2 else next(spare)) for i, w in enumerate(words)}
            lanes = [(table, [None if ref is None else (2 * word_map[ref[0] >> 1] + (ref[0] & 1),
                                                        ref[1]) for ref in refs])
                     for table, refs in base.lanes[c][t]]
            prog.put(c, t, lanes, rcv=t in base.rcv[c])
            if t >= 28:
                covered |= {ref[0] for _, refs in lanes for ref in refs if ref and ref[0] < 4}
        if covered != {0, 1, 2, 3}:
            raise ValueError("tracker scan: cluster %d final level misses half-words %s"
                             % (c, sorted({0, 1, 2, 3} - covered)))
    prog.fields = [list(f) for f in base.fields]
    prog.routed = set(base.routed)

    rng = random.Random(1013 + TRACKER_VARIANTS)
    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    prog.xin = [list(row), list(row)]
    for early in range(4):
        for c in range(m.CLUSTERS):
            for k in (24 + early - 4, 20 - 4):
                row[k] ^= rng.randrange(1, 1 << 16) << (16 * c)
                prog.xin.append(list(row))
    prog.scan_events = [(c, early) for early in range(4) for c in range(m.CLUSTERS)]
    prog.base = base
    return prog


CHAIN_DIGIT = 10
CHAIN_FILL = 11


def tracker_fronts(cluster):
    """Half-words that some tracker variant writes in the step just before a level start."""
    return {tracker_destinations(v)[first - 1] for v in range(TRACKER_VARIANTS)
            for first in tracker_starts(cluster) if first}


def repoint(lanes, word_map):
    return [(table, [None if ref is None else (2 * word_map[ref[0] >> 1] + (ref[0] & 1), ref[1])
                     for ref in refs]) for table, refs in lanes]


def words_read(lanes):
    """Words in order of first use, with the halves read of each."""
    words = {}
    for _, refs in lanes:
        for ref in refs:
            if ref is not None:
                words.setdefault(ref[0] >> 1, set()).add(ref[0] & 1)
    return words


def tracker_chain(base):
    # Levels of one step from step 4 on, each reading only the half-word of the step just before
    # it and words that no step writes, so its gate hangs on the change that the step in EV is
    # about to write. The lanes and the inbound routing are the last program's, with the operand
    # words moved. Every step from 4 on changes its received bits in cycle 2 alone: cycle 1 has
    # change bits left from the full cycle and no change, cycle 2 the reverse, and EVALS is read
    # after each cycle. In every cluster steps 4 to 30 write the sixteen half-words of low digit
    # 10, one for each high digit, and eleven more that no tracker variant writes in front of a
    # level. All are lower halves, the only half that some of the lanes read.
    prog = Program("tracker_%d" % (TRACKER_VARIANTS + 1), 1013 + TRACKER_VARIANTS + 1,
                   steps=TRACKER_STEPS, cycles=4, flags=FLAG_CYCLE_COUNTS | FLAG_NEXT_PROGRAM)
    prog.read_back_all = False
    steps = prog.steps
    rng = prog.rng
    digit = [CHAIN_DIGIT + 16 * k for k in range(16)]
    for c in range(m.CLUSTERS):
        spare = [h for h in range(2 * CHAIN_DIGIT + 2, m.HALVES - 6, 2)
                 if h % 16 != CHAIN_DIGIT and h not in tracker_fronts(c)]
        fill = [spare[(2 * i + 1) * len(spare) // (2 * CHAIN_FILL)] for i in range(CHAIN_FILL)]
        dst = [0, 2, 4, 6] + sorted(digit + fill) + [m.HALVES - 2]
        constants = [w for w in range(m.NET_WORDS) if w not in {h >> 1 for h in dst}][-4:]
        prog.allocate(c, dst)
        prog.randomize_net(c)
        prog.levels(c, [0] + list(range(4, steps + 1)))
        for s in range(steps + 1):
            lanes = base.lanes[c][s]
            words = words_read(lanes)
            front = dst[s - 1] if s >= 4 else None
            chosen = next((w for w, halves in words.items()
                           if front is not None and front & 1 in halves), None)
            if s >= 4 and chosen is None:
                raise ValueError("tracker chain: step %d reads no half of parity %d"
                                 % (s, front & 1))
            others = iter(constants)
            word_map = {w: (front >> 1 if w == chosen else next(others)) for w in words}
            prog.put(c, s, repoint(lanes, word_map), rcv=s in base.rcv[c])
    prog.fields = [list(f) for f in base.fields]
    prog.routed = set(base.routed)
    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    changed = [value ^ sum(rng.randrange(1, 1 << 16) << (16 * c) for c in range(m.CLUSTERS))
               for value in row]
    prog.xin = [list(row), list(row), changed, list(changed)]
    prog.base = base
    return prog


SCAN_CHANGE = 4
SCAN_LEVELS = [0, SCAN_CHANGE, SCAN_CHANGE + 3, SCAN_CHANGE + 6, TRACKER_STEPS - 3]
SCAN_HOLDOFF = 4


def tracker_found(base):
    # The chain program with levels of three steps and more: step 4 (in the level of steps 4 to
    # 6) changes its received bits, and the next level (steps 7 to 9) reads it, so a scan
    # restarted by that change reads the next level in the clock before it enters EV. That level
    # runs and changes nothing, and nothing else has work, so cyc_idle must rise once its
    # hold-off is over, long before the final level. Each cluster has such a cycle of its own,
    # followed by one in which only the level at step 4 runs on the change bit left from it.
    # Level 0 runs in every cycle and changes nothing. Its hold-off covers the clocks before the
    # change of step 4 reaches cyc_idle, which would otherwise let the cycle end as soon as the
    # scan from the start of the cycle is through. Cycle 1 runs the levels that read their own
    # steps' halves, changed in the full cycle, and cycle 2 runs level 0 alone.
    # A short hold-off leaves room for an early end, and the testbench checks the latest step
    # at which each cycle may end.
    change, found = SCAN_CHANGE, SCAN_CHANGE + 3
    prog = Program("tracker_%d" % (TRACKER_VARIANTS + 2), 1013 + TRACKER_VARIANTS + 2,
                   steps=TRACKER_STEPS, cycles=3 + 2 * m.CLUSTERS,
                   flags=FLAG_IDLE_END | FLAG_END_BY | FLAG_NEXT_PROGRAM)
    prog.read_back_all = False
    prog.holdoff = SCAN_HOLDOFF
    steps = prog.steps
    rng = prog.rng
    for c in range(m.CLUSTERS):
        dst = base.dst[c]
        prog.allocate(c, dst)
        prog.net[c] = list(base.net[c])
        prog.levels(c, SCAN_LEVELS)
        prog.always[c].add(0)
        for s in range(steps + 1):
            lanes = base.lanes[c][s]
            if s == found:
                words = words_read(lanes)
                word_map = {w: w for w in words}
                word_map[dst[found - 1] >> 1] = dst[change] >> 1
                lanes = repoint(lanes, word_map)
            prog.put(c, s, lanes, rcv=s in base.rcv[c])
    prog.fields = [list(f) for f in base.fields]
    prog.routed = set(base.routed)
    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    prog.xin = [list(row), list(row), list(row)]
    for c in range(m.CLUSTERS):
        row[change - 4] ^= rng.randrange(1, 1 << 16) << (16 * c)
        prog.xin += [list(row), list(row)]
    prog.base = base
    return prog


ORDER_STEPS = 63
ORDER_RING = 10
ORDER_COPY = 200
ORDER_READER = 48
ORDER_READER_DST = 250
ORDER_CHANGE = 3


def order_starts():
    """Levels of three steps, the final one of four."""
    return list(range(0, ORDER_STEPS - 2, 3))


def order_change(cluster):
    """Cycle in which half-word 200 of cluster changes, each cluster in its own."""
    return ORDER_CHANGE + 2 * cluster


def tracker_order():
    # Destinations that do not increase along the schedule, in levels of three steps and a final
    # one of four, in every cluster. Step 0 keeps a twisted-ring counter in half-word 10, so it
    # changes in every cycle, and step 3 copies its bit 15 into every lane of half-word 200,
    # which changes after the full cycle in cycle 3 + 2c alone for cluster c. Steps 4 to 47
    # write half-words below 200 in random order, and level 16 (steps 48 to 50) reads half-word
    # 200 and writes half-word 250 first. Steps 49 to 63 write rising half-words above 200, so
    # the order breaks last at step 49 in every cluster. While level 16 is still to come, the
    # change bit of half-word 200 lies above the latest write-back and below the level's
    # first_dst, and from the end of level 1's hold-off only the work-left scan of that cluster
    # keeps cyc_idle low until level 16 runs, in a cycle in which the other clusters change
    # nothing but their counters. Every other operand is a half-word that no step writes. The
    # outbound bits copy the constant inbound bits, so the far tiles stay idle. The testbench
    # also checks the latest step at which each cycle may end.
    prog = Program("tracker_%d" % (TRACKER_VARIANTS + 3), 1013 + TRACKER_VARIANTS + 3,
                   steps=ORDER_STEPS, cycles=order_change(m.CLUSTERS - 1) + 2,
                   flags=FLAG_IDLE_END | FLAG_END_BY | FLAG_NEXT_PROGRAM)
    prog.read_back_all = False
    rng = prog.rng
    steps = prog.steps
    constants = [h for h in CONSTANTS if h >> 1 != ORDER_RING >> 1]
    ring = ORDER_RING
    for c in range(m.CLUSTERS):
        below = rng.sample(range(len(CONSTANTS), ORDER_COPY), ORDER_READER - 2)
        above = sorted(rng.sample([h for h in range(ORDER_COPY + 1, m.HALVES)
                                   if h != ORDER_READER_DST], steps - ORDER_READER))
        prog.allocate(c, [ring] + below[:2] + [ORDER_COPY] + below[2:] + [ORDER_READER_DST]
                      + above)
        prog.randomize_net(c)
        prog.levels(c, order_starts())

        # ring counter with 15 - n ones, so that bit 15 rises in cycle n
        ones = 15 - order_change(c)
        prog.net[c][ring] = (prog.net[c][ring] & 0xFFFF0000) | ((1 << ones) - 1)
        prog.put(c, 0, [lane(NOT, (ring, 15))] + [lane(BUF, (ring, i - 1)) for i in range(1, 16)])
        prog.put(c, 3, [lane(BUF if i & 1 else NOT, (ring, 15)) for i in range(16)])
        for s in range(ORDER_READER, ORDER_READER + 3):
            side_a, side_b = rng.sample(constants, 2)
            prog.put(c, s, [lane(sensitive(rng), (ORDER_COPY, i), (side_a, rng.randrange(32)),
                                 (side_b, rng.randrange(32))) for i in range(16)])
        for s in range(steps + 1):
            if s not in prog.lanes[c]:
                prog.put(c, s, random_step(rng, constants))
    for k in range(steps + 1):
        for port in range(64):
            prog.send(k, port, ("in", port))
    steady_xin(prog, mask=m.MASK64)
    return prog


EDGE_STEPS = 39
EDGE_HOLDOFF = 8
EDGE_LEVELS = [0, 4, 20, 26]
EDGE_RESTART = 4
EDGE_LOW = 5
EDGE_STALE = 7
EDGE_FEEDBACK = 31
EDGE_FEEDBACK_HALF = 133
EDGE_DESTINATIONS = ([32, 33, 34, 35, 46] + list(range(56, 71)) + list(range(72, 78))
                     + list(range(128, 142)))
EDGE_HIGH_RUN = 8


def edge_cycle(cluster):
    """Cycle in which half-words 56 and 133 of cluster change, each cluster in its own."""
    return 2 + 2 * cluster


def tracker_edges(base):
    # Destinations that increase from step to step, the same in every cluster, so the work-left
    # scan counts a set bit of h only where h is at or below the latest write-back or at or
    # above the level's first_dst, and each test sits at an edge of that rule. Level 0 (steps 0
    # to 3) runs in every cycle, and its hold-off covers the write-backs of steps 4 to 7. Steps
    # 4, 5, 7 and 31 receive inbound bits. Every operand is a constant but three: level 2
    # (steps 20 to 25) reads half-word 58, and the final level (steps 26 to 39, first_dst 128)
    # reads 56 and 133, which its own step 31 writes.
    # Cycle 2 + 2c changes the received bits of steps 5 and 31 in cluster c alone. The scan
    # restarted by the change of 56 reaches the final level a few steps later, while the latest
    # write-back is still in the run 56 to 63, whose destinations all have bit 4 set, and must
    # count 56 there. The cycle after it changes no inbound bit, and the final level of cluster
    # c runs on the bit of 133 kept from the cycle before, a feedback input that counts because
    # 133 is at or above first_dst. The other clusters run level 0 alone, so in both cycles only
    # the scan keeps cyc_idle low from the end of level 0's hold-off until the final level.
    # Cycle 10 changes step 7 (half-word 58) in every cluster, and level 2 runs. Cycle 11
    # changes step 4, and the scan restarted there reads level 2 first, while the latest
    # write-back is 56 and then 57 and the bit of 58 is still set from cycle 10. Both have bit 1
    # clear, and 56 ends in the low digit 8, whose thermometer row differs from its neighbour's
    # in bit 1 alone. Step 7 rewrites 58 before level 2, so the bit must not count, and cycle 11
    # has a deadline well before level 2 enters EV. The testbench checks every cycle's deadline.
    # The lanes and the outbound routing are the last program's with the operand words moved, so
    # the load rewrites little more than schedule macro 0.
    prog = Program("tracker_%d" % (TRACKER_VARIANTS + 4), 1013 + TRACKER_VARIANTS + 4,
                   steps=EDGE_STEPS, cycles=edge_cycle(m.CLUSTERS) + 2,
                   flags=FLAG_IDLE_END | FLAG_END_BY | FLAG_NEXT_PROGRAM)
    prog.read_back_all = False
    prog.holdoff = EDGE_HOLDOFF
    steps = prog.steps
    rng = prog.rng
    dst = EDGE_DESTINATIONS
    inputs = {EDGE_LEVELS[2]: [dst[EDGE_STALE] >> 1],
              EDGE_LEVELS[3]: [dst[EDGE_LOW] >> 1, EDGE_FEEDBACK_HALF >> 1]}
    receivers = [EDGE_RESTART, EDGE_LOW, EDGE_STALE, EDGE_FEEDBACK]
    prog.fields = [list(f) for f in base.fields]
    prog.routed = set(base.routed)
    for c in range(m.CLUSTERS):
        prog.allocate(c, dst)
        prog.net[c] = list(base.net[c])
        prog.levels(c, EDGE_LEVELS)
        prog.always[c].add(0)
        for s in range(steps + 1):
            lanes = base.lanes[c][s]
            moved = iter(inputs.get(s, []))
            word_map = {w: next(moved, w) for w in words_read(lanes)}
            prog.put(c, s, repoint(lanes, word_map), rcv=s in receivers)
        for s in receivers:
            for bit in range(16):
                prog.receive(c, s, bit, ("in", 16 * c + bit))

        # every moved input read, and nothing else that a step writes
        for first, last in prog.level_spans(c):
            wanted = {dst[EDGE_STALE]} if first == EDGE_LEVELS[2] else set()
            if first == EDGE_LEVELS[3]:
                wanted = {dst[EDGE_LOW], EDGE_FEEDBACK_HALF}
            allowed = set(CONSTANTS) | wanted | {h ^ 1 for h in wanted}
            halves = mask_halves(prog, c, first, last)
            if not wanted <= halves or not halves <= allowed:
                raise ValueError("tracker edges: cluster %d level at step %d reads %s"
                                 % (c, first, sorted(halves - set(CONSTANTS))))

    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    prog.xin = [list(row), list(row)]
    for c in range(m.CLUSTERS):
        for s in (EDGE_LOW, EDGE_FEEDBACK):
            row[s - 4] ^= rng.randrange(1, 1 << 16) << (16 * c)
        prog.xin += [list(row), list(row)]
    for s in (EDGE_STALE, EDGE_RESTART):
        for c in range(m.CLUSTERS):
            row[s - 4] ^= rng.randrange(1, 1 << 16) << (16 * c)
        prog.xin.append(list(row))
    prog.base = base
    return prog


DIGIT_RECEIVER = 4
DIGIT_LEVELS = [0, 4, 8, 25, 29]
DIGIT_HIGH = 3
DIGIT_STEPS = 38
DIGIT_DESTINATIONS = [32, 33, 34, 35, 38, 40, 42, 44] + list(range(64, 85)) + list(range(128, 138))


def pair_fronts(lanes):
    """A word of each operand pair, never two of one pair, so that moving them to a word that the
    step does not read leaves every select as it is."""
    pairs = [[], []]
    for _, refs in lanes:
        for j, ref in enumerate(refs):
            if ref is not None and ref[0] >> 1 not in pairs[j >> 1]:
                pairs[j >> 1].append(ref[0] >> 1)
    fronts = {pairs[0][0]} if pairs[0] else set()
    if pairs[1] and not fronts & set(pairs[1]) and pairs[1][0] not in pairs[0]:
        fronts.add(pairs[1][0])
    return fronts


def tracker_digits(base):
    # Destinations that increase from step to step, the same in every cluster, and none with the
    # high digit 3. Level 0 (steps 0 to 3) runs in every cycle. Level 2 (steps 8 to 24) reads
    # half-word 38, which receiver step 4 writes, and constants, and its steps 8 to 23 write
    # half-words 64 to 79, one for each low digit. Level 3 (steps 25 to 28) reads the sixteen
    # half-words 48 to 63, which no step writes, so it runs in the full-evaluation cycle alone, and
    # the final level (steps 29 to 38) reads half-word 84, the destination of step 28.
    # Cycle 1 changes nothing. The bit of 84 left from the full cycle lies above the latest
    # write-back and below the final level's first_dst until step 28 rewrites it, so the scan must
    # not count it, although it takes the order from the full cycle only at step 0 of this cycle.
    # Cycle 1 has a deadline well before the final level.
    # Cycle 2 changes the received bits of step 4, level 2 runs and every one of its steps 8 to 23
    # changes its half-word, and level 3 must stay gated: a write-back sets the change bit of its
    # own half-word and of no other with the same low digit. Step 24 sits in between, so that
    # step 23 has reached write-back, and its change the tracker's decoder, when the gate of
    # level 3 is taken.
    # STEPS is even, so that chained cycles are an odd number of clocks apart and a register
    # that the order check only loads at step 0 cannot come back to its value by toggling.
    # The lanes and the outbound routing are the last program's with the operand words moved.
    prog = Program("tracker_%d" % (TRACKER_VARIANTS + 5), 1013 + TRACKER_VARIANTS + 5,
                   steps=DIGIT_STEPS, cycles=3, flags=FLAG_IDLE_END | FLAG_END_BY)
    prog.read_back_all = False
    prog.holdoff = EDGE_HOLDOFF
    steps = prog.steps
    rng = prog.rng
    dst = DIGIT_DESTINATIONS
    receiver = dst[DIGIT_RECEIVER] >> 1
    high = [h >> 1 for h in range(16 * DIGIT_HIGH, 16 * DIGIT_HIGH + 16, 2)]
    final = DIGIT_LEVELS[4]
    prog.fields = [list(f) for f in base.fields]
    prog.routed = set(base.routed)
    for c in range(m.CLUSTERS):
        prog.allocate(c, dst)
        prog.net[c] = list(base.net[c])
        prog.levels(c, DIGIT_LEVELS)
        prog.always[c].add(0)
        spread = iter(high * 4)
        for s in range(steps + 1):
            lanes = base.lanes[c][s]
            words = words_read(lanes)
            if DIGIT_LEVELS[2] <= s < DIGIT_LEVELS[3]:
                fronts = pair_fronts(lanes)
                word_map = {w: receiver if w in fronts else w for w in words}
            elif DIGIT_LEVELS[3] <= s < final:
                word_map = {w: next(spread) for w in words}
            elif s == final:
                moved = iter([dst[final - 1] >> 1])
                word_map = {w: next(moved, w) for w in words}
            else:
                word_map = {w: w for w in words}
            prog.put(c, s, repoint(lanes, word_map), rcv=s in base.rcv[c])

        # each level reads what it should, and nothing else that a step writes
        wanted = {DIGIT_LEVELS[2]: {dst[DIGIT_RECEIVER]},
                  DIGIT_LEVELS[3]: set(range(16 * DIGIT_HIGH, 16 * DIGIT_HIGH + 16)),
                  final: {dst[final - 1]}}
        for first, last in prog.level_spans(c):
            halves = mask_halves(prog, c, first, last)
            need = wanted.get(first, set())
            written = halves & set(dst)
            if not need <= halves or not written <= need:
                raise ValueError("tracker digits: cluster %d level at step %d reads %s"
                                 % (c, first, sorted(written)))

    row = [rng.getrandbits(64) for _ in range(steps + 1)]
    prog.xin = [list(row), list(row)]
    for c in range(m.CLUSTERS):
        row[DIGIT_RECEIVER - 4] ^= 0xFFFF << (16 * c)
    prog.xin.append(list(row))
    prog.base = base
    return prog


def tracker():
    programs = [tracker_variant(v) for v in range(TRACKER_VARIANTS)] + [tracker_scan()]
    programs.append(tracker_chain(programs[-1]))
    programs.append(tracker_found(programs[-1]))
    programs.append(tracker_order())
    programs.append(tracker_edges(programs[-1]))
    programs.append(tracker_digits(programs[-1]))
    return programs


# Rules that a compiled program must obey

def check_rules(tile, prog):
    steps = tile.steps
    if steps < 15:
        raise ValueError("STEPS below 15")
    for c in range(m.CLUSTERS):
        words = [tile.schedule_word(c, s) for s in range(steps + 1)]
        decoded = [m.Step(w) for w in words]
        for s, word in enumerate(words):
            if word >> m.SCHEDULE_USED_BITS:
                raise ValueError("cluster %d step %d: unused schedule bits set" % (c, s))
            if s < 4 and decoded[s].rcv_en:
                raise ValueError("cluster %d step %d: rcv_en in steps 0 to 3" % (c, s))
        expected, index = 0, 0
        while True:
            if index >= m.LEVELS:
                raise ValueError("cluster %d: no final level" % c)
            level = tile.level_word(c, index)
            if level.first != expected or level.last < level.first or level.reserved:
                raise ValueError("cluster %d level %d: bad span" % (c, index))
            if level.first_dst != decoded[level.first].dst:
                raise ValueError("cluster %d level %d: bad first_dst" % (c, index))
            mask = 0
            for s in range(level.first, level.last + 1):
                for h in decoded[s].halves_read:
                    mask |= 1 << h
            loaded = tile.mask_word(c, index)
            if loaded != mask and not (level.always and loaded == 0):
                raise ValueError("cluster %d level %d: mask differs from reads" % (c, index))
            if level.final:
                if level.last != steps:
                    raise ValueError("cluster %d: final level ends before STEPS" % c)
                break
            expected = level.last + 1
            index += 1
    if not prog.dead_fields:
        for k in range(steps + 1):
            word = tile.exchange_word(k)
            for f in range(64):
                value = m.bits(word, 7 * f, 7)
                target = k + 4
                live = target <= steps and m.Step(tile.schedule_word(f >> 4, target)).rcv_en
                if value and not live:
                    raise ValueError("exchange word %d field %d routes to no step" % (k, f))


# Running the model

def load_tile(load):
    tile = m.Tile()
    for address, data in load:
        if not tile.write(address, data):
            raise ValueError("load write to %05x refused" % address)
    return tile


def run(load, prog, ends):
    tile = load_tile(load)
    tile.write(m.REG_CTRL, 2)
    results = [tile.run_cycle(prog.xin[c], ends[c]) for c in range(prog.cycles)]
    return tile, results


def snapshot(tile):
    return [list(tile.net[c]) for c in range(m.CLUSTERS)]


END_LATENCY = 4


def end_deadlines(prog, results):
    """Latest step at which each cycle may end when the testbench ends it on cyc_idle, or None.

    The tile has work left until the hold-off of its last ungated step has run out, that step's
    results have left the exchange, and each cluster's scan has read every level after the step
    in EV at its last restart (or every level, from the start of the cycle). A read takes one
    clock, and a level fetch takes at most one more per level, so with levels of two steps or
    more the scan needs at most two clocks a level. Clock 0 issues step 0, and the write-back of
    step s restarts the scan in clock s + 6. From the first clock in which no work is left, the
    scan's work flag, the cluster's status register and the port register delay cyc_idle by
    three clocks, and the end request seen with step k makes k + 1 the last step.

    What restarts a cluster's scan depends on the order of its destinations, which the tile
    checks in the full-evaluation cycle. Where they increase from step to step, a write-back
    restarts the scan when it sets a change bit, and a set bit that a step still to come
    rewrites does not count. Elsewhere every set bit counts, and a write-back restarts the scan
    when it sets its change bit or finds it set. There the model, which runs every step, also
    differs from a tile that ended the cycle early. A change bit that a left-out step would have
    cleared is still set in the tile in the next cycle, and its write-back there restarts the
    scan as well.
    """
    held = [set() for _ in range(m.CLUSTERS)]
    late = []
    for result in results:
        late.append(None if result.full else end_deadline(prog, result, held))
        held = [kept_bits(prog, result, c, held[c]) for c in range(m.CLUSTERS)]
    return late


def ordered(prog, cluster):
    """True when the destinations of cluster increase from step to step."""
    dst = prog.dst[cluster]
    return all(a < b for a, b in zip(dst, dst[1:]))


def mask_halves(prog, cluster, first, last):
    """Half-words in the mask of the level of cluster from step first to step last."""
    if first in prog.empty_mask[cluster]:
        return set()
    return {ref[0] for s in range(first, last + 1) for _, refs in prog.lanes[cluster][s]
            for ref in refs if ref is not None}


def kept_bits(prog, result, cluster, held):
    """Half-words whose change bit the tile may hold after the cycle of result although the
    model has cleared it, from the steps that an early end may leave out. Only a cluster that
    counts every set bit restarts its scan on them."""
    if result.full or ordered(prog, cluster):
        return set()
    issued = max(result.last_open, result.last_change, earliest_end(prog, result))
    kept = set(held)
    for s in range(result.last_step + 1):
        half = prog.dst[cluster][s]
        if s <= issued:
            kept.discard(half)
        elif result.was_set[s] >> cluster & 1:
            kept.add(half)
    return kept


def earliest_end(prog, result):
    """Earliest last step of a cycle that the testbench ends on cyc_idle.

    cyc_idle high in clock x ends the cycle at step x + 1. It is low while x is below 4 and
    while a scan's work flag was set in clock x - 2. The flag is set from clock 2 until the
    scan from the start of the cycle can have read the final level, which takes a read for
    every level before it or the level before it entering EV. A restart at the write-back of
    step s sets it in clock s + 6, unless the final level has entered EV by then.
    """
    busy = set()
    for c in range(m.CLUSTERS):
        spans = prog.level_spans(c)
        final = len(spans) - 1
        reach = 1 + final if final == 0 else min(1 + final, spans[final - 1][0] + 3)
        busy |= set(range(2, reach + 1))
        busy |= {s + 6 for s, _ in scan_restarts(prog, result, c, ())
                 if s <= spans[final][0] - 2}
    x = 4
    while x - 2 in busy:
        x += 1
    return x + 1


def scan_restarts(prog, result, cluster, held):
    """Steps whose write-back may restart the scan of cluster in the cycle of result, each with
    True when the write-back may clear its change bit."""
    if ordered(prog, cluster):
        return [(s, False) for s in range(result.last_step + 1)
                if result.changed[s] >> cluster & 1]
    held = set(held)
    steps = []
    for s in range(result.last_step + 1):
        half = prog.dst[cluster][s]
        change = result.changed[s] >> cluster & 1
        if change or result.was_set[s] >> cluster & 1 or half in held:
            steps.append((s, not change))
        held.discard(half)
    return steps


def end_deadline(prog, result, held):
    """Deadline of one cycle that is not a full-evaluation one, with held as in kept_bits."""

    # first clock with the scan through after the write-back of step s, or from step -1 the
    # start of the cycle
    def scanned(cluster, s):
        restart, passed = (s + 6, s + 1) if s >= 0 else (1, -1)
        remaining = [(first, last) for first, last in prog.level_spans(cluster) if first > passed]
        if any(first == last for first, last in remaining):
            return None
        return restart + 2 * len(remaining) + 1

    # A scan that meets a set bit holds its level as a hit until the level reaches EV or the
    # scan restarts, so the cluster may have work until a write-back clears a bit that a later
    # level reads, however late that comes.
    def clears_hit(cluster, s):
        half = prog.dst[cluster][s]
        return any(half in mask_halves(prog, cluster, first, last)
                   for first, last in prog.level_spans(cluster) if first > s)

    ready = [4]
    for s, opened in enumerate(result.open):
        if any(opened):
            ready += [s + 6 + prog.holdoff, s + 10]

    # A restart replaces the scan before it, and once the work is over it no longer holds
    # cyc_idle low.
    through = [scanned(c, -1) for c in range(m.CLUSTERS)]
    restarts = sorted((s, c, clears) for c in range(m.CLUSTERS)
                      for s, clears in scan_restarts(prog, result, c, held[c]))
    for s, c, clears in restarts:
        over = None if None in through else max(ready + through)
        if over is not None and s + 6 > over and not (clears and clears_hit(c, s)):
            continue
        through[c] = scanned(c, s)
    if None in through:
        return None
    last = max(ready + through) + END_LATENCY
    return last if last < prog.steps else None


def check_idle_end(load, prog, reference_tile, reference):
    """Ending any cycle early after its last ungated step must change no result."""
    steps = prog.steps
    expected = snapshot(reference_tile)

    # A received half that changes in a gated step must still be written, so the end waits
    # for it as for an ungated step.
    def earliest(result):
        last = max(result.last_open, result.last_change)
        if last < 0:
            return 1
        return last + 4

    def compare(ends, label):
        tile, results = run(load, prog, ends)
        if snapshot(tile) != expected or tile.evals != reference_tile.evals:
            raise ValueError("%s: early end at %s changes the results" % (prog.name, label))
        for c, result in enumerate(results):
            if result.xout[:result.last_step + 1] != reference[c].xout[:result.last_step + 1]:
                raise ValueError("%s: early end at %s changes xout" % (prog.name, label))

    for c in range(1, prog.cycles):
        for last in range(earliest(reference[c]), steps):
            ends = [None] * prog.cycles
            ends[c] = last - 1
            compare(ends, "cycle %d step %d" % (c, last))
    ends = [None] + [earliest(r) - 1 if earliest(r) < steps else None for r in reference[1:]]
    compare(ends, "every cycle")


def ran(results, cycle, cluster):
    return [s for s, opened in enumerate(results[cycle].open) if opened[cluster]]


def span_steps(prog, cluster, first):
    """Steps of the level of cluster that starts at step first."""
    spans = dict(prog.level_spans(cluster))
    return list(range(first, spans[first] + 1))


def check_intent(prog, load, tile, results):
    """Checks that each program exercises what its comment says."""
    later = range(1, prog.cycles)
    name = prog.name
    if name == "workload":
        ok = tile.evals == 64 * tile.clocks
    elif name == "gating":
        ok = (all(ran(results, c, 0) == [0, 1, 2, 3, 4] for c in later)
              and [7 in ran(results, c, 1) for c in later] == [True, False, True]
              and all(not ran(results, c, 2) for c in later)
              and all(ran(results, c, 3) == [3, 4] for c in later))
    elif name == "first_cycle":
        start = load_tile(load)
        kept = all(start.net[c][prog.dst[c][s]] >> 16 == tile.net[c][prog.dst[c][s]] >> 16
                   for c in range(m.CLUSTERS) for s in range(7))
        inverted = all(tile.net[c][prog.dst[c][5]] == 0xFFFF for c in range(m.CLUSTERS))
        ok = kept and inverted and all(5 not in ran(results, c, x) for c in later
                                       for x in range(m.CLUSTERS))
    elif name == "endreq":
        full, _ = run(load, prog, [None] * prog.cycles)
        ok = (snapshot(full) != snapshot(tile)
              and [r.last_step for r in results] == [23, 17, 23, 3, 20])
    elif name == "quiet_1":
        ok = (all(ordered(prog, c) for c in range(m.CLUSTERS))
              and all(ran(results, 2, x) == ([24, 25, 26, 27] if x == 0 else [])
                  for x in range(m.CLUSTERS))
              and all(results[c].last_open < 0 and results[c].last_change < 0 for c in (3, 7))
              and all(ran(results, 5, x) == [28, 29, 30, 31] for x in range(m.CLUSTERS)))
    elif name in ("quiet", "quiet_moved"):
        ok = (all(ordered(prog, c) for c in range(m.CLUSTERS))
              and all(1 in ran(results, 1, c) for c in range(m.CLUSTERS))
              and all(results[c].last_open < 0 and results[c].last_change < 0 for c in (3, 7))
              and all(ran(results, 2, x) == [24, 25, 26, 27] for x in range(m.CLUSTERS))
              and all(ran(results, 5, x) == [28, 29, 30, 31] for x in range(m.CLUSTERS)))
    elif name == "holdoff":
        ok = ([ran(results, 1, c) for c in range(m.CLUSTERS)]
              == [span_steps(prog, 0, 0), span_steps(prog, 1, HOLDOFF_READER), [], []]
              and prog.level_spans(0)[0][1] == HOLDOFF_STEP
              and all(r.last_open < 0 for r in results[2:]))
    elif name == "always":
        level = span_steps(prog, 2, ALWAYS_STEP)
        ok = all([ran(results, c, x) for x in range(m.CLUSTERS)] == [[], [], level, []]
                 for c in later)
    elif name == "exchange":
        ok = all(10 in ran(results, c, 1) and 15 in ran(results, c, 2) for c in later)
    elif name == "exchange_%d" % (CROSSBAR_VARIANTS + 1):
        every = [s for s in range(prog.steps + 1) if s != TARGET_GATED_STEP]
        ok = (all(ran(results, c, 0) == every for c in later)
              and all(ran(results, c, x) == list(range(prog.steps + 1))
                      for c in later for x in range(1, m.CLUSTERS)))
    elif name.startswith("exchange_"):
        ok = tile.evals == 64 * tile.clocks
    elif name == "tracker_%d" % (TRACKER_VARIANTS + 1):
        chain = list(range(5, prog.steps + 1))
        ok = all(ran(results, c, x) == (chain if c == 2 else [])
                 for c in later for x in range(m.CLUSTERS))
    elif name == "tracker_%d" % (TRACKER_VARIANTS + 2):
        spans = dict(zip(SCAN_LEVELS, SCAN_LEVELS[1:]))
        found = list(range(SCAN_CHANGE + 3, spans[SCAN_CHANGE + 3]))
        after = list(range(SCAN_CHANGE, spans[SCAN_CHANGE]))
        first = list(range(SCAN_CHANGE))
        own = [found, after]
        ok = (all(ran(results, 2, x) == first for x in range(m.CLUSTERS))
              and all(ran(results, 3 + 2 * c + k, x) == first + (own[k] if x == c else [])
                      for c in range(m.CLUSTERS) for k in range(2) for x in range(m.CLUSTERS)))
    elif name == "tracker_%d" % (TRACKER_VARIANTS + 3):
        ok = order_intent(prog, results)
    elif name == "tracker_%d" % (TRACKER_VARIANTS + 4):
        ok = edge_intent(prog, results)
    elif name == "tracker_%d" % (TRACKER_VARIANTS + 5):
        ok = digit_intent(prog, results)
    elif name == "tracker_%d" % TRACKER_VARIANTS:
        ok = all(ran(results, 3 + 2 * i, x) == ([0, 1, 2, 3, 28, 29, 30, 31] if x == c else [])
                 for i, (c, _) in enumerate(prog.scan_events) for x in range(m.CLUSTERS))
    elif name.startswith("tracker"):
        ok = tracker_intent(prog, results)
    else:
        ok = True
    if not ok:
        raise ValueError("%s does not do what it should" % name)


def order_intent(prog, results):
    """Half-word 200 of cluster c changes in cycle 3 + 2c alone after the full cycle, and
    level 16 of cluster c runs then and in no other cycle, while the other clusters run only
    their first two levels. Steps 4 to 47 write below 200 and step 49 below step 48, so no
    cluster's destinations increase and every scan counts every set bit. The cycles in which a
    half-word 200 changes have no deadline, as the hold-off of level 16 runs past step 63, and
    every other cycle from 2 on has one."""
    later = range(1, prog.cycles)
    start = span_steps(prog, 0, 0) + span_steps(prog, 0, 3)
    reader = span_steps(prog, 0, ORDER_READER)
    late = end_deadlines(prog, results)
    changes = [order_change(c) for c in range(m.CLUSTERS)]
    for c in range(m.CLUSTERS):
        dst = prog.dst[c]
        copied = [n for n in later if results[n].changed[3] >> c & 1]
        if (ordered(prog, c) or dst[3] != ORDER_COPY or dst[ORDER_READER] != ORDER_READER_DST
                or any(h >= ORDER_COPY for h in dst[4:ORDER_READER])
                or max(s for s in range(1, len(dst)) if dst[s] <= dst[s - 1]) != ORDER_READER + 1
                or copied != [order_change(c)]
                or any(ran(results, n, c) != start + (reader if n == order_change(c) else [])
                       for n in later)):
            return False
    return all((late[n] is None) == (n in changes) for n in range(2, prog.cycles))


def edge_intent(prog, results):
    """Every cluster's destinations are the same and increase. Steps 5 to 12 write 56 to 63, all
    with bit 4 set; the restart step is followed by 56 (low digit 8) and 57, both with bit 1
    clear, and then by 58; 133 is a feedback input of the final level. Every cluster runs its final level in cycle
    1, on the bits of the full cycle, and cluster c in cycles 2 + 2c and 3 + 2c, after changing
    steps 5 and 31 in the first of them. Cycle 10 changes step 7 and runs level 2 in every
    cluster, and cycle 11 changes step 4 and runs level 0 alone, with a deadline before level
    2's first step enters EV. Every other cycle from 2 on runs to the end of a hold-off and has
    no deadline."""
    later = range(1, prog.cycles)
    start = span_steps(prog, 0, EDGE_LEVELS[0])
    middle = span_steps(prog, 0, EDGE_LEVELS[2])
    final = span_steps(prog, 0, EDGE_LEVELS[3])
    stale = edge_cycle(m.CLUSTERS)
    restart = stale + 1
    late = end_deadlines(prog, results)
    dst = EDGE_DESTINATIONS
    low = dst[EDGE_LOW]
    if (low & 16 == 0 or any((h ^ low) >> 4 for h in dst[EDGE_LOW:EDGE_LOW + EDGE_HIGH_RUN])
            or dst[EDGE_RESTART + 1] & 15 != 8 or dst[EDGE_RESTART + 2] & 2
            or EDGE_STALE != EDGE_RESTART + 3 or dst[EDGE_STALE] != dst[EDGE_RESTART + 1] + 2
            or dst[EDGE_FEEDBACK] != EDGE_FEEDBACK_HALF
            or dst[EDGE_LEVELS[3]] > EDGE_FEEDBACK_HALF
            or EDGE_FEEDBACK < EDGE_LEVELS[3]):
        return False
    for c in range(m.CLUSTERS):
        if prog.dst[c] != dst or not ordered(prog, c):
            return False
        for n in later:
            own = n in (1, edge_cycle(c), edge_cycle(c) + 1)
            expected = start + (final if own else middle if n == stale else [])
            if ran(results, n, c) != expected:
                return False
        changed = {s for s in range(prog.steps + 1)
                   if results[edge_cycle(c)].changed[s] >> c & 1}
        if not {EDGE_LOW, EDGE_FEEDBACK} <= changed:
            return False
    if (results[stale].changed[EDGE_STALE] != 0xF or results[restart].changed[EDGE_RESTART] != 0xF
            or late[restart] is None or late[restart] >= EDGE_LEVELS[2] + 3):
        return False
    return all((late[n] is None) == (n != restart) for n in range(2, prog.cycles))


def digit_intent(prog, results):
    """Every cluster's destinations are the same and increase, none has the high digit 3, and
    steps 8 to 23 write one half-word of each low digit, the last of them two steps before level
    3. The full cycle changes the destination of step 28, which the final level reads. Cycle 1
    runs level 0 alone and has a deadline before the final level. Cycle 2 runs levels 0 and 2,
    and each of steps 8 to 23 changes its half-word."""
    dst = DIGIT_DESTINATIONS
    digits = range(DIGIT_LEVELS[2], DIGIT_LEVELS[2] + 16)
    level = span_steps(prog, 0, DIGIT_LEVELS[2])
    final = DIGIT_LEVELS[4]
    late = end_deadlines(prog, results)
    if (any(h >> 4 == DIGIT_HIGH for h in dst) or {dst[s] & 15 for s in digits} != set(range(16))
            or digits[-1] > DIGIT_LEVELS[3] - 2 or digits[-1] > level[-1]):
        return False
    for c in range(m.CLUSTERS):
        if prog.dst[c] != dst or not ordered(prog, c):
            return False
        if not results[0].changed[final - 1] >> c & 1:
            return False
        if ran(results, 1, c) != span_steps(prog, c, 0):
            return False
        if ran(results, 2, c) != span_steps(prog, c, 0) + level:
            return False
        if not all(results[2].changed[s] >> c & 1 for s in digits):
            return False
    return late[1] is not None and late[1] < final


def tracker_intent(prog, results):
    """In the cycle that changes the steps 8j + p, a level runs exactly when one of the eight
    steps before it is one of them, and in the cycle after it exactly when a step it reads
    from the last cycle is one of them or a step in front of it copied step 24 + p."""
    steps = prog.steps + 1
    for c in range(m.CLUSTERS):
        for first, _ in prog.level_spans(c):
            window = [(first - 8 + i) % steps for i in range(8)]
            earlier = [w for w in window if w < first]
            feedback = [w for w in window if w >= first]
            for phase in range(8):
                changed = [w for w in range(4, steps) if w % 8 == phase]
                hits = [w for w in earlier if w in changed]
                if len(hits) > 1:
                    return False
                if (first in ran(results, 2 + 2 * phase, c)) != bool(hits):
                    return False
                after = bool(set(feedback) & set(changed)) or (phase < 4 and phase in earlier)
                if (first in ran(results, 3 + 2 * phase, c)) != after:
                    return False
    return True


# Output

def write_hex(path, header, words):
    with open(path, "w") as f:
        f.write(header + "\n")
        for word in words:
            f.write("%08x\n" % (word & m.MASK32))


def pairs(items):
    words = []
    for address, data in items:
        words += [address, data]
    return words


def emit(prog, load, expect, results, evals, clocks):
    folder = os.path.join(CASES, prog.name)
    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/gen_cases.py, program %s, seed %d" % (prog.name, prog.seed)
    flags = prog.flags
    meta = [prog.steps, prog.holdoff, prog.cycles, len(load), len(expect), evals, clocks, flags,
            prog.cycles]
    write_hex(os.path.join(folder, "meta.hex"), header, meta)
    write_hex(os.path.join(folder, "load.hex"), header, pairs(load))
    write_hex(os.path.join(folder, "expect.hex"), header, pairs(expect))
    xin, xout, end, active, opened = [], [], [], [], []
    for c, result in enumerate(results):
        for s in range(prog.steps + 1):
            xin += [prog.xin[c][s], prog.xin[c][s] >> 32]
            xout += [result.xout[s], result.xout[s] >> 32]
        end.append(m.MASK32 if prog.end[c] is None else prog.end[c])
        last = max(result.last_open, result.last_change)
        active.append(m.MASK32 if last < 0 else last)
        for s in range(prog.steps + 1):
            clusters = sum(1 << x for x in range(m.CLUSTERS)
                           if s < len(result.open) and result.open[s][x])
            known = result.known[s] if clusters else None
            opened.append(clusters | (0xFF if known is None else known) << 8 if clusters else 0)
    write_hex(os.path.join(folder, "xin.hex"), header, xin)
    write_hex(os.path.join(folder, "xout.hex"), header, xout)
    write_hex(os.path.join(folder, "end.hex"), header, end)
    write_hex(os.path.join(folder, "active.hex"),
              header + "\n// per cycle: last step that ran or changed a half-word", active)
    if flags & FLAG_END_BY:
        late = end_deadlines(prog, results)
        write_hex(os.path.join(folder, "late.hex"),
                  header + "\n// per cycle: latest last step when the cycle is ended on cyc_idle",
                  [m.MASK32 if step is None else step for step in late])
    write_hex(os.path.join(folder, "open.hex"),
              header + "\n// per cycle and step: clusters that did not gate the step in bits 3:0,"
              "\n// and in bits 15:8 the step whose change opened its level (FF: known at"
              " the start of the cycle)", opened)


def net_expect(tile, prog):
    """Every net-store half-word that the program loads, or only those its steps write."""
    return [(m.net_address(c, h >> 1, h & 1), tile.read(m.net_address(c, h >> 1, h & 1)))
            for c in range(m.CLUSTERS) for h in prog.used_halves[c]
            if prog.read_back_all or h in prog.dst[c]]


def changed_units(load, before):
    """The writes of load that change a memory word loaded by before, whole words only."""
    old = dict(before)
    units = {}
    for address, data in load:
        region, offset = address >> 16, address & 0xFFFF
        if region == 0 or (m.NET_BASE <= offset < m.MASK_BASE and region <= 4):
            key = address
        elif m.MASK_BASE <= offset < m.LEVEL_BASE and region <= 4:
            key = address & ~0x1F
        elif m.LEVEL_BASE <= offset and region <= 4:
            key = address
        else:
            key = address & ~0xF
        units.setdefault(key, []).append((address, data))
    kept = []
    for key, writes in units.items():
        net = 1 <= (key >> 16) <= 4 and m.NET_BASE <= (key & 0xFFFF) < m.MASK_BASE
        if net or (key >> 16) == 0 or any(old.get(a) != d for a, d in writes):
            kept += writes
    return kept


def renamed(prog, name, seed, pinned=None):
    """prog with the net-store words of each cluster moved by an increasing map, into the upper
    three quarters of the net store, where the other programs write little.

    Gating, results and the order of destinations stay as they are, so only the half-words
    change. The schedule differs in macro 0 alone (operands and destination), so the load
    after prog is short. pinned maps a cluster to (half-word, new half-word): that word goes
    where the new half-word lies, with its halves swapped if they differ in parity, which
    needs the other half to be no destination.
    """
    copy = Program(name, seed, prog.steps, prog.cycles, prog.flags)
    rng = copy.rng
    pinned = pinned or {}
    for c in range(m.CLUSTERS):
        used = sorted({h >> 1 for s in prog.lanes[c] for _, refs in prog.lanes[c][s]
                       for h in [r[0] for r in refs if r is not None]}
                      | {h >> 1 for h in prog.dst[c]})
        swap = None
        if c in pinned:
            old, new = pinned[c]
            index = used.index(old >> 1)
            lower = rng.sample(range(m.NET_WORDS // 4, new >> 1), index)
            upper = rng.sample(range((new >> 1) + 1, m.NET_WORDS), len(used) - index - 1)
            target = sorted(lower) + [new >> 1] + sorted(upper)
            if (old ^ new) & 1:
                swap = old >> 1
                if old ^ 1 in prog.dst[c]:
                    raise ValueError("%s: both halves of word %d are destinations" % (name, swap))
        else:
            target = sorted(rng.sample(range(m.NET_WORDS // 4, m.NET_WORDS), len(used)))
        word = dict(zip(used, target))

        def move(h):
            return 2 * word[h >> 1] + ((h ^ int(h >> 1 == swap)) & 1)

        copy.dst[c] = [move(h) for h in prog.dst[c]]
        copy.lanes[c] = {s: [(table, [None if r is None else (move(r[0]), r[1]) for r in refs])
                             for table, refs in lanes] for s, lanes in prog.lanes[c].items()}
        copy.rcv[c] = set(prog.rcv[c])
        copy.starts[c] = list(prog.starts[c])
        copy.always[c] = set(prog.always[c])
        copy.empty_mask[c] = set(prog.empty_mask[c])
        for h in range(m.HALVES):
            if h >> 1 in word:
                copy.net[c][move(h)] = prog.net[c][h]
    copy.fields = [list(f) for f in prog.fields]
    copy.routed = set(prog.routed)
    copy.xin = [list(x) for x in prog.xin]
    copy.end = list(prog.end)
    copy.base = prog
    return copy


def generate(prog):
    load = prog.build()
    tile = load_tile(load)
    check_rules(tile, prog)
    emitted = load
    base = getattr(prog, "base", None)
    if base is not None:
        before = base.build()
        emitted = changed_units(load, before)
        load = before + emitted
        shortcut = load_tile(load)
        for c in range(m.CLUSTERS):
            for s in range(prog.steps + 1):
                if shortcut.schedule_word(c, s) != tile.schedule_word(c, s):
                    raise ValueError("%s: short load differs" % prog.name)
    tile, results = run(load, prog, prog.end)
    if prog.flags & FLAG_IDLE_END:
        check_idle_end(load, prog, tile, results)
    check_intent(prog, load, tile, results)
    emit(prog, emitted, net_expect(tile, prog), results, tile.evals, tile.clocks)
    return tile, results, emitted


def loadback():
    # Random words in every memory of every partition, chunks written in shuffled order with
    # the last chunk last, one word written twice. Read back: the whole net store of cluster 2,
    # every other net-store chunk written, and two whole words of every schedule macro, mask
    # memory, level-word memory and exchange macro.
    prog = Program("loadback", 1002, steps=42, cycles=0)
    rng = prog.rng
    load = [(m.REG_STEPS, 42), (m.REG_HOLDOFF, 19)]
    expect = [(m.REG_STEPS, 42), (m.REG_HOLDOFF, 19), (m.REG_STATUS, 5)]

    def shuffled(count):
        order = list(range(count - 1))
        rng.shuffle(order)
        return order + [count - 1]

    def put_word(address_of, parts, count, width):
        for macro, part in enumerate(split(parts, len(address_of), width)):
            data = chunks(part, count)
            for q in shuffled(count):
                load.append((address_of[macro](q), data[q]))

    written = {}
    for c in range(m.CLUSTERS):
        steps = [0, 255, rng.randrange(1, 255)]
        for n, a in enumerate(steps):
            if n == 2:
                put_word([lambda q, mc=mc, a=a, c=c: m.schedule_address(c, mc, a, q)
                          for mc in range(6)], rng.getrandbits(m.SCHEDULE_USED_BITS), 4, 128)
            put_word([lambda q, mc=mc, a=a, c=c: m.schedule_address(c, mc, a, q)
                      for mc in range(6)], rng.getrandbits(m.SCHEDULE_USED_BITS), 4, 128)
        levels = [0, 63, rng.randrange(1, 63)]
        for level in levels:
            put_word([lambda q, level=level, c=c: m.mask_address(c, level, q)],
                     rng.getrandbits(256), 8, 256)
            load.append((m.level_address(c, level), rng.getrandbits(26)))
        words = range(m.NET_WORDS) if c == 2 else [0, 127, rng.randrange(1, 127)]
        for w in words:
            for q in (1, 0):
                load.append((m.net_address(c, w, q), rng.getrandbits(32)))
        written[c] = (steps, levels, words)
    exchange = [0, 255, rng.randrange(1, 128), rng.randrange(128, 255)]
    for k in exchange:
        put_word([lambda q, mc=mc, k=k: m.exchange_address(mc, k, q) for mc in range(7)],
                 rng.getrandbits(896), 4, 128)

    tile = load_tile(load)
    for c in range(m.CLUSTERS):
        steps, levels, words = written[c]
        for macro in range(m.SCHEDULE_MACROS):
            for a in (steps[macro % 3], steps[(macro + 1) % 3]):
                expect += [(m.schedule_address(c, macro, a, q), None) for q in range(4)]
        for level in levels[:2] if c % 2 else levels[1:]:
            expect += [(m.mask_address(c, level, q), None) for q in range(8)]
            expect.append((m.level_address(c, level), None))
        expect += [(m.net_address(c, w, q), None) for w in words for q in range(2)]
    for macro in range(m.EXCHANGE_MACROS):
        for k in (exchange[macro % 4], exchange[(macro + 2) % 4]):
            expect += [(m.exchange_address(macro, k, q), None) for q in range(4)]
    expect = [(address, tile.read(address)) for address, _ in expect]
    if any(data is None for _, data in expect):
        raise ValueError("loadback reads an unmapped address")
    emit(prog, load, expect, [], 0, 0)
    return tile, load, expect


def quiet_moved():
    # The quiet program again, loaded after it, with every net-store word moved, so that its
    # change bits fall on other half-words.
    prog = renamed(quiet(), "quiet_moved", 1012)
    prog.flags |= FLAG_NEXT_PROGRAM
    return prog


QUIET_PINNED_HALF = 130


def quiet_pinned():
    # The quiet program once more, loaded after the moved one, with the half-word that step 4
    # of cluster 0 writes moved to 130. From cycle 2 to 7 inbound word 0 changes only in bits
    # that cluster 0 alone receives, so in cycle 2 its level at steps 24 to 27 is the only work
    # of the tile, and its change is counted only because 130 is at or below the latest
    # write-back.
    quiet_program = quiet()
    prog = renamed(quiet_program, "quiet_1", 1013,
                   pinned={0: (quiet_program.dst[0][4], QUIET_PINNED_HALF)})
    prog.base = quiet_moved()
    word = prog.fields[0]
    inbound = [[word[16 * c + bit] - 64 for bit in range(16) if word[16 * c + bit] >= 64]
               for c in range(m.CLUSTERS)]
    alone = set(inbound[0]) - set(sum(inbound[1:], []))
    if not alone:
        raise ValueError("quiet_1: cluster 0 receives no inbound bit of its own")
    flip = sum(1 << b for b in alone)
    for c in range(2, 8):
        prog.xin[c][0] = prog.xin[1][0] ^ flip
    return prog


PROGRAMS = [workload, gating, first_cycle, endreq, quiet, quiet_moved, quiet_pinned, holdoff,
            always, exchange, crossbar, reset, tracker]


def main():
    tile, load, expect = loadback()
    print("%-12s load %5d  expect %4d  cycles 0" % ("loadback", len(load), len(expect)))
    for make in PROGRAMS:
        made = make()
        for prog in made if isinstance(made, list) else [made]:
            tile, results, load = generate(prog)
            expected = len(net_expect(tile, prog))
            active = " ".join("%d" % r.last_open for r in results)
            print("%-12s load %5d  expect %4d  cycles %2d  EVALS %6d  CLOCKS %4d  last run %s"
                  % (prog.name, len(load), expected, prog.cycles, tile.evals, tile.clocks,
                     active))


if __name__ == "__main__":
    main()
