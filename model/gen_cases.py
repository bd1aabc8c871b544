#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/<name>/ from the block model."""

import cmath
import copy
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from datca import registers as reg
from datca.block import Block, ModelError, est_cycles, MARGIN, READ_CYCLES
from datca.casefile import FftBeat, EqBeat, Op, write_hex, eq_data
from datca.casefile import OP_WRITE, OP_READ, OP_CORE_RESET, OP_AXI_RESET, OP_READY, OP_FIGURE, OP_ERASED_READ, OP_LOAD, OP_END
from datca.casefile import READY_HIGH, READY_TOGGLE, READY_STRETCH, READY_RANDOM
from datca.extract import pack_tone
from datca.gold import reference
from datca.tones import is_crs, slot, port_offset, nr_tone, NR_TONES, tag_index

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LANES = 8
CARRIER_GAP = 1300
EQ_DELAY = 3000


def neighbor(pci, enable=True):
    return pci | (int(enable) << 16)


def window(d0, d1):
    return (d0 & 0xFF) | ((d1 & 0xFF) << 8)


def invn(values):
    return sum((v & 0xFF) << (8 * y) for y, v in enumerate(values))


class Case:
    def __init__(self, name, seed, about):
        self.name = name
        self.about = about
        self.rng = random.Random(seed)
        self.fft = []
        self.eq = []
        self.ops = []
        self.pci = [[None, None], [None, None]]
        self.channels = {}
        self.noise = 60
        self.notes = []
        self.erased_windows = []
        self.whole_writes = []

    # operations
    def op(self, t, code, address=0, data=0, mask=0):
        self.ops.append(Op(t, code, address, data, mask))

    def write(self, t, address, value, strobes=0, whole=False):
        """whole: the bench must offer address and data in one cycle, which it does for every third write."""
        self.op(t, OP_WRITE, address, value, strobes)
        if whole:
            self.whole_writes.append(self.ops[-1])

    def read(self, t, address, mask=None):
        self.op(t, OP_READ, address, 0, reg.readable_mask(address) if mask is None else mask)

    def erased_reads(self, t, count=1, traffic=True):
        """ERASED read count times in a row from cycle t, for the bench to check against its own count."""
        for _ in range(count):
            self.op(t, OP_ERASED_READ, reg.ERASED)
        if traffic:
            self.erased_windows.append((t, t + count * READ_CYCLES))

    def load(self, t, address, value):
        """A counter loaded from outside the ports, which only the boundary bench can do."""
        self.op(t, OP_LOAD, address, value)

    def configure(self, t, c, neighbors, dc=None, windows=None, invns=None, erase=None):
        """Carrier c's registers, one write every 16 cycles from t; returns the next free cycle."""
        base = reg.CARRIER_BASE[c]
        writes = [(base + reg.NEIGHBOR0, neighbor(*neighbors[0])), (base + reg.NEIGHBOR1, neighbor(*neighbors[1]))]
        if dc is not None:
            writes.append((base + reg.DC, dc))
        if windows is not None:
            writes.append((base + reg.WINDOW, window(*windows)))
        if invns is not None:
            writes.append((base + reg.INVN, invn(invns)))
        if erase is not None:
            writes.append((base + reg.ERASE, erase & 0xFF))
        for address, value in writes:
            self.write(t, address, value)
            t += 16
        for j in range(2):
            self.pci[c][j] = neighbors[j][0] if neighbors[j][1] else None
        return t

    # channels and FFT data
    def paths(self, count=3, spread=(0, 11), scale=2500):
        paths = []
        for _ in range(count):
            delay = self.rng.uniform(*spread)
            gain = scale * self.rng.uniform(0.3, 1.0) * cmath.exp(1j * self.rng.uniform(0, 2 * math.pi))
            paths.append((delay, gain))
        return paths

    def channel(self, c, j, p, a):
        key = (c, j, p, a)
        if key not in self.channels:
            self.channels[key] = self.paths()
        return self.channels[key]

    def crs_tones(self, c, subframe, symbol):
        ns, l = slot(subframe, symbol)
        noise = self.noise
        tones = [[complex(self.rng.randint(-noise, noise), self.rng.randint(-noise, noise)) for a in range(4)]
                 for k in range(1200)]
        for j in range(2):
            pci = self.pci[c][j]
            if pci is None:
                continue
            r = reference(pci, ns, l)
            for p in range(2):
                offset = port_offset(p, l, pci % 6)
                for a in range(4):
                    paths = self.channel(c, j, p, a)
                    for m in range(200):
                        k = 6 * m + offset
                        h = sum(g * cmath.exp(-2j * math.pi * k * d / 1200) for d, g in paths)
                        tones[k][a] += h * complex(*r[m])
        clip = lambda v: max(-32767, min(32767, int(round(v))))
        return [pack_tone([(clip(v.real), clip(v.imag)) for v in tone]) for tone in tones]

    def fft_symbol(self, t, c, subframe, symbol, length=1200):
        """One carrier symbol from cycle t; CRS symbols carry the neighbors' pilots, others zeros."""
        data = self.crs_tones(c, subframe, symbol) if is_crs(symbol) else [0] * 1200
        for k in range(length):
            self.fft.append(FftBeat(t + k, int(k == 0), c, subframe, symbol, data[k]))
        return t + length

    # equalizer data
    def element(self, gain=None):
        layers = [(self.rng.randint(-2048, 2047), self.rng.randint(-2048, 2047)) for _ in range(4)]
        if gain is None:
            gain = self.rng.choice([0, 255, self.rng.randint(1, 254), self.rng.randint(40, 90)])
        return eq_data(layers, gain)

    def subset(self, count, must=()):
        tones = set(must)
        while len(tones) < count:
            tones.add(self.rng.randrange(NR_TONES))
        return sorted(tones)

    def eq_symbol(self, t, c, subframe, symbol, tones):
        if not tones:
            self.eq.append(EqBeat(t, 1, 1, c, subframe, symbol, 0, 0))
            return t + 1
        for i, tone in enumerate(tones):
            self.eq.append(EqBeat(t + i, int(i == 0), 0, c, subframe, symbol, tone, self.element()))
        return t + len(tones)

    def crs_hit_tones(self, c, symbol, dc=636, count=200):
        """NR tones that the enabled neighbors' CRS hit in a symbol of carrier c."""
        l = symbol % 7
        tones = []
        for j in range(2):
            pci = self.pci[c][j]
            if pci is None:
                continue
            for p in range(2):
                offset = port_offset(p, l, pci % 6)
                tones += [nr_tone(6 * m + offset, dc) for m in range(200)]
        tones = sorted(set(tones))
        return self.rng.sample(tones, min(count, len(tones)))

    # model run and files
    def run(self, end):
        self.op(end, OP_END)
        self.fft.sort(key=lambda beat: beat.cycle)
        self.eq.sort(key=lambda beat: beat.cycle)
        self.ops.sort(key=lambda op: op.cycle)
        writes = [op for op in self.ops if op.op == OP_WRITE]
        for op in self.whole_writes:
            if writes.index(op) % 3 != 0:
                raise ModelError("the write at cycle %d is write %d, so the bench offers its address and data apart"
                                 % (op.cycle, writes.index(op)))
        block = Block(LANES)
        self.dm = block.run(self.fft, self.eq, self.ops)
        self.margins = block.check_margins()
        for op, value in block.reads:
            if op.op == OP_READ:
                op.data = value

        # Reads placed in traffic must meet erasing transfers, or they test nothing new.
        for start, stop in self.erased_windows:
            erased = sum(1 for t in block.events["erased"] if start <= t < stop)
            if erased == 0:
                raise ModelError("the ERASED reads at cycle %d meet no erasing transfer" % start)
            self.notes.append("ERASED read %d times from cycle %d, across %d erasing transfers"
                              % ((stop - start) // READ_CYCLES, start, erased))
        self.block = block
        return block

    def save(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "fft.hex", self.fft)
        write_hex(folder / "eq.hex", self.eq)
        write_hex(folder / "axi.hex", self.ops)
        write_hex(folder / "dm.hex", self.dm)
        status = self.block.status
        hits = sum(1 for beat in self.dm if any((beat.data >> (32 * y + 24)) & 0xFF != 255 for y in range(4)))
        lines = [
            "Generated by model/gen_cases.py",
            "case %s" % self.name,
            "about %s" % self.about,
            "lanes %d" % LANES,
            "est_cycles %d" % est_cycles(LANES),
            "fft_beats %d" % len(self.fft),
            "eq_beats %d" % len(self.eq),
            "axi_ops %d" % len(self.ops),
            "dm_beats %d" % len(self.dm),
            "dm_weighted %d" % hits,
            "end_cycle %d" % self.ops[-1].cycle,
            "estimated %d" % status[reg.ESTIMATED],
            "skipped %d" % status[reg.SKIPPED],
            "errors %d" % status[reg.ERRORS],
            "erased %d" % status[reg.ERASED],
        ]
        margin = min((value[0] for value in self.margins.values()), default=None)
        lines.append("closest_decision_cycles %s" % margin)
        lines += ["note %s" % note for note in self.notes]
        (folder / "case.txt").write_text("\n".join(lines) + "\n")


def status_reads(case, t):
    case.read(t, reg.ESTIMATED)
    case.read(t + 20, reg.SKIPPED)
    case.read(t + 40, reg.ERRORS)
    case.read(t + 60, reg.EST_CYCLES)
    case.read(t + 80, reg.MAP_CLEAR)
    case.read(t + 100, reg.ERASED)
    return t + 120


def symbol_time(start, period, subframe, symbol):
    return start + tag_index(subframe, symbol) * period


def release_time(start, period, subframe, symbol):
    """When a held CRS symbol starts to leave, its estimation having started at its last tone."""
    return symbol_time(start, period, subframe, symbol) + CARRIER_GAP + 1200 + est_cycles(LANES)


def expect(block, estimated, skipped, errors):
    found = (block.status[reg.ESTIMATED], block.status[reg.SKIPPED], block.status[reg.ERRORS])
    if found != (estimated, skipped, errors):
        raise AssertionError("counters %s, planned %s" % (found, (estimated, skipped, errors)))


def workload():
    case = Case("workload", 1, "sustained traffic, two subframes, both carriers, full CRS symbols")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    t = case.configure(10, 0, [(13, True), (20, True)], invns=(-96, -92, -100, -88))
    t = case.configure(t, 1, [(7, True), (302, True)], windows=(-1, -3), invns=(-90, -94, -98, -102), erase=0x14)

    for subframe in range(2):
        for symbol in range(14):
            t0 = symbol_time(start, period, subframe, symbol)
            for c in range(2):
                case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol)
            t = t0 + EQ_DELAY
            for c in range(2):
                tones = list(range(NR_TONES)) if is_crs(symbol) else case.subset(80)
                t = case.eq_symbol(t, c, subframe, symbol, tones)

    # Carrier 0 keeps the default threshold and erases nothing, so these start in carrier 1's half.
    case.erased_reads(release_time(start, period, 0, 0) + 1400, 120)

    t = symbol_time(start, period, 1, 13) + 23000
    case.op(t, OP_FIGURE, reg.EST_CYCLES)
    t = status_reads(case, t + 20)
    block = case.run(t + 100)
    expect(block, 8, 0, 0)
    return case


def standard_config(case, t):
    t = case.configure(t, 0, [(6, True), (101, True)], invns=(-100, -96, -92, -104), erase=0x18)
    return case.configure(t, 1, [(61, True), (2, True)], invns=(-98, -94, -90, -102), erase=0x20)


def subframe_traffic(case, start, period, subframe, symbols, crs_count=300, other_count=40, eq_delay=EQ_DELAY,
                     short=16):
    """FFT and equalizer sides of the given symbols; non-CRS FFT symbols are cut to a few zero tones."""
    for symbol in symbols:
        t0 = symbol_time(start, period, subframe, symbol)
        for c in range(2):
            case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol, 1200 if is_crs(symbol) else short)
        t = t0 + eq_delay
        for c in range(2):
            if is_crs(symbol):
                tones = case.subset(crs_count, case.crs_hit_tones(c, symbol, count=crs_count // 2))
            else:
                tones = case.subset(other_count)
            t = case.eq_symbol(t, c, subframe, symbol, tones)


def backpressure():
    case = Case("backpressure", 2, "dm_ready toggling every cycle, then low for 200 of every 400 cycles")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_TOGGLE)
    standard_config(case, 10)
    subframe_traffic(case, start, period, 0, range(14), crs_count=400, other_count=60)
    case.op(symbol_time(start, period, 0, 5) + 5000, OP_READY, data=READY_STRETCH)

    # ERASED read through a release under each pattern
    case.erased_reads(release_time(start, period, 0, 0) + 100, 120)
    case.erased_reads(release_time(start, period, 0, 4) + 30, 100)
    t = status_reads(case, symbol_time(start, period, 0, 13) + 23000)
    block = case.run(t + 100)
    expect(block, 4, 0, 0)
    return case


def lag():
    case = Case("lag", 3, "equalizer 45,000 cycles behind the FFT, empty markers for silent symbols")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)
    silent = {(0, 2, 0), (0, 2, 1), (0, 9, 0), (0, 9, 1), (0, 7, 1), (1, 1, 0)}
    for subframe, symbols in ((0, range(14)), (1, range(3))):
        for symbol in symbols:
            t0 = symbol_time(start, period, subframe, symbol)
            for c in range(2):
                case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol, 1200 if is_crs(symbol) else 16)
            t = t0 + 45000
            for c in range(2):
                if (subframe, symbol, c) in silent:
                    tones = []
                elif is_crs(symbol):
                    tones = case.subset(300, case.crs_hit_tones(c, symbol, count=150))
                else:
                    tones = case.subset(40)
                t = case.eq_symbol(t, c, subframe, symbol, tones)
    case.notes.append("symbols 7 and 14 are skipped, because the estimation before each waits for the equalizer")
    t = status_reads(case, symbol_time(start, period, 1, 2) + 50000)
    block = case.run(t + 100)
    expect(block, 3, 2, 0)
    return case


