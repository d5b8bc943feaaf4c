#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ep_model as m  # noqa: E402

STEPS = 5


def step_word(ops, dst, lanes, rcv_en=0):
    """lanes: list of (truth table, [select 0..3]); missing lanes are zero."""
    word = ops[0] | ops[1] << 7 | ops[2] << 14 | ops[3] << 21 | dst << 28
    for i, (table, sel) in enumerate(lanes):
        for j in range(4):
            word |= sel[j] << (36 + 7 * (4 * i + j))
        word |= table << (484 + 16 * i)
    return word | rcv_en << 740


def level_word(first, last, first_dst, final=0, always=0):
    return first | last << 8 | first_dst << 16 | final << 24 | always << 25


def load(tile, schedules, levels, exchange=None, net=None):
    """schedules[c][s] words, levels[c] list of (level word, mask), exchange[k] field dicts."""
    assert tile.write(m.REG_STEPS, STEPS)
    for c in range(m.CLUSTERS):
        for s in range(STEPS + 1):
            word = schedules[c][s]
            for macro in range(m.SCHEDULE_MACROS):
                part = word >> (128 * macro)
                for q in range(4):
                    assert tile.write(m.schedule_address(c, macro, s, q), part >> (32 * q))
        for index, (word, mask) in enumerate(levels[c]):
            for q in range(8):
                assert tile.write(m.mask_address(c, index, q), mask >> (32 * q))
            assert tile.write(m.level_address(c, index), word)
        for h in range(m.HALVES):
            value = (net or {}).get((c, h), 0)
            assert tile.write(m.net_address(c, h >> 1, h & 1), value)
    for k in range(STEPS + 1):
        # Unrouted fields pick inbound bit 63, which the tests keep at 0
        fields = dict.fromkeys(range(128), 127)
        fields.update((exchange or {}).get(k, {}))
        word = 0
        for field, value in fields.items():
            word |= value << (7 * field)
        for macro in range(m.EXCHANGE_MACROS):
            part = word >> (128 * macro)
            for q in range(4):
                assert tile.write(m.exchange_address(macro, k, q), part >> (32 * q))


def filler():
    """Every step reads half-word 0 (constant) into half-word 100 + s, one level per step."""
    schedule = [step_word([0, 0, 0, 0], 100 + s, [(0xAAAA, [0, 0, 0, 0])]) for s in
                range(STEPS + 1)]
    levels = [(level_word(s, s, 100 + s, final=int(s == STEPS)), 1) for s in range(STEPS + 1)]
    return schedule, levels


def same_for_all(schedule, levels):
    return [list(schedule) for _ in range(4)], [list(levels) for _ in range(4)]


def no_xin():
    return [0] * (STEPS + 1)


def test_lut_and_pairs():
    # Lane 0 inputs: op0 bit 5, op1 bit 7, op2 bit 33, op3 bit 40 = 1, 0, 1, 1 -> index 13.
    # The other pair would give different bits, so a wrong pair pick shows.
    schedule, levels = filler()
    sel = [5, 64 + 7, 33, 64 + 40]
    lanes = [(1 << 13, sel), (0xFFFF ^ (1 << 13), sel), (1 << 12, sel), (0xFFFF, sel)]
    schedule[0] = step_word([1, 2, 3, 4], 50, lanes)
    levels[0] = (level_word(0, 0, 50), (3 << 2) | (3 << 4) | (3 << 6) | (3 << 8))
    net = {}
    for c in range(4):
        net[(c, 2)] = 1 << 5 | 1 << 7    # word 1: bit 5 = 1, bit 7 = 1, bits 33 and 40 = 0
        net[(c, 4)] = 1 << 5             # word 2: bit 7 = 0
        net[(c, 7)] = 1 << 1             # word 3: bit 33 = 1
        net[(c, 9)] = 1 << 8             # word 4: bit 40 = 1
    tile = m.Tile()
    load(tile, *same_for_all(schedule, levels), net=net)
    tile.run_cycle(no_xin())
    assert tile.net[0][50] & 0xFFFF == 0b1001, hex(tile.net[0][50])


