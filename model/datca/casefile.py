"""Beats and operations of a test case, and their hex line formats."""

from dataclasses import dataclass

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_CORE_RESET = 3
OP_AXI_RESET = 4
OP_READY = 5
OP_FIGURE = 6
OP_ERASED_READ = 7
OP_LOAD = 8

READY_HIGH = 0
READY_TOGGLE = 1
READY_STRETCH = 2
READY_RANDOM = 3


@dataclass
class FftBeat:
    cycle: int
    first: int
    carrier: int
    subframe: int
    symbol: int
    data: int

    def hex(self):
        word = self.cycle << 140 | (self.first << 1 | self.carrier) << 136
        word |= self.subframe << 132 | self.symbol << 128 | self.data
        return "%043x" % word


@dataclass
class EqBeat:
    cycle: int
    first: int
    empty: int
    carrier: int
    subframe: int
    symbol: int
    tone: int
    data: int

    def hex(self):
        word = self.cycle << 128 | (self.first << 2 | self.empty << 1 | self.carrier) << 124
        word |= self.subframe << 120 | self.symbol << 116 | self.tone << 104 | self.data
        return "%040x" % word


@dataclass
class Op:
    cycle: int
    op: int
    address: int = 0
    data: int = 0
    mask: int = 0

    def hex(self):
        word = self.cycle << 80 | self.op << 76 | self.address << 64 | self.data << 32 | self.mask
        return "%028x" % word


@dataclass
class DmBeat:
    first: int
    carrier: int
    subframe: int
    symbol: int
    tone: int
    data: int
    # Near a change of BYPASS the element may leave either way, so data holds
    # its weights with the bit clear and the bench takes 255 as the other value.
    bypass_window: int = 0

    @property
    def erased(self):
        """At least one layer leaves with weight 0."""
        return any(self.data >> (32 * y + 24) & 0xFF == 0 for y in range(4))

    def hex(self):
        word = (self.bypass_window << 2 | self.first << 1 | self.carrier) << 148
        word |= self.subframe << 144 | self.symbol << 140
        word |= self.tone << 128 | self.data
        return "%038x" % word


WIDTHS = {"fft.hex": 43, "eq.hex": 40, "axi.hex": 28, "dm.hex": 38}


def write_hex(path, items):
    """One line per item, closed by a line of all ones."""
    width = WIDTHS[path.name]
    lines = [item.hex() for item in items]
    assert all(len(line) == width for line in lines), path
    lines.append("f" * width)
    path.write_text("\n".join(lines) + "\n")


def eq_data(layers, gain):
    """eq_data from four (I, Q) pairs of 12 bits and the gain."""
    data = gain << 96
    for y, (i, q) in enumerate(layers):
        data |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * y)
    return data


def dm_data(eq, weights):
    data = 0
    for y in range(4):
        data |= ((eq >> (24 * y)) & 0xFFFFFF | weights[y] << 24) << (32 * y)
    return data


def unity(data):
    """dm_data with weight 255 in every layer."""
    return data | sum(0xFF << (32 * y + 24) for y in range(4))