def resets():
    case = Case("resets", 4, "core reset inside carrier 0 of a CRS symbol and before a first tone, AXI reset")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)
    for symbol in range(14):
        t0 = symbol_time(start, period, 0, symbol)
        for c in range(2):
            case.fft_symbol(t0 + c * CARRIER_GAP, c, 0, symbol, 1200 if is_crs(symbol) else 16)
        t = t0 + EQ_DELAY
        for c in range(2):
            if symbol == 4 and c == 0:
                tones = []
            elif is_crs(symbol):
                tones = case.subset(300, case.crs_hit_tones(c, symbol, count=150))
            else:
                tones = case.subset(40)
            t = case.eq_symbol(t, c, 0, symbol, tones)

    # AXI reset while symbol 0 leaves, with ERASED read before it and first after it
    t = release_time(start, period, 0, 0) + 30
    case.erased_reads(t, 10)
    case.op(t + 150, OP_AXI_RESET, data=8)
    case.erased_reads(t + 150, 10)
    standard_config(case, t + 500)

    # The first reset cuts carrier 0 of symbol 4, so symbol 4 opens on carrier 1 and is
    # skipped at symbol 5. Its carrier 0 sends an empty marker, because no snapshot exists.
    t = symbol_time(start, period, 0, 4) + 600
    case.erased_reads(t - 100, traffic=False)
    case.op(t, OP_CORE_RESET, data=20)
    case.erased_reads(t, traffic=False)
    case.read(t + 300, reg.ESTIMATED)

    # The second reset ends while the first tone of symbol 7 is offered.
    t = symbol_time(start, period, 0, 7) - 10
    case.op(t, OP_CORE_RESET, data=20)
    case.erased_reads(t, traffic=False)
    case.read(t + 400, reg.SKIPPED)

    # Symbol 7 is the first to erase after the second reset.
    case.erased_reads(release_time(start, period, 0, 7) + 50, 40)

    t = symbol_time(start, period, 0, 9) + 5000
    case.op(t, OP_AXI_RESET, data=8)
    case.read(t, reg.CARRIER_BASE[0] + reg.NEIGHBOR0)
    t += 40
    for c in range(2):
        for offset in sorted(reg.CARRIER_FIELDS):
            case.read(t, reg.CARRIER_BASE[c] + offset)
            t += 16
    case.read(t, reg.CONTROL)
    standard_config(case, t + 16)
    case.notes.append("resets at cycles 40600 (20 cycles), 70990 (20 cycles); AXI reset at 96000 (8 AXI cycles)")
    t = status_reads(case, symbol_time(start, period, 0, 13) + 23000)
    block = case.run(t + 100)
    expect(block, 2, 0, 0)
    return case


