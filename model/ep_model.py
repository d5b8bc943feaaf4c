"""Step-accurate reference model of the altamura-ep tile at its ports and registers.

The model keeps the memories as the host loads them over AHB and runs emulated cycles one step
at a time. Every step sees the net store as if all earlier steps had completed, which is what
the forwarding paths of the cluster pipeline provide, so no pipeline timing is modelled.
"""

CLUSTERS = 4
LANES = 16
SCHEDULE_WORDS = 256
NET_WORDS = 128
HALVES = 256
LEVELS = 64

SCHEDULE_MACROS = 6
EXCHANGE_MACROS = 7
SCHEDULE_USED_BITS = 741

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

REG_CTRL = 0x00
REG_STATUS = 0x04
REG_STEPS = 0x08
REG_HOLDOFF = 0x0C
REG_CYCLES = 0x10
REG_EVALS = 0x14
REG_CLOCKS = 0x18

NET_BASE = 0x6000
MASK_BASE = 0x7000
LEVEL_BASE = 0x7800


class ModelError(Exception):
    pass


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


# AHB byte addresses

def cluster_region(cluster):
    return (1 + cluster) << 16


EXCHANGE_REGION = 5 << 16


def schedule_address(cluster, macro, step, chunk):
    return cluster_region(cluster) | (0x1000 * macro + 16 * step + 4 * chunk)


def net_address(cluster, word, chunk):
    return cluster_region(cluster) | (NET_BASE + 8 * word + 4 * chunk)


def mask_address(cluster, level, chunk):
    return cluster_region(cluster) | (MASK_BASE + 32 * level + 4 * chunk)


def level_address(cluster, level):
    return cluster_region(cluster) | (LEVEL_BASE + 4 * level)


def exchange_address(macro, word, chunk):
    return EXCHANGE_REGION | (0x1000 * macro + 16 * word + 4 * chunk)


# Decoded memory words

class Step:
    __slots__ = ("ops", "dst", "sel", "tt", "rcv_en", "halves_read")

    def __init__(self, word):
        self.ops = [bits(word, 7 * j, 7) for j in range(4)]
        self.dst = bits(word, 28, 8)
        self.sel = [bits(word, 36 + 7 * f, 7) for f in range(4 * LANES)]
        self.tt = [bits(word, 484 + 16 * i, 16) for i in range(LANES)]
        self.rcv_en = bits(word, 740, 1)
        halves = set()
        for f, value in enumerate(self.sel):
            j = f % 4
            base = 0 if j < 2 else 2
            op = self.ops[base + (value >> 6)]
            halves.add(2 * op + ((value & 63) >> 5))
        self.halves_read = halves


class Level:
    __slots__ = ("first", "last", "first_dst", "final", "always", "reserved")

    def __init__(self, word):
        self.first = bits(word, 0, 8)
        self.last = bits(word, 8, 8)
        self.first_dst = bits(word, 16, 8)
        self.final = bits(word, 24, 1)
        self.always = bits(word, 25, 1)
        self.reserved = bits(word, 26, 2)


class CycleResult:
    def __init__(self, steps):
        self.last_step = steps
        self.last_open = -1
        self.last_change = -1
        self.xout = [0] * (steps + 1)
        self.open = []
        self.known = []
        self.changed = []
        self.was_set = []
        self.full = False
        self.evals = 0