def test_forwarding_next_step():
    # Step 0 inverts half-word 0 into half 40, step 1 buffers half 40 into half 42.
    schedule, levels = filler()
    schedule[0] = step_word([0, 0, 0, 0], 40, [(0x5555, [i, 0, 0, 0]) for i in range(16)])
    schedule[1] = step_word([20, 20, 20, 20], 42, [(0xAAAA, [i, 0, 0, 0]) for i in range(16)])
    levels[0] = (level_word(0, 0, 40), 1)
    levels[1] = (level_word(1, 1, 42), 1 << 40 | 1 << 41)
    net = {(c, 0): 0x1234 for c in range(4)}
    tile = m.Tile()
    load(tile, *same_for_all(schedule, levels), net=net)
    tile.run_cycle(no_xin())
    assert tile.net[0][40] == 0xEDCB
    assert tile.net[0][42] == 0xEDCB


def toggle_program(mask_of_reader):
    # Step 0 toggles bit 0 of half 40 (feedback), step 1 copies it into half 42.
    schedule, levels = filler()
    schedule[0] = step_word([20, 20, 20, 20], 40, [(0x5555, [0, 0, 0, 0])])
    schedule[1] = step_word([20, 20, 20, 20], 42, [(0xAAAA, [0, 0, 0, 0])])
    levels[0] = (level_word(0, 0, 40), 1 << 40)
    levels[1] = (level_word(1, 1, 42), mask_of_reader)
    tile = m.Tile()
    load(tile, *same_for_all(schedule, levels))
    return tile


def test_gated_level():
    # With a mask that misses half 40, the copy keeps its old value after the full cycle.
    tile = toggle_program(1 << 5)
    first = tile.run_cycle(no_xin())
    assert first.full and tile.net[0][40] == 1 and tile.net[0][42] == 1
    second = tile.run_cycle(no_xin())
    assert not second.full
    assert tile.net[0][40] == 0 and tile.net[0][42] == 1
    assert second.open[0] == [True] * 4 and second.open[1] == [False] * 4
    assert second.evals == 4 * 16 and second.last_open == 0

    # With the right mask, the change of the step just before opens the level.
    tile = toggle_program(1 << 40)
    tile.run_cycle(no_xin())
    second = tile.run_cycle(no_xin())
    assert tile.net[0][40] == 0 and tile.net[0][42] == 0
    assert second.open[1] == [True] * 4 and second.last_open == 1
    assert tile.evals == 4 * 16 * (STEPS + 1) + 2 * 4 * 16
    assert tile.clocks == 2 * (STEPS + 1)


def test_known_work():
    # Level 0 opens on its own change in the last cycle, known from the start of the cycle;
    # level 1 opens on the change that step 0 makes in this cycle.
    tile = toggle_program(1 << 40)
    first = tile.run_cycle(no_xin())
    assert first.known[0] is None
    second = tile.run_cycle(no_xin())
    assert second.open[0] == [True] * 4 and second.known[0] is None
    assert second.open[1] == [True] * 4 and second.known[1] == 0


def test_change_bit_before_write():
    # With a mask that misses half 40, the copy in half 42 changes in the full cycle alone. The
    # next cycle finds its change bit set and clears it, and the cycle after finds it clear.
    # The toggle in half 40 finds its bit set in every cycle after the full one.
    tile = toggle_program(1 << 5)
    first = tile.run_cycle(no_xin())
    second = tile.run_cycle(no_xin())
    third = tile.run_cycle(no_xin())
    assert first.was_set == [0] * (STEPS + 1)
    assert first.changed[0] == 0xF and first.changed[1] == 0xF
    assert second.was_set[0] == 0xF and second.changed[0] == 0xF
    assert second.was_set[1] == 0xF and second.changed[1] == 0
    assert third.was_set[0] == 0xF and third.changed[0] == 0xF
    assert third.was_set[1] == 0 and third.changed[1] == 0
    assert tile.tracker[0] >> 40 & 1 == 1 and tile.tracker[0] >> 42 & 1 == 0
    assert all(r.was_set[s] == 0 for r in (first, second, third) for s in range(2, STEPS + 1))