def config():
    case = Case("config", 5, "writes between FFT and equalizer sides, map clear, skipped, cut and mistagged symbols")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    t = case.configure(10, 0, [(6, True), (2, True)], invns=(-100, -96, -92, -104), erase=0x18)
    case.configure(t, 1, [(12, True), (8, True)], dc=640, windows=(0, -4), invns=(-98, -94, -90, -102))
    plan = [(0, 0), (0, 1), (0, 4), (0, 5), (0, 7), (0, 11), (0, 12), (1, 0), (1, 4), (1, 5)]
    cut = 600
    times = {}
    for subframe, symbol in plan:
        t0 = symbol_time(start, period, subframe, symbol)
        if (subframe, symbol) == (0, 11):
            t0 = symbol_time(start, period, 0, 7) + 6000
        if (subframe, symbol) == (1, 4):
            t0 = times[(1, 0)] + CARRIER_GAP + cut
        if (subframe, symbol) == (1, 5):
            t0 = times[(1, 0)] + period
        times[(subframe, symbol)] = t0
        for c in range(2):
            length = 1200 if is_crs(symbol) else 16
            if (subframe, symbol, c) == (1, 0, 1):
                length = cut
            case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol, length)

    for subframe, symbol in plan:
        t = times[(subframe, symbol)] + (EQ_DELAY if (subframe, symbol) != (0, 0) else 6000)
        if (subframe, symbol) == (0, 11):
            t = times[(0, 7)] + 9000
        for c in range(2):
            dc = 640 if c == 1 else 636
            must = [dc - 1, dc, dc + 1] if is_crs(symbol) else []
            if is_crs(symbol):
                tones = case.subset(260, must + case.crs_hit_tones(c, symbol, dc, 120))
            else:
                tones = case.subset(40)
            t = case.eq_symbol(t, c, subframe, symbol, tones)
        if (subframe, symbol) == (0, 1):
            # mistagged: subframe 9 symbol 11 is earlier than every held tag, so it passes nothing
            case.eq_symbol(t + 100, 1, 9, 11, case.subset(30))

    # PCI write and AXI reset between the FFT and equalizer sides of symbol 0
    t = times[(0, 0)] + 3000
    case.write(t, reg.CARRIER_BASE[0] + reg.NEIGHBOR0, neighbor(33))
    case.op(t + 200, OP_AXI_RESET, data=8)
    case.read(t + 240, reg.CARRIER_BASE[0] + reg.NEIGHBOR0)
    t = case.configure(t + 300, 0, [(6, True), (2, True)], invns=(-100, -96, -92, -104), erase=0x18)
    case.configure(t, 1, [(12, True), (8, True)], dc=640, windows=(0, -4), invns=(-98, -94, -90, -102))

    # map clear between symbols 0 and 4, taken by symbol 4
    t = times[(0, 1)] + 5000
    case.write(t, reg.MAP_CLEAR, 1)
    case.read(t + 40, reg.MAP_CLEAR)
    # map clear while symbol 4 is estimated, taken by symbol 7, not by symbol 4
    t = times[(0, 5)] + 5000
    case.write(t, reg.MAP_CLEAR, 1)
    case.read(t + 40, reg.MAP_CLEAR)
    case.read(times[(0, 7)] + 500, reg.MAP_CLEAR)
    case.write(times[(0, 7)] + 4000, reg.CONTROL, 0)

    case.notes.append("symbol 11 of subframe 0 starts 6000 cycles after symbol 7 and is skipped")
    case.notes.append("symbol 4 of subframe 1 cuts carrier 1 of symbol 0 after %d tones and is estimated in its place"
                      % cut)
    case.notes.append("carrier 1 has its DC at NR tone 640")
    t = status_reads(case, times[(1, 4)] + 32000)
    block = case.run(t + 100)
    expect(block, 4, 2, 1)
    return case