class Tile:
    def __init__(self):
        self.schedule = [[[None] * SCHEDULE_WORDS for _ in range(SCHEDULE_MACROS)]
                         for _ in range(CLUSTERS)]
        self.net = [[None] * (2 * NET_WORDS) for _ in range(CLUSTERS)]
        self.mask = [[None] * LEVELS for _ in range(CLUSTERS)]
        self.level = [[None] * LEVELS for _ in range(CLUSTERS)]
        self.exchange = [[None] * SCHEDULE_WORDS for _ in range(EXCHANGE_MACROS)]
        self.steps = 0
        self.holdoff = 0
        self.enable = 0
        self.reset()

    def reset(self):
        """Eval reset: memories are kept."""
        self.enable = 0
        self.cycles = 0
        self.evals = 0
        self.clocks = 0
        self.tracker = [0] * CLUSTERS
        self.full = True
        self.staging = {}
        self._decoded = None

    # AHB access, as seen by a host while the tile is halted

    def write(self, address, data):
        """Returns False when the tile answers ERROR."""
        data &= MASK32
        if address & 3 or address >> 20:
            return False
        region = address >> 16
        offset = address & 0xFFFF
        if region == 0:
            return self._write_register(offset, data)
        if 1 <= region <= 4:
            ok = self._write_cluster(region - 1, offset, data)
        elif region == 5:
            ok = self._write_exchange(offset, data)
        else:
            ok = False
        if ok:
            self.full = True
            self._decoded = None
        return ok

    def read(self, address):
        """Returns the read data, or None for ERROR."""
        if address & 3 or address >> 20:
            return None
        region = address >> 16
        offset = address & 0xFFFF
        if region == 0:
            return self._read_register(offset)
        if 1 <= region <= 4:
            return self._read_cluster(region - 1, offset)
        if region == 5:
            return self._read_exchange(offset)
        return None

    def _write_register(self, offset, data):
        if offset == REG_CTRL:
            self.enable = data & 1
            if data & 2:
                self.cycles = 0
                self.evals = 0
                self.clocks = 0
            return True
        if offset == REG_STEPS:
            self.steps = data & 0xFF
            return True
        if offset == REG_HOLDOFF:
            self.holdoff = data & 0xFF
            return True
        return False

    def _read_register(self, offset):
        if offset == REG_CTRL:
            return self.enable
        if offset == REG_STATUS:
            # Between runs the model is always halted and never idle
            return 1 | (4 if self.full else 0)
        if offset == REG_STEPS:
            return self.steps
        if offset == REG_HOLDOFF:
            return self.holdoff
        if offset == REG_CYCLES:
            return self.cycles & MASK32
        if offset == REG_EVALS:
            return self.evals & MASK32
        if offset == REG_CLOCKS:
            return self.clocks & MASK32
        return None

    def _stage(self, key, chunk, data, chunks):
        staged = self.staging.setdefault(key, [0] * chunks)
        staged[chunk] = data
        word = 0
        for q in range(chunks):
            word |= staged[q] << (32 * q)
        return word

    def _write_cluster(self, cluster, offset, data):
        if offset < NET_BASE:
            macro, step, chunk = offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3
            if macro >= SCHEDULE_MACROS:
                return False
            word = self._stage((cluster, "schedule", macro), chunk, data, 4)
            if chunk == 3:
                self.schedule[cluster][macro][step] = word
            return True
        if NET_BASE <= offset < NET_BASE + 0x400:
            half = (offset - NET_BASE) >> 2
            self.net[cluster][half] = data
            return True
        if MASK_BASE <= offset < MASK_BASE + 0x800:
            level, chunk = (offset - MASK_BASE) >> 5, (offset >> 2) & 7
            word = self._stage((cluster, "mask"), chunk, data, 8)
            if chunk == 7:
                self.mask[cluster][level] = word
            return True
        if LEVEL_BASE <= offset < LEVEL_BASE + 0x100:
            self.level[cluster][(offset - LEVEL_BASE) >> 2] = data & 0x0FFFFFFF
            return True
        return False

    def _read_cluster(self, cluster, offset):
        if offset < NET_BASE:
            macro, step, chunk = offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3
            if macro >= SCHEDULE_MACROS:
                return None
            return self._chunk(self.schedule[cluster][macro][step], chunk)
        if NET_BASE <= offset < NET_BASE + 0x400:
            return self._chunk(self.net[cluster][(offset - NET_BASE) >> 2], 0)
        if MASK_BASE <= offset < MASK_BASE + 0x800:
            level, chunk = (offset - MASK_BASE) >> 5, (offset >> 2) & 7
            return self._chunk(self.mask[cluster][level], chunk)
        if LEVEL_BASE <= offset < LEVEL_BASE + 0x100:
            return self._chunk(self.level[cluster][(offset - LEVEL_BASE) >> 2], 0)
        return None

    def _write_exchange(self, offset, data):
        macro, word_index, chunk = offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3
        if macro >= EXCHANGE_MACROS:
            return False
        word = self._stage(("exchange", macro), chunk, data, 4)
        if chunk == 3:
            self.exchange[macro][word_index] = word
        return True

    def _read_exchange(self, offset):
        macro, word_index, chunk = offset >> 12, (offset >> 4) & 0xFF, (offset >> 2) & 3
        if macro >= EXCHANGE_MACROS:
            return None
        return self._chunk(self.exchange[macro][word_index], chunk)

    @staticmethod
    def _chunk(word, chunk):
        if word is None:
            raise ModelError("read of a memory word that was never written")
        return (word >> (32 * chunk)) & MASK32

    # Whole words, for checks and decoding

    def schedule_word(self, cluster, step):
        word = 0
        for macro in range(SCHEDULE_MACROS):
            part = self.schedule[cluster][macro][step]
            if part is None:
                raise ModelError("cluster %d step %d: schedule word not loaded" % (cluster, step))
            word |= part << (128 * macro)
        return word

    def exchange_word(self, index):
        word = 0
        for macro in range(EXCHANGE_MACROS):
            part = self.exchange[macro][index]
            if part is None:
                raise ModelError("exchange word %d not loaded" % index)
            word |= part << (128 * macro)
        return word

    def level_word(self, cluster, level):
        word = self.level[cluster][level]
        if word is None:
            raise ModelError("cluster %d level %d: level word not loaded" % (cluster, level))
        return Level(word)

    def mask_word(self, cluster, level):
        word = self.mask[cluster][level]
        if word is None:
            raise ModelError("cluster %d level %d: mask not loaded" % (cluster, level))
        return word

    def _decode(self):
        if self._decoded is None:
            steps = self.steps
            schedule = [[Step(self.schedule_word(c, s)) for s in range(steps + 1)]
                        for c in range(CLUSTERS)]
            exchange = []
            for k in range(steps + 1):
                word = self.exchange_word(k)
                exchange.append([bits(word, 7 * d, 7) for d in range(128)])
            self._decoded = (steps, schedule, exchange)
        return self._decoded

    def half(self, cluster, index):
        value = self.net[cluster][index]
        if value is None:
            raise ModelError("cluster %d: half-word %d read before it was loaded"
                             % (cluster, index))
        return value

    # Emulated cycle

    def run_cycle(self, xin, end_step=None):
        """Run one emulated cycle.

        xin[s] is the 64-bit inbound port value that exchange word s routes. end_step is the
        step k at which an end request is sampled (the cycle then ends at k + 1), or None.
        """
        steps, schedule, exchange = self._decode()
        result = CycleResult(steps)
        full = self.full
        result.full = full
        self.full = False
        if full:
            self.tracker = [0] * CLUSTERS

        last = steps
        if end_step is not None and not full and 0 <= end_step and end_step + 1 <= steps:
            last = end_step + 1
        result.last_step = last

        level_index = [0] * CLUSTERS
        level_now = [None] * CLUSTERS
        gate_open = [False] * CLUSTERS
        # step of this cycle whose write-back set a change bit, or None when it dates from
        # the cycle before; and for an open level, the step that made its work known
        set_by = [dict() for _ in range(CLUSTERS)]
        level_known = [None] * CLUSTERS
        received = {}

        for s in range(last + 1):
            results = [0] * CLUSTERS
            opened = [False] * CLUSTERS
            changed = 0
            was_set = 0
            known = []
            for c in range(CLUSTERS):
                step = schedule[c][s]

                # level bookkeeping and gate
                entering = False
                if s == 0:
                    level_index[c] = 0
                    level_now[c] = self.level_word(c, 0)
                    entering = True
                elif s > level_now[c].last and not level_now[c].final:
                    level_index[c] += 1
                    if level_index[c] >= LEVELS:
                        raise ModelError("cluster %d: more than 64 levels" % c)
                    level_now[c] = self.level_word(c, level_index[c])
                    entering = True
                level = level_now[c]
                if entering:
                    if level.first != s or level.last < s:
                        raise ModelError("cluster %d: level %d does not start at step %d"
                                         % (c, level_index[c], s))
                    mask = self.mask_word(c, level_index[c])
                    hits = mask & self.tracker[c]
                    gate_open[c] = bool(full or level.always or hits)
                    setters = [set_by[c].get(h) for h in range(HALVES) if hits >> h & 1]
                    if full or level.always or None in setters or not setters:
                        level_known[c] = None
                    else:
                        level_known[c] = min(setters)
                elif s > level.last:
                    gate_open[c] = False
                opened[c] = gate_open[c]
                if gate_open[c]:
                    known.append(level_known[c])

                old = self.half(c, step.dst)
                if gate_open[c]:
                    pair_a = (self.half(c, 2 * step.ops[1] + 1) << 96
                              | self.half(c, 2 * step.ops[1]) << 64
                              | self.half(c, 2 * step.ops[0] + 1) << 32
                              | self.half(c, 2 * step.ops[0]))
                    pair_b = (self.half(c, 2 * step.ops[3] + 1) << 96
                              | self.half(c, 2 * step.ops[3]) << 64
                              | self.half(c, 2 * step.ops[2] + 1) << 32
                              | self.half(c, 2 * step.ops[2]))
                    value = 0
                    sel = step.sel
                    for i in range(LANES):
                        f = 4 * i
                        index = ((pair_a >> sel[f]) & 1
                                 | ((pair_a >> sel[f + 1]) & 1) << 1
                                 | ((pair_b >> sel[f + 2]) & 1) << 2
                                 | ((pair_b >> sel[f + 3]) & 1) << 3)
                        value |= ((step.tt[i] >> index) & 1) << i
                else:
                    value = old & 0xFFFF
                results[c] = value

                if step.rcv_en:
                    if s not in received:
                        raise ModelError("cluster %d step %d: rcv_en set without received bits"
                                         % (c, s))
                    new = received[s][c] << 16 | value
                else:
                    new = (old & 0xFFFF0000) | value
                self.net[c][step.dst] = new
                bit = 1 << step.dst

                # change bit as the write-back finds it
                if self.tracker[c] & bit:
                    was_set |= 1 << c
                if new != old:
                    self.tracker[c] |= bit
                    set_by[c][step.dst] = s
                    result.last_change = s
                    changed |= 1 << c
                else:
                    self.tracker[c] &= ~bit
                    set_by[c].pop(step.dst, None)

            # exchange word s
            inbound = xin[s] & MASK64
            fields = exchange[s]
            routed = [0] * CLUSTERS
            outbound = 0
            for d in range(128):
                v = fields[d]
                if v < 64:
                    b = (results[v >> 4] >> (v & 15)) & 1
                else:
                    b = (inbound >> (v - 64)) & 1
                if d < 64:
                    routed[d >> 4] |= b << (d & 15)
                else:
                    outbound |= b << (d - 64)
            received[s + 4] = routed
            result.xout[s] = outbound

            result.open.append(opened)
            result.known.append(None if None in known or not known else min(known))
            result.changed.append(changed)
            result.was_set.append(was_set)
            count = sum(opened)
            if count:
                result.last_open = s
            result.evals += LANES * count

        self.cycles = (self.cycles + 1) & MASK32
        self.evals = (self.evals + result.evals) & MASK32
        self.clocks = (self.clocks + last + 1) & MASK32
        return result
