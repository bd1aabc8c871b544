import cmath
import math

from datca.block import Block, ModelError, est_cycles
from datca.casefile import FftBeat, EqBeat, Op, OP_END, OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_LOAD
from datca.casefile import OP_READY, READY_HIGH, READY_TOGGLE, READY_STRETCH
from datca.casefile import eq_data, unity
from datca.estimate import project, forward, TAPS
from datca.gold import gold, register_start, reference, crs_c_init
from datca.powermap import PowerMap
from datca.registers import Registers, CONTROL, MAP_CLEAR, ERASED, ERRORS, PARAM, SKIPPED, readable_mask
from datca.tones import lte_index, decode, port_offset, is_later
from datca.weights import log8, layer_weight
from gen_cases import Case
from tables import WEIGHT

import pytest


# Gold sequence, TS 36.211 section 7.2. The standard prints no table of c(n), so these
# values were worked out from its two recurrences (x1 seeded 1, 0, ..., 0 and x2 from
# c_init, Nc = 1600) by a separate shift-register calculation, and they agree with the
# direct iteration in datca.gold.
GOLD_C0_TO_C23 = {
    0: "000000100001101000010010",
    1: "000000101000001100000011",
    8193: "010001101011101100111011",
}

# x1 after 1620 steps, bit i holding x1(1620 + i), from the same calculation
X1_START = 0x0A9A45E4

# c(20) .. c(35) for PCI 101, ns 1, l 0 (c_init 3118283), from the same calculation
KNOWN_PCI_C20_TO_C35 = "0111000001110101"


@pytest.mark.parametrize("c_init", sorted(GOLD_C0_TO_C23))
def test_gold_against_typed_values(c_init):
    expected = [int(bit) for bit in GOLD_C0_TO_C23[c_init]]
    assert gold(c_init, 24) == expected