def neighbors():
    case = Case("neighbors", 9, "a neighbor of each carrier disabled for one CRS symbol, enabled with a new PCI, "
                                "and disabled in a skipped symbol")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    t = standard_config(case, 10)
    subframe_traffic(case, start, period, 0, [0])

    # Neighbor 1 of carrier 0 and neighbor 0 of carrier 1 off for symbol 4: their lanes read no
    # pilot, and the end of the estimation clears their maps' valid bits.
    t = symbol_time(start, period, 0, 1)
    t = case.configure(t, 0, [(6, True), (101, False)])
    case.configure(t, 1, [(61, False), (2, True)])
    subframe_traffic(case, start, period, 0, [4])

    # Back on with other PCIs for symbol 7, whose maps of those neighbors start afresh.
    t = symbol_time(start, period, 0, 5)
    t = case.configure(t, 0, [(6, True), (104, True)])
    case.configure(t, 1, [(64, True), (2, True)])
    subframe_traffic(case, start, period, 0, [7])

    # Symbol 11 starts while symbol 7 holds the pilot store, so it is skipped and weighted from
    # symbol 7's maps. Neighbor 1 of carrier 0 is off in its snapshot, so its CRS tones are not hit
    # although that neighbor's maps are valid.
    t0 = symbol_time(start, period, 0, 7) + 6000
    hit_tones = case.crs_hit_tones(0, 11, count=150)
    case.configure(symbol_time(start, period, 0, 7) + 4000, 0, [(6, True), (104, False)])
    for c in range(2):
        case.fft_symbol(t0 + c * CARRIER_GAP, c, 0, 11)
    t = case.eq_symbol(t0 + EQ_DELAY, 0, 0, 11, case.subset(300, hit_tones))
    case.eq_symbol(t, 1, 0, 11, case.subset(300, case.crs_hit_tones(1, 11, count=150)))

    case.notes.append("neighbor 1 of carrier 0 and neighbor 0 of carrier 1 disabled for symbol 4")
    case.notes.append("symbol 11 starts 6000 cycles after symbol 7, is skipped, and has neighbor 1 of carrier 0 disabled")
    t = status_reads(case, release_time(start, period, 0, 7) + 3000)
    block = case.run(t + 100)
    expect(block, 3, 1, 0)
    return case


def sweep():
    case = Case("sweep", 6, "single paths at each delay bin of the window and one bin either side")
    period = 10000
    start = 1000
    case.noise = 0
    case.op(0, OP_READY, data=READY_HIGH)
    case.write(10, reg.CONTROL, 0)
    t = case.configure(30, 0, [(0, True), (1, True)], invns=(-100, -100, -100, -100))
    case.configure(t, 1, [(101, True), (302, True)], windows=(0, 5), invns=(-100, -100, -100, -100))

    windows = [[-2, -2], [0, 5]]
    for symbol in (0, 4, 7):
        offset = {0: 0, 4: 1, 7: 2}[symbol]
        for n in range(32):
            c, j, p, a = n >> 4, (n >> 3) & 1, (n >> 2) & 1, n & 3
            bin_index = (n * 5 + offset * 7) % 18
            delay = windows[c][j] - 1 + bin_index
            phase = cmath.exp(1j * 0.7 * n)
            case.channels[(c, j, p, a)] = [(delay, 5000 * phase)]
        t0 = symbol_time(start, period, 0, symbol)
        for c in range(2):
            case.fft_symbol(t0 + c * CARRIER_GAP, c, 0, symbol)
        t = t0 + EQ_DELAY
        for c in range(2):
            tones = sorted(case.crs_hit_tones(c, symbol, count=400))
            t = case.eq_symbol(t, c, 0, symbol, tones)
        case.channels = {}
    case.eq_symbol(symbol_time(start, period, 0, 8) + EQ_DELAY, 0, 0, 8, [])
    case.notes.append("bin of combination n in symbol s: window start - 1 + (5n + 7s') mod 18, s' = 0, 1, 2")
    case.notes.append("known PCI 101 on carrier 1 neighbor 0, symbol 7 of subframe 0 (ns 1, l 0)")
    t = status_reads(case, symbol_time(start, period, 0, 8) + 23000)
    block = case.run(t + 100)
    expect(block, 3, 0, 0)
    return case


def axi():
    case = Case("axi", 7, "register defaults, write and read back, byte strobes, read-only and unmapped addresses")
    addresses = [reg.ID, reg.PARAM, reg.CONTROL, reg.MAP_CLEAR] + list(reg.COUNTERS)
    addresses += [base + offset for base in reg.CARRIER_BASE for offset in sorted(reg.CARRIER_FIELDS)]
    unmapped = [0x008, 0x018, 0x034, 0x0FC, 0x118, 0x13C, 0x158, 0x180, 0x800, 0xFFC]
    t = 20
    for address in addresses + unmapped:
        case.read(t, address, 0xFFFFFFFF if address in unmapped else None)
        t += 16
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0):
        for address in addresses + unmapped:
            if address != reg.MAP_CLEAR:
                case.write(t, address, pattern)
                t += 16
        for address in addresses + unmapped:
            case.read(t, address, 0xFFFFFFFF if address in unmapped else None)
            t += 16
    case.write(t, reg.MAP_CLEAR, 1)
    case.read(t + 16, reg.MAP_CLEAR)
    case.write(t + 32, reg.MAP_CLEAR, 0)
    case.read(t + 48, reg.MAP_CLEAR)
    t += 64

    # Every writable register is 0 here. The first write sets bytes 0 and 2, and the second
    # bytes 1 and 3 while offering zeros to the bytes that it keeps.
    writable = [address for address in addresses if address == reg.CONTROL or address >= 0x100]
    for address in writable:
        for value, strobes in ((0xFFFFFFFF, 0b0101), (0xFF00FF00, 0b1010)):
            case.write(t, address, value, strobes)
            case.read(t + 16, address)
            t += 32
    for address in addresses:
        if address not in (reg.MAP_CLEAR, reg.ID, reg.PARAM) and address not in reg.COUNTERS:
            case.write(t, address, 0x01234567)
            t += 16
    case.op(t, OP_AXI_RESET, data=4)
    t += 40
    for address in addresses:
        case.read(t, address)
        t += 16

    # The reset has dropped the pending map clear, so a request without byte 0 finds none.
    case.write(t, reg.MAP_CLEAR, 1, 0b1110)
    case.read(t + 16, reg.MAP_CLEAR)
    block = case.run(t + 100)
    expect(block, 0, 0, 0)
    return case