def test_first_cycle():
    # BUF of a zero constant into a zero destination does not change it, so only the
    # full-evaluation cycle makes the NOT after it run.
    schedule, levels = filler()
    schedule[0] = step_word([0, 0, 0, 0], 40, [(0xAAAA, [i, 0, 0, 0]) for i in range(16)])
    schedule[1] = step_word([20, 20, 20, 20], 42, [(0x5555, [i, 0, 0, 0]) for i in range(16)])
    levels[0] = (level_word(0, 0, 40), 1)
    levels[1] = (level_word(1, 1, 42), 1 << 40)
    tile = m.Tile()
    load(tile, *same_for_all(schedule, levels))
    first = tile.run_cycle(no_xin())
    assert tile.net[0][40] == 0 and tile.net[0][42] == 0xFFFF
    assert tile.tracker[0] >> 40 & 1 == 0 and tile.tracker[0] >> 42 & 1 == 1
    assert first.last_open == STEPS
    second = tile.run_cycle(no_xin())
    assert second.last_open == -1 and tile.net[0][42] == 0xFFFF

    # A memory write makes the next cycle a full one again.
    tile.write(m.net_address(0, 64, 0), 0)
    assert tile.read(m.REG_STATUS) == 5
    assert tile.run_cycle(no_xin()).full


def test_exchange_and_received_change():
    # Word 0 routes cluster 0 lane 0 (step 0) to received bit 2 of cluster 1 step 4 and inbound
    # bit 9 to outbound bit 3. Step 4 of cluster 1 is gated but its received half changes,
    # so step 5 (reading bit 18 of half 44) runs.
    schedules, levels = same_for_all(*filler())
    for c in range(4):
        schedules[c][0] = step_word([20, 20, 20, 20], 40, [(0x5555, [0, 0, 0, 0])])
        levels[c][0] = (level_word(0, 0, 40), 1 << 40)
    schedules[1][4] = step_word([0, 0, 0, 0], 44, [(0xAAAA, [0, 0, 0, 0])], rcv_en=1)
    levels[1][4] = (level_word(4, 4, 44), 1)
    schedules[1][5] = step_word([22, 22, 22, 22], 46, [(0xAAAA, [18, 0, 0, 0])])
    levels[1][5] = (level_word(5, 5, 46, final=1), 1 << 44)
    exchange = {0: {16 + 2: 0, 64 + 3: 64 + 9}}
    tile = m.Tile()
    load(tile, schedules, levels, exchange)
    xin = no_xin()
    xin[0] = 1 << 9
    first = tile.run_cycle(xin)
    assert first.xout[0] == 1 << 3
    assert tile.net[1][44] == 1 << 18 and tile.net[1][46] == 1
    second = tile.run_cycle(no_xin())
    assert second.xout[0] == 0
    assert tile.net[1][44] == 0 and tile.net[1][46] == 0
    assert second.open[4][1] is False and second.open[5][1] is True


def test_early_end():
    tile = toggle_program(1 << 40)
    full = tile.run_cycle(no_xin(), end_step=1)
    assert full.last_step == STEPS
    short = tile.run_cycle(no_xin(), end_step=1)
    assert short.last_step == 2 and short.xout[3:] == [0] * (STEPS - 2)
    ignored = tile.run_cycle(no_xin(), end_step=STEPS)
    assert ignored.last_step == STEPS
    assert tile.clocks == 2 * (STEPS + 1) + 3
    assert tile.read(m.REG_CLOCKS) == tile.clocks and tile.read(m.REG_CYCLES) == 3


def test_address_map():
    tile = m.Tile()
    assert not tile.write(0x60000, 0)
    assert not tile.write(m.REG_STATUS, 0)
    assert not tile.write(m.cluster_region(0) | 0x6400, 0)
    assert tile.write(m.level_address(2, 63), 0xFFFFFFFF)
    assert tile.read(m.level_address(2, 63)) == 0x0FFFFFFF
    for q in (2, 0, 1, 3):
        assert tile.write(m.exchange_address(6, 255, q), 0x11111111 * (q + 1))
    assert [tile.read(m.exchange_address(6, 255, q)) for q in range(4)] == \
        [0x11111111, 0x22222222, 0x33333333, 0x44444444]


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)


if __name__ == "__main__":
    main()