def test_gold_start_of_pilot_zero():
    c_init = crs_c_init(101, 1, 0)
    assert c_init == 3118283
    x1, x2 = register_start(c_init)
    assert x1 == X1_START
    direct = gold(c_init, 400, 20)
    for n in range(400):
        assert (x1 ^ x2) & 1 == direct[n]
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)

    bits = [int(bit) for bit in KNOWN_PCI_C20_TO_C35]
    r = reference(101, 1, 0)
    assert r[:8] == [(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(8)]
    assert gold(c_init, 1, 20) == [bits[0]]


def test_tone_map_beside_dc():
    assert lte_index(36, 636) == 0
    assert lte_index(635, 636) == 599
    assert lte_index(636, 636) is None
    assert lte_index(637, 636) == 600
    assert lte_index(1236, 636) == 1199
    assert lte_index(35, 636) is None
    assert lte_index(1237, 636) is None
    assert lte_index(640, 640) is None


def test_crs_offsets_and_hits():
    assert [port_offset(p, 0, 2) for p in range(2)] == [2, 5]
    assert [port_offset(p, 4, 2) for p in range(2)] == [5, 2]
    # LTE 599 is offset 5, LTE 600 offset 0
    hit, port, m = decode(635, 636, 0, [True, True], [0, 2])
    assert (hit, port, m) == ([0, 1], [0, 1], 99)
    hit, port, m = decode(637, 636, 0, [True, True], [0, 2])
    assert (hit, port, m) == ([1, 0], [0, 0], 100)
    assert decode(636, 636, 0, [True, True], [0, 2])[0] == [0, 0]
    assert decode(637, 636, 0, [False, True], [0, 2])[0] == [0, 0]


def single_path(delay, amplitude=6000):
    pilots = []
    for m in range(200):
        h = amplitude * cmath.exp(-2j * math.pi * m * delay / 200)
        pilots.append((int(round(h.real)), int(round(h.imag))))
    return pilots


def test_basis_keeps_window_and_rejects_outside():
    d0 = -2
    inside = []
    for delay in range(d0, d0 + TAPS):
        power = project(single_path(delay), d0)
        inside.append(sum(power) / len(power))
        taps = forward(single_path(delay), d0)
        strongest = max(range(TAPS), key=lambda t: taps[t][0] ** 2 + taps[t][1] ** 2)
        assert strongest == delay - d0
    # 6000 * 200 / 2 / 256 per tap, then halved on the way back: about 1170, squared over 64
    expected = (6000 * 100 / 256 / 2) ** 2 / 64
    assert min(inside) > 0.9 * expected
    assert max(inside) < 1.1 * expected

    for delay in (d0 - 1, d0 + TAPS):
        power = project(single_path(delay), d0)
        assert max(power) < 0.001 * expected


def test_averaging_and_valid_bits():
    powermap = PowerMap()
    power = [[[100, 200, 300, 400] for m in range(200)] if u in (0, 1) else None for u in range(8)]
    enables = [[True, False], [False, False]]
    powermap.update(power, enables, 2, False)
    assert powermap.valid == [True, True] + [False] * 6
    assert powermap.words[0][5] == [100, 200, 300, 400]

    power = [[[500, 0, 300, 401] for m in range(200)] if u in (0, 1) else None for u in range(8)]
    powermap.update(power, enables, 2, False)
    assert powermap.words[0][5] == [200, 150, 300, 400]
    assert powermap.mean(0, 5) == 262

    powermap.update(power, enables, 2, True)
    assert powermap.words[0][5] == [500, 0, 300, 401]


def test_weight_rules():
    assert log8(1) == 0
    assert log8(3) == 12
    assert log8(64) == 48
    assert log8(0x1FFFF) == 8 * 16 + 7
    # x = 1 sits at L = 0
    assert layer_weight(64, 1, 0, 64) == WEIGHT[32] == 128
    assert layer_weight(64, 1, -33, 64) == 255
    assert layer_weight(64, 1 << 16, 0, 64) == 0
    assert layer_weight(64, 1 << 7, 0, 64) == WEIGHT[63]
    assert layer_weight(0, 1000, 0, 64) == 255
    assert layer_weight(64, 0, 0, 64) == 255
    assert layer_weight(64, 1, 0, -40) == 0


def test_register_strobes():
    regs = Registers(8)
    regs.write(0x150, 0x11223344)
    regs.write(0x150, 0xAABBCCDD, 0b1011)
    assert regs.read(0x150, {}) == 0xAA22CCDD
    regs.write(0x100, 0x0001FFFF, 0b0100)
    assert regs.read(0x100, {}) == 0x00010000
    regs.write(CONTROL, 0x7, 0b1110)
    assert regs.read(CONTROL, {}) == 2
    regs.write(MAP_CLEAR, 1, 0b1110)
    assert regs.read(MAP_CLEAR, {}) == 0


def test_tag_order():
    assert is_later(1, 0)
    assert is_later(5, 139)
    assert not is_later(0, 0)
    assert not is_later(70, 0)


def crs_beats(t, c, subframe, symbol):
    return [FftBeat(t + k, int(k == 0), c, subframe, symbol, 0) for k in range(1200)]


def test_block_holds_crs_elements_until_estimated():
    fft = crs_beats(400, 0, 0, 0) + crs_beats(1700, 1, 0, 0)
    data = eq_data([(1, 2), (3, 4), (5, 6), (7, 8)], 64)
    eq = [EqBeat(3000, 1, 0, 0, 0, 0, 36, data), EqBeat(3001, 0, 0, 0, 0, 0, 40, data),
          EqBeat(3002, 1, 1, 1, 0, 0, 0, 0), EqBeat(3003, 1, 0, 0, 0, 1, 37, data)]
    ops = [Op(10, OP_WRITE, 0x100, 1 << 16 | 5), Op(40000, OP_END)]
    block = Block(8)
    dm = block.run(fft, eq, ops)
    block.check_margins()
    assert [beat.tone for beat in dm] == [36, 40, 37]
    assert block.events["output"][0] > 2900 + est_cycles(8)
    # zero pilots give zero power, so every weight stays unity
    assert all(beat.data >> 24 & 0xFF == 255 for beat in dm)


def test_block_refuses_close_decisions():
    fft = crs_beats(100, 0, 0, 0) + crs_beats(1400, 1, 0, 0) + crs_beats(2600 + 25640 + 50, 0, 0, 4)
    ops = [Op(10, OP_WRITE, 0x100, 1 << 16 | 5), Op(60000, OP_END)]
    block = Block(8)
    block.run(fft, [], ops)
    with pytest.raises(ModelError):
        block.check_margins()


def erasing_symbol():
    """CRS symbol 0 with neighbor 0 of carrier 0 erasing every hit element that has a gain."""
    case = Case("erasing", 11, "")
    case.configure(10, 0, [(6, True), (101, False)], erase=-128)
    for c in range(2):
        case.fft_symbol(400 + c * 1300, c, 0, 0)
    case.eq_symbol(3000, 0, 0, 0, case.subset(60, case.crs_hit_tones(0, 0, count=30)))
    case.eq_symbol(3100, 1, 0, 0, [])
    case.eq_symbol(3200, 0, 0, 1, case.subset(10))
    return case


def test_erased_counts_elements_with_a_zero_weight():
    case = erasing_symbol()
    case.op(40000, OP_READ, ERASED)
    case.op(40100, OP_END)
    block = Block(8)
    dm = block.run(case.fft, case.eq, case.ops)
    erased = [beat for beat in dm if any(beat.data >> (32 * y + 24) & 0xFF == 0 for y in range(4))]
    assert 0 < len(erased) < len(dm)
    assert [value for op, value in block.reads] == [len(erased)]


def test_erased_wraps_and_clears_at_core_reset():
    case = erasing_symbol()
    case.op(40000, OP_READ, ERASED)
    case.op(40100, OP_CORE_RESET, data=20)
    case.op(40200, OP_READ, ERASED)
    case.op(40300, OP_END)
    block = Block(8)
    block.status[ERASED] = 0xFFFFFFFE
    dm = block.run(case.fft, case.eq, case.ops)
    erased = sum(1 for beat in dm if beat.erased)
    assert erased > 2
    assert [value for op, value in block.reads] == [erased - 2, 0]


def test_param_reads_lanes_release_and_layout_revision():
    assert Registers(8).read(PARAM, {}) == 0x3008
    assert Registers(4).read(PARAM, {}) == 0x3004


def error_segments(t, tags):
    """One CRS segment of four elements for each (carrier, subframe, symbol), none with a record."""
    data = eq_data([(1, 2), (3, 4), (5, 6), (7, 8)], 64)
    beats = []
    for c, subframe, symbol in tags:
        beats += [EqBeat(t + k, int(k == 0), 0, c, subframe, symbol, 36 + k, data) for k in range(4)]
        t += 500
    return beats


def test_errors_holds_at_the_top_and_clears_at_core_reset():
    eq = error_segments(1000, [(0, 0, 4), (1, 0, 4), (0, 0, 7), (1, 0, 7)])
    eq += error_segments(4000, [(0, 1, 4)])
    ops = [Op(100, OP_LOAD, ERRORS, 0xFFFFFFFD)]
    ops += [Op(1250 + 500 * n, OP_READ, ERRORS) for n in range(4)]
    ops += [Op(3000, OP_CORE_RESET, data=20), Op(3300, OP_READ, ERRORS), Op(4300, OP_READ, ERRORS), Op(4400, OP_END)]
    block = Block(8)
    block.run([], eq, ops)
    block.check_margins()
    assert [value for op, value in block.reads] == [0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0, 1]


def test_load_takes_only_the_boundary_counters():
    block = Block(8)
    with pytest.raises(ModelError):
        block.run([], [], [Op(100, OP_LOAD, CONTROL, 1), Op(200, OP_END)])


def test_control_holds_bypass_in_bit_3():
    regs = Registers(8)
    regs.write(CONTROL, 0xFFFFFFFF)
    assert regs.read(CONTROL, {}) == 0xF
    assert regs.bypass
    regs.write(CONTROL, 0, 0b1110)
    assert regs.read(CONTROL, {}) == 0xF
    regs.write(CONTROL, 0xFFFFFFF2, 0b0001)
    assert regs.read(CONTROL, {}) == 2
    assert not regs.bypass
    regs.write(CONTROL, 0xA)
    regs.reset()
    assert regs.read(CONTROL, {}) == 2
    assert readable_mask(CONTROL) == 0xFFFFFFFF


def run_erasing(ops):
    case = erasing_symbol()
    case.ops += ops
    case.ops.sort(key=lambda op: op.cycle)
    block = Block(8)
    dm = block.run(case.fft, case.eq, case.ops)
    block.check_margins()
    return block, dm


def test_bypass_gives_unity_and_no_erased_count():
    plain, plain_dm = run_erasing([Op(40000, OP_READ, ERASED), Op(40100, OP_END)])
    block, dm = run_erasing([Op(1000, OP_WRITE, CONTROL, 0xA), Op(40000, OP_READ, ERASED), Op(40100, OP_END)])
    assert any(beat.erased for beat in plain_dm)
    assert [beat.data for beat in dm] == [unity(beat.data) for beat in plain_dm]
    assert not any(beat.bypass_window for beat in dm)
    assert [value for op, value in block.reads] == [0]
    # the averaging shift is bits 2:0 alone
    assert block.map.words == plain.map.words


def test_core_reset_keeps_bypass_and_axi_reset_clears_it():
    ops = [Op(100, OP_WRITE, CONTROL, 0xA), Op(200, OP_CORE_RESET, data=20), Op(500, OP_READ, CONTROL),
           Op(600, OP_AXI_RESET, data=8), Op(800, OP_READ, CONTROL), Op(900, OP_END)]
    block = Block(8)
    block.run([], [], ops)
    assert [value for op, value in block.reads] == [0xA, 0x2]


def test_change_in_flight_marks_the_elements_near_it():
    plain, plain_dm = run_erasing([Op(40100, OP_END)])
    change = plain.events["output"][0] + 20
    block, dm = run_erasing([Op(change, OP_WRITE, CONTROL, 0xA), Op(40100, OP_END)])
    assert all(beat.bypass_window for beat in dm)
    assert [beat.data for beat in dm] == [beat.data for beat in plain_dm]

    # ERASED is not known after erasing elements near the change
    with pytest.raises(ModelError):
        run_erasing([Op(change, OP_WRITE, CONTROL, 0xA), Op(40000, OP_READ, ERASED), Op(40100, OP_END)])


# segments, records and the table
ELEMENT = eq_data([(1, 2), (3, 4), (5, 6), (7, 8)], 64)


def elements(t, c, subframe, symbol, tones):
    return [EqBeat(t + i, int(i == 0), 0, c, subframe, symbol, tone, ELEMENT) for i, tone in enumerate(tones)]


def marker(t, c, subframe, symbol):
    return EqBeat(t, 1, 1, c, subframe, symbol, 0, 0)


def crs_pair(t, subframe, symbol, gap=1300):
    return crs_beats(t, 0, subframe, symbol) + crs_beats(t + gap, 1, subframe, symbol)


def run_block(fft, eq, ops, end):
    block = Block(8)
    ops = sorted(ops + [Op(end, OP_END)], key=lambda op: op.cycle)
    dm = block.run(sorted(fft, key=lambda beat: beat.cycle), sorted(eq, key=lambda beat: beat.cycle), ops)
    return block, dm


def tags(dm):
    return [(beat.first, beat.carrier, beat.subframe, beat.symbol, beat.tone) for beat in dm]


def test_beats_after_core_reset_or_empty_marker_are_dropped():
    eq = elements(1000, 0, 0, 2, range(40))
    eq += [EqBeat(1600 + i, 0, 0, 0, 0, 2, 100 + i, ELEMENT) for i in range(10)]
    eq += elements(1610, 1, 0, 2, range(5))
    eq += [marker(2000, 0, 0, 3)] + [EqBeat(2001 + i, 0, 0, 0, 0, 3, 10 + i, ELEMENT) for i in range(6)]
    eq += elements(2010, 1, 0, 3, [7, 8]) + [marker(2020, 0, 0, 5)]
    block, dm = run_block([], eq, [Op(1500, OP_CORE_RESET, data=20), Op(2500, OP_READ, ERRORS)], 3000)
    block.check_margins()
    assert tags(dm) == ([(int(k == 0), 0, 0, 2, k) for k in range(40)] + [(int(k == 0), 1, 0, 2, k) for k in range(5)]
                        + [(1, 1, 0, 3, 7), (0, 1, 0, 3, 8)])
    assert len(block.events["eq_ignored"]) == 16
    assert [value for op, value in block.reads] == [0]


def test_first_beat_waits_while_sixteen_segments_are_in_flight():
    # Symbol 0 holds both its segments for the estimation, and 14 one-element symbols
    # behind it fill the queue, so the 17th first beat waits for the release.
    fft = crs_pair(400, 0, 0)
    eq = elements(3000, 0, 0, 0, [36, 40]) + elements(3002, 1, 0, 0, [37])
    later = [(symbol, c) for symbol in (1, 2, 3, 5, 6, 8, 9, 10, 12) for c in range(2)]
    for k, (symbol, c) in enumerate(later):
        eq += elements(3010 + 2 * k, c, 0, symbol, [100 + k])
    eq.append(marker(3100, 0, 0, 13))
    block, dm = run_block(fft, eq, [Op(10, OP_WRITE, 0x100, 1 << 16 | 5)], 40000)
    block.check_margins()
    done = block.events["est_done"][0][0]
    assert [wait[0] for wait in block.events["segment_wait"]][0] == 3010 + 2 * 14
    assert all(end >= done for begin, end in block.events["segment_wait"])
    assert tags(dm) == [(1, 0, 0, 0, 36), (0, 0, 0, 0, 40), (1, 1, 0, 0, 37)] + [
        (1, c, 0, symbol, 100 + k) for k, (symbol, c) in enumerate(later)]


def test_waiting_first_beat_may_not_pass_a_record_or_start_a_crs_segment():
    # Symbol 11 is skipped behind symbol 0, whose estimation holds 16 segments. The waiting first
    # beat of symbol 12 would pass symbol 11, and in the second run that of symbol 11 would look
    # up its record.
    fft = crs_pair(400, 0, 0) + crs_pair(3000, 0, 11)
    head = elements(6000, 0, 0, 0, [36]) + elements(6001, 1, 0, 0, [37])
    unity = [(s, c) for s in (1, 2, 3, 5, 6, 8) for c in range(2)]
    for k, (symbol, c) in enumerate(unity):
        head += elements(6010 + 2 * k, c, 0, symbol, [100 + k])
    skipped = elements(6100, 0, 0, 11, [40]) + elements(6101, 1, 0, 11, [41])
    ops = [Op(10, OP_WRITE, 0x100, 1 << 16 | 5)]
    with pytest.raises(ModelError, match="passes a record"):
        run_block(fft, head + skipped + elements(6200, 0, 0, 12, [50]), ops, 40000)
    more = elements(6050, 0, 0, 9, [60]) + elements(6051, 1, 0, 9, [61])
    with pytest.raises(ModelError, match="starts a CRS segment"):
        run_block(fft, head + more + skipped + [marker(6200, 0, 0, 12)], ops, 40000)


def table_of_four(ops):
    """A (symbol 0) estimated, B (4) extracted and waiting for A, C (7) and D (11) skipped."""
    ops.append(Op(10, OP_WRITE, 0x100, 1 << 16 | 5))
    return crs_pair(400, 0, 0) + crs_pair(30000, 0, 4) + crs_pair(33000, 0, 7) + crs_pair(36000, 0, 11)


def test_released_unread_elements_hold_no_record():
    ops = [Op(39000, OP_READY, data=READY_STRETCH), Op(50000, OP_READY, data=READY_HIGH), Op(48000, OP_READ, SKIPPED)]
    fft = table_of_four(ops) + crs_pair(42500, 1, 0)
    eq = elements(40000, 0, 0, 0, range(36, 1236)) + elements(41200, 1, 0, 0, range(36, 136))
    eq += [marker(42000, 0, 0, 1)] + elements(47000, 0, 1, 0, [36, 37])
    block, dm = run_block(fft, eq, ops, 90000)
    block.check_margins()
    retired = block.events["record 0"][-1]
    assert retired == 42000
    assert sum(1 for entry in block.emitted if entry.segment.tag == 0 and entry.output_t > retired) > 300
    assert [value for op, value in block.reads] == [3]
    assert block.status[ERRORS] == 0


def test_records_retire_out_of_order():
    fft = crs_pair(400, 0, 0) + crs_pair(3000, 0, 4) + crs_pair(5600, 0, 7) + crs_pair(8200, 0, 11)
    eq = []
    t = 11000
    for symbol in range(13):
        for c in range(2):
            eq.append(marker(t, c, 0, symbol))
            t += 2
        t += 250 if symbol in (0, 4, 7, 11) else 0
    fft += crs_pair(12500, 1, 0)
    eq += elements(14500, 0, 1, 0, [36, 37]) + [marker(14600, 0, 1, 1)]
    ops = [Op(10, OP_WRITE, 0x100, 1 << 16 | 5), Op(14000, OP_READ, SKIPPED)]
    block, dm = run_block(fft, eq, ops, 40000)
    block.check_margins()
    start = block.events["est_start"][0]
    retired = sorted(t for symbol in (4, 7, 11) for t in block.events["record %d" % symbol][1:])
    assert len(retired) == 3 and start < retired[0] and retired[-1] < 12500 < start + est_cycles(8)
    assert block.find_record(14) is None and block.events["record 14"][0] == 12500
    assert [value for op, value in block.reads] == [4]


def test_due_estimation_stops_release_before_a_skipped_segment():
    # P (symbol 0) estimated, Q (4) extracted, R (7) skipped. The markers pass P while its
    # elements wait for dm_ready, so Q's estimation is due and R waits for it.
    ops = [Op(10, OP_WRITE, 0x100, 1 << 16 | 5), Op(34200, OP_READY, data=READY_STRETCH), Op(60000, OP_READY, data=READY_HIGH)]
    fft = crs_pair(400, 0, 0) + crs_pair(29000, 0, 4) + crs_pair(32000, 0, 7)
    eq = elements(35000, 0, 0, 0, range(36, 1236)) + elements(36200, 1, 0, 0, range(36, 136))
    eq += [marker(36600, 0, 0, 1), marker(36602, 1, 0, 1)] + elements(37400, 0, 0, 7, range(36, 136))
    eq.append(marker(37600, 0, 0, 8))
    block, dm = run_block(fft, eq, ops, 90000)
    block.check_margins()
    start, done = block.events["est_start"][1], block.events["est_done"][1][0]
    assert block.events["est_due"][1][0] == 36600
    issued = [entry.issue_t for entry in block.emitted if entry.segment.tag == 7]
    assert min(issued) >= done > start


def test_full_table_counts_a_symbol_once():
    # E finds the table full at carrier 0. A is passed 600 cycles later and retires, yet
    # E's carrier 1 opens nothing. Its elements count in ERRORS and its marker does not.
    ops = [Op(41500, OP_READ, SKIPPED)]
    fft = table_of_four(ops) + crs_pair(39000, 1, 0, gap=1200)
    eq = elements(38000, 0, 0, 0, [36, 37]) + elements(38002, 1, 0, 0, [38]) + [marker(39600, 0, 0, 1)]
    eq += elements(41000, 0, 1, 0, [36, 37]) + [marker(41010, 1, 1, 0), marker(41020, 0, 1, 1)]
    block, dm = run_block(fft, eq, ops, 90000)
    block.check_margins()
    assert block.events["record 0"][-1] == 39600
    assert [value for op, value in block.reads] == [3]
    assert block.status[ERRORS] == 1
    assert block.find_record(14) is None
    assert all(beat.data >> 24 & 0xFF == 255 for beat in dm if beat.subframe == 1)


def test_full_table_next_to_a_retire_is_refused():
    ops = []
    fft = table_of_four(ops) + crs_pair(39700, 1, 0)
    eq = elements(38000, 0, 0, 0, [36]) + elements(38001, 1, 0, 0, [37]) + [marker(39600, 0, 0, 1)]
    block, dm = run_block(fft, eq, ops, 90000)
    with pytest.raises(ModelError):
        block.check_margins()


def test_record_retired_between_its_first_tones_is_not_opened_again():
    # Y (tag 32) is estimating when X (tag 130) opens skipped at carrier 0. The equalizer's
    # tag 32 passes X, which retires at once, before X's carrier 1 first tone. That tone is
    # not the tag's first, so it opens nothing and SKIPPED stays 1.
    ops = [Op(7000, OP_READ, SKIPPED)]
    fft = crs_pair(173, 2, 4, gap=1200) + crs_beats(2583, 0, 9, 4) + crs_beats(6001, 1, 9, 4)
    eq = elements(3784, 0, 2, 4, [36, 37]) + elements(4685, 1, 2, 4, [38])
    block, dm = run_block(fft, eq, ops, 40000)
    block.check_margins()
    assert [value for op, value in block.reads] == [1]
    opened, retired = block.events["record 130"]
    assert opened == 2583 and retired < 6001 < block.events["est_done"][0][0]
    assert block.events["crs_again"] == [6001]
    assert block.find_record(130) is None


def test_writes_meet_reads_on_one_bank_at_half_rate():
    # With dm_ready toggling, the fill reaches a multiple of 12 and every read then holds a
    # write, so the equalizer side is held to the read rate.
    eq = elements(1000, 0, 0, 2, range(600)) + [marker(1600, 1, 0, 2)]
    block, dm = run_block([], eq, [Op(900, OP_READY, data=READY_TOGGLE)], 5000)
    accepted = block.events["eq_accept"]
    assert len(block.events["bank_wait"]) > 200
    assert accepted[-1] - accepted[0] > 1100
    assert tags(dm) == [(int(k == 0), 0, 0, 2, k) for k in range(600)]