def boundary():
    case = Case("boundary", 8, "ERRORS held at all ones and ERASED wrapping to 0, both loaded near the top")
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    case.configure(10, 0, [(6, True), (101, False)], erase=-128)
    case.read(200, reg.PARAM)

    # Both counters start three events below the top.
    case.load(300, reg.ERRORS, 0xFFFFFFFD)
    case.load(310, reg.ERASED, 0xFFFFFFFD)
    case.read(600, reg.ERRORS)
    case.read(620, reg.ERASED)

    # ERRORS: CRS segments without a record, two to reach the top and three more at it
    t = start
    for subframe, symbol, c in ((0, 4, 0), (0, 4, 1), (0, 7, 0), (0, 7, 1), (0, 11, 0)):
        case.eq_symbol(t, c, subframe, symbol, case.subset(4))
        case.read(t + 250, reg.ERRORS)
        t += 500

    # ERASED: symbol 0 of subframe 1 erases eight elements, spread 25 elements apart
    # so that the reads in between see every count across the wrap.
    t0 = 4000
    for c in range(2):
        case.fft_symbol(t0 + c * CARRIER_GAP, c, 1, 0)
    hits = sorted(case.crs_hit_tones(0, 0, count=400))
    hit_set = set(hits)
    tones = []
    previous = -1
    for tone in hits[20::48][:8]:
        between = [k for k in range(previous + 1, tone) if k not in hit_set]
        tones += sorted(case.rng.sample(between, 24))
        tones.append(tone)
        previous = tone
    t = t0 + EQ_DELAY
    for i, tone in enumerate(tones):
        data = case.element(80) if tone in hit_set else case.element()
        case.eq.append(EqBeat(t + i, int(i == 0), 0, 0, 1, 0, tone, data))
    t = case.eq_symbol(t + len(tones) + 20, 1, 1, 0, [])
    case.eq_symbol(t + 20, 0, 1, 1, case.subset(10))

    release = t0 + CARRIER_GAP + 1200 + est_cycles(LANES)
    reads = 60
    case.erased_reads(release - 100, reads)
    t = release + 1500
    case.read(t, reg.ERRORS)
    case.read(t + 20, reg.ERASED)

    # A core reset clears ERRORS at the top, and it counts again from 0.
    t += 500
    case.op(t, OP_CORE_RESET, data=20)
    case.read(t + 300, reg.ERRORS)
    case.read(t + 320, reg.ERASED)
    case.eq_symbol(t + 600, 0, 2, 4, case.subset(4))
    t = status_reads(case, t + 900)
    block = case.run(t + 100)
    expect(block, 0, 0, 1)

    erased = block.events["erased"]
    if len(erased) != 8:
        raise ModelError("the boundary case erases %d elements, not 8" % len(erased))
    window = (release - 100, release - 100 + reads * READ_CYCLES)
    if erased[0] < window[0] + 50 or erased[-1] > window[1] - 50:
        raise ModelError("the erasing transfers at cycles %d to %d leave the ERASED reads" % (erased[0], erased[-1]))
    case.notes.append("ERRORS loaded with 0xFFFFFFFD, five error segments, then a core reset and one more")
    case.notes.append("ERASED loaded with 0xFFFFFFFD, eight erasing transfers from cycle %d to %d"
                      % (erased[0], erased[-1]))
    return case


def bypass_symbol(case, start, period, subframe, symbol, count=600, long=False):
    """One symbol on both sides. A CRS symbol sends count hit elements a carrier, with gains that weight
    nearly all of them and erase some; other symbols are short and unity, unless long gives carrier 0 all
    its tones on the FFT side."""
    t0 = symbol_time(start, period, subframe, symbol)
    for c in range(2):
        case.fft_symbol(t0 + c * CARRIER_GAP, c, subframe, symbol, 1200 if is_crs(symbol) or long and c == 0 else 16)
    t = t0 + EQ_DELAY
    for c in range(2):
        if not is_crs(symbol):
            t = case.eq_symbol(t, c, subframe, symbol, case.subset(40))
            continue
        for i, tone in enumerate(sorted(case.crs_hit_tones(c, symbol, count=count))):
            data = case.element(case.rng.randint(48, 160))
            case.eq.append(EqBeat(t, int(i == 0), 0, c, subframe, symbol, tone, data))
            t += 1


def bypass_config(case, t):
    """Thresholds low enough that about one hit element in five erases."""
    t = case.configure(t, 0, [(6, True), (101, True)], invns=(-100, -96, -92, -104), erase=0x10)
    return case.configure(t, 1, [(61, True), (2, True)], invns=(-98, -94, -90, -102), erase=0x14)


def control_write(case, t, bypass, strobes=0, whole=False):
    case.write(t, reg.CONTROL, 2 | (reg.BYPASS if bypass else 0), strobes, whole)


def bypass():
    case = Case("bypass", 10, "BYPASS set and cleared while hit and erasing elements leave, under each dm_ready "
                              "pattern, and cleared by an AXI reset in mid-release")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    bypass_config(case, 10)
    plan = [(0, 0), (0, 1), (0, 4), (0, 5), (0, 7), (0, 8), (0, 11), (0, 12), (1, 0), (1, 1), (1, 4), (1, 5)]
    for subframe, symbol in plan:
        bypass_symbol(case, start, period, subframe, symbol)

    # set and cleared inside one release, each change with the elements of one carrier around it
    release = release_time(start, period, 0, 0)
    case.erased_reads(release + 150, 18)
    control_write(case, release + 300, True)
    case.erased_reads(release + 300, 10, traffic=False)
    case.erased_reads(release + 820, 10, traffic=False)
    control_write(case, release + 900, False)
    case.erased_reads(release + 900, 20)

    # dm_ready toggling: set halfway through the release
    release = release_time(start, period, 0, 4)
    case.op(release - 2000, OP_READY, data=READY_TOGGLE)
    control_write(case, release + 1200, True)

    # Low for 200 of every 400 cycles: cleared while dm_ready is low and weighting holds a full queue,
    # so the first elements offered after the change all carry the old value.
    release = release_time(start, period, 0, 7)
    case.op(release - 2000, OP_READY, data=READY_STRETCH)
    t = release + 1200
    control_write(case, t - t % 400 + 300, False)

    # the same pattern, set while dm_ready is high
    release = release_time(start, period, 0, 11)
    t = release + 1200
    control_write(case, t - t % 400 + 60, True)

    # random dm_ready, cleared
    release = release_time(start, period, 1, 0)
    case.op(release - 2000, OP_READY, data=READY_RANDOM)
    control_write(case, release + 1200, False)

    # AXI reset with the bit set while a symbol leaves, CONTROL read in the first cycle after it
    release = release_time(start, period, 1, 4)
    case.op(release - 2000, OP_READY, data=READY_HIGH)
    control_write(case, release - 1000, True)
    case.read(release - 900, reg.CONTROL)
    case.op(release + 600, OP_AXI_RESET, data=8)
    case.read(release + 600, reg.CONTROL)
    case.erased_reads(release + 620, 10)
    bypass_config(case, release + 800)

    case.notes.append("BYPASS changes in the releases of CRS symbols 0, 4, 7, 11 of subframe 0 and 0, 4 of subframe 1")
    t = symbol_time(start, period, 1, 5) + 32000
    case.read(t, reg.ESTIMATED)
    case.read(t + 20, reg.SKIPPED)
    case.read(t + 40, reg.ERRORS)
    case.read(t + 60, reg.CONTROL)
    case.erased_reads(t + 80, traffic=False)
    block = case.run(t + 200)
    expect(block, 6, 0, 0)
    case.notes.append("%d erasing elements near a change may leave either way, so ERASED is read against the "
                      "bench's own count" % len(block.uncertain_erased))
    return case


def bypass_resets():
    case = Case("bypass_resets", 11, "BYPASS through a core reset and an AXI reset, accesses in the first cycle "
                                     "after each, ERASED across a bypassed stretch, and the bits of CONTROL")
    period = 10000
    start = 1000
    case.op(0, OP_READY, data=READY_HIGH)
    t = bypass_config(case, 10)

    # bits 31:4 read 0, and byte 0 alone writes both fields
    case.read(t, reg.PARAM)
    case.read(t + 16, reg.CONTROL)
    t += 32
    for value, strobes in ((0xFFFFFFFF, 0), (0x00000000, 0b1110), (0xFFFFFFF2, 0b0001), (0xFFFFFF0A, 0b1110),
                           (0x0000000A, 0b0001), (0x00000002, 0)):
        case.write(t, reg.CONTROL, value, strobes)
        case.read(t + 16, reg.CONTROL)
        t += 32

    plan = [(0, 0), (0, 1), (0, 4), (0, 5), (0, 8), (0, 11), (0, 12), (1, 1), (1, 4), (1, 5), (1, 8), (1, 11)]
    for subframe, symbol in plan:
        bypass_symbol(case, start, period, subframe, symbol, 300, long=symbol == 8 or (subframe, symbol) == (1, 1))

    # symbol 0 counts, symbol 4 leaves bypassed and does not
    release = release_time(start, period, 0, 0)
    case.read(release + 2000, reg.ERASED)
    control_write(case, release + 3000, True)
    release = release_time(start, period, 0, 4)
    case.erased_reads(release + 100, 40, traffic=False)
    case.read(release + 2000, reg.ERASED)

    # core reset in carrier 0 of symbol 8 with the bit set, CONTROL read in the first cycle after it
    t = symbol_time(start, period, 0, 8) + 600
    case.op(t, OP_CORE_RESET, data=20)
    case.read(t, reg.CONTROL)
    case.read(t + 300, reg.ERASED)

    # Symbol 11 is the first CRS symbol after the reset, and it leaves bypassed.
    release = release_time(start, period, 0, 11)
    case.erased_reads(release + 100, 40, traffic=False)
    case.read(release + 2000, reg.ERASED)

    # core reset in carrier 0 of symbol 1 of subframe 1, CONTROL written in the first cycle after it
    t = symbol_time(start, period, 1, 1) + 600
    case.op(t, OP_CORE_RESET, data=20)
    control_write(case, t, False, whole=True)
    case.read(t + 40, reg.CONTROL)

    # symbol 4 of subframe 1 counts again
    release = release_time(start, period, 1, 4)
    case.erased_reads(release + 100, 40)
    case.read(release + 2000, reg.ERASED)

    # set, and kept by a write without byte 0
    control_write(case, release + 2500, True)
    case.write(release + 2520, reg.CONTROL, 0, 0b1110)
    case.read(release + 2540, reg.CONTROL)

    # AXI reset in carrier 0 of symbol 8 with the bit set, CONTROL written in the first cycle after it
    t = symbol_time(start, period, 1, 8) + 600
    case.op(t, OP_AXI_RESET, data=8)
    control_write(case, t, True, whole=True)
    case.read(t, reg.CONTROL)
    bypass_config(case, t + CARRIER_GAP + 300)

    # symbol 11 of subframe 1 leaves bypassed, so ERASED keeps its count
    release = release_time(start, period, 1, 11)
    case.erased_reads(release + 100, 40, traffic=False)
    case.notes.append("core resets at cycles %d and %d, AXI reset at cycle %d"
                      % (symbol_time(start, period, 0, 8) + 600, symbol_time(start, period, 1, 1) + 600, t))
    t = status_reads(case, release + 3000)
    case.read(t, reg.CONTROL)
    block = case.run(t + 100)
    expect(block, 2, 0, 0)
    return case


def crs_tones(case, c, symbol, count):
    """count tones of a CRS symbol, half of them hit by the enabled neighbors."""
    return case.subset(count, case.crs_hit_tones(c, symbol, count=count // 2))


def crs_symbols(case, t, subframe, symbols, gap=CARRIER_GAP):
    """Full FFT symbols from t, carrier 1 gap cycles after carrier 0; returns each symbol's start."""
    starts = []
    for symbol in symbols:
        starts.append(t)
        for c in range(2):
            case.fft_symbol(t + c * gap, c, subframe, symbol)
        t += 2 * gap + 100
    return starts


def seg_reset():
    case = Case("seg_reset", 12, "a core reset inside a carrier symbol, whose remaining beats produce nothing, and "
                                 "beats without eq_first after an empty marker")
    case.op(0, OP_READY, data=READY_HIGH)
    for symbol, t in ((2, 400), (3, 2200)):
        for c in range(2):
            case.fft_symbol(t + 100 * c, c, 0, symbol, 16)

    # carrier 0 of symbol 2, cut by a core reset after 120 of its 400 elements
    t = 1000
    for tone in range(400):
        case.eq.append(EqBeat(t + tone, int(tone == 0), 0, 0, 0, 2, tone, case.element()))
    reset = t + 120 + 300
    case.op(reset, OP_CORE_RESET, data=20)

    # The other 280 beats are offered from inside the reset, so the first is taken in the first
    # cycle with eq_ready high. Carrier 1 follows at once.
    for beat in case.eq[120:]:
        beat.cycle = reset + 5 + beat.tone - 120
    case.eq_symbol(reset + 5 + 280, 1, 0, 2, case.subset(50))

    # The bench counts the dropped beats as elements, so it would time carrier 1's first element
    # from the first dropped beat. A short dm_ready low, with nothing in the block, keeps its
    # latency rule off them.
    case.op(reset + 100, OP_READY, data=READY_TOGGLE)
    case.op(reset + 110, OP_READY, data=READY_HIGH)

    # beats without eq_first after an empty marker
    t = 3000
    case.eq_symbol(t, 0, 0, 3, [])
    for i, tone in enumerate(range(200, 210)):
        case.eq.append(EqBeat(t + 1 + i, 0, 0, 0, 0, 3, tone, case.element()))
    t = case.eq_symbol(t + 20, 1, 0, 3, case.subset(30))
    case.eq_symbol(t + 10, 0, 0, 5, [])

    case.notes.append("core reset at cycle %d for 20 cycles; 280 beats of carrier 0, symbol 2 after it and "
                      "10 beats after the empty marker of carrier 0, symbol 3 are dropped" % reset)
    t = status_reads(case, 4000)
    block = case.run(t + 100)
    expect(block, 0, 0, 0)
    dropped = len(block.events["eq_ignored"])
    if dropped != 290:
        raise ModelError("seg_reset drops %d beats, not 290" % dropped)
    return case


def seg_queue():
    case = Case("seg_queue", 13, "40 one-element carrier symbols while dm_ready is low, and 20 behind a held CRS "
                                 "symbol with dm_ready high, so first beats wait for a free segment")
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)

    # dm_ready low from cycle 600 to 799 by the bench's pattern 2, which counts from cycle 0
    case.op(600, OP_READY, data=READY_STRETCH)
    case.op(800, OP_READY, data=READY_HIGH)
    symbols = [(subframe, symbol) for subframe in range(2) for symbol in range(14) if not is_crs(symbol)]
    for k, (subframe, symbol) in enumerate(symbols):
        t = 604 + 8 * k
        for c in range(2):
            case.fft_symbol(t + 2 * c, c, subframe, symbol, 2)
            case.eq_symbol(t + 4 + 2 * c, c, subframe, symbol, [100 + k])
    case.eq_symbol(1000, 0, 2, 1, [])
    waits = len(case.eq)

    # Symbol 0 of subframe 3 is held for its estimation while 20 one-element symbols queue behind it.
    start = 2000
    crs_symbols(case, start, 3, [0])
    t = start + EQ_DELAY
    for c in range(2):
        t = case.eq_symbol(t, c, 3, 0, crs_tones(case, c, 0, 200))
    for symbol in range(1, 14):
        if is_crs(symbol):
            continue
        for c in range(2):
            case.fft_symbol(start + 2 * CARRIER_GAP + 100 + 20 * symbol + 4 * c, c, 3, symbol, 2)
            t = case.eq_symbol(t + 2, c, 3, symbol, [200 + symbol])
    case.eq_symbol(t + 10, 0, 4, 1, [])

    t = status_reads(case, release_time(start, 0, 3, 0) + 2000)
    block = case.run(t + 100)
    expect(block, 1, 0, 0)
    held = block.events["segment_wait"]
    early = [wait for wait in held if wait[0] < start]
    late = [wait for wait in held if wait[0] >= start]
    if not early or not late:
        raise ModelError("seg_queue holds %d first beats while dm_ready is low and %d behind the CRS symbol"
                         % (len(early), len(late)))
    for name, waits in (("with dm_ready low", early), ("behind symbol 0 of subframe 3", late)):
        case.notes.append("%s, first beats wait for a free segment %d times, from cycle %d to %d"
                          % (name, len(waits), waits[0][0], waits[-1][1]))
    return case


def retire():
    case = Case("retire", 14, "records retired with elements released but unread, retired out of order, and an "
                              "estimation due that stops release ahead of a skipped symbol")
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)

    # dm_ready low for 200 cycles in every 400 from (a) and (c) on. Reads stop while it is low and
    # the equalizer goes on, so unread entries pile up by 200 every 400 cycles. Toggling would not
    # do, since a write then meets every read on one bank and the equalizer is held to the read rate.
    # Carrier 0 of the first symbol is long and carrier 1 short, so that carrier 1's first entry is
    # still far from being read when the marker passes its record.

    # (a) A, B, C, D are symbols 0, 4, 7, 11 of subframe 0 and E symbol 0 of subframe 1. A is
    # estimated, B extracted and waiting for A, C and D skipped. The marker of symbol 1 passes A
    # with about 800 of its elements unread, and E comes 500 cycles later. A is retired by then,
    # so E opens a skipped record.
    crs_symbols(case, 1000, 0, [0])
    crs_symbols(case, 30000, 0, [4, 7, 11])
    case.op(37400, OP_READY, data=READY_STRETCH)
    t = case.eq_symbol(38000, 0, 0, 0, list(range(NR_TONES)))
    t = case.eq_symbol(t, 1, 0, 0, crs_tones(case, 1, 0, 100))
    marker = case.eq_symbol(t + 250, 0, 0, 1, [])
    crs_symbols(case, marker + 500, 1, [0])
    t = marker + 1000
    for symbol, count in ((4, 200), (7, 100), (11, 100)):
        for c in range(2):
            t = case.eq_symbol(t, c, 0, symbol, crs_tones(case, c, symbol, count))
    t = max(t, marker + 500 + 2 * CARRIER_GAP) + 200
    for c in range(2):
        t = case.eq_symbol(t, c, 1, 0, crs_tones(case, c, 0, 200))
    case.eq_symbol(t + 100, 0, 1, 1, [])
    case.op(76000, OP_READY, data=READY_HIGH)
    case.read(77000, reg.SKIPPED)
    case.read(77020, reg.ERRORS)

    # (b) subframe 2: A estimating, B, C, D skipped at once. Empty markers of symbols 0 to 12 pass
    # B, C and D, which retire while A still holds the oldest slot. E, symbol 0 of subframe 3,
    # then opens a skipped record.
    start = 80000
    crs_symbols(case, start, 2, [0, 4, 7, 11])
    t = start + 10500
    for symbol in range(13):
        for c in range(2):
            t = case.eq_symbol(t, c, 2, symbol, []) + 1
        if is_crs(symbol):
            t += 250
    crs_symbols(case, start + 11500, 3, [0])
    t = start + 14000
    for c in range(2):
        t = case.eq_symbol(t, c, 3, 0, crs_tones(case, c, 0, 300))
    case.eq_symbol(t + 100, 0, 3, 1, [])
    case.read(start + 31000, reg.SKIPPED)

    # (c) subframe 4: P estimated, Q extracted and waiting for P, R skipped. The markers pass P
    # with many of its elements unread, so Q's estimation is due at once and R's elements wait
    # for it. Q sees other channels than P, so its map differs.
    start = 112000
    crs_symbols(case, start, 4, [0])
    case.channels = {}
    crs_symbols(case, start + 28600, 4, [4, 7])
    case.op(start + 33400, OP_READY, data=READY_STRETCH)
    t = case.eq_symbol(start + 34000, 0, 4, 0, list(range(NR_TONES)))
    t = case.eq_symbol(t, 1, 4, 0, crs_tones(case, 1, 0, 100)) + 250
    for c in range(2):
        t = case.eq_symbol(t, c, 4, 1, [])
    t += 700
    for c in range(2):
        t = case.eq_symbol(t, c, 4, 7, crs_tones(case, c, 7, 400))
    case.eq_symbol(t + 100, 0, 4, 8, [])
    case.op(start + 70000, OP_READY, data=READY_HIGH)

    case.notes.append("(a) A passed at cycle %d, E's first tones at %d and %d" % (marker, marker + 500,
                                                                                 marker + 500 + CARRIER_GAP))
    t = status_reads(case, start + 71000)
    block = case.run(t + 100)
    expect(block, 5, 8, 0)
    return case


def table_full():
    case = Case("table_full", 15, "a CRS symbol that finds all four records in use, counted once, and a slot "
                                  "freed between its two first tones")
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)

    # A estimated and not passed, B extracted and waiting for A, C and D skipped, so E finds
    # the table full at carrier 0 and again at carrier 1, 1200 cycles later.
    crs_symbols(case, 1000, 0, [0])
    crs_symbols(case, 30000, 0, [4, 7, 11])
    crs_symbols(case, 38200, 1, [0], gap=1200)
    case.read(40000, reg.SKIPPED)
    t = 41000
    for symbol in (0, 4, 7, 11):
        for c in range(2):
            t = case.eq_symbol(t, c, 0, symbol, crs_tones(case, c, symbol, 200))
        t += 500
    t = case.eq_symbol(t + 100, 0, 1, 0, crs_tones(case, 0, 0, 200))
    t = case.eq_symbol(t, 1, 1, 0, [])
    case.eq_symbol(t + 100, 0, 1, 1, [])
    case.read(72000, reg.SKIPPED)
    case.read(72020, reg.ERRORS)

    # The same in subframes 2 and 3, with A's elements sent early and the marker that passes A
    # 600 cycles after E's first tone. A retires there, yet E's second first tone opens nothing.
    # F, symbol 4 of subframe 3, is the next CRS symbol.
    start = 75000
    crs_symbols(case, start, 2, [0])
    crs_symbols(case, start + 28600, 2, [4, 7, 11])
    t = start + 36000
    for c in range(2):
        t = case.eq_symbol(t, c, 2, 0, crs_tones(case, c, 0, 200))
    crs_symbols(case, start + 38000, 3, [0], gap=1200)
    t = case.eq_symbol(start + 38600, 0, 2, 1, [])
    crs_symbols(case, start + 41000, 3, [4])
    case.read(start + 40000, reg.SKIPPED)
    t = start + 44000
    for symbol in (4, 7, 11):
        for c in range(2):
            t = case.eq_symbol(t, c, 2, symbol, crs_tones(case, c, symbol, 100))
    for symbol in (0, 4):
        for c in range(2):
            t = case.eq_symbol(t + 50, c, 3, symbol, crs_tones(case, c, symbol, 100))
    case.eq_symbol(t + 100, 0, 3, 5, [])

    case.notes.append("E is symbol 0 of subframe 1 (first tones at cycles 38200 and 39400) and of subframe 3 "
                      "(%d and %d, A passed at %d)" % (start + 38000, start + 39200, start + 38600))
    t = status_reads(case, start + 68000)
    block = case.run(t + 100)
    expect(block, 4, 7, 3)
    return case


def retired_between():
    case = Case("retired_between", 16, "a skipped CRS symbol whose record retires between its two first tones, "
                                       "opened and counted once")
    case.op(0, OP_READY, data=READY_HIGH)
    standard_config(case, 10)

    # Y is symbol 4 of subframe 2 (tag 32), estimated from its last tone on. X, symbol 4 of
    # subframe 9 (tag 130), comes next: the pilot store is busy, so its carrier 0 opens a skipped
    # record. The equalizer runs 98 tags behind, and its tag 32 is later than 130, so it passes
    # X, which has no entries and retires before X's carrier 1 first tone. That first tone is
    # not the tag's first, so it opens no record and counts nothing.
    start = 1000
    for c in range(2):
        case.fft_symbol(start + 173 + 1200 * c, c, 2, 4)
    case.fft_symbol(start + 2583, 0, 9, 4)
    case.eq_symbol(start + 3784, 0, 2, 4, crs_tones(case, 0, 4, 200))
    case.eq_symbol(start + 4685, 1, 2, 4, crs_tones(case, 1, 4, 200))
    case.fft_symbol(start + 6001, 1, 9, 4)
    case.read(start + 7000, reg.SKIPPED)

    # Y's elements leave once it is estimated, and the marker of symbol 5 passes it.
    release = start + 2580 + est_cycles(LANES)
    case.eq_symbol(release + 1000, 0, 2, 5, [])
    case.notes.append("X's first tones at cycles %d and %d, Y's estimation from about %d"
                      % (start + 2583, start + 6001, start + 2580))
    t = status_reads(case, release + 3000)
    block = case.run(t + 100)
    expect(block, 1, 1, 0)
    opened, retired = block.events["record 130"]
    if not opened < retired < start + 6001 < block.events["est_done"][0][0]:
        raise ModelError("retired_between: X opened at %d and retired at %d, not before its carrier 1 first tone "
                         "during Y's estimation" % (opened, retired))
    if block.events["crs_again"] != [start + 6001]:
        raise ModelError("retired_between: first tones that find no record again at %s" % block.events["crs_again"])
    return case


def joined(name, about, parts, reset=False):
    """One case that runs the parts one after another, each moved on by its offset in cycles.

    The sign-off command allows twelve bench runs, so the repairs' five cases run as two. Each
    part has been run alone first, and the joined run must give the parts' outputs in order, so
    no part depends on what the one before left behind. With reset, a core reset 500 cycles
    ahead of each later part clears the records, the maps and the counters between them.
    """
    case = Case(name, 0, about)
    for index, (part, offset) in enumerate(parts):
        if offset % 400:
            raise ModelError("part %s moved by %d cycles, which shifts the dm_ready patterns" % (part.name, offset))
        if reset and index:
            case.op(offset - 500, OP_CORE_RESET, data=20)
        for item in part.fft + part.eq + [op for op in part.ops if op.op != OP_END]:
            moved = copy.copy(item)
            moved.cycle += offset
            (case.ops if isinstance(item, Op) else case.fft if isinstance(item, FftBeat) else case.eq).append(moved)
        case.erased_windows += [(start + offset, stop + offset) for start, stop in part.erased_windows]
        case.notes += ["%s, from cycle %d: %s" % (part.name, offset, note) for note in part.notes]
    end = max(offset + part.ops[-1].cycle for part, offset in parts)
    block = case.run(end)
    if case.dm != [beat for part, _ in parts for beat in part.dm]:
        raise ModelError("%s: the joined run does not give the parts' outputs in order" % name)
    counted = parts[-1:] if reset else parts
    for address in (reg.ESTIMATED, reg.SKIPPED, reg.ERRORS):
        if block.status[address] != sum(part.block.status[address] for part, _ in counted):
            raise ModelError("%s: counter %03x differs from the parts'" % (name, address))
    for event in ("eq_ignored", "segment_wait"):
        if len(block.events[event]) != sum(len(part.block.events[event]) for part, _ in parts):
            raise ModelError("%s: %s differs from the parts'" % (name, event))
    return case


def segments():
    return joined("segments", "equalizer beats outside a carrier symbol dropped, then first beats that wait for a "
                              "free segment", [(seg_reset(), 0), (seg_queue(), 6000)])


def records():
    return joined("records", "records retired with elements released but unread and out of order, then a CRS "
                             "symbol that finds the table full, then one whose record retires between its first "
                             "tones", [(retire(), 0), (table_full(), 184000), (retired_between(), 328000)],
                  reset=True)


BUILDERS = [workload, backpressure, lag, resets, config, neighbors, sweep, axi, boundary, bypass, bypass_resets,
            segments, records]


def main(names):
    total = 0
    for build in BUILDERS:
        if names and build.__name__ not in names:
            continue
        case = build()
        case.save()
        size = sum(f.stat().st_size for f in (CASES / case.name).iterdir())
        total += size
        print("%-14s %8d dm beats  %6.2f MB  closest decision %s cycles"
              % (case.name, len(case.dm), size / 1e6, min((v[0] for v in case.margins.values()), default=None)))
    print("total %.2f MB" % (total / 1e6))


if __name__ == "__main__":
    main(sys.argv[1:])
